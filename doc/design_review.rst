Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Every finding below was accepted, and none
eases a requirement. A row stays open until the test or run that covers it
exists and passes. The state column gives the result on the design as it
stands.

A second reading of the plan against the requirements added R13 to R17.
R18 to R21 come from the review of the table builder's area cut, which
changed its fill rate. D1 to D4 come from the review of the rebuilt decode
loop, in which the loop holds the table read and the address select only.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - In B, E1 frees first and takes S:J2 while S runs on E0, then E0 takes
       T:L1. E1's combined "save U, restore S" waits for S's save, which is
       queued behind it, so every engine stops.
     - high
     - A job of a stream that is active, saving or restoring goes only to
       the engine that holds it. Saves and restores are separate queue
       entries, and a restore is eligible only after its stream's save.
     - the swap protocol model reaches this order and is free of deadlock
       (``make model``). ``swap_r1_order`` replays it in B: S:J2 waits for
       E0, E1 saves U and takes T:L1.
     - closed
   * - R2
     - A fixed-code distance of 32,768 consumes 18 bits and a 15-bit dynamic
       distance code with 13 extra bits consumes 28, beyond a 16-way shifter.
     - high
     - Entries consume up to 31 bits through a 32-way shifter.
     - ``far`` top-level scenario and the decode core unit tests pass on
       32 KB distances in fixed and dynamic blocks. The decode loop alone
       routes at 95 MHz out of context.
     - closed, loop timing open
   * - R3
     - One literal a lookup and two lookups a match give 1.8 to 2.0 bytes a
       cycle on 2:1 data.
     - high
     - ``PAIR`` entries serve a length and its distance code in one lookup.
       The table format is fixed on the model's figure.
     - the model averages 3.46 bytes a cycle over the corpus, and the
       RTL's cycles are within 1.1% of the model's on the unit tests.
     - model met, RTL rate open
   * - R4
     - The worst code set (286 codes, 256 of 15 bits, 30 distance codes)
       takes 1,500 to 1,800 cycles with a serial count, sort and fill.
     - high
     - Lengths are counted as they arrive and the three tables fill at once,
       about 830 cycles.
     - the worst code set builds in 822 cycles in the model and the RTL,
       the builder testbench checks every build against the formula, and
       every block's latency is asserted in the decode core unit test.
     - closed
   * - R5
     - An over-subscribed code set in mid-job either stops credits or leaves
       input and state for the next job, which can then report success.
     - high
     - After an error the job's input is discarded to its end with credits
       returned, and the stream is failed until a job with ``start``.
     - ``malformed`` top-level scenario. Every job ends, with its status
       and output as the model's. ``bytes_in`` after ``DIST_TOO_FAR`` is
       still a few bytes high.
     - closed, one count open
   * - R6
     - One CRC error loses a credit grant or a data frame for good.
     - high
     - Sequenced frames, cumulative acknowledge, go-back-N replay, and
       cumulative credits.
     - the link protocol model passes, ``errors`` recovers from a bit error
       in every frame type both ways, and ``link_lost_nak`` recovers from a
       lost ``nak``.
     - closed
   * - R7
     - A tx PLL loss flushes queued statuses and a grant, and a cut job
       later reports success.
     - high
     - Statuses stay in the core until acknowledged, credits are announced
       again, and cut jobs end with ``RESET_ERROR``.
     - ``reset_core``, ``reset_sdram``, ``reset_rx`` and ``reset_tx``
       pass. The first-cycle register access is not reachable through
       SPI.
     - partly closed
   * - R8
     - With all frame types counted and mixed ratios, four engines at an
       average of 2.0 bytes a cycle deliver about 670 MB/s.
     - high
     - The budget counts every frame type, and the engines run well above
       the 2.0 floor.
     - the system model gives A 857.7 MB/s and B 695.9 MB/s. The full-
       length rate runs have not been made.
     - model met, runs open
   * - R9
     - With 32 bytes in flight, a distance of 12 at length 258 reads bytes
       that are not yet in RAM.
     - medium
     - Short distances are served from a register of the latest output
       bytes (see R17 for the bound).
     - the copier unit test and the engine smoke test pass distances 1 to
       40 at length 258, and so does the ``distances`` scenario, whose cycle
       bound counts the cycles the copier waits on the shared outbound link.
     - closed
   * - R10
     - In B a pre-build for a resuming stream delays the running stream's own
       build past 1,500 cycles, and can read a record not yet saved.
     - medium
     - A resuming stream's tables are rebuilt during its restore, from a
       valid record only, while the engine is stalled (R21).
     - every restore of the B scenarios rebuilds in its held engine only, and
       the jobs of the directed B scenarios, restored or not, stay within the
       cycle bound. ``swap_restore_waits_for_save`` sends S:J2 during S's
       save, and its restore starts after the save.
     - closed
   * - R11
     - A job that ends inside a dynamic header cannot resume.
     - medium
     - The state record holds the partial header.
     - ``b_header_cut`` cuts a job inside a dynamic header's counts, its code
       length code lengths and its code length symbols, and each resumes on
       another engine after a swap, byte for byte.
     - closed
   * - R12
     - The context FIFOs on the sdram clock lie outside the closed shell.
     - medium
     - The crossing FIFOs belong to the shell's SDRAM controller, with
       core-side ports in both variants.
     - the context FIFOs are in ``sdram_ctrl`` in both variants and the
       crossing list is written. Every B scenario moves its contexts through
       them, the shell unchanged. The routed bounds are not checked.
     - partly closed
   * - R13
     - Job 5's last 1 KB waits for outbound credit while its success status
       passes in its own class, so the host uses an incomplete buffer. A tx
       reset then loses that data for good.
     - high
     - A job's status is sent only after every data frame of the job is
       acknowledged. A tx reset that voids one ends the job with
       ``RESET_ERROR``.
     - the link protocol model checks that no ``OK`` status precedes its
       data. ``link_status_waits_for_ack``, ``link_resync_void_data`` and
       ``reset_tx`` pass with the core waiting for ``RESYNC_ACK``, and the
       testbench's check fails on a copy that does not wait. The B
       scenarios apply the same check.
     - closed
   * - R14
     - In B an sdram reset or PLL loss longer than the 64 ms refresh period
       decays every suspended window, yet only a torn save fails its
       stream. A raw stream then resumes on decayed data and reports success.
     - high
     - On any sdram reset, PLL loss or missed refresh every stream whose
       context is in SDRAM is failed.
     - ``swap_sdram_reset_fails_suspended`` holds the sdram domain in reset
       past the SDRAM model's decay time with S suspended, and again during
       T's restore, ``b_sdram_reset_saving`` during a save, and the context
       manager's unit test a missed refresh. A loss of the PLL's lock is not
       simulated, though it acts through the same sdram reset.
     - closed
   * - R15
     - An rx reset clears the crossing FIFO after a descriptor's frame was
       acknowledged, so the job is never opened. Or the job is opened, the
       acknowledge is lost, and the replay runs it twice.
     - high
     - The expected inbound sequence number lives in the core and advances
       only when the core takes the frame.
     - the link protocol model with an rx reset passes, and ``reset_rx``
       passes.
     - closed
   * - R16
     - After power-up each end waits for the other's request to train, and
       a tx reset alone leaves the ASIC unaligned.
     - high
     - Each end sends the training pattern unprompted until its receiver
       locks, then the locked pattern. Frames start when both are locked.
     - both links train unprompted in the top-level testbench with skew
       and jitter on every lane, and ``reset_tx`` passes.
     - closed
   * - R17
     - With 32 bytes in flight, distances 32 to 39 read RAM that is not yet
       written, at full rate only.
     - medium
     - Every distance below 40 is served from a 40-byte register.
     - the copier unit test runs distances 31 to 40 back to back at full
       rate with its assertion in place.
     - closed
   * - R18
     - With one 10-bit root entry a cycle, a header of 316 code lengths
       without repeats, mostly 1-bit code length codes, has its last bit in
       by cycle 7 and its tables ready at about cycle 1,660, past the
       1,500-cycle limit counted from the header's last bit.
     - high
     - A 9-bit literal/length root at one entry a cycle: 512 fill cycles,
       822 at most, so that header is ready at about cycle 1,150.
     - the model and the RTL build in 822 cycles at most, the builder
       testbench checks every build against the formula, and the model
       gives 3.329 bytes a cycle over the corpus.
     - closed
   * - R19
     - Storage streams flushed every 8 KB build tables every 8 KB and drop
       below 2 bytes a cycle with the 1,024-cycle fill (text 1.87).
     - high
     - The 9-bit root of R18. Flushed streams join the corpus.
     - four flushed streams in the full corpus, 2.03 to 2.13 bytes a cycle
       in the model with the 9-bit root.
     - closed
   * - R20
     - A fixed block after a dynamic one rebuilds the fixed code although the
       idle table set still holds it. Alternating 8 KB dynamic and empty
       fixed blocks run at 1.69 bytes a cycle.
     - medium
     - A fixed-code flag for each table set, and a fixed block switches to
       the set that holds it.
     - the builder testbench reads the fixed code from the idle set, and the
       decode core test builds nothing for the second fixed block of a fixed,
       dynamic, fixed stream.
     - closed
   * - R21
     - In B a pre-build that starts while the decoder's own header or build
       runs is dropped by the idle builder, and the header overwrites the
       lengths the pre-build reads.
     - medium
     - A pre-build starts only while the engine is stalled for its restore,
       and the builder asserts that a build request finds it idle.
     - the builder's assertion is in place and stays silent in every restore
       of the B scenarios, 256 of them in ``b_streams_256``.
     - closed
   * - D1
     - The root, distance and long tables of two sets sit on different EBR
       outputs, so each count passes a select of up to six sources before
       the 32-way select. The loop then comes to about 10.5 ns, and a window
       whose refill merge is a level of its own reaches the select after
       the count.
     - high
     - Both sets share each table's EBRs with the set as a registered
       address bit. Each table drives its own select from its own pins and
       the three results join in the last multiplexer level under the
       registered choice. The window is aligned and registered a cycle
       ahead.
     - the loop probe on this structure out of context on four seeds, and
       the decode core's routed worst path.
     - open
   * - D2
     - A job cut between a length entry and its distance entry leaves the
       pending length and the next table only in the registered entry, so
       a resumed stream reads the root table at distance-code bits.
     - high
     - The pending length and the table of the next lookup are stream state
       that the next job resumes from, and fields of the state record.
     - decode core unit test cutting a job inside the distance code and
       inside its extra bits (A). In B ``b_distance_cut`` cuts two unpaired
       matches inside the distance code and two inside its extra bits, and
       each resumes with its pending distance on another engine, byte for
       byte.
     - B closed, A open
   * - D3
     - In the one-lookup-every-two-cycles mode the table outputs still show
       the last entry in the idle cycle, so the select adds its count again
       and the next read starts too far, or in the wrong table after a
       length.
     - medium
     - The idle cycle masks the selects and forms the address from
       registers, and its output never enters the registered entry.
     - decode core unit test ending a job's input inside runs of literals,
       lengths and paired entries, against the model.
     - open
   * - D4
     - The last 7 valid bits hold 'a' (010) and four bits of 'b' (110010).
       The missing index bits read as zero, so the lookup returns 'a' and
       'c' with 9 bits. A beat lands before the fit test, which passes
       against the new count, and 'c' is committed in place of 'b'.
     - high
     - Each lookup carries the bit count of the window that selected its
       address, and the fit test uses that count only.
     - decode core unit test with input beats at every cycle offset after
       a starved lookup, and the top-level job-cut scenarios.
     - open
