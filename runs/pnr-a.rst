Variant A at full size
======================

Commit: 98fbff5 for the latest runs (mends of the defects seen at the
ports) and a885b3e for the run before its SDRAM change; b0ab501 for the
rebuilt decode core; 2566c03, f153bef and dae3929 for the runs before them,
d3600d9 for the first attempt

After the port defect mends
---------------------------

The mends of the defects seen at the ports touch the link, the crossing
FIFOs' resets, framing's trailer check and the dispatcher's records, and the
RTL of 430a4cc (the core's and the decode core's shorter paths, no
multiplier) had not been placed at full size, so both variants were placed
and routed again. We ran ``make synth`` (``synth_ecp5 -nowidelut``, 10 to 13
minutes) and ``scripts/pnr.sh a SEED`` for seeds 1 to 4 side by side with
the four seeds of B, with the same nextpnr options as before
(``--placer static``, ``constraints/hi_top.lpf``, no allow-fail or
allow-unconstrained option, no floorplan). At 98fbff5 A packs to 83,172 LUT
cells (99.4%), 33,540 flip-flops and 132 EBRs, and seeds 1 to 3 took 40 to
44 minutes with up to twelve runs on the machine.

.. list-table:: Variant A at 98fbff5, MHz after routing
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 69.96
     - 66.58
     - 70.02
     - 68.42
     - fail
   * - rx word (150)
     - 176.58
     - 192.79
     - 187.79
     - 175.04
     - pass
   * - tx word (150)
     - 169.12
     - 163.27
     - 177.49
     - 161.81
     - pass
   * - SDRAM (125)
     - 136.41
     - 141.36
     - 144.99
     - 145.29
     - pass
   * - management (25)
     - 121.33
     - 107.64
     - 119.65
     - 115.77
     - pass

All four seeds routed, seed 4 in 67 minutes, and nextpnr reported no hold
violation on any. On the committed seed every clock but the core meets its
target, and so it does on seeds 2 to 4. From the log of seed 1::

   Info: Max frequency for clock          '$glbnet$shell.tx_clk': 169.12 MHz (PASS at 150.01 MHz)
   Info: Max frequency for clock   '$glbnet$shell.sdram_clk_int': 136.41 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock          '$glbnet$shell.rx_clk': 176.58 MHz (PASS at 150.01 MHz)
   ERROR: Max frequency for clock              '$glbnet$core_clk': 69.96 MHz (FAIL at 90.00 MHz)

The core clock misses by 22% to 26%. Its worst paths are 14.3 to 15.0 ns
with 11.6 to 12.6 ns of routing: on seeds 1 and 4 framing's state into the
enable of a header byte, on seeds 2 and 3 an engine's input FIFO read
pointer into the enable of the core's shared inbound slice (the ready chain
that wants a registered room flag). The run before the SDRAM change, at a885b3e,
reached 73.9 to 78.8 MHz on seeds 1 to 3 with the same RTL but one
register, so most of the spread is placement. Its figures:

.. list-table:: Variant A at a885b3e, MHz after routing
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 78.76
     - 77.78
     - 73.89
     - stopped
     - fail
   * - rx word (150)
     - 176.40
     - 160.67
     - 165.04
     -
     - pass
   * - tx word (150)
     - 162.07
     - 182.75
     - 181.42
     -
     - pass
   * - SDRAM (125)
     - 144.74
     - 142.41
     - 127.47
     -
     - pass
   * - management (25)
     - 106.37
     - 101.63
     - 122.04
     -
     - pass

Seed 4 at a885b3e still had 58,000 overused wires after 85 minutes of
routing, and we stopped it. A's SDRAM worst paths run into the refresh
start (``start_refresh_q``) and the context chunk size, with 4.7 to 5.7 ns
of routing, and pass on every routed seed at both commits.

.. figure:: pictures/pnr-a-98fbff5-seed1.png

   Seed 1 placement at 98fbff5, colours as below.

Not run at these commits: the floorplan and the locked shell, the routed
crossing bounds, and a bitstream pack of the routed design.

Rebuilt decode core
-------------------

At b0ab501 the decode core is rebuilt on the loop that holds the table read
and the address select only, and the link rules, the strict loss rule and
the shorter core paths are in. We synthesized A with ``make
build/synth/hi_top_a.json`` (one Yosys run, ``synth_ecp5 -nowidelut``) and
ran ``scripts/pnr.sh a SEED`` for seeds 1 to 4 side by side with the four
seeds of B, with the same nextpnr options as before (``--placer static``,
``constraints/hi_top.lpf``, no allow-fail or allow-unconstrained option, no
floorplan). A packs to 80,976 LUT cells (96.8% of the device), 33,468
flip-flops and 132 EBRs, up from 70,368 LUT cells, because each rebuilt
decode core with its builder takes about 10,600 LUT cells. Seed 1 placed and
routed in 69 minutes with eight runs on the machine.

.. list-table:: Variant A at b0ab501, MHz after routing
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 74.32
     - 75.65
     - not routed
     - 75.36
     - fail
   * - rx word (150)
     - 189.75
     - 197.28
     -
     - 189.36
     - pass
   * - tx word (150)
     - 187.34
     - 176.77
     -
     - 173.19
     - pass
   * - SDRAM (125)
     - 122.53
     - 142.41
     -
     - 127.67
     - seed 1 fails
   * - management (25)
     - 120.95
     - 112.52
     -
     - 111.56
     - pass

Seed 3 did not finish routing: its overuse stayed near 74,000 wires for
over 50 minutes of routing, and we stopped it, so its column is empty. Seeds
1, 2 and 4 took 69 to 79 minutes. On seeds 2 and 4 every clock but the core
clock meets its frequency. nextpnr reported no hold violation on the seeds that
routed.

The core clock rose from 55.2 to 63.5 MHz at 2566c03 to 74.3 to 75.7 MHz,
still 16% short. On seed 2 the worst path (13.22 ns) runs in a decode core
from the registered entry through the distance decode, the distance check
and the length into the token FIFO's write data, control that the
out-of-context runs also show. The worst path on seed 1 (13.46 ns) is not
in an engine:
it runs from the free count of engine 1's input FIFO through the engine
port's ready into the inbound dispatcher's control valid, the same ready
chain across engines that limits seed 2 of B. A registered room flag per
engine would take it out.

The SDRAM clock misses by 2% on seed 1 (8.16 ns against 8.0): the refresh
start of the SDRAM controller runs through twelve LUT levels, 2.2 ns of
logic and 5.9 ns of routing, near tile (64,4) beside the pins, and wants a
register in the middle. We have not traced which change since 2566c03
(133.2 MHz) lengthened it.

::

  Info: Max frequency for clock '$glbnet$osc_25m$TRELLIS_IO_IN': 120.95 MHz (PASS at 25.00 MHz)
  Info: Max frequency for clock          '$glbnet$shell.tx_clk': 187.34 MHz (PASS at 150.01 MHz)
  ERROR: Max frequency for clock   '$glbnet$shell.sdram_clk_int': 122.53 MHz (FAIL at 125.00 MHz)
  Info: Max frequency for clock          '$glbnet$shell.rx_clk': 189.75 MHz (PASS at 150.01 MHz)
  ERROR: Max frequency for clock              '$glbnet$core_clk': 74.32 MHz (FAIL at 90.00 MHz)

.. figure:: pictures/pnr-a-b0ab501-seed1.png

   Seed 1 placement at b0ab501, colours as below. With the device 97% full
   the engines spread over the whole core area.

Not run at this commit: the floorplan and the locked shell, the routed
crossing bounds, and a bitstream pack of the routed design.

Earlier runs
------------

Commit: 2566c03 for the latest run, f153bef and dae3929 for the runs
before it, d3600d9 for the first attempt

After the area cut (area record) variant A fits. We synthesized it with
``make build/synth/hi_top_a.json`` (``read_slang``, ``synth_ecp5
-nowidelut``, 15 min 39 s) and ran ``scripts/pnr.sh a SEED`` for seeds 1 to
4 side by side: ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer
static --seed SEED`` with ``constraints/hi_top.lpf``, with no allow-fail or
allow-unconstrained option. Each seed placed in 8 to 13 minutes and routed
in 10 to 22. nextpnr exits with an error on the failed clocks after
routing, and writes the routed design and the bitstream configuration all
the same. The configuration of seed 1 packs with ``ecppack --compress``
(1.60 MB).

On the committed seed 1, and on seeds 3 and 4, every clock but the core
clock meets its frequency. Seed 2 misses the tx word clock by 1.1%. The core
clock reaches 55.2 to 63.5 MHz against 90 MHz. nextpnr's min-delay check
reported no hold violation on any seed (it prints a count only when there
are violations, and the hold probe in CI shows that it does on this
device).

.. list-table:: Variant A at 2566c03, MHz after routing
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 60.84
     - 63.50
     - 61.35
     - 55.16
     - fail
   * - rx word (150)
     - 183.82
     - 168.61
     - 185.19
     - 187.76
     - pass
   * - tx word (150)
     - 168.92
     - 148.37
     - 189.18
     - 166.28
     - seed 2 fails
   * - SDRAM (125)
     - 133.23
     - 137.61
     - 146.09
     - 134.73
     - pass
   * - management (25)
     - 132.26
     - 122.91
     - 111.32
     - 123.15
     - pass
   * - hold
     - none
     - none
     - none
     - none
     - pass

.. list-table:: Utilisation, the same on every seed
   :header-rows: 1
   :widths: 40 20 20 20

   * - Resource
     - Used
     - Device
     - Share
   * - LUT cells (``TRELLIS_COMB``)
     - 70,368
     - 83,640
     - 84%
   * - flip-flops
     - 33,507
     - 83,640
     - 40%
   * - EBRs
     - 132
     - 208
     - 63%
   * - PLLs, CLKDIVF, ECLKSYNCB, DCCA
     - 3, 2, 4, 6
     - 4, 4, 10, 56
     -

::

  Info: Max frequency for clock          '$glbnet$shell.tx_clk': 168.92 MHz (PASS at 150.01 MHz)
  Info: Max frequency for clock   '$glbnet$shell.sdram_clk_int': 133.23 MHz (PASS at 125.00 MHz)
  Info: Max frequency for clock          '$glbnet$shell.rx_clk': 183.82 MHz (PASS at 150.01 MHz)
  ERROR: Max frequency for clock              '$glbnet$core_clk': 60.84 MHz (FAIL at 90.00 MHz)

The edge clocks sit as the pin plan needs. The transmitter's edge clock
drives bank 2 ECLK0 and bank 3 ECLK0 and ECLK1 through three ``ECLKSYNCB``
on the right side, and the receiver's bank 7 ECLK0 on the left::

  Info: Promoted 'shell.lane_eclk[10]' to bank 3 ECLK0.
  Info: Promoted 'shell.tx_eclk_clock' to bank 3 ECLK1.
  Info: Promoted 'shell.lane_eclk[0]' to bank 2 ECLK0.
  Info: Promoted 'shell.rx_eclk' to bank 7 ECLK0.

.. figure:: pictures/pnr-a-seed1.png

   Seed 1 placement, one block a tile. Engines 0 to 3 are red, orange, green
   and blue, the rest of the core black, the link receiver purple, the
   transmitter pink, the SDRAM controller grey and the management logic
   brown.

Since f153bef the decode core takes every input from a register and the
shell's crossing and SDRAM paths are shorter (engine and link records). The
worst core-clock path is now inside a decode core on every seed, for
example on seed 4 from the distance table EBR through the bit offset carry
(16.4 ns, 12.3 ns of routing, with 2.6 ns from the EBR at tile (69,46) to
logic at (22,42)). The engines' logic is spread far from their table EBRs,
which a floorplan would address.

Run at f153bef
--------------

With the decode core's inputs still combinational and the shell before
its last path cuts, variant A packed to 70,090 LUT cells (84%) and 132 EBRs.

.. list-table:: Variant A at f153bef, MHz after routing
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 56.75
     - 57.09
     - 59.00
     - 61.10
     - fail
   * - rx word (150)
     - 168.86
     - 182.12
     - 169.06
     - 164.02
     - pass
   * - tx word (150)
     - 152.30
     - 158.23
     - 167.79
     - 157.21
     - pass
   * - SDRAM (125)
     - 121.97
     - 131.80
     - 129.12
     - 140.92
     - seed 1 fails
   * - management (25)
     - 121.39
     - 117.32
     - 113.57
     - 112.27
     - pass
   * - hold
     - none
     - none
     - none
     - none
     - pass


Paths at f153bef
~~~~~~~~~~~~~~~~

The worst core-clock paths are not the decode loop alone. Each starts in
another unit and enters the decode core's input merge in the same cycle,
then runs through the decode loop to a table EBR address:

* seed 1 (17.6 ns, 14.5 ns of routing): ``core.job_rst`` routes 4.2 ns
  across the chip to framing's flush logic, the decode core's ``in_ready``
  term, the one-hot count, the 96-bit merge and the builder's distance
  address;
* seed 3 (16.9 ns): an engine port's ``abort_valid`` into framing's abort
  logic and the same merge;
* seed 4 (16.4 ns): the copier's room compare, its token pop and framing's
  leftover count into the same merge.

The decode core alone routes at 64 to 68 MHz with registered ports (three
attempts, decode core record), so registering the decode core's inputs can
bring the engines up to that figure but not to 90 MHz.

The SDRAM path of seed 1 (8.20 ns, 5.82 ns of routing) runs from the
controller's bank pick through about nine LUT levels of the job address and
context chunk logic to the record FIFO's pop. The worst tx path of variant
B (below) runs through eight LUT levels of the core-to-tx crossing FIFO's
read side and the framer's refill request. Both pass out of context and
lose their margin to full-chip routing.

Run before at dae3929
---------------------

With the 10-bit literal/length root of the first area cut, the older link
logic and the same flow, variant A packed to 71,204 LUT cells (85%) and 140
EBRs. Seeds 1 to 3 routed. The link logic then missed its word clocks,
which the link's own area and timing work fixed:

.. list-table:: Variant A at dae3929, MHz after routing
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Verdict
   * - core (90)
     - 58.50
     - 56.33
     - 57.30
     - fail
   * - rx word (150)
     - 135.30
     - 138.14
     - 136.39
     - fail
   * - tx word (150)
     - 154.51
     - 148.77
     - 140.41
     - seeds 2 and 3 fail
   * - SDRAM (125)
     - 142.88
     - 129.50
     - 133.69
     - pass

The route summary of that run first judged every route as passing: nextpnr
pads the clock names to one width and the summary's pattern took only the
longest one. The pattern was fixed at f40ec22, it now fails on any line it
cannot parse, and the hold probe checks a two-clock design.

Not checked
-----------

* The core clock misses 90 MHz on every seed, and the tx word clock misses
  150 MHz on seed 2 of the latest run.
* The shell is not yet synthesized and locked separately from the core, and
  no region constraints are used, so the floorplan of the architecture is
  not applied.
* No bitstream was run on a board, and the routed crossing bounds were not
  extracted.

First attempt
-------------

Commit: d3600d9

We synthesized variant A (``VARIANT`` 0, four engines) from a clean export of
the commit with ``make build/synth/hi_top_a.json`` (``read_slang`` and
``synth_ecp5``, 23 min 28 s) and ran ``scripts/pnr.sh a 1`` on it:
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1``
with ``constraints/hi_top.lpf``, with no allow-fail or allow-unconstrained
option.

The design does not fit the device. After packing it needs 130% of the LUT
cells, so the placer's spreading never converged and no placement, routing,
Fmax or hold figure exists. We stopped nextpnr after 52 minutes in
its analytic placer, at iteration 4,575, where the LUT cell overlap had stayed near 24% (the
23% that 130% utilisation implies) for over 3,000 iterations. For the same reason there is no placement picture.

.. list-table:: Packed utilisation
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Resource
     - Used
     - Device
     - Share
     - Specification's estimate
   * - LUT cells (``TRELLIS_COMB``)
     - 108,835
     - 83,640
     - 130%
     - 49,100
   * - flip-flops
     - 40,588
     - 83,640
     - 48%
     -
   * - EBRs (``DP16KD``)
     - 140
     - 208
     - 67%
     - 134
   * - distributed RAM (``TRELLIS_RAMW``)
     - 778
     - 10,455
     - 7%
     -
   * - multipliers
     - 4
     - 156
     - 3%
     - none
   * - I/O, SIOLOGIC, IOLOGIC
     - 86, 57, 21
     - 365, 141, 224
     -
     -
   * - PLLs, CLKDIVF, ECLKSYNCB
     - 3, 2, 4
     - 4, 4, 10
     -
     -

::

  Info:          TRELLIS_COMB:  108835/  83640   130%
  Info:            TRELLIS_FF:   40588/  83640    48%
  Info:                DP16KD:     140/    208    67%
  Info: overlap: COMB=24.4%, FF=0.4%, RAM=0.0%, MUL=0.0%

Cause of the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~

The units run well over their estimates. Out of context, per unit:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - LUTs
     - Estimate
     - Run record
   * - decode core with table builder, each of 4
     - 14,721
     - 5,800
     - decode core out of context
   * - stream framing, each of 4
     - 3,547
     - 1,400
     - engine out of context
   * - history copier, each of 4
     - 2,133
     - 3,200
     - engine out of context
   * - link receiver and transmitter
     - 6,643
     - 3,400
     - link logic out of context
   * - SDRAM controller
     - 2,526
     - 1,900
     - SDRAM out of context

The four decode cores alone take about 59,000 LUTs. The four multipliers
came from the code length path of the decode core and were removed at
08a9606, after this run.

Not checked in the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The edge-clock arrangement for banks 2 and 3 is not proven by this run,
  because placement did not finish. The shell placed and routed with a stub
  core (link logic out of context) put the outbound edge clocks on bank 2
  ECLK0 and bank 3 ECLK0 and ECLK1, and that bitstream packed.
* No Fmax or hold figure of any clock exists at full size.
* Variant B was not placed. In the CI run at cc255e0, after the decode core's
  second attempt, variant A packs to 103,638 LUT cells (124%) and variant B
  to 82,099 (98%).
