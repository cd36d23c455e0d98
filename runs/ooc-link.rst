Link logic out of context
=========================

Commit: 493626e

We placed and routed ``link_rx`` and ``link_tx`` alone with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static`` at a third above their clocks: 200 MHz for the rx and tx
word clocks and 120 MHz for the core clock. The lane cells (``DELAYF``,
``IDDRX2F``, ``ODDRX2F``) must sit on pins, so they live in
``link_rx_lanes`` and ``link_tx_lanes`` and stay out of these runs. The
commands are the ``ooc-rx`` and ``ooc-tx`` targets of the link loopback
test's makefile, with the synthesis in ``yosys`` (``read_slang``,
``synth_ecp5``).

Result
------

The core clock passes with margin on both sides. The word clocks pass their
own 150 MHz but miss the 200 MHz target, by up to 12% for rx and by 0.1 to
11% for tx, on three seeds:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - rx_clk
     - core_clk (rx)
     - tx_clk
     - core_clk (tx)
   * - 1
     - 175.1 MHz
     - 195.3 MHz
     - 177.1 MHz
     - 166.1 MHz
   * - 2
     - 175.1 MHz
     - 195.4 MHz
     - 182.1 MHz
     - 150.8 MHz
   * - 3
     - 179.8 MHz
     - 194.1 MHz
     - 199.9 MHz
     - 169.2 MHz

::

  ERROR: Max frequency for clock   'rx_clk': 175.10 MHz (FAIL at 200.00 MHz)
  Info: Max frequency for clock 'core_clk': 195.27 MHz (PASS at 120.00 MHz)
  ERROR: Max frequency for clock   'tx_clk': 177.09 MHz (FAIL at 200.00 MHz)
  Info: 1.48 ns logic, 4.02 ns routing

The remaining worst paths are short in logic and long in routing: the
training sequencer's clock enables in the receiver, and the 16-way byte
choice of the transmit gearbox. Going further needs fewer loads on those
nets or a placement constraint, and we have not tried either.

Cause and fix
-------------

The first complete version ran at 81 MHz (rx) and 92 MHz (tx), and its tx
core side failed at 113 MHz. Three things made the long paths:

* **The CRC as one chain of byte steps.** A 48-bit word through the step
  function alone ran at 105 MHz. We split the CRC into a term of the register
  and a term of the data, each an XOR over fixed bits worked out at
  elaboration, and register the data term a stage early. The loop then holds
  an XOR of at most 19 bits, and the same block alone runs at 268 MHz. The
  receiver checks against the CRC-32 residue advanced over the padding, so it
  needs no byte masks, and the transmitter feeds the CRC with leading zero
  bytes and a start value wound back over them, so its words are always
  whole.
* **Arithmetic in the control.** Byte positions, frame ends and padding were
  computed from counters in the same cycle as the packer used them. They now
  come from registers computed one word ahead, the packer shifts by a
  registered byte count, and every variable index became a choice on a
  register. The transmitter's header work (length, beat count, the length
  modulo the word size) is spread over three cycles before a frame starts.
* **The crossing FIFOs.** Gray-to-binary conversion, the fill compare and the
  ready logic formed one path into the far clock. The converted pointers and
  ``wr_ready`` are now flip-flops, with one entry of margin, and
  ``txf_ready`` comes from a flip-flop through a holding register.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Step
     - rx_clk
     - tx_clk
     - core (rx)
     - core (tx)
   * - first complete version
     - 80.6
     - 92.1
     - 160.6
     - 112.9 (fail)
   * - counts one word ahead, registered word classes
     - 110.7
     - 92.1
     - 133.9
     - 112.9 (fail)
   * - CRC split, registered ``txf_ready``
     - 118.6
     - 116.4
     - 173.0
     - 140.1
   * - registered FIFO pointers and room
     - 153.0
     - 131.4
     - 197.0
     - 147.7
   * - header over three cycles, offset and tail tables, CRC selects
     - 175.1
     - 182.1
     - 195.3
     - 155.9
   * - header beat of 8 bytes, as the interface note now has it
     - 175.1
     - 177.1
     - 195.3
     - 166.1

All figures are MHz at seed 1. The loopback test passed after every step.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 14 14 16

   * - Unit
     - LUT4
     - of which carry
     - FF
     - EBR
     - Budget
   * - ``link_rx``
     - 3,192
     - 478
     - 1,550
     - 2
     - 1,800 LUTs, 4 EBRs
   * - ``link_tx``
     - 3,451
     - 308
     - 2,077
     - 4
     - 1,600 LUTs, 4 EBRs

``link_tx`` also holds 404 LUTs of distributed RAM for the crossing FIFO and
the frame table. Both units are over the specification's LUT estimate, by
1,392 and 1,851 LUTs. The largest parts are the per-lane training state of the
receiver (seven lanes with eye tracking and alignment history), the
receiver's packer and flush buffer, the transmitter's two-beat window with its
16-way choices, and the pipeline registers added for timing.

The whole shell, synthesized alone with ``spi_regs`` and ``sdram_ctrl``,
takes 7,174 LUT4, 567 carry cells, 222 distributed RAM cells, 5,613
flip-flops and 8 EBRs. Placed and routed with a stub core and the pin plan,
it meets every real clock: rx 171.9 MHz and tx 185.9 MHz against 150, core
126.5 MHz against 90, sdram 176.3 MHz against 125 and mgmt 133.2 MHz against
25. That run also shows the edge clocks where we planned them (bank 2 ECLK0,
bank 3 ECLK0 and ECLK1, bank 7 ECLK0) and a bitstream that packs.

Not checked
-----------

* No run meets 200 MHz on the word clocks, so the third of margin is not
  there. The real 150 MHz passes in context and out of context.
* Paths between clocks are reported by nextpnr but not bounded, and the
  crossing bounds are not yet checked in the routed delays.
* The placed shell used a stub core, so the core region and the locked shell
  placement were not exercised.
* The first placed shell did not pack: ``ecppack`` stopped with ``cannot set
  KEEPER`` on the SDRAM data pins, a pull mode that these pins do not have.
  The pin plan now gives them ``PULLMODE=DOWN``, the pin check rejects any
  pull mode other than ``UP``, ``DOWN`` and ``NONE``, and the shell placed
  and routed again with the same figures packs without error.

Area cut and 200 MHz
--------------------

Commit: 903c240

The link logic was cut while the units were made to fit variant A, and the
word clocks were brought to 200 MHz out of context. The frames, CRC, sequence
numbers, replay, credits and training rules are unchanged. We measured each
unit synthesized alone with ``synth_ecp5 -nowidelut``, as the full design now
is, and counted packed LUT cells (``TRELLIS_COMB``, carry included). The
``ooc-rx`` and ``ooc-tx`` targets now synthesize the same way, keep one log per
seed, and ``ooc-area`` gives the packed counts.

Where the area went:

* **The transmit gearbox.** With 12 lanes a word starts at an even offset into
  the two-beat window, so each byte has 8 candidates, not 16. Each byte now has
  its own one-hot copy of the offset, cleared where the byte carries no data,
  and the choice is an AND-OR. The lead alignment of the CRC words and the
  choice of CRC bytes on the wire are one-hot as well, and pattern words carry
  their bytes through the pipeline, so the last stage needs no three-way choice.
* **The receive packer.** The shifting 16-byte accumulator with its flush
  buffer became a ring of two beats written at a one-hot write position. A
  frame starts on a beat boundary, so each beat is one half of the ring, and a
  last beat that spills behind a complete one goes out in the next cycle.
* **The training state.** The seven lanes share one set of run and eye
  arithmetic. After each tap the per-lane state rotates once round during the
  move and settle that follow, and the centres are taken in a second pass at
  the end of the sweep. The phase search turns each captured window and
  compares it with the fixed patterns, and shifts are kept to the 0 to 7 bits
  that a valid plan gives.
* **Room in the retain ring.** The space in use is compared with constants
  instead of subtracting it from the sizes first.

Where the time went, once the long paths were known:

* The pops from the transmit crossing enable every data register of its read
  side. A frame start and the wish for a refill are now flip-flops worked out
  from the next state, the header arithmetic takes one more stage, and the
  crossing keeps its pointer compares and pointer steps in registers.
* The CRC start value of a frame rides in its first data term, so the
  transmit loop only clears the register.
* Inbound words pass one more register stage, which holds the lane compare and
  the frame-lane history, and the length checks and the expected residue are
  registered.
* The training sequencer's count compares, pattern compares, shift plan and
  lane agreement are registered. The plan is used three cycles after the
  search, and the verify step sees each word two cycles late.

Packed LUT cells, each unit synthesized alone:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 537e794
     - 903c240
     - Change
   * - ``link_rx_train``
     - 1,541
     - 965
     - -576
   * - ``link_rx_frame``
     - 1,484
     - 1,104
     - -380
   * - ``link_rx`` (whole, with crossing and registers)
     - 3,378
     - 2,420
     - -958
   * - ``link_tx_frame``
     - 1,792
     - 1,611
     - -181
   * - ``link_tx_retain``
     - 1,287
     - 1,260
     - -27
   * - ``link_tx`` (whole, with crossing and registers)
     - 3,526
     - 3,312
     - -214

The carry cells of ``link_rx`` fell from 239 to 160 and its flip-flops from
1,544 to 1,526. ``link_tx`` has 161 carry cells against 154 and 2,136
flip-flops against 2,077. The EBRs (2 and 4) and the 101 distributed RAM
cells of ``link_tx`` are unchanged.

Maximum frequency after routing, ``--placer static``, rx and tx at 200 MHz and
core at 120 MHz (MHz, 537e794 on seeds 1 to 3):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Seed
     - rx_clk
     - core_clk (rx)
     - tx_clk
     - core_clk (tx)
   * - 1
     - 202.6 (169.0)
     - 189.4 (192.3)
     - 209.7 (185.1)
     - 168.2 (158.3)
   * - 2
     - 208.7 (178.8)
     - 192.3 (195.2)
     - 207.8 (185.0)
     - 160.9 (166.3)
   * - 3
     - 202.3 (174.2)
     - 196.4 (194.0)
     - 204.5 (174.7)
     - 163.5 (166.2)
   * - 4
     - 201.0
     - 194.9
     - 199.7
     - 172.2
   * - 5
     - 199.9
     - 190.5
     - 210.6
     - 162.3

::

  Info: Max frequency for clock   'rx_clk': 202.63 MHz (PASS at 200.00 MHz)
  Info: Max frequency for clock 'core_clk': 189.39 MHz (PASS at 120.00 MHz)
  Info: Max frequency for clock   'tx_clk': 209.69 MHz (PASS at 200.00 MHz)
  Info: Max frequency for clock 'core_clk': 168.18 MHz (PASS at 120.00 MHz)

Both word clocks pass on seeds 1 to 3. Seed 5 misses by 0.1% on rx_clk and
seed 4 by 0.2% on tx_clk, so the margin at 200 MHz is thin. The worst
remaining paths are five or six LUTs with long routes, in the training
sequencer's next state and in the receive ring's write selects.

The loopback test passed after every step, on seeds 1 to 5. Against the
previous RTL it gives the same trained taps and shifts on seeds 1 to 3, and a
link-up at 43.9 us against 43.7 us. The extra time is the centre pass and the
pipeline stages, about 0.1 us a training. ``make unit`` and ``make top-sim``
give the results of 537e794, with the same 12 of 17 scenarios passing.

Not met or not checked:

* The requirements' estimates are still exceeded: ``link_rx`` by 620 LUT
  cells (2,420 against 1,800) and ``link_tx`` by 1,712 (3,312 against 1,600).
  The largest parts left are the transmit CRC terms over 48-bit words, the
  retain ring's frame table in distributed RAM with two read ports and its
  holding register, and the receive ring's byte placement.
* The full design was not synthesized again, so the per-module counts with the
  hierarchy kept were not remeasured.
* The 12-lane receiver and 6-lane transmitter of the far end are covered only
  by the loopback test, not by a timing run.
* The placed shell with a stub core and the four-state run were not repeated.

Shorter paths for the full chip
-------------------------------

Commit: 9a6a72e

At full size (variant B at f153bef) the tx word clock reached only
137.7 MHz, through eight LUT levels of the core-to-tx crossing FIFO's read
side and the transmit framer's refill request. The crossing's fill flag now
compares gray codes directly, the gray pointers are decoded as XOR trees,
and the framer's ``beat_ready`` no longer includes ``beat_valid``. Out of
context the fill flag went from 5 to 3 LUT levels and the rx buffer's worst
path from 6 to 5. Against a tighter 250 MHz target, seeds 1 to 4:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - rx_clk
     - 202.6 to 212.2
     - 208.7 to 209.0
     - 202.3 to 213.5
     - 201.0 to 220.9
   * - tx_clk
     - 209.7 to 210.6
     - 207.8 to 207.3
     - 204.5 to 199.1
     - 199.7 to 220.7

The spread between seeds (about 5% each way) is larger than the change.
Seven tx endpoints are still at six levels, in the framer's word
extraction.
