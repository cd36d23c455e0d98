Specification
=============

The image decompresses Deflate streams (RFC 1951, raw, zlib per RFC 1950 or
gzip per RFC 1952) for the storage controller ASIC. Jobs arrive on a six-lane
LVDS link, are decoded by independent engines and leave on a twelve-lane LVDS
link, each with exactly one status. Variant A has four engines, each holding
one stream from its first job to its last. Variant B has three engines that
share 256 streams whose windows and decoder state are parked in SDRAM while
they are suspended. Both variants come from one source, selected by the
top-level parameter ``VARIANT``.

Frames, ports and registers are in the interface note. This note gives the
sizes, the rules and the figures that verification checks.

Units and budgets
-----------------

The design is split into a shell, which holds every pin, PLL, I/O cell and
clock-domain crossing, and a core on the 90 MHz core clock. The shell is the
same netlist in both variants.

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 10 10 20

   * - Unit
     - Modules
     - A / B
     - LUTs each
     - EBRs each
     - Clocks
   * - Link receiver, deskew, framing
     - ``link_rx``
     - 1 / 1
     - 1,800
     - 4
     - rx, rx_edge, mgmt
   * - Link transmitter, credits
     - ``link_tx``
     - 1 / 1
     - 1,600
     - 4
     - tx, tx_edge, core
   * - SDRAM controller, descriptor store
     - ``sdram_ctrl``, ``desc_store``
     - 1 / 1
     - 1,900
     - 4
     - sdram, core
   * - SPI register bus, dispatch, statistics
     - ``spi_regs``, ``dispatch``
     - 1 / 1
     - 2,200
     - 2
     - mgmt, core
   * - Table builder, double-buffered
     - ``table_builder``
     - 4 / 3
     - 3,000
     - 8
     - core
   * - Multi-symbol decode core
     - ``decode_core``
     - 4 / 3
     - 2,800
     - 0
     - core
   * - History copier, 32 KB banked
     - ``history_copier``
     - 4 / 3
     - 3,200
     - 16
     - core
   * - Stream framing, checksum, FIFOs
     - ``stream_framing``
     - 4 / 3
     - 1,400
     - 6
     - core
   * - Context manager
     - ``context_mgr``
     - 0 / 1
     - 4,500
     - 8
     - core, sdram

A sums to 49,100 LUTs and 134 EBRs, 59% of the 83,640 LUTs and 64% of the
208 EBRs. B sums to 43,200 LUTs and 112 EBRs. These figures are estimates.
The flow reports each unit's figure against them and the design is neither
padded nor cut to meet them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Clock
     - Frequency
     - Source
     - Users
   * - mgmt
     - 25 MHz
     - oscillator pin, no PLL
     - SPI slave, registers, reset sequencer, clock-loss detector
   * - core
     - 90 MHz
     - core PLL, 25 MHz / 5 x 18, VCO 720 MHz
     - dispatch, engines, statistics, context manager
   * - sdram
     - 125 MHz
     - SDRAM PLL, 25 MHz x 5, VCO 750 MHz, second output shifted for the
       ``sdram_clk`` pin
     - SDRAM controller, descriptor store
   * - rx_edge
     - 300 MHz
     - forwarded clock pin through ``ECLKSYNCB``
     - ``IDDRX2F``
   * - rx
     - 150 MHz
     - ``CLKDIVF`` of rx_edge, divide by 2
     - deskew, alignment, frame decode
   * - tx_edge
     - 300 MHz
     - tx PLL, 25 MHz x 12, VCO 600 MHz
     - ``ODDRX2F`` on banks 2 and 3
   * - tx
     - 150 MHz
     - ``CLKDIVF`` of tx_edge, divide by 2
     - frame build, CRC, retain buffer

Four bits per lane per word clock at 600 Mb/s give the 150 MHz word clocks.
Four engines at 2 bytes a cycle give 720 MB/s at 90 MHz. A port on a divided
clock is timed against that divided clock at the module boundary, so
``CLKDIVF`` outputs are declared as generated clocks in the constraints and
every port of ``link_rx`` and ``link_tx`` on the word clock is registered on
that clock.

Every crossing is inside the shell. Single control bits cross through two
flip-flops, multi-bit values through gray-coded FIFOs or a request and
acknowledge handshake that holds the value stable until acknowledged. The
crossing list is kept in ``doc/crossings.rst`` and checked against the
routed design.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. The sources are ``reset_n`` (every domain), the
lock of the PLL that drives the domain, the domain's bit in ``SOFT_RESET``,
and, for rx only, the loss of the forwarded clock or of framing. Each
crossing FIFO takes the reset of both sides, and neither of its ports accepts
a transfer until both sides are out of reset.

The core holds the link's sequencing state: the next expected inbound
sequence number, the next outbound sequence number and the last
acknowledge received. It also holds the table of open jobs and every status
until the status is acknowledged. The inbound acknowledge advances only when
the core has taken a frame from the crossing FIFO, so a frame lost in a
crossing is never acknowledged and is replayed by the ASIC.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Cleared
     - Jobs
     - Other domains see
   * - rx
     - deskew, alignment, frame buffer, inbound crossing FIFO
     - every job whose descriptor the core has taken and whose ``STATUS``
       has no sequence number yet ends with ``LINK_ERROR``, whether it waits,
       takes input, decodes or sends output. Its stream is failed.
       ``LINK_ERROR`` replaces any other verdict of such a job, and a status
       already numbered is kept.
     - ``rx_up`` low. The core keeps its expected sequence number, and the
       ASIC replays from it once the link is up again. Replayed frames of
       ended jobs are taken and dropped.
   * - tx
     - serializer, CRC, retain buffer, outbound crossing FIFO
     - every job with a void data frame ends with ``RESET_ERROR`` once
       ``RESYNC_ACK`` arrives
     - ``tx_retain_lost``. The core repeats ``RESYNC`` with its next sequence
       number until ``RESYNC_ACK`` arrives, sends no sequenced frame before
       then and keeps applying acknowledges. Frames not acknowledged by the
       answer are void. Void statuses are sent again under new numbers and
       void data frames give back their outbound credit. Grants are repeated.
   * - core
     - engines, dispatch, job table, sequencing state, and the tx retain
       buffer and outbound crossing FIFO
     - every open job ends. The core repeats ``LINK_RESET`` (reason 1, with
       its epoch) until ``RESET_ACK`` returns the epoch, and drops every other
       inbound frame until then. The ASIC ends each of its open jobs with
       ``RESET_ERROR``.
     - the link restarts its sequence numbers and credits at zero. An
       outbound frame cut by the reset reaches the ASIC with a bad CRC and
       is dropped there.
   * - sdram
     - controller, descriptor store, context FIFOs
     - none in A. In B every stream whose context is in SDRAM is failed,
       and a job waiting for a restore ends with ``RESET_ERROR``.
     - descriptor log records written before the reset stay readable until
       the refresh period has passed
   * - mgmt
     - registers, SPI slave, bridge, reset sequencer, clock-loss detector
     - none
     - soft-reset bits return to zero, so a held domain reset ends

No port accepts a transfer while the logic behind it is in reset. Where that
logic lies across a clock crossing, its reset reaches the port on the second
edge of the port's clock, so that the registers behind the port see it on
their own clock. A transfer on the first two edges writes into the crossing,
which the reset then empties, or reads data that the crossing held before
the reset. A register access in the first cycle after a domain reset ends is
answered normally.

Link
----

The inbound link has six data lanes, a frame lane and a forwarded clock on
bank 7. The outbound link has twelve data lanes, a frame lane and a clock on
banks 2 and 3. Every lane runs at 600 Mb/s and a word is four bits a lane.

Training
~~~~~~~~

After any reset or loss each end sends the training pattern, unprompted,
until its own receiver has locked, and then the locked pattern. Framed
traffic starts when an end's receiver is locked and it sees the locked
pattern or frames from the peer. The patterns, the per-lane delay sweep and
the bit and word alignment are given in `Receiver training`_.

Reliability
~~~~~~~~~~~

Sequenced frames are numbered per direction, acknowledged cumulatively and
replayed go-back-N from a retain buffer. The receiver drops a frame with a
bad CRC and every frame after a gap, answers each dropped sequenced frame
with an ``ACK`` (the first with ``nak``), and the sender replays from the
acknowledged number. A sender that has had no new acknowledge for 20 us with
frames outstanding replays from the oldest one. That timeout must exceed a
round trip plus the 4 us acknowledge delay. Credits are cumulative counts
and are repeated, so a lost grant heals with the next. Inbound data for a
tag whose job has ended, or for a free tag, is taken, acknowledged and
dropped. A ``RESYNC`` cancels a ``nak`` that its receiver has not yet sent.

The rules were checked on a Murphi model of both ends over a lossy channel
with one domain reset, described in the Protocol models note, which found
the acknowledge, ``RESYNC_ACK`` and epoch rules above. The note's rules L1
to L11 and S1 to S7 are part of this specification.

Flow control
~~~~~~~~~~~~

The dispatcher grants inbound data credits per job, only once the job is
bound to an engine, and only for frames that fit the engine's input FIFO.
The ASIC grants outbound data credits in frames. ``STATUS``, ``ACK``,
``CREDIT`` and ``CTRL`` frames take no credit and have reserved buffer at
each end, so a full data path never holds them back. A job's status is sent
only after every outbound data frame of that job has been acknowledged, so
the host never sees success before the job's data.

Link budget
~~~~~~~~~~~

The budget is derived in `Link budget derivation`_. At 720 MB/s of output
from the corpus's 2.43:1 the inbound link is loaded to 70% of its raw
450 MB/s (84.5% at 2:1) and the outbound link to 83% of its raw 900 MB/s,
so both keep more than 10% margin.

Jobs and streams
----------------

A job is a descriptor and its data. Its tag is open from the descriptor until
its status is acknowledged, and a descriptor on an open tag is answered with
``BAD_DESCRIPTOR``. Jobs of one stream are decoded in descriptor order.

In A a job with ``start`` on a stream that no engine holds binds the stream
to a free engine, or waits for one. Every later job of the stream goes to
that engine, and a job with ``end`` releases it when its status is sent. A
job without ``start`` on an unbound stream ends with ``STREAM_FAILED``.

After any format error the engine discards the rest of the job's input,
still returning credits, and the stream is failed. Later jobs of a failed
stream end at once with ``STREAM_FAILED`` until a job with ``start``. In A a
failed stream keeps its engine until a job with ``end``. After a format error
or ``OUTPUT_LIMIT`` its later jobs end on that engine and name it. After
``LINK_ERROR`` or ``RESET_ERROR`` the dispatcher ends them itself, with
engine 255. A status whose error the dispatcher gives in place of the
engine's (``STREAM_FAILED``, ``LINK_ERROR`` or ``RESET_ERROR``) has
``stream_end`` clear and ``bytes_out`` zero, because the job's output is
discarded. A job that its engine had already taken when the stream failed
names that engine, and its ``bytes_in``, ``check`` and ``cycles`` are the
engine's.

A job whose input ends before its stream does is a normal job. Its status
has ``stream_end`` clear and the engine keeps the decoder state for the
stream's next job. A job with ``end`` whose input ends before the final block
and trailer is reported as ``TRUNCATED``. Bytes after the trailer are
ignored and not counted in ``bytes_in``.

The engine takes a job only when it is idle, so the next job's data is
never fetched early. The dispatcher sends exactly ``in_length`` bytes after
the job, each beat taking 8 bytes of the input FIFO's room whatever its byte
count. After an abort it sends no more of the job's data. A job of a failed
stream gets its status at once and its input is drained behind it. The ASIC
sends none of a job's data once it has the status, so when an engine gives a
status before the job's input is all in, the dispatcher stops granting
credit, drops the rest of the job's data and aborts the engine's drain. A job
without ``start`` after a reset gets ``STREAM_FAILED``. ``OUTPUT_LIMIT``
delivers exactly ``out_limit`` bytes and fails the stream. Its ``bytes_in`` is
free up to ``in_length``, because the decoder may have taken input past the
symbol that reached the limit. A trailer check error sets ``stream_failed``
and leaves ``stream_end`` clear, and ``TRUNCATED`` fails the stream.
``NEED_DICT`` is raised after the four dictionary identifier bytes, as zlib
does. ``cycles`` also counts a job without output, from its first input
byte to the cycle its input is consumed.

Variant B binding and suspension are given in `Context manager`_.

Engine
------

An engine is ``stream_framing``, ``decode_core``, ``table_builder`` and
``history_copier``. Framing parses the wrapper and hands the Deflate bytes
to the decode core 8 bytes a cycle. The decode core turns the bit stream
into tokens with one table lookup a cycle. The copier turns tokens into
output bytes, up to 8 a cycle, and framing computes the checksums over the
output and checks the trailer.

Framing hands the output to the dispatcher in beats of 16 bytes. Only the
last beat of a job may be shorter, and it carries 0 to 16 bytes, so every
other beat is one row of the dispatcher's frame buffer as it stands. The
dispatcher's engine port stops a simulation on any other beat.

Decode tables
~~~~~~~~~~~~~

Each table set holds a literal/length table and a distance table, both
indexed by the next 9 bits of the stream, and a long-code table for codes
longer than 9 bits. Each table has 512 entries of 36 bits. There are two
sets, so the builder writes one while the decoder reads the other. A pair of
1,024 by 18 EBRs holds one table of both sets, with the set as the top
address bit, so the tables take six EBRs and the builder's sorted-symbol
store two more. Bits are taken least significant first, as RFC 1951 packs
them, so the index of a code is its bit-reversed value.

Every entry stores ``total``, the number of bits it consumes, code and extra
bits together, up to 31. That count is the shift of the next lookup.

.. list-table:: Literal/length entry
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - total
     - bits consumed by this entry, 0 for ``SUB``
   * - 7:5
     - kind
     - 0 ``LIT``, 1 ``LEN``, 2 ``PAIR``, 3 ``EOB``, 4 ``SUB``, 5 ``ERR``
   * - 9:8
     - count
     - ``LIT``: literals in the entry, 1 to 3
   * - 33:10
     - literals
     - ``LIT``: literal 0 in bits 17:10, 1 in 25:18, 2 in 33:26
   * - 16:8
     - length
     - ``LEN``: length base. ``PAIR``: the resolved length, 3 to 258
   * - 20:17
     - extra
     - ``LEN``: length extra bits, taken at offset ``code``
   * - 25:21
     - code
     - ``LEN``: bits of the length code
   * - 21:17
     - dsym
     - ``PAIR``: distance symbol, 0 to 29
   * - 26:22
     - doff
     - ``PAIR``: offset of the distance extra bits
   * - 17:8
     - base
     - ``SUB``: first long-table address
   * - 21:18
     - width
     - ``SUB``: index bits taken after the root, 1 to 6

A ``LIT`` entry holds every literal whose code ends within the 9-bit index,
up to three. A ``PAIR`` entry is made where a length code, its extra bits and the
following distance code all end within the index, so one lookup serves the
whole match and the distance extra bits are taken from the window at
``doff``. A ``LEN`` entry is followed by a distance lookup in the next cycle.
A ``SUB`` entry sends the next lookup to the long-code table at ``base`` plus
the next ``width`` bits after the root, and consumes nothing. An ``ERR``
entry ends the job with ``BAD_LITLEN_CODE``.

.. list-table:: Distance entry
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - total
     - bits consumed, code and extra bits, 0 for ``SUB``
   * - 7:5
     - kind
     - 0 ``DIST``, 4 ``SUB``, 5 ``ERR``
   * - 11:8
     - extra
     - ``DIST``: distance extra bits, taken at offset ``code``
   * - 15:12
     - code
     - ``DIST``: bits of the distance code
   * - 30:16
     - base
     - ``DIST``: distance base minus one, 0 to 24,576
   * - 17:8
     - base
     - ``SUB``: first long-table address
   * - 21:18
     - width
     - ``SUB``: index bits taken after the root, 1 to 6

Long-table entries use the same formats with ``count`` at most 1, and their
``total`` counts from the first bit of the code. Literal/length sub-tables
are placed from address 0 and distance sub-tables from address 432. The
builder fills both roots at once, one entry of each a cycle, so a distance
``SUB`` entry gets its base before the literal/length sub-tables are all
placed, and the two regions must be fixed in advance.

We bound each region as follows:

* A canonical code fills the code space in order of length, so every code
  longer than 9 bits lies under the last root prefixes, and each prefix's
  sub-table is as wide as its last code minus 9 bits.
* The sub-table entries of a code therefore follow from its count of codes
  of each length. A search over those counts, length by length, finds the
  largest total for any complete code of up to 286 literal/length or 30
  distance codes of at most 15 bits. The model's check runs it.
* The result is 340 literal/length entries (3 codes of 2 bits, 233 of 10,
  45 of 11, one each of 12, 13 and 14, two of 15) and 80 distance entries
  (3 codes of 2 bits, one each of 3 to 6, 13 of 10, 5 of 11, one each of 12
  to 14, two of 15). The literal/length figure agrees with zlib's
  ``ENOUGH_LENS`` of 852, which counts the 512 root entries as well.
* Incomplete sets are accepted only as a single one-bit code, and the fixed
  code is at most 9 bits long, so neither has sub-tables.

The literal/length region is thus at most addresses 0 to 339 and the
distance region 432 to 511, and they never overlap. The builder testbench
builds both largest layouts.

The fixed code of RFC 1951 section 3.2.6 is built by the same builder from
its code lengths. Literal/length symbols 286 and 287 and distance codes 30
and 31 get ``ERR`` entries, which zlib reports as ``BAD_LITLEN_CODE`` and
``BAD_DIST_CODE``.

Decode loop
~~~~~~~~~~~

The decoder's loop holds the table read and the address select only. In
each cycle the ``total`` field of the entry on a table's output pins picks
the next lookup address out of the window through a 32-way select
(``decode_select``), and that address goes straight to the root and distance
EBRs' address pins. The table outputs feed nothing else but the registers
that take the entry and the bits it consumes. Tokens, errors, the end of a
block, headers, the fit test and stalls are decided from the registered
entry in the next cycle.

The window is 40 bits wide, the index and the widest entry. A 74-bit
register holds the stream from the start of the previous cycle's window, and
the window is that register shifted by the bits the previous cycle consumed,
so the wide shift runs a cycle behind the loop, in parallel with the EBR
read. The shift is two LUT levels with the slice's wide multiplexers. Whole
bytes wait behind the window in a 24-byte buffer, which takes a beat while it
holds 16 bytes or fewer. A beat taken in one cycle is placed behind the last
valid bit at a position kept in registers, and is in the window from the
next cycle.

The root, distance and long-code tables each drive their own select from
their own output pins, and the three results are joined in the select's last
multiplexer level under a table choice made from registers. Both table sets
share each table's EBRs with the set as a registered address bit. We read a
lookup in one of the following ways:

* A fast read is consumed by the select in its read cycle.
* A slow read masks the select, which forms the same address from registers,
  so the entry is read again in the next cycle. That cycle tests the
  registered entry and lets the select consume the entry on the pins. An
  entry that does not fit throws away the address that the select formed,
  and the lookup is read again a cycle later.
* A read held back by the token rule or by a wait for input masks the select
  and reads the same address again.
* After a ``SUB`` the long-code address, the ``SUB`` base plus the bits
  after the root, is formed from registers in the ``SUB``'s commit cycle and
  goes to the long table's own address port.
* The read after an ``EOB`` or an ``ERR`` entry is discarded.

A test that fails with no new bits since the select waits for a beat, and the
lookup is read again in the third cycle after the beat is taken, which is
when the model's first read of a job and its test would read it. A long
entry that fails waits until the window holds its ``total``, or its index if
that was not complete, before its root entry is read again.

The pending length of a committed ``LEN`` and the choice of the distance
table for the next lookup are kept in their own registers
(``pending_length``, ``pending_distance``). With the bit buffer and the block
state they are what a job leaves for the next job of its stream, and they
are the pending match of the state record.

The stored length, the stored bytes and the trailer are consumed as whole
bytes in the cycle that reads them, with their count known a cycle ahead,
so every select of the buffer comes from registers.

Tokens
~~~~~~

The decode core passes tokens to the copier through a FIFO of 16 entries.

.. list-table:: Token (70 bits)
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 ``LITS``, 1 ``MATCH``, 2 ``END``
   * - 5:2
     - count
     - ``LITS``: bytes in ``data``, 1 to 8
   * - 69:6
     - data
     - ``LITS``: byte 0 in bits 13:6. ``MATCH``: length in bits 14:6,
       distance in bits 37:22. ``END``: none
   
``END`` marks the end of the final block. The copier passes it to framing
after the last byte of the stream, and framing then checks the trailer.

Engine timing
~~~~~~~~~~~~~

The model and the RTL count cycles by the same rules. An engine's cycles for
a job run from the cycle its first input byte is available to the cycle its
last output byte leaves the copier.

* The decode core reads one table entry a cycle. ``LIT``, ``PAIR``,
  ``DIST`` and ``EOB`` entries take one cycle, and a ``LEN`` is followed by
  its distance lookup in the next cycle. A ``SUB`` adds two cycles, one for
  itself and one to form the long-code address from registers.
* A lookup is fast while the window holds two entries' worth of bits, and
  takes one cycle. Otherwise it is slow and takes two: the entry is read in
  one cycle and tested for fit in the next, and the next lookup's address is
  formed in the test cycle.
* A block header takes one cycle. A dynamic header takes one more for the
  code length code lengths, 8 to build the code length table, and one cycle
  per code length symbol, repeats included. The first lookup of a block
  takes one cycle more, in which its address is formed from registers.
* The table builder takes ``24 + max(HLIT + 257, HDIST + 1) + 512`` cycles
  from the header's last symbol, 822 at most. The decoder waits for it.
* A stored block takes two cycles for alignment and ``LEN`` and ``NLEN``,
  then passes 8 bytes a cycle.
* The copier takes one token a cycle. ``LITS`` take one cycle and a match of
  length ``L`` takes ``ceil(L/8)`` cycles at any distance.

The following rules settle what the list above leaves open:

* Byte ``i`` of a job is taken in cycle ``floor(i/8)`` and is in the
  decoder's window from cycle ``floor(i/8) + 1``. Bytes left from the
  stream's previous job are in the window in cycle 0. Wrapper header bytes
  cost the decoder no cycles. Job cycles include taking in the whole job
  input at 8 bytes a cycle, so discarded input counts.
* A job's cycles end with the latest of its last output byte leaving the
  copier, the intake of its last byte and the decoder's last step on its
  bits. Header symbols, table builds and a lookup that ends the job with an
  error are such steps, so a job that ends inside a dynamic header counts the
  decoding of its part of the header.
* Every lookup has a read cycle, in which its entry is on the table outputs,
  and a commit cycle. A fast lookup commits in its read cycle. A slow one is
  tested in the cycle after its read and commits there if it fits, and
  otherwise is read again in the cycle after the test. Its tokens are pushed
  in the cycle after the read. The lookup after it is read in the cycle after
  the commit, except as given below for ``SUB``, ``EOB`` and errors.
* A lookup's address is selected in the cycle before its read, from that
  cycle's window. The window of a read cycle starts at the first bit of the
  entry read. The window of any other cycle starts at the first bit that is
  not consumed by the end of that cycle.
* A lookup is fast if the window of the cycle that selected its address held
  at least 71 bits from its start (two entries of 31 bits and an index).
* A slow lookup fits if its ``total`` bits were in the window of the cycle
  that selected its address, never counting bits that arrived later.
  ``LIT``, ``LEN`` and ``SUB`` entries also need the whole 9-bit index in that
  window, unless it held the last bit of the stream's last job, so a split
  stream decodes exactly as a whole one. Bits past the end of the last job
  read as zero. A truncated stream that ends inside a ``LIT`` entry
  therefore gives up to two literals fewer than zlib's partial output, and
  its status is ``TRUNCATED`` either way.
* A ``SUB`` is followed by one cycle in which the long-code address is formed
  from registers, and the long entry is read in the cycle after it. A long
  entry that fails its fit test is looked up again from its root entry, so a
  waiting decoder never holds a half-done long code.
* After an ``EOB`` the next block's header cycle is the cycle after the
  commit. A lookup that reaches an ``ERR`` entry ends the job in its commit
  cycle.
* A lookup is read only if the tokens queued at the start of its read cycle,
  plus one if another lookup was read in the cycle before, are fewer than
  16. A stalled lookup is read in the first cycle that allows it.
* A decoder that waits for input reads its lookup again in the first cycle
  in which the lookup would fit. The RTL retries every second cycle, so it
  may read one cycle later, which the tolerance below covers.
* The window in these rules holds every bit that has reached the decoder
  and is not yet consumed, including the bits queued behind the 40-bit
  window, so it can hold 71 bits.
* An entry read before all of its index has arrived may differ from the
  entry that the complete bits give, but it never passes the fit test,
  because its ``total`` covers its own codes and ``LIT``, ``LEN`` and ``SUB``
  entries also need the index. Fits and the cycle of a second read are
  therefore judged by the entry that the complete bits give, and bits that
  have not arrived may hold any value.
* A fast lookup needs no fit test, because 71 bits cover the entry before
  it, its own entry and its index.
* A slow ``SUB`` forms the long-code address in its test cycle, so the long
  entry is read two cycles after the ``SUB`` in either case. After a long
  entry fails its fit test, the root entry is read again in the first cycle
  whose select window would hold the long entry's ``total`` bits.
* Any lookup read in the cycle before counts in the token rule, a ``LEN``
  included, although it pushes no token.
* A lookup whose bits, with the index where it needs one, run past the end
  of its job waits for the next job without a read in this one, and reads
  that the RTL makes on it meanwhile are not counted. In the next job it is
  read in the first cycle in which it fits, cycle 1 at the earliest, and no
  read of the previous job counts in the window or token rules.
* A match whose distance is beyond the output ends the job in its commit
  cycle, as an ``ERR`` entry does, and pushes no token.
* The table-ready latency of a dynamic block runs from the later of the
  cycle that takes the header's last bit and the block's header cycle, to
  the cycle after the build ends. The model checks it against the
  1,500-cycle limit for every dynamic block.
* The block header cycle takes 17 bits of a dynamic header (BFINAL, BTYPE,
  HLIT, HDIST, HCLEN). A repeat code length symbol takes one cycle with its
  extra bits.
* The build starts in the cycle after the header's last symbol and takes
  the cycles of the build formula. The block's first lookup
  is read two cycles after the build ends. A fixed block builds the
  fixed code (288 and 32 lengths, 824 cycles) unless either table set holds
  it. Each set has a fixed mark, which a completed fixed build sets and
  which a build start into that set or an abort (stream start or flush)
  clears. A fixed block header then moves the decoder to the marked set
  from its first lookup, at no cost in cycles.
* ``PAIR`` and ``DIST`` totals include the distance extra bits. ``PAIR``
  entries are made only for distance symbols 0 to 29. An ``ERR`` entry
  consumes the bits of its code (8 for fixed symbols 286 and 287, 5 for
  fixed distances 30 and 31, 1 for the unused half of a one-code set).
* Sub-tables are laid out in canonical order of their root prefix, each as
  wide as its longest code minus the index bits.
* A stored block's token is pushed only if fewer than 16 are queued at the
  start of the cycle. The copier can take a token from the cycle after its
  push. ``END`` is pushed in the cycle after the final end-of-block code is
  read, and the trailer is checked in the cycle after ``END`` leaves the
  copier.
* ``bytes_in`` of the job that ends the stream, or that fails it with an
  error code from 1 to 19, counts the job's bytes up to the last byte that
  holds a consumed bit. A job that ends before its stream counts all of its
  bytes, since its unconsumed bits stay in the decoder for the next job, and
  so does a ``TRUNCATED`` job. A job without ``start`` after its stream has
  ended is ignored and ends with ``OK``, no output, ``bytes_in`` 0,
  ``stream_end`` clear and the check unchanged.

The requirements bound the table-ready time from the header's last bit,
which can arrive long before the decoder reads the last code length. The
worst header has 316 code lengths without repeats, most of them coded in
one bit, so all of it arrives within 7 cycles. The decoder spends 10 cycles on the block
header and the code length code and 316 on the symbols, and the build takes
822 more, so the tables are ready about 1,150 cycles after the last bit,
within the 1,500 allowed.

The builder accepts header lengths and a build request only while it is
idle, because the length store and run lists are read until the fill ends,
and an assertion in the builder stops a simulation otherwise. In variant B a
pre-build of a resuming stream's tables may therefore start only while its
engine is stalled for the restore, when neither the decoder's own build nor
a header is running.

The RTL adds a few cycles that the model does not count, within the
tolerance below:

* an alignment cycle and 4 trailer bytes a cycle;
* a second cycle for a code length symbol when fewer than 14 bits follow it
  in the window;
* one a byte for wrapper headers, one more for each checked header byte, and
  up to 7 for the CRC tail of a job;
* one or two at a format error. ``DIST_TOO_FAR`` takes two more, because the
  decode core checks a match's distance a cycle after its token is formed.
  A bad block header fails the job a cycle after the header;
* one for each failed fit test, because the test cycle's select has already
  formed the next address, and up to three when a long entry's index was
  incomplete, which takes a second root and long read.

The decode core takes every input from a register, to keep the other units'
logic out of its loop, and this costs a few more uncounted cycles:

* one at a stream's start, which reaches the core and the copier from a
  register;
* one of input latency at a job's start and after the input ran dry, for the
  two-entry register slice between the input FIFO and the core;
* one at the stream's end, because the last job's end of input is registered.

The cycle-level constants live in one header of the model
(``model/engine_timing.h``) and in the RTL's parameters, and the top-level
testbench checks each job's cycle count against the model's within 3% plus
64 cycles a block. The model times one engine alone, so the bound is the
longer of the model's count and the job's inbound link time, plus the cycles
in which the job's copier waited on a full framing FIFO, which is the shared
outbound link's doing.

History copier
~~~~~~~~~~~~~~

The window is 32 KB in 8 banks of 4 KB (two EBRs each). Byte address ``a``
lives in bank ``a mod 8``, so any 8 consecutive bytes are read in one cycle.
Up to 32 output bytes are in flight between the read of a chunk and its
write to RAM, which lands 5 cycles after the read is issued. Every distance
below 40 is served from a register that holds the latest 40 output bytes,
by replication, without a RAM read. Byte ``k`` of that ring always sits in
lane ``k mod 8``, so a 5-to-1 select and one 8-to-1 crossbar a lane do the
rotation and the replication, and the write needs no second rotation. Distances of
40 and more read RAM that has already been written. A distance beyond the
bytes produced so far in the stream, or beyond 32,768, ends the job with
``DIST_TOO_FAR``. The decode core keeps the same count of the stream's
output, saturated at 32,768, and stops at such a match itself, so that
``bytes_in`` ends at the match's last bit as in zlib. The copier's check
stays in place.

Error handling
~~~~~~~~~~~~~~

The error codes are those of the interface note. The engine reports the
first error of a job, in the order in which zlib's ``inflate`` finds them,
and the model checks each verdict against zlib's. The order and the edge
cases follow zlib:

* HLIT and HDIST are checked (``TOO_MANY_SYMBOLS``) before the code length
  code lengths are read.
* The code length code must be complete, even with a single code, or the
  job ends with ``BAD_CL_SET``. An empty one (every length zero) is
  accepted, as in zlib. Every code length then reads as zero from one bit,
  and the job ends with ``MISSING_EOB``.
* A repeat may run from the literal/length lengths into the distance
  lengths. Code 16 first, or a repeat past HLIT + HDIST, is ``BAD_REPEAT``.
* A zero length for symbol 256 is ``MISSING_EOB``, checked before the
  literal/length set.
* An incomplete literal/length or distance set is accepted only as a single
  one-bit code, whose other half is an ``ERR`` entry. An empty distance set
  is accepted, and any distance then ends the job with ``BAD_DIST_CODE``.
* Length symbol 284 with extra bits 31 gives length 258, as zlib decodes it.
* The trailer's check word (Adler-32, or the gzip CRC-32) is compared as
  soon as its last byte is in, before the gzip ISIZE is read. A mismatch ends
  the job that holds that byte with ``BAD_DATA_CHECK``, and its ``bytes_in``
  ends at the check word.

On a format error ``bytes_out`` counts the output produced ahead of the
faulty block header or symbol.

Registers
---------

The register port is an SPI slave in the mgmt domain, so registers stay
reachable with every PLL unlocked and with no link clock. The mgmt domain
holds identification, soft resets, clock status and interrupts. Each other
domain holds its own counters and status, reached through a request and
acknowledge bridge with a 56-cycle timeout. An access to a domain that is in
reset or without clock ends with the bridge error instead of stalling. The
map and reset values are in the interface note.

Context manager
---------------

Variant B only. Three engines serve 256 streams, and a stream that has no
engine keeps its window and decoder state in its own SDRAM slot. The context
manager (``context_mgr``) holds the stream table, the context queue and the
path to the SDRAM controller's context FIFOs, and answers the dispatcher's
bindings.

Binding
~~~~~~~

The dispatcher binds as in A: a stream is bound to one engine, and every job
of a stream that an engine holds goes to that engine, in descriptor order,
whether the engine runs it, holds it idle or is swapping it in. In B a stream
stays bound after its job ends. An engine whose stream is idle (its jobs
have all ended, none is queued for it and its job slots are empty) can be
given to a stream that waits for an engine. An unbound engine goes first.
Every binding is put to the context manager, which answers from the stream's
entry:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Stream state
     - Head job
     - Answer
   * - idle, failed
     - without ``start``
     - drain: the stream's jobs end at once with ``STREAM_FAILED`` until a
       job with ``start``
   * - idle, or suspended or failed
     - any, or with ``start``
     - taken: the stream starts afresh on the engine, and an old record is
       dropped
   * - suspended
     - without ``start``
     - taken: the stream is restored into the engine
   * - saving
     - any
     - wait: the binding is tried again when a save completes, or after
       256 cycles

When the engine held another stream, that stream is saved first (saving),
or failed without a save when its engine or the dispatcher has failed it.
The engine takes no job until its swap is done: a fresh stream waits for the
old stream's save, a restored one for its own restore. A job with ``end``
releases the engine once its status is sent, and the stream becomes idle
without a save.

Stream table and queue
~~~~~~~~~~~~~~~~~~~~~~

The table holds 256 entries of 19 bits in one EBR: the state (idle, active,
saving, suspended, restoring, failed), the engine of an active, saving or
restoring stream, a valid flag for the record in SDRAM and the saved
window's length in 8-byte beats. Stream ``s`` uses slot ``s``. One operation
reads and writes the table at a time, and a register read of an entry waits
at most for one operation, so it is answered within the bridge timeout.

The context queue holds up to eight entries, a save and a restore for every
engine at most. Its oldest entry is served alone: a save once its stream is
saving from that engine, a restore once its stream is restoring into that
engine with a valid record. The next entry waits for a save's completion, so
the stream is suspended before anything behind it starts. An entry that is
not eligible stays at the head, which the rules never allow (S5), and a
simulation assertion stops on it.

Transfers
~~~~~~~~~

An entry moves the record and then the window, each with one command to the
controller, through register slices into the shell's context FIFOs. A save
streams the engine's beats to the write FIFO, and a restore the read FIFO's
beats to the engine. The window's command is sent once the record's 72
beats have moved, which the controller allows only after taking the
record's command. The four-entry command FIFO thus holds at most two of the
manager's commands (a save's window and the next record) and never reaches
the three at which it closes.

* A save reads the record from the engine's registers and the decode core's
  run lists, then the valid window from the copier's banks, oldest byte
  first, 8 bytes a beat.
* A restore clears the engine's units, loads the record and rebuilds the
  tables through the builder's own inputs: the fixed code first when a set
  held it, then the header lengths and the runs of the block, then the
  build of a dynamic or fixed block. Meanwhile the copier takes the window
  back as literals with its output dropped, so its positions and its
  40-byte ring follow. The decode core waits in ``S_IDLE`` until the tables
  are in use and then resumes at its cut.

A long stream moves 32 KB and 576 bytes each way. A save and a restore move
about 450 MB/s, so a full window's swap stalls its engine for about 150 us
(context manager record). A restore's table builds overlap its window.

Losses
~~~~~~

``ctx_lost`` marks an sdram reset, a loss of the SDRAM PLL's lock or a missed
refresh. The context manager then fails every saving, suspended and
restoring stream and empties the queue. An engine that waited for the save
of its old stream starts its fresh stream. An engine that waited for a
restore drops it: the stream's next job ends with ``RESET_ERROR``, and later
ones with ``STREAM_FAILED`` until a job with ``start``.

A transfer that the loss finds running ends at once when its crossing FIFOs
were reset, since a command FIFO that is not ready has been reset. Otherwise it runs to its end without the engine,
writing zeros and dropping read beats, so the controller finishes the
commands it took. A core reset clears the table, and a peer's
``LINK_RESET`` clears it too while a transfer in flight runs to its end in
the same way.

State record
~~~~~~~~~~~~

The record holds the decoder's state at a cut, where the decode core waits
for input with nothing in flight. Beats 0 to 7 hold the fields below, beats 8
to 65 the literal/length run list and beats 66 to 71 the distance run list,
five runs of 12 bits a beat, so the record is 72 beats (576 bytes). The runs
are the builder's own lists, a value and a count each, which a restore plays
back through the builder's run input.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Meaning
   * - bit residue
     - 128 + 8
     - unconsumed bits from the next one, and their count, at most 57
   * - block state
     - 4
     - block header next, code length code lengths, code length symbols,
       dynamic, fixed, stored length, stored data, trailer, stream done
   * - final block, stored bytes left
     - 1 + 16
     - the block is the stream's last, and the bytes left of a stored block
   * - pending match
     - 9 + 1
     - the length of a committed ``LEN`` whose distance is not yet decoded,
       and whether the next lookup reads the distance table
   * - partial header
     - 9 + 6 + 5 + 57 + 5 + 9 + 4
     - HLIT + 257, HDIST + 1, HCLEN + 4, the code length code lengths, the
       lengths read one at a time (zero in the rebuilt core), the code
       lengths decoded so far and the length that code 16 repeats
   * - run counts
     - 9 + 6
     - entries of the two run lists
   * - trailer
     - 2 + 64
     - trailer words read so far, and the words
   * - output count
     - 16
     - the stream's output, saturated at 32,768, for ``DIST_TOO_FAR``
   * - wrapper, fixed code
     - 2 + 1
     - the decode core's wrapper, and whether a table set holds the fixed
       code
   * - framing
     - 2 + 1 + 1 + 5 + 8 + 4 + 16 + 1
     - wrapper, failed and ended flags, the header field being parsed, its
       saved byte, the gzip flags, the bytes left of a field, and whether
       the CRC unit holds the gzip header's CRC
   * - checksums
     - 32 + 32
     - CRC-32 (the gzip header's while it is parsed) and Adler-32
   * - output bytes
     - 32
     - the stream's output, for the gzip length
   * - window fill
     - 16
     - valid window bytes, up to 32,768

At a block boundary the run counts are zero. The stream's input byte count
is not kept, since no check needs it. Framing's mark that ``END`` has left
the copier and its record of the check word are not kept either. A cut has
nothing in flight, so a restore into the trailer or stream done state sets
the mark, takes the check word as read when the trailer words read so far are
not zero, and compares that word again.

SDRAM map
~~~~~~~~~

Context slot ``s`` is at byte ``s x 65,536``: the window at offset 0 and the
record at offset 32,768. The 256 slots take 16 MB. The descriptor log
follows at 16 MB, as a ring of 2^19 32-byte job records, laid out as in the
interface note. The SDRAM's
timing, schedule and pin budget are in the SDRAM note.

Receiver training
-----------------

.. include:: link_training.rst
   :start-line: 3

Link budget derivation
----------------------

.. include:: link_budget.rst
