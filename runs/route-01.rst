route-01: clock tree and routing of place-04, stopped in detailed routing
========================================================================

The first full back-end pass took the place-04 database (commit 9d4f3cc) through
``cts.tcl`` and the global step of ``route.tcl`` with four threads, and then
detailed routing with twelve. It was stopped after the first detailed-routing
pass, because its placement predates the buffering of ``scan_en`` (place-05):
the global router reported the port driving every scan flop directly.

::

   [WARNING GRT-0281] Net scan_en has a large fanout of 15114 terminals.
   [INFO RSZ-0032] Inserted 11481 hold buffers.
   cts: SS setup WNS 10.4 ps, TNS 0.0 ps; FF hold WNS -3.9 ps; 91140 cells, 13040.7 um2, utilization 57.3%
   Global route: total overflow 0
   global_route: SS setup WNS 5.5 ps, TNS 0.0 ps; FF hold WNS 7.0 ps; 91881 cells, 13095.4 um2, utilization 57.4%
   [INFO DRT-0199]   Number of violations = 32992.

Most of the 11,481 hold buffers sit on scan inputs. Consecutive flops of a
chain often hang on different branches of the tree (different clock gates),
so a direct QN to SI connection sees the skew between branches as a hold miss
at FF. The clock and Gray reports on the global route:

.. list-table::
   :header-rows: 1

   * - Figure (SS, global route parasitics)
     - Result
     - Limit
   * - ``core_clk`` insertion, max
     - 318.6 ps
     - 350 ps
   * - ``core_clk`` skew
     - 44.9 ps
     - 80 ps
   * - ``rx_clkn`` insertion, max / skew, worst lane
     - 116.8 ps / 6.2 ps
     - 350 ps / 80 ps
   * - ``pclk`` insertion, max / skew
     - 64.7 ps / 1.3 ps
     - \-
   * - Gray pointer bit delay, worst (lane 2 read pointer)
     - 137.2 ps
     - 700 ps
   * - Gray pointer spread, worst (lane 2 read pointer)
     - 37.5 ps
     - 120 ps
   * - SLVT share
     - 3.5%
     - 28%

Detailed routing's first pass took 35 minutes on twelve threads and left
32,992 violations, mostly end-of-line keep-out and spacing on M2 and M3. An
earlier pass on an older placement went from 30,864 to 3,822 violations in its
second pass, so routing converges, but slowly on M2.
