Engine model against zlib
=========================

Commit: e098947

The C++ engine model (``model/``) decodes through table sets built in the
specification's entry formats and counts cycles by the rules of the
specification's Engine timing section. We ran it over the full corpus against
zlib 1.3.1, each stream as one job and again cut into three jobs at seeded
random points, and against the verdicts of the corpus manifest.

.. code-block:: sh

   python3 tests/cases/gen_corpus.py --out build/corpus --set full
   make -C model all check planted

The corpus is the full set with digest
``dabc9ae696747823bddacfb2bd1b177d0a1da409d0ad14397f44faf280af9eaf``,
223 streams of which 180 end OK. ``make check`` also compares 40 mutants of
every stream under 64 KB (bit flips in the first 80 bytes or anywhere, or a
cut) with zlib. The check and the planted run take 18 s on one core.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result
   * - streams against zlib and the manifest, whole and in 3 jobs
     - 223 of 223 pass
   * - mutants against zlib, whole and in 3 jobs
     - 6,320, none mismatched
   * - bytes a cycle, streams ending OK, builds included
     - 3.459 (storage 3.513, crafted 2.014)
   * - mean of the streams' own rates
     - 3.722
   * - table-ready latency, 1,012 dynamic blocks
     - 822 cycles at most (``dynamic_far``, ``worst_table``), limit 1,500
   * - planted fault in a copy of the model
     - 179 of 223 streams fail, ``make planted`` passes

From the report::

   storage            162 streams     45656064 bytes     12997635 cycles  3.513
   corpus             180 streams     46627147 bytes     13479755 cycles  3.459
   table-ready latency: 1012 dynamic blocks, maximum 822 cycles (dynamic_far), limit 1500
   average 3.459 bytes a cycle, floor 2.0: met
   225 passed, 0 failed

The slowest streams that end OK are small. A 4 KB binary table runs at 1.28
bytes a cycle and a 6 KB text at level 1 at 1.90, because one table build of
about 810 cycles costs as much as their decoding. ``many_dynamic_blocks``
runs at 0.22 with 241 blocks in 48 KB of output. Stored and incompressible
streams run at 7.9 to 8.0.

Split runs disagreed
--------------------

With 40 jobs a stream, five mutants gave a different output in the split run
than in the single run. A LIT entry looked up at a job boundary saw zeros past
the end of the job's input and packed fewer literals than the full index
would have, so the two runs parted at different bit positions and met the
stream's cut end differently. We now hold a LIT entry until the window holds
the whole index, unless the input of the stream's last job has ended. Other
entries need only their own ``total`` bits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--mutants 200 --seed 7``
     - before
     - after
   * - 3 jobs
     - 0 of 31,600 mismatched
     - 0 of 31,600
   * - 40 jobs
     - 5 of 31,600 mismatched
     - 0 of 31,600

A stream that ends inside a LIT entry now reports ``TRUNCATED`` without that
entry's literals, while zlib still writes the ones whose codes fit. The check
accepts such an output when it is a prefix of zlib's that is at most two
bytes short. That happened for 48 of the 6,320 mutants and for none of the
corpus streams.

Planted fault and failing checks
--------------------------------

``make planted`` copies the sources, moves the length base of code 265 from
11 to 12 and expects the check to fail on its comparisons alone, with the
rate floor off. It did (44 passed, 179 failed, and 18 passed, 52 failed on
the CI set). The rate floor was seen to fail with ``--no-pair
--max-literals 1 --shift-limit 7`` (1.848 bytes a cycle, exit 1), the
table-ready limit with ``--index-bits 12`` (2,358 cycles), and a missing or
headerless manifest ends the run with exit 2.

Timing rules as modelled
------------------------

The specification leaves some points open, and the model reads them as
follows. The RTL must do the same for the cycle check of the top-level
testbench to hold.

* Byte ``i`` of a job is in the engine at cycle ``floor(i / 8)``. Bytes left
  over from the previous job are there at cycle 0. Wrapper header bytes cost
  no decoder cycle beyond their arrival.
* The block header cycle takes BFINAL and BTYPE and, for a dynamic block,
  HLIT, HDIST and HCLEN (17 bits). A repeat symbol of the code lengths is one
  cycle with its extra bits.
* The build starts in the cycle after the last code length symbol, and the
  first lookup follows the last build cycle, so the table-ready latency is
  the build formula itself.
* A fixed block builds the fixed code with the same formula (288 and 32
  codes, 824 cycles), unless the table set in use already holds it.
* ``PAIR`` and ``DIST`` totals include the distance extra bits. With a
  16-way shifter any entry over 15 bits costs one more cycle.
* A token is pushed only when the FIFO holds fewer than 16 at the start of
  the cycle, and the copier takes it no earlier than the next cycle. One
  token a ``LIT`` entry, one ``LITS`` token of up to 8 bytes a stored cycle.
* ``END`` is pushed in the cycle of the final ``EOB``, or in the cycle after
  the last data of a final stored block. The trailer is checked in the cycle
  after ``END`` leaves the copier.
* A job's cycles end when its last output byte has left the copier and its
  whole input has been taken in at 8 bytes a cycle, so discarded input after
  an error or after the trailer counts.
* ``bytes_in`` counts the job's bytes up to the last one holding a consumed
  bit: the whole job while the stream goes on, up to the trailer's end at
  the stream's end, and up to the failing field after an error.

CI set
------

The CI set of the corpus (70 streams) passes every comparison, but its
average is 1.225 bytes a cycle. Its storage streams are 4 to 48 KB, where one
table build weighs as much as the decoding, and its crafted streams include
the 241-block case. The floor of 2.0 is a figure of the full corpus, so the
CI run passes ``--rate-floor 0``, which prints the average and applies no
floor.

Not checked
-----------

``OUTPUT_LIMIT`` has no zlib counterpart and no corpus case, and was tried
only by hand. The cycle counts have not yet been compared with the RTL, and
the build formula is taken from the specification, not derived from a
builder design.

Nine-bit root
-------------

Commit: f153bef

To fit variant A the builder fills one literal/length root entry a cycle.
With the 10-bit root that made the build 1,336 cycles at most and the
rate 3.334 bytes a cycle, and the review of the change (R18 to R20) showed
the 1,500-cycle limit missed when counted from the header's last bit. The
model now uses a 9-bit literal/length root by default, keeps the fixed code
in either table set, and checks the long-table regions of the worst code
sets (340 literal/length entries from 0 and 80 distance entries from 432).
Over the full corpus of 227 streams (``make model-check-full``)::

  storage            166 streams     47753216 bytes     14496821 cycles  3.294
  corpus             184 streams     48724299 bytes     14985578 cycles  3.251
  table-ready latency: 1260 dynamic blocks, maximum 822 cycles (dynamic_far), limit 1500
  long table: corpus uses up to 280 lit/len and 64 distance entries, bounds 340 from 0 and 80 from 432 of 512: disjoint
  average 3.251 bytes a cycle, floor 2.0: met
  230 passed, 0 failed

The four flushed streams give 2.03 to 2.13 bytes a cycle, and 6,320
mutants still match zlib.

Rebuilt decode loop
-------------------

Commit: 4a1078d

The model now counts cycles by the Engine timing rules written for the
rebuilt decode loop. The window runs a cycle behind the intake, a lookup is
fast only while the window of the cycle that selected it holds 71 bits, a
slow lookup is tested a cycle after its read and read again once it would
fit, a ``SUB`` takes a cycle to form the long-code address, and a block's
first lookup is read a cycle later than before. Where the rules left a
choice, the model's reading is written into the specification's Engine
timing section. We ran the full corpus on the model before the change
(51e12d0) and after it, with the same commands::

   make corpus-full
   build/model/model_check build/corpus/manifest.tsv --mutants 40 \
     --latency-out build/model/table_ready.tsv

Outputs, check values and verdicts are unchanged for every stream, whole and
in three jobs, and for all 6,320 mutants. From the report after the change::

  crafted             18 streams       971083 bytes       497061 cycles  1.954
  storage            166 streams     47753216 bytes     14805212 cycles  3.225
  corpus             184 streams     48724299 bytes     15302273 cycles  3.184
  mean of the streams' own rates 3.574
  table-ready latency from the header's last bit: 1260 dynamic blocks, maximum 1104 cycles (split_blocks), limit 1500; builds up to 822 cycles
  cycle rules: 13094 runs replayed, 61705331 reads (54037 slow, 4939 failed fits, 0 of them long, 3011722 held for token room) and 57287090 tokens, 0 runs with faults
  average 3.184 bytes a cycle, floor 2.0: met
  230 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Full corpus, streams ending OK
     - before (51e12d0)
     - after (4a1078d)
   * - bytes a cycle, total bytes over total cycles
     - 3.251
     - 3.184
   * - storage, crafted
     - 3.294, 1.987
     - 3.225, 1.954
   * - mean of the streams' own rates
     - 3.607
     - 3.574
   * - ``text_320k_l6_zlib_full8k``
     - 2.027
     - 2.002
   * - ``csv_640k_l6_raw_full8k``
     - 2.116
     - 2.107
   * - ``mixed_768k_l6_gzip_full8k``
     - 2.042
     - 1.993
   * - ``text_320k_l6_raw_partial8k``
     - 2.696
     - 2.680
   * - table-ready latency, 1,260 dynamic blocks
     - 822 (build alone)
     - 1,104 from the header's last bit
   * - CI set (70 streams), bytes a cycle
     - 1.211
     - 1.201
   * - full check, one core
     - 4 s
     - 46 s

The flushed streams' worst table-ready latencies are 935, 936, 1,098 and 937
cycles in the order of the table. The latency is now measured from the later
of the cycle that takes the header's last bit and the block's header cycle,
so it includes the decoding of the header. The old figure was the build
alone, which is still 822 cycles at most.

Almost all of the loss is the ``SUB`` address cycle. With that one constant
set back to 0 in a copy of the model the corpus gives 3.251 bytes a cycle
again. Setting back the block-start cycle saves 1,277 cycles over the corpus
and the window's cycle of delay 184. Slow lookups are 0.09% of the reads,
because the intake runs far ahead of the decoder except at a job's start
and a stream's end. Streams with many long codes lose the most, up to 6.7%
for ``mixed_768k`` at level 1.

Cycle rules checked
-------------------

``inflate_model --trace FILE`` writes every read and token of a run, with an
optional ``--trace-job N``. ``model_check`` feeds the same records of every
run, whole, split and mutant, to a checker (``model/trace_check.cpp``) that
replays them against the rules with the figures typed in from the
specification, not taken from ``engine_timing.h``. It checks each read's
window, fast flag, commit, table and the cycle it must fall in, each token's
push and the copier's take, and each block's build and first read.

On its first run the checker failed 12 runs of the CI set. After a ``LEN``
met a FIFO of 15 tokens, the model held the distance lookup until the oldest
token left, although the rule lets it read in the next cycle, once the
``LEN`` no longer counts. The figures above are from the fixed model, whose
corpus total changed by 46 cycles.

A planted constant in a copy of the model makes the check fail on the CI set
for each constant we tried (exit 1 each time).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Planted in ``engine_timing.h``
     - CI set, checks failed of 71
   * - block-start cycle 0 (``make planted``)
     - 58
   * - fast window of one entry and the index
     - 58
   * - token FIFO of 15
     - 10
   * - window without its cycle of delay
     - 58
   * - ``SUB`` address cycle 0
     - 50
   * - fit test two cycles
     - 58
   * - block header two cycles
     - 14

A fast threshold of 9 bits also trips the model's own check that a fast
lookup lies within its window. The rate floor still fails on an engine
without ``PAIR`` entries, with one literal an entry and an 8-way shifter
(1.780 bytes a cycle, exit 1), and the table-ready limit with a 12-bit
literal/length root (4,688 cycles on the CI set).

Not checked
-----------

No long entry failed its fit test in any run, whole, in 3 or in 40 jobs.
The long entry's select window is two cycles after the ``SUB``'s, which
adds 16 bytes while the job has input, so the rule is never reached at 8
bytes a cycle. The trace has not yet been compared with the RTL, which is
being rebuilt to these rules. The checker follows the rules as the model
reads them, so it cannot catch a misreading that both share.
