signoff-05: whole sign-off on route-06, and the release run
============================================================

``make -j3 signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit fea9b4b
(run route-06) ended with exit 0: the project's reports, the views check, the
scan shift and four-state simulations passed, and it ran ``signoff run
signoff/ravine_tmx.toml -j 12 --record`` on route-06's final database with
``signoff/pending`` empty. The make took 178 minutes from the detailed route
on (03:52 to 06:50), after 14 minutes for synthesis to the clock tree and 14
for the global route (runs/route-06.rst);
the sign-off run in it took about 44 minutes (06:06 to 06:50), beside the
release run below. Every
check passed:

::

   PASS  electrical   13 of 13 items passed, 591 s
   PASS  slack        36 of 36 items passed, 596 s
   PASS  power        8 of 8 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  routing      6 of 6 items passed, 1560 s
   PASS  clocks       40 of 40 items passed, 1589 s
   PASS  sdc          27 of 27 items passed, 1590 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1144 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_link_gbps=128 bench_payload_gbps=127.93 ... die_area_um2=39191 core_area_um2=37465
     cell_area_um2=12517 wire_length_um=7.1853e+05 power_mw=78.07 period_ns=1
     setup_slack_ns=0.053612 hold_slack_ns=0.007285
   SIGNOFF PASS ravine_tmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The items behind the figures (``build/signoff/ravine_tmx/report.json``):

- Setup: +53.61 ps at SS in both modes, on ``g_lane_tx[0].u_lane_tx.lane_data[1]``
  to ``lane_tx0_data[1]`` against the lane output budget; the worst
  register-to-register path has +92.7 ps.
- Hold: +7.29 ps at FF in both modes, on the scan path
  ``u_probe_compress.last_sample[60]`` to ``u_probe_compress.word_data[75]/SI``;
  output hold +35.2 ps.
- Slew 0.2858 ns worst against 0.32 (no pin over), capacitance 16.09 fF worst
  against 23.04, clock slew 25.8 ps.
- Static drop 2.152% on VDD and 1.729% on VSS against 2.5%, both at
  ``clkbuf_5_3_0_core_clk_regs`` under the M7 band, at 78.07 mW.
- Goals: ``link_gbps`` 128 (at least 128), latencies 4 and 4 cycles (at most
  5), die area 39,191 um2 (at most 39,191.1).
- Faults planted in a whole run, each caught: the missing ``apb_prdata`` reset
  (``XCHECK FAIL: apb_prdata is unknown``), the flipped ring macro, and the
  transmit and receive bubbles (``LINK FAIL: link_gbps``). Five more are
  planted only at a release.

Against signoff-04 on route-05: setup +50.35 to +53.61 ps, hold +2.10 to
+7.29 ps, slew 300.5 to 285.8 ps, capacitance 20.34 to 16.09 fF, drop on VDD
2.140 to 2.152%, power 78.18 to 78.07 mW, cell area 12,550 to 12,517 um2.

The project's own clock report, which sign-off does not make, passes in both
modes and corners: ``core_clk`` 241.8 to 291.0 ps with 49.1 ps of skew at SS
and 144.4 to 185.8 ps with 41.5 ps at FF (run route-06).

Release run
-----------

``signoff run signoff/ravine_tmx.toml --release -j 6 --out
build/signoff/release`` ran on the same database beside the whole run, from
06:07:19 to 07:08:43 (61 minutes 25 seconds). It plants the faults marked for
a release as well, and compares the figures with ``runs/signoff.csv``:

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1180 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ravine_tmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every planted fault was caught, each by the check it was planted for:

::

   slvt_swap           report_vt: FAIL, SLVT share
   flipped_ring_macro  not N or MY
   prdata_reset        XCHECK FAIL: apb_prdata is unknown
   lane_port_swap      FAIL lane_tx1_ctrl is driven by
   gray_bit_detour     report_gray: FAIL at SS, g_lane[1].u_lane_rx.wr_gray: spread
   clock_leaf_detour   report_clocks: FAIL in func at SS, core_clk: skew
   scan_enable_tied    SCAN FAIL: chain mismatch
   rx_bubble           LINK FAIL: link_gbps
   tx_bubble           LINK FAIL: link_gbps

The clock report's fault, which failed on route-05 because its clean copy
already failed the skew limit, now fails only with the planted detour.
