Out-of-context timing of the engine
===================================

Commit: RTL of 98fbff5 for the engine boundary after the port defect mends;
3ddb5fc for the rebuilt decode core; 9e54e23 for the sections after it

Engine boundary after the port defect mends
-------------------------------------------

The stand-in decode core of ``engine_boundary`` had lost step with the real
core's ports (the context request and response, and the check word pulse),
so the flow stopped in elaboration. With the ports added,
``flow/ooc_engine/run.sh engine_boundary 1 2`` on the RTL of 98fbff5 gives
118.43 MHz on seed 1 (fails 120) and 120.66 MHz on seed 2, at 5,005 LUT
cells, against 129.58 MHz and 5,579 LUT cells at 9e54e23. The worst path of seed 1 runs from the copier's
output FIFO head through framing's output limit into ``limit_near``, 8.44 ns
with 5.15 ns of routing::

  Info: 3.29 ns logic, 5.15 ns routing

Rebuilt decode core
-------------------

Commits: 3a2f2fa (first rebuild) to 3ddb5fc, engine runs at dcd4334 and
3ddb5fc

The decode core was rebuilt on the select-only loop of the specification's
Decode loop section. We time the core with its builder, and the engine, with
``flow/ooc_engine/run.sh decode_core 1 2 3 4`` and ``flow/ooc_engine/run.sh
engine 1 2 3 4``. The script synthesizes once and runs the four seeds of
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static --freq 120`` side by side. The core's cells are held in a band of
rows 34 to 58 around an EBR row (``region_core.py``) and the engine's in rows
30 to 62 (``region_engine.py``). LUT cells are nextpnr's ``TRELLIS_COMB``
count. The loop alone, with the same select, reached 115.0 to 117.1 MHz in
the select probe of the decode core record, so 120 MHz was out of reach for
the core from the start. We aimed for the loop to be the worst path instead.

.. list-table:: Final runs
   :header-rows: 1
   :widths: 30 12 12 12 12 14

   * - Top and commit
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - LUT cells
   * - old core and builder, 57590c0
     - 66.05
     - 65.72
     - 64.36
     - 65.33
     - 9,026
   * - ``decode_core``, 3a2f2fa
     - 69.75
     - 69.18
     - 69.31
     - 65.13
     - not read
   * - ``decode_core``, 66aad29
     - 95.14
     - 93.48
     - 93.30
     - 91.79
     - 10,976
   * - ``decode_core``, e8c372c (context port merged)
     - 93.62
     - 92.58
     - 93.18
     - 91.91
     - 12,095
   * - ``decode_core``, af03c97
     - 87.71
     - 91.87
     - 97.01
     - 95.72
     - 12,239
   * - ``decode_core``, 3ddb5fc
     - 95.86
     - 92.70
     - 100.63
     - 86.50
     - 12,221
   * - ``engine``, dcd4334
     - 83.42
     - 88.87
     - 93.62
     - 97.96
     - 15,973
   * - ``engine``, af03c97 and 3ddb5fc
     - 90.98
     - 89.73
     - 90.59
     - 93.18
     - 15,938

The old core was run with the same commands from its own sources. Its four
worst paths start at a table EBR's output (4.26 ns clock to output) and end
in the window or buffer registers after 15.1 to 15.5 ns. The engine runs
build variant A's engine, whose context port is tied off, so af03c97 and
3ddb5fc give the same netlist and the same figures.

Neither target is met. The core reaches 86.5 to 100.6 MHz against 120 MHz
and the engine 89.7 to 93.2 MHz against 110 MHz. The loop is not the worst
path on any seed of the last two core runs. It was the worst path on seed 3
at 66aad29 (10.72 ns) and on seed 1 of the first engine run (11.99 ns), both
times through a table choice that took four LUT levels from the registered
entry::

  clk-to-q  0.40  0.40  core.entry_TRELLIS_FF_Q_6.Q
  logic     0.18  2.88  core.pending_LUT4_A_C_LUT4_Z.F
  ...
  logic     0.18  4.86  core.fast_LUT4_C.F
  logic     0.18  6.13  core.select.use_table_LUT4_Z_2.F
  ...
  logic     0.18  8.79  core.select.g_bit[2].g_table[2].lut.F
  ...
  setup     0.17 11.99  core.builder.lit_b.0.0.ADB6

af03c97 writes ``use_table`` so that the entry's kind enters the last LUT
beside terms formed from registers only. Nextpnr reports one path a clock,
so the loop's own delay after that change was not read.

The last runs end on paths with 1.9 to 3.6 ns of logic and 6.9 to 8.9 ns of
routing:

.. list-table:: Worst paths at 3ddb5fc
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - ns
     - Path
   * - core, seed 1
     - 10.43
     - ``cl_bits`` through the code length and the wait compare into
       ``cl_valid``
   * - core, seed 2
     - 10.79
     - ``shift`` through the step sum and the byte drop into ``aligned``
   * - core, seed 3
     - 9.94
     - ``bit_offset`` through the stored byte count into ``direct``
   * - core, seed 4
     - 11.56
     - ``shift`` through the window shift, the header check and the
       builder's ready into ``state``
   * - engine, seed 1
     - 10.99
     - framing ``check_byte`` through ``check_pending`` into ``error_code``
   * - engine, seed 2
     - 11.15
     - code length ranks of the next build step (``cl_rank_next``)
   * - engine, seed 3
     - 11.04
     - ``cl_bits`` through the code length and ``shift_next`` into ``cl_valid``
   * - engine, seed 4
     - 10.73
     - ``bit_offset`` through the stored byte count into ``direct``

Runs
~~~~

We ran the core 24 times. Runs 2 to 10 led to a4d4dbe, runs 11 to 20 to
66aad29, and 21 to 24 are the merge of the context port and the three
commits after it. The fixes of each group are listed in its commit message.
LUT cells were not read before run 11.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Runs
     - Commit
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - LUT cells
   * - 1
     - 3a2f2fa
     - 69.75
     - 69.18
     - 69.31
     - 65.13
     -
   * - 2 to 9, lowest and highest
     - uncommitted
     - 63.0 to 90.0
     - 63.1 to 87.2
     - 65.3 to 86.5
     - 62.8 to 88.9
     -
   * - 10
     - a4d4dbe
     - 85.24
     - 90.11
     - 79.02
     - 89.70
     -
   * - 11 to 19, lowest and highest
     - uncommitted
     - 73.6 to 91.7
     - 76.7 to 95.4
     - 74.8 to 91.5
     - 78.1 to 93.2
     - 10,394 to 10,958
   * - 20
     - 66aad29
     - 95.14
     - 93.48
     - 93.30
     - 91.79
     - 10,976
   * - 21
     - e8c372c
     - 93.62
     - 92.58
     - 93.18
     - 91.91
     - 12,095
   * - 22
     - dcd4334
     - 91.60
     - 89.19
     - 86.47
     - 80.91
     - 12,063
   * - 23
     - af03c97
     - 87.71
     - 91.87
     - 97.01
     - 95.72
     - 12,239
   * - 24
     - 3ddb5fc
     - 95.86
     - 92.70
     - 100.63
     - 86.50
     - 12,221

Run 1 ended on the input ready through the beat merge and on the code length
build. Run 17 ended on the step into the stored start and the state, on the
beat taken through the merge and byte drop into ``aligned``, and on ``have``
through the header check into ``shift_next``. Runs 18 to 20 moved the stored
and trailer waits onto the window's 32 bits, joined the beat after the byte-
step shift and wrote the extra-bit mask as compares. Run 21 ended, among
other paths, on the stored ``LEN`` and ``NLEN`` check and on the token
count, which 22 took off, and run 22 ended on the code length symbol loop on
every seed, which 23 shortened together with the table choice. Run 24 only
replaced a product by three in the context load, which had mapped to a
``MULT18X18D``.

The spread between seeds of one netlist is 5 to 11 MHz, as large as most
single changes, so a change was kept when it shortened the path it was made
for, not by its Fmax. Run 22 lost 11 MHz on seed 4 to the code length symbol
loop, which that commit did not touch.

Area
~~~~

The core and its builder take 12,221 LUT cells at 3ddb5fc, of which about
1,100 came with the context port (10,976 before the merge). The old core,
without a context port, takes 9,026 in the same flow (6,814 ``LUT4``, 603
``CCU2C`` and 62 ``TRELLIS_DPR16X4`` in the synthesis statistics), and the
new one 9,697 ``LUT4``, 696 ``CCU2C`` and 67 ``TRELLIS_DPR16X4``. The estimate
is 5,800 (2,800 and 3,000). We did not cut function to fit.

Not met and not checked
~~~~~~~~~~~~~~~~~~~~~~~

* 120 MHz for the core and 110 MHz for the engine are not met, and the loop
  is not the worst path on two seeds.
* Routing is three quarters of every worst path. We did not try other
  regions, placers or seeds beyond 1 to 4.
* Hold is not reported, and the runs are out of context, so the paths to the
  framing FIFO, the copier and the context manager are not timed against
  their real neighbours.

Earlier runs
------------

Commit: 9e54e23

We placed and routed the history copier, the stream framing and the engine
out of context on the LFE5U-85F-8 in CABGA381 at 120 MHz, a third above the
90 MHz core clock. Every run is ``flow/ooc_engine/run.sh <top> 1``: Yosys
``synth_ecp5`` after ``read_slang``, then ``nextpnr-ecp5 --out-of-context
--placer static --seed 1 --freq 120``. The top ``engine_boundary`` is the
engine with the decode core replaced by flip-flops at its ports, so that the
framing and copier paths inside the engine are timed on their own.

Results
-------

LUTs are the ``TRELLIS_COMB`` cells of the nextpnr utilisation, carry and
LUT RAM halves included. The estimates are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 12 10 28

   * - Top
     - Fmax (MHz)
     - LUTs
     - FFs
     - EBRs
     - Estimate
   * - ``history_copier``
     - 135.85
     - 2,133
     - 1,407
     - 16
     - 3,200 LUTs, 16 EBRs
   * - ``stream_framing``
     - 126.39
     - 3,547
     - 1,856
     - 6
     - 1,400 LUTs, 6 EBRs
   * - ``engine_boundary``
     - 129.58
     - 5,579
     - 3,419
     - 22
     - 4,600 LUTs, 22 EBRs
   * - ``engine``
     - 55.81 (fails)
     - 21,106
     - 7,019
     - 32
     - 10,400 LUTs, 30 EBRs

The copier and the framing meet 120 MHz alone and together. The whole engine
fails at 55.81 MHz on a path inside the decode core::

  Info:   clk-to-q  0.40  0.40 Source core.cl_length_TRELLIS_FF_Q_28.Q
  ...
  Info:      setup  0.17  17.70 Source core.builder.lit_high_b.0.0.ADB7
  Info: 3.99 ns logic, 13.71 ns routing

That path runs from the code-length decoder through the next table address
into a table builder EBR, and it belongs to the decode core's own closure.
The engine run also maps one ``MULT18X18D`` (``core.cl_lengths_bits``), which
the requirements do not allow.

Copier
------

The first copier kept the latest 39 bytes in a shift register that moved by
the chunk length every cycle, with a 40-to-1 byte select per output byte.
Synthesis alone gave 8,533 LUT4s, so it was never placed. The second kept
the latest 40 bytes in a ring addressed by stream position modulo 40 and
read each output lane through a 40-to-1 select. It placed at 4,913 LUTs and
failed at 117.27 MHz on the arithmetic of the near source index.

The third, kept, gathers one ring entry per lane (a 5-to-1 select, since
ring entry k is always in lane k mod 8) and then passes lits, RAM data or
the gathered bytes through one 8-to-1 crossbar per lane, which also does the
replication for distances below 8. The pipeline keeps every byte in the
lane of its window address, so the RAM write needs no second rotation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Copier
     - LUTs
     - Fmax (MHz)
   * - shift register, 40-to-1 per byte
     - 8,533 LUT4s (synthesis)
     - not placed
   * - ring, 40-to-1 per lane
     - 4,913
     - 117.27
   * - ring, gather and crossbar
     - 2,133
     - 135.85

Framing
-------

The framing went through four runs. The first failed at 97.86 MHz on the
zlib header check, from the input FIFO's byte select through the FCHECK
fold into the header CRC enable. Header checks are now judged a cycle later
from registered copies, and no header byte is taken meanwhile, which costs
one cycle a zlib stream and three a gzip stream. The next run failed at
118.11 MHz in the Adler-32 weighted byte sum. A lane register alone gave
118.12 MHz, and a stage of pair sums after it gave 121.77 MHz.

In the first engine run (40.40 MHz) the Adler-32 weights and the ``n*a``
term had been written as products, and Yosys mapped them to eight
``MULT18X18D``. They are built from shifts now, and no multiplier is left in
the framing or the copier. The first ``engine_boundary`` run failed at
103.66 MHz on the output limit, where the 32-bit room subtraction waited for
the copier handshake. The room and the trimmed count are now computed
whether or not the chunk is taken.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Framing or engine boundary
     - Before (MHz)
     - After (MHz)
   * - header checks registered (framing)
     - 97.86
     - 118.11
   * - Adler-32 lane and pair stages (framing)
     - 118.11
     - 121.77
   * - output limit off the handshake (engine boundary)
     - 103.66
     - 129.58

The framing is 2.5 times the specification's estimate. Synthesized alone,
the CRC-32 over a 64-bit word takes 660 LUT4s and the Adler-32 478 LUT4s
and 139 carry cells, both needed at 8 bytes a cycle. The rest is the lane packer, the 16-byte beat assembly, the
header parser and the 32-bit job counters. The design was not cut to fit.

Not checked
-----------

* Only seed 1 was run for each top. The framing's final figure (126.39
  MHz) also includes the output limit change.
* Hold is not reported by these runs.
* ``engine_boundary`` treats every decode core port as registered. A
  combinational path through the real core's ports is timed only in the
  ``engine`` run, which fails inside the core.

Registered decode core inputs
-----------------------------

Commit: 6eef948, framing figures at 05e1b31

The full-size routes of variant A at f153bef ended on paths from other
units into the decode core's input merge: the core's ``job_rst`` across the
chip into framing's flush logic, an engine port's ``abort_valid`` into
framing's abort logic, and the copier's room compare and token pop. Each
engine now has its own registered reset, stream start and the last job's
end of input reach the core from registers, a two-entry register slice sits
between framing's input FIFO and the core, framing drives the core's
``in_valid`` from a register, and the token FIFO's room no longer counts a
pop of the same cycle. The extra cycles are listed in the specification.
The engine alone (``--top engine``, ``-nowidelut``, out of context at
120 MHz) then ends inside the decode core on every seed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Version
     - Seed 1
     - Seed 2
     - Seed 3
   * - before (f153bef)
     - 61.93
     - 63.71
     - 63.02
   * - engine-local reset, slice, registered start (725e51a)
     - 63.74
     - 64.88
     - 65.68
   * - ``in_valid`` from a register (6eef948)
     - 65.73
     - 67.40
     - 62.92

Stream framing alone, after its area cut (05e1b31), routes at 124.1, 131.8
and 124.1 MHz on seeds 1 to 3 at 2,895 LUT cells, where it had reached
only 113.5, 110.7 and 109.2 MHz without wide LUTs before.
