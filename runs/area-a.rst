Area cut of variant A
=====================

Commit: dae3929, f153bef and 2566c03 for the packed figures, the unit commits as named

Variant A packed to 103,638 LUT cells at cc255e0 (124% of 83,640), so it
could not be placed. We measured every unit alone, cut the largest ones
without changing what the link or the status carries, and synthesized the
whole design again. Variant A now packs to 70,090 LUT cells (84%) and 132
EBRs, and variant B to 56,045 (67%) and 102 EBRs. Both still exceed the
specification's LUT estimates of 49,100 and 43,200, and both EBR counts are
within the estimates of 134 and 112.

Each unit was synthesized alone with ``read_slang`` and ``synth_ecp5
-nowidelut`` and packed with ``nextpnr-ecp5 --out-of-context --pack-only``.
The whole design was synthesized with ``make synth`` and packed with the
LPF. LUT cells are nextpnr's ``TRELLIS_COMB`` count, carry cells included.

Synthesis settings
------------------

The engine alone packs to 19,698 LUT cells with wide LUTs and 18,822
without (``-nowidelut``), so the whole design is now synthesized without
them. Mapping the carry logic to LUTs as well (``-noccu2``) gave 16,970 LUT
cells, but the engine then routed at 47.1 MHz against 58.2 MHz out of
context, so it was dropped. ``-abc2`` gave the same netlist size.

::

  base   TRELLIS_COMB:   19698/  83640    23%
  nowide TRELLIS_COMB:   18822/  83640    22%
  noccu  TRELLIS_COMB:   16970/  83640    20%
  noccu  Max frequency for clock 'clk': 47.09 MHz (FAIL at 120.00 MHz)

Units
-----

.. list-table:: LUT cells of each unit alone, ``-nowidelut``
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Unit
     - Before
     - After
     - Estimate
     - Main change
   * - Table builder, each of 4
     - 8,344
     - 3,126
     - 3,000
     - one root entry a cycle, counts and links in LUT RAM, first codes
       counted rather than decoded
   * - Decode core without the builder, each of 4
     - 5,075
     - 4,575
     - 2,800
     - one code length count a build step, shared rank sums
   * - Stream framing with both checksums, each of 4
     - 3,436
     - 2,895
     - 1,400
     - beats written from the beat register, short words a byte at a time
   * - Core with four stand-in engines of about 100 LUTs each
     - 15,136
     - 11,429
     - 2,200
     - whole-row beats without a rotator, counters in LUT RAM
   * - Link receiver
     - 3,378
     - 2,420
     - 1,800
     - shared eye-search arithmetic, a two-beat ring for incoming bytes
   * - Link transmitter
     - 3,526
     - 3,312
     - 1,600
     - one-hot byte selects at the offsets a word can take

The copier (about 1,670) and the SDRAM controller with the descriptor store
(about 2,500) were not changed. The builder's area came mostly from logic
repeated for the second root entry of a cycle and from wide register arrays
of per-length counts and bases read through multiplexers. Filling one entry
a cycle made the build ``24 + max(HLIT + 257, HDIST + 1) + 1024`` cycles
(1,336 at most), and the model's rate fell from 3.459 to 3.334 bytes a
cycle. A review of that change (R18 in the design review) found that the
1,500-cycle limit, counted from the header's last bit, is then missed by a
header of 316 unrepeated code lengths, so the root index was narrowed to 9
bits at one entry a cycle (f153bef). The build is then 822 cycles at most
again, the model gives 3.329 bytes a cycle, and the builder needs 8 EBRs
instead of 10 at 3,083 LUT cells.

Whole design
------------

.. list-table:: Packed, with the LPF
   :header-rows: 1
   :widths: 40 20 20 20

   * - Variant and commit
     - LUT cells
     - Flip-flops
     - EBRs
   * - A at cc255e0, wide LUTs
     - 103,638 (124%)
     - 40,588
     - 140
   * - A at dae3929
     - 71,204 (85%)
     - 32,962
     - 140
   * - B at cc255e0, wide LUTs
     - 82,099 (98%)
     - not recorded
     - 108
   * - B at dae3929
     - 57,304 (68%)
     - 26,874
     - 108
   * - A at f153bef, 9-bit root
     - 70,090 (84%)
     - 32,947
     - 132
   * - B at f153bef, 9-bit root
     - 56,045 (67%)
     - 26,876
     - 102
   * - A at 2566c03, registered decode core inputs
     - 70,368 (84%)
     - 33,507
     - 132
   * - B at 2566c03
     - 56,295 (67%)
     - 27,295
     - 102

::

  Info:               DP16KD:     140/    208    67%
  Info:           TRELLIS_FF:   32962/  83640    39%
  Info:         TRELLIS_COMB:   71204/  83640    85%

Not met or not run
------------------

* Every unit but the copier is still above its estimate, the core most of
  all (about 11,000 LUT cells without engines against 2,200).
* The decode core's clock was not helped by the cut. It routes at 64 to
  68 MHz out of context against 120 MHz (a third attempt, recorded in the
  decode core run record, gained nothing).
* The synthesis of A takes 18 to 22 minutes.
