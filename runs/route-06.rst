route-06: resistance-aware global routing for the core_clk skew, and the ECO with propagated clocks
=====================================================================================================

route-06 is the whole flow from an empty build folder, with twelve threads,
in a checkout of this repository laid anew. It was built by four make calls
in the same build folder:

- ``make cts THREADS=12`` at 1ee54ef: synthesis to the clock tree (13.6
  minutes). These stages gave the same figures as route-05 line for line
  (1,463 hold buffers at the clock tree stage, 81,291 cells).
- ``make global-route THREADS=12`` at 1ee54ef: the global route stage with
  route-05's script (10.4 minutes), which showed the skew of route-05 again
  and is the baseline of the trials below. Its database was replaced by the
  next call.
- ``make global-route THREADS=12`` at b396c4b, after the trials: the global
  route stage with the new script (14.1 minutes).
- ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS=--record`` at fea9b4b, whose
  commit changed no input of any stage (the run record, the trial script, the
  review table and the empty pending list): the stamps showed synthesis to
  global route unchanged by content and did not run them again, and it built
  detailed routing and every stage after it, the views and their checks, the
  project's reports and simulations, and the whole sign-off run (signoff-05),
  in 178.4 minutes.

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

Make chain
----------

The four make calls are listed at the top. Beside the sign-off run of the
last one, ``signoff run signoff/ravine_tmx.toml --release -j 6`` ran on the
same database (signoff-05, release). Nothing was edited in the checkout
between the start of the last make and its end other than the run records.
The flow that route-06 keeps took about 206 minutes of make time (without
the superseded global route).

Stages
------

::

   place: SS setup WNS 98.7 ps, TNS 0.0 ps; FF hold WNS -13.5 ps; 77202 cells, 11703.1 um2, utilization 53.7%
   [INFO RSZ-0032] Inserted 1463 hold buffers.
   cts: SS setup WNS 6.5 ps, TNS 0.0 ps; FF hold WNS 9.3 ps; 81291 cells, 12434.4 um2, utilization 55.7%
   [INFO RSZ-0038] Inserted 453 buffers in 213 nets.
   [INFO RSZ-0032] Inserted 197 hold buffers.
   global_route: SS setup WNS 17.6 ps, TNS 0.0 ps; FF hold WNS 10.0 ps; 81941 cells, 12515.5 um2, utilization 55.9%
   Detailed route: 0 violations
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO: 52 cells new, resized, moved or connected anew; wires of 82605 signal nets taken out
   ECO: 0 detailed route violations
   ECO Vt: before, hold WNS 7.28 ps, setup WNS 53.61 ps
   ECO Vt: 0 buffers swapped, hold WNS 7.28 ps, setup WNS 53.61 ps
   final: SS setup WNS 53.6 ps, TNS 0.0 ps; FF hold WNS 7.3 ps; 81967 cells, 12517.4 um2, utilization 55.9%

The resistance-aware route gave the global route stage 11.6 ps more setup
slack than route-05 and positive hold before repair, so its repair added 197
hold buffers instead of 573. The detailed route ended with 0 violations. With
the propagated clocks, the ECO stage found 2 slew or capacitance misses and 24
hold endpoints under its 8 ps margin (the worst at +4.6 ps, so none failed),
added 26 buffers and routed the block again with 0 violations. The hold ECO
stage found nothing to swap: the ring macros' data inputs, at -4.9 ps after
global route in route-05, are not among the worst hold paths now.

Clock report on each database (``scripts/report_clocks.tcl``, ``func`` at SS)

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - ``core_clk`` min / max / skew (ps)
   * - clock tree, placement estimate
     - 259.9 / 307.8 / 47.9
   * - global route (with repair), global route estimate
     - 257.1 / 298.5 / 41.5
   * - detailed route, extracted
     - 240.4 / 289.9 / 49.5
   * - final, extracted
     - 241.8 / 291.0 / 49.1

Project reports on the final database
-------------------------------------

``make layout-reports`` (build/reports), excerpts:

::

   Clock insertion and skew, func mode at SS, nominal arrivals (OCV derates cancelled)
   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     241.8     291.0      49.1       350 / 80  pass
   rx_clk0       325/325      98.3     101.6       3.4       350 / 80  pass
   rx_clk1       325/325      89.1      92.1       3.0       350 / 80  pass
   rx_clk2       325/325      88.0      93.7       5.7       350 / 80  pass
   rx_clk3       325/325      91.0      96.2       5.2       350 / 80  pass
   pclk            86/86      60.3      61.5       1.3         - / 80  pass

   Clock insertion and skew, func mode at FF
   core_clk  13684/13684     144.4     185.8      41.5       350 / 80  pass
   rx_clk0       325/325      59.0      62.6       3.6       350 / 80  pass
   rx_clk1       325/325      53.7      56.6       2.9       350 / 80  pass
   rx_clk2       325/325      52.6      58.9       6.2       350 / 80  pass
   rx_clk3       325/325      54.5      59.7       5.2       350 / 80  pass
   pclk            86/86      36.7      38.1       1.4         - / 80  pass

The ``shift`` tables give the same figures in both corners.

::

   Lane outputs, core_clk to lane_txN_data and lane_txN_ctrl, with OCV derates, SS
   lane    ports    min_ps    max_ps   hold_slack_ps   setup_slack_ps  result
   0          33     342.6     466.4           334.6             53.6  pass
   1          33     338.2     437.3           330.2             82.7  pass
   2          33     342.4     452.6           334.4             67.4  pass
   3          33     341.2     425.5           333.2             94.5  pass
   spread              4.4      40.9
   (FF: spread 3.6 ps min, 22.9 ps max)

   Gray crossings: all 16 buses within limits at SS and FF
   worst bit delay 413.5 ps at SS (g_lane[0].u_lane_rx.rd_gray), 245.7 ps at FF
   worst spread 22.8 ps at SS, 11.0 ps at FF; limits 700 ps and 120 ps

   database                                    cells     slvt slvt_pct   cell_um2  macro_um2 util_pct
   build/flow/2_1_floorplan.odb                71201     2797      3.9    10159.5     8426.9     49.6
   build/flow/3_3_place.odb                    77202     2777      3.6    11878.4     8426.9     54.2
   build/flow/results/6_final.odb              81967     3280      4.0    12692.7     8426.9     56.4

   lane outputs: pass (132 ports, each driven by its own lane's flop)

Scan shift on the final netlist: ``SCAN PASS: 13 chains shifted at their
expected length and polarity``. Four-state simulation: ``XCHECK PASS: no
unknown output from 40.0 to 3000.0 ns, APB read known``. Views check: the
trial top reached all 1,623 signal pins with 0 router violations, and the
standalone SDCs gave the flow's SS setup (+53.61 ps ``func``, +383.30 ps
``shift``) and FF hold (+7.28 ps) exactly. FF setup in ``func`` reads 20.34 ps
lower with the standalone SDC, whose ``-max`` budgets carry the SS arrivals.

Worst paths of the final database
---------------------------------

The flow's final report (``build/flow/reports/final_worst10.txt``), setup at
SS in ``func``, against the lane output budgets:

::

   slack_ps depth  startpoint                                        endpoint
   53.6     2      g_lane_tx[0].u_lane_tx.lane_data[1]$_SDFF_PN1_/QN  lane_tx0_data[1]
   60.5     2      g_lane_tx[0].u_lane_tx.lane_data[6]$_SDFF_PN0_/QN  lane_tx0_data[6]
   63.2     3      g_lane_tx[0].u_lane_tx.lane_data[0]$_SDFF_PN1_/QN  lane_tx0_data[0]
   65.8     3      g_lane_tx[0].u_lane_tx.lane_data[5]$_SDFF_PN0_/QN  lane_tx0_data[5]
   67.4     2      g_lane_tx[2].u_lane_tx.lane_data[21]$_SDFF_PN0_/QN lane_tx2_data[21]
   69.5     2      g_lane_tx[2].u_lane_tx.lane_data[23]$_SDFF_PN0_/QN lane_tx2_data[23]
   70.1     2      g_lane_tx[2].u_lane_tx.lane_data[20]$_SDFF_PN0_/QN lane_tx2_data[20]
   71.4     2      g_lane_tx[2].u_lane_tx.lane_data[22]$_SDFF_PN0_/QN lane_tx2_data[22]
   78.0     2      g_lane_tx[0].u_lane_tx.lane_data[3]$_SDFF_PN0_/QN  lane_tx0_data[3]
   81.0     2      g_lane_tx[0].u_lane_tx.lane_data[30]$_SDFF_PN0_/QN lane_tx0_data[30]

Worst hold at FF (+7.3 ps): ``u_probe_compress.last_sample[60]`` to
``u_probe_compress.word_data[75]/SI``, a scan path whose capture clock
arrives 31.5 ps after the launch clock (159.8 and 191.3 ps, before
reconvergence pessimism).

Before and after
----------------

Flow figures from each run's stage reports, sign-off figures from signoff-02
(route-04), signoff-04 (route-05) and signoff-05 (route-06), clock, Gray and
lane figures from the project's reports on each final database.

.. list-table::
   :header-rows: 1

   * -
     - route-04
     - route-05
     - route-06
   * - Hold buffers at the clock tree, global route, ECO
     - 11,358, 986, 0
     - 1,463, 573, 14
     - 1,463, 197, 24
   * - Cells at placement, final
     - 77,315, 92,452
     - 77,202, 82,349
     - 77,202, 81,967
   * - Standard cell area, final (flow)
     - 13,268.6 um2
     - 12,550.2 um2
     - 12,517.4 um2
   * - Setup WNS at SS, sign-off, both modes
     - +59.5 ps
     - +50.35 ps
     - +53.61 ps
   * - Hold WNS at FF, sign-off, both modes
     - +4.8 ps
     - +2.10 ps (after the hold ECO stage)
     - +7.29 ps (the hold ECO stage swapped nothing)
   * - Power, static drop VDD / VSS
     - 78.3 mW, 1.913% / 1.796%
     - 78.18 mW, 2.140% / 1.720%
     - 78.07 mW, 2.152% / 1.729%
   * - ``core_clk`` insertion and skew at SS
     - 253.3 to 300.6 ps, 47.3 ps
     - 248.9 to 349.5 ps, 100.6 ps (fails)
     - 241.8 to 291.0 ps, 49.1 ps
   * - ``core_clk`` insertion and skew at FF
     - not measured
     - 152.3 to 241.4 ps, 89.2 ps (fails)
     - 144.4 to 185.8 ps, 41.5 ps
   * - Worst ``rx_clkn`` insertion and skew at SS
     - 99.3 ps, 6.4 ps
     - 100.7 ps, 5.6 ps
     - 101.6 ps, 5.7 ps
   * - Gray bit delay and spread, worst, SS
     - 405.9 ps, 19.8 ps
     - 420.4 ps, 23.9 ps
     - 413.5 ps, 22.8 ps
   * - Gray bit delay and spread, worst, FF
     - 245.5 ps, 10.5 ps
     - 253.0 ps, 11.8 ps
     - 245.7 ps, 11.0 ps
   * - Lane clock-to-output spread at SS, min and max
     - 3.3 ps, 11.7 ps (merged control flop)
     - 5.3 ps, 36.8 ps
     - 4.4 ps, 40.9 ps
   * - Utilization, floorplan, placed, final
     - 49.6%, 54.2%, 58.4%
     - 49.6%, 54.2%, 56.5%
     - 49.6%, 54.2%, 56.4%
   * - SLVT share, final
     - 3.4%
     - 4.0%
     - 4.0%

Sign-off slack of route-06 in every mode and corner (signoff-05): setup in
``func`` +92.7 ps between registers and +53.6 ps at the lane outputs at SS,
+312.6 ps at TT, +337.3 ps at FF; in ``shift`` +383.3, +478.3 and +519.5 ps;
hold +27.0 ps at SS, +13.7 ps at TT and +7.3 ps at FF in both modes.

Run time by stage
-----------------

Seconds at twelve threads, from ``build/flow/stamps/times.csv`` (synthesis
uses four):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-05
     - route-06
   * - synthesis
     - 115
     - 88
   * - floorplan and scan swap
     - n/a
     - 14
   * - global placement and scan stitch
     - 618
     - 329
   * - placement
     - 208
     - 172
   * - clock tree
     - 255
     - 209
   * - global route
     - 818
     - 845
   * - detailed route
     - 3,573
     - 3,577
   * - extraction
     - 47
     - 42
   * - ECO
     - 3,652
     - 3,316
   * - ECO extraction, hold ECO
     - 50, 86
     - 45, 80
   * - finish, GDS
     - 247, 19
     - 244, 19
   * - views (SS, FF, SDC func, SDC shift)
     - about 600
     - 172, 133, 119, 97
