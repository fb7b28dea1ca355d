route-05: the whole flow from an empty build folder with the route-04 findings fixed
===================================================================================

route-05 is the whole flow from an empty build folder in a fresh clone, with
twelve threads. It carries four changes against route-04: each lane's
transmit outputs come from that lane's own registers (a keep on ``lane_tx``),
placed next to their pins after global placement; the scan chains are
stitched in clock-tree order; the ECO stage also repairs hold at FF on the
extracted parasitics; and a last ECO stage swaps macro clock buffers to their
SLVT twins where a macro still misses hold, without new routing.

The clone was made at ba74713 and ran ``make route``. The checkout was then
moved forward to 4ca69ad, whose commits touch no input of synthesis to
detailed routing (only the reports, faults, views and their checks, the ECO
script and the documents), and ran ``make -j3 signoff THREADS=12
SIGNOFF_FLAGS=--record``. That make stopped with exit 2 in the project's clock
report (below), so it never started the sign-off run. The hold ECO stage was
added at e21a78c, and ``make gds`` there built it, the finished database and
the GDS from the ECO database. The whole sign-off run (signoff-04) was then
started by hand with ``--record``, beside ``make -k views-check layout-reports
floorplan-picture scan-shift`` and a ``--release`` run, because ``make
signoff`` stops at the failing clock report before it reaches sign-off. The run's ``make route`` was stopped once, during the
clock tree stage, so that its detailed route would not share the machine's
memory with another routing job, and was started again with ``make
global-route`` and ``make route``. The stamps show that no stage ran twice
except the clock tree stage.

Placement and the clock tree
----------------------------

::

   place: SS setup WNS 98.7 ps, TNS 0.0 ps; FF hold WNS -13.5 ps; 77202 cells, 11703.1 um2, utilization 53.7%
   [INFO RSZ-0046] Found 1010 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1463 hold buffers.
   cts: SS setup WNS 6.5 ps, TNS 0.0 ps; FF hold WNS 9.3 ps; 81291 cells, 12434.4 um2, utilization 55.7%
   [INFO RSZ-0038] Inserted 464 buffers in 217 nets.
   [INFO RSZ-0032] Inserted 573 hold buffers.
   global_route: SS setup WNS 6.0 ps, TNS 0.0 ps; FF hold WNS -4.9 ps; 82329 cells, 12546.9 um2, utilization 56.0%
   [INFO DRT-0199]   Number of violations = 0.

The stitch in clock-tree order cut the clock tree stage's hold buffers from
11,358 to 1,463 and the final cell count by about 10,000. Global-route repair
left hold at -4.9 ps, on ``u_trace_merge.ring_word[20]`` to a ring macro's
``wd_in[20]``, whose library hold time is 50 ps and whose clock arrives about
50 ps after the registers'. The ECO stage repaired it on the extracted
parasitics with 14 hold buffers (and 6 slew buffers), and routed the block
again with 0 violations in 3,652 s. On the finished database hold was still
0.03 ps short at FF on the same pin (sign-off read 2.5e-05 ns), so the hold
ECO stage swapped that macro pair's clock buffer ``sram_clkbuf_315189`` to
``BUFx16f_ASAP7_75t_SL``:

::

   ECO Vt: before, hold WNS -0.03 ps, setup WNS 50.35 ps
   ECO Vt: u_ring_ctrl.g_bank\[3\].u_low.u_macro hold -0.03 ps, clock buffer sram_clkbuf_315189 to BUFx16f_ASAP7_75t_SL
   ECO Vt: 1 buffers swapped, hold WNS 2.10 ps, setup WNS 50.35 ps

Clock skew
----------

The project's clock report fails on ``core_clk`` at SS in ``func``, with a skew
of 100.6 ps against the specification's 80 ps, and a largest insertion of
349.5 ps against 350 ps:

::

   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     248.9     349.5     100.6       350 / 80  FAIL
   rx_clk0       325/325      95.0     100.7       5.6       350 / 80  pass
   pclk            86/86      59.8      61.1       1.3         - / 80  pass

Only 14 sinks lie above 310 ps, all ``u_rx_trace.down_data`` and
``u_trace_merge.egress_data`` flops on the leaf buffers
``clkbuf_leaf_100_core_clk_regs`` and ``clkbuf_leaf_101_core_clk_regs``. Their
clock path shows 101.8 ps at the leaf buffer where its siblings take about
44 ps, because the net from ``clkbuf_5_23_0_core_clk_regs`` (55 fF) reaches
them over a long wire. Without them the skew would be 60.5 ps. The earliest
sink is the transmit table macro at 248.9 ps. The cause sits in the clock tree
and its routing, which only a new clock tree stage and routing can change, so
it stays open in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - route-04
     - route-05
   * - Hold buffers at the clock tree, global route, ECO
     - 11,358, 986, 0
     - 1,463, 573, 14
   * - Cells at placement, final
     - 77,315, 92,452
     - 77,202, 82,349
   * - Standard cell area, final (flow)
     - 13,268.6 um2
     - 12,550.2 um2
   * - SS setup WNS, final (flow, ``func``)
     - +59.5 ps
     - +50.4 ps
   * - FF hold WNS, final (flow, ``func``)
     - +4.8 ps
     - -0.03 ps, +2.10 ps after the hold ECO stage
   * - ``core_clk`` insertion and skew at SS
     - 253.3 to 300.6 ps, 47.3 ps
     - 248.9 to 349.5 ps, 100.6 ps (fails)
   * - Worst ``rx_clkn`` insertion and skew at SS
     - 99.3 ps, 6.4 ps
     - 100.7 ps, 5.6 ps
   * - Gray bit delay and spread, worst, SS (new report)
     - 405.9 ps, 19.8 ps
     - 420.4 ps, 23.9 ps
   * - Gray bit delay and spread, worst, FF (new report)
     - 245.5 ps, 10.5 ps
     - 253.0 ps, 11.8 ps
   * - Lane clock-to-output spread at SS, min and max
     - 3.3 ps, 11.7 ps (merged control flop)
     - 5.3 ps, 36.8 ps
   * - Worst setup path
     - ``lane_tx0_ctrl`` from lane 3's flop
     - see below
   * - Utilization, floorplan, placed, final
     - 49.6%, 54.2%, 58.4%
     - 49.6%, 54.2%, 56.5%
   * - SLVT share, final
     - 3.4%
     - 4.0%

The lane clock-to-output spread grew, although every lane now drives its
ports from its own registers by its pins, because lane 0 lies furthest from
``core_clk``, which enters at mid-height, and its registers see a later clock
(lane 0 max 469.6 ps against lane 3's 432.8 ps at SS). The specification sets
no limit on it.

Run times at twelve threads: synthesis 115 s, global placement 618 s
(alongside other jobs), placement 208 s, clock tree 255 s, global route 818 s,
detailed route 3,573 s, extraction 47 s, ECO 3,652 s.
