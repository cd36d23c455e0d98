Out-of-context timing of the engine
===================================

Commit: a4d4dbe for the rebuilt decode core; 9e54e23 for the sections
after it

Rebuilt decode core
-------------------

The decode core was rebuilt on the loop that holds the table read and the
hand-mapped address select only (specification, Decode loop). We timed the
decode core with its builder out of context with ``flow/ooc_engine/run.sh``
(``read_slang``, ``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5
--out-of-context --placer static --freq 120`` in a band around an EBR row),
seeds 1 to 4 side by side. The core and builder take about 10,600 LUT
cells, against about 7,700 for the previous core and 5,800 in the estimate.

.. list-table:: Decode core with builder, MHz at 120 MHz
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Version
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - first build of the new loop, 3a2f2fa
     - 69.75
     - 69.18
     - 69.31
     - 65.13
   * - other paths off the loop, a4d4dbe
     - 79 to 90 on the four seeds
     -
     -
     -

The range for a4d4dbe is the one written in its commit message, because
logs are not committed. The worst paths of
these runs are not the loop. On 3a2f2fa they ran from the shifted window
through the fit compare's carry chain into the builder's set error and the
job's failure flag (12.65 ns). After a4d4dbe they are chains of carry
logic in the control around the loop: input acceptance into the token FIFO
count and the stored-block step, and the window shift into the stored-block
failure and the code length step. The loop itself reaches 115.0 to 117.1
MHz in the probe (decode core record).

The whole engine was not timed out of context on the rebuilt core, so the
110 MHz aim for it is unchecked.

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
