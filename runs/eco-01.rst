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

Three attempts were made. The first routed only the 13 nets on the new cells and stopped with
DRT-1231 on this pin of an untouched flop. The second routed every net within
2 um of a new cell as well (1,321 nets) and stopped on the same pin. The pin
therefore lost its access to a new buffer placed against it, not to old wires.
A third attempt padded the new cells by two sites (``set_placement_padding``
before ``detailed_placement``) and stopped on the same pin after the same
pass, so the new buffer's position is not the cause either. The pin has an
access point in route-02's own detailed route, which routed it. What differs in
the ECO session is that the router computes access only for the changed
instances; the next attempt should destroy the wires of every net on that flop
and, failing that, route the ECO from the DEF in a scratch session. It should
also take its slew figures from sign-off's own SPEF, since the flow's
extraction sees only 6 of the 56 pins that sign-off reports.

No database was written, so route-02 remains the final database, and the slew
misses stay listed in ``signoff/pending``.
