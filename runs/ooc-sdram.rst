Out-of-context timing of the SDRAM controller and the SPI register port
=======================================================================

Commit: 324e09e

We placed and routed ``sdram_ctrl`` (with ``desc_store``, its FIFOs and its
pad cells) and ``spi_regs`` (with the four bridge ports) out of context on
the LFE5U-85F-8 in CABGA381, each clock a third above its own. The run is
``make -C tests/unit/sdram_spi ooc``, seeds 1 to 4, one nextpnr thread each.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 20 20

   * - Clock
     - Design
     - Target
   * - ``clk``, ``clk_shift`` (sdram)
     - 125 MHz
     - 166.67 MHz
   * - ``core_clk``
     - 90 MHz
     - 120 MHz
   * - ``mgmt_clk``
     - 25 MHz
     - 33.33 MHz
   * - ``dom_clk[0..3]`` (core, sdram, rx, tx)
     - 90, 125, 150, 150 MHz
     - 120, 166.67, 200, 200 MHz

Out of context nextpnr has no pins, and it refuses to pack I/O registers
into a pad that has no site. ``ooc_pads.py`` therefore gives the 57 pad
cells of the controller the next free pins of banks 0 and 1 on the top side,
in column order. These are stand-in sites, not the board's pin plan. With
them every command, address, mask and data register ends in the SIOLOGIC of
its pad (57 of 141), and the fabric paths into those registers are timed.

Result
------

Every seed meets every clock after routing. The figures are nextpnr's
post-route maximum frequencies.

.. list-table:: sdram_ctrl
   :header-rows: 1
   :widths: 15 25 25 35

   * - Seed
     - ``clk`` (166.67)
     - ``core_clk`` (120)
     - Largest crossing delay, either way
   * - 1
     - 178.38 MHz
     - 206.44 MHz
     - 1.11 ns
   * - 2
     - 168.61 MHz
     - 214.96 MHz
     - 0.96 ns
   * - 3
     - 184.71 MHz
     - 211.10 MHz
     - 1.17 ns
   * - 4
     - 177.24 MHz
     - 205.89 MHz
     - 1.37 ns

.. list-table:: spi_regs
   :header-rows: 1
   :widths: 12 18 18 18 18 18

   * - Seed
     - ``mgmt_clk`` (33.33)
     - core (120)
     - sdram (166.67)
     - rx (200)
     - tx (200)
   * - 1
     - 138.47 MHz
     - 371.89 MHz
     - 390.32 MHz
     - 376.79 MHz
     - 426.26 MHz
   * - 2
     - 138.85 MHz
     - 404.53 MHz
     - 364.43 MHz
     - 397.61 MHz
     - 368.46 MHz
   * - 3
     - 149.37 MHz
     - 399.52 MHz
     - 349.28 MHz
     - 356.89 MHz
     - 375.52 MHz
   * - 4
     - 139.30 MHz
     - 370.78 MHz
     - 387.00 MHz
     - 421.94 MHz
     - 377.07 MHz

The bridge's crossings into the mgmt clock take at most 3.69 ns (seed 4),
and those out of it at most 0.97 ns.

::

  Info: Max frequency for clock      'clk': 168.61 MHz (PASS at 166.69 MHz)
  Info: Max frequency for clock 'core_clk': 214.96 MHz (PASS at 120.00 MHz)
  Info:     Total LUT4s:      2526/83640     3%
  Info:           RAM LUTs:    484/10455     4%
  Info:              DP16KD:       2/    208     0%
  Info:            SIOLOGIC:      57/    141    40%

The controller uses 1,800 logic and carry LUTs, 726 LUTs of distributed RAM
(the record, command and write FIFOs), 1,469 flip-flops and 2 EBRs. The
plan's estimate for the unit is 1,900 LUTs and 4 EBRs, so it is under in
EBRs and over in LUTs once the distributed RAM is counted. ``spi_regs`` uses
431 LUTs and 414 flip-flops.

Cause and fix
-------------

The first version decided and issued an SDRAM command in the same clock,
from the bank timers through the row compare, the priority and the FIFO
read pointer into the block RAM address. It routed at 69 MHz. We split every
command into a slot of two clocks, one to read the state into flags and one
to issue from them, which a burst of two exactly fills, so the data bus
stays as busy as before.

That gave 124 MHz, and 131 to 163 MHz over the next few changes. The
paths left were arithmetic and fan-out in the issue clock, and the block
RAM's clock-to-out of 4.3 ns:

- the chunk check subtracted in-flight beats from the FIFO fill and compared
  the result with the chunk size in one clock. Claim pointers, registered
  differences and a two-clock settling time after each chunk replaced it;
- the FIFO pop drove the block RAM address through the command choice. The
  write data now comes through a two-beat prefetch filled whenever there is
  room, and the write FIFO moved to distributed RAM (32 beats, chunks of 16);
- the command choice drove the 128 prefetch registers, the 32 data
  registers and the 52 row registers. The issue clock now uses flags that
  already name the bank and row to activate and the job to start next.

.. list-table:: ``clk`` after routing, seeds 1 to 4
   :header-rows: 1
   :widths: 40 60

   * - Version
     - Result
   * - one-clock scheduler
     - 69 MHz (seed 1), fail
   * - two-clock slots, then claim pointers
     - 124 to 163 MHz (seeds 1 and 2), fail
   * - prefetch, distributed write FIFO, issue flags
     - 172.9, 180.3, 165.0, 164.1 MHz, seeds 3 and 4 fail
   * - next job prepared in the evaluate clock
     - 178.4, 168.6, 184.7, 177.2 MHz, all pass

Not checked
-----------

- nextpnr reports no hold analysis in this flow, so hold is unchecked here.
- The pads sit on stand-in sites. The timing at the pins, from the I/O
  registers to the part and back, is not timed by nextpnr and is budgeted
  by hand in the SDRAM note with assumed figures.
- The crossings are listed with their largest routed delay only. Their
  bound against the receiving clock is for the full-chip run.

Shorter paths for the full chip
-------------------------------

Commit: 9a6a72e

At full size (variant A at f153bef, seed 1) the SDRAM clock missed 125 MHz
at 122.0 MHz, through about nine LUT levels from the bank pick to the record
FIFO's pop. The issue clock's commands and selects now come from registers
set in the evaluate clock, the init and refresh compares and the context
FIFO's room flags are registered a clock ahead, and the next bank's row
compare a clock late, which tRAS keeps safe. The issue-clock paths went from
up to 7 LUT levels to 3 to 5, but the evaluate clock's compare of the
current row against the open row of four banks still takes 6 to 7 levels
and now limits the clock out of context, at 157.8, 156.2, 173.5 and
165.7 MHz on seeds 1 to 4 (165.3, 169.7, 156.3 and 163.6 before). The
SDRAM testbench with every test and past the 64 ms retention time passes
after each change.
