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

The full re-route started at 03:55. At 04:46 it was in its later
iterations (3,589 violations left), running as in eco-03, whose full re-route
took 3,732 s. Still to come in the same call: the repair over the whole block
and the route of what it changed, refill, GDS, the views and their checks, the
reports, the scan shift and four-state simulations, the model check and the
ECO's whole sign-off run; then ``signoff run
signoff/ravine_tmx_soft_trigger.toml --release``. This record is written
while the call runs and says only what had ended by then. If the session's
limit stops the call, the same two commands in the same clone at the same
commit resume it from the stamps; a resumed call is recorded as such.
