signoff-06: both releases signed off on the databases of run eco-03
=====================================================================

Two whole sign-off runs, in the build folder of run eco-03:

- ``signoff run signoff/ravine_tmx.toml -j 8`` on the release 1.0 database
  rebuilt in eco-03 (started 20:26, beside the ECO's finish and views):

  **SIGNOFF PASS ravine_tmx: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels**

  The record check compared the run's 19 figures with those of route-06 in
  ``runs/signoff.csv`` and passed, so the single rebuild of 1.0 matches the
  released database. A first start of this run at 18:45, beside the ECO's
  partial routing round, was stopped after its placement check when free
  memory fell below 3 GB, to keep the router running.
- ``signoff run signoff/ravine_tmx_soft_trigger.toml -j 8 --record`` on the
  release 1.1 ECO database (20:57 to 21:28):

  **SIGNOFF PASS ravine_tmx_soft_trigger: 30 passed; not applicable: antenna,
  rebuilt, levels, record**

  ``--record`` wrote its 17 figures to ``runs/signoff.csv`` for later runs to
  compare with, so its own record check had nothing to compare.

Release 1.1 items of note:

- ``frozen``: 8 of 8, no change in ports, pins, pin order, outline,
  placement, clock tree, or the M8 and M9 layers against
  ``build/flow/results/6_final.odb``.
- ``equiv``: the ECO netlist equals the patched RTL resynthesized with the 1.0
  settings, register by register, so the soft term entered ahead of the reset
  gate as review case 19 requires.
- ``goals``: ``cells_added`` 2 (at most 60), ``nets_rerouted`` 37,441
  (recorded), link 128, latencies 4 and 4 cycles, die area 39,191 um2.
- ``slack``: setup +54.02 ps (``func`` at SS, lane 0 output), hold +7.28 ps
  (FF, ``u_tx_trace.link_data[125]`` to a lane 3 output register).
- ``electrical``: worst slew 293.3 ps at FF, capacitance 16.05 fF.
- ``ir``: VDD 2.140%, VSS 1.721% at 78.06 mW.
- ``faults``: the whole run plants only the fault not marked for release (the
  missing ``apb_prdata`` reset under the four-state simulation of the patched
  RTL), which was caught. The five faults on the ECO database are planted only
  by ``--release``, which was not run.

Release runs on the same databases, both started at 21:34 beside each other
with ``-j 6``:

- ``signoff run signoff/ravine_tmx_soft_trigger.toml --release`` (48 minutes,
  to 22:22): **SIGNOFF PASS ravine_tmx_soft_trigger: 31 passed; not
  applicable: antenna, rebuilt, levels**. All six planted faults were caught
  (the Gray bit detour, the clock leaf detour, the SLVT swap, the scan enable
  tie and the lane port swap on the ECO database, and the missing
  ``apb_prdata`` reset in the patched RTL), and the record's 19 figures matched
  those that the whole run wrote.
- ``signoff run signoff/ravine_tmx.toml --release`` on the rebuilt 1.0
  database (57 minutes, to 22:31): **SIGNOFF PASS ravine_tmx: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels**, with all nine planted faults
  caught and the record's 19 figures matching route-06's.
