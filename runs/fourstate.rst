Four-state run
==============

Commit: a3cf132 (testbench), 82e7a0b (netlist target), RTL at ba6037b and
98fbff5, Icarus Verilog 13.0 (stable), Yosys with ``read_slang``

The testbench in ``tests/fourstate`` wraps ``hi_top`` with the primitive
models of ``rtl/prim`` under a 1 ps timescale. A 25 MHz oscillator runs
from time zero and ``reset_n`` is released at 2 us. The link inputs hold a
static pattern, ``sdram_dq`` is left to the SDRAM, which drives it only for
reads, and the SPI master of ``tests/models`` reads ``CLOCK_STATUS`` inside
the window. From 6 us, after the PLL models have locked (32 reference edges)
and the domain resets have ended, every checked pin is sampled each 250 ps
for 16 us. The first X or Z on each pin is reported.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Fails on
   * - ``tx_clk_p``, ``tx_frame_p``, ``tx_data_p``
     - X or Z
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``,
       ``sdram_dqm``
     - X or Z
   * - ``spi_miso``
     - X, or Z once a frame has clocked its first bit
   * - ``irq_n`` (open drain)
     - X
   * - ``CLOCK_STATUS`` bits 2:0
     - any PLL not locked in the window

.. code-block:: sh

   make fourstate                       # both variants, from the RTL
   make fourstate-netlist               # both variants, through Yosys (outside CI)

Result
------

The run does not start, because Icarus cannot compile the RTL of either
variant, so ``make fourstate`` fails. It is not a CI stage for that reason.
Icarus stops at parsing in eight files:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Lines
     - Construct
   * - ``rtl/engine/adler32_pipe.sv``
     - 72, 80, 111
     - ``automatic`` variable with an initializer inside ``always_comb``
       and ``always_ff`` ("Overriding the default variable lifetime is not
       yet supported")
   * - ``rtl/engine/history_copier.sv``
     - 181 to 184, 393 to 395
     - the same, in a ``for`` loop and an ``if`` body
   * - ``rtl/engine/stream_framing.sv``
     - 424, 565, 713
     - the same
   * - ``rtl/engine/stream_framing.sv``
     - 120, 243, 353
     - the ``inside`` operator
   * - ``rtl/engine/decode_core.sv``
     - 223
     - packed-array ``localparam`` (``logic [18:0][4:0] CL_ORDER``)
   * - ``rtl/shell/link_rx_frame.sv``
     - 49, 73, 74
     - packed-array ``localparam`` set from a function
   * - ``rtl/shell/link_tx_frame.sv``
     - 54, 55, 69, 77
     - the same
   * - ``rtl/engine/table_builder.sv``
     - 632, 690
     - a part-select of a function result, ``reverse10(...)[8:0]``
       (syntax error)
   * - ``rtl/shell/link_tx_retain.sv``
     - 100 to 105
     - an assignment pattern with member names, ``'{start: ..., stop:
       ...}``, into an unpacked struct array (syntax error)

Parsing stops the build before elaboration, so we also compiled each of the
other files alone. These fail in elaboration as well:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Lines
     - Construct
   * - ``rtl/core/dispatch_rx.sv``
     - 165, 173, 175, 180, 182, 184 to 186, 216
     - a conditional operator of enum constants assigned to an enum
       variable ("requires an explicit cast")
   * - ``rtl/shell/link_rx_train.sv``
     - 190
     - the same
   * - ``rtl/shell/link_rx_train.sv``
     - 47, 53 and six more
     - a loop variable indexing a packed two-dimensional array
       (``history[l]``), "Array index expressions must be constant here"
   * - ``rtl/engine/crc32_byte.sv``, ``rtl/engine/crc32_pipe.sv``
     - 19, 30
     - the same, ``matrix[j][k]`` in a constant function
   * - ``rtl/core/dispatch_status.sv``
     - 183
     - the same, ``rec_data[load_engine]``
   * - ``rtl/common/hi_ram_sdp.sv``, ``rtl/shell/sdram_fifo.sv``
     - 20, 105
     - Icarus aborts (``eval_tree.cc:570: failed assertion lv.len() ==
       rv.len()``) on a generate ``if`` that compares a string parameter
       with a literal of another length

A module above a failing one was not elaborated, so this list can be
incomplete. The RTL is left unchanged.

Netlist route
-------------

Because the RTL does not compile, we ran the same testbench on the design
as ``read_slang`` elaborates it, written out of Yosys as plain Verilog
(``bwmuxmap``, ``bmuxmap`` and ``demuxmap`` give every cell a Verilog form).
``make fourstate-netlist`` builds and runs both. It is not a CI stage,
because Icarus needs 12 to 20 minutes to compile a variant. The Yosys step
takes under a minute.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Run
     - Compile
     - Simulation
     - Result
   * - RTL, either variant
     - fails in 0.1 s
     -
     - not run
   * - netlist, variant A
     - 19 min 49 s
     - 29 s
     - 15 passed, 0 failed
   * - netlist, variant B
     - about 12 min
     - 17 s
     - 15 passed, 0 failed
   * - netlist, variant A, ``+plant``
     -
     - 29 s
     - 14 passed, 1 failed

Both variants are clean, and the CLOCK_STATUS read shows the three PLLs
locked. From the variant A report::

   CLOCK_STATUS 00000007 status 00
   PASS sdram_cke
   PASS spi_miso
   15 passed, 0 failed

At 98fbff5, after the mends of the defects seen at the ports, ``make -j2
fourstate-netlist`` passed again: 15 of 15 pins in each variant, with
``CLOCK_STATUS 00000007`` read inside the window, in 9 minutes with
the place and route runs on the machine.

With ``+plant`` the testbench forces ``sdram_cke`` to X for 1 us inside
the window, and the check reports it::

   FAIL sdram_cke 000000000000x at 10.000 us
   14 passed, 1 failed

The netlist is not the RTL text. Its muxes make X from an X select where an
``if`` statement takes the else branch, so it tends to show more X than an
RTL run would. Yosys keeps declaration initializers as initial register
values, as the FPGA's configuration does. A clean netlist run is a strong
sign, but the release item names the RTL, which still does not compile.

Not checked
-----------

* The RTL itself. The release item stays open until Icarus compiles it or
  the RTL avoids the constructs above.
* Whether the RTL run fits in CI. The netlist simulation takes about 30 s a
  variant, and its compile is the cost.
* The link with traffic. The inbound link inputs are static, so the rx
  domain has no clock and the link does not come up (``CLOCK_STATUS`` bits
  3 to 6 stay clear). The outbound pins were checked with no peer on the
  link.
* ``sdram_dq``, which is not a control output.
