place-03: ABC buffers removed before placement
==============================================

Synthesis leaves about one buffer in nine cells (8,636 of 79,933 in this RTL).
Timing-driven global placement repairs the netlist at several overflow points,
and with these buffers in place each repair pass was slow. In place-02 the
second global placement took 1,123 s.

The floorplan stage now runs ``remove_buffers`` right after the outline has been
sized from the synthesized area. The repair inside global placement and
``repair_design`` in ``place.tcl`` then put back the buffers that slew, load and
fanout need (6,027 on 822 nets in the first repair pass of global placement).
The run also moved ``DESKEW_DEPTH`` from 8 to 4, and the RTL moved from
f7cfcd9 with local edits to 97f991b. That RTL change added more cells than the
shallower deskew removed, so the synthesized counts can't be compared directly.

::

   [INFO RSZ-0026] Removed 8636 buffers.
   [INFO RSZ-0038] Inserted 6027 buffers in 822 nets.
   place: SS setup WNS 110.7 ps, TNS 0.0 ps; FF hold WNS -14.0 ps; 77058 cells, 11567.3 um2, utilization 53.4%

.. list-table::
   :header-rows: 1

   * -
     - place-02
     - place-03
   * - RTL
     - f7cfcd9 with local edits
     - 97f991b
   * - ``DESKEW_DEPTH``
     - 8
     - 4
   * - ABC buffers
     - kept
     - removed at floorplan
   * - Synthesized cells
     - 79,824
     - 79,933
   * - Global placement run time
     - 1,123 s
     - 325 s
   * - Placed cells
     - 77,128
     - 77,058
   * - Cell area
     - 11,572.3 um2
     - 11,567.3 um2
   * - WNS at SS
     - +100.6 ps
     - +110.7 ps
   * - TNS at SS
     - 0
     - 0

The placed cell count hardly moved, so the buffers that synthesis inserted were
mostly replaced by others. The gain is run time, three and a half times faster
in global placement, and 10 ps of slack. We keep the removal.

Both runs read the routing layers from the platform's defaults, which place-04
corrects. The CI checks passed on place-03 in both modes.
