eco-01: slew repair on route-02, stopped by the router
======================================================

``flow/scripts/eco.tcl`` read route-02's final database and SPEF, took out the
fill, repaired slew and capacitance with a 10 ps margin and placed only the new
cells, then routed again the nets on the changed cells. With route-02's own
OpenRCX parasitics, repair found six nets over the limit, against 56 pins in
sign-off's extraction:

::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
   ECO: 7 cells new, resized or moved, 779 cells near them, 1321 nets to route again
   [ERROR DRT-1231] Pin u_rx_trace.word_r4\[29\]$_DFF_P_/SE does not have access point

The first attempt routed only the 13 nets on the new cells and stopped with
DRT-1231 on this pin of an untouched flop. The second routed every net within
2 um of a new cell as well (1,321 nets) and stopped on the same pin. The pin
therefore lost its access to a new buffer placed against it, not to old wires.
The next attempt should pad the new cells (``set_placement_padding`` on them
before ``detailed_placement``) so that they keep a site from their neighbours,
and should take its slew figures from sign-off's own SPEF, since the flow's
extraction sees only 6 of the 56 pins that sign-off reports.

No database was written, so route-02 remains the final database, and the slew
misses stay listed in ``signoff/pending``.
