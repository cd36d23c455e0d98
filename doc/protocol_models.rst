Protocol models
===============

We check two protocols in Murphi before their RTL is written. The link model
(``formal/link.m``) covers the sequencing, replay, credit and job protocol of
both link directions, and the swap model (``formal/swap.m``) covers variant
B's binding of jobs to engines and the ordering of saves and restores. Both
run under rumur, at the smallest sizes at which requests collide, with every
idle field undefined so that equal states compare equal.

The models decided several rules, which are listed in `Rules`_ and which the
specification adopts. Every counterexample that the models found is a
directed test for the top-level testbench in `Directed tests`_.

Running the models
------------------

The targets are in ``formal/Makefile``. Each run generates the verifier with
``rumur --deadlock-detection stuck``, builds it with ``gcc -O2 -mcx16``,
runs it on two threads under a 300 s limit and writes its products to
``build/formal/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Runs
   * - ``make model``
     - the link model, the swap model with three engines and the swap model
       with two engines. Each must end with no error.
   * - ``make faults``
     - every planted fault of `Planted faults`_, on one thread so that the
       first error found is the same on every run. Each must be reported with
       its own error message.
   * - ``make deep``
     - the link model with two lost frames a run instead of one

A run fails when a tool is missing, a constant to override is not in the
model, the limit is reached, the log has no state count, a clean model
reports any error or an unhit cover, or a planted fault is not reported with
its expected message.

Link model
----------

The model holds the ASIC, the FPGA and a channel in each direction.

* The ASIC issues three jobs on two tags, so job 2 reuses the tag of job 0.
  A job is a descriptor, one inbound data frame and its outbound data frames
  (two for job 0, one for job 1 and none for job 2), then its status.
* Each end numbers its sequenced frames (``DESC`` and ``DATA`` inbound,
  ``STATUS`` and ``DATA`` outbound), keeps them in a retain buffer until
  they are acknowledged, carries a cumulative acknowledge in every sequenced
  frame and in ``ACK`` frames, and replays go-back-N on a ``nak`` or on its
  replay timeout.
* The ASIC grants cumulative outbound data credit for an output buffer of one
  frame. The FPGA grants a job its inbound credit when it takes the
  descriptor. Both grants are sent when they change and repeated on a timer.
* Each channel is a FIFO that may lose frames. A frame that fails its CRC is
  dropped by its receiver, so a loss and a corruption are the same event.
* One FPGA domain reset may occur at any point: rx (the inbound channel is
  emptied and every job without a status sent ends with ``LINK_ERROR``), tx
  (the retain buffer is lost and any tail of the outbound channel is cut) or
  core (jobs, sequencing state and credits are cleared).

.. list-table:: Sizes
   :header-rows: 1
   :widths: 22 10 68

   * - Constant
     - Value
     - Reason
   * - ``SEQ_MOD``
     - 5
     - twice the window and one, so that an acknowledge behind the window
       is told from one ahead of it, as 16-bit serial arithmetic does
   * - ``WINDOW``
     - 2
     - the least at which a replay resends more than one frame
   * - ``CHANNEL``
     - 3
     - a full window and a control frame in flight together
   * - ``JOBS``, ``TAGS``
     - 3, 2
     - two jobs overlap, and a tag is reused while its last status may
       still be unacknowledged
   * - ``LOSSES``
     - 1
     - frames lost or corrupted in one run, 2 in ``make deep``
   * - ``RESETS``
     - 1
     - domain resets in one run

The model checks the following.

* Every job ends with exactly one status at the ASIC. A status for a tag
  with no open job, or for another job on that tag, is an error.
* A status ``OK`` is accepted only when the ASIC holds every output data
  frame of that job, and the data frames arrive exactly once and in order.
* No frame is accepted out of order. Each descriptor is taken once, inbound
  data is taken in order and only for its own job, a credit is never
  applied to a later job on the same tag, and an acknowledge outside the
  sender's window is an error.
* The FPGA never sends more outbound data frames than the ASIC's buffer
  can hold.
* The link never deadlocks while the channel eventually delivers.

Any frame that its receiver's state does not expect is an error. The
deadlock check needs a word on timers. We assume that the replay timeout
(20 us) and the grant repeat (64 us) are far longer than a round trip and the
4 us acknowledge delay, so a timer fires only when the link is quiet: both
channels empty, no answer owed and no replay under way. A grant is repeated
only while the peer lacks it, because a repeated cumulative value that the
peer holds changes nothing. ``RESYNC`` and ``LINK_RESET`` may also be
repeated once while their answer is on its way. Each end may fire its timers
``LOSSES + 1`` times without progress, where progress is a frame numbered,
accepted or acknowledged, a grant that grows, a job that ends or an answer
taken. Progress is finite, so every run stops, and the verifier's stuck check
reports any final state other than the settled one (every job ended, every
tag free, both retain buffers and both channels empty). A livelock therefore
shows as a deadlock. We use this instead of a rumur liveness property,
because by its own progress report the liveness pass would have needed about
an hour on a smaller configuration than this one.

On two threads the model explores 12,171,798 states in about 90 s, and
31,316,788 states in about 225 s with two losses. Twelve covers confirm that
the hard cases occur, among them a status sent again after a tx reset, a tag
reused before the FPGA freed it, a repeated ``LINK_RESET``, a stale
acknowledge and an rx reset that ends a job whose input is all in.

The model leaves out the following.

* Frame contents, lengths, CRC and padding. A frame is one token.
* Training, lane skew and the time the link is down. A reset is instant.
* Two resets in one run, a board reset, and a reset during a reset.
* Jobs with more than one inbound data frame, so an rx reset never cuts a
  job whose input was partly taken. Output limits, and ``BAD_DESCRIPTOR``,
  since a descriptor on an open tag is an error in the model.
* Timers firing while frames or answers are in flight, and the 2,048-byte
  acknowledge rule.
* Acknowledges in ``CREDIT`` and control frames. Only sequenced frames,
  ``ACK`` and ``RESYNC_ACK`` carry one in the model. Where the RTL sets
  ``ack_valid`` in every frame, a grant repeat can end after 64 us a stall
  that the model reports as a deadlock.
* The crossing FIFOs. An rx reset empties the inbound channel, and a tx
  reset cuts the outbound one.

Swap model
----------

The model holds the stream table, the SDRAM records, the engines and the
context queue of variant B.

* Three streams (S, T and U) with three jobs each. The first and the last
  job carry ``start``, and the last carries ``end``.
* Three engines (two in the second run). An engine is empty, holds a stream
  while idle, runs a job, or waits for its swap.
* Each stream has one of the states idle, active on engine k, saving,
  suspended, restoring or failed. Each SDRAM record has a valid flag.
* The context queue holds separate save and restore entries and serves its
  oldest entry in two steps, start and complete.
* Any free engine may take the next job of any stream that the binding rule
  allows, so every dispatch order is covered, R1's included.
* One job may end with a format error, and one SDRAM reset may occur at any
  point.

A stream's data is a count of its completed jobs. A save copies the engine's
count to the record and a restore copies it back.

The model checks that every job ends with exactly one status, that a stream's
jobs run in order, that a restore never reads a record that is not valid,
that a restored stream has the data of its last save, that a save reads a
context still in its engine, that a restore never overwrites a context that
is not yet saved, and that nothing deadlocks. Two covers show that the order
of design-review finding R1 is reachable (S:J1 runs on E0 while E1 has ended
U:K1, with S:J2 and T:L1 waiting) and that E1 then saves U for T:L1 while
S:J2 waits for E0.

The model explores 219,266 states with three engines and 89,886 with two, in
about a second each.

It leaves out the SDRAM controller and its timing, the window size of a save,
the table rebuild during a restore, descriptors arriving over time (all jobs
are queued at the start, and the free choice of job covers the orders), the
link, a second SDRAM reset and resets of other domains.

Planted faults
--------------

Each fault is set by the ``FAULT`` constant of its model and is reported as
shown.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Target
     - Fault
     - Reported as
   * - ``link-status-early``
     - a status is sent before its data frames are acknowledged
     - status ``OK`` before all output data
   * - ``link-resync-unanswered``
     - ``RESYNC`` as first written, with no answer, so every unacknowledged
       frame is taken as void
     - descriptor on an open tag
   * - ``link-nak-once``
     - only the first dropped frame for an expected number is answered
     - deadlock
   * - ``link-reset-no-epoch``
     - ``LINK_RESET`` carries no epoch, so the ASIC acts on a repeat
     - acknowledge outside the window
   * - ``link-ack-expected``
     - the acknowledge follows the expected number across a ``RESYNC``
     - status ``OK`` before all output data
   * - ``link-nak-across-resync``
     - a ``nak`` owed before a ``RESYNC`` is still sent after it
     - ``RESYNC_ACK`` outside the window
   * - ``link-ack-ignored``
     - acknowledges are ignored until ``RESYNC`` is answered
     - descriptor on an open tag
   * - ``swap-r1-binding``
     - the plan of finding R1: a job of an active stream may go to another
       engine
     - deadlock
   * - ``swap-restore-early``
     - as R1, and a restore is eligible at once
     - restore reads a record that is not valid
   * - ``swap-queue-reordered``
     - the queue serves any eligible entry, not the oldest
     - restore overwrites a context not yet saved
   * - ``swap-reset-keeps-suspended``
     - an SDRAM reset leaves suspended streams suspended
     - deadlock

Rules
-----

The link rules below were forced by counterexamples or by the model's
structure.

L1. The acknowledge of every frame names one past the last sequenced frame
that its sender has accepted. A ``RESYNC`` moves the receiver's expected
number, never its acknowledge, which catches up when the first frame at or
after the ``RESYNC`` number is accepted.

L2. An acknowledge that names a number before the oldest retained frame is
stale and is ignored (16-bit serial arithmetic). One beyond the next number
to be sent is a protocol error.

L3. Every ``RESYNC`` is answered by ``RESYNC_ACK``, a control frame whose
bytes 3:2 repeat the ``RESYNC`` number and whose header carries the
acknowledge of L1. The core repeats ``RESYNC`` until it is answered and
ignores a ``RESYNC_ACK`` for another number.

L4. After a tx reset the core sends no sequenced frame until ``RESYNC_ACK``
arrives, and decides the fate of the frames it had not seen acknowledged from
that answer alone. Frames before the acknowledge reached the ASIC. The rest
are void: a job with a void data frame ends with ``RESET_ERROR``, a void
status is sent again unchanged under a new number, and each void data frame
gives back its outbound credit.

L5. The core applies acknowledges while it waits for ``RESYNC_ACK``, so a tag
whose status reached the ASIC is freed before a descriptor that reuses it is
taken.

L6. A ``RESYNC`` cancels a ``nak`` that its receiver has not yet sent.

L7. Every sequenced frame that is dropped for its number is answered by an
``ACK``. The ``nak`` bit is set in at most one such ``ACK`` for each expected
number.

L8. ``LINK_RESET`` carries an epoch in byte 2, the count of core resets
modulo 256 kept in the mgmt domain, and ``RESET_ACK`` returns it in byte 2.
The core repeats ``LINK_RESET`` until it is answered with its own epoch, and
until then drops every other inbound frame. The ASIC answers every
``LINK_RESET`` but acts on one only when its epoch differs from the last one
acted on, or the link has relocked since then.

L9. A core reset, and a peer's ``LINK_RESET`` that the core takes, also
empty the tx retain buffer and the outbound crossing FIFO, because sequence
numbers restart at zero and an old frame must never be replayed under a new
number.

L10. Inbound data for a tag whose job has ended, or for a free tag, is taken,
acknowledged and dropped.

L11. The replay timeout must exceed a round trip plus the acknowledge delay,
which the model assumes.

We checked each link rule against the RTL of 00433c4 and put the missing
ones in. The core's side lives in ``link_seq``, with the acknowledge field
chosen in ``dispatch_tx`` and the epoch counted in ``reset_ctrl``. The table
names the test that covers each rule.

.. list-table:: Link rules in the RTL
   :header-rows: 1
   :widths: 8 24 40 28

   * - Rule
     - At 00433c4
     - Now
     - Test
   * - L1
     - acknowledge equal to the expected number, so a ``RESYNC`` moved it
     - ``acknowledge`` kept apart from ``expected``, a ``nak`` carries the
       expected number
     - ``link_asic_resync``, ``link_resync_void_data`` (ASIC side)
   * - L2
     - an acknowledge outside the window ignored
     - the same, and a simulation stops on one beyond the next number
     - every scenario, ``link_resync_void_data`` for a stale one
   * - L3
     - ``RESYNC`` repeated until any new acknowledge, no answer sent
     - repeated until the ``RESYNC_ACK`` with its own number, and an
       inbound ``RESYNC`` answered once
     - ``link_status_waits_for_ack``, ``link_asic_resync``,
       ``link_resync_answered_once``
   * - L4
     - every unacknowledged frame voided at the tx reset, sequenced frames
       held only until the ``RESYNC`` left
     - nothing sequenced until the answer, void frames decided from it once
       the status store has released the acknowledged statuses
     - ``link_resync_void_data``, ``link_nak_cancelled_by_resync``,
       ``reset_tx``
   * - L5
     - acknowledges applied, but overtaken by the early void
     - applied while the answer is awaited
     - ``link_tag_reuse_across_tx_reset``
   * - L6
     - an owed ``nak`` kept across an inbound ``RESYNC``
     - cancelled
     - ``link_nak_cancelled_by_resync`` (ASIC side)
   * - L7
     - a ``nak`` once per expected number, later drops unanswered
     - every later drop for its number answered by a plain ``ACK``
     - ``link_lost_nak``
   * - L8
     - no epoch, any ``RESET_ACK`` accepted, a peer ``LINK_RESET`` taken
       at any time
     - epoch in byte 2, only an answer with the own epoch accepted, a peer
       ``LINK_RESET`` taken only once the link is up
     - ``link_link_reset_repeated``
   * - L9
     - in for a core reset: the retain buffer and the outbound crossing
       take it
     - they are emptied by a peer's ``LINK_RESET`` as well
     - ``reset_core``, ``link_peer_reset_burst``
   * - L10
     - in: ``dispatch_rx`` takes and acknowledges data of a free tag
     - unchanged
     - ``reset_rx``, ``clock_loss``, ``framing_loss``
   * - L11
     - in: 20 us against a 4 us acknowledge delay
     - unchanged
     - parameters of ``link_seq``

The swap rules are the following.

S1. A stream stays active on its engine after its job ends. Its save is
queued only when that engine takes a job of another stream.

S2. A job of a saving or restoring stream waits, and so does a job of a
stream active on another engine. Once the save is complete the stream is
suspended, and its next job may go to any engine through a restore.

S3. A stream that starts afresh on an engine that holds another stream waits
for that stream's save and needs no restore.

S4. A job with ``start`` on a suspended or failed stream clears the stream
and makes its record invalid. On an active, saving or restoring stream it
waits like any other job of that stream.

S5. The context queue serves its oldest entry only. Under S1 and S2 the
oldest entry is always eligible, so an ineligible restore at the head is a
design error that the RTL should assert on.

S6. An SDRAM reset empties the context queue and makes every record invalid.
Saving, suspended and restoring streams fail. An engine waiting for a restore
ends its job with ``RESET_ERROR`` and is left empty, and an engine waiting
only for the save of its old stream starts its fresh stream.

S7. A format error fails the stream and leaves the engine empty without a
save. The job with ``end`` leaves the engine empty and the stream idle
without a save.

Directed tests
--------------

Each test below replays a counterexample through the top-level testbench.
The testbench's ASIC model follows rules L1, L2, L3, L6, L7 and L8 for its
own end. Every test also checks that each job ends with exactly one status.
The six ``link_`` tests run in CI. ``make -C tests/top planted-link`` runs
three of them on an ASIC model that breaks its own rule (``--asic-fault``),
and each must fail on its own check.

.. list-table::
   :header-rows: 1
   :widths: 20 14 40 26

   * - Test
     - From
     - Steps
     - Expected outcome
   * - ``link_status_waits_for_ack``
     - ``link-status-early``
     - Run a job with one output data frame. Hold the ASIC's acknowledge of
       that frame and check that no status appears. Reset tx (``SOFT_RESET``
       bit 3) before the acknowledge, with the data frame cut.
     - ``RESYNC_ACK`` names the data frame as not accepted, and the job ends
       with ``RESET_ERROR``. No ``OK`` status is ever sent.
   * - ``link_resync_void_data``
     - ``link-ack-expected``, first link run
     - Run a job with one output data frame and reset tx while that frame
       is cut. Let the ASIC accept the ``RESYNC`` before it sends anything
       else.
     - The ASIC's ``RESYNC_ACK`` and later acknowledges name the data frame,
       not the ``RESYNC`` number, and the core ignores them as stale once it
       has taken the answer. The job ends with ``RESET_ERROR``.
   * - ``link_tag_reuse_across_tx_reset``
     - ``link-resync-unanswered``, ``link-ack-ignored``
     - Job A's status reaches the ASIC, which reuses A's tag for job C in a
       descriptor that acknowledges the status. Reset tx while that
       descriptor is in flight.
     - A's status is not sent again, C's descriptor is taken without
       ``BAD_DESCRIPTOR``, and both jobs end ``OK``.
   * - ``link_nak_cancelled_by_resync``
     - ``link-nak-across-resync``
     - Corrupt an inbound ``CREDIT`` and let the FPGA's replay timeout resend
       a data frame that the ASIC already holds, so the ASIC owes a ``nak``.
       Reset tx before the ASIC sends it.
     - No ``nak`` with the ``RESYNC`` number reaches the FPGA, and the
       ``RESYNC_ACK`` decides the void frames as in L4.
   * - ``link_lost_nak``
     - ``link-nak-once``
     - Open two jobs. Corrupt the FPGA's ``ACK`` of both descriptors, wait
       for the ASIC's replay, corrupt the FPGA's ``nak``, and wait for a
       second replay.
     - Every replayed duplicate is answered by an ``ACK``, the ASIC frees
       its retain buffer, and both jobs end ``OK``.
   * - ``link_link_reset_repeated``
     - ``link-reset-no-epoch``
     - Reset the core. Delay the ASIC's ``RESET_ACK`` past the repeat timer
       so that a second ``LINK_RESET`` is sent, and let the ASIC open a new
       job after its first answer.
     - The ASIC answers the repeat without acting on it, and the new job
       runs and ends ``OK``. Jobs open before the reset end with
       ``RESET_ERROR`` at the ASIC.
   * - ``swap_r1_order``
     - ``swap-r1-binding``
     - In variant B send S:J1, U:K1, S:J2 and T:L1 in that order, with S:J1
       on E0, U:K1 on E1 and E2 busy with a long job of a fourth stream.
       Make U:K1 end first.
     - S:J2 is never bound to E1. E1 saves U and takes T:L1, S:J2 runs on
       E0 after S:J1, and every job ends ``OK``.
   * - ``swap_restore_waits_for_save``
     - ``swap-restore-early``
     - Suspend S from E0 while the SDRAM model stalls the save, and send
       S:J2 with E1 free.
     - S:J2 waits until the save is complete. Its restore reads the saved
       record and its output matches the model.
   * - ``swap_queue_in_arrival_order``
     - ``swap-queue-reordered``
     - On E0 run S, then T, then S:J2, so that E0 queues a save of T and a
       restore of S.
     - T's save completes before S's restore starts on E0, and T's next
       job resumes with T's data.
   * - ``swap_sdram_reset_fails_suspended``
     - ``swap-reset-keeps-suspended``
     - Suspend S, reset sdram (``SOFT_RESET`` bit 1), then send S:J2 and a
       later S job with ``start``. Repeat with the reset while a restore is
       queued.
     - S:J2 ends at once with ``STREAM_FAILED``, or with ``RESET_ERROR`` if
       it was waiting for the restore. The job with ``start`` runs ``OK``.
