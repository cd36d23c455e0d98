Variant B at full size
======================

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
