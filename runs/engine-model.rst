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
