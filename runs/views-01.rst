views-01: hand-off views from route-04's final database
======================================================

views-01 is ``make -o synth views THREADS=4`` and then ``make -o synth
views-check THREADS=4`` on the final database of route-04, with only the views
scripts changed. Every stage up to the GDS kept its stamp and was not rerun.
The ``-o synth`` is needed because the synthesis stamp records the command
line, which holds the absolute path of the checkout, so in a fresh checkout a
plain ``make views`` would synthesize again and rerun the whole flow.

``make views`` now writes everything that chip integration takes from the
block into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ravine_tmx.gds``, ``ravine_tmx.v``, ``ravine_tmx.spef``
     - copies of ``6_final.gds``, ``6_final.v`` and ``6_final.spef``
   * - ``ravine_tmx.lef``
     - the abstract, with the obstructions cut back around every signal pin
   * - ``ravine_tmx_SS.lib``, ``ravine_tmx_FF.lib``
     - timing models, one OpenROAD session per corner, setup and hold arcs
       with the block's derates
   * - ``ravine_tmx_func.sdc``, ``ravine_tmx_shift.sdc``
     - standalone constraints of each mode, written by
       ``flow/scripts/write_views_sdc.tcl``

``make views-check`` routes the abstract from a small top
(``tests/views/trial_route.sh``) and loads both SDCs in plain OpenSTA
(``tests/views/check_sdc.sh``). Both passed.

Abstract
--------

route-04's abstract covered 1,620 of the 1,623 signal pins with the
obstruction of the pin's own wire, which the stock abstract bloats and merges
with its neighbours. In the trial route the detailed router stopped in pin
access on the first pin it tried:

::

   [ERROR DRT-0073] No access point for u_block/core_clk (ravine_tmx).

``views.tcl`` now cuts the stock obstructions back to a zone 60 nm around each
signal pin, on the pin's layer and the routing layers above and below it (M3 to
M5 for the M4 pins on the west and east edges, M4 to M6 for the M5 pins on the
north and south edges). Inside a zone, the wires and vias of other nets,
special wires, cells and blockages are obstructions exactly as drawn, and the
shapes of the pin's own net are left out. A wire of another pin's net that
passes through a zone stays an obstruction there. Outside the zones the stock
obstructions are kept, with the M7 band left open as before.

Two other cuts were tried first and failed. With exact shapes in strips of
0.3 um along the edges and the own wire kept as an obstruction, the 24 nm pins
of ``core_clk`` and the ``rx_clkn`` still had no access point. With the own
net's shapes added to the pins, pin access passed, but each pin then ended
against the stock obstruction at the strip's inner edge, and 14
``Lef58EolKeepOut`` violations on M4 (the 48 nm end-of-line keepout) stayed
through all 64 iterations, which took 41 minutes. Ending every pin 60 nm short
of any obstruction cured both.

.. list-table::
   :header-rows: 1

   * -
     - route-04
     - views-01
   * - Signal pins under an obstruction on their layer
     - 1,620 of 1,623
     - 0
   * - Obstruction rectangles
     - 26,872
     - 27,370
   * - Own-net shapes left out of the zones
     - \-
     - 2,166
   * - Trial route
     - stopped in pin access (DRT-0073)
     - 1,623 of 1,623 pins reached, 0 violations

The trial (``tests/views/trial_route.tcl``) reads the technology LEF, the
abstract and the SS model, writes a top with one port per block port and reads
it as Verilog. It places the block with a margin of 8.64 um all round, which is
a whole number of pitches on M2 to M7, places the ports with ``place_pins`` on
M4 and M5, and routes on M2 to M7 with four threads. It then follows each net's
wires from the top port and fails if any block pin is not reached, if the
router reports a violation, or if detailed routing stops. A copy of the script
that deleted the wire of ``core_clk`` after routing failed as it should
(``1622 reached ... not reached: core_clk``). The router's summary:

::

   [INFO GRT-0018] Total wirelength: 14048 um
   [INFO GRT-0014] Routed nets: 1623
   [INFO DRT-0078]   Complete 1625 pins.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 13979 um.
   Total number of vias = 20.
   Trial route: 1623 signal pins, 1623 reached from the top's ports, 0 not reached, 0 router violations
   Trial route: global route 1 s, detailed route 66 s, 67 s in all, 4 threads

Note that the placer puts nearly every port straight across from its pin, so
the trial shows access along the pin's own layer from outside the die edge.
With 20 vias in all, access from the layer above or below is hardly exercised.

Liberty models
--------------

``write_timing_model`` sets the SDC's derates aside. For delay arcs that is
what we want, since the chip derates the model like any other cell, but a
setup or hold arc is not derated by the chip. Without the derates on the block's
own data and clock paths, route-04's models read 5 ps optimistic on a lane
input and 14 ps on a ``core_clk`` input, for setup and hold alike. Each corner's
session now writes the model as before, then writes the cell and net delays to
an SDF, derates them there as the SDC asks (0.95 and 1.05, and 0.90 and 1.10 on
the fakeram macros), reads them back and writes a second model. Its 1,677
setup, hold, recovery and removal arcs replace those of the first. The driving
cells stay out, and each session still loads one corner only.

The arcs were checked against the flow's own timing in a one-corner OpenROAD
session loaded as ``views.tcl`` loads it, with the derates on and without the
input driving cells. The clock-to-output tables were read at the port's 2 fF
and multiplied by the chip's late derate of 1.05. The flow's own final report,
which keeps the ``BUFx4`` driver on ``core_clk``, has 460.5 ps at
``lane_tx0_ctrl``, and the 29.3 ps over 431.2 ps is that driver.

.. list-table::
   :header-rows: 1

   * - Arc
     - Flow (ps)
     - Model (ps)
     - route-04 model (ps)
   * - ``lane_tx0_ctrl`` from ``core_clk``, rise, SS
     - 431.16
     - 429.69 (409.22 x 1.05)
     - the same
   * - ``lane_tx0_ctrl`` from ``core_clk``, fall, FF
     - 269.44
     - 268.68 (255.89 x 1.05)
     - \-
   * - ``lane_rx0_data[3]`` setup, rise, SS
     - -24.62
     - -24.62
     - -29.67
   * - ``lane_rx0_data[3]`` hold, rise, SS
     - 58.71
     - 58.31
     - 53.33
   * - ``fab_tx_data[0]`` setup, rise, SS
     - -176.41
     - -176.41
     - -189.94
   * - ``fab_tx_data[0]`` hold, rise, SS
     - 240.70
     - 240.25
     - 226.28
   * - ``lane_rx0_data[3]`` setup, rise, FF
     - -21.78
     - -21.78
     - \-
   * - ``fab_tx_data[0]`` hold, rise, FF
     - 165.20
     - 165.06
     - \-

Setup arcs agree exactly and hold arcs within 0.7 ps (the fall arcs, not
listed, included). The delay arcs are route-04's, and the clock-to-output
tables read 0.8 to 1.5 ps low. ``write_timing_model`` builds them from the
output buffer's own table along the load axis, which is the likely cause.

Standalone SDCs
---------------

``write_views_sdc.tcl`` runs once per mode in the flow's own session
(``load_design.tcl`` with both corners, the tree built, the final SPEF read per
corner), writes the constraints with ``write_sdc`` and resolves every reference
pin to a number. They differ from the committed constraints as follows:

* Each is one flat file. There is no ``source``, no Tcl variable and no loop,
  and every port, cell and library cell is named.
* The clocks are propagated outright, where the committed files wait for
  ``::clock_tree_built``.
* A budget that counts from ``at_mean_arrival`` is a plain delay on the clock.
  A ``-max`` delay adds the reference register's late arrival at SS, and a
  ``-min`` delay its early arrival at FF, so each such input gets two lines
  instead of one. The lane budgets in ``func`` count from the clock pin and are
  unchanged.
* Clock reconvergence pessimism removal is left to OpenSTA's default, which is
  on. The committed clocks file sets it explicitly.
* The driving cells, loads, derates, case analysis and crossing bounds are as
  committed. The derates on the macros appear twice, once per corner's library.

.. list-table:: Reference registers and arrivals (ps)
   :header-rows: 1

   * - Clock
     - Register, ``func``
     - Late at SS
     - Early at FF
   * - ``core_clk``
     - ``u_deskew_ctrl.dsk_data[21]``
     - 318.3
     - 180.5
   * - ``pclk``
     - ``u_apb_bridge.addr_pclk[11]``
     - 65.0
     - 32.7
   * - ``rx_clk0`` .. ``rx_clk3``
     - ``g_lane[n].u_lane_rx.buffer[0][..]``
     - 97.5 to 105.7
     - 50.1 to 54.4

In ``shift`` the case analysis on ``scan_en`` moves the mean of ``core_clk``,
and its reference register is ``u_deskew_ctrl.dsk_data[112]`` (296.1 ps late at
SS, 161.0 ps early at FF). The other clocks keep the same registers.

``tests/views/check_sdc.sh`` loads each SDC in ``sta`` with the ASAP7 and
fakeram Liberty of one corner, ``ravine_tmx.v`` and ``ravine_tmx.spef``, one
session per mode and corner. It fails when setup at SS or hold at FF differs by
more than 5 ps from the committed constraints in the flow's session, or from
``final_metrics.json`` for ``func``, or when a slack is missing.

.. list-table:: Worst slack (ps), committed constraints in OpenROAD against the standalone SDC in sta
   :header-rows: 1

   * - Mode
     - Check
     - Committed
     - Standalone
     - Difference
   * - ``func``
     - setup, SS
     - 59.46
     - 59.46
     - 0.00
   * - ``func``
     - hold, FF
     - 4.76
     - 4.76
     - 0.00
   * - ``func``
     - hold, SS
     - 20.33
     - 20.33
     - 0.00
   * - ``func``
     - setup, FF
     - 239.37
     - 196.90
     - -42.47
   * - ``shift``
     - setup, SS
     - 386.29
     - 386.29
     - 0.00
   * - ``shift``
     - hold, FF
     - 4.76
     - 4.76
     - 0.00
   * - ``shift``
     - hold, SS
     - 25.18
     - 25.18
     - 0.00
   * - ``shift``
     - setup, FF
     - 515.21
     - 515.21
     - 0.00

The flow's final report gives +59.5 ps and +4.8 ps for ``func``, and the check
compares against those too. Setup at FF in ``func`` is 42.5 ps lower because
the ``-max`` input delays carry the SS arrival of ``core_clk`` at FF as well.
One SDC can't hold a delay per corner, and the flow judges setup at SS only, so
the check prints this figure without failing on it.

The check was seen to fail. A copy of ``ravine_tmx_func.sdc`` with the period
of ``core_clk`` at 900 ps gave:

::

   SDC func: FAIL, SS setup: -40.54 ps against 59.46 ps, difference -100.00 ps
   SDC FAIL: func SS setup -40.54 ps against 59.5 ps in build/flow/reports/final_metrics.json
   SDC FAIL: 2 failures in 34 s

A second pair, with a ``source`` line put in front of the ``func`` file and
the clocks taken out of the ``shift`` file, failed on the ``source`` line and on
the missing hold slacks at SS and FF.

Run times
---------

At four threads on the shared machine: copies 0 s, SS session 160 s, FF session
113 s, SDC ``func`` 112 s and ``shift`` 93 s, 8 minutes for ``make views`` in
all. Two later changes to ``views.tcl`` (a comment, and a variable reset in the
Liberty merge) ran the corner sessions again in 170 to 185 s and 128 to 138 s.
The last of them wrote the same SS and FF models and abstract byte for byte.
``make views-check`` took 98 to 112 s over four runs, of which the trial route
took 54 to 67 s and the SDC check 34 to 40 s.

Not checked
-----------

* The abstract was routed only by OpenROAD's router with the technology LEF's
  rules. No chip-level DRC ran on a routed top with the block's GDS in it.
* The abstract still carries no antenna figures for its pins.
* The models have no arc from ``scan_en``, which ``func`` holds at 0 by case
  analysis. The chip can't time ``scan_en`` into the block from them.
* The Liberty arcs were compared on the three ports above only, in one-off
  sessions that ``views-check`` does not repeat.
* Sign-off was not run on these views.
