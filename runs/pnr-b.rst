Variant B at full size
======================

Commit: f153bef, dae3929 for the run before it

Variant B has three engines and, so far, no context manager. We ran
``scripts/pnr.sh b 1`` on the netlist of ``make build/synth/hi_top_b.json``
(``synth_ecp5 -nowidelut``, about 12 minutes): ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --placer static --seed 1`` with
``constraints/hi_top.lpf``, with no allow-fail or allow-unconstrained
option. It packs to 56,045 LUT cells (67%), 26,876 flip-flops and 102 EBRs,
and placed and routed in about 20 minutes.

.. list-table:: Variant B, seed 1, MHz after routing
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock (target)
     - f153bef
     - dae3929
     - Verdict at f153bef
   * - core (90)
     - 57.37
     - 58.72
     - fail
   * - rx word (150)
     - 195.39
     - 138.27
     - pass
   * - tx word (150)
     - 137.68
     - 160.64
     - fail
   * - SDRAM (125)
     - 135.28
     - 155.67
     - pass
   * - management (25)
     - 113.07
     - 115.92
     - pass
   * - hold
     - none
     - none
     - pass

::

  Info:               DP16KD:     102/    208    49%
  Info:           TRELLIS_FF:   26876/  83640    32%
  Info:         TRELLIS_COMB:   56045/  83640    67%

The tx path of f153bef (7.26 ns, 5.43 ns of routing) runs through eight LUT
levels of the core-to-tx crossing FIFO's read side and the transmit
framer's refill request, between tiles (119,43) and (124,37). The core clock
is limited as in variant A, by paths from other units into the decode
core's input merge and on through the decode loop.

.. figure:: pictures/pnr-b-seed1.png

   Seed 1 placement, coloured as in the variant A record. Engine 3 is
   absent.

Not run
-------

* Seeds 2 to 4, the context manager and its swap path, and the shell
  locked from one closure for both variants.
