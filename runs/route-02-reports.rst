route-02: project reports on the final database
================================================

The project's own scripts, run on route-02's final database with its OpenRCX SPEF
(``scripts/report_clocks.tcl``, ``report_gray.tcl``, ``report_vt.tcl``), the scan shift
simulation of the final netlist (``tests/scan/run.sh``), the four-state reset simulation
(``tests/xcheck/run.sh``) and the model's self-check. Lines are copied from their output.

Clock insertion and skew
------------------------

::

   Clock insertion and skew, parasitics from SPEF build/final2/6_final.spef
   clock     scene  sinks    min_ps   mean_ps    max_ps   skew_ps  result
   core_clk  SS     13681     248.7     266.2     286.6      37.9  pass
   core_clk  FF     13681     154.0     169.2     192.6      38.6  pass
   rx_clk0   SS       325      93.8      96.0      98.9       5.1  pass
   rx_clk0   FF       325      56.2      59.0      61.8       5.6  pass
   rx_clk1   SS       325      86.2      88.3      89.8       3.6  pass
   rx_clk1   FF       325      51.6      54.1      55.6       4.0  pass
   rx_clk2   SS       325      87.5      89.6      91.7       4.2  pass
   rx_clk2   FF       325      52.6      54.9      57.1       4.5  pass
   rx_clk3   SS       325      88.8      91.2      96.3       7.5  pass
   rx_clk3   FF       325      53.7      56.0      61.0       7.3  pass
   pclk      SS        86      59.0      59.5      60.0       1.1  pass
   pclk      FF        86      35.6      36.1      36.6       1.0  pass
   
   SRAM clock pin                               clock          SS_ps      FF_ps
   u_ring_ctrl.g_bank[0].u_high.u_macro/clk     core_clk        +8.5      +11.5
   u_ring_ctrl.g_bank[0].u_low.u_macro/clk      core_clk       +10.2      +12.9
   u_ring_ctrl.g_bank[1].u_high.u_macro/clk     core_clk       +18.1      +11.5
   u_ring_ctrl.g_bank[1].u_low.u_macro/clk      core_clk       +18.0      +11.4
   u_ring_ctrl.g_bank[2].u_high.u_macro/clk     core_clk       +12.0       +6.1
   u_ring_ctrl.g_bank[2].u_low.u_macro/clk      core_clk       +13.0       +7.0
   u_ring_ctrl.g_bank[3].u_high.u_macro/clk     core_clk        +1.8       -3.1
   u_ring_ctrl.g_bank[3].u_low.u_macro/clk      core_clk        +2.3       -2.6
   u_rx_slot.u_table.u_macro/clk                core_clk       +14.6       +4.8
   u_tx_slot.u_table.u_macro/clk                core_clk       +15.9       +7.0
   (offset from the domain's mean register arrival)
   Limits: insertion 350.0 ps, skew 80.0 ps
   report_clocks: all clocks within limits


Gray pointer buses
------------------

::

   Gray crossings at SS, parasitics from SPEF build/final2/6_final.spef
   bus                                  from      delays_ps                            max_ps spread_ps  result
   g_lane[0].u_lane_rx.wr_gray          rx_clk0   95.9 91.5 91.5 102.4                  102.4      10.9  pass
   g_lane[0].u_lane_rx.rd_gray          core_clk  102.6 96.0 96.3 105.3                 105.3       9.3  pass
   g_lane[0].u_lane_rx.rx_state_sent    rx_clk0   83.5 83.6                              83.6       0.1  pass
   g_lane[0].u_lane_rx.core_state_sent  core_clk  84.7 84.3                              84.7       0.4  pass
   g_lane[1].u_lane_rx.wr_gray          rx_clk1   90.4 90.0 90.3 94.3                    94.3       4.4  pass
   g_lane[1].u_lane_rx.rd_gray          core_clk  98.9 97.4 100.5 107.3                 107.3       9.9  pass
   g_lane[1].u_lane_rx.rx_state_sent    rx_clk1   81.5 84.1                              84.1       2.6  pass
   g_lane[1].u_lane_rx.core_state_sent  core_clk  83.1 83.9                              83.9       0.8  pass
   g_lane[2].u_lane_rx.wr_gray          rx_clk2   92.0 90.4 90.0 99.7                    99.7       9.6  pass
   g_lane[2].u_lane_rx.rd_gray          core_clk  99.9 95.5 98.3 126.3                  126.3      30.8  pass
   g_lane[2].u_lane_rx.rx_state_sent    rx_clk2   95.5 82.9                              95.5      12.6  pass
   g_lane[2].u_lane_rx.core_state_sent  core_clk  84.2 84.9                              84.9       0.7  pass
   g_lane[3].u_lane_rx.wr_gray          rx_clk3   89.7 89.9 90.6 99.3                    99.3       9.6  pass
   g_lane[3].u_lane_rx.rd_gray          core_clk  102.7 100.6 101.3 120.3               120.3      19.7  pass
   g_lane[3].u_lane_rx.rx_state_sent    rx_clk3   83.0 84.2                              84.2       1.2  pass
   g_lane[3].u_lane_rx.core_state_sent  core_clk  84.8 84.2                              84.8       0.6  pass
   Limits: delay 700.0 ps, spread 120.0 ps
   report_gray: all buses within limits


SLVT share and utilization
--------------------------

::

   Utilization counts standard cells, taps and macros over the core; fill and decap are left out
   database                                    cells     slvt slvt_pct   cell_um2  macro_um2 util_pct
   build/flow/2_1_floorplan.odb                71297     2743      3.8    10156.5     8426.9     49.6
   build/final2/3_3_place.odb                  77379     2730      3.5    11880.3     8426.9     54.2
   build/final2/6_final.odb                    91981     3180      3.5    13390.3     8426.9     58.2
   Limit: SLVT at most 28.0% of the cells in the last database
   report_vt: SLVT share within the limit


Scan shift and four-state simulation
------------------------------------

::

   SCAN: netlist written from build/final2/6_final.odb in 8 s
   SCAN: built in 315 s
   SCAN chain  0  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  1  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  2  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  3  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  4  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  5  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  6  core_clk  length  1709 expected  1709  inverted expected inverted  mismatches 0 of 3466  pass
   SCAN chain  7  core_clk  length  1708 expected  1708      true expected     true  mismatches 0 of 3464  pass
   SCAN chain  8  rx_clk0   length   325 expected   325  inverted expected inverted  mismatches 0 of 698  pass
   SCAN chain  9  rx_clk1   length   325 expected   325  inverted expected inverted  mismatches 0 of 698  pass
   SCAN chain 10  rx_clk2   length   325 expected   325  inverted expected inverted  mismatches 0 of 698  pass
   SCAN chain 11  rx_clk3   length   325 expected   325  inverted expected inverted  mismatches 0 of 698  pass
   SCAN chain 12  pclk      length    86 expected    86      true expected     true  mismatches 0 of 220  pass
   SCAN PASS: 13 chains shifted at their expected length and polarity
   SCAN PASS: build/sim/final_scan/ravine_tmx_scan.v, simulated in 19 s, 345 s in all
   XCHECK: checking outputs from 40.000 ns, resets still asserted
   XCHECK: all resets released at 62.200 ns
   XCHECK: APB read of ID at 218.200 ns answered 52545808
   XCHECK PASS: no unknown output from 40.0 to 3000.0 ns, APB read known
   XCHECK PASS: rtl, 3 s
   model self-check: PASSED: 0 failure(s)
