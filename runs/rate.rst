Rate runs
=========

Commit: ee08339, with the RTL as at 1b3f240. Both runs gave the same
figures with the RTL as at 2566c03.

Two Verilator runs measure the rate of the RTL. The engine run puts every
stream of the full corpus through one engine, with nothing else in the way,
and compares its cycles with the reference model's. The steady-state run
keeps the four engines of variant A busy through the whole image, the link
path and the ASIC model of the top-level testbench, and measures the output
rate at the 90 MHz core clock. Both run outside CI, each from one make
target, and both read the decode core as it stands. The decode core is being
rebuilt, so the figures below are the baseline of the current core, and the
targets run unchanged on the new one.

Engine rate
-----------

``make rate-engine`` builds ``tests/rate/engine_rate.cpp`` around
``engine`` in Verilator 5.046 (``--assert``) and runs the 227 streams of the
full corpus in six processes side by side, 8 s of wall time. Each stream
starts from a reset as one job with ``start`` and ``end``. Its input is
offered 8 bytes a cycle, and every output beat and the status are taken in
the cycle they are offered. The reference model runs the same job in the
same process, and every output byte and the status fields ``error``,
``stream_end``, ``bytes_in``, ``bytes_out`` and ``check`` must match it. An
assertion inside the engine fails the stream. ``tests/rate/engine_rate.py``
writes the per-stream table (``build/rate/engine/engine_table.txt``) and the
summary.

The cycles are the engine's own ``cycles`` status field, which counts as the
specification's Engine timing section defines a job's cycles. The bench also
counts from the first input beat taken to the last cycle in which the copier
passed bytes to framing or an input beat was taken. The two agree for 203
streams. The engine's count is longer for 20 malformed streams, where it
takes the whole input at 8 bytes a cycle or the decoder's last step while
the bench stops at the status, for ``stored_empty``, and for
the three streams flushed every 8 KB, which end with an empty fixed block
whose 824-cycle build follows the last output byte.

We average as the model's record does, total output bytes over total cycles
of the streams that end OK, and give the mean of the streams' own rates
beside it.

.. list-table:: Bytes a cycle, one job a stream, table builds included
   :header-rows: 1
   :widths: 12 9 14 14 14 9 9 9 10

   * - Set
     - Streams
     - Output bytes
     - Model cycles
     - RTL cycles
     - Model
     - RTL
     - Model mean
     - RTL mean
   * - storage
     - 166
     - 47,753,216
     - 14,496,821
     - 14,589,509
     - 3.294
     - 3.273
     - 3.733
     - 3.701
   * - crafted
     - 18
     - 971,083
     - 488,757
     - 494,770
     - 1.987
     - 1.963
     - 2.450
     - 2.426
   * - corpus
     - 184
     - 48,724,299
     - 14,985,578
     - 15,084,279
     - 3.251
     - 3.230
     - 3.607
     - 3.576

The model's 3.251 is the figure of the engine model record for the 9-bit
root, over the same 184 streams. The RTL takes 0.66% more cycles and meets
the floor of 2.0 bytes a cycle. The crafted group is below 2.0 in both, as
in the model record, because ``many_dynamic_blocks`` (0.220 in the RTL)
rebuilds its tables 241 times in 48 KB. From the summary::

  streams checked against the model: 227, 227 passed, 0 failed
  cycles outside 3% plus 64 a block of the model's: 0
  rtl average 3.230 bytes a cycle, floor 2.0: met
  4 passed, 0 failed

No stream is outside the specification's tolerance of 3% plus 64 cycles a
block, and no stream takes fewer cycles than the model gives. The streams
closest to the tolerance are the long text streams, at up to 2.65% above
the model. We have not traced which of the RTL's uncounted cycles they
collect.

.. list-table:: Streams closest to the tolerance
   :header-rows: 1
   :widths: 28 14 14 12 12 20

   * - Stream
     - Model cycles
     - RTL cycles
     - Difference
     - Allowed
     - Share of allowance
   * - ``text_1m_l6_gzip``
     - 285,870
     - 293,450
     - +7,580
     - 9,536
     - 0.79
   * - ``text_1m_l6_zlib``
     - 285,869
     - 293,441
     - +7,572
     - 9,536
     - 0.79
   * - ``text_1m_l6_raw``
     - 285,868
     - 293,332
     - +7,464
     - 9,536
     - 0.78
   * - ``text_1m_l9_raw``
     - 285,756
     - 292,962
     - +7,206
     - 9,533
     - 0.76
   * - ``text_320k_l6_gzip``
     - 88,889
     - 90,826
     - +1,937
     - 2,987
     - 0.65

The 43 malformed streams are counted apart. Every one ends with the model's
error code and its ``bytes_in``, in 82,205 cycles against the model's
81,068, none outside the tolerance.

Steady state of variant A
-------------------------

``make rate-a`` builds the top-level testbench of ``tests/top`` with the
``steady`` scenario of ``tests/rate/top_steady.h`` compiled in, and runs it
with seed 1: 58.2 ms of simulated time in 690 to 860 s of wall time on one
core. The image is ``hi_top`` with ``VARIANT`` 0, and the ASIC model drives
and samples the LVDS lanes bit by bit with its skew, drift and jitter.

* The 184 streams that end OK are shuffled by the seed and cut into jobs of
  64 KB of input, the job size of the link budget, 430 jobs in all.
* Five streams are open at a time, so one always waits in the dispatcher for
  the next free engine, and every open stream keeps two jobs queued. At most
  10 jobs are open, within the ASIC model's 16. Stream numbers rotate over 0
  to 255.
* The ASIC grants outbound credit 16 frames (8 KB) ahead of what it has
  taken, as in every other scenario.
* The window opens 0.5 ms after every engine has given output and closes
  when the list is used up and an engine finds no stream waiting. Output
  is counted from the ``DATA`` frames the ASIC receives, per engine by the
  status of each job.
* Every job's output and status are checked against the model as in the
  other scenarios. Cycles are printed but not judged, as in ``corpus``.

::

  steady-state window: 0.523 ms to 56.987 ms, 56.465 ms, 5081808 core cycles at 90 MHz
  output by 5 ms slice, MB/s: 847.2 861.9 861.3 813.9 859.5 850.8 808.1 861.3 861.9 831.3 862.3
  inbound link: 363.5 MB/s of frames, 80.8% of 450 MB/s raw, 349.5 MB/s of job data
  outbound link: 884.3 MB/s of frames, 98.3% of 900 MB/s raw, 847.6 MB/s of output
  steady-state output: 47861882 bytes in 56.465 ms, 847.6 MB/s at 90 MHz, bar 720 MB/s: met
  steady: 430 statuses checked, 48724299 output bytes

.. list-table:: Steady state, variant A, 56.5 ms window
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - RTL
     - System model
     - Bar
   * - decompressed output
     - 847.6 MB/s
     - 858.0 MB/s
     - 720 MB/s
   * - slowest 5 ms slice
     - 808.1 MB/s
     -
     - 720 MB/s
   * - outbound link load
     - 98.3%
     - 99.1%
     -
   * - inbound link load
     - 80.8%
     -
     -

The system model figures are those of its record for the 9-bit root, which
gives no inbound load at that commit. The RTL is 1.2% below the system
model and 18% above the bar.

.. list-table:: Engines in the window
   :header-rows: 1
   :widths: 12 20 18 26 24

   * - Engine
     - Output bytes
     - Bytes a cycle
     - Copier held by framing
     - Gaps between jobs
   * - 0
     - 11,586,152
     - 2.280
     - 14.4%
     - 64.8 us
   * - 1
     - 12,287,263
     - 2.418
     - 18.7%
     - 74.0 us
   * - 2
     - 12,089,079
     - 2.379
     - 17.6%
     - 78.5 us
   * - 3
     - 11,899,388
     - 2.342
     - 12.8%
     - 85.5 us

As the system model found, variant A is held by the outbound link. Every
engine waits on a full framing FIFO for 13% to 19% of its cycles, so its 2.28
to 2.42 bytes a cycle are its share of the link, not its own limit. The gaps
are the time the ASIC sees between a job's status and the next job's first
``DATA`` frame on the same engine, about 0.14% of the window.

With the cycle bound of the top-level check (the longer of the model's count
and the job's inbound link time, plus the copier's waits on framing, plus 3%
and 64 cycles a block), 17 of the 430 jobs would be above it, for example
``mixed_768k_l6_zlib`` part 3 with 49,128 cycles against a bound of 46,958.
We take it that a job that is starved of input at some times and
decode-bound at others exceeds both terms, but we have not checked this.

Planted faults
--------------

Each check of the two runs was seen to fail once (``make -C tests/rate
engine-planted top-a-planted``):

* One expected byte changed in each of the six processes fails six
  streams with ``output byte ... differs``.
* ``text_1m_l6_gzip`` given 5% more cycles than the model's in a copy of the
  results is listed as outside the tolerance.
* Every stream's cycles doubled give ``rtl average 1.615 bytes a cycle,
  floor 2.0: MISSED``.
* The ``steady_planted`` scenario, with the ASIC granting two outbound frames
  ahead, gives ``511.3 MB/s at 90 MHz, bar 720 MB/s: MISSED`` over a 3 ms
  window.

With one frame of credit the ASIC model sent nothing but ``CREDIT`` frames
and no job started in 244 ms, because it grants whenever half of its window
is unsent, and half of one frame rounds to zero. The model is only used with
windows of two frames or more.

Not run
-------

* Variant B, whose context manager is not built.
* The engine run has one job a stream and no back-pressure. Split jobs are
  run only in the steady-state run, at 64 KB.
* The steady-state run used one seed and one stream order, and does not
  judge cycles.
* The cause of the RTL's extra 2.65% on the long text streams.
