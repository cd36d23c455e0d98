Area cut of variant A
=====================

Commit: dae3929, f153bef, 2566c03 and e2033f0 for the packed figures, the unit commits as named

Variant A packed to 103,638 LUT cells at cc255e0 (124% of 83,640), so it
could not be placed. We measured every unit alone, cut the largest ones
without changing what the link or the status carries, and synthesized the
whole design again. Variant A now packs to 69,334 LUT cells (83%) and 132
EBRs, and variant B to 55,483 (66%) and 102 EBRs. Both still exceed the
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
   * - A at e2033f0, one output register in each FIFO
     - 69,334 (83%)
     - 32,417
     - 132
   * - B at e2033f0
     - 55,483 (66%)
     - 26,483
     - 102

::

  Info:               DP16KD:     140/    208    67%
  Info:           TRELLIS_FF:   32962/  83640    39%
  Info:         TRELLIS_COMB:   71204/  83640    85%

Where the core's cells go
-------------------------

Commit: 00433c4 before, e2033f0 after

We synthesized ``hi_core`` of variant A with its four real engines and its
hierarchy kept, and summed the cells of each module by block::

  yosys -p "read_verilog -lib +/ecp5/cells_sim.v; \
    read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --best-effort-hierarchy \
      --top hi_core -G VARIANT=0 <sources>; \
    synth_ecp5 -noflatten -nowidelut -top hi_core; tee -o hier_core.stat stat"
  python3 scripts/area_blocks.py hier_core.stat

The sources are the Makefile's packages, common, engine and core files, in
its order.

LUTs are counted as nextpnr counts them before packing: one a LUT4, two a
carry cell and four a 16x4 LUT RAM cell. At 00433c4 the core sums to 57,829
this way. The same netlist, flattened and packed out of context, gives
63,673 ``TRELLIS_COMB`` cells, because packing gives many flip-flops a cell
of their own, so a block packs to about 10% more than its row. A kept
hierarchy also keeps each module's unused outputs and stops optimization
across module boundaries, so the rows are shares, not exact figures of the
flattened design. One engine stands for four, and the last two columns
are the same count at e2033f0. The core's queues show a few more LUTs after
than before because ``hi_fifo`` has a free-word output that these users
leave open, which the kept hierarchy does not remove.

========================================  =======  =======  ======  =======  =======  =====  ==========  ==========
Block                                     Logic    Carry    RAM     LUTs     FFs      EBRs   LUTs after  FFs after
========================================  =======  =======  ======  =======  =======  =====  ==========  ==========
Framing, FIFOs                            236      80       0       316      450      6      126         246
Framing, CRC-32                           446      0        0       446      97       0      437         97
Framing, Adler-32                         220      254      0       474      301      0      467         299
Framing, the rest                         1,191    412      0       1,603    1,026    0      1,606       1,026
Table builder                             1,844    632      176     2,652    1,208    8      2,676       1,208
Decode core                               3,786    578      72      4,436    976      0      4,387       976
Copier, output FIFO                       87       24       72      183      229      0      110         156
Copier, the rest                          1,287    398      0       1,685    1,179    16     1,683       1,179
Engine port (``dispatch_engine``)         492      240      20      752      705      0      750         705
Controller (``dispatch_ctrl``)            1,318    58       512     1,888    581      1      1,884       581
Controller's two queues                   160      30       204     394      34       0      408         34
Frame builder (``dispatch_tx``)           1,319    40       0       1,359    850      4      1,356       850
Frame builder's beat queue                22       0        136     158      11       0      165         11
Status store (``dispatch_status``)        1,606    192      304     2,102    805      1      2,100       805
Inbound parser (``dispatch_rx``)          154      24       0       178      224      0      179         224
Link sequencing (``link_seq``)            339      312      0       651      325      0      653         325
Sequencing's DATA frame queue             67       24       64      155      20       0      167         20
Statistics (``stats``)                    427      140      32      599      224      0      600         224
Slices and top of ``hi_core``             242      0        0       242      702      0      242         702
Whole core, four engines                  43,925   11,292   2,612   57,829   28,460   126    56,721      27,344
========================================  =======  =======  ======  =======  =======  =====  ==========  ==========

The four engines are four fifths of the core. Outside them the core sums
to about 10,700 LUTs against the 2,200 that the specification gives the line
with the SPI bus, dispatch and statistics. The large consumers and their
causes:

* Decode core (4,400 against 2,800) and table builder (2,650 against
  3,000). Neither was changed in this cut. The decode core's two window
  shifters take 414 of its LUTs.
* Stream framing (2,840 against 1,400). Both checksums run at eight bytes a
  cycle. The CRC-32 is two 32-bit parity matrices and a byte step, the
  Adler-32 two modulo sums with 127 carry cells, and every engine has both
  although a stream uses one. The two EBR FIFOs kept two output words each
  behind their RAM, 202 flip-flops and a 2:1 multiplexer a bit, which is the
  waste removed below.
* Engine ports (4 x 750). Each holds two job slots with their descriptors,
  a 128-bit row register, a 256-bit status record and its own credit
  arithmetic on 24-bit byte counts and 16-bit frame counts, hence 240 carry
  LUTs an engine. The four copies are the same logic, but each runs every
  cycle for its own engine.
* Status store (2,100). A record is copied whole from one of five 256-bit
  sources (four engine ports and the controller), written to the EBR a word
  a cycle, and read back into a 256-bit register for the STATUS frame and
  the log. The five-way copy costs three LUT4s a bit (768 for 256 bits in
  a Yosys run of the multiplexer alone), a little less here because some
  record bits are constant.
* Controller (1,890 and its queues 390). Four tables of 256 entries (tag
  state, next tag, stream rows and the bind queue, 36 bits together) are in
  LUT RAM, 640 RAM LUTs, and each is read through a 16:1 multiplexer of
  LUTs.
* Frame builder (1,520). The four engines' 128-bit rows meet in an AND-OR
  multiplexer in front of the frame buffer, and the 192-bit STATUS payload
  is cut into beats.
* Link sequencing (810), of which 312 carry LUTs are 32-bit credit and
  sequence arithmetic, and statistics (600).

These are the widths that the dispatcher was built with, not repeated
logic, and none of them can go without a change of timing or of a
handshake. We saw three such changes and made none of them:

* Writing a status record word by word straight from its source would
  replace the 256-bit copy and its register by a 32-bit choice among 40
  words, but every source would have to hold its record for eight cycles
  instead of one.
* The controller's tables are read at registered addresses, so an EBR could
  hold each of them. That saves their 640 RAM LUTs and their read
  multiplexers for three EBRs, which would take variant A to 135 against
  the estimate of 134, and the EBR's clock-to-out would then start every
  controller decision.
* A FIFO could read its head straight from the EBR's output. That drops the
  last output register too, but puts the EBR's clock-to-out into the
  framing's input parser.

Shell units
-----------

Commit: 00433c4 before, 5f499fd after

The shell was synthesized the same way with ``--top hi_shell`` and the
shell's sources. Its LUTs (logic, carry and RAM) by unit:

==================================  ======  ======  ========
Unit                                Before  After   Estimate
==================================  ======  ======  ========
Link receiver, deskew, framing      2,399   2,427   1,800
Link transmitter, credits           2,983   2,979   1,600
SDRAM controller, descriptor store  2,244   2,353   1,900
SPI registers                       425     425
Clocks, resets and bridge ports     144     144
Whole shell                         8,195   8,328
==================================  ======  ======  ========

The transmit framer is the largest part (1,554). It gears 16-byte beats
into 6-byte words with one-hot byte selects at every offset a word can
take, and inserts the CRC behind the data. The transmitter's retain ring
(1,060) holds every outbound frame until it is acknowledged, 272 of its
LUTs in LUT RAM. The receiver's framing takes 1,075 and its training 876,
for an eye search on each of seven lanes. The SPI line's estimate of 2,200
also covers the dispatcher and the statistics, which are in the core.

The SDRAM FIFOs grew by 80 LUTs in this count, for the reset synchronizers,
alive flags and registered room flag that they now share with the link
FIFOs. Flattened, the whole shell went from 6,128 LUT4s and 495 carry cells
to 6,065 and 509, so about 35 LUTs fewer.

Repeated code
-------------

Commits: d376188, 5f499fd, 36881dd, 9669ceb, e2033f0

``duplicates`` listed four FIFO modules and a CRC-32 table in each link
direction. The design now holds one of each:

* ``crc32_pkg`` gives the CRC-32 step and the parity masks of its state and
  data terms over any word. The receive and transmit framers and the gzip
  check take their masks from it. Each framer's netlist was proven equal to
  its former one with Yosys (``equiv_make``, ``equiv_simple``,
  ``equiv_status -assert``), and so was ``crc32_pipe``. A mask computed over
  one bit too few failed the same proof.
* ``cdc_fifo`` is the one crossing FIFO. It keeps the link FIFOs' reset
  rule (either side's reset passes a reset synchronizer into both sides,
  and each port waits for the far side's release) and their registered room
  flag, and has a show-ahead read port for the SDRAM and log FIFOs, so
  ``sdram_fifo`` is gone. The new module was proven equal to the former
  ``cdc_fifo`` at 8 entries, with and without commit (``equiv_induct``
  added), and a room compare one entry short failed it. The SDRAM FIFOs
  now leave reset a few cycles later and may hold back their last entry
  for a cycle, so the controller's read claims stop at 511 of 512 entries.
* ``hi_fifo`` is the one synchronous FIFO. A show-ahead mode in LUT RAM
  replaces ``core_fifo`` in the controller, the frame builder and the link
  sequencing. A 200,000-cycle random co-simulation in Verilator matched
  ``core_fifo`` cycle for cycle. The buffered mode now keeps one output
  register behind the RAM's own read register instead of two words, which
  a 400,000-cycle co-simulation at 4 and 16 entries matched against the old
  FIFO cycle for cycle, and which a hand-off without ``out_ready`` failed.

``duplicates`` still shows similar shapes that are not one logic: the
round-robin picks of the status store, the frame builder and the
controller, reset blocks and port lists.

.. list-table:: Before (00433c4, engine boundary at 9669ceb) and after (e2033f0)
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Before
     - After
   * - A packed, LUT cells
     - 70,368
     - 69,334
   * - A packed, flip-flops
     - 33,507
     - 32,417
   * - B packed, LUT cells
     - 56,295
     - 55,483
   * - B packed, flip-flops
     - 27,295
     - 26,483
   * - ``hi_core`` of A, hierarchy kept, packed LUT cells
     - 63,673
     - 62,573
   * - Engine boundary, packed LUT cells
     - 5,152
     - 4,877
   * - Engine boundary, flip-flops
     - 3,436
     - 3,159
   * - Engine boundary, seed 1 against 120 MHz
     - 119.49 MHz
     - 134.28 MHz

With the CRC and both FIFO families merged but their logic unchanged
(36881dd), A packed to 70,335 LUT cells and B to 56,373, within 0.2% of
before, as the same logic written once should be. The single output
register is the cut, about 260 LUTs and 280 flip-flops an engine. The
engine boundary (``flow/ooc_engine/run.sh engine_boundary 1``, the engine
with registers in place of the decode core) was run at 9669ceb and
e2033f0. The SDRAM controller out of context (``make -C
tests/unit/sdram_spi ooc SEEDS="1 2"``) met 166.7 MHz at 5f499fd, 179.5
and 181.9 MHz, and the link out of context (``ooc-rx``, ``ooc-tx``, seeds 1
and 2) met 200 MHz at 9669ceb, rx 207.3 and 213.4 MHz and tx 211.8 and
204.1 MHz. ``make lint``, ``make unit`` (13 of 13) and ``make top-sim``
(17 of 17) passed at d376188, 36881dd, 9669ceb and e2033f0.

Not met or not run
------------------

* Every unit but the copier is still above its estimate, the core most of
  all (about 10,700 LUTs without engines against 2,200, before packing).
  The three reductions listed above, which change timing or a handshake,
  were not made.
* The equivalence proofs treat both clocks of a crossing FIFO as one. The
  SDRAM and log FIFOs changed behaviour and have no proof; they were
  checked by the SDRAM unit testbench (175 checks, with resets in
  mid-traffic and accesses in the first cycle after each reset) and the
  top-level testbench.
* The shell changed, so it must be closed again in both variants. The
  full-size place and route of either variant, the whole engine out of
  context, the four-state runs and the full-corpus top-level run were not
  repeated at e2033f0.
* The planted-fault row in ``crc32_byte.sv`` lost its line with the shared
  CRC package. ``make mutants`` at e2033f0 ran the four rows that are left
  and caught all four (``planted faults: 4 caught, 0 missed, 4 gone``), one
  above the floor of three.
* The decode core's clock was not helped by the cut. It routes at 64 to
  68 MHz out of context against 120 MHz (a third attempt, recorded in the
  decode core run record, gained nothing).
* The synthesis of A takes 18 to 22 minutes.
