Interface
=========

This note gives what is seen at the pins, on the link, at the shell and core
boundary and at the register port. Timing inside the engines is in the
specification. Byte order is little-endian everywhere: byte 0 of a field is
its least significant byte, and the first byte on a lane group is byte 0.

Top-level ports
---------------

The pin and bank of every port are in `Pin and bank plan`_. The I/O cells and
the clocking behind them are described in the specification. An LVDS pair is
one port in the RTL, named for its true pin (``_p``); the input or output
buffer takes both pins, and the complement pin is listed in the pin plan.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``osc_25m``
     - in
     - 1
     - 25 MHz reference, mgmt clock and PLL reference
   * - ``reset_n``
     - in
     - 1
     - board reset, asynchronous, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - register port, SPI mode 0
   * - ``spi_miso``
     - out
     - 1
     - register port data out, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - 1
     - open-drain interrupt, active low
   * - ``rx_clk_p/n``
     - in
     - 1 pair
     - inbound forwarded clock, 300 MHz, data is DDR
   * - ``rx_frame_p/n``
     - in
     - 1 pair
     - inbound frame lane
   * - ``rx_data_p/n``
     - in
     - 6 pairs
     - inbound data lanes, 600 Mb/s each
   * - ``tx_clk_p/n``
     - out
     - 1 pair
     - outbound forwarded clock, 300 MHz, edges centred on data eyes
   * - ``tx_frame_p/n``
     - out
     - 1 pair
     - outbound frame lane
   * - ``tx_data_p/n``
     - out
     - 12 pairs
     - outbound data lanes, 600 Mb/s each
   * - ``sdram_clk``
     - out
     - 1
     - SDRAM clock, 125 MHz, phase shifted
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - SDRAM command
   * - ``sdram_ba``
     - out
     - 2
     - SDRAM bank address
   * - ``sdram_a``
     - out
     - 13
     - SDRAM address
   * - ``sdram_dqm``
     - out
     - 4
     - SDRAM byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - SDRAM data

Pin and bank plan
-----------------

The pin plan is held in ``constraints/pins.csv`` and the LPF is checked
against it and against the device's package data by ``scripts/check_pins.py``.
The table below is that file. The LPF adds drive, slew, pull and the
inbound link's 100-ohm on-die termination (``DIFFRESISTOR``).

.. csv-table:: Pin and bank plan
   :file: ../constraints/pins.csv
   :header-rows: 1
   :widths: 22 8 8 8 22 16

Link words and lanes
--------------------

Each lane carries four bits per word clock (150 MHz), the first bit on the
wire in bit 0. Lane ``l`` of a word carries word bits ``4l+3`` to ``4l``. The
inbound word is 24 bits (three bytes) and the outbound word is 48 bits (six
bytes). The frame lane carries ``1111`` in the first word of a frame and
``0000`` in every other word. Idle words carry zero on every lane.

Frames
------

A frame is an 8-byte header, a payload of 0 to 512 bytes, and a CRC-32 over
header and payload (the polynomial, bit order, initial value and final
inversion of the CRC-32 in ISO 3309 and RFC 1952, identical to zlib's
``crc32``). The frame is padded with zero bytes to a whole number of words.
Padding is not covered by the CRC. The next frame may begin in the word after
the padding.

.. list-table:: Header
   :header-rows: 1
   :widths: 12 12 76

   * - Bytes
     - Field
     - Meaning
   * - 0 [3:0]
     - type
     - frame type, see below
   * - 0 [4]
     - nak
     - the ``ack`` field asks for a replay from that sequence number
   * - 0 [5]
     - ack_valid
     - the ``ack`` field carries a cumulative acknowledge
   * - 0 [7:6]
     - reserved
     - zero
   * - 1
     - tag
     - job tag (descriptor, data and status frames), zero otherwise
   * - 3:2
     - seq
     - sequence number of a sequenced frame, zero otherwise
   * - 5:4
     - length
     - payload bytes, 0 to 512
   * - 7:6
     - ack
     - next sequence number expected in the reverse direction

.. list-table:: Frame types
   :header-rows: 1
   :widths: 8 22 22 12 36

   * - Type
     - Inbound (ASIC to FPGA)
     - Outbound (FPGA to ASIC)
     - Sequenced
     - Payload
   * - 1
     - ``DESC`` job descriptor
     - ``STATUS`` job status
     - yes
     - 16 or 24 bytes, below
   * - 2
     - ``DATA`` job data
     - ``DATA`` job output
     - yes
     - 1 to 512 bytes
   * - 3
     - ``CREDIT`` outbound data credit
     - ``CREDIT`` inbound job credits
     - no
     - below
   * - 4
     - ``ACK``
     - ``ACK``
     - no
     - none
   * - 5
     - ``CTRL``
     - ``CTRL``
     - no
     - 4 bytes, below

Sequence numbers are 16 bits and wrap. A receiver accepts a sequenced frame
only when its ``seq`` equals the next expected number. A sequenced frame with
another number is dropped and answered by an ``ACK``, and the first such
``ACK`` for an expected number has ``nak`` set. An acknowledge names one past
the last sequenced frame its sender has accepted. A ``RESYNC`` moves the
receiver's expected number, never its acknowledge. An acknowledge before the
oldest retained frame, in 16-bit serial arithmetic, is stale and ignored.
Every frame may carry a cumulative acknowledge, and an ``ACK`` frame is sent
when no other frame has carried a new acknowledge for 2,048 bytes of
accepted payload or 4 us, whichever comes first.

.. list-table:: Job descriptor (inbound ``DESC``, 16 bytes)
   :header-rows: 1
   :widths: 12 20 68

   * - Bytes
     - Field
     - Meaning
   * - 0
     - stream
     - stream number, 0 to 255
   * - 1 [0]
     - start
     - the job's input begins a new stream, all stream state is cleared
   * - 1 [1]
     - end
     - the job's input ends the stream, the engine binding is released
   * - 1 [3:2]
     - wrapper
     - 0 raw Deflate, 1 zlib, 2 gzip, 3 reserved
   * - 1 [7:4], 3:2
     - reserved
     - zero
   * - 7:4
     - in_length
     - job input bytes, 1 to 16,777,215
   * - 11:8
     - out_limit
     - largest output of the job in bytes, 0 for no limit
   * - 15:12
     - reserved
     - zero

.. list-table:: Job status (outbound ``STATUS``, 24 bytes)
   :header-rows: 1
   :widths: 12 20 68

   * - Bytes
     - Field
     - Meaning
   * - 0
     - error
     - error code, see `Error codes`_
   * - 1 [0]
     - stream_end
     - the final block and the trailer were decoded in this job without error
   * - 1 [1]
     - stream_failed
     - the stream is failed after this job
   * - 2
     - stream
     - stream number from the descriptor
   * - 3
     - engine
     - engine that ran the job, 255 if none. A status without an engine
       carries zero in ``bytes_in``, ``bytes_out``, ``check`` and ``cycles``.
   * - 7:4
     - bytes_in
     - input bytes consumed by the decoder in this job
   * - 11:8
     - bytes_out
     - output bytes of this job
   * - 15:12
     - check
     - running Adler-32 (zlib) or CRC-32 (raw and gzip) of the stream's output so far
   * - 19:16
     - cycles
     - engine cycles from the job's first input byte to its last output byte
   * - 23:20
     - reserved
     - zero

Inbound ``CREDIT`` carries 4 bytes, the cumulative count of outbound ``DATA``
frames that the FPGA may send since the last link reset. Outbound ``CREDIT``
carries 1 to 16 entries of 4 bytes: byte 0 the tag, byte 1 zero and bytes 3:2
the cumulative count of inbound ``DATA`` frames that the job may send since
its descriptor. Credits are cumulative, so a later grant replaces a lost one.
Each end repeats its latest grants at least every 64 us while they are below
the peer's need.

.. list-table:: Control (``CTRL``, 4 bytes)
   :header-rows: 1
   :widths: 10 20 70

   * - Byte 0
     - Operation
     - Meaning of bytes 3:1
   * - 1
     - ``RESYNC``
     - bytes 3:2 hold the sender's next sequence number. Sequenced frames
       before it that were not acknowledged are void and are not replayed.
   * - 2
     - ``LINK_RESET``
     - every open job is ended and every sequence number and credit count
       restarts at zero. Byte 1 holds the reason (1 core reset, 2 board
       reset) and byte 2 the epoch, the count of core resets modulo 256.
       The core sends reason 1 after every core reset, the one that
       ``reset_n`` causes included, and its epoch counts that reset too.
   * - 3
     - ``RESET_ACK``
     - answer to ``LINK_RESET``, byte 2 returning its epoch. Between its own
       ``LINK_RESET`` and the ``RESET_ACK`` that returns its epoch, the ASIC
       drops every other frame. The core answers a peer's ``LINK_RESET``
       before it sends any frame of the new numbering.
   * - 4
     - ``RESYNC_ACK``
     - answer to ``RESYNC``. Bytes 3:2 repeat the ``RESYNC`` number and the
       header's ``ack`` names one past the last frame accepted. Frames from
       that number up to the ``RESYNC`` number are void.

Error codes
-----------

The codes below 32 are the verdicts of the Deflate, zlib and gzip formats,
one for one with the messages of zlib's ``inflate``. The others are the
image's own.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Code
     - Name
     - Meaning (zlib message where one exists)
   * - 0
     - ``OK``
     - no error
   * - 1
     - ``BAD_BLOCK_TYPE``
     - invalid block type
   * - 2
     - ``BAD_STORED_LEN``
     - invalid stored block lengths
   * - 3
     - ``TOO_MANY_SYMBOLS``
     - too many length or distance symbols
   * - 4
     - ``BAD_CL_SET``
     - invalid code lengths set
   * - 5
     - ``BAD_REPEAT``
     - invalid bit length repeat
   * - 6
     - ``BAD_LITLEN_SET``
     - invalid literal/lengths set
   * - 7
     - ``BAD_DIST_SET``
     - invalid distances set
   * - 8
     - ``MISSING_EOB``
     - invalid code -- missing end-of-block
   * - 9
     - ``BAD_LITLEN_CODE``
     - invalid literal/length code
   * - 10
     - ``BAD_DIST_CODE``
     - invalid distance code
   * - 11
     - ``DIST_TOO_FAR``
     - invalid distance too far back
   * - 12
     - ``BAD_HEADER_CHECK``
     - incorrect header check (zlib check bits, or wrong gzip magic bytes)
   * - 13
     - ``BAD_METHOD``
     - unknown compression method (zlib or gzip method other than 8)
   * - 14
     - ``BAD_WINDOW``
     - invalid window size
   * - 15
     - ``NEED_DICT``
     - FDICT set (zlib returns ``Z_NEED_DICT``), unsupported in this release
   * - 16
     - ``BAD_DATA_CHECK``
     - incorrect data check
   * - 17
     - ``BAD_LENGTH_CHECK``
     - incorrect length check
   * - 18
     - ``BAD_GZIP_FLAGS``
     - unknown header flags set
   * - 19
     - ``BAD_HEADER_CRC``
     - header crc mismatch
   * - 20
     - ``TRUNCATED``
     - the stream's last job ended before the stream did (zlib reports no
       error and no stream end)
   * - 21
     - ``OUTPUT_LIMIT``
     - the job's output exceeds its ``out_limit``
   * - 32
     - ``STREAM_FAILED``
     - job of a failed stream, or without ``start`` on an unbound stream
   * - 33
     - ``LINK_ERROR``
     - job without a status sent when the forwarded clock or framing was
       lost
   * - 34
     - ``RESET_ERROR``
     - job cut by a domain reset
   * - 35
     - ``BAD_DESCRIPTOR``
     - reserved field set, zero length, or tag already open

Shell and core ports
--------------------

Every port below is in the core clock domain and is registered on both sides.
A valid and ready pair transfers a beat in a cycle where both are high.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst``
     - in
     - 1
     - core clock and its reset, released synchronously
   * - ``core_epoch``
     - in
     - 8
     - count of core resets modulo 256, sent in ``LINK_RESET``. It moves a
       few mgmt cycles after a core reset starts.
   * - ``rxf_valid``, ``rxf_ready``
     - in, out
     - 1
     - inbound frames, only frames whose CRC passed
   * - ``rxf_data``
     - in
     - 64
     - header in the first beat, then payload, 8 bytes a beat
   * - ``rxf_first``, ``rxf_last``
     - in
     - 1
     - first (header) and last beat of a frame
   * - ``rxf_bytes``
     - in
     - 4
     - valid bytes in the beat, 1 to 8, from byte 0
   * - ``rx_up``
     - in
     - 1
     - the inbound receiver is locked
   * - ``rx_lost``
     - in
     - 1
     - one-cycle pulse whenever ``rx_up`` falls: loss of the forwarded clock
       or of framing, or an rx reset
   * - ``rx_crc_error``
     - in
     - 1
     - one-cycle pulse for each frame dropped on its CRC, cut short or
       longer than 512 bytes
   * - ``txf_valid``, ``txf_ready``
     - out, in
     - 1
     - outbound frames without CRC
   * - ``txf_data``
     - out
     - 128
     - header in bytes 7:0 of the first beat, which carries nothing else
       (``txf_bytes`` 8), then the payload from the next beat, 16 bytes a
       beat
   * - ``txf_first``, ``txf_last``
     - out
     - 1
     - first (header) and last beat of a frame
   * - ``txf_bytes``
     - out
     - 5
     - valid bytes in the beat, 1 to 16, from byte 0
   * - ``tx_replay_valid``, ``tx_replay_seq``
     - out
     - 1, 16
     - resend every retained sequenced frame from the first one at or after
       this number, then go on. A request that finds none is ignored.
       Replayed headers go out with ``nak`` and ``ack_valid`` clear.
   * - ``tx_release_seq``
     - out
     - 16
     - retained frames before this sequence number may be freed
   * - ``tx_retain_clear``
     - out
     - 1
     - one-cycle pulse when a peer's ``LINK_RESET`` is taken. The retain
       buffer and the outbound crossing FIFO are emptied as by a core reset,
       and a frame that the shell is sending leaves with a bad CRC.
   * - ``tx_up``
     - in
     - 1
     - the outbound path is trained and both ends are locked
   * - ``tx_retain_lost``
     - in
     - 1
     - one-cycle pulse when any tx reset ends, power-up included. The retain
       buffer is empty.
   * - ``log_valid``, ``log_ready``, ``log_data``
     - out, in, out
     - 1, 1, 256
     - job record for the descriptor store, see `Descriptor log record`_
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - register access, one request at a time
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register answer, one cycle
   * - ``irq``
     - out
     - 1
     - core interrupt request, level
   * - ``ctx_*``
     - 
     - 
     - context path, idle in variant A

Register map
------------

Registers are 32 bits at word addresses. An access to an address that is not
listed reads zero and ignores writes. A register behind a domain that is in
reset or has no clock answers after the bridge timeout (56 mgmt cycles from
the start of the access) with the error flag set, and a read returns
``0xDEAD0000`` with the domain number in the low byte (0 core, 1 sdram, 2
rx, 3 tx). A domain that answers after the timeout has its answer dropped. A
write that times out just as its domain leaves reset may still be carried
out.

The SPI port works in mode 0 with ``spi_sclk`` at most 6.25 MHz. A frame
starts with ``spi_cs_n`` low, an 8-bit command (0x02 write, 0x03 read), most
significant bit first, and a 16-bit address. A write follows with 32 data
bits. A read follows with 16 wait bits and then 32 data bits on
``spi_miso``. Eight status bits follow either, and each shows the access as
that bit leaves: bit 0 is set when the access ended with the bridge error,
bit 1 while the access is still open. ``spi_miso`` is released within three
mgmt cycles of ``spi_cs_n`` going high.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 10 46

   * - Address
     - Domain
     - Name
     - Reset
     - Function
   * - 0x0000
     - mgmt
     - ``ID``
     - 0x48494641 or 0x48494642
     - "HIFA" or "HIFB", the variant
   * - 0x0004
     - mgmt
     - ``VERSION``
     - 0x00010000
     - register map version
   * - 0x0008
     - mgmt
     - ``SOFT_RESET``
     - 0
     - bit 0 core, 1 sdram, 2 rx, 3 tx, held while set
   * - 0x000C
     - mgmt
     - ``CLOCK_STATUS``
     - 0
     - bit 0 core PLL lock, 1 sdram PLL lock, 2 tx PLL lock, 3 forwarded
       clock present, 4 rx locked, 5 peer locked, 6 link up (receiver
       locked and transmitter sending frames)
   * - 0x0010
     - mgmt
     - ``IRQ_STATUS``
     - 0
     - bit 0 link lost, 1 job error (set again every cycle while the core
       requests), 2 bridge timeout. Write one to clear.
   * - 0x0014
     - mgmt
     - ``IRQ_ENABLE``
     - 0
     - mask for ``IRQ_STATUS``
   * - 0x0018
     - mgmt
     - ``BRIDGE_ERROR``
     - 0
     - domain of the last timed-out access, bit 31 set while valid. Any
       write clears it.
   * - 0x0100
     - rx
     - ``RX_CRC_ERRORS``
     - 0
     - frames dropped on CRC, cut short or longer than 512 bytes. Cleared
       only by ``reset_n`` and ``SOFT_RESET`` bit 2, as is ``RX_RELOCKS``.
   * - 0x0104
     - rx
     - ``RX_RELOCKS``
     - 0
     - completed trainings
   * - 0x0108 to 0x0120
     - rx
     - ``RX_LANE_DELAY[0:6]``
     - 0
     - trained delay tap (bits 6:0) and alignment shift in bits (bits 11:8,
       0 to 7) per lane, frame lane last
   * - 0x0200
     - tx
     - ``TX_REPLAYS``
     - 0
     - replays started. Cleared by every tx reset, as is ``TX_FRAMES``.
   * - 0x0204
     - tx
     - ``TX_FRAMES``
     - 0
     - frames sent
   * - 0x0300
     - sdram
     - ``LOG_HEAD``
     - 0
     - number of job records written to the descriptor log. Records that
       the full store drops are not counted (SDRAM note).
   * - 0x0304
     - sdram
     - ``LOG_INDEX``
     - 0
     - record to read through ``LOG_WORD``. It reads back as written, and
       the record fetched is ``LOG_INDEX`` modulo 2^19.
   * - 0x0320 to 0x033C
     - sdram
     - ``LOG_WORD[0:7]``
     - 0
     - the eight words of the selected record, word ``k`` holding bits
       ``32k+31:32k`` of the record. A read waits for the fetch started by the
       last ``LOG_INDEX`` write.
   * - 0x0400
     - core
     - ``JOBS_DONE``
     - 0
     - jobs ended with status ``OK``
   * - 0x0404
     - core
     - ``JOBS_FAILED``
     - 0
     - jobs ended with any other status
   * - 0x0408
     - core
     - ``OPEN_JOBS``
     - 0
     - open job tags
   * - 0x0440 + 16e
     - core
     - ``ENGINE_BYTES_IN[e]``
     - 0
     - input bytes that engine ``e`` took, input drained after a status
       included
   * - 0x0444 + 16e
     - core
     - ``ENGINE_BYTES_OUT[e]``
     - 0
     - output bytes that engine ``e`` handed to the dispatcher
   * - 0x0448 + 16e
     - core
     - ``ENGINE_CYCLES[e]``
     - 0
     - core cycles in which engine ``e`` had a job, from taking it to its
       status, or drained input after a status
   * - 0x044C + 16e
     - core
     - ``ENGINE_STATE[e]``
     - 0
     - bit 0 a stream is bound, 1 engine busy, 3:2 jobs queued for the
       engine, 4 the current job's inbound credit open, 5 the bound stream
       failed at the dispatcher, which ends its jobs without ``start`` with
       ``STREAM_FAILED`` and engine 255, 15:8 the bound stream while bit 0
       is set, zero otherwise
   * - 0x0500
     - core
     - ``CTX_SAVES``
     - 0
     - B only: saves completed, lost ones not counted
   * - 0x0504
     - core
     - ``CTX_RESTORES``
     - 0
     - B only: restores completed, the engine's tables rebuilt
   * - 0x0508
     - core
     - ``CTX_LOSSES``
     - 0
     - B only: losses of the SDRAM's contents (``ctx_lost``) since the
       last core reset or peer's ``LINK_RESET``
   * - 0x050C
     - core
     - ``CTX_STATUS``
     - 0
     - B only: bits 3:0 queue entries, 4 transfer running, 5 transfer running
       without its engine, 6 table being swept, 7 queue head not eligible,
       10:8 engines waiting for a save, 14:12 engines waiting for a restore
   * - 0x0510
     - core
     - ``STREAM_SELECT``
     - 0
     - B only: stream whose entry ``STREAM_ENTRY`` reads, bits 7:0
   * - 0x0514
     - core
     - ``STREAM_ENTRY``
     - 0
     - B only: the selected stream's entry, bits 2:0 state (0 idle, 1
       active, 2 saving, 3 suspended, 4 restoring, 5 failed), 4:3 engine, 17:5
       saved window in 8-byte beats, 18 record valid

In A the addresses from 0x0500 read zero. ``JOBS_DONE``, ``JOBS_FAILED`` and
the engines' byte and cycle counts clear only with a core reset, in both
variants. In B the registers from 0x0500 and the stream table clear with a
core reset and with a peer's ``LINK_RESET``.

.. _descriptor log record:

.. list-table:: Descriptor log record (32 bytes, ``log_data`` and ``LOG_WORD``)
   :header-rows: 1
   :widths: 12 22 66

   * - Bytes
     - Field
     - Meaning
   * - 0
     - tag
     - job tag
   * - 1
     - stream
     - stream number from the descriptor
   * - 2
     - start, end, wrapper
     - byte 1 of the descriptor, bits 7:4 zero
   * - 3
     - engine
     - as in the status
   * - 4
     - error
     - as in the status
   * - 5
     - stream_end, stream_failed
     - byte 1 of the status
   * - 7:6
     - reserved
     - zero
   * - 11:8
     - in_length
     - from the descriptor
   * - 15:12
     - out_limit
     - from the descriptor
   * - 19:16
     - bytes_in
     - as in the status
   * - 23:20
     - bytes_out
     - as in the status
   * - 27:24
     - check
     - as in the status
   * - 31:28
     - cycles
     - as in the status

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - two jobs of one stream
     - they run on the engine that holds the stream, in descriptor order
   * - a status and a domain reset
     - a job's status is sent only after every data frame of the job is
       acknowledged. A reset that voids an unacknowledged data frame of the
       job ends it with ``RESET_ERROR`` instead.
   * - a register access and a domain reset
     - the access ends with the bridge error and the reset proceeds. An
       access that the domain had taken is never run again after the reset,
       and an answer already given keeps its data. The order of an access
       and a reset that meet in one cycle is free.
   * - a replay and new frames
     - the replay request wins at the next frame boundary. New frames wait
       until every retained frame from the replay point has been resent.
   * - an rx reset and a frame in the crossing FIFO
     - the frame is lost and was never acknowledged, so the ASIC replays it
   * - a ``nak`` and a cumulative acknowledge in one frame
     - the acknowledge frees frames before ``ack`` and the replay starts
       at ``ack``

In B the engines and the context manager add the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - two jobs of one stream
     - they run in descriptor order on the engine that holds the stream,
       even while it is saving or restoring it, and never on another engine
   * - a job of a stream being saved
     - the job waits until the save is complete, and the stream is then
       restored into the first engine that is free or holds an idle stream
   * - two streams and one engine
     - an engine that holds an idle stream is given to a waiting stream. The
       held stream is saved first, or failed without a save when it has
       failed. The new stream's jobs wait for the save.
   * - a save and a restore on one engine
     - the save first, in arrival order, and the restore only once the
       stream it loads is suspended with a valid record
   * - a job with ``start`` and a suspended or failed stream
     - the record is dropped and the stream starts afresh on the engine it
       is bound to. On an active, saving or restoring stream the job waits
       like any other.
   * - a job without ``start`` and an idle or failed stream that no engine
       holds
     - the job ends at once with ``STREAM_FAILED`` and engine 255. A failed
       stream that its engine still holds has the job ended there, as in A.
   * - an SDRAM loss and a suspended, saving or restoring stream
     - the stream fails. Its next job ends with ``STREAM_FAILED`` and engine
       255, or, when the job had an engine waiting for its restore, with
       ``RESET_ERROR`` from that engine, its later jobs then with
       ``STREAM_FAILED``. A job with ``start`` runs.
   * - an SDRAM loss and an engine waiting for its old stream's save
     - the engine starts its new stream, and the old stream fails
   * - a core reset or a peer's ``LINK_RESET`` and a swap
     - every open job ends, every stream is idle, and no beat of the swap
       reaches a later transfer
   * - a ``STREAM_ENTRY`` read and a change of that entry
     - the entry before or after the change, free
