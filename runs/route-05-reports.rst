route-05: project reports on the final database
================================================

The project's own reports on route-05's final database (after the hold ECO
stage) with its OpenRCX SPEF, one corner a session. ``make -k`` ran the Gray
reports, the first clock report, the Vt report, the views and their checks,
the floorplan picture and the scan shift simulation. The clock report fails
at SS in ``func``, which stops ``layout-reports``, so the other three clock
tables and the lane output check were run by hand with the same scripts. The
lines are copied from ``build/reports``.

Clock insertion and skew
------------------------

::

   Clock insertion and skew, func mode at SS, nominal arrivals (OCV derates cancelled), parasitics from build/flow/results/6_final.spef
   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     248.9     349.5     100.6       350 / 80  FAIL
   rx_clk0       325/325      95.0     100.7       5.6       350 / 80  pass
   rx_clk1       325/325      89.1      93.1       4.1       350 / 80  pass
   rx_clk2       325/325      87.8      92.2       4.4       350 / 80  pass
   rx_clk3       325/325      90.7      95.5       4.8       350 / 80  pass
   pclk            86/86      59.8      61.1       1.3         - / 80  pass
   report_clocks: FAIL in func at SS, core_clk: skew 100.6 ps over 80.0 ps
   
   Clock insertion and skew, func mode at FF, nominal arrivals (OCV derates cancelled), parasitics from build/flow/results/6_final.spef
   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     152.3     241.4      89.2       350 / 80  FAIL
   rx_clk0       325/325      57.3      62.9       5.6       350 / 80  pass
   rx_clk1       325/325      53.9      57.8       3.8       350 / 80  pass
   rx_clk2       325/325      53.0      58.0       5.0       350 / 80  pass
   rx_clk3       325/325      54.7      59.6       4.9       350 / 80  pass
   pclk            86/86      36.4      37.8       1.5         - / 80  pass
   report_clocks: FAIL in func at FF, core_clk: skew 89.2 ps over 80.0 ps
   
   Clock insertion and skew, shift mode at SS, nominal arrivals (OCV derates cancelled), parasitics from build/flow/results/6_final.spef
   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     248.9     349.5     100.6       350 / 80  FAIL
   rx_clk0       325/325      95.0     100.7       5.6       350 / 80  pass
   rx_clk1       325/325      89.1      93.1       4.1       350 / 80  pass
   rx_clk2       325/325      87.8      92.2       4.4       350 / 80  pass
   rx_clk3       325/325      90.7      95.5       4.8       350 / 80  pass
   pclk            86/86      59.8      61.1       1.3         - / 80  pass
   report_clocks: FAIL in shift at SS, core_clk: skew 100.6 ps over 80.0 ps
   
   Clock insertion and skew, shift mode at FF, nominal arrivals (OCV derates cancelled), parasitics from build/flow/results/6_final.spef
   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     152.3     241.4      89.2       350 / 80  FAIL
   rx_clk0       325/325      57.3      62.9       5.6       350 / 80  pass
   rx_clk1       325/325      53.9      57.8       3.8       350 / 80  pass
   rx_clk2       325/325      53.0      58.0       5.0       350 / 80  pass
   rx_clk3       325/325      54.7      59.6       4.9       350 / 80  pass
   pclk            86/86      36.4      37.8       1.5         - / 80  pass
   report_clocks: FAIL in shift at FF, core_clk: skew 89.2 ps over 80.0 ps
   
Lane outputs at SS and FF
-------------------------

::

   Lane outputs, core_clk to lane_txN_data and lane_txN_ctrl, with OCV derates
   lane    ports    min_ps    max_ps   hold_slack_ps   setup_slack_ps  result
   0          33     351.3     469.6           343.3             50.4  pass
   1          33     346.0     447.9           338.0             72.1  pass
   2          33     349.2     456.6           341.2             63.4  pass
   3          33     348.0     432.8           340.0             87.2  pass
   spread              5.3      36.8
   
   Lane outputs, core_clk to lane_txN_data and lane_txN_ctrl, with OCV derates
   lane    ports    min_ps    max_ps   hold_slack_ps   setup_slack_ps  result
   0          33     217.1     284.4           209.1            235.6  pass
   1          33     210.8     266.4           202.8            253.6  pass
   2          33     212.2     270.8           204.2            249.2  pass
   3          33     211.7     259.4           203.7            260.6  pass
   spread              6.3      25.0
   
Gray pointer crossings
----------------------

::

   Gray crossings at SS, late arrivals with OCV derates, parasitics from build/flow/results/6_final.spef
   Delay counts from the launching clock edge at its port, so it includes the launch clock's insertion delay.
   bus                                  from      to        delays_ps                      max_ps spread_ps  result
   g_lane[0].u_lane_rx.wr_gray          rx_clk0   core_clk  198.8 201.5 204.8 219.2         219.2      20.4  pass
   g_lane[0].u_lane_rx.rd_gray          core_clk  rx_clk0   420.4 399.5 396.5 408.6         420.4      23.9  pass
   g_lane[1].u_lane_rx.wr_gray          rx_clk1   core_clk  192.6 191.7 190.7 207.0         207.0      16.3  pass
   g_lane[1].u_lane_rx.rd_gray          core_clk  rx_clk1   403.2 402.0 403.8 407.8         407.8       5.7  pass
   ...
   Limits: delay 700.0 ps, spread 120.0 ps
   report_gray: all 16 buses within limits at SS
   
   Gray crossings at FF, late arrivals with OCV derates, parasitics from build/flow/results/6_final.spef
   Delay counts from the launching clock edge at its port, so it includes the launch clock's insertion delay.
   bus                                  from      to        delays_ps                      max_ps spread_ps  result
   g_lane[0].u_lane_rx.wr_gray          rx_clk0   core_clk  114.4 115.3 117.0 124.9         124.9      10.5  pass
   g_lane[0].u_lane_rx.rd_gray          core_clk  rx_clk0   253.0 243.2 241.3 248.2         253.0      11.8  pass
   g_lane[1].u_lane_rx.wr_gray          rx_clk1   core_clk  108.9 109.1 108.8 117.0         117.0       8.2  pass
   g_lane[1].u_lane_rx.rd_gray          core_clk  rx_clk1   247.3 246.7 247.5 248.5         248.5       1.8  pass
   ...
   Limits: delay 700.0 ps, spread 120.0 ps
   report_gray: all 16 buses within limits at FF
   
Vt share, utilization and lane output registers
-----------------------------------------------

::

   database                                    cells     slvt slvt_pct   cell_um2  macro_um2 util_pct
   build/flow/2_1_floorplan.odb                71201     2797      3.9    10159.5     8426.9     49.6
   build/flow/3_3_place.odb                    77202     2777      3.6    11878.4     8426.9     54.2
   build/flow/results/6_final.odb              82349     3271      4.0    12725.5     8426.9     56.5
   Limit: SLVT at most 28.0% of the cells in the last database
   report_vt: SLVT share within the limit
   
   Placed output registers (um)
           pin group y       registers y       x max   outside  farthest
   lane 0   11.33 to  29.98   22.14 to  30.51    5.51         1    6.24
   lane 1   42.34 to  60.98   53.19 to  61.29    7.02         1    6.43
   lane 2   73.34 to  91.99   84.24 to  92.07    6.86         0    6.77
   lane 3   94.08 to 123.00   92.61 to 122.85    6.86         5    6.33
   
   ports checked: 132
   lane outputs: pass

Views, scan shift and four-state simulation
-------------------------------------------

::

   PASSED: 0 failure(s)
   SCAN PASS: 13 chains shifted at their expected length and polarity
   SCAN PASS: build/sim/scan_final/ravine_tmx_scan.v, simulated in 10 s, 629 s in all
   SDC PASS: build/flow/views/ravine_tmx_func.sdc and ravine_tmx_shift.sdc in 46 s
   Trial route: 1623 signal pins, 1623 reached from the top's ports, 0 not reached, 0 router violations
   Trial route: PASS
   Trial route: global route 1 s, detailed route 86 s, 87 s in all, 3 threads
   XCHECK PASS: no unknown output from 40.0 to 3000.0 ns, APB read known
   XCHECK PASS: rtl, 2 s
   XCHECK: APB read of ID at 218.200 ns answered 52545808
   XCHECK: all resets released at 62.200 ns
   XCHECK: checking outputs from 40.000 ns, resets still asserted
