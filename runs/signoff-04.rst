signoff-04: whole sign-off on route-05
======================================

``signoff run signoff/ravine_tmx.toml -j 12 --record`` ran on route-05's final
database (after the hold ECO stage) at commit e21a78c, in the fresh clone that
built it, with ``signoff/pending`` empty. It took 40 minutes beside other runs.
Every check passed, and the run wrote its figures to ``runs/signoff.csv``:

::

   PASS  slack        36 of 36 items passed, 749 s
   PASS  electrical   13 of 13 items passed, 742 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  clocks       40 of 40 items passed, 1703 s
   PASS  faults       4 of 4 items passed, 1082 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv
   figures: bench_link_gbps=128 bench_payload_gbps=127.93 ... die_area_um2=39191
     cell_area_um2=12550 power_mw=78.185 setup_slack_ns=0.050351 hold_slack_ns=0.002102
   SIGNOFF PASS ravine_tmx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The items behind the figures: slew 0.3005 ns worst against 0.32 (no pin over),
capacitance 20.34 fF against 23.04, static drop 2.140% on VDD and 1.720% on
VSS against 2.5%, both at ``clkbuf_5_3_0_core_clk_regs`` under the M7 band.
The four planted faults of a whole run were caught: the two throughput
bubbles (65.815 and 127.868 Gb/s), the flipped ring macro (floorplan and scan
check, 2 of 36 failed) and the missing ``apb_prdata`` reset (four-state
simulation). The faults marked for a release run only with ``--release``.

A probe of the slack check alone on the database before the hold ECO stage
had failed hold at FF in both modes by 2.5e-05 ns, on
``u_trace_merge.ring_word[20]`` to ``u_ring_ctrl.g_bank[3].u_low.u_macro``.
The SLVT swap of that macro pair's clock buffer gave +2.1 ps here.

Sign-off does not measure clock skew against the specification. The project's
clock report does, and it fails on ``core_clk`` (100.6 ps at SS, 89.2 ps at FF,
against 80 ps, route-05-reports), so ``make signoff`` stops there with exit 2
and the block is not counted as signed off. The miss is listed in
``signoff/pending`` as a project row.

Release run
-----------

``signoff run signoff/ravine_tmx.toml -j 4 --release`` ran on the same
database beside the whole run, from 23:57 to 01:08 (71 minutes, on a shared
machine). It plants the faults marked for a release as well. Every check but
one passed:

::

   ERROR faults       8 of 9 items passed, 1098 s
           error clock_leaf_detour: the command fails without the fault: report_clocks: FAIL in func at SS, core_clk: skew 100.6 ps over 80.0 ps
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ravine_tmx (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The clock report's fault needs a clean copy on which the report passes, and on
route-05 it fails already, because of the same ``core_clk`` skew miss. The
other planted faults were caught: Gray bit detour (spread 208.5 ps over
120 ps), SLVT swap (30.0% over 28.0%), flipped ring macro, scan enable tied
low, lane port swap, the missing ``apb_prdata`` reset and both throughput
bubbles.
