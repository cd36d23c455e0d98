Engine unit testbenches
=======================

Commit: c5daddd (testbenches), run on the unit sources of the working tree of that time

We wrote Verilator testbenches for the decode core, the table builder and
the history copier from the specification's Engine section, and ran them
against the RTL as it stood at each run. Each testbench is a C++ harness
that checks itself and ends with a line ``N passed, M failed``. Expected
bytes and verdicts come from zlib 1.3.1 on the Deflate data of each stream.
Expected table entries are derived in the harness from the code lengths by
RFC 1951 section 3.2.2 and the specification's entry formats, so neither
the RTL nor the model is used as its own reference.

.. code-block:: sh

   make corpus
   make -C tests/unit BUILD=$PWD/build           # unit tests, planted faults, other folders
   make corpus-full
   make -C tests/unit full                        # the three testbenches on the full corpus

Logs and exit codes land in ``build/unit/results``, one file a folder.

What each testbench checks
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Testbench
     - Checks
   * - ``decode_core``
     - every corpus stream with its wrapper stripped, against zlib: output
       rebuilt from the tokens, bytes consumed (taken minus
       ``leftover_bytes``), verdicts 1 to 10 on ``error_code``, 11 in the
       harness copier, truncated streams ending starved. The OK streams again
       with random input stalls and token back-pressure, with beats of 1 to 7
       bytes and 40 gaps at random bytes, and with every byte of every
       dynamic header sent alone behind a gap. Streams back to back with only
       ``stream_start`` between them, a quarter of them cut by ``flush``
       first. R2 on ``fixed_far`` and ``dynamic_far`` (the latter through a
       15-bit distance code with 13 extra bits). R4 on ``worst_table`` and on
       every dynamic block, ``block_start`` to ``table_ready`` at or below
       1,500 cycles and equal to the build formula. Directed streams for the
       timing rules: literal-only fixed blocks, fixed-code reuse, stored
       blocks of 1 to 65,535 bytes. The trailer port on zlib and gzip
       streams.
   * - ``table_builder``
     - the fixed code, a small dynamic code, a worst set built in the
       harness (256 literals of 15 bits, 20 distance codes over 9 bits), a
       single one-bit code, an empty distance set and every distinct dynamic
       set of the corpus. Every root entry and every long entry is read
       through the builder's own lookup ports and compared field by field
       for its kind. The long table must hold lit/len sub-tables from 0 and
       distance sub-tables after them without overlap. Each set is read
       again while the next one builds. Rejected sets, and an abort in
       mid-build.
   * - ``history_copier``
     - R9 and R17: every distance from 1 to 40 at length 258, six
       back-to-back 258-byte matches at each distance from 31 to 40 with the
       token input never stalled, a literal followed by distance-1 runs.
       Distance 32,768 after a full and a wrapped window. ``DIST_TOO_FAR``
       at the first distance past the data and at 32,769. ``ceil(L/8)``
       cycles a match and one a ``LITS`` token, measured between token
       transfers. Random tokens under output back-pressure, and a flush in
       mid-stream followed by a new stream. The tokens of
       every corpus stream that ends OK, as a plain decoder in the harness
       finds them, under stalls on both sides. The copier's own stale-read
       assertions are compiled in (``--assert``) and counted.

Results
-------

The final run used the CI corpus (70 streams) and the RTL of
``rtl/engine`` as modified at 15:57 (``history_copier.sv`` at 16:08). The
whole unit makefile, with the other folders, took 3 minutes on two cores.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Run
     - Passed
     - Failed
     - Note
   * - ``decode_core``
     - 232
     - 1
     - end-of-input stall, below
   * - ``table_builder``
     - 286
     - 0
     - 855,150 entry comparisons
   * - ``history_copier``
     - 102
     - 0
     -
   * - ``decode_core``, full corpus
     - 922
     - 1
     - same failure, 1,020 dynamic blocks
   * - ``table_builder``, full corpus
     - 519
     - 0
     - 510 distinct dynamic sets
   * - ``history_copier``, full corpus
     - 255
     - 0
     -

From the reports::

   table-ready latency: 319 dynamic blocks, maximum 822 cycles (dynamic_far), limit 1500
   table-ready latency minus build formula, offset:blocks +0:319
   PASS R4 worst code set table-ready latency (worst_table): 822 cycles
   PASS timing stored block of 65535 bytes, 8 bytes a cycle: 8192 tokens in 8192 cycles
   PASS R17 six 258-byte matches at distance 37, no input stall: 198 cycles for the matches
   entries checked by kind: DIST 279933 EOB 17293 ERR 6736 LEN 8186 LIT1 94584 LIT2 22062 LIT3 3460 PAIR 422539 SUB 357

Failures and their causes
-------------------------

The RTL changed four times while we worked, and the decode core's timing
failures moved with it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - RTL of 14:49
     - RTL of 15:23
     - RTL of 15:41 to 15:57
   * - 1,000 fixed-code literals, followed by input
     - 1,099 cycles
     - 1,099 cycles
     - 1,000 cycles
   * - the same at the end of the input
     - not measured
     - not measured
     - 1,001 cycles
   * - ``block_start`` to ``table_ready``, worst set
     - 823 (formula + 1)
     - 822
     - 822
   * - reused fixed code, pulse distance
     - 0
     - 1
     - 1

With the RTL of 14:49 and 15:23 a lookup stalled one cycle each time the
byte buffer drained to 4 bytes at a bit offset above 1. Input was offered
every cycle, but ``in_ready`` rose only at 4 bytes and the single-cycle
path needed 31 buffered bits, so one cycle in nine was lost on 8-bit
literals. From 15:41 the RTL lowers that need per phase (23 bits for a
lit/len lookup), and the steady case runs at one literal a cycle.

The remaining failure is the last literal of a stream. With fewer than 23
bits left in the window the decode core takes the slow path, which spends a
cycle checking that the entry's own bits are present, although the window
already holds them. The specification's Engine timing lets a lookup stall
only while the window holds fewer bits than it consumes, so this is one
cycle too many for every lookup made with less than 23 bits buffered. In a
stream that ends this costs a cycle or two, but it also applies whenever
the input runs dry in mid-job. We leave the check strict. Either the slow
path commits in the cycle its fit is known, or the specification states
the extra cycle and the model counts it.

The cached fixed code gives ``table_ready`` one cycle after
``block_start`` because both come from registered ``fixed_hit``. No build
runs, so the check accepts a distance of one and we list it only as an
observation. For a dynamic set ``block_start`` marks the header's last bit
and ``table_ready`` the first lookup, and their distance equals the build
formula exactly.

Planted faults
--------------

``make planted`` runs each testbench with ``--plant`` and passes only on
exit status 1 with a closing line that counts failures.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Testbench
     - Fault
     - Result
   * - ``decode_core``
     - expected byte 100 of ``text_6k_l1_raw`` flipped
     - 6 failed: the 5 runs of that stream (tokens, stalls, gaps, header
       gaps, back to back) and the timing failure above
   * - ``table_builder``
     - expected length base of symbol 265 moved from 11 to 12
     - 124 of 286 failed, each on its first ``LEN`` or ``PAIR`` entry of
       that symbol
   * - ``history_copier``
     - expected output byte 64 flipped in every test
     - 100 of 102 failed. The two left produce no output.

Developer tests of other folders
--------------------------------

The unit makefile runs these too, each with its own makefile or script
and its products under ``build/unit``. It creates each build folder first,
because the makefiles of ``decode_smoke`` and ``dispatch`` fail without it,
and cuts a run off after ``LIMIT`` seconds (1,200 by default). A run fails
on its exit status or on a log line that reports a failure, because
``link_loop`` exits 0 after printing ``FAIL``. We added that rule after a
run that the exit status alone had passed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Folder
     - Command
     - Result
   * - ``decode_smoke``
     - ``make run``
     - pass, 73 cases
   * - ``engine_smoke``
     - ``run.py``
     - pass, 6 runs (copier, engine with the stub and the real core). A
       run at 15:35 against the script of that time failed. Its engine run
       with the stub core wrote 100 MB of results in 10 minutes, each
       ``OUT`` line repeating the job's whole output so far, and was cut
       off at 900 s.
   * - ``link_loop``
     - ``make run``
     - fail, 4 errors with exit status 0. No CRC error was seen after
       the injected one (``RX_CRC_ERRORS`` 0 and ``TX_REPLAYS`` 0, 1
       expected), so no replay ran. It passed at 15:50. The link frame
       and retain RTL changed at 16:04 and 16:13.
   * - ``sdram_spi``
     - ``make quick``
     - pass. The ``sim`` target with the two retention tests was not run.
   * - ``dispatch``
     - ``make sim``
     - pass, 10 scenarios in each variant

Trained taps in the link loopback
---------------------------------

Commit: 6556b99

The loopback printed each near lane's tap without checking it, and a
receiver that gave every lane the same tap had passed. The testbench now
times every near lane's edges against the forwarded clock at the pins (the
circular mean over some 18,000 edges) and requires the tap that the
``DELAYF`` holds to put the delayed edges within 50 ps, two taps, of half a
bit from the sampling edges. ``RX_LANE_DELAY`` must report that tap. The
check runs at the first lock and after the relock that follows the clock
loss.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Receiver
     - Result
   * - as committed, seeds 1, 3 and 4
     - pass, every lane 1 to 22 ps from the eye centre
   * - every lane on one tap (``make -C tests/unit/link_loop planted``,
       ``tests/plants.py same_tap``), seed 3
     - links up and passes every other check, fails 12 tap checks (six
       lanes at first lock, six after the relock)
   * - the same, seeds 1, 2 and 5
     - the link never comes up (``FAIL: link not up in time``), because a
       lane samples on its edges

From the planted run on seed 3::

  FAIL near lane 0 at first lock: tap 83 samples 799 ps from the eye centre, more than 50
  FAIL near lane 1 at first lock: tap 83 samples -219 ps from the eye centre, more than 50

The planted run takes under a minute with its build and is not in CI.

Not checked
-----------

* Cycle counts per stream against the model. The model counts a job up to
  the copier's last byte, and neither unit alone gives that figure.
* The two cycles of a stored block header, which no port marks.
* The decode core and the copier together. Each is driven alone here, and
  the copier takes its corpus tokens from the harness decoder.
* The trailer port's layout is not in the interface note. We checked it as
  the trailer bytes in order, byte 0 in bits 7:0.

Register bridge at domain resets
================================

Commit: 3f42d1d (testbench, run with the message wording that this record commits), RTL of ``rtl/shell`` at ba6037b

Through SPI the earliest register access lands hundreds of domain cycles
after a reset ends, so we drive ``spi_regs`` directly in
``tests/unit/reg_bridge``. The register port is reached by SPI frames at
6.25 MHz, and each domain port talks to a register block that answers 1 to
4 cycles after its request. The clocks run at 25, 90, 125, 150 and 150 MHz
with phases drawn from the seed. A domain reset is asserted at any instant
and released just after a clock edge of its domain, as its synchronizer
would release it.

.. code-block:: sh

   make -C tests/unit bridge_first_cycle bridge_mid_access
   make -C tests/unit/reg_bridge run PART=all SEEDS="1 2 3"

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Checks, for each of core, sdram, rx and tx
   * - ``first``
     - A read and a write held against a domain in reset: no ``dom_req``,
       acknowledge or busy while the reset is asserted, no request taken,
       the error word ``0xDEAD000n`` with status bit 0 exactly 56 mgmt
       cycles after the access leaves idle, ``BRIDGE_ERROR`` naming the
       domain, and the write dropped. Then the reset released from 80 ns
       before the request rises to 40 ns after it, in half-cycle steps:
       exactly one request, taken three edges after the port first sees
       the request (edge 4 when it was up during the reset), the right
       read data or a write that reads back, and status 0.
   * - ``mid``
     - A reset asserted 40 to 340 ns after the access starts, in steps of
       one domain cycle, held for 1 to 6 domain cycles or for 76 mgmt
       cycles. The outcome depends on where the access was when the reset
       came. Before the domain took the request it is an access to a domain
       in reset. Once the domain has it, the access must end with the
       bridge error and not run again. After the management side has the
       acknowledge, the answer may be kept or turned into the error, but no
       other data may be returned. The next access must then work.

Results
-------

Each part ran with seeds 1 and 2. The first part takes 3 s a seed and the
second 9 s, with a 20 s build.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Run
     - Passed
     - Failed
     - Note
   * - ``first``, current bridge
     - 1,096
     - 0
     -
   * - ``first``, bridge with the request synchronizer not reset
     - 1,022
     - 74
     - every case with the request up as the reset ends
   * - ``mid``, current bridge
     - 2,269
     - 269
     - listed in ``tests/known_misses.tsv``

The broken copy (outside the repository) clocks ``request_sync`` without
the reset, so the request is carried through the synchronizer during the
reset::

   404050300 FAIL core request taken at edge 2 after the reset, seen rising at edge 1, expected edge 4

The second part found two faults in the bridge, in 624 resets over the two
seeds (142 before the domain took the request, 98 with the access in the
domain and 384 after the acknowledge had crossed).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Failure
     - Short reset
     - Long reset
   * - access in the domain answered normally, where the bridge error is due
     - 46
     - 0
   * - request run again once the reset ends
     - 102
     - 0
   * - next read returns a write that was made before the reset
     - 48
     - 0
   * - read answered ``0x00000000`` with status 0
     - 38
     - 35

From the reports::

   3689624961 FAIL rx write reset 106.72 ns after its start, already in the domain: 00000000 status 00, expected the bridge error
   3689624961 FAIL rx write repeated 1 times after the reset
   3702904961 FAIL first access after a reset during an access: rx read 881f1a41 status 00, expected a002000c
   1490656846 FAIL core read reset 171.76 ns after its start, already answered: 00000000 status 00, expected a0000038

The domain reset clears ``request_sync``, ``pending`` and ``acknowledge`` in
``reg_bridge_port``, but the management side keeps ``request`` high until it
sees an acknowledge or its timeout. A reset shorter than the remaining
timeout is therefore followed by the same request again. The domain runs
the access a second time, the management side answers it normally, and a
write lands after the reset that should have cleared it. The same repeat
happens when the acknowledge has already crossed but ``request`` has not yet
fallen. An rx reset after a loss of framing lasts about 16 mgmt cycles, so
the real design meets this case. The interface note ends such an access
with the bridge error.

The reset also clears ``read_data`` while the acknowledge is still in the
management synchronizer. The management side then takes ``port_data`` as
zero and returns it with status 0, whatever the length of the reset.

A fix needs the management side to learn that the domain was reset during
its access, for example a reset flag synchronized to mgmt that ends the
access with the error, and the read data held until the acknowledge has
been taken. The bridge is unchanged here.

At bc7b49c the bridge port keeps the request level and a flag for the access
it has taken outside the domain reset, so it never takes the same access
twice, and its read data is no longer reset. Both parts then pass on seeds 1
and 2, ``first`` with 1,096 checks and ``mid`` with 2,538, and the row left
``tests/known_misses.tsv``.

A model for each domain
-----------------------

Commit: 48f9865

Until then one register block served every domain, each word holding
``0xA00d0000`` plus its offset and answering 1 to 4 cycles after its
request. ``bridge_maps`` now gives each domain the map of the interface
note: its listed words with values that no other domain's word holds,
``LOG_INDEX`` the only writable word, zero and ignored writes elsewhere in
the page. Each domain answers with its own latency: the core in 2 core
cycles (its registered port), the SDRAM domain in 2 cycles or, for
``LOG_WORD``, 8 to 24 cycles of a log fetch, and rx and tx in one cycle.
Each block flags a request for another domain's page, and the run reads
every word of every page once.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run (seeds 1 and 2)
     - Checks
     - Result
   * - ``first``
     - 1,608
     - pass
   * - ``mid``
     - 3,050
     - pass
   * - ``first`` with the rx and tx answers swapped in ``spi_regs``
       (``make -C tests/unit/reg_bridge planted``, seed 1)
     - 77 failed
     - ``FAIL read with the domain running: rx read 00000000 status 00,
       expected 582b7fa6``

We also ran the test of 00433c4 on the same swapped bridge. It fails 77
checks too, because its values already carried the domain number, so it did
catch a swap of answers. What it could not see is a bridge that is right
only for the old model's shape: the core's words above ``0x043C``, a log
fetch that takes longer than four cycles, or a request that reaches the
right port with another domain's page.

Not checked
-----------

* The real register blocks of each domain, which stand behind the ports in
  the top-level testbench. The models here follow their maps and latencies,
  with fixed values in place of the counters.
* SPI clocks below 6.25 MHz, where a read's answer is sampled later.
* A reset of the mgmt domain during an access.

Decode core testbench from the specification
============================================

Commits: a769a0c to the commit of this record. RTL of ``rtl/engine`` at 51e12d0 and at 3a2f2fa (tree 73d7608), model at 51e12d0, 7894bec and 73d7608

We rewrote the decode core testbench in ``tests/unit/decode_core`` from the
specification's Engine section and the review findings D2 to D4 of the
rebuilt decode loop, using only the core's ports. It replaces the
corpus-driven testbench described above. Its inputs are 48 streams that
``tests/cases/gen_decode_core.py`` writes into the build folder from
hand-built code sets and zlib, so that each case has the codes and bit
positions it needs. The expected tokens come from a reference in the harness
(``decode_ref.h``) that decodes each stream lookup by lookup as Decode
tables defines the entries, without building a table. zlib checks the
reference's output and verdict on every stream. Cycles come from the
reference model, which is linked into the testbench.

.. code-block:: sh

   make -C tests/unit decode_core planted-decode_core
   make -C tests/unit BUILD=$PWD/build/other MODEL_DIR=$PWD/build/other/model decode_core

The second line builds against another model, for example one taken from a
branch with ``git archive``. For a stream cut short, the reference of the
bytes given must agree with zlib on the verdict, and zlib's partial output
may be longer by at most the two literals that Engine timing allows. The testbench simulates 17.7 million cycles in
22 to 25 s on one core, and its build takes about 40 s.

Checks
------

Every run is checked as follows.

* Tokens: kinds, literals, lengths, distances and ``END``, one for one with
  the reference. Every literal/length lookup pushes one token, so the
  packing of ``LIT`` entries is checked as well. A stored block's bytes may
  come in tokens of any size.
* Status: ``done`` and ``END`` for a complete stream, ``error_code`` for a
  format error, and ``starved`` without ``done`` once a truncated stream's
  input is all in. ``leftover_bytes`` must equal the bytes taken after the
  byte that holds the last consumed bit, which after an error is the last
  bit of the faulty field or entry.
* Breaks: where the input stops and the harness waits for the decoder to
  drain, as an engine does between jobs, ``starved`` must be high and every
  token whose bits are in must be out. ``LIT``, ``LEN`` and root ``SUB``
  entries also need their whole index.
* Cycles, for the runs that the model can time (input at full rate, and
  job boundaries): each job's cycles within 3% plus 64 cycles a block of the
  model's, from the job's first beat offered to the last byte leaving the
  harness copier. Each token's pop, and its push where the FIFO was empty
  before it, may be 0 to N cycles later than in the model's trace, where N
  counts the uncounted cycles of Engine timing that apply. These are the
  job's first lookup and its retry phase, the stream's start, the
  registered end of the last job, ``END``, and each code length symbol read
  with fewer than 14 bits in. The harness copier takes tokens by the
  model's rule, so pops compare one for one.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Runs and coverage it demands
   * - every stream at full rate
     - all 48 streams, the harness copier taking tokens as the copier does
   * - every entry kind under a full token FIFO
     - the entry-kind streams with ``tok_ready`` low for 60 of 62 cycles,
       300 of 330, at random 85% and 40%. ``LIT`` of 1, 2 and 3, ``LEN``,
       ``PAIR``, ``DIST``, ``EOB``, long ``LIT``, ``LEN`` and ``DIST``,
       ``SUB`` into both long regions and ``ERR`` in both tables must each
       pass. The FIFO must give at least 16 tokens back to back after a hold.
   * - input running dry (D2)
     - seven streams cut at every byte of their data (every fourth past byte
       400), once as a pause inside a job and once as a job boundary with a
       short last beat, ``input_final`` low. Each cut is named by the step
       that waits on it. A literal run, a length alone, a paired entry, a
       distance code, distance extra bits, long codes and an end of block
       must each pass in both ways.
   * - job cut inside a header and mid-block
     - the same on three multi-block streams. Block header fields, code
       length code lengths, code length symbols, stored ``LEN`` and
       ``NLEN``, stored data and a literal run must each pass in both ways.
   * - a beat at every offset after a starved lookup (D4)
     - the 'a','b','c' cut with its next beat 0 to 12 cycles after
       ``starved`` rises and after the last beat, inside a job and between
       jobs, and one cut of every kind with offsets 0 to 10
   * - one lookup every two cycles near the end of the input (D3)
     - four streams of entries of 3 to 9 bits and the entry-kind stream
       under back-pressure, in beats of one and two bytes, and paused at
       each of their last 24 bytes with the next beat 0 to 2 cycles after
       ``starved``
   * - SUB entries back to back
     - long literal, length and distance codes in a row, with a root
       ``SUB`` right after a long entry in both tables
   * - end of block into each header
     - 14 blocks, every change from a fixed or dynamic block into a stored,
       fixed or dynamic one
   * - every bit count
     - ``total`` of 1 to 28 bits, a 32 KB distance in a fixed block (18
       bits) and in a dynamic block (28 bits, a 15-bit code and 13 extra
       bits), lengths of 258 from symbol 285 and from 284 with extra bits 31
   * - every error in zlib's order
     - 27 streams that end with each of the 11 codes the core raises, many
       with a second fault behind the first, at full rate, under
       back-pressure and cut at every seventh byte
   * - TRUNCATED
     - six streams whose last job ends at each byte, so the input ends inside
       every kind of step
   * - zlib streams
     - seven zlib streams at levels 1, 6 and 9 and the fixed, RLE and
       Huffman-only strategies, with input stalls, beats of 1 to 7 bytes and
       back-pressure, and in jobs of 1,499 bytes
   * - table-ready latency (R4), fixed code kept (R20), trailer, streams back
       to back with a flush
     - as in the testbench above. The latency is also measured from the
       cycle that takes the header's last byte, including a header of 316
       code lengths without repeats
   * - job cycles, token cycles
     - the cycle checks above
   * - token cycle comparison on the model's own trace
     - the comparison itself, fed with tokens made from the model's trace

Readings of the specification
-----------------------------

* No entry can consume 29 to 31 bits. The widest is a 15-bit distance code
  with 13 extra bits, so the testbench demands totals 1 to 28.
* A canonical code gives codes of one length in symbol order, so a 6-bit
  'b' of 110010 cannot sit above a 6-bit 'c' of 110000. Our 'b' is
  1100100. The seven bits before the cut are still 'a' (010) and 1100, and
  the two zero bits after them make 'c' (110000), so the lookup reads 'a'
  and 'c' with a ``total`` of 9 where the whole bits give 'a' alone.
* Engine timing says that a match beyond the output pushes no token, and
  also that the core checks the distance a cycle after the token is formed,
  which takes two uncounted cycles. We accept the match itself and at most
  two tokens after it, which the copier's own check keeps out of the output.
* An empty distance set gives ``ERR`` entries that consume one bit, as the
  unused half of a one-code set does.
* The ports show tokens only, so lookup read and commit cycles are checked
  through the tokens they push.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 40

   * - RTL
     - Model
     - Cases passed
     - Failed
   * - 51e12d0 (the core before the rebuild)
     - 51e12d0, no trace
     - 18 of 19
     - token cycles, because this model gives no trace
   * - 51e12d0
     - 7894bec
     - 18 of 20
     - job cycles (8 of 1,954 runs) and token cycles, because this core
       follows the old rules
   * - 3a2f2fa (the rebuilt core, in the tree of 73d7608)
     - the same tree
     - 19 of 20
     - token cycles, below

Against the rebuilt core the token, status, break and coverage cases all
pass, every job's cycles are within the bound, and the tables are ready at
most 1,142 cycles after the header's last bit (``header_latency``, 316 code
lengths without repeats). The run simulates 17.7 million cycles in 60 s, and
the build takes 16 s on four cores.

From the report on the rebuilt core::

   PASS a beat at every cycle offset after a starved lookup (D4): 184 runs, 'a','b','c' cut at byte 45 and 12 other cuts; 'a','c' is rejected (token 12 is LITS 2 61 63, expected LITS 1 61)
   PASS table-ready latency of every dynamic block: ... 50 blocks from the header's last bit, at most 1142 cycles (header_latency), limit 1500
   FAIL token cycles against the model's trace, within the RTL's uncounted cycles: 455 of 1954 runs outside the allowance (0 whole, 455 in jobs, 455 at a job's first token); kinds_dynamic_fixed cut at 80: job 1 token 0 (LITS 2 61 61, output byte 0) popped in cycle 4, model 5, allowed 0 to 3 late
   ... pop lateness:tokens <0:54494 +0:509210 +1:9 +2:33017 >4:0, from -1 to +2

Failures on the rebuilt core
----------------------------

Every stream run whole keeps to the model's token cycles within the
allowance, and no token is more than two cycles late. The failures are all
at the second job of a stream cut in two. Where the input stops inside a
lookup, the model reads that lookup in the new job's cycle 1, as Engine
timing allows at the earliest. Its select window of cycle 0 holds only the
bits left from the first job, so the read fails its fit test in cycle 2 and
the lookup is read again in cycle 3. The core reads it in cycle 2, on the
window of cycle 1 that already holds the first beat, which is the first
cycle in which the lookup fits. Its tokens are then one cycle ahead of the
model's for the rest of the job.

The two rules disagree at a job's first lookup: "read in cycle 1 at the
earliest" and the fail-test-reread sequence put the read in cycle 3, while
"reads its lookup again in the first cycle in which the lookup would fit"
puts it in cycle 2. Either the model skips a read that cannot fit at a job's
start, or the core holds the lookup until its cycle-1 read has been tested.
The check stays strict until Engine timing settles it.

The first run on the rebuilt core also failed three cases through faults of
the harness, which we fixed before the run above:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Cause
     - Fix
   * - token cycles of error streams, up to 29 cycles early
     - after an error the harness raised ``tok_ready`` every cycle, so
       tokens left the FIFO without the copier's pace
     - the harness copier keeps its pace after an error
   * - R4, 1,625 cycles from the header's last bit
     - the latency was counted from the take of the header's last byte,
       and the rebuilt core takes a beat only when its window has room
     - counted from the later of the byte's arrival at 8 bytes a cycle and
       the model's header cycle, as Engine timing defines it
   * - TRUNCATED, five runs ending inside a long code with no end
     - the harness waited for ``starved`` on 64 cycles in a row, and the
       core, retrying a long code from its root, holds ``starved`` high on
       two cycles of every four
     - the run ends as the engine ends a job, drained on two cycles in a
       row, and fails if a token, an error or ``done`` follows within 64
       cycles

While it waits at the end of a truncated stream inside a long code, the
rebuilt core holds ``starved`` high for at most two cycles in a row (85 of
the 1,095 TRUNCATED runs). The engine's drain rule needs exactly two, so
the job ends, with no margin.

Planted faults
--------------

Each fault spoils one expectation in the harness (``--plant KIND``), and
each was caught on the rebuilt core. ``make planted`` runs the first.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Kind
     - Fault
     - Cases that failed
   * - ``token``
     - first literal of ``kinds_dynamic_fixed`` flipped
     - full rate, full FIFO, D2, D4, D3, back to back
   * - ``error``
     - ``err_after_match`` expected to end with ``BAD_DIST_CODE``
     - full rate, errors
   * - ``leftover``
     - last consumed bit of ``err_after_match`` a byte later
     - full rate, errors (``leftover_bytes`` 0, expected -1)
   * - ``drain``
     - one byte more expected out at every drained break
     - D2, header cuts, errors, zlib streams
   * - ``cycles``
     - model job cycles scaled by 0.8, token cycles taken 3 early
     - job cycles (1,856 of 1,954 runs), token cycles, and the comparison
       on the model's own trace, which passes otherwise
   * - ``coverage``
     - the totals and ``sub_chain`` streams left out of the coverage
     - SUB back to back, bit counts (24, 26, 27 and 28 missing)

The D4 case also gives the token check the tokens of a core that commits
'a','c' at the cut, and fails unless the check rejects them.

Not checked
-----------

* A planted fault in the RTL itself, such as a fit test against the later
  bit count. The testbench was written without reading the core's body.
* Read and commit cycles of lookups that push no token, and a token's push
  when the FIFO held tokens before it. Only pops are then compared.
* The decoder state across a variant B save and restore. Between jobs here
  the core keeps its state.
* Wrapper headers, which framing strips before the core.
