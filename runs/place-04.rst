place-04: signal routing held to M7, reference placement
========================================================

The earlier runs left the routing layers at OpenROAD's defaults, so the
routability model of global placement and the parasitic estimates could use M8
and M9 for signals. The block routes signals on M2 to M7 only. Both placement
scripts now set ``set_routing_layers -signal M2-M7 -clock M4-M7`` with the
platform's 25% capacity derating, and ``place.tcl`` ends with a global route of
the placed design to record its congestion. The RTL is that of place-03
(97f991b, unchanged at 9d4f3cc), with ``DESKEW_DEPTH`` 4.

With less routing capacity, global placement met its congestion target only
in part and spent more iterations on it, and the worst setup slack lost 15 ps.
The global router then found no overflow on any layer.

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.0945
   place: SS setup WNS 95.8 ps, TNS 0.0 ps; FF hold WNS -14.4 ps; 77058 cells, 11565.0 um2, utilization 53.4%
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M7              435421          5936            1.36%             0 /  0 /  0
   Total          4513912       1105518           24.49%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * -
     - place-03
     - place-04
   * - Signal layers
     - OpenROAD default
     - M2 to M7
   * - Global placement run time
     - 325 s
     - 593 s
   * - WNS at SS, global placement
     - +122.5 ps
     - +107.9 ps
   * - WNS at SS, placement
     - +110.7 ps
     - +95.8 ps
   * - TNS at SS
     - 0
     - 0
   * - Placed cells
     - 77,058
     - 77,058
   * - Global route overflow
     - not run
     - 0 (24.5% of capacity used)

Checks
------

The CI checks passed in both modes on this database. They did not look at
electrical limits, and place-05 found that ``scan_en`` was left unbuffered.
