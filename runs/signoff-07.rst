signoff-07: the release 1.1 record, one make signoff from an empty build folder
===============================================================================

The release record of 1.1: a clone of the repository at commit 34ec24e, the
release 1.1 commit, in a folder of its own with ``build`` a link to an empty
folder, and then, in that clone,

::

   make signoff THREADS=12
   signoff run signoff/ravine_tmx_soft_trigger.toml --release -j 12 --out build/signoff/release_soft_trigger

started at 23:09 UTC on 2026-12-23, with nothing else running on the
machine (15 cores, 47 GB). It is also the first rebuild of release 1.0 in one
make call: release 1.0 was made in three calls at three commits (route-06).
The times below come from ``build/flow/stamps/times.csv``,
``build/eco/soft_trigger/stamps/times.csv``, the sign-off logs and the run's
wrapper, which wrote the start and end of each command.

Release 1.0, rebuilt
--------------------

The 1.0 part of ``make signoff`` (synthesis to GDS, views, their checks, the
Liberty check, the reports, the scan shift and four-state simulations and the
model check, then the whole sign-off run) took 23:09 to 02:46, 3 hours 37
minutes. The flow's stages took 9,785 s at twelve threads (synthesis uses
four):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - route-06
   * - synthesis
     - 99
     - 88
   * - floorplan and scan swap
     - 17
     - 14
   * - global placement and scan stitch
     - 356
     - 329
   * - placement
     - 200
     - 172
   * - clock tree
     - 219
     - 209
   * - global route
     - 781
     - 845
   * - detailed route
     - 3,808
     - 3,577
   * - ECO stage (every signal net routed again), its extraction and Vt swap
     - 3,575
     - see route-06
   * - finish, GDS
     - 255
     - see route-06
   * - views (files, Liberty at SS and FF, SDC for each mode)
     - 421
     - see route-06

The whole sign-off run of release 1.0 (``signoff run signoff/ravine_tmx.toml
-j 12 --out build/signoff/ravine_tmx``, 02:05 to 02:46) gave

**SIGNOFF PASS ravine_tmx: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, levels**

The record check compared the run's 19 figures with route-06's in
``runs/signoff.csv`` and passed 19 of 19, each equal to the digits recorded
(setup 0.053612 ns, hold 0.007285 ns, wire length 718,526 um, 79,776
synthesized cells, 78.07 mW), so the single-call rebuild matches the released
database. The run's placed cells were 81,967, as in route-06. ``faults`` caught the four faults that a whole run
plants (five more are planted only by ``--release``).

``lock`` was not applicable in that run: the clone stood in a folder with no
locked copy beside it, and sign-off compares the lock only where there is one.
A locked copy was then put beside the clone, before the ECO's sign-off, and
``signoff run signoff/ravine_tmx.toml --only lock --out
build/signoff/lock_ravine_tmx`` gave ``PASS lock 3 of 3 items passed`` on the
same checkout (``SIGNOFF PARTIAL``, since it ran only that check). The ECO's
runs below compared the lock in full.

Release 1.1
-----------

The ECO part of the same ``make signoff`` call (``make eco-signoff``) began at
02:46 on the rebuilt 1.0 database. The patched copy and its synthesis (94 s)
and the edit (71 s) gave the same netlist change as eco-03:

::

   ECO soft trigger: added soft_trigger_decode (NOR2x2_ASAP7_75t_L) at 102.816 94.500 um
   ECO soft trigger: added soft_trigger_merge (OR2x2_ASAP7_75t_L) at 117.396 173.610 um
   ECO soft trigger: nets to route, 5: net14033 _074496_ _004214_ soft_trigger trigger_request

The partial route of the changed nets ended as in eco-03, and the stage went
on to route every signal net again:

::

   ECO route round1: 1746 s, exit 1, not clean, DRT-1231 pins: g_lane\[2\].u_lane_rx.buffer\[1\]\[2\]$_DFFE_PP_/SI
   ECO route round2: 1858 s, exit None, time-out, not clean, DRT-1231 pins: none
   ECO route: partial attempt not clean (time bound reached during a round), every signal net is routed again

   ECO route full: 3802 s, exit 0, clean, DRT-1231 pins: none
   ECO route: full route clean after 3 runs

Round 1 took 1,746 s here against 1,881 s in eco-03; the rounds are bounded
by time, so their length follows the machine, but the full route starts from
the edited database and its outcome does not depend on them. The repair over
the whole block then found nothing to change, as in eco-03:

::

   ECO repair: before, setup WNS 54.02 ps at SS, hold WNS 7.28 ps at FF
   ECO repair: 0 cells new, resized, moved or connected anew, 0 nets to route
   final: SS setup WNS 54.0 ps, TNS 0.0 ps; FF hold WNS 7.3 ps; 81969 cells, 12517.6 um2, utilization 55.9%

Seconds by ECO stage at twelve threads (``build/eco/soft_trigger/stamps/times.csv``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - patched copy and its synthesis
     - 94
   * - edit
     - 71
   * - routing: partial rounds 1 and 2, full re-route
     - 7,406 (1,746, 1,858, 3,802)
   * - extraction
     - 56
   * - repair (nothing changed, no routing)
     - 139
   * - finish, GDS
     - 322
   * - views (Liberty at SS and FF, SDC for each mode)
     - 655

The project's checks on the ECO database in the same call, from its log:

- ``views-check``: the trial top reached all 1,623 signal pins with 0 router
  violations; the standalone SDCs passed (``SDC PASS`` in 53 s).
- Liberty arcs: 8 of 72 arcs outside the check's limits, the same eight arcs
  and figures as eco-03 (clock-to-output up to 6.04 ps low on
  ``fab_tx_ready`` at SS, hold up to 1.36 ps low on ``trig_in`` at SS). The
  miss stands as ``own:liberty_arcs`` in ``signoff/pending``, so make goes on.
- ``report_gray``: all 16 buses within limits at SS and at FF;
  ``report_vt``: SLVT share within the limit.
- scan shift: 13 chains shifted at their expected length and polarity on the
  ECO netlist; four-state simulation of the patched RTL: no unknown output
  from 40 to 3,000 ns; the model check passed.

The ECO's whole sign-off run (``signoff run
signoff/ravine_tmx_soft_trigger.toml -j 12 --out
build/signoff/ravine_tmx_soft_trigger``, 05:30 to 06:04, with the locked copy
beside the clone) gave

**SIGNOFF PASS ravine_tmx_soft_trigger: 31 passed; not applicable: antenna,
rebuilt, levels**

- ``lock``: 2 of 2, the released RTL and testbench and the limits unchanged.
- ``frozen``: 8 of 8, no change in ports, pins, pin order, outline,
  placement, clock tree, M8 or M9 against the rebuilt 1.0 final database.
- ``goals``: ``cells_added`` 2 (at most 60), ``nets_rerouted`` 37,441 (no
  bound), link 128 Gb/s, latencies 4 and 4 cycles, die area 39,191 um2.
- ``slack``: setup +54.021 ps, hold +7.284 ps; 81,969 placed cells, 78.06 mW,
  IR drop 2.14%.
- ``record``: 19 of 19 figures equal to the digits that signoff-06 wrote for
  release 1.1 from the database of eco-03 (setup 0.054021 ns, hold
  0.007284 ns, wire length 718,664 um), so the single call rebuilt the ECO
  database of eco-03 as well.
- ``faults``: the one fault that a whole run plants was caught; its note says
  that the project's copies for planted faults leave out 142 built files over
  1 MB, since the project is over 3 GB.

``make signoff THREADS=12`` ended at 06:04:54 with exit status 0 after
6 hours 55 minutes 35 seconds of wall time (``/usr/bin/time``), in one call
and without a resume.

The release run
---------------

``signoff run signoff/ravine_tmx_soft_trigger.toml --release -j 4 --out
build/signoff/release_soft_trigger`` was started at 05:31, while the make
call's last step, the ECO's whole sign-off run, was still running: by then
make had written every file that the run reads (the ECO database, netlist,
SPEF, GDS, views and reports), and starting it then let it end within the
session. It ran at four threads beside the whole run's twelve, so that the
two together did not oversubscribe the fifteen cores by much.

It ended at 06:47 with exit 0, after 76 minutes:

**SIGNOFF PASS ravine_tmx_soft_trigger: 31 passed; not applicable: antenna,
rebuilt, levels**

``faults`` caught all six planted faults (6 of 6), ``lock`` and ``frozen``
passed, and the record's 19 figures matched signoff-06's.

The release record of 1.1 is therefore complete at commit 34ec24e: one make
call from an empty build folder that rebuilt release 1.0 exactly and made the
ECO on it, and the release run, from 23:09 to 06:47 (7 hours 38 minutes).
