Out-of-context timing of the core
=================================

Commit: 975f841

We placed and routed ``hi_core`` of variant A out of context on the
LFE5U-85F-8 in CABGA381 against 120 MHz, a third above the 90 MHz core
clock. Its four engines are the timing stand-in of the dispatcher's unit
tests (``tests/unit/dispatch/engine_timing.sv``), whose outputs are
registers and whose inputs end in registers, so the figure times the
dispatcher, the link sequencing, the status store and the statistics alone.
The run is ``make -C tests/unit/dispatch ooc SEED=n``, static placer, one
nextpnr thread a seed.

Result
------

.. list-table:: ``core_clk`` after routing, final version
   :header-rows: 1
   :widths: 20 30 50

   * - Seed
     - Achieved
     - Critical path
   * - 1
     - 122.07 MHz, pass
     - output packer, chunk to row to the new frame's label
   * - 2
     - 119.63 MHz, fail
     - unacknowledged DATA list, RAM read to the acknowledge compare
   * - 3
     - 114.93 MHz, fail
     - output packer, chunk to the last row's byte count
   * - 4
     - 112.65 MHz, fail
     - output packer, chunk to the word register's valid bit

::

  Info: Max frequency for clock 'core_clk': 122.07 MHz (PASS at 120.00 MHz)
  Info:     Total LUT4s:     14778/83640    17%
  Info:         logic LUTs:  10396/83640    12%
  Info:         carry LUTs:   2048/83640     2%
  Info:           RAM LUTs:   1556/10455    14%
  Info:      Total DFFs:      8300/83640     9%
  Info:              DP16KD:       6/    208     2%

The four stand-in engines take about 110 LUTs and 100 flip-flops each, so
the core itself is about 14,300 LUTs (1,556 of them distributed RAM), 7,900
flip-flops and 6 EBRs. The specification's estimate for the line that holds
the dispatcher and the statistics is 2,200 LUTs and 2 EBRs with the SPI
register bus, so the core is far over it. The split by module, from a
synthesis that keeps the hierarchy, is below.

.. list-table:: Variant A by module, synthesized with the hierarchy kept
   :header-rows: 1
   :widths: 44 12 12 12 12 8

   * - Module
     - Logic LUTs
     - Carry LUTs
     - RAM LUTs
     - Flip-flops
     - EBRs
   * - Engine port (``dispatch_engine`` and its slice), each of 4
     - 1,182
     - 250
     - 20
     - 1,114
     - 0
   * - Job controller (``dispatch_ctrl`` and its queues)
     - 1,706
     - 98
     - 972
     - 609
     - 1
   * - Status store (``dispatch_status``) and log register
     - 1,894
     - 192
     - 304
     - 1,576
     - 1
   * - Frame builder (``dispatch_tx``) and txf register
     - 1,538
     - 40
     - 136
     - 994
     - 4
   * - Inbound parser (``dispatch_rx``) and rxf register
     - 287
     - 24
     - 0
     - 359
     - 0
   * - Link sequencing (``link_seq``)
     - 447
     - 336
     - 64
     - 345
     - 0
   * - Statistics (``stats``)
     - 1,020
     - 448
     - 0
     - 501
     - 0
   * - Total, with the top's own 21 LUTs
     - 11,641
     - 2,138
     - 1,556
     - 8,869
     - 6

The flattened run merges some registers, hence its lower flip-flop count.
Two costs stand out. Each engine port packs beats of any size into 16-byte
rows with an 8-byte rotator, about 700 LUTs an engine. And wide
multiplexers map to about one LUT a data input in this flow, which is what
the 256-bit record path of the status store and the 19-way register read of
the statistics cost.

The 6 EBRs are the outbound frame buffer (4, 512 rows of 16 bytes, four
512-byte slots an engine), the status store (1, 64 records of 32 bytes) and
the descriptor table (1, 256 descriptors of 72 bits).

Cause and fix
-------------

The first runs used the echo engine of the functional tests, and its own
logic was the critical path: a 16-byte checksum adder chain, then a
combinational round trip from its status through the status store's choice
back to ``st_ready``, then its ``in_ready`` through the inbound parser into
the sequencing state. We gave the core's engine port a status register,
registered the parser's control events and moved the timing runs to a
stand-in engine with registered ports. From then on every critical path was
the core's own.

Those paths had one shape. A decision taken in one unit, from a distributed
RAM read or a 16 to 32-bit compare, drove wide state in another unit in the
same cycle. They fell one at a time, 82 to 114 MHz, each fix exposing the
next:

- the frame choice and the header events are registered (``B_HEADER``), the
  next DATA frame's engine is chosen a cycle ahead, and every field a frame
  may need is copied in each idle cycle;
- an engine port updates each job field from registered state and this
  cycle's events only, works out void and stream-failed marks over two
  cycles, labels a new frame slot a cycle after its first row, and takes
  the engine's beats through a register slice;
- the status store copies a record a cycle after choosing its source, keeps
  its room flags in registers, and releases tags, sends statuses and marks
  voids from registered checks;
- the controller's table writes land a cycle after the decision, its tables
  are read at registered addresses, and its queue pushes and engine pushes
  are registered;
- the credit grant, the outbound data credit and the unacknowledged DATA
  list work from two register stages, with the waits that keep them exact.

Each registered check holds off the next action until the values it used
are current again, so none of them changes what the link carries. The
dispatcher testbench passed on both variants after each change.

.. list-table:: ``core_clk`` after routing
   :header-rows: 1
   :widths: 60 20 20

   * - Version
     - Seed 1
     - Seed 2
   * - echo engine, first version
     - 21.9 MHz
     - not run
   * - echo engine, status and parser events registered
     - 72.8 MHz
     - not run
   * - stand-in engine, frame choice registered
     - 93.5 MHz
     - not run
   * - status capture, void and slot fixes
     - 95.4 MHz
     - 94.0 MHz
   * - controller tables and tag address registered
     - 109.9 MHz
     - 114.0 MHz
   * - engine output slice, registered release check
     - 125.5 MHz
     - 120.7 MHz
   * - final version (beat, sweep and packer paths)
     - 122.1 MHz
     - 119.6 MHz

The last two rows show the spread. The final version's changes shortened
paths, yet seed 1 lost 3 MHz with the new placement. The critical paths of
the final runs take 8.2 to 8.9 ns, each a compare or a distributed RAM read
followed by three or four LUTs and long routes.

Not checked
-----------

- Seed 1 meets 120 MHz and seeds 2 to 4 miss it by 0.3% to 6%, so the rule
  of the requirements for a release (the committed seed and one of three
  others) is not met for this block out of context. The packer paths of
  seeds 3 and 4 go away if every engine beat but a job's last carries 16
  bytes, which ``stream_framing`` already does, because the rotator can then
  go.
- nextpnr reports no hold analysis in this flow, so hold is unchecked.
- Variant B was synthesized but not placed: 8,593 LUT4s, 870 carry cells,
  384 distributed RAM cells, 7,156 flip-flops and 6 EBRs with its three
  stand-ins. It differs from A in the engine count only.
- The real engines are not in this run. Their port timing is the engines'
  own out-of-context run.

Area cut
--------

Commit: 172c25f

We cut the core's area in steps and synthesized it alone after each, now
with ``-nowidelut`` as the whole design is (``make -C tests/unit/dispatch
pack`` and ``ooc SEED=n``). The first row is commit 44458ea in the same
flow, so its seed 1 differs from the 122.07 MHz above. Figures are packed
cells of variant A with its four stand-in engines (about 400 LUTs and 400
flip-flops of the total).

.. list-table:: Variant A, packed, and ``core_clk`` out of context
   :header-rows: 1
   :widths: 40 12 12 36

   * - Step
     - LUT cells
     - Flip-flops
     - Seeds 1, 2, 3, 4 (MHz)
   * - before, 44458ea
     - 15,136
     - 8,300
     - 116.40, 107.98, not run, not run
   * - one row a beat, no rotator
     - 12,823
     - 7,364
     - 114.48, 116.48, not run, not run
   * - statistics in distributed RAM
     - 12,481
     - 7,071
     - not run
   * - one log register
     - 12,204
     - 6,557
     - not run
   * - no engine output slices, registered row write
     - 11,903
     - 6,067
     - 114.65, 110.30, 116.01, 119.96
   * - ended jobs linked through ``next_tag``
     - 11,421
     - 6,073
     - not run
   * - inbound routing a cycle after the header
     - 11,424
     - 6,081
     - 112.10, 118.22, 113.57, 118.16
   * - one-hot row arbitration, registered beat room
     - 11,429
     - 6,083
     - 117.14, 117.04, 120.35, 122.74

Variant B ends at 10,051 LUT cells and 5,356 flip-flops (12,986 and 7,156
before). Both keep 6 EBRs. The last run's critical paths are the link
sequencing's acknowledge window compare into ``last_ack`` (seed 1) and the
inbound parser's ready chain into the descriptor register (seed 2), both
unchanged by these steps.

Not checked: the engine port now takes the engine's beats without a
register slice, so ``out_ready`` reaches the framing output FIFO through a
few LUTs. The stand-in engine registers it, so this run does not time that
path, and only a full-design run will.
