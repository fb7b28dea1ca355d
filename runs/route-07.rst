route-07: release 1.2, the trigger-edge fit repair and the software trigger laid out afresh
==========================================================================================

Release 1.1 as handed off dropped the sample taken at the trigger edge
whenever that sample fitted into the local FIFO only beside the trigger record.
In ``probe_compress`` the fit check was

::

   fits_by_need[n] = used + trig_b + n <= SampleEntries + local_pop

so a trigger record written in the same cycle was counted against the 15
sample entries, although it goes into the reserved sixteenth. The fit check
now leaves ``trig_b`` out, and the entry count (``used_after``) keeps it. The
reference model had the same cause (``room - len(words) - 1`` with the trigger
record already in ``words``), and it wrote the trigger record after the sample
of its own ``trig_in`` cycle, where the RTL writes it ahead of that sample. Both
are mended in the model too.

Because the repair comes from a failing test and was not asked for as an ECO,
the RTL was synthesized again and laid out through the whole flow on the
frozen outline, with the release 1.1 software trigger in the RTL. Two targets
were brought back to the requirements in the same layout: the reserved M7 band
is sized from the die, and the four-state simulation runs the delivered
``DESKEW_DEPTH``.

The test
--------

``model/gen_cases.py`` writes two new cases, ``probe_trigger_key`` and
``probe_trigger_sample``, with the ring words that the model writes for them.
Every line is valid and changes all eight probe words, so the local FIFO fills
by one word a cycle. The generator puts ``trig_in`` on the first line at which
the trigger record and that line's records fill the room exactly: line 15,
whose sample is an overflow record and a key (three words), and line 12, whose
sample is a two-word sample record. The ``trigger`` bench run replays both with
``POST_COUNT`` = 3 and the far end sending no trace, and compares the ring word
by word with the model.

The ``trigger`` run, Verilator, seed 1, on the RTL with the old fit check
(the rest of the RTL as now):

::

   trigger_fit, key: ring word 27 (trigger record + 1) is 48000c00000000000000000000000000, the model writes 48000800000000000000000000000000
   trigger_fit, key: ring word 28 (trigger record + 2) is 44000013287f203ef8e9b0e192150400, the model writes 4400001326bc7ff697868b300a106400
   trigger_fit, key: ring word 29 (trigger record + 3) is 89c9e344ee6920000000000000000000, the model writes 9d1a9df9c3c3e0000000000000000000
   trigger_fit, sample: ring word 25 (trigger record + 1) is 48000800000000000000000000000000, the model writes 43fc0005aca01979a57b02b21a52f21c
   [trigger] 6 failures
   BENCH FAIL

That is the overflow record with count 3 and the key of a later sample where
the model writes count 2 and the key of the trigger edge, and in the second
capture an overflow record where the model writes the sample. On the mended
RTL the same run gives

::

   [trigger] edge 95961: trigger_fit, key: trig_in at edge 88348, 30 ring words, 0 differ from the model
   [trigger] edge 103291: trigger_fit, sample: trig_in at edge 96155, 28 ring words, 0 differ from the model
   BENCH PASS

and all twelve bench runs of ``design.json`` passed in Verilator on the mended
RTL. A thirteenth bench run was tried first, but sign-off's ``design`` check
allows at most twelve runs, so the captures are part of the ``trigger`` run.

Other changes in the same layout
--------------------------------

- The floorplan stage writes the frozen core (157.68 x 237.60 um, die 162.00 x
  241.92 um) instead of deriving it from the synthesized area, and prints the
  utilization that the netlist gives:

  ::

     Floorplan: 79720 cells 10601.4 um2, macros 8426.9 um2, core 157.68 x 237.60 um, die 162.00 x 241.92 um, utilization 50.8%
     Floorplan: M7 band 54.00 to 108.00 um, 844 of 2531 tracks

- The M7 band is the middle third of the die, 844 of the 2,531 M7 tracks. The
  floorplan check counts the tracks blocked over the full die height. On the
  placed database of this run it passes (``844 of 2531 M7 tracks blocked``),
  and on a copy with the band of releases 1.0 and 1.1 (54.72 to 107.28 um) it
  fails (``822 of 2531``), so the check sees the old shortfall.
  ``flow/scripts/pdn.tcl`` still says "middle third of the core" in a comment;
  it was left as it is because the floorplan stage had already run with it,
  and it changes no shape.
- ``make xcheck`` takes ``DESKEW_DEPTH`` from ``flow/config.mk``. It reads
  ``ID`` 52545804 and passes (no unknown control output from 40 to 3,000 ns).
  With a depth that cannot be read it fails (``XCHECK FAIL: no DESKEW_DEPTH in
  flow/config.mk``).
- The crossing reason and the SDC comment on the reset handshake no longer
  call its state Gray coded.

Function checks on the release 1.2 RTL
--------------------------------------

``signoff run signoff/ravine_tmx.toml --only lock,design,bench,coverage,mutants
-j 3`` at commit f803c0e's RTL and testbench:

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        20 of 20 items passed, 355 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 917 s

Lines and branches are covered in full (915 and 370). Mutants: 30 of 30 and
18 of 20 in control logic, with the same two survivors as before (90 and 108).
``signoff run --early`` on this run's placed database passed its 5 checks.

The flow
--------

``make views THREADS=12`` from an empty build folder, started at 19:00 UTC on
2026-12-24 with the sources of commits f803c0e to 83a7698 (their flow inputs
are equal to what ran). This host is a 15-core 2.0 GHz machine, and every
stage took about twice to three times as long as in route-06; during
synthesis, placement and global routing Verilator builds and the function
checks ran beside it. Seconds by stage (``build/flow/stamps/times.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - route-07
     - route-06
   * - synthesis
     - 157
     - 88
   * - floorplan and scan swap
     - 33 (run twice, once before the SDC comment changed)
     - 14
   * - global placement and scan stitch
     - 726
     - 329
   * - placement
     - 378
     - 172
   * - clock tree
     - 420
     - 209
   * - global route
     - 2,262
     - 845
   * - detailed route
     - 9,312
     - 3,577

Stage figures, from the flow's own timing at SS (setup) and FF (hold):

::

   place: SS setup WNS 158.7 ps, TNS 0.0 ps; FF hold WNS -14.7 ps; 77285 cells, 11703.8 um2, utilization 53.7%
   cts: SS setup WNS 8.3 ps, TNS 0.0 ps; FF hold WNS 9.8 ps; 81548 cells, 12465.2 um2, utilization 55.8%
   global_route: SS setup WNS 12.1 ps, TNS 0.0 ps; FF hold WNS 6.1 ps; 82315 cells, 12566.7 um2, utilization 56.0%
   Global route: total overflow 0

M7 was 5.64% used in the global route (27,530 of 488,343), so the 23 tracks
given up to the band cost little. Detailed routing converged as in route-06 (35,077,
5,021, 3,820, 86, 8, 8, 0 violations) to a wire length of 732,999 um, and
``Detailed route: 0 violations``, ``0 antenna violations``. The ECO stage's
repair then inserted one slew buffer and 16 hold buffers and reported 127
cells new, resized, moved or connected anew, so it routes every signal net again
(``wires of 83049 signal nets taken out``), which took 3,316 s in route-06.

The ECO stage's full re-route ended clean after 10,921 s (3,316 s in
route-06), with the violations going 34,813, 4,955, 3,624, 71, 9, 6, 0 and a
wire length of 732,790 um:

::

   ECO: 0 detailed route violations
   ECO: 0 antenna violations
   ECO Vt: before, hold WNS 5.01 ps, setup WNS 33.91 ps
   ECO Vt: 0 buffers swapped, hold WNS 5.01 ps, setup WNS 33.91 ps

By the flow's own timing the routed database meets setup at SS with 33.91 ps
and hold at FF with 5.01 ps, against 53.61 ps and 7.29 ps in route-06.

Finish, GDS and views
---------------------

The first session ended during the finish stage. In the next one ``make gds
THREADS=12`` at commit 20db963 found every stage up to the Vt ECO unchanged
and ran only finish (413 s) and GDS (38 s) on the saved databases:

::

   final: SS setup WNS 33.9 ps, TNS 0.0 ps; FF hold WNS 5.0 ps; 82332 cells, 12568.3 um2, utilization 56.0%
   Finish: all checks passed
   gds: wrote build/flow/results/6_final.gds, 143 cells, 18 via cells, 0 errors

The views (SS Liberty 343 s, FF 220 s), their checks and the project's reports
then ran at four threads beside the whole sign-off run (runs/signoff-08.rst):

::

   Views: build/flow/views/ravine_tmx_SS.lib, 1339212 bytes, 1625 pins, 2461 timing arcs
   Views: abstract, 1623 of 1623 signal pins clear of obstructions
   Trial route: 1623 signal pins, 1623 reached from the top's ports, 0 not reached, 0 router violations
   SDC func: pass, SS setup 33.91 ps against 33.9 ps in build/flow/reports/final_metrics.json
   SDC func: pass, FF hold 5.01 ps against 5.0 ps in build/flow/reports/final_metrics.json
   Liberty arcs: FAIL, 5 failures, 5 of 72 arcs outside the limits, 144 s

The Liberty check fails as on releases 1.0 and 1.1, now by up to 3.92 ps on
``fab_tx_ready`` (clock-to-output at SS) and 1.58 ps on ``trig_in`` (hold at
SS), and stays in ``signoff/pending``. The views script is unchanged.

Project reports on the final database
-------------------------------------

``make layout-reports`` (build/reports), excerpts:

::

   Clock insertion and skew, func mode at SS, nominal arrivals (OCV derates cancelled)
   clock     timed_sinks    min_ps    max_ps   skew_ps      limits_ps  result
   core_clk  13684/13684     244.9     303.3      58.4       350 / 80  pass
   rx_clk0       325/325      96.8     100.4       3.6       350 / 80  pass
   rx_clk1       325/325      88.2      91.6       3.5       350 / 80  pass
   rx_clk2       325/325      87.3      92.5       5.2       350 / 80  pass
   rx_clk3       325/325      88.4      92.5       4.0       350 / 80  pass
   pclk            86/86      58.9      60.8       1.8         - / 80  pass

   Clock insertion and skew, func mode at FF
   core_clk  13684/13684     149.7     197.7      48.0       350 / 80  pass
   rx_clk0       325/325      58.3      61.8       3.6       350 / 80  pass
   rx_clk1       325/325      53.0      56.9       3.9       350 / 80  pass
   rx_clk2       325/325      51.8      57.2       5.4       350 / 80  pass
   rx_clk3       325/325      53.1      57.2       4.1       350 / 80  pass
   pclk            86/86      35.6      37.4       1.8         - / 80  pass

   Lane outputs, core_clk to lane_txN_data and lane_txN_ctrl, with OCV derates, SS
   lane    ports    min_ps    max_ps   hold_slack_ps   setup_slack_ps  result
   0          33     337.2     486.1           329.2             33.9  pass
   1          33     339.8     445.3           331.8             74.7  pass
   2          33     342.7     436.6           334.7             83.4  pass
   3          33     340.1     430.1           332.1             89.9  pass
   spread              5.5      56.0
   (FF: spread 3.3 ps min, 27.0 ps max)

   report_gray: all 16 buses within limits at SS
   worst bit delay 418.4 ps at SS (g_lane[1].u_lane_rx.rd_gray), 245.8 ps at FF
   worst spread 27.1 ps at SS, 12.1 ps at FF; limits 700 ps and 120 ps

   database                                    cells     slvt slvt_pct   cell_um2  macro_um2 util_pct
   build/flow/2_1_floorplan.odb                71181     2570      3.6    10153.1     8426.9     49.6
   build/flow/3_3_place.odb                    77285     2545      3.3    11879.1     8426.9     54.2
   build/flow/results/6_final.odb              82332     3024      3.7    12743.6     8426.9     56.5

   lane outputs: pass

The ``shift`` tables give the same insertion and skew. ``core_clk`` skew is
58.4 ps at SS, 9.3 ps more than in route-06 and within the 80 ps limit.
Lane 0's latest output moved 19.7 ps later than in route-06, which makes the
lane clock-to-output spread 56.0 ps (40.9 ps in route-06); the specification
only asks for it to be reported.

Scan shift on the final netlist: ``SCAN PASS: 13 chains shifted at their
expected length and polarity`` (chains 0 and 4 have 1,710 flops and keep the
polarity, chains 1 to 3 and 5 to 7 have 1,709 and invert, 15,060 flops in
all). Four-state simulation: ``XCHECK PASS: rtl, DESKEW_DEPTH 4`` with ``ID``
52545804. Model check: ``PASSED: 0 failure(s)``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * -
     - route-06 (release 1.0)
     - route-07 (release 1.2)
   * - Hold buffers at the clock tree, global route, ECO
     - 1,463, 197, 24
     - 1,670, 171, 16
   * - Cells at placement, final
     - 77,202, 81,967
     - 77,285, 82,332
   * - Setup WNS at SS, sign-off
     - +53.61 ps
     - +33.91 ps
   * - Hold WNS at FF, sign-off
     - +7.29 ps
     - +5.01 ps
   * - Power, static drop VDD / VSS
     - 78.07 mW, 2.152% / 1.729%
     - 78.24 mW, 2.138% / 1.754%
   * - ``core_clk`` insertion and skew at SS
     - 241.8 to 291.0 ps, 49.1 ps
     - 244.9 to 303.3 ps, 58.4 ps
   * - ``core_clk`` insertion and skew at FF
     - 144.4 to 185.8 ps, 41.5 ps
     - 149.7 to 197.7 ps, 48.0 ps
   * - Gray bit delay and spread, worst, SS
     - 413.5 ps, 22.8 ps
     - 418.4 ps, 27.1 ps
   * - Utilization, floorplan, placed, final
     - 49.6%, 54.2%, 56.4%
     - 49.6%, 54.2%, 56.5%
   * - SLVT share, final
     - 4.0%
     - 3.7%
   * - Wire length
     - 718,526 um
     - 732,791 um
   * - M7 band
     - 821 tracks
     - 844 tracks

Not checked: the DRC deck runs on 85 of the die's 425 windows (three more
draws are in runs/signoff-08.rst). The fakeram macros have typical views only.
``flow/scripts/pdn.tcl`` still calls the band the middle third of the core in
a comment, as noted above.
