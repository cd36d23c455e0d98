System model
============

Commit: e098947

The system model (``model/sysmodel.cpp``) runs all engines at once over the
corpus mix against both link budgets. Each stream that ends OK is cut into
jobs of 64 KB of input and run through the engine model, which gives every
job its input bytes, output bytes and cycles. The model then steps time in
0.5 us and moves bytes as flows, with each job spending its input and making
its output evenly over its cycles.

* The inbound link (6 lanes, 450 MB/s raw) carries the job data of engines
  that hold credit, shared evenly, after its control frames. The outbound
  link (12 lanes, 900 MB/s raw) drains the engines' output FIFOs the same
  way. Frames are counted as in the link budget of the specification.
* The dispatcher grants inbound credit in 2 KB steps for room in an engine's
  input FIFO. A grant reaches the ASIC after 2 us and its data arrives 1 us
  after it is sent.
* In A each engine holds one stream from its first job to its last. The
  next stream is bound only after the last status is sent, 2 us after the
  last data frame.
* In B the host moves a stream off its engine once it has made 128 KB of
  output since it was bound. The next job, of another of the 256 streams, is
  bound while the current one still runs. A switch queues a save of the
  outgoing stream's window (up to 32 KB) and record, then a restore of the
  incoming one. The queue is served one transfer at a time at 350 MB/s, and
  the engine stalls until its restore ends. The table rebuild overlaps the
  restore.

.. code-block:: sh

   make -C model system

The run simulates 200 ms and measures from 5 ms on. It fails when a bar is
missed, and an engine that makes no progress on a bound job for 2 ms stops
the run with an error.

Assumed figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Source
   * - job size
     - 64 KB of input
     - assumed
   * - input and output FIFO of an engine
     - 4 KB each
     - assumed
   * - grant to first data, data transit
     - 2 us, 1 us
     - assumed
   * - outbound credit from the ASIC
     - per 2 KB, always granted
     - assumed
   * - ``ACK`` and ``CREDIT`` frames
     - never carried by other frames
     - upper bound
   * - SDRAM for swaps
     - 350 MB/s
     - 70% of 500 MB/s
   * - engine rate
     - engine model, 3.459 bytes a cycle on the mix
     - engine model run

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Variant A
     - Variant B
   * - decompressed output
     - 857.7 MB/s (bar 720)
     - 695.9 MB/s (bar 400)
   * - inbound link load, margin
     - 374.3 MB/s, 83.2%, 16.8%
     - 308.3 MB/s, 68.5%, 31.5%
   * - outbound link load, margin
     - 891.3 MB/s, 99.0%, 1.0%
     - 723.8 MB/s, 80.4%, 19.6%
   * - engines busy, input-starved, output-blocked
     - 69.4%, 6.8%, 22.9%
     - 75.5%, 3.7%, 3.1%
   * - engines stalled on swaps
     - none
     - 17.6%, 3,626 swaps a second
   * - SDRAM for swaps and the descriptor log
     - 0.2 MB/s
     - 154.6 MB/s, 44% of 350

From the report::

   variant A: 4 engines at 90 MHz, one stream each
     output     857.7 MB/s, bar 720 MB/s: met
     outbound  891.3 MB/s of 900 raw, load  99.0%, margin   1.0%: DATA 884.56 STATUS 0.27 ACK 3.00 CREDIT 3.04 repeats 0.47
   variant B: 3 engines, 256 streams, switch per 128 KB of output
     output     695.9 MB/s, bar 400 MB/s: met
     engines  busy 75.5%, input-starved 3.7%, output-blocked 3.1%, swap 17.6%, idle 0.0%; 3.41 bytes a busy cycle

A is held by the outbound link. Its engines could give about 1.2 GB/s, and
they spend 23% of their cycles waiting for it. At the 720 MB/s operating
point the budget, which the same tool prints, loads the inbound link to 70%
and the outbound link to 83%, so both keep more than 10% margin. B has headroom because its
engines run at 3.4 bytes a cycle where the plan assumed 2, and because many
streams of the mix are short, so most swaps move less than 64 KB. On the
low-ratio half of the storage group (105 streams, 1.96:1) A gives 818.2 MB/s
and B 597.3 MB/s.

Sensitivity
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - A, MB/s
     - B, MB/s
   * - none
     - 857.7
     - 695.9
   * - seed 2, seed 3
     - 858.9, 859.5
     - 694.4, 699.1
   * - 400 ms
     - 857.9
     - 691.8
   * - jobs of 16 KB, 256 KB
     - 856.7, 857.1
     - 633.6, 800.3
   * - FIFOs of 2 KB, 8 KB
     - 853.9, 859.8
     - 687.2, 699.6
   * - SDRAM at 250, 425 MB/s
     - 857.7, 857.7
     - 649.8, 719.2

Rounding stalls
---------------

The first runs gave A between 382 and 782 MB/s depending on the seed. Three
rounding faults of the flow model caused it. A stream's last status waited
for a byte count that the summed frame shares never reached exactly, so the
engine was not freed. A job whose input had all arrived could wait for the
last 1e-10 byte. With a 2 KB FIFO the room for a 2 KB grant came out a hair
short, so no grant was sent. All three now compare with a tolerance, a grant waits for half the FIFO where that is
less than 2 KB, and the stall detector ends such a run with an error instead
of reporting a low rate. The old grant rule with the detector in place gives
``engine 2 made no progress for 2.000000 ms at 2.102500 ms``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Variant A
     - before
     - after
   * - seed 1
     - 736.4 MB/s
     - 857.7 MB/s
   * - seed 2
     - 572.8 MB/s
     - 858.9 MB/s
   * - seed 3, 400 ms
     - 382.3 MB/s
     - 859.6 MB/s
   * - FIFOs of 2 KB
     - 273.0 MB/s
     - 853.9 MB/s

A degraded engine (``--no-pair --max-literals 1 --shift-limit 7``) with
SDRAM at 60 MB/s misses both bars (645.2 and 298.3 MB/s, exit 1).

Not checked
-----------

The model has no replays, link training, resets or errors, and no refresh or
descriptor traffic competing with swaps in the SDRAM. The ASIC is taken to
send and sink at link rate. Job progress is even over the job's cycles, so
bursts inside a job are smoothed, and the FIFO sizes and latencies are
assumed until the RTL fixes them.

Nine-bit root
-------------

Commit: f153bef

With the 9-bit literal/length root, one entry a cycle and the four flushed
streams in the corpus, ``sysmodel --manifest build/corpus/manifest.tsv``
gives::

  variant A: 4 engines at 90 MHz, one stream each
    output     858.0 MB/s, bar 720 MB/s: met
    outbound  891.6 MB/s of 900 raw, load  99.1%, margin   0.9%
  variant B: 3 engines, 256 streams, switch per 128 KB of output
    output     670.7 MB/s, bar 400 MB/s: met

A is bound by the outbound link as before. B falls from 695.9 to
670.7 MB/s. We did not run the model apart on the new streams and on the
builder change, so the share of each is not known.

Rebuilt decode loop
-------------------

Commit: 4a1078d

With the engine model counting the rebuilt decode loop's cycles, the engine
rate on the mix in 64 KB jobs falls from 3.251 to 3.184 bytes a cycle.
We ran ``sysmodel --manifest build/corpus/manifest.tsv`` with seeds 1 to 3,
for 400 ms, and on the low-ratio part of the storage group
(``--group storage --ratio-below 2.5``, 109 streams at 1.984:1), on the
model before the change (51e12d0) and after it::

  variant A: 4 engines at 90 MHz, one stream each
    output     857.4 MB/s, bar 720 MB/s: met
    outbound  891.0 MB/s of 900 raw, load  99.0%, margin   1.0%
    engines  busy 75.1%, input-starved 5.7%, output-blocked 18.3%, swap 0.0%, idle 0.8%; 3.17 bytes a busy cycle
  variant B: 3 engines, 256 streams, switch per 128 KB of output
    output     663.5 MB/s, bar 400 MB/s: met
    engines  busy 77.8%, input-starved 3.3%, output-blocked 1.9%, swap 17.0%, idle 0.0%; 3.16 bytes a busy cycle

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - A and B, MB/s
     - before (51e12d0)
     - after (4a1078d)
   * - seed 1
     - 858.0, 670.7
     - 857.4, 663.5
   * - seed 2
     - 856.3, 666.9
     - 855.6, 661.3
   * - seed 3
     - 850.6, 676.5
     - 850.0, 668.3
   * - 400 ms
     - 857.1, 666.0
     - 856.8, 658.3
   * - low-ratio storage streams
     - 816.2, 568.1
     - 813.7, 554.5
   * - engine rate on the low-ratio streams
     - 2.830
     - 2.745

A is still held by the outbound link, so it barely moves, and B loses about
1%. Review row R8 rests on the engines running well above 2.0 bytes a cycle,
and they still do: 3.184 on the mix and 2.745 on the low-ratio streams,
where A stays 13% above its bar and B 39%.
The degraded engine (``--no-pair --max-literals 1 --shift-limit 7``, 1.780
bytes a cycle) with SDRAM at 60 MB/s still misses both bars (628.2 and
294.5 MB/s, exit 1).

Nothing in the system model itself changed, and the limits of the earlier
runs still apply.
