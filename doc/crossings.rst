Clock crossings
===============

Every crossing of the design is inside the shell. The shell has seven clocks:
mgmt (25 MHz, the oscillator), core (90 MHz), sdram (125 MHz), rx (150 MHz,
divided from the forwarded clock), rx_edge (300 MHz), tx (150 MHz) and tx_edge
(300 MHz). The edge clocks reach only the I/O cells, and each word clock is
divided from its own edge clock with a fixed phase set by the start-up
sequence, so the edge-to-word transfers inside ``IDDRX2F`` and ``ODDRX2F``
are not crossings.

We use four methods, each from its own module:

* **Level sync** (``cdc_sync``): two flip-flops for a level whose bits are
  independent of each other.
* **Reset sync** (``cdc_reset``): assertion is asynchronous, release passes
  three flip-flops of the destination clock.
* **Event count** (``cdc_event``): the source counts pulses in a 4-bit gray
  code, which crosses through two flip-flops, and the destination replays one
  pulse per step. Up to 15 events can be in flight.
* **Gray FIFO** (``cdc_fifo``): pointers cross in gray code through two
  flip-flops and the data stays in the memory until the pointer that covers
  it has crossed. Either side's reset resets both sides, its own at once
  and the far one on the far clock (see `Reset crossings`_), and each port
  waits for the far side's release through a level sync.

The bound is the largest routed delay, from the launching flip-flop to the
first flip-flop of the destination, that the method tolerates. For a gray
value it is one period of the faster of the two clocks, so that two bits of
one update never land in different destination cycles. For FIFO data it is
the two destination periods that the pointer takes to cross. A level and a
reset have no bound beyond settling within two destination periods, since
every flip-flop of the value may resolve either way.

Link receiver
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 18 32

   * - From
     - To
     - Signal
     - Method
     - Bound
   * - rx
     - core
     - frame buffer pointers (``link_rx.buffer``, 10 bits each way)
     - gray FIFO
     - 6.67 ns per pointer bit, frame data 22.2 ns
   * - rx
     - core
     - ``rx_locked`` to ``rx_up``
     - level sync
     - 22.2 ns
   * - rx
     - core
     - ``crc_error`` to ``rx_crc_error``
     - event count
     - 6.67 ns per count bit
   * - rx, core
     - core, rx
     - both-side resets and the far side alive flag of the frame buffer
     - reset sync, level sync
     - 22.2 ns, 6.67 ns
   * - rx
     - tx
     - ``rx_locked``, ``peer_training``, ``peer_ready``
     - level sync, three independent bits
     - 13.3 ns
   * - rx
     - mgmt
     - ``framing_lost`` (in ``reset_ctrl``)
     - event count
     - 6.67 ns per count bit
   * - rx
     - mgmt
     - bit 4 of the forwarded clock presence counter (in ``clock_gen``)
     - level sync, toggles every 107 ns
     - 80 ns
   * - rx
     - mgmt
     - ``rx_locked``, ``peer_ready`` for ``CLOCK_STATUS``
     - level sync
     - 80 ns

Link transmitter
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 18 32

   * - From
     - To
     - Signal
     - Method
     - Bound
   * - core
     - tx
     - outbound beats (``link_tx.crossing``, 5-bit pointers each way)
     - gray FIFO in LUT memory
     - 6.67 ns per pointer bit, beat data 13.3 ns
   * - tx
     - core
     - ``sending`` to ``tx_up``
     - level sync
     - 22.2 ns
   * - tx
     - core
     - tx reset into the retain ring and ``tx_retain_lost``
     - reset sync
     - 22.2 ns
   * - core
     - tx
     - ``replay_started`` to ``TX_REPLAYS``
     - event count
     - 6.67 ns per count bit
   * - tx
     - mgmt
     - ``sending`` for ``CLOCK_STATUS`` bit 6
     - level sync
     - 80 ns

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 18 28

   * - From
     - To
     - Signal
     - Method
     - Bound
   * - pin
     - every domain
     - ``reset_n``
     - reset sync
     - none, asynchronous assertion
   * - PLL
     - core, sdram, tx
     - ``LOCK`` of each PLL into its domain reset
     - reset sync
     - none
   * - PLL
     - mgmt
     - tx PLL lock for the start-up sequencer, locks for ``CLOCK_STATUS``
     - level sync
     - 80 ns
   * - mgmt
     - core, sdram, rx, tx
     - ``SOFT_RESET`` bits, edge clock ready flags, framing restart
     - reset sync
     - none
   * - core request
     - mgmt
     - a core reset seen, a flag set by the reset request (in ``reset_ctrl``)
     - asynchronous set, level sync
     - none
   * - mgmt
     - core
     - count of core resets to ``core_epoch`` (in ``reset_ctrl``), 8 bits
     - level sync of a gray count
     - 11.1 ns
   * - mgmt
     - rx_edge, tx_edge
     - ``ECLKSYNCB`` stop and the ``CLKDIVF``, ``IDDRX2F`` and ``ODDRX2F``
       resets
     - start-up sequence, four management cycles between steps
     - 160 ns between steps
   * - mgmt
     - rx
     - counter reset of ``RX_CRC_ERRORS`` and ``RX_RELOCKS``
     - reset sync
     - none

Register bridge and SDRAM
-------------------------

These crossings belong to ``spi_regs`` and ``sdram_ctrl`` and are listed here
so that the shell has one list.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 18 28

   * - From
     - To
     - Signal
     - Method
     - Bound
   * - mgmt
     - core, sdram, rx, tx
     - bridge request, with write flag, address and data held stable until
       the answer
     - four-phase handshake, level sync of the request
     - data settles within the two destination cycles of the request sync
   * - core, sdram, rx, tx
     - mgmt
     - bridge acknowledge, with the read data held until the request falls
     - four-phase handshake, level sync of the acknowledge
     - 80 ns
   * - pins
     - mgmt
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - level sync, sampled at 25 MHz
     - 80 ns
   * - core
     - mgmt
     - ``irq`` of the core
     - level sync
     - 80 ns
   * - core
     - sdram
     - descriptor log records, context commands and write data
     - gray FIFO
     - 8 ns per pointer bit
   * - sdram
     - core
     - context read data, ``ctx_lost``
     - gray FIFO, reset sync and a toggle
     - 8 ns per pointer bit

Checking the bounds
-------------------

nextpnr reports paths between unrelated clocks but does not apply these
bounds, and no step of the flow compares the routed delays with them yet. In
the link and clocking modules every synchronizer flip-flop carries the
``async_reg`` attribute, and the names end in ``capture`` and ``stable``, or
``chain`` for the reset synchronizers, so a script can find each crossing in
the routed netlist.

Reset crossings
---------------

Every domain reset asserts asynchronously in its own domain. When the reset
of one register asserts while a register of the same clock that it feeds
stays out of reset, the fed register sees its input change at any point of
its clock period and can take a mix of old and new bits. ``make rdc`` elaborates both variants
with Yosys (``read_slang``, ``proc``, ``flatten``, no mapping), and
``scripts/check_rdc.py`` lists every register with an asynchronous reset or
set whose next value or enable depends through logic on a register of the
same clock with another reset. A pair is dropped when the source's reset can
assert only together with the destination's, which holds in three cases:

* The netlist shows it. The source reset reaches the destination reset
  through OR gates, inversions or the asynchronous set of a synchronizer
  (``cdc_reset`` and the ones inside ``cdc_event`` and ``cdc_fifo``).
* Every assertion of the source reset is launched by registers of the
  destination's own clock, as for the framing restart inside ``reset_ctrl``,
  so the path is a same-clock one.
* A line of ``tests/rdc_resets.tsv`` gives the reason. Its one line covers
  ``rx_edge_rst``, which the start-up sequencer raises at the edge where it
  clears ``rx_clock_up`` and so asserts ``rx_rst``.

Accepted crossings are listed in ``tests/rdc_waivers.tsv``, each with the
destination's width and a reason. The check fails on a crossing without a
waiver, on a waiver that matches nothing, on any cell or connection that it
does not model, and when no register meets another reset in its clock,
which would mean that the netlist was not read as intended. A small case in ``tests/cases/rdc`` runs first. It holds
two planted crossings and one safe path of each kind, and must give exactly
the planted pair.

The design keeps such crossings out in three ways. Each side of a crossing
FIFO takes its own reset at once and the far side's reset through a
``cdc_reset`` whose first stage alone is set asynchronously
(``CLOCKED``), so it asserts on the side's own clock two edges late, one
edge before the far pointer's jump to zero could reach ``rd_valid`` or
``wr_ready``. The SDRAM controller's core reset flag is the same form with
two stages. The outbound frame builder's intake registers take the
crossing's own read reset (``rd_resetting``), so they clear in the same
cycle as the head that they copy. Counters that survive another domain's
reset (``RX_CRC_ERRORS``, ``RX_RELOCKS``, ``TX_REPLAYS``, ``TX_FRAMES``,
``CTX_LOSSES``) count a pulse taken through two flip-flops of their own
reset.

Registers without an asynchronous reset are not taken as destinations. The
core resets synchronously, so paths from the shell into the core are not
checked, although the crossing FIFOs' core sides now take a shell domain's
reset on the core clock. Nor do we compare the routed delay of a same-clock
reset path with the clock period.

The check finds 22 crossings, 20 in A and 22 in B, and every one is waived.

.. list-table::
   :header-rows: 1
   :widths: 26 24 8 8 34

   * - Destination (reset)
     - Source (reset)
     - Clock
     - Bits
     - Reason for the waiver
   * - ``capture`` stage of ``crc_sync``, ``relock_sync`` (``rx_stat_rst``)
       and ``replay_sync`` (``tx_rst``)
     - ``crc_error``, ``relock`` (``rx_rst``), ``replay_event`` output
       (core or tx reset)
     - rx, tx
     - 1
     - first stage of the counter's synchronizer, which may go metastable by
       design
   * - B: ``capture`` stage of ``up_sync`` and ``event_sync``
       (``core_rst``)
     - ``reset_seen`` (``sdram_rst``), ``missed_event`` (sdram or core
       reset)
     - core
     - 1
     - first stage of the ``ctx_lost`` synchronizers
   * - ``reset_ctrl.core_seen_sync`` (``mgmt_rst``)
     - ``core_seen`` (core reset request)
     - mgmt
     - 1
     - first stage of its synchronizer
   * - ``link_tx.tx_up`` (``core_rst``)
     - ``sending_sync.stable`` (core or tx reset)
     - core
     - 1
     - a level that falls a cycle early or late
   * - ``link_tx.held_before`` and ``tx_retain_lost`` (``core_rst``)
     - ``held_reset`` output (``tx_rst``)
     - core
     - 1
     - the rise is masked and the fall that is detected is synchronous
   * - 13 ``ODDRX2F`` of ``link_tx_lanes`` (``tx_edge_rst``)
     - ``data_word`` and ``frame_word`` (``tx_rst``)
     - tx
     - 1
     - one upset word on the wire in a frame that the reset cuts
