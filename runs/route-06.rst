route-06: resistance-aware global routing for the core_clk skew, and the ECO with propagated clocks
=====================================================================================================

route-06 is the whole flow from an empty build folder, with twelve threads,
in a checkout of this repository laid anew. Synthesis, floorplan,
placement and the clock tree ran at 1ee54ef (``make cts THREADS=12``); their
inputs are the same at the commit of the later stages, so their stamps stood
and ``make`` did not run them again. They gave the same figures as route-05
line for line (1,463 hold buffers at the clock tree stage, 81,291 cells).

It carries two changes against route-05, each from a finding of route-05:

- The global route stage and the ECO stage route resistance-aware
  (``global_route -resistance_aware``), so that the overflow iterations no
  longer push a clock tree net off its layers (below).
- The ECO stage sets ``::clock_tree_built`` before it reads the constraints,
  so that its slew and hold repair see the propagated clocks. In route-05 it
  ran with ideal clocks, and left a ring macro's hold 0.03 ps short.

Global route trials on the clock tree database
----------------------------------------------

The clock report with the placement estimate (``SPEF=placement``, clock wires
on M5) gave a ``core_clk`` skew of 47.9 ps at SS on the clock tree database
(259.9 to 307.8 ps). The global route stage as in route-05 gave 107.4 ps by
the global route's own estimate (``SPEF=global_route``; 268.6 to 376.1 ps), so
the skew of route-05 (100.6 ps routed) comes from global routing, not from the
tree. The tree net ``clknet_5_23_0_core_clk_regs``, from
``clkbuf_5_23_0_core_clk_regs`` at (67.1, 152.1) um to the leaf buffers 100 and
101 at (76.6, 207.4) and (78.7, 180.4) um, was routed east to x = 106 um, north
on 32 um of M3 and back west over the ring banks, although clock nets have
M4 to M7: the overflow iterations had moved it round the congested channel
between the ring banks. The same detour was there before any repair (a
global route alone, no repair).

Trials of the global route alone on the same clock tree database
(``flow/scripts/grt_trial.tcl`` with ``GRT_ARGS``, three threads each, then
``scripts/report_clocks.tcl`` with ``SPEF=global_route`` at SS in ``func``):

.. list-table::
   :header-rows: 1

   * - Options
     - ``core_clk`` min / max / skew (ps)
     - Total wire length (um)
     - Lane 0 output setup slack (ps)
   * - as route-05
     - 268.6 / 376.1 / 107.4
     - 895,032
     - -7.2
   * - ``-critical_nets_percentage 10``
     - 268.6 / 376.1 / 107.4
     - 895,032
     - -7.2
   * - ``-use_cugr``
     - 289.6 / 469.8 / 180.2
     - 951,128
     - -123.3
   * - ``-resistance_aware``
     - 257.1 / 298.5 / 41.5
     - 891,722
     - +17.6

The timing-driven option changes nothing here, since no net has negative
slack. A trial that raised the M4 to M6 capacity over the reserved band was
stopped before its end, once the resistance-aware route had answered. The
resistance-aware route went into ``flow/scripts/route.tcl`` for the first
global route and the incremental route after repair, and into
``flow/scripts/eco.tcl``.
