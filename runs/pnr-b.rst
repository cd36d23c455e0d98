Variant B at full size
======================

Commit: 98fbff5 for the latest runs (mends of the defects seen at the
ports) and a885b3e for the run before its SDRAM change; b0ab501 for the
rebuilt decode core and the context manager; 2566c03, f153bef and dae3929
for the runs before them

After the port defect mends
---------------------------

B was placed and routed with the four seeds of A, in the same flow and with
the same options (record of A). At 98fbff5 it packs to 76,410 LUT cells
(91.4%), 30,654 flip-flops, 105 EBRs and no multiplier, and the routed seeds
took 24 to 45 minutes.

.. list-table:: Variant B at 98fbff5, MHz after routing
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 64.50
     - stopped
     - 66.58
     - 67.40
     - fail
   * - rx word (150)
     - 175.56
     -
     - 179.63
     - 170.36
     - pass
   * - tx word (150)
     - 174.09
     -
     - 153.26
     - 197.36
     - pass
   * - SDRAM (125)
     - 129.82
     -
     - 124.81
     - 124.83
     - seed 1 only
   * - management (25)
     - 135.43
     -
     - 108.33
     - 106.10
     - pass

Seed 2 placed, but its overuse stayed at about 48,000 wires for the last
20 of its 47 minutes of routing, and we stopped it. nextpnr reported no
hold violation on the routed seeds. The
core clock misses by 25% to 28%, and on every routed seed its worst path
is the context port's handshake: an engine's ``ctx_poison`` into the
context manager's ``beats_owed``, 14.8 to 15.5 ns with 11.9 to 12.6 ns of
routing.

The SDRAM clock was the reason for the second run. At a885b3e it missed on
seeds 1 to 3 (115.50, 119.82 and 123.05 MHz; 130.01 on seed 4), each worst
path running from the read FIFO's crossed pointer through
``read_claim - rdata_read``, ``RDFIFO_DEPTH - 1 - chunk_q`` and their compare
into ``read_room``, with 5.3 to 5.8 ns of routing::

   Info: 2.84 ns logic, 5.82 ns routing    (seed 1, sdram_clk_int)

98fbff5 registers the limit beside ``chunk_q``, which took one carry chain
out of that path. The worst SDRAM path then runs from ``ctx_left`` through
the chunk size into the new limit, 8.0 ns with 5.6 to 5.8 ns of routing,
and misses by 0.2% on seeds 3 and 4 while seed 1 passes with 3.9% of
margin. Every routed path of this domain that misses is over 70% routing,
and no floorplan places the controller beside its pins.

.. list-table:: Variant B at a885b3e, MHz after routing
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - 72.82
     - 71.17
     - 62.78
     - 73.94
     - fail
   * - rx word (150)
     - 156.15
     - 178.67
     - 179.73
     - 168.41
     - pass
   * - tx word (150)
     - 167.98
     - 172.41
     - 154.23
     - 176.96
     - pass
   * - SDRAM (125)
     - 115.50
     - 119.82
     - 123.05
     - 130.01
     - seed 4 only
   * - management (25)
     - 120.39
     - 117.52
     - 117.18
     - 120.41
     - pass

.. figure:: pictures/pnr-b-98fbff5-seed1.png

   Seed 1 placement at 98fbff5, colours as in the record of A.

Not run at these commits: the floorplan and the locked shell, the routed
crossing bounds, and a bitstream pack of the routed design.

Rebuilt decode core and context manager
---------------------------------------

At b0ab501 variant B has its context manager and the rebuilt decode core.
We synthesized it with ``make build/synth/hi_top_b.json`` (one Yosys run of
the whole design, ``synth_ecp5 -nowidelut``) and ran ``scripts/pnr.sh b
SEED`` for seeds 1 to 4 side by side with the four seeds of A:
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed
SEED`` with ``constraints/hi_top.lpf``, no allow-fail or
allow-unconstrained option, and no floorplan. It packs to 75,089 LUT cells
(89.8%), 30,597 flip-flops, 105 EBRs and 3 multipliers. Seeds 2 to 4 placed
and routed in about 60 minutes each with eight runs on the machine.

.. list-table:: Variant B at b0ab501, MHz after routing
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Verdict
   * - core (90)
     - not routed
     - 67.94
     - 67.66
     - 68.78
     - fail
   * - rx word (150)
     -
     - 170.47
     - 190.29
     - 202.39
     - pass
   * - tx word (150)
     -
     - 189.21
     - 192.86
     - 179.73
     - pass
   * - SDRAM (125)
     -
     - 128.17
     - 129.42
     - 126.28
     - pass
   * - management (25)
     -
     - 108.10
     - 112.56
     - 121.61
     - pass

Seed 1 placed but did not finish routing: its overuse stayed at about
252,000 wires from 20 to over 30 minutes of routing while the other three
seeds finished, and we stopped it, so the committed seed has no figure at
this commit. nextpnr reported no hold violation on the seeds that routed.
The core clock rose from 59.7 MHz at 2566c03 to 67.7 to 68.8 MHz, still 24%
short of 90 MHz. Its worst paths differ by seed, and none is the decode
loop:

* seed 2, 14.72 ns: an engine's input FIFO write pointer to its free count,
  the engine port's ready, the next engine's take and the load enable of
  the core's shared rx slice, with 2.27 ns of routing across the die;
* seed 3: a copier's token valid through the context port's poison flag
  into the context manager's write and read slices;
* seed 4: the decode core's window shift into the stored-block failure and
  the code length fit flag.

The first is a ready chain across engines that wants a registered room
flag, the second the context port's handshake, the third a decode core
control path that the out-of-context runs also show. The SDRAM clock passes
with 1% to 3.5% of margin only.

Three MULT18X18D cells appear in B: Yosys maps the code length code's bit
count (three times HCLEN plus four) on the restore path of each decode core
to a multiplier. The requirements use no multipliers. That product is now
a shift and an add (3ddb5fc), the context port's run slot offset, which
then mapped to multipliers as well, uses constant offsets, and the CI pack
stage fails on any multiplier. B was not placed again after these changes.

.. figure:: pictures/pnr-b-b0ab501-seed2.png

   Seed 2 placement at b0ab501, colours as in the record of A.

Not run at this commit: the floorplan and the locked shell, the routed
crossing bounds, and a bitstream pack of the routed design.

Earlier runs
------------

Commit: 2566c03, f153bef and dae3929 for the runs before it

Variant B has three engines and, so far, no context manager. We ran
``scripts/pnr.sh b 1`` on the netlist of ``make build/synth/hi_top_b.json``
(``synth_ecp5 -nowidelut``, about 12 minutes): ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --placer static --seed 1`` with
``constraints/hi_top.lpf``, with no allow-fail or allow-unconstrained
option. At 2566c03 it packs to 56,295 LUT cells (67%), 27,295 flip-flops
and 102 EBRs, and placed and routed in about 20 minutes.

.. list-table:: Variant B, seed 1, MHz after routing
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Clock (target)
     - 2566c03
     - f153bef
     - dae3929
     - Verdict at 2566c03
   * - core (90)
     - 59.72
     - 57.37
     - 58.72
     - fail
   * - rx word (150)
     - 199.60
     - 195.39
     - 138.27
     - pass
   * - tx word (150)
     - 154.11
     - 137.68
     - 160.64
     - pass
   * - SDRAM (125)
     - 144.82
     - 135.28
     - 155.67
     - pass
   * - management (25)
     - 101.67
     - 113.07
     - 115.92
     - pass
   * - hold
     - none
     - none
     - none
     - pass

::

  Info:               DP16KD:     102/    208    49%
  Info:           TRELLIS_FF:   27295/  83640    32%
  Info:         TRELLIS_COMB:   56295/  83640    67%

The tx path of f153bef (7.26 ns, 5.43 ns of routing) ran through eight LUT
levels of the core-to-tx crossing FIFO's read side and the transmit
framer's refill request. After the shell's path cuts the tx clock passes.
The core clock is limited as in variant A, now inside a decode core (table
EBR, fit test, error into the state register, 16.7 ns).

.. figure:: pictures/pnr-b-seed1.png

   Seed 1 placement, coloured as in the variant A record. Engine 3 is
   absent.

Not run
-------

* Seeds 2 to 4, the context manager and its swap path, and the shell
  locked from one closure for both variants.
