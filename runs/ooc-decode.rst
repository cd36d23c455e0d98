Decode core out of context
==========================

Commit: 5b9cada for the first attempt, 08a9606 for the second

We placed and routed ``decode_core`` with its ``table_builder``, the builder
alone, and a probe that holds only the decode loop (``flow/ooc/decode_loop_probe.sv``:
the four table EBRs, the entry select and the 32-way shift into the next
lookup address). Every run is out of context on the LFE5U-85F-8 in CABGA381
against 120 MHz, a third above the 90 MHz core clock. The commands are
``make -C flow/ooc core builder loop loop-nowide nowide region`` and
``python3 flow/ooc/summary.py build/ooc_decode``. Synthesis is ``read_slang``
and ``synth_ecp5``, place and route is ``nextpnr-ecp5 --out-of-context
--placer static --freq 120``. Figures are after routing, and LUTs are
nextpnr's ``TRELLIS_COMB`` count, carry cells included.

Results
-------

The first two rows are the sources at the end of the first attempt. The rows
marked "earlier" ran on the version before the exact commit described under
`Decode core`_, which differs only in the commit gate. The second attempt is
recorded under `Second attempt`_.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 6 12 28

   * - Run
     - LUTs
     - FFs
     - EBRs
     - Fmax MHz
     - Worst path
   * - decode core with builder, seed 1
     - 15,206
     - 3,766
     - 10
     - 58.4
     - EBR, entry select, fit, hold into the EBR clock enables (17.1 ns)
   * - decode core with builder, seed 2
     - 15,206
     - 3,766
     - 10
     - 59.4
     - bit buffer count to the buffer registers (16.9 ns)
   * - earlier core, seeds 1, 2, 3
     - 14,990
     - 3,759
     - 10
     - 63.3, 64.3, 57.8
     - bit buffer count, input merge, shift, EBR address
   * - earlier core, ``-nowidelut``
     - 13,547
     - 3,759
     - 10
     - 59.3
     -
   * - earlier core in a band of rows 30 to 62 (``region.py``)
     - 14,990
     - 3,759
     - 10
     - 61.3
     - bit buffer count to the buffer registers
   * - table builder alone
     - 8,755
     - 2,959
     - 10
     - 80.5
     - long-code walk, distance symbol to entry
   * - decode loop probe, seeds 1 and 2
     - 937
     - 100
     - 4
     - 95.0, 88.2
     - EBR, select, shift, EBR address
   * - decode loop probe, ``-nowidelut``, seeds 1 and 2
     - 312
     - 100
     - 4
     - 95.9, 95.7
     - EBR, select, shift, EBR address

Neither target is met. The core misses the 120 MHz out-of-context target and
the 90 MHz core clock as well. The loop alone reaches 95 MHz on three of four
runs, so it holds 90 MHz with about 0.5 ns to spare, and misses 120 MHz by
about 2 ns. Without wide LUTs the loop is a third of the size at the same
speed, while the whole core loses 4 MHz and saves 1,443 LUTs.

The specification's budget is 2,800 LUTs for the decode core and 3,000 LUTs
and 8 EBRs for the builder. The pair is 2.6 times over in LUTs and two EBRs
over. The builder alone is 8,755 LUTs, which leaves about 6,450 for the
decoder.

Decode loop
-----------

The first probe reached 77.7 MHz. Yosys had wrapped each table EBR in
read-write collision logic, because the builder writes the same memories on
the other port, and that logic sat between the shift and the address pins.
The builder never writes the set that is read, so the memories carry
``no_rw_check`` and the logic is gone (88.4 MHz). Taking the entry select
from registered sources, and giving the address shift and the window shift
their own select, gave 95.0 MHz::

  clk-to-q  4.26  4.26 Source lit_low_a.0.0.DOB0
  routing   1.06  5.33
  logic     0.31  5.63   select, PFUMX
  ...       four LUT levels of the shift
  routing   1.09 10.35
  setup     0.17 10.52 Sink dist_a.0.0.ADB6

The shift maps to four LUT levels. A private 32:1 tree a bit (one LUT4 level,
PFUMX, L6MUX21, one LUT4 level, PFUMX) would be two, but yosys merges the
first-level LUTs of neighbouring bits because they compute the same function,
and nextpnr then cannot pack a shared LUT into two slices (it stops with
``std::out_of_range``). Instantiating LUT4 cells to keep them apart fails in
``read_slang``, which does not see the ``INIT`` parameter of the library cell,
and ``keep_hierarchy`` on a one-bit module is not carried through. A radix-4
staging of the shift with kept stage outputs was larger and no faster than
the plain shift (200 MHz against 207 MHz register to register). The loop is
therefore left to the generic mapping.

Decode core
-----------

Each run moved the worst path to the next one:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Fmax MHz
     - Worst path
     - Fix
   * - 40.3
     - code length symbol match, repeat count, BAD_REPEAT check into the state enables (24.8 ns)
     - repeat and header-complete checks registered, error no longer gates other enables
   * - 36.6 (placed)
     - code length code ranks, a 19-stage ripple of adders (27 ns)
     - each rank its own popcount
   * - 46.9
     - long-code walk: code, prefix, width, base and address in one cycle (21.3 ns)
     - generator of three stages and an emitter with a common stall
   * - 56.0
     - stored block byte count, 17-bit compare with the bytes left, then the window (17.9 ns)
     - registered "fewer than 8 left", byte mode bypasses the shift
   * - 59.0
     - code length read test, ``3 x (HCLEN + 4)`` compared with the window, into the shift
     - product registered at the header
   * - 60.5
     - repeat count from a shifted field, compared with the lengths left
     - the three repeat symbols evaluated in parallel, the match selects
   * - 63.3
     - bit buffer count, input merge, aligned window, address shift, EBR address (15.8 ns)
     - exact commit, see below
   * - 58.4
     - EBR, entry select, fit compare, hold into the clock enables of the table EBRs (17.1 ns)
     - none yet

Up to the 63.3 MHz run a lookup committed at once only when the window held
the widest entry of its table, and otherwise a cycle later. The engine timing
of the specification commits as soon as the window holds the entry's own
total, and the unit testbench of the decode core failed on that at the end of
a literal-only block. The final version compares the total with the bits
behind the entry's address and uses the result only to pick held or shifted
register values and to hold the EBR read ports, so the shift select stays
early. The hold now reaches the clock enables of the eight table EBRs and the
enables of the window registers, which costs about 5 MHz on both seeds run
(63.3 to 58.4, 64.3 to 59.4).

In the 63.3 MHz path 11.2 ns of the 15.8 ns is routing, and seeds 2 and 3 and
the run confined to a band around EBR row 46 end on the same register with the
same share of routing, so placement spread is not the cause. The count drives
the byte selects of the 96-bit merge and drop multiplexers. A second register
holding the count would halve that fanout, but yosys merges it with the first
even when both are marked ``keep``, so the copy must be encoded differently
(one-hot for the merge select). That and a 16-byte buffer, from which the next
address is taken without the incoming beat, are the next steps, together with
splitting the hold fanout of the final version.

The builder alone went from 60.1 MHz (fill index derived from the cycle
counter, then the first canonical decode and the sorted-symbol address) to
76.7 MHz with counters and a six-stage fill pipeline, and to 80.5 MHz after
the sort pass write was delayed by a cycle and the sub-table prefix ranges
were computed with constant shifts.

Area
----

The builder holds the lit/len symbols in canonical order in two extra EBRs,
which read the pairs that the three canonical decoders and the long-code walk
need. Four copies in LUT RAM had cost 294 ``TRELLIS_DPR16X4`` cells and their
read multiplexers, about 1,700 LUTs. Narrowing the canonical decode compares
to their code length plus one bit and decoding the distance length range as a
thermometer took the carry cells from 1,352 to 891.

Not run or not met
------------------

- The core closes neither 120 MHz nor 90 MHz, so no margin figure is given.
- The LUT and EBR budgets of the specification are not met.
- Seeds 3 and 4 of that core, seeds 2 to 4 of the builder alone, and the
  ``-nowidelut`` and floorplan runs of that core were not run.

Second attempt
--------------

The second attempt keeps the behaviour and the cycle counts of the first. The
decode core unit testbench prints the same 233 lines, cycle counts included,
and the decode smoke test gives the same cycles for each of its 73 streams
(127,535 in all). Each step below was chosen from the routed critical path of
the run before it. Equivalences that rest on an invariant (the registered
``accepting`` flag, the code length masks, the threshold decodes and an empty
buffer having no bit offset) were checked by assertions in a copy of the core
under the unit testbench. The assertions are not part of the source.

Critical paths and fixes
~~~~~~~~~~~~~~~~~~~~~~~~

- The hold into the EBR clock enables (17.1 ns, first attempt, seed 1). The
  path ran from the EBR through the fit test and the commit to the hold, and
  then across two EBR rows to the ``CEB`` pins of the eight table EBRs, with
  10.6 ns of routing. The EBRs now read every cycle. The entry of a lookup
  that waits is kept in ``held_entry`` and chosen by the registered
  ``use_held``, and its ``total`` enters the shift through the auxiliary input
  so the shift select stays registered. The builder lost its ``lookup_hold``
  port.
- The bit buffer count into the buffer (16.9 ns, first attempt, seed 2). The
  stored byte count fed the consume, the carry and the byte drop of the bit
  path. Byte mode now drops its bytes through a multiplexer of its own. The
  merge select is the one-hot ``count_is`` (a beat is only taken at counts 0
  to 4), and ``in_ready`` uses it with a registered ``accepting`` flag
  instead of decoding the state.
- The fit test (15.6 ns). Each table output is tested against ``addr_bits``
  on its own and the one-hot select comes last. A compare mapped better than
  a 32-entry multiplexer of a fit vector (64.6 against 60.8 MHz on seed 1),
  and a registered thermometer of ``addr_bits`` was worse still (52.3 MHz),
  so the compare was kept.
- The lookup errors into the header enables (19.1 ns, in the thermometer
  run). The
  ``fail`` term, which carries ``ERR`` entries from the EBR outputs, gated the
  clock enables and set/reset of the header registers. The header now tests
  its own ``header_bad``.
- The code length symbol loop (16.0 ns). Each symbol's mask was built from
  its length with a shift and a subtraction on a carry chain, ahead of the
  match, ``cl_need`` and the window shift. The masks are now registered in the
  first build cycle.
- The available-bit thresholds (15.6 ns, seeds 1 and 2). ``avail`` is a
  subtraction on a carry chain, and ``avail >= cl_lengths_bits`` was a second
  one, feeding the auxiliary shift. The fixed thresholds (3, 17 and 32 bits)
  are now decoded from the count and the offset, and the number of bytes that
  hold the code length code lengths is registered at the header. This step
  moved the figures by less than the spread between seeds.
- The code length field ``3 x (HCLEN + 4)`` had mapped a ``MULT18X18D``. It is
  now a sum of shifted terms and no multiplier remains.

Two changes were tried and dropped. A one-hot state register
(``fsm_encoding``) gave the same cell counts and speed. The second was a
mapping change. After the fixes above the fit test still had five or six LUT
levels between the EBR pins and the hold, because ``abc9`` sees ``DP16KD`` as
a black box without a clock to output. It counts the read data as ready at the
clock edge and its area recovery deepens the logic behind the EBRs. We read a
copy of the library's ``DP16KD`` model with a 4.26 ns clock to output in a
specify block between ``synth_ecp5 -run begin:map_luts`` and ``-run
map_luts:``. It saves LUTs everywhere but loses speed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Library model
     - With clock to output
     - Change
   * - final core, seeds 1, 2
     - 14,721 LUTs, 65.2 and 65.9 MHz
     - 13,465 LUTs, 62.6 and 63.8 MHz
     - -1,256 LUTs, -2.6 and -2.1 MHz
   * - table builder alone
     - 8,755 LUTs, 80.5 MHz
     - 8,510 LUTs, 69.8 MHz
     - -245 LUTs, -10.7 MHz
   * - decode loop probe, seeds 1, 2
     - 937 LUTs, 95.0 and 88.2 MHz
     - 710 LUTs, 87.2 and 88.8 MHz
     - -227 LUTs, -7.8 and +0.6 MHz

The committed flow therefore uses the library model. ``scratchpad -set abc9.D
3000`` gave an identical netlist and is not used either.

Results
~~~~~~~

Every run is out of context at 120 MHz with ``--placer static``. Rows marked
"clock to output" used the annotated EBR model described above. The last four
rows come from ``make -C flow/ooc core builder loop builder-nowide`` and the
seed 2 run of the core (``decode_core_seed2.log``) on the final sources, with
the two core seeds run side by side. Each make target stops with an error
because nextpnr fails the 120 MHz target, and ``python3 flow/ooc/summary.py
build/ooc_decode`` lists every run.

.. list-table::
   :header-rows: 1
   :widths: 44 10 8 6 16

   * - Run
     - LUTs
     - FFs
     - EBRs
     - Fmax MHz
   * - first attempt, seeds 1, 2
     - 15,206
     - 3,766
     - 10
     - 58.4, 59.4
   * - hold, byte mode, fit per source, no multiplier, seeds 1, 2
     - 15,224
     - 3,800
     - 10
     - 59.7, 64.2
   * - fit by compare, ``accepting``, one-hot merge select, seed 1
     - 14,722
     - 3,816
     - 10
     - 64.6
   * - header check, seed 1
     - 15,124
     - 3,816
     - 10
     - 62.7
   * - same source, clock to output, seed 1
     - 13,796
     - 3,816
     - 10
     - 62.6
   * - registered code length masks, clock to output, seeds 1, 2, 3
     - 13,472
     - 3,933
     - 10
     - 64.2, 63.7, 63.3
   * - final core, clock to output, seeds 1, 2, 3, 4
     - 13,465 to 13,633
     - 3,937
     - 10
     - 62.6, 63.8, 63.9, 61.4
   * - final core, seeds 1, 2
     - 14,721
     - 3,937
     - 10
     - 65.2, 65.9
   * - table builder alone
     - 8,755
     - 2,959
     - 10
     - 80.5
   * - table builder alone, ``-nowidelut``
     - 8,359
     - 2,959
     - 10
     - 76.0
   * - decode loop probe
     - 937
     - 100
     - 4
     - 95.0

Against the first attempt the core is 6.8 and 6.5 MHz faster on the same
two seeds and 485 LUTs smaller, with 171 more flip-flops (``held_entry``, the
code length masks, ``count_is`` and ``accepting``). The builder alone is
unchanged, since it only lost the clock enable of its read port. Without wide
LUTs it is 396 LUTs smaller and 4.5 MHz slower.

Remaining paths
~~~~~~~~~~~~~~~

Both seeds end in the decode loop, and routing is more than half of each
path. On seed 1 the distance entry's ``total`` passes the fit compare (five
LUT levels), the hold, ``count_next`` and the decode into the one-hot
``count_is``::

  clk-to-q  4.26  4.26 Source builder.dist_a.0.0.DOB0
  routing   1.96 10.87 Net source_fit_LUT4_A_Z[2] (90,45) -> (111,33)
  logic     0.18 11.05 Source hold_LUT4_Z.F
  ...
  setup     0.00 15.34 Source count_is_TRELLIS_FF_Q_3.M
  6.63 ns logic, 8.71 ns routing

On seed 2 the long-table entry passes the entry select and the 32-way shift
into the address of the distance EBR (15.18 ns, 6.40 ns logic, 8.78 ns
routing). That is eight levels against five in the probe, because the shift
amount in the core also carries the auxiliary steps and the held entry.

The next steps follow from these two paths:

- Form ``count_is`` from ``merged_count`` and the consumed bytes directly
  rather than decoding ``count_next``, or drop it, since it gained less than
  the seed spread.
- Cut the levels between the EBR pins and the hold, for example by testing
  the fit with a short compare of the upper ``total`` bits and a registered
  decode of ``addr_bits``.
- Place the decode logic beside the table EBRs in a region, which the
  first attempt tried only before these fixes.

Not run or not met
~~~~~~~~~~~~~~~~~~

- The core misses 120 MHz and the 90 MHz core clock. The worst path on both
  seeds starts at an EBR and has about 9 ns of routing in 15.3 ns.
- The LUT budget of the specification (2,800 for the decode core and 3,000
  for the builder) and its 8 EBRs are not met. Moving the builder's
  per-length arrays into LUT RAM and sharing the odd entry's decoders were
  not tried in this attempt.
- Seeds 3 and 4 of the final core with the library model, seeds 2 to 4 of
  the builder alone, and the floorplan run were not run.

Third attempt
-------------

Commit: d3f80f8 for the sources measured, dropped versions not committed

The third attempt took the fit test off the loop instead of shortening
side paths. Every entry commits without a compare when at least 31 bits
stand behind its address, and a short window holds the entry and decides
from a registered fit a cycle later. Once the input has ended every lookup
commits and one that did not fit is cancelled into a truncated state. The
buffer had to grow to 16 bytes, because with 12 the decode core unit test
took 1,198 cycles for 1,000 one-literal lookups. Every test passed and the
decode smoke total fell from 127,459 to 126,596 cycles, but no seed got
faster. Run out of context at 120 MHz, seeds 1 to 4 side by side, with the
builder of the one-entry-a-cycle fill and ``-nowidelut``:

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Version
     - Fmax MHz, seeds 1 to 4
     - LUT cells
   * - start of the attempt (a4c50a2)
     - 68.14, 68.36, 64.08, 65.16
     - 12,919
   * - A: commit from registers only, 16-byte buffer
     - 64.85, 67.08, 65.42, 67.73
     - 13,415
   * - B: A with separate auxiliary shifters and a registered select
     - 63.45, 63.46, 64.26, 61.97
     - 13,398
   * - C: A with the decode core's own ``DIST_TOO_FAR`` check
     - 66.97, 64.60, 63.97, 69.53
     - 13,513
   * - D: C with cleared selects and kept copies of the shift amount
     - 63.44, 63.63, 64.47, 65.01
     - 13,459
   * - E: D with ``keep`` on the aligned window
     - 64.34, 62.26, 64.11, 63.94
     - 13,482
   * - F: the start with ``keep`` on the shift amount
     - 64.96, 66.89, 66.67, 65.66
     - 12,917
   * - committed: the start with the ``DIST_TOO_FAR`` check only
     - 64.56, 64.05, 64.51, 64.57
     - 13,068

With the fit and hold gone, the next paths were as long: table EBR, shift
select, offset carry, byte drop and buffer (15.42 ns, 9.36 ns of routing),
and EBR, shift and window register. The mapper counts the EBR outputs as
ready at the clock edge, folds the shift-amount select into the entry
select and merges the bit-offset alignment into the shift, so the EBR paths
stay 10 to 11 levels deep whatever the RTL's structure. Routing is 55 to 60%
of every worst path, and the spread between seeds (about 3 MHz each way) is
larger than any one step. The committed version ends on seed 2 in the error
logic::

  clk-to-q  4.26   4.26 builder.lit_high_a.0.0.DOB0
  routing   1.67   5.93 lit_high_entry[0] -> fit compare (CCU2C)
  logic ...        8.63 source_fit ... code_error ... fail_code
  setup     0.00  15.61 state_TRELLIS_FF_Q_8.DI     6.96 ns logic, 8.65 ns routing

This is the third well-founded attempt to miss both the 120 MHz
out-of-context target and the 90 MHz core clock. The best figure is
68.4 MHz. With the EBR's 4.26 ns clock to output, 120 MHz leaves 4.07 ns for
the select, the shift and the routing, and the loop alone reaches 95 MHz,
so the target stays listed as not met with this cause.

Select loop
-----------

Commit: 786c40c for ``decode_select``, 5357de1 for the probe and the
floorplan, dropped versions not committed

The rebuilt loop holds only the table read and the address select. The
entry's ``total`` goes straight from the EBR output pins into
``decode_select``, and its address goes straight to the root and distance
EBR address pins. We placed and routed a probe of that loop
(``flow/ooc/select_loop_probe.sv``) with the following parts:

- three tables of 1,024 by 36 in two 1,024 by 18 EBRs each, with the set
  bit from a register;
- ``decode_select`` (``rtl/engine/decode_select.sv``), a 32-way select per
  address bit and table in two LUT levels (468 ``LUT4``, 234 ``PFUMX``, 171
  ``L6MUX21``), with the tables joined in the last multiplexers under the
  registered ``use_table``;
- the window, shifted each cycle from a 72-bit registered buffer by the
  registered count of the previous entry (``flow/ooc/window_shift.sv``, an
  8:1 by count bits 2:0 and a 4:1 by bits 4:3, both hand-mapped), with the
  refill merged behind the bits left at a position from registered counts;
- the entry and its count registered, and a stand-in for the decisions
  (kind decode, next ``use_table``, inject, and the long-table address as
  base plus window bits through a register, as after a ``SUB``).

The probe is 1,512 LUT cells, 259 flip-flops and 6 EBRs. The commands are
``make -C flow/ooc -k -j4 select select-free`` and ``python3
flow/ooc/summary.py build/ooc_decode``. Place and route is
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --freq 120``, seeds 1 to 4 side by side. ``select`` runs
with ``flow/ooc/select_region.py``, which fixes the six EBRs on row 46
(root and distance on one block of four sites, the long-code table left of
it), gives each address bit a cluster of two columns by four rows for its
six level-one PLCs with level two in the row next to the EBRs, and keeps
the rest of the loop around the clusters.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run (5357de1)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - floorplan (``select``), MHz
     - 116.04
     - 116.77
     - 115.04
     - 117.07
   * - no floorplan (``select-free``), MHz
     - 100.09
     - 91.65
     - 99.46
     - 99.67

The target of 120 MHz is missed on every seed. Each of the four worst
paths runs from count bit 0 of the root table through both select levels
into an address pin of a root or distance EBR. Seed 3::

  clk-to-q  4.26  4.26 Source root_a.0.0.DOB0
  routing   1.48  5.74 Net entry_TRELLIS_FF_Q_DI_LUT4_Z_26_D[1] (58,46) -> (62,42)
  logic     0.31  6.05 Source select.g_bit[3].g_table[0].g_half[0].g_pick[2].lut.OFX
  logic     0.18  6.23 Source select.g_bit[3].g_table[0].g_half[0].g_pick[3].lut.OFX
  logic     0.18  6.41 Source select.g_bit[3].g_table[0].g_half[0].g_pick[5].lut.OFX
  routing   0.59  7.00 Net select.g_bit[3].g_table[0].half[0] (62,42) -> (63,45)
  logic     0.31  7.30 Source select.g_bit[3].g_table[0].lut.OFX
  logic     0.18  7.48 Source select.g_bit[3].g_table[2].lut.OFX
  routing   1.04  8.52 Net address[3] (63,45) -> (58,46)
  setup     0.17  8.69 Source root_a.0.0.ADB7
  5.59 ns logic, 3.11 ns routing

The other seeds have the same shape, with the count net at 1.34 to 1.48 ns,
the net between the levels at 0.59 to 0.74 ns and the address net at 0.92 to
1.04 ns. The level-one multiplexers pack into one PLC with no routing
inside, as intended. The logic is fixed at 5.59 ns (4.26 ns of EBR clock to
output), which with the 0.17 ns setup leaves 2.57 ns for the three nets at
120 MHz. They take 2.95 to 3.11 ns.

Attempts
~~~~~~~~

Each step was chosen from the routed worst paths of the one before. Rows
other than the committed ones come from uncommitted copies of the probe,
region script or select.

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Version
     - Fmax MHz, seeds 1 to 4
     - Worst path
   * - window through a generic 32-way shift, no floorplan
     - 97.88, 96.78, 102.19, 97.63
     - EBR, select, 1.9 ns nets each way
   * - the same in a band beside the EBRs
     - 105.83, 106.92, 107.15, 108.80
     - count register, five LUT levels of shift, select (window 6.3 ns into
       the cycle)
   * - window shift hand-mapped, same band
     - 114.69, 113.49, 114.30, 116.13
     - EBR, select, EBR
   * - EBR sites fixed, select area kept free of other logic
     - 111.10, 115.97, 115.62, 116.63
     - EBR, select, EBR
   * - copies of count bits 1:0 in entry bits 35:34, level one half fed
       from the second EBR
     - 116.97, 115.92, 113.10, 113.06
     - EBR, select, EBR
   * - per-bit clusters (committed)
     - 116.04, 116.77, 115.04, 117.07
     - EBR, select, EBR
   * - per-bit clusters with the count copies, split by cluster
     - 116.52, 115.61, 116.86, 115.14
     - EBR, select, EBR
   * - level one grouped by table beside its own EBRs
     - 115.79, 114.00, 116.58, 114.46
     - EBR, select, EBR

The hand-mapped window shift is two LUT levels where the generic one was
five, and no worst path has run through the window since. From then on the
floorplans and the count copies moved the figures by less than the spread
between seeds. The count copies do not help because an EBR output needs 1.3
to 1.5 ns to reach a PLC three or four tiles away whatever its load. A route
that we traced, two tiles across and two down, took a horizontal and a
vertical span-two wire of 0.30 ns each, a local wire of 0.14 ns and the
0.39 ns input multiplexer of the slice, 1.16 ns in all. ``decode_select`` therefore keeps its interface without copies.

Two diagnostic runs bound what is left. With the window taken straight from
registers the EBR loop alone reached 117.16 to 119.79 MHz, and with the
long-code table taken out of the select (two tables, one multiplexer level
less at the join) it reached 117.98 to 119.80 MHz. Neither meets 120 MHz on
all four seeds.

``decode_select`` is checked by ``make -C tests/unit decode_select
planted-decode_select``. The testbench compares every count of each table
with a walking one, a walking zero and 256 random windows, and every inject
value with no table in use, against the select's function. It runs on the
source and on the netlist that ``synth_ecp5`` makes of it, and passes 97 of
97 on both. A copy with a wrong ``INIT`` in the level-one LUTs fails 96 of
97. Only one-hot and zero values of ``use_table`` are tested, because the
join is a priority select, not the OR of the three tables.

Not run or not met
~~~~~~~~~~~~~~~~~~

- The probe misses 120 MHz on all four seeds. This is the third
  well-founded attempt on this loop (window shift mapping, floorplan, count
  copies), and the best figure is 117.07 MHz on seed 4. At 90 MHz the
  worst path of 8.69 ns leaves 2.4 ns.
- The decode core does not instantiate ``decode_select`` yet, so no
  full-chip synthesis or place and route includes it. ``make lint`` parses
  it without reaching it from ``hi_top``, and it was linted alone with
  ``-Wall``.
- ``read_slang`` flattens the design, so the ``keep_hierarchy`` attribute
  takes effect only with ``--best-effort-hierarchy``. The instantiated cells
  are kept in either case (the cell counts above are unchanged after
  ``synth_ecp5``).
- The window shift was checked against ``bits >> count`` for every count on
  200 random buffers in a developer run in Icarus, which also failed on a
  wrong ``INIT``. That check is not part of the repository.
