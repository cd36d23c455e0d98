Context manager
===============

Commit: a724b74 for the scenarios, unit tests, planted faults and stage
time, 0bde768 (the same RTL) for the area

Variant B now keeps its streams in SDRAM. The context manager holds the
stream table, the context queue and the path to the shell's context FIFOs,
the dispatcher binds an idle engine's stream away through it, and each
engine has a context port that saves and restores its framing, copier and
decode core state. The decode core's part of the port sits on the rebuilt
core, taken in from its own branch at a4d4dbe.

Commands::

    make -C tests/top BUILD=$PWD/build/top ci           # A's set, then B's ten scenarios
    make -C tests/top BUILD=$PWD/build/top full-b       # 256 streams, outside CI
    make -C tests/top BUILD=$PWD/build/top planted-b    # seven planted faults, outside CI
    make -C tests/unit BUILD=$PWD/build/unit context_mgr planted-context_mgr

Top-level scenarios
-------------------

Each scenario checks every job's output byte for byte and its status against
the reference model, and exactly one status a job, as A's do. The bench reads
saves, restores and the block state of every restore through probes in
``tb_top``.

.. list-table:: Variant B at a724b74, seed 1
   :header-rows: 1
   :widths: 30 50 20

   * - Scenario
     - What it shows
     - Result
   * - ``b_smoke``
     - three streams on three engines, no save, ``CTX_LOSSES`` zero after
       power-up
     - pass
   * - ``b_swaps``
     - 16 streams (the storage group, four crafted streams with fixed and
       stored blocks, and one with bytes after its trailer) in 59 jobs, one
       job of each stream in turn
     - pass: 21 saves, 21 restores, 15 streams resumed on another engine,
       every engine saves and restores
   * - ``swap_r1_order``
     - finding R1's order
     - pass: S:J2 on E0 after S:J1, T:L1 on E1 after U's save
   * - ``swap_restore_waits_for_save``
     - S:J2 sent while S's 23,206-byte window is saved
     - pass: save 52.1 us, restore started 12.2 us after it, 52.3 us
   * - ``swap_queue_in_arrival_order``
     - a save of T and a restore of S queued on E0
     - pass: T's save completes before S's restore starts
   * - ``b_header_cut``
     - cuts at bytes 1, 4 and 62 of a raw stream: in the counts, the code
       length code lengths and the code length symbols
     - pass: restores into all three states, on engines 0, 1, 2, 1
   * - ``b_distance_cut``
     - cuts at bytes 75 and 209 inside distance codes and 157 and 260 inside
       their extra bits, all of unpaired matches
     - pass: four restores into a pending distance, on engines 0, 1, 2, 0, 1
   * - ``swap_sdram_reset_fails_suspended``
     - an sdram reset held 600 us with rows decaying after 500 us and S
       suspended, then one during T's restore
     - pass: S:J2 ``STREAM_FAILED``, T:J2 ``RESET_ERROR``, both new streams
       ``OK``
   * - ``b_sdram_reset_saving``
     - an sdram reset in the middle of S's save
     - pass: S:J2 ``STREAM_FAILED``, the engine's fresh stream ``OK``
   * - ``b_core_reset_restore``
     - a core reset in the middle of a restore, then S without ``start``, a
       new stream and a swap
     - pass: ``STREAM_FAILED``, then a save and a restore that work
   * - ``b_streams_256`` (``full-b``)
     - every stream number, two jobs each, all first jobs before any second
     - pass: 256 saves, 256 restores, 163 resumed on another engine, 512
       statuses, 4,191,012 bytes, 20.2 ms simulated in 176 s

A's 27 CI scenarios pass on the same commit. ``make unit`` passes 16 of 17,
with the decode core testbench's known miss from its own branch, and the
dispatcher's testbench inside it passes 13 of 13 in both variants, its echo
engines swapping through a context port of their own.

Unit testbench
--------------

``tests/unit/context_mgr`` drives the context manager alone, with engine
models that save and restore numbered contexts and an SDRAM side with FIFO
resets and lost-contents pulses. It checks every binding answer, the order of
the engines' saves and restores, the data of every restore and the table
against the rules when the engines are quiet.

* Five tests pass on seeds 1 to 10, 16,707 checks on seed 1: the queue
  order of a save and a restore on one engine, the answers (drain, wait, a
  failed stream dropped without a save, restart), an sdram reset and a
  missed refresh with a restore running and streams suspended, and 400
  random bindings.
* ``--plant`` flips one window bit on the SDRAM side, and four tests fail.
* On copies of the RTL at 9730a61, a sweep that keeps suspended streams
  after a loss failed the two loss tests, and a binding that saves a stream
  its engine has failed failed the answers test.

Planted faults
--------------

``make -C tests/top planted-b`` builds a copy of the RTL for each fault and
expects its scenario to fail.

.. list-table:: Planted faults at a724b74
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - What it breaks
     - Caught by
   * - ``keeps_suspended``
     - a loss leaves suspended streams suspended
     - ``swap_sdram_reset_fails_suspended``, 12 failures: S:J2 restored from
       decayed rows
   * - ``r1_binding``
     - a job of a stream that an engine holds is bound as if the stream
       were unbound
     - ``swap_r1_order``, the context manager's assertion
   * - ``pending_distance_lost``
     - a restore forgets that the next lookup reads the distance table
     - ``b_distance_cut``, 5 failures
   * - ``header_restarts``
     - a restore among the code length symbols counts from zero
     - ``b_header_cut``
   * - ``slice_kept``
     - a restore keeps bytes that an ended stream left in framing's input
       slice
     - ``b_swaps``, 2 failures
   * - ``poison_uncleared``
     - a poison leaves the units as the dropped restore left them
     - ``swap_sdram_reset_fails_suspended``: T:J2's output is not a prefix
   * - ``end_mark_kept``
     - a restore keeps framing's end mark of the engine's last job
     - ``b_swaps``: the released core saw its input end 143 times before
       its job

The last four are faults we had while building the unit. An ended stream's
bytes after its trailer stayed in framing's input slice and went into the
next restored stream (``DIST_TOO_FAR`` in ``b_swaps``). The fifteen-stream
``b_swaps`` of f7b7892 had no stream with bytes after its trailer and
missed this plant, so ``trailing_bytes`` joined it. A poison cleared the
units a cycle after letting them go, and a core waiting to resume decoded
from half-built tables. On the rebuilt core, a restored core saw the end
mark of its engine's last job, which belonged to another stream, took its
residue for the stream's last bits and decoded a literal from a code that
was still incomplete (``BAD_DATA_CHECK`` in ``b_swaps``). A restore now
clears the mark. The wrong literal needs the dispatcher to take the job
some cycles after the restore, so ``b_swaps`` caught the plant only on some
runs. Every B scenario now counts the cycles in which a released core sees
its input end between a restore and its stream's next job, and fails on
any.

Restores had also lost the fixed code that a table set held, which cost a
later fixed block a build of 824 cycles. The record now carries that mark
and the restore builds the fixed code first. A first plant for the poison,
which only took the hold off for the poison's own cycle, was not caught,
and it changes nothing, since the context port is busy in that cycle
anyway.

One fault was found by reading rather than by a scenario. The merged
``cdc_fifo`` closes the command FIFO at three entries, while the manager
took a command FIFO that is not ready for one in reset. A save's window
command, the next record's command and its window command could reach
three, and the transfer would have been dropped as lost. The window's
command now waits until the record's beats have moved, so at most two are
queued. No scenario was seen to fail from it.

Area
----

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and packed
with ``nextpnr-ecp5 --out-of-context --pack-only``. LUT cells are nextpnr's
``TRELLIS_COMB`` count.

.. list-table:: Out of context at 0bde768
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - LUT cells
     - Flip-flops
     - EBRs
     - LUT RAMs
   * - ``context_mgr`` with its path, queue and slices
     - 1,019
     - 716
     - 1
     - 3
   * - ``engine_context`` alone, each of 3
     - 1,348
     - 790
     - 0
     - 0
   * - engine, context port off
     - 15,214
     - 5,405
     - 30
     - 85
   * - engine, context port on
     - 18,303
     - 6,147
     - 30
     - 101

The context path thus takes 1,019 + 3 x 3,089 = 10,286 LUT cells and one
EBR, against the estimate's 4,500 LUTs and 8 EBRs. The engine's 3,089 are
``engine_context`` (its beat select of the record and its run packing) and
the load multiplexers that it adds to the decode core, framing and the
builder's inputs, with the copier's byte rotation for the window.

The stream table fills one EBR, and the record lives in the units' own
registers, so the context manager needs no other EBR.

The whole design was synthesized with ``make build/synth/hi_top_b.json``
(and ``_a``) and packed with ``nextpnr-ecp5 --pack-only`` as ``make pack``
does. B without the context path is the same commit with ``CONTEXT`` tied
to zero in ``hi_core``.

.. list-table:: Packed, whole design at 0bde768
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Design
     - LUT cells
     - Flip-flops
     - EBRs
     - LUT RAMs
   * - B
     - 75,089 (89%)
     - 30,597
     - 105
     - 856
   * - B without the context path
     - 64,292 (76%)
     - 27,299
     - 102
     - 764
   * - A
     - 80,976 (96%)
     - 33,468
     - 132
     - 854

::

  Info:               DP16KD:     105/    208    50%
  Info:           TRELLIS_FF:   30597/  83640    36%
  Info:         TRELLIS_COMB:   75089/  83640    89%
  Info:         TRELLIS_RAMW:     856/  10455     8%

The context path adds 10,797 LUT cells, 3,298 flip-flops and 3 EBRs to B:
the stream table's EBR and the two of the shell's context read FIFO, which
synthesis removes while the context ports are idle. A has no context path.
Its growth over the 69,334 LUT cells that ``runs/area-a.rst`` records at
e2033f0 comes with the rebuilt decode core: at 9730a61 an engine with the
port off packed to 15,142 LUT cells out of context, against 15,133 for the
rebuilt core's own branch. B synthesized in 1,026 s, B without the context
path in 861 s and A in 1,165 s, all three side by side on a loaded
machine.

Top-level stage time
--------------------

We ran the top-level stage from a fresh export of each commit with
``time scripts/test_stages.sh top-sim``, one after the other on the same
loaded machine. The stage builds the model and the corpus, then A's bench,
then B's, and runs each set with two jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Commit
     - Stage
     - A's set
     - B's set
   * - 59ca1b1, before the context manager
     - 2 min 44 s
     - 79.9 s, 27 of 27
     - none
   * - a724b74
     - 4 min 45 s
     - 81.0 s, 27 of 27
     - 31.4 s, 10 of 10

The two minutes are B's bench build and its ten scenarios. The stage runs
in CI's foreground beside synthesis, whose longest part (A) took 19 min
here, so the added time shortens the slack rather than the run while the
foreground stays below it. ``make unit`` gains the context manager's unit
test and its planted run, about 10 s.

Not done or not checked
-----------------------

* The context path is more than twice its LUT estimate, and B has not been
  placed and routed with it.
* A loss of the SDRAM PLL's lock is not simulated. It acts through the same
  sdram reset that the scenarios hold.
* A missed refresh is tested in the unit testbench only, not at the top
  level.
* The link loss scenarios run in A only. B ends a lost job through the same
  dispatcher paths, which no B scenario exercises.
* ``b_swaps``, ``b_streams_256`` and the reset scenarios run without the
  cycle bound. In ``b_swaps`` a job can wait for input behind other streams
  and then decode for the model's whole count (``split_blocks`` part 43 at
  f7b7892: 6,908 cycles against a bound of 6,680, 6,308 alone).
* A format error leaves its stream on its engine, failed, until the engine
  is given to another stream or the stream restarts, where rule S7 of the
  swap model empties the engine at once. A later job of that stream ends
  with ``STREAM_FAILED`` from the engine instead of engine 255.
* A binding of a stream that is being saved is tried again after 256 cycles
  or when a save completes, so a waiting stream can wait up to 2.8 us longer
  than needed.
* The decode core's unit testbench keeps its known miss (4 of 1,954 runs
  with a token one cycle ahead of the model). It does not involve the
  context port.
