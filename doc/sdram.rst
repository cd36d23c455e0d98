SDRAM controller and descriptor store
=====================================

The SDRAM controller (``sdram_ctrl``) drives one 32-bit SDR SDRAM on the top
banks at 125 MHz and serves two clients. The descriptor store (``desc_store``)
appends the core's 32-byte job records to a ring and reads one back through
the registers. Up to 16 records wait in the record FIFO and the core's log
register until the SDRAM takes them, and a record that finds no room is
dropped, so that no status waits for the log. While the SDRAM powers up or
the sdram domain is in reset, later records are therefore dropped, and an
sdram reset also drops the records that the FIFO holds. The context path
moves long bursts of 8-byte beats for the context manager of variant B. It is
idle in variant A but present, since both variants link the same shell. Every
clock crossing of the unit is inside it.

These notes give the part we assume, the schedule, the efficiency we measure
and the timing budget at the pins, with the SPI port's beside it.

Part and address map
--------------------

We design for a 512 Mb part organised as 16M x 32: 4 banks of 8,192 rows of
512 columns, 13 address lines, 9 column bits and 2 KB rows. The timing below
is that of a typical 166 MHz speed grade and is assumed, not taken from a
chosen vendor's data sheet. It must be checked against the part that the
board uses.

.. list-table:: Part timing (assumed)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Parameter
     - Value
     - Clocks at 8 ns
     - Slots used by the controller
   * - tRCD, ACTIVE to READ or WRITE
     - 18 ns
     - 3
     - 2
   * - tRP, PRECHARGE to ACTIVE
     - 18 ns
     - 3
     - 2
   * - tRC, ACTIVE to ACTIVE, same bank
     - 60 ns
     - 8
     - 4
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 us
     - 6
     - 3
   * - tWR, last write data to PRECHARGE
     - 2 clocks
     - 2
     - 2 after the WRITE
   * - tRFC, REFRESH to any command
     - 70 ns
     - 9
     - 5
   * - tRRD, ACTIVE to ACTIVE, other bank
     - 12 ns
     - 2
     - 1
   * - tMRD, MODE REGISTER SET to any command
     - 2 clocks
     - 2
     - 2 clocks
   * - Refresh
     - 8,192 rows in 64 ms
     - 976 on average
     - one every 960 clocks
   * - Power-up wait
     - 200 us
     - 25,000
     - 25,100 clocks

The mode register is written with 0x031: burst of two, sequential, CAS
latency 3, burst writes.

A beat address ``b`` (8-byte units, 23 bits) maps to column ``2 b[7:0]``,
bank ``b[9:8]`` and row ``b[22:10]``. A long transfer so changes row every
256 beats and moves to the next bank when it does.

.. list-table:: SDRAM map
   :header-rows: 1
   :widths: 25 25 50

   * - Bytes
     - Beat address
     - Contents
   * - 0 to 16 MB
     - 0x000000 to 0x1FFFFF
     - context slots, 64 KB each, addressed by ``ctx_cmd_addr``
   * - 16 MB to 32 MB
     - 0x200000 to 0x3FFFFF
     - descriptor log, record ``r`` at 16 MB + 32 (r mod 2^19)
   * - 32 MB to 64 MB
     - 0x400000 and up
     - unused

A context transfer that runs past the end of the context space wraps to its
start, and the ring wraps after 524,288 records.

Controller schedule
-------------------

Power-up
~~~~~~~~

After a reset the controller holds CKE low while the reset lasts and then
issues NOP for 25,100 clocks (200.8 us), PRECHARGE ALL, eight AUTO REFRESH
and MODE REGISTER SET. A later reset of the sdram domain skips the wait and
starts with PRECHARGE ALL at once, because rows left open by the interrupted
traffic would otherwise stay open past tRAS max. A flag that only
configuration clears tells the two cases apart.

Slots
~~~~~

The scheduler works in slots of two clocks, which a burst of two exactly
fills. In the first clock of a slot it reads the bank state and the requests
into flags, and in the second it issues one command and updates the state.
Every decision so spans one clock of logic, and a stream of READ or WRITE
commands, one per slot, keeps the data bus busy on every clock.

- A beat of a job issues when its row is open and tRCD has passed.
- Otherwise the beat's bank is precharged or activated.
- Otherwise the next row of the transfer, which lives in the next bank, is
  precharged and activated ahead of need. A row change inside a long
  transfer therefore costs nothing.
- A WRITE waits three slots after a READ for the bus to turn around.

Rows stay open after use, so that a job that continues in the same row pays
no activation. Refresh closes them.

Jobs
~~~~

A job is a log record write or fetch of four beats, or a chunk of up to 16
beats of a context transfer. The next job is chosen in the slot whose column
command ends the running one, in this order:

1. a record fetch asked for by a ``LOG_INDEX`` write, because a ``LOG_WORD``
   read waits for it;
2. a record write from the core;
3. the next chunk of the context transfer.

A context chunk starts only when the write FIFO holds all its beats, or the
read FIFO has room for all of them. A core that stalls its context data can
therefore never hold up the log, and a beat never waits inside a chunk. The
controller books each chunk against claim pointers that run ahead of the
FIFO pointers seen across the crossing, so the check needs no in-flight
count. Claims on the read FIFO stop at 511 of its 512 entries, because its
room flag is registered and may hide the last entry, and a read beat is then
never refused.

Refresh
~~~~~~~

The controller owes one refresh every 960 clocks (7.68 us), which gives a
full sweep of the 8,192 rows in 62.9 ms. Owed refreshes are served:

- between transfers, as soon as no request waits;
- inside a transfer when four are owed, by PRECHARGE ALL and four refreshes
  in a row, about 50 clocks for every 3,840 clocks of traffic.

If nine are ever owed, more than the part allows to be postponed, its
contents may have decayed and ``ctx_lost`` pulses once.

Efficiency
----------

The unit testbench streams 4,096 beats (32 KB, half a context swap) in each
direction and counts the clocks from the first to the last data word at the
part, refresh included.

.. list-table:: Bus efficiency on a 4,096-beat transfer
   :header-rows: 1
   :widths: 25 25 25 25

   * - Direction
     - Data words
     - Clocks
     - Efficiency
   * - Write
     - 8,192
     - 8,340
     - 98.2%
   * - Read
     - 8,192
     - 8,340
     - 98.2%

Most of the 148 clocks lost go to two refresh batches of four. Row changes
cost nothing, because the next row is open before the transfer reaches it. The target is 85%, and the plan's figure of 70% holds with room for the
log traffic. From the command at the core port to the last word the write
takes 67.0 us, 500 MB/s peak times 98%.

Interface timing at the pins
----------------------------

Every command, address, mask and data register sits in the I/O logic of its
pad. They are instantiated as the I/O register primitives (``OFS1P3DX``,
``OFS1P3BX`` for the active-high idle levels and the tristate control, and
``IFS1P3DX`` for input data), which carry the ``syn_useioff`` attribute, and
nextpnr packs each into the IOLOGIC of the pad it drives. Each data pad has
its own tristate register. The ``sdram_clk`` pad is driven by an ``ODDRX1F``
clocked by ``clk_shift`` with D0 high and D1 low.

``clk_shift`` must lag ``clk`` by 180 degrees (4.0 ns). Clock and data then
leave through the same kind of I/O register, so their clock-to-out tracks,
and the part samples each command in the middle of its 8 ns.

.. list-table:: Assumed figures
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Source
   * - FPGA clock-to-pad, I/O register or ODDRX1F, LVCMOS33
     - 1.5 to 4.5 ns
     - assumed, over process, voltage and temperature
   * - Skew between two such pads of one device
     - 0.5 ns
     - assumed
   * - FPGA input register setup and hold at the pad
     - 0.5 ns, 0.5 ns
     - assumed
   * - Board trace, clock, command and data
     - 0.5 ns, matched to 0.1 ns
     - assumed
   * - Part input setup and hold (tIS, tIH)
     - 1.5 ns, 0.8 ns
     - assumed
   * - Part access time and output hold, CAS latency 3 (tAC, tOH)
     - 5.4 ns, 2.5 ns
     - assumed

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

A command launched at FPGA edge ``L`` reaches the part at ``L + tCO + 0.5``.
The part's clock edge arrives at ``L + 4.0 + tCO + 0.5``. With the pad skew
and the trace mismatch the part sees:

- setup: 4.0 - 0.5 - 0.1 - 1.5 = 1.9 ns of margin;
- hold: 8.0 - 4.0 - 0.5 - 0.1 - 0.8 = 2.6 ns of margin.

Read data
~~~~~~~~~

A READ launched at ``L`` is clocked into the part at
``E = L + 4.0 + tCO + 0.5``. Its first word is valid at the FPGA pad from
``E + 16 + tAC + 0.5`` to ``E + 24 + tOH + 0.5``, and the input registers
capture it at ``L + 32`` (``READ_CAPTURE`` = 4 clocks). The path from the FPGA
clock to the part and back moves with the FPGA corner, so each corner leaves
one side short:

- slow corner (tCO 4.5 ns): the word is valid from 30.9 ns, so setup has
  32 - 30.9 - 0.5 = 0.6 ns of margin, and hold has several;
- fast corner (tCO 1.5 ns): the word is valid until 33.0 ns, so hold has
  33.0 - 32 - 0.5 = 0.5 ns of margin, and setup has several.

The testbench model delays its read data by the clock path plus the return
path (``PATH_NS``, 3.0 ns by default). Reads are correct at 2.5 and 5.5 ns,
the two corners above, and fail at 1.0 and 7.0 ns. A board whose round trip
is longer than the corners above needs ``READ_CAPTURE`` = 5.

SPI port
~~~~~~~~

The register port has no clock of its own in the FPGA. ``spi_sclk``,
``spi_cs_n`` and ``spi_mosi`` each pass two flip-flops in the 25 MHz mgmt
clock, and a third flip-flop on ``spi_sclk`` finds its rising edge. The frame
logic takes all three as they were sampled at one mgmt edge ``E``, the first
that sees ``spi_sclk`` high. If the rising edge reaches its flip-flop at
``R``, then ``E`` lies between ``R - 0.5`` and ``R + 40.5`` ns, one mgmt
period widened by the setup and hold. ``spi_miso`` is loaded at the second
mgmt edge after ``E``. A mode 0 slave would change it on the falling edge,
but at 6.25 MHz that edge is seen too late. The synchronizers and the
``spi_miso`` register sit in the fabric, not in the I/O logic.

.. list-table:: Assumed figures, SPI port
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Source
   * - FPGA input register setup and hold
     - 0.5 ns, 0.5 ns
     - assumed, as above
   * - FPGA pad to synchronizer, LVCMOS33
     - 0.5 to 6 ns
     - assumed, input buffer and routing
   * - Skew between the three inputs at their flip-flops
     - 3 ns
     - assumed
   * - FPGA clock-to-pad of ``spi_miso``, LVCMOS33
     - 1.5 to 10 ns
     - assumed, the I/O register figure above plus 5.5 ns of routing
   * - Board trace, each SPI line
     - 0 to 1 ns
     - assumed
   * - Controller ``spi_sclk`` high and low time at 6.25 MHz
     - 72 ns or more
     - assumed, duty cycle 45% to 55%
   * - Controller ``spi_mosi`` change after the falling edge
     - 0 to 10 ns
     - assumed
   * - Controller ``spi_cs_n`` low to the first rising edge, and the last
       rising edge to ``spi_cs_n`` high
     - 80 ns or more
     - assumed
   * - Controller ``spi_cs_n`` high between frames
     - 160 ns or more
     - assumed
   * - Controller ``spi_miso`` setup and hold at the rising edge
     - 10 ns, 5 ns
     - assumed

The inputs must be steady while ``E`` samples them, from ``R - 1.0`` to
``R + 41.0`` ns. The board and the input paths move ``spi_mosi`` and
``spi_cs_n`` by up to 4 ns against ``spi_sclk``. This gives:

- ``spi_sclk`` high and low: each must span a mgmt edge with its setup and
  hold, 41 ns against 72 ns, a margin of 31 ns;
- ``spi_mosi`` setup: the last change is at most ``R - 72 + 10 + 4`` =
  ``R - 58`` ns, a margin of 57 ns;
- ``spi_mosi`` hold: the next change is at least ``R + 72 - 4`` = ``R + 68``
  ns, a margin of 27 ns;
- ``spi_cs_n`` falls at least 76 ns before ``R`` of the first bit, a margin of
  75 ns, and rises at least 76 ns after ``R`` of the last bit, a margin of
  35 ns. Its high time of 160 ns against 41 ns leaves 119 ns.

At the controller, a ``spi_miso`` bit changes after the rising edge that
sampled the bit before it, by the trace, the input path, ``E - R``, two mgmt
periods, the clock-to-pad and the trace again:

- earliest: 0 + 0.5 - 0.5 + 80 + 1.5 + 0 = 81.5 ns, after the falling edge
  at 80 ns. The controller's hold has a margin of 76.5 ns;
- latest: 1 + 6 + 40.5 + 80 + 10 + 1 = 138.5 ns. The next rising edge comes
  at 160 ns, so setup has 160 - 138.5 - 10 = 11.5 ns of margin.

The port thus runs up to about 6.7 MHz on these figures, and the interface's
limit of 6.25 MHz holds with 11.5 ns to spare. The unit testbench runs the
port at half periods of 80 and 500 ns with no delay on any line, so these
margins are not simulated.

Registers
---------

The registers of the sdram domain are those of the interface note. The store
decodes a request in the clock it arrives and answers in the next clock,
except for one case. It reads the register bus only in the request clock,
so an answer that comes after the bridge timeout acts on nothing else. A
``LOG_WORD`` read that still waits when the next request arrives is
dropped, so its answer never follows that request, and the bridge port
drops an answer that comes after the timeout.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Address
     - Name
     - Behaviour
   * - 0x0300
     - ``LOG_HEAD``
     - records written since the sdram reset, dropped records not counted.
       It counts a record once its last WRITE has been issued, so a fetch of
       it sees the new data.
   * - 0x0304
     - ``LOG_INDEX``
     - a write selects record ``LOG_INDEX mod 2^19`` and asks for its fetch
   * - 0x0320 to 0x033C
     - ``LOG_WORD[0:7]``
     - word ``k`` of the fetched record, bits ``32k+31`` to ``32k`` of
       ``log_data``. A read waits while a fetch is asked for or running.

A fetch takes at most about 100 clocks (a chunk, a refresh batch and the four
beats), well inside the bridge timeout. During the 200 us power-up sequence
after configuration no fetch runs, so a ``LOG_WORD`` read after a
``LOG_INDEX`` write in that time ends with the bridge error. ``LOG_HEAD`` and ``LOG_INDEX`` answer at
once.

.. list-table:: Where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a ``LOG_INDEX`` fetch and a record write to the same slot
     - both are whole jobs, so the fetched record is the old one or the new
       one, never a mix. Which one is free.
   * - a ``LOG_HEAD`` read and a record write completing
     - the count before or after the record, free
   * - a ``LOG_WORD`` read and a ``LOG_INDEX`` write
     - the bridge serves one access at a time, so the read returns the
       record selected by the last completed write
   * - a context chunk and a log request
     - the log request goes first at the next chunk boundary

Resets and lost contents
------------------------

``ctx_lost`` is a one-clock pulse in the core domain. It is raised when:

- the sdram domain is reset, which a loss of the SDRAM PLL's lock also does;
- nine refreshes are owed.

An sdram reset flushes the three context FIFOs and the record FIFO, and
none of their core ports accepts a transfer until both domains are out of
reset. The records already in the SDRAM survive a reset shorter than the
retention time. ``LOG_HEAD`` restarts at zero, so new records overwrite the
ring from its start.

A core reset flushes the same FIFOs. The controller then drops the context
transfer it was running, the read data still on its way and a record it was
writing, so that no beat of the old transfer reaches the core after the
reset. It raises no ``ctx_lost``, and neither does an sdram reset that is
still on when the core reset ends.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - From, to
     - Method
   * - context command, 35 bits
     - core, sdram
     - gray-coded FIFO, 4 entries in distributed RAM
   * - context write data, 64 bits
     - core, sdram
     - gray-coded FIFO, 32 entries in distributed RAM
   * - context read data, 64 bits
     - sdram, core
     - gray-coded FIFO, 512 entries in two EBRs
   * - job records, 256 bits
     - core, sdram
     - gray-coded FIFO, 16 entries in distributed RAM
   * - FIFO resets
     - both
     - either reset asserts both sides at once, each side releases on its
       own clock after three flip-flops and then waits two more for the far
       side's release
   * - core reset seen by the controller
     - core, sdram
     - reset synchronizer, two flip-flops
   * - sdram reset seen for ``ctx_lost``
     - sdram, core
     - reset synchronizer, two flip-flops, then two flip-flops of the core
       reset
   * - missed refresh
     - sdram, core
     - toggle through three flip-flops, cleared with the sdram reset, then
       two flip-flops of the core reset

Verification
------------

The unit testbench (``tests/unit/sdram_spi``) runs the controller against the
SDRAM model, which checks every command against the part timing above, the
refresh schedule and tRAS max, and inverts the data of any row that has gone
64 ms without a refresh or an activation.

- 4,096-beat context write and read with the efficiency measured, 600-beat
  transfers that wrap and stall, and sixteen bank 0 transfers with record
  fetches between their chunks.
- Log records written, counted and read back, also during bursts.
- An sdram reset and a core reset in the middle of transfers, and a
  register access in the first clock after the sdram reset.
- Refresh never late in normal traffic (at most 2 owed), ``ctx_lost`` when
  refresh is withheld for ten intervals, and record data lost after the
  sdram domain is held in reset for 65 ms.
