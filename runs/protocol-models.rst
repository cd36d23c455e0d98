Protocol models
===============

Commit: b52cc7a

We ran the Murphi models of the link protocol and of variant B's swap
ordering with rumur v2025.02.02 (Debian package) and gcc 12.4.0, with two
verifier threads for the models and one for the planted faults, on the shared
15-core development machine. The commands were::

    make -C formal model
    make -C formal faults
    make -C formal deep

``make -C formal model faults`` took 3 min 39 s and 3 min 59 s of wall time
in two runs, of which the link verifier's generation and compilation take
about 13 s.

Results
-------

Times are the verifier's own, from the first of the two runs. The link run
took 79 s in the second, with the same state count. Every cover of each
model was hit.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``link``
     - no error
     - 11,298,529
     - 34,219,967
     - 70 s
   * - ``swap``
     - no error
     - 219,266
     - 749,075
     - 1 s
   * - ``swap-two``
     - no error
     - 89,886
     - 243,748
     - 1 s
   * - ``link-two-losses``
     - no error
     - 28,287,913
     - 93,468,389
     - 193 s

Every planted fault was reported with its expected message.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Run
     - Reported
     - States
     - Time
   * - ``link-status-early``
     - ASIC: status OK before all output data
     - 322,629
     - 3 s
   * - ``link-resync-unanswered``
     - FPGA: descriptor on an open tag
     - 328,210
     - 2 s
   * - ``link-nak-once``
     - deadlock
     - 1,141,255
     - 11 s
   * - ``link-reset-no-epoch``
     - ASIC: acknowledge outside the window
     - 21,231
     - 1 s
   * - ``link-ack-expected``
     - ASIC: status OK before all output data
     - 254,849
     - 2 s
   * - ``link-nak-across-resync``
     - FPGA: RESYNC_ACK outside the window
     - 704,569
     - 7 s
   * - ``link-ack-ignored``
     - FPGA: descriptor on an open tag
     - 347,184
     - 4 s
   * - ``swap-r1-binding``
     - deadlock
     - 1,160
     - 0 s
   * - ``swap-restore-early``
     - restore reads a record that is not valid
     - 72
     - 0 s
   * - ``swap-queue-reordered``
     - restore overwrites a context not yet saved
     - 6,009
     - 0 s
   * - ``swap-reset-keeps-suspended``
     - deadlock
     - 18,732
     - 0 s

We also made the run script fail on purpose. A clean model run with a planted
fault and ``pass`` expected, a wrong expected message, an unknown constant,
a 3 s limit on the link model, and a ``PATH`` without rumur each ended with
``FAIL`` and exit status 1.

Link model history
------------------

The first model already answered ``RESYNC``, because the specification's
``RESYNC`` leaves the core unable to tell which of its unacknowledged frames
arrived. ``link-resync-unanswered`` keeps that version as a planted fault.

The first run stopped on ``FPGA: RESYNC_ACK outside the window``. The ASIC
acknowledged with its expected number, which the ``RESYNC`` had moved past
the void frames, so the core released a void data frame as delivered. We
first made the core ignore acknowledges until ``RESYNC_ACK``. The second run
then stopped on ``FPGA: descriptor on an open tag``, because the ignored
acknowledge was the one that freed a tag, carried in the descriptor that
reused it. The fix was rule L1 (an acknowledge names the last frame accepted,
not the expected number) with L2 and L5, and ``SEQ_MOD`` went from 3 to 5 so
that a stale acknowledge can be told from a new one. The third run stopped on
``RESYNC_ACK`` outside the window again, this time from a ``nak`` owed before
the ``RESYNC`` and sent after it, and rule L6 fixed it.

The fourth run found no error but was still searching after 600 s
(``90130000 states explored in 600s``), with rumur's liveness pass still to
come. We cut the model down. Grants are sent when they change and repeated
only on a quiet link, and timers fire only on a quiet link. With two-frame
channels and losses only, the liveness pass then reported ``liveness property
"every job ends with a status" violated``: after a lost ``nak`` the FPGA
dropped every replay silently, and rule L7 fixed it. With a reset instead of
a loss the liveness pass was far too slow (``21493 further liveness
constraints proved in 1s, with 68111456 remaining``), so we replaced it by
bounded timers and the stuck check described in the model note.

The first runs with bounded timers reported false deadlocks. One timer budget
was shared by both ends and was spent by repeats fired while the answer was
still being produced. Each end got its own budget, a quiet link now also
means that no answer is owed, and a repeat while the answer is on its way is
counted apart and allowed once. With two losses a budget of 2 was too small,
so it is now the number of losses plus one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 16 14

   * - Run
     - Model
     - Result
     - States
     - Time
   * - 1
     - first model, modulo 3, liveness
     - RESYNC_ACK outside the window
     - 2,766,206
     - 14 s
   * - 2
     - acknowledges ignored until RESYNC_ACK
     - descriptor on an open tag
     - 13,710,117
     - 74 s
   * - 3
     - L1, L2, L5, modulo 5
     - RESYNC_ACK outside the window
     - 25,406,532
     - 140 s
   * - 4
     - L6
     - none within 600 s
     - over 90,000,000
     - over 600 s
   * - 5
     - two-frame channels, quiet-link timers, losses only
     - liveness violated
     - 3,150,021
     - 72 s
   * - 6
     - L7, bounded timers with one shared budget
     - false deadlock
     - 6,848
     - 0 s
   * - 7
     - a budget for each end, quiet link with no answer owed
     - no error
     - 7,108,677
     - 42 s
   * - 8
     - three-frame channels, covers and a taken-once check
     - no error
     - 11,298,529
     - 70 s

Swap model history
------------------

The swap model found no error in its first run, with two engines and two jobs
a stream (5,772 states). We then grew it to three engines and three jobs a
stream, with a restart job and a format error. An invariant that restated
the binding rule was dropped, because the R1 faults tripped it directly
instead of showing their effect. Without it ``swap-r1-binding`` ends in the
deadlock of finding R1 and ``swap-restore-early`` reads an invalid record.

Rule S5 rests on one more run. A copy of the model with the invariant that
the oldest queue entry is always eligible found no error with three engines
(219,266 states) or with two (89,886 states). The invariant is not kept in
the model, so that the R1 fault still ends in its deadlock.

Rx reset of every unsent job
----------------------------

Commit: c7fc0d0

The rx reset of the link model used to end only the jobs still taking input.
It now ends every job without a status sent with ``LINK_ERROR``, as the
specification's Resets table has it, and a new cover shows a job whose input
was all in being ended this way. We ran ``make model`` (link, swap and
planted faults, 4 min 2 s of wall time) and ``make -C formal deep`` again on
the same machine and tools.

Every run ends as before. The clean runs report no error with all twelve
covers hit, and each planted fault is reported with its expected message,
from slightly larger state counts (``link-status-early`` 331,873,
``link-nak-once`` 1,225,546).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - At b52cc7a
     - At c7fc0d0
   * - ``link``
     - 11,298,529 states, 70 s
     - 12,171,798 states, 87 s
   * - ``link-two-losses``
     - 28,287,913 states, 193 s
     - 31,316,788 states, 223 s
   * - ``swap``, ``swap-two``
     - 219,266 and 89,886 states
     - unchanged

::

  link: pass, 12171798 states, 36359557 rules fired in 87s, 88 s wall
  link-two-losses: pass, 31316788 states, 102152330 rules fired in 223s, 224 s wall
  cover "rx reset ends a job with its input in" hit 92128 times

The model still has one inbound data frame a job and one reset a run, so a
job cut with part of its input taken, and a tx reset that meets a job
already ended by an rx reset, are not in it.

Not checked
-----------

* Liveness as rumur states it. The stuck check with bounded timers stands in
  for it, under the timing assumption of rule L11.
* Any configuration larger than those above, and more than one reset or two
  losses in a run.
* The RTL itself. The rules of the model note are not yet in the
  specification, and the link RTL was not compared with them.
