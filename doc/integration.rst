Ravine-TMX integration notes
============================

Ravine-TMX is a flat hard block that the chip places sixteen times, once per
link. The PHY abuts its west edge with four lanes and their recovered clocks,
the fabric buses leave on the east edge, APB comes in from the north and the
scan ports sit on the south edge. The block runs at 1.0 GHz in ASAP7 and holds
ten fakeram macros. Figures measured on the layout come from run route-07,
the database of release 1.2, on its final database and its views, and the
rest are taken from the flow scripts and the constraints. `Release 1.2`_ below
gives what it changes against releases 1.0 and 1.1. The outline, the power
grid and the pin groups are the same in every run since route-04. The
positions of single pins inside a group are the pin placer's and moved between
runs. ``make layout-reports`` writes the pin and strap positions below to
``build/reports/pins.txt``.

.. image:: layout.png
   :width: 600
   :alt: placed cells of route-07 by unit, with macros, the M7 band and the pins

Outline
-------

The die is a rectangle of 162.00 um by 241.92 um (39,191 um2) with its origin
at the south-west corner, and the abstract gives it as ``SIZE 162 BY 241.92``
with ``FOREIGN ravine_tmx 0 0``. The core is inset 2.16 um on every side, from
(2.16, 2.16) to (159.84, 239.76) um, which is a whole number of rows (0.27 um)
and of M4 tracks (0.048 um). The specification gives the outline in its
Floorplan section, and it is frozen with the RTL.

The eight ring macros fill the north band from the west edge, in two rows of
four from y = 154.752 um to the top of the core. The two slot tables stand on
the south edge of the core between x = 55.296 and 106.738 um, so they lie under
the reserved M7 band.

Pins
----

Every signal pin is a 0.024 um wide shape on the die edge, on M4 on the west and
east edges and on M5 on the north and south edges. Pins stand at least 0.096 um
apart (two tracks). The block has 1,623 signal ports, and the abstract lists
1,625 pins with ``VDD`` and ``VSS``.

.. list-table:: Pin edges, route-07
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span
   * - West
     - M4
     - lanes 0 to 3 from the south with ``rx_clk0`` to ``rx_clk3``, then
       ``core_clk`` and ``rst_core_n``
     - y 11.34 to 125.87 um
   * - East
     - M4
     - ``fab_tx_*`` (521 pins), ``fab_rx_*`` (584), ``probe_*`` (129), from the
       south
     - y 4.62 to 101.87, 103.02 to 158.99 and 215.63 to 227.92 um
   * - North
     - M5
     - ``apb_*``, ``pclk``, ``rst_apb_n``, ``trig_in``
     - x 109.07 to 159.95 um, east of the ring
   * - South
     - M5
     - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - x 110.80 to 113.29 um, east of the tables

The lanes face the PHY in order, lane 0 southmost. Each lane has a 31 um group
(31n + 1 to 31n + 30 um) that holds its ``lane_rxn_*``, ``lane_txn_*`` and
``rst_rxn_n`` pins, and its ``rx_clkn`` pin a third of the way up. Inside a
group the pin placer decides the order, so receive and transmit bits are
interleaved and no bit order is kept. The PHY has to take the order from the
abstract. Lane 3's group includes mid-height, so ``core_clk`` and
``rst_core_n`` sit among its pins.

.. list-table:: Lane pins on the west edge, route-07 (pin centres, y in um)
   :header-rows: 1

   * - Lane
     - Group
     - ``rx_clkn``
     - Data, control and reset pins
   * - 0
     - 1 to 30
     - 11.34
     - 23.63 to 29.96
   * - 1
     - 32 to 61
     - 42.35
     - 54.64 to 60.97
   * - 2
     - 63 to 92
     - 73.36
     - 85.64 to 91.98
   * - 3
     - 94 to 123
     - 104.32
     - 94.09 to 96.11 (18 transmit pins), one transmit pin at 106.86, two at
       114.06 and 115.31, and 117.32 to 122.99 (46 pins) around ``core_clk``

The ports, their widths and their functions are in the Ravine-TMX interface,
section Ports. The design does not read ``apb_paddr[1:0]`` or ``apb_penable``.

Reserved M7 band
----------------

A vertical band from x = 54.00 um to x = 108.00 um, over the full height of the
die (y 0 to 241.92 um), is kept free on M7 for the chip's lane buses. It is the
middle third of the die, 54.00 um wide, and holds 844 of the die's 2,531 M7
tracks at the 0.064 um pitch. The databases of releases 1.0 and 1.1 reserve
only the middle third of the core, x = 54.72 to 107.28 um or 821 tracks, which
is 23 tracks short of a third. The block's database carries an M7 routing obstruction there,
so neither its signals nor its power grid use M7 inside the band. The abstract
is written with that obstruction taken out, and it has no M7 obstruction in
the band (route-07 views), so the chip's router sees the band open.

The chip's wires in the band pass between the block's M6 straps below and its
M8 straps and M9 supply pins above. The M6 straps are widened so that they
carry the supply across the band without M7. The highest static drop of the
block, 2.138% on VDD (signoff-08, ``make drop-report``), lies under the band,
against 1.019% outside it.

Power grid
----------

The supply pins are the block's M9 straps. The chip must connect its grid to
all fifteen of them, because the static drop analysis of sign-off took every
M9 pin shape as an ideal supply. The block drew 78.24 mW in the sustained workload
of signoff-08, and the drop analysis assumes 4 mW for each 256x64 macro and
7 mW for each 256x128 macro.

.. list-table:: Upper straps, route-07 (um from the die origin)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - First VSS, first VDD
     - Count (VSS, VDD)
     - Extent
   * - M9 (supply pins)
     - vertical
     - 1.6
     - 21.6
     - x 5.36, x 8.56
     - 8, 7
     - y 2.151 to 239.769
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - y 5.36, y 8.56
     - 11, 11
     - x 3.888 to 158.16 (VSS), 4.88 to 156.624 (VDD)
   * - M7
     - vertical, outside the band
     - 0.544
     - 10.8
     - x 3.888, x 4.88
     - 10, 10
     - y 2.273 to 238.357

The first VSS and VDD columns give the low edge of each strap. In
``flow/scripts/pdn.tcl`` the M8 and M9 straps have an offset of 4.0 um from the
core edge to the centre of the first strap and 1.6 um of spacing between VSS
and VDD, so the pair repeats every 21.6 um (the last VDD pin is at x = 138.16 um
and the last VSS pin at x = 156.56 um). Below M7 the grid has M6 straps of
0.544 um at a 2.7 um pitch, M5 straps of 0.12 um at 5.4 um (2.7 um over the
macros), and rails on M1 and M2 along the rows.

Clocks
------

Each clock enters through one pin and drives its own tree. ``core_clk`` also
clocks the transmit lanes, and each ``rx_clkn`` clocks only lane n's receive
side. The LEF gives the clock pins ``USE SIGNAL``, and the Liberty marks them as
clocks.

.. list-table:: Clock pins, route-07
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Edge and layer
     - Pin position
     - Sinks
   * - ``core_clk``
     - 1000 ps
     - west, M4
     - y 120.960 to 120.984 um
     - 13,674 flops and 10 macros
   * - ``rx_clk0`` to ``rx_clk3``
     - 999.8 ps
     - west, M4
     - y 11.328, 42.336, 73.344 and 104.304 um (low edge, 0.024 um pins)
     - 325 flops each
   * - ``pclk``
     - 10000 ps
     - north, M5
     - x 115.488 to 115.512 um
     - 86 flops

For top-level balancing, the Liberty views give each clock pin a
``min_clock_tree_path`` and a ``max_clock_tree_path``: the earliest and the
latest clock arrival at the block's sinks, written from the route-07 final
database with its SPEF, one corner in each OpenROAD session and without the
input driver of the block's SDC. The table quotes their first value (the
fastest input transition). Their spread matches the 5% early and late derate
on top of the sinks' own spread. The project's clock report
(``scripts/report_clocks.tcl``) gives the nominal arrivals with the derates
cancelled and with the SDC's ``BUFx4_ASAP7_75t_L`` in front of the pin, and
it counts the macros' clock pins as sinks.

.. list-table:: Insertion delay from the clock pin, route-07 (ps, rising edge)
   :header-rows: 1

   * - Clock
     - SS Liberty min, max
     - SS clock report min, max
     - FF Liberty min, max
     - FF clock report min, max
   * - ``core_clk``
     - 204.7, 277.9
     - 244.9, 303.3
     - 132.7, 190.6
     - 149.7, 197.7
   * - ``rx_clk0``
     - 75.7, 85.9
     - 96.8, 100.4
     - 48.7, 56.0
     - 58.3, 61.8
   * - ``rx_clk1``
     - 71.3, 80.6
     - 88.2, 91.6
     - 45.0, 52.2
     - 53.0, 56.9
   * - ``rx_clk2``
     - 70.5, 81.4
     - 87.3, 92.5
     - 43.9, 52.4
     - 51.8, 57.2
   * - ``rx_clk3``
     - 71.5, 81.7
     - 88.4, 92.5
     - 45.1, 52.6
     - 53.1, 57.2
   * - ``pclk``
     - 46.0, 52.1
     - 58.9, 60.8
     - 29.2, 33.4
     - 35.6, 37.4

The clock report gives a ``core_clk`` skew of 58.4 ps at SS and 48.0 ps at FF
(route-07). Its latest ``core_clk`` sink lies 25.4 ps after the Liberty maximum,
which is about what the SDC's driver adds. The chip's own driver takes its
place. The ten macros' clock pins arrive between 262.3 ps (bank 0, low half)
and 281.3 ps (bank 1, high half) at SS in the clock report.

Port budgets
------------

A budget is the part of the clock period that the chip uses outside the block.
Lane budgets count from the clock edge at the block's pin, because the PHY
launches and captures on the clock as it leaves the PHY. Every other budget
counts from the mean clock arrival at the block's registers. For example, an
input delay of 550 ps on ``fab_tx_data`` means that the fabric's data may
arrive 550 ps after the mean ``core_clk`` edge at the block's flops, which
leaves the block 450 ps less the 30 ps setup uncertainty. Minimum output delays
are 0 ps, and input delays apply to both the early and the late path.

.. list-table:: Budgets (ps) and loads
   :header-rows: 1

   * - Ports
     - Clock and reference
     - Input, ``func``
     - Output, ``func``
     - ``shift``
     - Load
   * - ``lane_rxn_data[31:0]``, ``lane_rxn_ctrl``
     - ``rx_clkn``, pin
     - 450
     -
     - 2000
     -
   * - ``lane_txn_data[31:0]``, ``lane_txn_ctrl``
     - ``core_clk``, pin
     -
     - 450
     - 2000
     - 2 fF
   * - ``fab_tx_data``, ``probe_data``, ``probe_valid``, ``trig_in``
     - ``core_clk``, mean
     - 550
     -
     - 2000
     -
   * - ``fab_rx_*``, ``fab_tx_ready``, ``fab_tx_slot``
     - ``core_clk``, mean
     -
     - 550
     - 2000
     - 4 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``, mean
     - 4000
     -
     - 2000
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``, mean
     -
     - 4000
     - 2000
     - 4 fF
   * - ``scan_en``
     - ``core_clk``, mean
     - 400
     -
     - 400
     -
   * - ``scan_in[c]``, ``scan_out[c]``
     - clock of chain c, mean
     - 400
     - 400
     - 400
     - 4 fF

In ``shift`` every clock runs at 10 ns, the lanes too count from the mean
arrival, and the scan ports keep their 400 ps. The block's SDC drives every
input, clocks included, with a ``BUFx4_ASAP7_75t_L``. The six clocks are
asynchronous to one another, and the block bounds each of its own crossings
with 700 ps.

Resets
------

The resets are active low and asynchronous at the port. Each passes a
two-flop synchronizer in its own domain inside the block, and ``rst_apb_n``
passes a second one into ``core_clk`` for the APB bridge's core half. The SDC
bounds each reset port to its first synchronizer flop by 700 ps and gives it no
other budget.

.. list-table:: Reset ports, route-07
   :header-rows: 1

   * - Port
     - Pin
     - Domain
     - Clears
   * - ``rst_core_n``
     - west, M4, y 125.856 um
     - ``core_clk``
     - the core logic and registers, tables and ring excepted
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - west, M4, in the lane's group (y 27.456, 58.464, 88.704, 119.712 um)
     - ``rx_clkn``
     - lane n's receive side
   * - ``rst_apb_n``
     - north, M5, x 111.840 um
     - ``pclk``, and ``core_clk`` for the bridge
     - both halves of the APB bridge

A reset must be held for at least three periods of its own clock, and that
clock must run while it is held. At power-up this means that the PHY's
recovered clocks must run before the receive resets are released. The
interface sets no order between the resets. Each acts alone, and an elastic
buffer is reset as one unit through its handshake whichever side is reset (see
the Ravine-TMX interface, section Resets). An APB access while the core is in
reset ends with an error, so the first access should follow the release of
``rst_core_n``. The testbench asserts all six resets together at power-up,
releases ``rst_apb_n`` and the four receive resets, and releases
``rst_core_n`` 0.25 ns later.

Scan
----

The block has full scan with thirteen chains. In ``shift`` the tester holds
``scan_en`` at 1 and runs all six clocks at 10 ns. Each chain starts at
``scan_in[c]`` and ends at ``scan_out[c]``, both on the south edge. A chain
with odd inversion shows its input inverted at ``scan_out``. The lengths and
polarities were measured by shifting every chain of the route-07 final netlist
in simulation.

.. list-table:: Scan chains, route-07
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - 0 and 4
     - ``core_clk``
     - 1,710 each
     - true
   * - 1, 2, 3, 5, 6 and 7
     - ``core_clk``
     - 1,709 each
     - inverted
   * - 8 to 11
     - ``rx_clk0`` to ``rx_clk3``
     - 325 each
     - inverted
   * - 12
     - ``pclk``
     - 86
     - true

The chains hold 15,060 scan flops in all. No chain ends on a synchronizer's
first flop. The clock gates take ``scan_en`` as their test enable.

Hand-off views
--------------

.. list-table:: Views
   :header-rows: 1

   * - View
     - File, under ``build/flow``
     - Contents
   * - GDS
     - ``results/6_final.gds``
     - the final layout merged with the kit's cell GDS. The fakeram cells are
       empty, because the kit has no layout for them.
   * - Abstract LEF
     - ``views/ravine_tmx.lef``
     - the outline, 1,625 pins and the obstructions, cut back from the pins so
       that a router can reach each pin from outside, with the M7 band open
   * - Liberty, SS and FF
     - ``views/ravine_tmx_SS.lib``, ``views/ravine_tmx_FF.lib``
     - timing models of ``func`` with propagated clocks, at SS (0.63 V, 100 C)
       and FF (0.77 V, 0 C), without input drivers, with 2,461 arcs each
       (route-07) and the clock tree paths above
   * - Netlist
     - ``results/6_final.v``
     - the flat netlist with scan, without taps and fill
   * - SPEF
     - ``results/6_final.spef``
     - OpenRCX parasitics of the final layout
   * - SDC
     - ``views``, one file per mode
     - standalone constraints of ``func`` and ``shift``, with the clocks,
       budgets and crossing bounds above

Some views are estimates. The fakeram macros come with a typical timing view
only, so every path through them, their power and the drop near them are
estimates, and the block's timing derates them by 10% at every corner. ASAP7
has one set of extraction rules, so the SPEF serves SS and FF alike. The
Liberty models cover ``func`` only, so timing the block in ``shift`` needs the
netlist, the SPEF and the ``shift`` SDC.

``make views`` rebuilds the LEF, the Liberty files and the SDC from the final
database and its SPEF, with each stage before it rerun only when its inputs
changed. ``make gds`` rebuilds the GDS, ``make finish`` the netlist and SPEF,
and ``make floorplan-picture`` the picture above.

The hand-off views have not been tried in a chip's timing. Loaded in plain
OpenSTA on the final netlist and SPEF of route-07, the standalone SDCs give the
flow's own worst setup at SS (+33.91 ps in ``func``, +367.62 ps in ``shift``)
and hold at FF (+5.01 ps) exactly (``make views-check`` in run route-07). With
the standalone ``func`` SDC, setup at FF reads 63.66 ps lower than the flow's,
because its ``-max`` budgets carry the SS arrivals. The trial top of the same
check reached all 1,623 signal pins of the abstract with no router violation.

``make liberty-arcs`` compares 72 arcs of the Liberty models on eleven ports
with the flow's own timing, one corner a session (``tests/views/check_liberty_arcs.tcl``).
On route-07 every setup arc agrees exactly and the hold arcs read 0.11 to
1.58 ps low (``trig_in`` at SS, and 1.09 ps on ``apb_pwdata[0]``), but the
clock-to-output arcs read up to 3.92 ps low (``fab_tx_ready`` at SS, and
1.78 ps on ``lane_tx0_ctrl``). ``write_timing_model`` leaves out the block's
own wire on the output port's net, so the models are optimistic by that wire's
delay. The check fails on five of the 72 arcs, and the miss is listed as an
open item below.

Release 1.1
-----------

Release 1.1 is release 1.0 with the software trigger as an ECO (run eco-03),
with every 1.0 pin, cell, clock tree cell and M8 and M9 shape kept. Its
databases and views were built under ``build/eco/soft_trigger`` at commit
34ec24e.

Release 1.2
-----------

Release 1.2 replaces 1.0 and 1.1 with one layout from the current RTL (run
route-07), on the same outline, pin groups and power grid, and is signed off
in a whole and a ``--release`` sign-off run (signoff-08). For the chip it
changes the following:

- ``CTRL`` bit 5 (``soft_trigger``, write-only, reads 0) fires a trigger as a
  ``trig_in`` sampled at the edge at which the ``CTRL`` write takes effect, as
  in 1.1.
- The sample taken at the trigger edge is kept whenever it fits beside the
  trigger record. In 1.0 and 1.1 it was dropped and counted in that case.
- The reserved M7 band is 54.00 to 108.00 um, 0.72 um wider on each side.
- Every cell and wire is placed and routed anew, so the netlist, GDS, SPEF,
  abstract, Liberty models and SDCs are new and come from ``build/flow/results``
  and ``build/flow/views``. Pins keep their groups, but their order inside a group
  is the pin placer's and must be taken from the new abstract.

Open items
----------

- **Lane pin order:** the order inside each lane group is the pin placer's, and
  lane 3's pins lie in four clusters (18, 1, 2 and 46 pins), the last around
  ``core_clk``. The lane budgets
  assume that the PHY abuts the block, so the PHY's pins must follow this
  order, or the chip must route a short reorder that the budgets do not allow
  for.
- **Abstract:** the stock obstructions of route-04 reached into 1,620 of the
  1,623 signal pins and left only the outer 12 to 84 nm free. The cut-back
  obstructions replace them, and a trial top routed a net to every pin with no
  violation (views-01, and again on route-06 and route-07). No chip's own router has been
  tried on it.
- **Liberty clock-to-output:** the models' clock-to-output arcs read up to
  3.92 ps lower than the block's own timing, and hold check arcs up to 1.58 ps
  lower (route-07). Until the views script adds the port nets' own wire, the
  chip should time the block flat from the netlist and SPEF, or add 4.5 ps to
  the clock-to-output arcs and 2 ps to the hold arcs.
- **Hold margin:** hold slack is +5.01 ps at FF in route-07 (signoff-08), on a
  scan input. A chip that times the block flat may read a few ps less.
- **Macro views:** the fakeram macros have typical views only and no layout, so
  the timing through them, the power, the drop and the GDS near them are
  estimates or black boxes.
- **DRC coverage:** the deck ran on 85 of the die's 425 windows, and three
  further draws of 85 windows passed too (signoff-08), so part of the die may
  be unchecked.
