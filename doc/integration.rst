Ravine-TMX integration notes
============================

Ravine-TMX is a flat hard block that the chip places sixteen times, once per
link. The PHY abuts its west edge with four lanes and their recovered clocks,
the fabric buses leave on the east edge, APB comes in from the north and the
scan ports sit on the south edge. The block runs at 1.0 GHz in ASAP7 and holds
ten fakeram macros. Figures measured on the layout come from run route-04, the
last whole run, on its final database (``build/flow/results/6_final.odb``), and
the rest are taken from the flow scripts and the constraints. The rebuild
route-05, with per-lane output registers and the scan stitch in clock-tree
order, keeps the outline, pin groups, grid and chains. Its clock figures
differ (``core_clk`` 248.9 to 349.5 ps at SS, skew 100.6 ps, which the
specification does not allow), and they are recorded in its run record.

.. image:: layout.png
   :width: 600
   :alt: placed cells of route-04 by unit, with macros, the M7 band and the pins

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

.. list-table:: Pin edges, route-04
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span
   * - West
     - M4
     - lanes 0 to 3 from the south with ``rx_clk0`` to ``rx_clk3``, then
       ``core_clk`` and ``rst_core_n``
     - y 11.34 to 122.99 um
   * - East
     - M4
     - ``fab_tx_*`` (521 pins), ``fab_rx_*`` (584), ``probe_*`` (129), from the
       south
     - y 3.47 to 101.87, 103.02 to 158.99 and 215.63 to 227.92 um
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

.. list-table:: Lane pins on the west edge, route-04 (y in um)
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
     - 94.09 to 96.01 (21 transmit pins), three pins at 109.9 to 113.5, and
       118.76 to 122.99 around ``core_clk``

The ports, their widths and their functions are in the Ravine-TMX interface,
section Ports. The design does not read ``apb_paddr[1:0]`` or ``apb_penable``.

Reserved M7 band
----------------

A vertical band from x = 54.72 um to x = 107.28 um, over the full height of the
die (y 0 to 241.92 um), is kept free on M7 for the chip's lane buses. It is the
middle third of the core, 52.56 um wide, which is about 820 M7 tracks at the
0.064 um pitch. The block's database carries an M7 routing obstruction there,
so neither its signals nor its power grid use M7 inside the band. The abstract
is written with that obstruction taken out, and it has no M7 obstruction in
the band (route-04 views), so the chip's router sees the band open.

The chip's wires in the band pass between the block's M6 straps below and its
M8 straps and M9 supply pins above. The M6 straps are widened so that they
carry the supply across the band without M7. The highest static drop of the
block, 1.913% on VDD (signoff-02), lies under the band, against 1.031% outside
it.

Power grid
----------

The supply pins are the block's M9 straps. The chip must connect its grid to
all fifteen of them, because the static drop analysis of sign-off took every
M9 pin shape as an ideal supply. The block drew 78.3 mW in the sustained workload
of signoff-02, and the drop analysis assumes 4 mW for each 256x64 macro and
7 mW for each 256x128 macro.

.. list-table:: Upper straps, route-04 (um from the die origin)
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

.. list-table:: Clock pins, route-04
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
     - 13,671 flops and 10 macros
   * - ``rx_clk0`` to ``rx_clk3``
     - 999.8 ps
     - west, M4
     - y 11.328, 42.336, 73.344 and 104.304 um (low edge, 0.024 um pins)
     - 325 flops each
   * - ``pclk``
     - 10000 ps
     - north, M5
     - x 116.256 to 116.280 um
     - 86 flops

For top-level balancing we measured the insertion delay from each clock pin to
the block's flops on the route-04 final database with its SPEF, in OpenSTA with
one corner loaded at a time and without the input driver of the block's SDC.
The mean is the average of the early and late arrivals over all flops, with the
5% derate in. The Liberty minimum and maximum are the ``min_clock_tree_path``
and ``max_clock_tree_path`` of the views, which are the earliest and latest flop
without the derate. The macros' clock pins arrive within 17.2 ps of the
register mean at SS (route-04).

.. list-table:: Insertion delay from the clock pin, route-04 (ps, rising edge)
   :header-rows: 1

   * - Clock
     - SS mean
     - SS Liberty min, max
     - FF mean
     - FF Liberty min, max
   * - ``core_clk``
     - 240.2
     - 216.8, 279.9
     - 159.0
     - 140.4, 194.4
   * - ``rx_clk0``
     - 80.8
     - 74.4, 87.3
     - 52.6
     - 47.7, 58.0
   * - ``rx_clk1``
     - 76.6
     - 71.9, 81.5
     - 49.4
     - 45.9, 53.3
   * - ``rx_clk2``
     - 77.5
     - 72.6, 82.3
     - 49.9
     - 46.0, 53.5
   * - ``rx_clk3``
     - 78.1
     - 72.9, 83.2
     - 50.4
     - 46.2, 54.4
   * - ``pclk``
     - 49.4
     - 46.1, 52.5
     - 31.6
     - 29.3, 33.8

With the SDC's ``BUFx4_ASAP7_75t_L`` in front of the pin, the project's clock
report gives a ``core_clk`` mean of 267.7 ps at SS and a skew of 47.3 ps
(route-04), so the driver adds about 27 ps. The chip's own driver takes its
place.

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

.. list-table:: Reset ports, route-04
   :header-rows: 1

   * - Port
     - Pin
     - Domain
     - Clears
   * - ``rst_core_n``
     - west, M4, y 122.016 um
     - ``core_clk``
     - the core logic and registers, tables and ring excepted
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - west, M4, in the lane's group (y 27.456, 58.464, 88.704, 121.728 um)
     - ``rx_clkn``
     - lane n's receive side
   * - ``rst_apb_n``
     - north, M5, x 114.336 um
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
polarities were measured by shifting every chain of the route-04 final netlist
in simulation.

.. list-table:: Scan chains, route-04
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - ``core_clk``
     - 1,709 each
     - inverted
   * - 7
     - ``core_clk``
     - 1,708
     - true
   * - 8 to 11
     - ``rx_clk0`` to ``rx_clk3``
     - 325 each
     - inverted
   * - 12
     - ``pclk``
     - 86
     - true

The chains hold 15,057 scan flops in all. No chain ends on a synchronizer's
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
       (route-04) and the clock tree paths above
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
OpenSTA on the final netlist and SPEF of route-04, the standalone SDCs give the
flow's own worst setup at SS (+59.46 ps in ``func``) and hold at FF (+4.76 ps)
exactly, and the Liberty check arcs agree with the flow within 0.7 ps (run
views-01).

Open items
----------

- **Lane pin order:** the order inside each lane group is the pin placer's, and
  lane 3's pins split into two clusters around ``core_clk``. The lane budgets
  assume that the PHY abuts the block, so the PHY's pins must follow this
  order, or the chip must route a short reorder that the budgets do not allow
  for.
- **Abstract:** the stock obstructions of route-04 reached into 1,620 of the
  1,623 signal pins and left only the outer 12 to 84 nm free. The cut-back
  obstructions replace them, and a trial top routed a net to every pin with no
  violation (views-01). No chip's own router has been tried on it.
- **Clock skew:** route-05 has 100.6 ps of ``core_clk`` skew at SS, over the
  specification's 80 ps, so the block is not signed off.
- **Hold margin:** hold slack is +4.8 ps at FF in route-04 (signoff-02), on a
  scan input, and +2.1 ps in route-05 on a ring macro's data input. A chip that
  times the block flat should keep that in mind.
- **Macro views:** the fakeram macros have typical views only and no layout, so
  the timing through them, the power, the drop and the GDS near them are
  estimates or black boxes.
- **DRC coverage:** the deck ran on 85 of the die's 425 windows, and three
  further draws of 85 windows passed too, so part of the die is unchecked.
