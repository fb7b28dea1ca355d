place-05: scan enable buffered, reference placement
===================================================

In place-04 the port ``scan_en`` drove all 15,113 of its loads (15,057 scan flops
and 56 clock gates) on one net. The func SDC holds ``scan_en`` at 0, so the
timer saw no transition on that net, and neither ``buffer_ports`` nor
``repair_design`` touched it. ``place.tcl`` now lifts the case analysis for
those two steps and sets it again before timing repair and the report. The
port now drives one ``BUFx8`` and a tree of 366 buffers below it. Nothing else
changed, and the database before ``place.tcl`` is that of place-04.

::

   [INFO RSZ-0027] Inserted 842 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0038] Inserted 366 buffers in 19 nets.
   [INFO RSZ-0098] No setup violations found
   place: SS setup WNS 97.6 ps, TNS 0.0 ps; FF hold WNS -14.4 ps; 77379 cells, 11705.2 um2, utilization 53.7%
   Total          4513943       1106732           24.52%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * -
     - place-04
     - place-05
   * - Loads on the ``scan_en`` port net
     - 15,113
     - 1
   * - Placed cells
     - 77,058
     - 77,379
   * - Cell area
     - 11,565.0 um2
     - 11,705.2 um2
   * - Utilization
     - 53.4%
     - 53.7%
   * - WNS at SS
     - +95.8 ps
     - +97.6 ps
   * - TNS at SS
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0

Worst paths
-----------

All figures are for ``func`` at SS with ideal clocks, 5% derates and 30 ps of
setup uncertainty. The ten worst paths share one startpoint, bit 17 of the
lane 0 elastic buffer's output register, which carries the ALIGN code. It
reaches the write and read selects of the deskew FIFOs through 13 cells. The
same cone reaches lanes 1 to 3 through the flush that ``deskew_ctrl`` raises for
all lanes at once.

.. list-table:: Ten worst setup paths
   :header-rows: 1

   * - Slack
     - Depth
     - Endpoint (from ``g_lane[0].u_lane_rx.eb_data[17]``)
   * - 97.6 ps
     - 13
     - ``g_lane[0].u_lane_deskew.wr_sel[2]``
   * - 97.7 ps
     - 13
     - ``g_lane[0].u_lane_deskew.wr_sel[1]``
   * - 97.8 ps
     - 13
     - ``g_lane[0].u_lane_deskew.wr_sel[3]``
   * - 98.0 ps
     - 13
     - ``g_lane[0].u_lane_deskew.wr_sel[4]``
   * - 98.0 ps
     - 13
     - ``g_lane[0].u_lane_deskew.wr_sel[6]``
   * - 98.1 ps
     - 13
     - ``g_lane[0].u_lane_deskew.wr_sel[5]``
   * - 98.2 ps
     - 13
     - ``g_lane[0].u_lane_deskew.rd_sel[3]``
   * - 98.4 ps
     - 13
     - ``g_lane[0].u_lane_deskew.rd_sel[6]``
   * - 98.5 ps
     - 13
     - ``g_lane[0].u_lane_deskew.rd_sel[5]``
   * - 98.5 ps
     - 13
     - ``g_lane[0].u_lane_deskew.rd_sel[4]``

.. list-table:: Worst path into other units and clocks
   :header-rows: 1

   * - Endpoint
     - Slack
     - Depth
     - Startpoint
   * - ``u_trace_merge.ring_word[113]``
     - 112.9 ps
     - 9
     - ``u_trace_merge.local_ready``
   * - ``u_probe_compress.used[3]``
     - 117.6 ps
     - 12
     - ``u_trace_merge.local_ready``
   * - ``u_deskew_ctrl.rx_aligned``
     - 155.0 ps
     - 13
     - ``g_lane[0].u_lane_rx.eb_data[17]``
   * - ``u_rx_scatter.g_slice[36].select_r3[0]``
     - 167.1 ps
     - 14
     - ``u_rx_slot.rx_entry[101]``
   * - ``fab_tx_slot[0]``, output with a 550 ps budget
     - 186.9 ps
     - 2
     - ``u_tx_slot.fab_tx_slot[0]``
   * - ``u_csr.csr_rdata[20]``
     - 223.1 ps
     - 11
     - ``u_apb_bridge.addr_core[13]``
   * - ``g_lane[0].u_lane_rx.buffer[2][25]``, ``rx_clk0``
     - 222.6 ps
     - 14
     - ``g_lane[0].u_lane_rx.wr_bin[1]``
   * - ``u_apb_bridge.csr_wdata[1]``, 700 ps crossing bound
     - 385.1 ps
     - 3
     - ``u_apb_bridge.wdata_pclk[1]``

Checks
------

The CI checks passed in both modes. An early sign-off run on place-03, with
the same constraints, passed the exceptions and constrained checks in both
modes. Its sdc check failed because the locked limits give no
``[[timing.port]]`` entry for the scan ports, the drivers, the loads or the
``shift`` budgets. The SDC values themselves are those of the interface
document.

Not checked here: hold, which is repaired after the clock tree, the clock tree
itself, electrical limits beyond what ``repair_design`` reports, detailed
routing and its DRC, and the power grid's drop.
