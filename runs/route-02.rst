route-02: place-05 routed to GDS
================================

route-02 takes place-05 (commit 6fb1993, ``scan_en`` buffered) through the clock
tree and global route with three threads, detailed routing with fourteen, then
fill, extraction and the GDS merge. It is the database of the first whole
sign-off run.

::

   cts: SS setup WNS 11.4 ps, TNS 0.0 ps; FF hold WNS -4.5 ps; 91333 cells, 13167.5 um2, utilization 57.6%
   Global route: total overflow 0
   global_route: SS setup WNS 5.9 ps, TNS 0.0 ps; FF hold WNS 8.4 ps; 91981 cells, 13215.2 um2, utilization 57.8%
   [INFO DRT-0199]   Number of violations = 30300.
   [INFO DRT-0199]   Number of violations = 4325.
   [INFO DRT-0199]   Number of violations = 3241.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 4.
   Detailed route: FAIL, 4 violations, 0 antenna violations
   final: SS setup WNS 23.2 ps, TNS 0.0 ps; FF hold WNS 1.8 ps; 91981 cells, 13215.2 um2, utilization 57.8%
   gds: wrote build/final2/6_final.gds, 137 cells, 18 via cells, 0 errors

Detailed routing took 71 minutes. The first pass took 21 minutes and the
second 20, and the router then ran its remaining passes on four M4 spacing
violations that no pass could remove. All four are the bottom read-data pin
(``rd_out[0]``) of a top-row ring macro, which lay against the M4 obstruction
of the macro below it, because the two ring rows were abutted:

::

   violation type: Metal Spacing
     srcs: inst:u_ring_ctrl.g_bank\[2\].u_high.u_macro net:u_ring_ctrl.g_bank\[0\].u_high.rdata\[0\]
     bbox = (18.8560, 197.7600) - (18.8800, 197.8080) on Layer M4

The floorplan now leaves 1 um between the ring rows (85 um of the 86 um band).
That change was made after this run, so route-02 itself keeps the four
violations. The final timing above is the flow's own, from the OpenRCX SPEF at
both corners, with the derates and uncertainty in.

.. list-table::
   :header-rows: 1

   * -
     - route-01 (place-04)
     - route-02 (place-05)
   * - ``scan_en`` port loads
     - 15,114
     - 1
   * - SS setup WNS after the tree
     - +10.4 ps
     - +11.4 ps
   * - SS setup WNS at global route
     - +5.5 ps
     - +5.9 ps
   * - Detailed route violations
     - 32,992 after pass 0, stopped
     - 4 after 64 passes
   * - SS setup WNS, final
     - \-
     - +23.2 ps
   * - FF hold WNS, final
     - \-
     - +1.8 ps
