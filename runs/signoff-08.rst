signoff-08: whole sign-off and release run of release 1.2 (route-07)
===================================================================

The final database of route-07 was finished and streamed to GDS by ``make gds
THREADS=12`` at commit 20db963, which reran only the finish and GDS stages
(every earlier stage's inputs unchanged). Then, from 02:48 UTC on 2026-12-25,
two commands ran side by side on the 15-core 2.0 GHz host:

::

   make views views-check liberty-arcs layout-reports floorplan-picture scan-shift xcheck model-check THREADS=4
   signoff run signoff/ravine_tmx.toml -j 12 --record --out build/signoff/ravine_tmx

These are the inputs and the sign-off command of ``make signoff
SIGNOFF_FLAGS=--record``, split in two so that the sign-off run, which reads
only the synthesized netlist, the final database and the GDS, did not wait for
the views. The make ended with exit 0 at 03:33. ``signoff/pending`` held one row,
``own:liberty_arcs``, which is the project's own check and not one of
sign-off's.

Whole run
---------

The run took 02:48:43 to 04:38:28 (1 hour 50 minutes, 64 minutes of it in
``faults``, where the two link benches with planted bubbles are built by
Verilator). Every check passed:

::

   PASS  bench        20 of 20 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  crossings    8 of 8 items passed, 202 s
   PASS  grid         7 of 7 items passed, 513 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  electrical   13 of 13 items passed, 1095 s
   PASS  slack        36 of 36 items passed, 1106 s
   PASS  power        8 of 8 items passed, 1236 s
   PASS  gatesim      24 of 24 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 1642 s
   PASS  ir           2 of 2 items passed, 1662 s
   PASS  routing      6 of 6 items passed, 2088 s
   PASS  clocks       40 of 40 items passed, 2722 s
   PASS  sdc          27 of 27 items passed, 2725 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 3844 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=79720 die_area_um2=39191 core_area_um2=37465 cell_area_um2=12568
     wire_length_um=7.3279e+05 power_mw=78.241 period_ns=1 setup_slack_ns=0.033912 hold_slack_ns=0.005009
   SIGNOFF PASS ravine_tmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

(lock, size, structure, design, placement, parasitics, corners, macros, rtl,
exceptions and constrained passed too.) The items behind the figures
(``build/signoff/ravine_tmx/report.json``):

- Setup: +33.91 ps at SS in ``func``, on ``g_lane_tx[0].u_lane_tx.lane_data[6]``
  to ``lane_tx0_data[6]`` against the lane output budget. The worst
  register-to-register path has +75.1 ps (``u_trace_merge.down_ready`` to
  ``u_probe_compress.last_sample[97]``). ``shift`` has +367.6 ps.
- Hold: +5.01 ps at FF in both modes, on the scan path
  ``u_probe_compress.word_delta[1]`` to ``u_probe_compress.word_position[0][11]/SI``.
  Hold is +24.6 ps at SS and +12.8 ps at TT, and output hold +31.1 ps at FF.
- Slew 0.2799 ns worst against 0.32 (no pin over), capacitance 16.02 fF worst
  against 23.04, clock slew 29.15 ps against 60.
- Static drop 2.138% on VDD and 1.754% on VSS against 2.5%, both at
  ``clkbuf_5_3_0_core_clk_regs`` under the M7 band, at 78.24 mW.
  ``make drop-report`` gives 1.019% (VDD) and 0.951% (VSS) outside the band.
- Coverage 915 of 915 lines and 370 of 370 branches. Mutants 30 of 30, and 18
  of 20 in control logic with the survivors 90 and 108 of earlier runs.
- Goals: ``link_gbps`` 128 (at least 128), latencies 4 and 4 cycles (at most
  5), die area 39,191 um2 (at most 39,191.1).
- Faults planted in a whole run, each caught: the missing ``apb_prdata`` reset
  (``XCHECK FAIL: apb_prdata is unknown``), the flipped ring macro (``not N or
  MY``), and the transmit and receive bubbles (``LINK FAIL: link_gbps``).
- DRC: the deck ran on 85 of the die's 425 windows, with 77,926 markers in the
  16 rules that stock blocks break too, which are not judged.

Against signoff-05 on route-06 (release 1.0): setup +53.61 to +33.91 ps, hold
+7.29 to +5.01 ps, slew 285.8 to 279.9 ps, capacitance 16.09 to 16.02 fF, drop
on VDD 2.152 to 2.138%, power 78.07 to 78.24 mW, cell area 12,517 to 12,568
um2, wire length 718,526 to 732,791 um. The worst setup path is the same lane 0
output port budget in both; here it ends on ``lane_tx0_data[6]`` after 486 ps
of clock and data, 20 ps later than route-06's worst lane output.

The recorded figures replaced route-06's rows of ``ravine_tmx`` in
``runs/signoff.csv``. The rows of ``ravine_tmx_soft_trigger`` belong to the
release 1.1 ECO configuration and were left as they were.

Release run
-----------

Once the recorded run had written ``runs/signoff.csv``,

::

   signoff run signoff/ravine_tmx.toml --release -j 12 --out build/signoff/release

ran on the same database from 04:38:28 to 06:37:11 (1 hour 59 minutes), with
the DRC draws below beside it. It plants the faults marked for a release as
well, and compares the figures with ``runs/signoff.csv``:

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 3768 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ravine_tmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every planted fault was caught, each by the check it was planted for:

::

   prdata_reset        XCHECK FAIL: apb_prdata is unknown
   slvt_swap           report_vt: FAIL, SLVT share
   lane_port_swap      FAIL lane_tx1_ctrl is driven by
   flipped_ring_macro  not N or MY
   gray_bit_detour     report_gray: FAIL at SS, g_lane[1].u_lane_rx.wr_gray: spread
   clock_leaf_detour   report_clocks: FAIL in func at SS, core_clk: skew
   scan_enable_tied    SCAN FAIL: chain mismatch
   rx_bubble           LINK FAIL: link_gbps
   tx_bubble           LINK FAIL: link_gbps

The planted Gray detour reads a spread of 176.8 ps against 120, and the
planted clock leaf detour a ``core_clk`` skew of 127.4 ps against 80 (and an
insertion of 372.4 ps against 350).

Further DRC draws
-----------------

The deck runs on 85 of the die's 425 windows. Further draws on the same GDS,
each ``signoff run signoff/ravine_tmx.toml --only drc --seed N -j 2 --out
build/signoff/drc_seedN``:

::

   seed 2: PASS  drc          3 of 3 items passed, 3682 s
           note: 79480 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc          3 of 3 items passed, 3079 s
           note: 77429 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 4: PASS  drc          3 of 3 items passed, 3009 s
           note: 80001 markers lie in 15 rules that stock blocks break too, and are not judged

The draws of seeds 2 and 3 ran beside the release run, and those of 3 and 4
beside each other, so their times are long. Not checked: sign-off does not
report which windows a draw takes, so how much of the die the four draws cover
together is not known. The fakeram macros have typical views only, so their
paths, power and the IR drop are estimates.
