Defects at the ports
====================

Commit: 591e265 for the runs before the mends (the RTL of 430a4cc), 5bd8ed0
for the runs after them (RTL as at a885b3e).

Ten defects were seen at the ports of both variants, and two CI checks were
weaker than they claimed. For each defect we wrote a check from the
specification before the mend: a top-level scenario where the ports show it,
and for the reset crossings a structural check of the elaborated RTL. Each
check failed on 591e265 and passes on 5bd8ed0. The scenarios are in
``tests/top/scenarios_link_rules.inc`` and ``scenarios_port_rules.inc`` and
run in CI for both variants, B's copies with a ``b_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Defect
     - Check
     - 591e265
     - 5bd8ed0
   * - one RESYNC answered by RESYNC_ACK without end
     - ``link_resync_answered_once``
     - 533 RESYNC_ACK frames in 30 us, then no job ends
     - one per RESYNC, seeds 1 to 4
   * - frames of the old numbering sent and replayed after the ASIC's
       LINK_RESET
     - ``link_peer_reset_burst`` (10 aimed rounds), ``link_peer_reset_sweep``
       (LINK_RESET stepped across the burst in 0.1 us)
     - 6 to 7 of 10 aimed rounds fail; a STATUS of an ended job arrived 25
       times after the RESET_ACK
     - every round passes, seeds 1 to 4, both variants
   * - B: a stream restored with only its trailer left never ends
     - ``b_trailer_only_restore_zlib``, ``_gzip``
     - no status in 2 ms
     - ends OK with stream_end and the check
   * - B: core registers read ORed with stale data
     - ``b_core_register_reads``
     - 65 failures (JOBS_DONE 0xFFFFFFFF after reset_n)
     - every register its own value
   * - gzip CRC mismatch a job late, bytes_in below zero
     - ``crc_before_isize``
     - job 1 OK, job 2 bytes_in 4294967294
     - job 1 BAD_DATA_CHECK at the CRC word, job 2 STREAM_FAILED
   * - replaced verdict keeps stream_end and bytes_out
     - ``failed_stream_status``
     - stream_end 1, bytes_out 596
     - stream_end 0, bytes_out 0
   * - outbound pattern after frames starts mid-period
     - ``link_pattern_whole_periods``
     - 8 of 9 exits in A, 6 of 9 in B
     - every exit at word 0, seeds 1 to 4
   * - sdram registers time out after a late LOG_WORD
     - ``sdram_registers_in_power_up``
     - 8 LOG_HEAD reads end with the bridge error
     - every read answered
   * - B: all-zero frame with a good CRC after a core reset
     - ``b_core_reset_at_frame_start`` (20 resets aimed at a STATUS start)
     - 3 to 5 of 20 resets give a type 0 frame
     - none, seeds 1 to 4
   * - counters upset by a reset they survive
     - ``make rdc`` (reset crossing check)
     - 85 crossings, 67 open, among them the three counters
     - 22 crossings, each waived with its reason

The reset crossing check found more of the counters' cause than the three
counters. A core reset cleared the sdram-side halves of the crossing FIFOs,
and the SDRAM controller's core reset flag, between sdram edges, and the
read side of the outbound crossing between tx edges. Each FIFO side now
takes the far side's reset on its own clock, two edges late, and the
specification says that a port behind a clock crossing stops two edges of
its clock after the far logic enters reset. The SDRAM testbench's in-reset
check follows that rule from the third core edge and fails on a copy whose
far reset takes four stages (``read data offered in reset``).

The two CI checks:

* The unit stage waived any failure of the decode core testbench, also one
  that did not run. The judge now keys the known-miss list by testbench and
  check, and fails a testbench that did not build or run, a missing or
  unparsed verdict, an unlisted failure and a listed miss that passes. A
  three-line log with ``decode_core FAIL (did not run)`` passed the old
  judge and fails the new one with 46 problems. A copy of the testbench
  with the table-ready limit at 1,000 cycles fails the stage on
  ``decode_core/table_ready``.
* The release target left out the rate, loss, 256-stream and four-state
  runs. ``scripts/release.sh`` now runs them with the place and route runs
  and fails when any fails. On the RTL of 591e265 the engine rate, the A
  and B rates, the loss runs and the 256-stream run were each run alone
  and met their figures; the four-state netlist run and the full-corpus run
  were started and stopped. The release as a whole has not been run.

Not checked: the dispatch unit testbench's model of the shell ignores the
new ``tx_retain_clear`` port, so its peer reset case does not exercise the
clear. The reset crossing check takes no register without an asynchronous
reset as a destination, so paths into the core are not covered.
