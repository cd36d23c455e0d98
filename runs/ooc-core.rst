Out-of-context timing of the core
=================================

Link and loss rules, back to 120 MHz
------------------------------------

Commit: e675578

The link rules L1 to L8 and the strict loss rule had taken ``hi_core`` of
variant A from 117.1 to 122.7 MHz at 172c25f down to 95.4 to 105.1 MHz at
bd14a25, with the stand-in engines and the flow of the sections below
(``make -C tests/unit/dispatch ooc SEED=n``, static placer, seeds 1 to 4
side by side). We brought it back above 120 MHz on all four seeds in nine
commits. Each took the worst path of each seed and shortened it, and each
was checked with ``make lint``, ``make unit`` and ``make top-sim`` before it
was committed. At e675578 the top-level testbench passes 27 of 27 scenarios
of A and 10 of 10 of B.

.. list-table:: ``core_clk`` of variant A after routing, before and after
   :header-rows: 1
   :widths: 10 20 70

   * - Seed
     - bd14a25 / e675578
     - Critical path, before and after
   * - 1
     - 100.61 / 123.24 MHz
     - DATA list RAM read, head window compare, void decision, reset of
       ``resync_answered`` (9.94 ns) / the engine's ``in_ready``, the
       port's ``beat_ready``, the parser's ready, the parser's reset of
       ``credit_valid`` (8.11 ns)
   * - 2
     - 95.35 / 125.80 MHz
     - DATA list RAM read to the void decision's enable of ``data_sent``
       (10.49 ns) / frame buffer EBR output into the beat queue's write
       data (7.95 ns)
   * - 3
     - 105.12 / 125.64 MHz
     - the same as seed 2 (9.51 ns / 7.96 ns)
   * - 4
     - 104.88 / 126.98 MHz
     - the same as seed 2 (9.53 ns / 7.88 ns)

::

  bd14a25  ERROR: Max frequency for clock 'core_clk': 95.35 MHz (FAIL at 120.00 MHz)
           Info:   clk-to-q  0.40  0.40 Source sequencing.data_frames.store.0.8_DO_1_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.Q
           Info:      setup  0.00  10.49 Source sequencing.data_sent_TRELLIS_FF_Q_29.CE
           Info: 3.09 ns logic, 7.40 ns routing
  e675578  Info: Max frequency for clock 'core_clk': 123.24 MHz (PASS at 120.00 MHz)
           Info:   clk-to-q  0.40  0.40 Source lane[1].decoder.in_ready_TRELLIS_FF_Q.Q
           Info:      setup  0.29  8.11 Source inbound.credit_valid_TRELLIS_FF_Q.LSR
           Info: 2.12 ns logic, 5.99 ns routing

Seed 1 of e675578 used 11,189 LUT4s (1,332 of them distributed RAM), 6,242
flip-flops and 6 EBRs, against 11,097, 6,202 and 6 at bd14a25. The FIFO and
context manager merges from main are in the later figure too.

Cause and fix
~~~~~~~~~~~~~

The new rules put decisions behind RAM reads and wide compares again, in
the shape that the first closure below had removed. The void decision
read the head of the unacknowledged DATA list from distributed RAM,
subtracted ``last_ack`` and compared the result with the window, and that
decision enabled 32-bit state. The loss pulse ``cut`` was a gate on two
port registers and reached every unit. Once the void path was gone, each
seed showed another path of seven to nine LUT levels with 6 to 8 ns of
routing, and most of them were a handshake or a priority chain that
synthesis had mapped as a ripple. The steps were:

- The void decision uses the registered head check and waits a cycle
  after ``last_ack`` moves, when that check is stale.
- Acknowledge windows are tested against both bounds side by side, each
  bound a single compare, in the DATA list, the status store's release and
  data checks and the received acknowledge. The subtraction of
  ``last_ack`` and the second compare behind it are gone.
- ``cut`` is a register loaded from ``rx_lost`` and the fall of ``rx_up``,
  which gives exactly the old pulse.
- The controller accepts a descriptor from flags set in the step before,
  and addresses the ending's descriptor word before its decision.
- The status store counts each engine's unsent records with one adder and
  applies the cut's new record and first send last. ``status_taken`` comes
  from a register set by the STATUS start.
- The frame builder's row grant, frame choice and frame kind are written
  as plain logic from five wants. A DATA frame's turn and row count move in
  its header cycle, and the frame buffer's row is selected last.
- The engine port compares a beat's byte count two bits at a time, keeps
  ``left_small`` beside ``in_left``, subtracts a beat before the compare
  that may zero the rest, and offers and takes a job per slot.
- The parser enables the descriptor words apart from its state machine and
  decodes the end of a DATA frame per state. The link sequencing gathers
  the replay timer's restarts into one clear and picks the acknowledge byte
  count last.

Three of the steps change what is seen at a port or a register, and the
specification allows each:

- The void decision after ``RESYNC_ACK`` comes a cycle later when an
  acknowledge moved ``last_ack`` in the cycle before. The specification
  bounds that decision by no cycle count, and the frames it voids are still
  those after the answer's acknowledge.
- The statistics add the engines' byte counts a cycle late. The interface
  note ties these counters to no cycle of the data, and a read is answered
  up to 18 cycles after its request in any case.
- ``tx_replay_seq`` is loaded in every cycle. Its value beside
  ``tx_replay_valid`` is the one it had before, and the interface note
  defines it only there.

.. list-table:: ``core_clk`` of variant A by step, MHz
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Step (commit)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - start (bd14a25)
     - 100.61
     - 95.35
     - 105.12
     - 104.88
   * - void decision from the registered head check (28740c3)
     - 118.55
     - 119.83
     - 117.01
     - 110.49
   * - window bounds side by side, one adder for the unsent counts,
       descriptor enables (b30b646)
     - 112.52
     - 116.33
     - 108.85
     - 115.65
   * - registered ``cut``, descriptor acceptance, beat byte compare
       (223bc43)
     - 118.18
     - 113.88
     - 119.01
     - 113.93
   * - row grant and frame choice as plain logic (14c2777)
     - 115.83
     - 117.03
     - 116.90
     - 113.10
   * - ``status_taken`` register, DATA turn, cut count, descriptor clear
       (b51310f)
     - 115.94
     - 116.40
     - 112.25
     - 101.20
   * - job take per slot, DATA end per state, not committed alone
     - 116.47
     - 117.50
     - 114.03
     - not run
   * - the above with the kind from five wants, the acknowledge window and
       the late byte counts, after the FIFO merge (4fc008f)
     - 122.46
     - 116.27
     - 119.90
     - 116.48
   * - replay timer clear, beat subtraction, input end split (74cb96a)
     - 123.15
     - 121.48
     - 118.22
     - 119.57
   * - ``left_small`` register, ``tx_replay_seq`` in every cycle (ff648f0)
     - 122.20
     - 118.69
     - 119.77
     - 126.98
   * - job offer per slot, frame buffer row last, before the context
       manager merge
     - 124.77
     - 127.98
     - 124.25
     - 122.58
   * - the same after the merge (e675578)
     - 123.24
     - 125.80
     - 125.64
     - 126.98

The spread between seeds stays at 3 to 5 MHz, so a step that removed a
seed's worst path could still lose a seed to a new placement, as the fall
of seed 4 to 101.20 MHz at b51310f shows. That path, the engine port's job
take into its slot registers, was fixed two steps later.

Variant B
~~~~~~~~~

The bench builds variant B with three stand-in engines and the context
manager, and ``make -C tests/unit/dispatch ooc-b SEED=n`` places and routes
it the same way. At e675578 it misses 120 MHz on every seed:

.. list-table:: ``core_clk`` of variant B after routing, e675578
   :header-rows: 1
   :widths: 10 20 70

   * - Seed
     - Achieved
     - Critical path
   * - 1
     - 111.16 MHz
     - context manager, stream table EBR output to the queue's push entry
   * - 2
     - 103.31 MHz
     - context manager, stream table EBR output to the enable of
       ``head_stuck``
   * - 3
     - 106.50 MHz
     - context manager, stream table EBR output to ``restore_moved``
   * - 4
     - 108.35 MHz
     - context manager, stream table EBR output to the enable of
       ``head_stuck``

::

  Info:   clk-to-q  4.26  4.26 Source g_context.contexts.table_ram.0.0.DOB0
  Info:      setup  0.00  9.68 Source g_context.contexts.head_stuck_TRELLIS_FF_Q.CE
  Info: 5.34 ns logic, 4.34 ns routing

Every one of these paths starts at the stream table's block RAM, whose
output has no register (4.1 to 4.3 ns from the clock), and runs through
four to six LUTs of the manager's decisions. The context manager is not
part of this work and was not changed, so the dispatcher's own paths in B
are hidden behind it and were not seen. Seed 1 of B used 11,022 LUT4s,
6,249 flip-flops and 7 EBRs.

Not checked
~~~~~~~~~~~

- Variant B's core misses 120 MHz on all four seeds, on the context
  manager's paths above.
- nextpnr reported no hold analysis in these runs, so hold is unchecked.
- The full design was not placed and routed again, and the real engines
  are not in these runs.
- ``make unit`` at e675578 passes 16 of 17, the failure being the decode
  core's token cycle check that ``tests/known_misses.tsv`` lists. The
  merge commits were tested only together with the step that followed
  them, and the row of the table that was not committed alone had no
  seed 4 run.

First closure
-------------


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
