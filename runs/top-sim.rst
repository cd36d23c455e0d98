Top-level simulation
====================

Commit: c5daddd for the testbench and the first results below, f6c6c9c for
the run before the fixes, 491e00e for the full corpus, 7befa45 for the link
rules and the losses of clock and framing, fa67492 (RTL as at a183762) for
the losses that end every unsent job, with the CI set and the losses
repeated at e106e57, and the losses again at 98fbff5.

The testbench runs the whole image, ``hi_top`` with ``VARIANT`` 0 (four
engines), in Verilator 5.046 with ``--timing``. ``tests/top/tb_top.sv`` wraps
the image with the SDRAM model and the SPI master of ``tests/models``. A C++
harness (``tests/top/tb_main.cpp``) owns the link pins and steps the
simulation itself, so the ASIC model sees every pin edge at its own
picosecond time. The C++ reference model of ``model/`` is linked in and gives
every job's output bytes and status fields.

Commands::

    make corpus refmodel
    make -C tests/top BUILD=$PWD/build/top            # CI set
    make -C tests/top BUILD=$PWD/build/top planted    # planted fault
    make -C tests/top BUILD=$PWD/build/top full       # after make corpus-full
    build/top/obj/Vtb_top --scenario NAME --manifest build/corpus_ci/manifest.tsv [--seed N] [--trace]

``make top-sim`` at the top level runs the CI set. Each scenario is its own
process, two at a time. The runner ends with ``N passed, M failed`` and
exits non-zero when any scenario failed, timed out, crashed or left no
result line. ``RTL_ROOT`` points the build at another copy of the RTL, which
we used for the runs on copies below.

ASIC model
----------

The model drives and receives the lanes bit by bit, as the ASIC would.

* Inbound, the ASIC's bit clock runs at 600 Mb/s with an offset drawn from
  the seed in -300 to +300 ppm and a sine swing of 150 ppm over 37 us. Each
  data lane and the frame lane get a fixed skew from the seed, up to 0.98 of
  a bit. The forwarded clock edge sits in the middle of each unskewed bit.
* Outbound, each lane and the frame lane get their own skew up to 0.98 of a
  bit. The ASIC receiver measures where each lane's transitions fall against
  the forwarded clock (48 transitions a lane), samples half a bit away, finds
  the bit and word position of every lane from the training or lock pattern
  and declares lock after 16 pattern words. Eight unclassifiable words in a
  row drop the lock and it trains again.
* A pattern nibble alone can belong to either pattern, so peer training and
  peer lock are judged on the last four pattern words, four times in a row.
* The ASIC sends the training pattern until its receiver locks, then the
  lock pattern until it sees the FPGA's lock pattern or a good frame, then
  frames. It goes back to the lock pattern when the FPGA trains again.
* Frames follow the interface note: CRC, sequence numbers, cumulative
  acknowledges on every frame, an ``ACK`` after 2,048 bytes or 4 us, ``nak``
  once per expected number and a plain ``ACK`` for every later duplicate,
  go-back-N replay from a retain buffer of 64 frames on ``nak`` or after
  20 us without a new acknowledge. A stale acknowledge is ignored and one
  beyond the next number fails the run.
* The ASIC grants outbound credits 16 frames ahead of the frames it has
  taken and repeats them every 30 us. It obeys the per-job inbound credits,
  keeps at most 16 jobs open, and stops sending a job's data once its
  status has arrived.
* ``RESYNC`` moves the expected inbound number, cancels an owed ``nak`` and
  is answered with ``RESYNC_ACK``, whose acknowledge stays at the last
  frame taken. Every ``LINK_RESET`` is answered with ``RESET_ACK`` and its
  epoch. One with a new epoch, or the first after the link trained again,
  ends every open job as ``RESET_ERROR`` and zeroes numbers and credits.
  Jobs wait for 30 us without a further ``LINK_RESET``, because a lost
  ``RESET_ACK`` brings the ``LINK_RESET`` again after 20 us.
* For the directed scenarios the model can drop chosen frames either way,
  hold its transmitter, hold its ``RESET_ACK``, keep a received frame back,
  send a ``RESYNC`` of its own, and carry one of three planted faults
  (``--asic-fault``).
* The forwarded clock can stop, every lane standing still, and come back at
  a new phase with new lane skews. The frame lane can be inverted.

Checks
------

* Every output byte of every job against the model, and the status fields
  ``error``, ``stream_end``, ``bytes_in``, ``bytes_out`` and ``check``.
  Reserved status bits must be zero, ``stream`` must match and ``engine`` must
  be 0 to 3 or 255.
* Cycles within 3% plus 64 cycles a block of the model's count. A job cannot
  finish before its last input byte has crossed the link, so when the
  job's first-to-last DATA frame time on the link is longer, that time in
  core cycles replaces the model's count as the upper bound. The cycles in
  which the job's copier waited on a full framing FIFO are added to the
  bound, because the four engines share the outbound link and the model
  times one engine alone. All three figures are printed for every job. The check is off in ``stalls``, ``errors`` and
  the reset scenarios, whose stalls are deliberate, and in ``corpus``.
* Exactly one status per job: a second status for an ended job, while its
  tag is not open again, counts against that job. No ``DATA`` or ``STATUS``
  frame for a tag without an open job, no status before the job's last
  ``DATA`` frame is covered by an acknowledge that the ASIC has sent intact,
  and no ``OK`` status whose ``bytes_out`` differs from the bytes received.
* At an rx loss, every job that the core had taken and not yet sent a
  ``STATUS`` for must end with exactly one ``LINK_ERROR``, and every other
  job with its model verdict. ``tb_top.sv`` follows the descriptors taken
  and the ``STATUS`` frames numbered inside ``hi_core``, and takes the loss
  as arriving a cycle after ``rx_lost`` or two after ``rx_up`` falls at the
  core's ports, which is when the core's own port registers pass it on.
* The link must come up within 1 ms of reset, and the ``ID`` register must
  read ``0x48494641``.
* A watchdog on simulated time (20 ms a scenario in CI) and a wall-clock
  limit of 600 s a scenario. The SDRAM model's error count must be zero.
* Verilator is two-state, so an unknown value cannot be seen. In its place
  ``random_init`` starts every register of the image from a random value
  (``+verilator+rand+reset+2``) with five seeds and must give the results of
  ``smoke``. The four-state check stays with the Icarus run.

Scenarios
---------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Scenario
     - Stimulus
     - Checks beyond the common ones
   * - ``smoke``
     - three storage streams, one job each
     - cycles
   * - ``random_init``
     - as ``smoke``, every register starting from a random value, seeds 1
       to 5
     - no assertion or result depends on the start values
   * - ``multi``
     - 11 storage and 10 crafted streams, four at a time on the four
       engines, cut into one to five jobs at random bytes, one cut at bytes
       3 to 39 (inside the first dynamic header of raw and zlib streams)
     - cycles
   * - ``stalls``
     - storage streams in random jobs, DATA payloads of 1 to 96 bytes, lane
       pauses of up to 300 idle words and outbound credits withheld for up to
       20 us at random
     - data and status only
   * - ``errors``
     - one bit flipped in the first frame of each type and in 5% of later
       frames, inbound and at the ASIC's receiver, the ``LINK_RESET``
       handshake included (R6)
     - every frame type corrupted both ways, at least one replay
   * - ``malformed``
     - each of the 43 malformed streams cut three quarters through, the rest
       as a second job without ``end``, then a good stream with ``start`` on
       the same stream number (R5)
     - the good job runs on the failed stream's engine
   * - ``far``
     - ``fixed_far`` and ``dynamic_far`` (R2)
     - cycles
   * - ``worst_table``
     - ``worst_table`` (R4)
     - the model's table-ready latency at or below 1,500 cycles, cycles
   * - ``distances``
     - distances 1 to 40 at length 258, 31 to 40 back to back, a literal
       then distance-1 runs (R9, R17)
     - cycles
   * - ``reset_core``, ``reset_sdram``, ``reset_rx``, ``reset_tx``
     - 11 storage streams, after 60 us the domain's ``SOFT_RESET`` bit set
       over SPI for 5 us, then a read of one of the domain's registers as
       soon as the SPI port allows (R7, R15, R16)
     - verdicts of the specification's Resets table (for rx the loss rule),
       a normal answer to the read, ``LINK_RESET`` with reason 1 after a
       core reset
   * - ``link_status_waits_for_ack``, ``link_resync_void_data``,
       ``link_tag_reuse_across_tx_reset``, ``link_nak_cancelled_by_resync``,
       ``link_lost_nak``, ``link_link_reset_repeated``
     - the steps of the Directed tests table in the protocol models note,
       with jobs of one ``DATA`` frame cut from ``text_6k_l1_raw`` and
       ``csv_8k_l6_raw`` where the model gives 1 to 512 output bytes
     - the outcomes of that table, and the acknowledge of every
       ``RESYNC_ACK`` against the frames that were lost
   * - ``link_asic_resync``
     - the ASIC's descriptor is lost and the ASIC sends ``RESYNC`` at once
     - the core's ``RESYNC_ACK`` repeats the number and acknowledges below
       the lost descriptor, which runs when sent again
   * - ``clock_loss``, ``clock_loss_long``
     - 11 storage streams, after 60 us the forwarded clock stopped for
       100 us (2 ms in ``clock_loss_long``, outside CI), back at a new phase
       with new lane skews
     - the loss rule of the checks above. ``ID``,
       ``JOBS_DONE`` and ``CLOCK_STATUS`` answer during the loss and
       ``RX_RELOCKS`` gives the bridge error, all answer after it,
       ``RX_RELOCKS`` counts one more and the link-lost interrupt is set.
       Link up both ways within 1 ms of the clock's return.
   * - ``framing_loss``
     - as ``clock_loss``, with the frame lane inverted until the receiver
       drops, then restored
     - as ``clock_loss``, ``RX_RELOCKS`` answering throughout
   * - ``loss_after_input``
     - two jobs of one ``DATA`` frame each, whose frames the ASIC drops
       until the link is back, a 50 us clock loss, then the next job of the
       first job's stream without ``start`` and a new stream
     - both cut jobs end with ``LINK_ERROR``, the next job with
       ``STREAM_FAILED`` and the new stream as the model
   * - ``stream``
     - one stream named by ``--stream``, one job
     - cycles, used by the planted fault
   * - ``corpus``
     - every stream of a manifest, one job each (``make full``)
     - output rate in MB/s of simulated time

Results
-------

Losses that end every unsent job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An rx loss used to end only the jobs still taking input. A job whose input
was complete went on to its own verdict, and the loss scenarios let a job
whose input was sent but not acknowledged end either way. The Resets table
now ends every job without a numbered ``STATUS`` with ``LINK_ERROR``, and
the testbench holds the RTL to that with no job left open to either verdict.

The core does this in four places (a183762):

* the loss sweep marks every open tag, and a job that leaves the controller
  with a marked tag, or in a ``MOVE`` or ``POP`` that the loss meets, ends
  with ``LINK_ERROR``;
* each engine aborts and marks every job it holds, a job pushed to it in the
  cycle of the loss included;
* the status store turns its next first sends to ``LINK_ERROR``, as many as
  it held unsent entries at the loss, and fails the stream of each engine
  that had one;
* a descriptor whose frame the loss keeps from being taken is not opened,
  so the ASIC sends it again.

The second and the last also close three races of the old cut that we
found by reading and did not reproduce. A job pushed to its engine, or taken
by it, in the cycle of the loss escaped the cut, and the taken one waited
for input that never came. A descriptor that the controller had opened but
the loss kept from being taken came back as a duplicate tag, giving its tag
two statuses.

We ran the new testbench on the RTL of 1b3f240 (``RTL_ROOT``) and of
a183762. The old RTL fails the stricter check wherever a job with all its
input in meets the loss. In the random losses that is seeds 3 and 4, where
``log_12k_l9_raw`` had its input acknowledged. Seeds 1 and 2 had only jobs
still taking input, so they pass on both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Scenario, seeds 1 to 4
     - RTL at 1b3f240
     - RTL at a183762
   * - ``clock_loss``, ``clock_loss_long``, ``framing_loss``
     - pass, pass, fail, fail
     - pass on all 12
   * - ``loss_after_input``
     - fail on all 4, three failures each
     - pass
   * - ``reset_rx`` (seed 1)
     - pass
     - pass

::

  FAIL 671.806 us: log_12k_l9_raw part 0 tag 5: error OK, the link event requires LINK_ERROR
  FAIL 318.746 us: text_6k_l1_raw part 0 tag 1: error OK, the link event requires LINK_ERROR
  FAIL 318.746 us: csv_8k_l6_raw part 0 tag 2: error OK, the link event requires LINK_ERROR
  FAIL 318.746 us: text_6k_l1_raw part 1 tag 3: error OK, the link event requires STREAM_FAILED

Each loss of the 12 found four jobs open in the core, and each of them ended
with ``LINK_ERROR``. The relock times are those of 7befa45 to 0.1 us
(receiver locked 80.5 to 80.6 us after the clock's return, 71.0 us after a
2 ms loss and 72.7 to 72.8 us after framing is restored)::

  jobs open in the core at the loss, each to end with LINK_ERROR: 3 with input still to send, 0 with all input sent, 1 with all input acknowledged. 0 other jobs open at the ASIC

At 98fbff5, after the mends of the defects seen at the ports, ``make -C
tests/top loss`` passed 12 of 12 again: the link was up both ways 71.2 to
80.8 us after the clock's return and 73.0 us after framing was restored.

Two copies of the new RTL under ``build/`` showed that each check of
``loss_after_input`` catches its own part of the change. With the status
store's change of verdict tied off, both cut jobs end ``OK`` (``requires
LINK_ERROR``). With the store's stream failing tied off, the next job of
the stream decodes and ends ``OK`` (``requires STREAM_FAILED``).

The rest of the set at fa67492, on the shared development machine:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Result
   * - ``make lint``
     - no warning in either variant
   * - ``make unit``
     - 15 of 15 in 4 min 57 s, the dispatcher's ``rx_lost`` and
       ``rx_lost_waiting`` unchanged
   * - ``make top-sim``
     - 27 of 27 in 2 min 3 s with the build, two cores
   * - ``make -C tests/top loss JOBS=4``
     - 12 of 12 in 54 s
   * - ``make -C tests/top planted-checks``
     - the three planted faults caught by their own checks in all four
       runs, ``no_cut`` among them
   * - full corpus, six parts on four cores
     - 6 of 6, 227 streams, 378 s of wall time

The full corpus ran as ``run_scenarios.py --jobs 4 --parts 6 --wall-limit
86400 --sim-limit-us 0 corpus`` on the manifest of ``make corpus-full``,
which is ``make -C tests/top full FULL_PARTS=6`` with four runs side by side
in place of six. Its parts give 530 to 625 MB/s, each ending with one long
stream alone as before.

At e106e57, which only moves a declaration, ``make top-sim`` again gives 27
of 27 (2 min 9 s) and ``make -C tests/top loss JOBS=4`` 12 of 12 (37 s).

Out of context, ``hi_core`` of variant A with the timing stand-in engines
grows from 7,237 to 7,340 LUT4, 845 to 885 carry cells and 6,153 to 6,202
flip-flops (``synth_ecp5 -nowidelut``). On seed 1 it reaches 99.64 MHz
against 95.88 MHz for 1b3f240. Both critical paths run from the
unacknowledged DATA list in ``link_seq``, so neither shows the new logic.
``make synth pack`` at e106e57 (18 min 50 s) packs variant A to 70,793 LUT
cells and 132 EBRs and variant B to 56,738 and 102. We have no pack of
1b3f240 from the same run to set beside it.

Not run or not covered:

* the three races above, each a one-cycle window, have no scenario of their
  own;
* a loss while a tx reset waits for ``RESYNC_ACK``, where ``LINK_ERROR``
  must win over ``RESET_ERROR``, a loss with the status store full, and a
  second loss before the relock;
* variant B, whose top-level testbench does not exist yet;
* place and route of the whole design.

Link rules and losses
~~~~~~~~~~~~~~~~~~~~~

At 7befa45 the CI set passes 26 of 26. ``make top-sim`` took 2 min 23 s
with its build on two cores, 77 s of it for the scenarios, beside a
synthesis run. ``make -C tests/top loss`` passes all three losses with seeds
1 to 4, 12 of 12 in 42 s on four cores.

We ran the same testbench on the RTL of 00433c4, before the core followed
rules L1 to L8 (``RTL_ROOT``). Each scenario that fails there fails on the
missing rule:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Scenario
     - At 00433c4
     - At 7befa45
   * - ``link_tag_reuse_across_tx_reset``
     - the first job's status, voided at the tx reset, is sent again into
       the reused tag: ``tag 1: STATUS OK for 511 output bytes with 0
       received``
     - pass, the descriptor's acknowledge frees the tag during the wait
   * - ``link_nak_cancelled_by_resync``
     - a DATA frame the ASIC had taken is voided, ``error RESET_ERROR,
       model OK``
     - pass, ``RESYNC_ACK`` acknowledges it
   * - ``link_lost_nak``
     - the duplicates go unanswered, ``time-out after 10 us waiting for the
       ASIC's retain buffer to empty``
     - pass, an ``ACK`` 0.4 us after the second replay
   * - ``link_link_reset_repeated``, ``reset_core``
     - ``LINK_RESET`` carries epoch 0 every time, so the ASIC takes the one
       after the core reset for a repeat and every open job hangs
     - pass, epochs 2 and 3 after one and two core resets
   * - ``link_asic_resync``
     - ``RESYNC`` is never answered, the job never ends
     - pass
   * - the other 20
     - pass
     - pass

``link_status_waits_for_ack``, ``link_resync_void_data`` and the losses pass
on both, because their rules were in before. Their checks fail on planted
faults instead (``make -C tests/top planted-checks planted-link``):

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Planted fault
     - Scenarios
     - First failure
   * - a status that does not wait for its data's acknowledge
       (``tests/plants.py status_early``)
     - ``smoke``, ``link_status_waits_for_ack``
     - ``tag 3: STATUS before its DATA frame seq 16 was acknowledged``
   * - the status of a job with ``end`` sent twice (``status_twice``)
     - ``smoke``
     - ``text_6k_l1_raw part 0 tag 1: 2 statuses``
   * - a loss of the receiver cuts no job (``no_cut``)
     - ``clock_loss``
     - ``text_48k_l9_gzip part 0 tag 3: error OK, the link event requires
       LINK_ERROR``
   * - ASIC acknowledge moved by ``RESYNC``
     - ``link_resync_void_data``
     - ``tag 1: STATUS OK for 511 output bytes with 0 received``
   * - ASIC sends its owed ``nak`` after ``RESYNC``
     - ``link_nak_cancelled_by_resync``
     - ``a nak for 1 left after the RESYNC``
   * - ASIC acts on every ``LINK_RESET``
     - ``link_link_reset_repeated``
     - ``the ASIC did not act on exactly one of the two LINK_RESETs``, then
       ``acknowledge 2 outside the window 0 to 0``

The runner's ``--expect-message`` makes each planted run pass only when a
``FAIL`` line from the intended check appears, so a crash or another check
does not count.

The relock-time check and the register checks of the loss scenarios have
not been seen to fail. A receiver slow enough to miss 1 ms would already
fail the bring-up check of every scenario.

Relock after a loss, at 7befa45. The receiver drops 0.74 us after the clock
stops and 0.26 us after the frame lane is inverted. The times barely move
with the seed, because the delay sweep has a fixed length and the clock
check retries on a 10 us grid:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Scenario, seeds 1 to 4
     - Receiver locked
     - Link up both ways
     - Jobs with ``LINK_ERROR``
   * - ``clock_loss`` (100 us)
     - 80.5 to 80.6 us
     - 80.8 us
     - 4, 4, 3, 3
   * - ``clock_loss_long`` (2 ms)
     - 71.0 us
     - 71.2 to 71.3 us
     - 4, 4, 3, 3
   * - ``framing_loss``
     - 72.8 us
     - 73.1 us
     - 4, 4, 3, 3

::

  registers during the loss: ID 0x48494641 status 0, JOBS_DONE 3 status 0, CLOCK_STATUS 0x07 status 0, RX_RELOCKS 0xDEAD0002 status 1
  relock: receiver locked 80.5 us and link up both ways 80.8 us after the clock's return
  registers after the relock: ID 0x48494641 status 0, JOBS_DONE 3 status 0, CLOCK_STATUS 0x7F status 0, RX_RELOCKS 0x00000002 status 0

A job whose input was all acknowledged at the loss goes on to its model
verdict, as the specification's Resets table has it for an rx reset. Seeds
3 and 4 have one such job, and it ends ``OK``.

Run at 491e00e
~~~~~~~~~~~~~~

At 491e00e (RTL as at f153bef) every scenario of the CI set passes, 17 of
17, and ``tests/known_misses.tsv`` lists none. The fixes since the run
below were the decode core's wait for the whole 9-bit index at a job cut,
a job's cycles counting the decode core's work, ``bytes_in`` ending at the
last consumed byte after a format error (the decode core now raises
``DIST_TOO_FAR`` itself), the dispatcher closing a job's input once its
status is taken, ``stream_end`` cleared on a check error, and the cycle
bound counting the copier's waits on the shared outbound link.

The whole corpus (``make -C tests/top full``, 227 streams of the full set,
split into 8 runs side by side) passes as well: every stream whole,
through the real link path with skew and jitter, each output byte, status
and ``bytes_in`` as the model's, in 156 s of wall time::

  PASS corpus#0 ... PASS corpus#7
  8 passed, 0 failed
  output rate: 5250008 bytes of 29 jobs in 7.348 ms of simulated time to the last status, 714.4 MB/s

The output rates of the eight parts run from 574 to 755 MB/s. Each part
ends with one long stream running alone, so these are not steady-state
figures and do not show the 720 MB/s rate either way.

Run before the fixes
~~~~~~~~~~~~~~~~~~~~

At f6c6c9c, with the ASIC model's edge jitter in place, the CI set gives
10 passed and 7 failed in 97 s of wall time on two cores (152 s with the
build). The link comes up 72.8 us after reset. Each failure is listed with
its cause in ``tests/known_misses.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Scenario
     - Result
     - Cause
   * - smoke, random_init@1, @3, @4, far, worst_table, reset_core,
       reset_sdram, reset_rx, reset_tx
     - pass
     -
   * - random_init@2, @5
     - fail
     - ``job_rst`` in ``hi_core`` is a plain register, so the engines run
       one cycle before reset and the copier's assertions fire
   * - multi, stalls, errors
     - fail
     - one literal lands in the earlier job at a job cut, for example
       ``log_12k_l9_raw`` part 3 gives 793 bytes against the model's 792
   * - malformed
     - fail
     - a ``start`` job on a failed stream is never granted credit (time-out
       at 10 ms), and ``bytes_in`` after a format error is 6 to 12 bytes
       above the model's
   * - distances
     - fail
     - ``distance_runs`` takes 6,783 cycles against the model's 6,169

::

  FAIL 593.553 us: log_12k_l9_raw part 3 tag 22: bytes_out 793, model 792
  FAIL 10117.039 us: time-out after 10000 us waiting for every job's status
  FAIL 10127.039 us: bad_cl_set_oversubscribed part 1 tag 2: bytes_in 256, model 246
  FAIL 226.499 us: distance_runs part 0 tag 3: cycles 6783, model 6169, link 343

First runs
~~~~~~~~~~

Every run used seed 1. The RTL changed while the testbench was written, so
we ran it on the RTL in the repository and on three copies with the outbound
framer fault below worked around. The copies live under ``build/`` and are
not part of the repository (``RTL_ROOT``). The CI set grew from 12 to 17
scenarios with ``random_init`` before the last two runs.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - RTL
     - Passed
     - Failed
     - Wall time
   * - repository, last run
     - 0
     - 17
     - 50 s build, 99 s run, two cores
   * - early copy, two framer faults worked around
     - 0
     - 12
     - 119 s run, two cores
   * - middle copy, beat format worked around
     - 7
     - 5
     - 95 s build, 159 s run, one core
   * - latest copy, beat format worked around
     - 10
     - 7
     - 55 s build, 107 s run, two cores

On the RTL in the repository no scenario gets past bring-up. Both ends train
and lock, the ASIC receiver once, and then the first outbound frame fails::

    FAIL 73.519 us: CTRL frame with operation 0
    FAIL 1501.000 us: time-out after 1500 us waiting for the link to come up after reset

The cause is a beat format mismatch between ``dispatch_tx`` and
``link_tx_frame``. The core sends the 8-byte header alone in the first beat
(``txf_bytes`` 8) and the payload from the next beat. ``link_tx_frame``
ignores ``txf_bytes``, takes the payload from byte 8 of the first beat and
counts the frame's beats from 8 plus its length. So the ``LINK_RESET`` goes
out as ``00 00 00 00`` with a valid CRC. The interface note's ``txf_data``
row allows both readings. We propose "header in bytes 7:0 of the first
beat, which carries nothing else (``txf_bytes`` 8), then the payload from
the next beat, 16 bytes a beat", which is what the core sends and how
``rxf_data`` already works.

The early copy had a second fault in ``link_tx_frame``'s ``start_table``,
which wound the CRC start value back with ``POLYNOMIAL[31:1]`` instead of
``POLYNOMIAL[30:0]``. Every outbound frame whose header and payload were not
a whole number of six-byte words then carried a wrong CRC (a 12-byte ``ACK``
went out with ``0x6548C176`` where zlib gives ``0x575F2502``). The RTL of the
last run has this fixed.

The workaround starts an outbound frame one cycle later with the header in
the upper half of the window, counts one beat more than the payload needs
and clears ``following_valid`` at the start of a frame. The framer was
rewritten meanwhile, so the latest copy keeps the framer of the middle copy
with the workaround and takes every other file from the repository. With it
the link comes up 72.5 us after reset. In ``errors`` every frame type was
corrupted in both directions (8, 6, 2, 1 and 1 inbound frames of the five
types, 2, 7, 2, 3 and 1 outbound), with 22 replays and no lost job. Each
reset scenario passes, with four jobs open when the domain was reset:

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Domain
     - Open jobs and link
     - Register read after the reset
   * - core
     - ``LINK_RESET`` with reason 1, all four ended by the ASIC
     - status 0, request 507 core cycles after the reset ended
   * - sdram
     - all eleven jobs as the model
     - status 0, 705 sdram cycles
   * - rx
     - all four ``LINK_ERROR``, ``nak`` and replays
     - status 0, 606 rx cycles
   * - tx
     - ``RESYNC``, all eleven jobs as the model
     - status 0, 648 tx cycles

The model's table-ready latency for ``worst_table`` is 822 cycles over its
three dynamic blocks, within the 1,500-cycle limit, and the RTL's cycles for
it are within the margin.

The early copy also failed most zlib and gzip jobs with ``BAD_DATA_CHECK``
(``bytes_in`` short by the trailer) and some raw jobs with ``TRUNCATED``. The
later copies no longer do. What is left on the latest copy:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Symptom
     - First seen
     - Cause as far as we can tell
   * - with random start values the copier's assertions fire at the first
       core clock edge
     - ``random_init@2``: "copier read of stream bytes -9053..-9044 with 0
       committed" at 1.353 us. ``random_init@5``: "copier output FIFO
       overrun"
     - ``rst`` and ``job_rst`` in ``hi_core`` are plain registers, so the
       engines are out of reset for the first core edge and run on their
       start values. The RTL in the repository fails the same two seeds.
   * - one output byte counted in the wrong job at some job boundaries
     - ``multi``, ``text_6k_l6_zlib`` parts 3 and 4: 1869 and 3883 bytes
       where the model has 1868 and 3884. Also in ``stalls``, ``errors`` and
       ``malformed``
     - not found yet. The stream as a whole is right, so either the engine
       or the model's attribution per job is off.
   * - a job with ``start`` on the stream number of a failed stream that
       still holds its engine never gets an inbound credit, so
       ``malformed`` times out
     - ``mixed_24k_l6_raw`` (tag 96) after ``zlib_bad_header_check`` parts 0
       and 1 ended with ``BAD_HEADER_CHECK`` and ``STREAM_FAILED``
     - the dispatcher does not restart a bound, failed stream on ``start``
   * - ``bytes_in`` of a job that ends in an error is larger than the
       model's
     - ``malformed``, ``bad_cl_set_oversubscribed`` part 1: 256, model 246
     - looks like whole 8-byte input words or the discarded input being
       counted
   * - ``stream_end`` set on a trailer check error
     - ``malformed``, ``gzip_bad_crc`` and ``gzip_bad_isize`` part 1
     - the model clears ``stream_end`` when the trailer check fails
   * - ``cycles`` is 0 for a job without output
     - ``multi``, ``log_12k_l9_raw`` part 0 (cut inside the header): 0,
       model 75
     - the counter is reported only once output has started
   * - ``cycles`` above the model by more than the margin
     - ``far``, ``dynamic_far``: 14899, model 14100. ``multi``,
       ``table_4k_l9_zlib`` part 2: 1078, model 834, link bound 818
     - engine timing and ``model/engine_timing.h`` differ. In ``multi`` part
       of it can be outbound link contention, which the bound leaves out.

The full corpus (``make full``, 223 streams, one job each) ran once on the
middle copy, on one shared core, in 1,100 s of wall time::

    output rate: 46700885 bytes of 218 jobs in 60.700 ms of simulated time to the last status, 769.4 MB/s

That is 769 MB/s of output over the jobs that ended, measured from the start
of traffic to the last status, above the 720 MB/s of variant A. The last five
streams of the list, malformed ``gzip`` streams that followed failed ones on
their stream numbers, never got a credit (the dispatcher fault above), and
the watchdog ended the run at 120 ms. With four engines sharing both links
the cycle counts cannot be held to the model's, so this scenario prints them
without judging them.

The planted fault (``make planted``) first runs ``distance_runs`` and must
see it pass, then changes one expected byte and must see it fail. On the
latest copy it passes and then fails with::

    FAIL 201.626 us: distance_runs part 0 tag 1: output byte 15915 is 97, model 96

On the RTL in the repository the target fails, because the unplanted run
cannot pass.

Not checked
-----------

* The register access lands about 4 us after each reset ends (606 rx
  cycles, 648 tx, 508 core, 705 sdram), not in the first cycle. An SPI
  frame needs 24 bits at 6.25 MHz before its request, and the
  ``SOFT_RESET`` write that ends the reset is itself a frame, so the SPI port
  cannot do better. The first-cycle access is tested at the bridge ports
  (see the unit test record).
* The ASIC receiver never lost lock on a tx reset in these runs, so the
  retraining path of R16 on the ASIC side ran only at power-up.
* ``out_limit``, variant B and the descriptor log contents are not
  exercised.
* A loss of the forwarded clock during training, a second loss before the
  relock, and a tx reset during the wait for ``RESYNC_ACK`` are not run.
* The core's answer to an inbound ``RESYNC`` is run with one lost
  descriptor only. A ``nak`` it owes when the ``RESYNC`` arrives (rule L6 on
  the core's side) is not reached, because its ``nak`` leaves within a few
  cycles.
* No steady-state rate run with four engines busy throughout has been
  made, so the 720 MB/s figure is not yet shown in Verilator.
