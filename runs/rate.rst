Rate runs
=========

Commit: 98fbff5 for the runs after the port defect mends, a8669ff for the
rebuilt decode core. The first figures below each
table were taken at ee08339 with the RTL as at 1b3f240, the previous decode
core, and variant B's run at 15a30fc.

Three Verilator runs measure the rate of the RTL. The engine run puts every
stream of the full corpus through one engine, with nothing else in the way,
and compares its cycles with the reference model's. The two steady-state
runs keep the engines of variant A or B busy through the whole image, the
link path and the ASIC model of the top-level testbench, and measure the
output rate at the 90 MHz core clock. All run outside CI, each from one make
target, and all read the decode core as it stands. The engine and A runs
ran unchanged on the rebuilt decode core, and B's run was made on it.

After the port defect mends
---------------------------

At 98fbff5, with the mends of the defects seen at the ports (stream
framing's check word and end mark, the dispatcher's replaced verdicts, the
link's peer reset and the crossing resets), the three runs were repeated
with eight place and route runs on the machine:

.. list-table:: Rates at 98fbff5 against a8669ff
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - a8669ff
     - 98fbff5
   * - ``make rate-engine``, bytes a cycle over the corpus
     - 3.183 (model 3.184)
     - 3.183 (model 3.184), 228 streams, none outside the tolerance
   * - ``make rate-a``, steady-state output
     - 844.2 MB/s
     - 844.8 MB/s, outbound link 97.9% of raw
   * - ``make rate-b``, steady-state output
     - 614.0 MB/s
     - 613.7 MB/s, 283 saves and 282 restores, SDRAM 48.5% of peak

The corpus gained one malformed stream (``gzip_bad_crc_short``), which ends
with the model's ``BAD_DATA_CHECK``.

Rebuilt decode core
-------------------

At a8669ff, ``make rate-engine`` (six processes, 17 s) gives 3.183 bytes a
cycle over the 184 streams that end OK, against the model's 3.184 on the
same one-job split, and the mean of the streams' own rates is 3.557 against
3.574. All 227 streams match the model's output and status, none is outside
3% plus 64 cycles a block, and the 43 malformed streams end with the model's
error. The flushed streams run at 1.993 (``mixed_768k_l6_gzip_full8k``),
2.002, 2.107 and 2.680 bytes a cycle, as in the model.

``make rate-a`` (one core, about 14 min) gives 844.2 MB/s over a 56.627 ms
steady-state window, with 5 ms slices from 809.3 to 862.3 MB/s. The engines
run at 2.335, 2.171, 2.360 and 2.514 bytes a core cycle, each copier held by
framing in 14.0% to 15.7% of its cycles. The inbound link carries 361.8 MB/s
of frames (80.4%) and the outbound link 880.8 MB/s (97.9%), so the outbound
link limits the rate, as with the previous core.

::

  steady-state window: 0.523 ms to 57.149 ms, 56.627 ms, 5096390 core cycles at 90 MHz
  outbound link: 880.8 MB/s of frames, 97.9% of 900 MB/s raw, 844.2 MB/s of output
  steady-state output: 47802490 bytes in 56.627 ms, 844.2 MB/s at 90 MHz, bar 720 MB/s: met

The sections below describe the runs and give the previous core's figures.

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

Variant B in steady state
-------------------------

Commit: 15a30fc, with the RTL as at a8669ff.

``make rate-b`` builds the top-level testbench with ``VARIANT`` 1 and the
``steady_b`` scenario of ``tests/rate/top_steady.h``, the A scenario's code
with turns added, and runs it with seed 1: 79.3 ms of simulated time in
899 s of wall time on one core. The SDRAM model's count of data words is
read through a Verilator configuration file (``tests/rate/sdram_words.vlt``).

* The 184 streams that end OK are shuffled by the seed. A model pass over
  each stream in 256-byte pieces cuts it into jobs that give at least 64 KB
  of output, 824 jobs in all. The 640 jobs that do not end a stream gave
  65,536 to 66,825 bytes.
* Twelve streams are open, and four of them hold a turn at a time, so one
  turn always waits in the dispatcher. A turn is two jobs submitted
  together. When both have ended the stream is parked behind the other open
  streams, and the waiting turn takes its engine, so the engine saves the
  parked stream and restores or starts the next one. A stream is therefore
  switched once per 128 KB of its output, the requirement's worst case.
* The window opens as in A and closes once the list is used up and fewer
  than four streams are open, because a stream then follows itself on its
  own engine.
* Every job's output and status are checked against the model, and cycles
  are printed but not judged, as in A. The scenario fails when the window is
  shorter than 3 ms, when the output is below 400 MB/s, or when an engine
  completes no save or no restore in the window.

::

  steady-state window: 0.522 ms to 78.346 ms, 77.824 ms, 7004126 core cycles at 90 MHz
  engine 0: 16044192 output bytes, 2.291 bytes a core cycle, copier held by framing 0.1% of cycles, 16946.8 us between jobs
  output by 5 ms slice, MB/s: 617.1 556.5 670.7 627.9 632.5 615.3 662.3 561.6 557.6 592.7 638.0 637.9 574.2 615.5 613.5
  inbound link: 264.9 MB/s of frames, 58.9% of 450 MB/s raw, 253.3 MB/s of job data
  outbound link: 641.2 MB/s of frames, 71.2% of 900 MB/s raw, 614.0 MB/s of output
  context manager: 283 saves and 282 restores completed in the window, 7.3 a ms
  sdram: 242.4 MB/s of data words, 48.5% of the 500 MB/s peak
  steady-state output: 47784691 bytes in 77.824 ms, 614.0 MB/s at 90 MHz, bar 400 MB/s: met
  steady_b: 824 statuses checked, 48724299 output bytes

.. list-table:: Steady state, variant B, 77.8 ms window
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - RTL
     - System model
     - Bar
   * - decompressed output
     - 614.0 MB/s
     - 663.5 MB/s
     - 400 MB/s
   * - slowest 5 ms slice
     - 556.5 MB/s
     -
     - 400 MB/s
   * - outbound link load
     - 71.2%
     -
     -
   * - inbound link load
     - 58.9%
     -
     -
   * - swaps (save and restore pairs)
     - 3,636 a second
     - 3,626 a second
     -
   * - SDRAM data words
     - 242.4 MB/s, 48.5% of 500
     - 154.6 MB/s
     -

The system model's output is that of its record for seed 1 with the
rebuilt decode loop. Its swaps and SDRAM load are given there only for the
earlier model, at 695.9 MB/s. The RTL is 7.5% below the system model and 54% above
the bar. We have not traced the difference.

.. list-table:: Engines in the window
   :header-rows: 1
   :widths: 10 18 14 16 14 14 14

   * - Engine
     - Output bytes
     - Bytes a cycle
     - Copier held by framing
     - Gaps between jobs
     - Saves
     - Restores
   * - 0
     - 16,044,192
     - 2.291
     - 0.1%
     - 16.9 ms
     - 99
     - 87
   * - 1
     - 16,019,894
     - 2.287
     - 0.1%
     - 18.2 ms
     - 96
     - 101
   * - 2
     - 15,720,605
     - 2.244
     - 0.3%
     - 17.2 ms
     - 88
     - 94

Unlike A, B is not held by the outbound link. Its copiers almost never
wait on framing, and the link carries 71% of its raw rate. The gaps between
jobs, 22% to 23% of the window on every engine, hold the swaps, since a
stream's first job after a switch gives no output until the old stream is
saved and the new one restored. The system model puts the swap stalls at
17.0% of the engines' time. The bytes a cycle are counted over the whole
window, gaps included.

The SDRAM count holds every data word at the SDRAM pins, so it includes the
descriptor log. Without swaps the same scenario moved 0.3 MB/s (below), so
nearly all of the 242.4 MB/s is swap traffic. It comes to about 33,400
bytes a save or restore, close to a full window and its record (33,344
bytes), and to 69% of the 350 MB/s that the requirements take the SDRAM to
give. The system model moved less because it found most swaps shorter than
a full window. We have not checked which streams of this run swap less
than a full window.

Planted faults
--------------

Each check of the three runs was seen to fail once (``make -C tests/rate
engine-planted top-a-planted top-b-planted``):

* One expected byte changed in each of the six processes fails six
  streams with ``output byte ... differs``.
* ``text_1m_l6_gzip`` given 5% more cycles than the model's in a copy of the
  results is listed as outside the tolerance.
* Every stream's cycles doubled give ``rtl average 1.615 bytes a cycle,
  floor 2.0: MISSED``.
* The ``steady_planted`` scenario, with the ASIC granting two outbound frames
  ahead, gives ``511.3 MB/s at 90 MHz, bar 720 MB/s: MISSED`` over a 3 ms
  window.
* The ``steady_b_planted`` scenario, variant B against the bar of 720 MB/s,
  gives ``632.9 MB/s at 90 MHz, bar 720 MB/s: MISSED`` over a 3 ms window.
* The ``steady_b_no_swaps`` scenario, with turns of 1,000 jobs, completes
  no save and no restore in its 3 ms window and fails the swap check of
  every engine, at 692.7 MB/s.

With one frame of credit the ASIC model sent nothing but ``CREDIT`` frames
and no job started in 244 ms, because it grants whenever half of its window
is unsent, and half of one frame rounds to zero. The model is only used with
windows of two frames or more.

Not run
-------

* The engine run has one job a stream and no back-pressure. Split jobs are
  run only in the steady-state run, at 64 KB.
* Each steady-state run used one seed and one stream order, and neither
  judges cycles.
* The SDRAM word count was not seen to fail. The run for B counts it only
  in its own build, and a build without the count fails the run.
* Variant B was not run at the top level with streams of the low-ratio
  part of the storage group alone, nor with more than twelve open streams.
* With the RTL as at a8669ff, A's ``steady_planted`` scenario gives
  508.8 MB/s, not the 511.3 MB/s above. The scenario code of 15a30fc gives
  the same 1,526,695 bytes as before it. The full A run was not repeated.
* The cause of the RTL's extra 2.65% on the long text streams.
