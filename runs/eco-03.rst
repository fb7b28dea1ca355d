eco-03: the software trigger as an ECO on the release 1.0 database
====================================================================

eco-03 is release 1.1: ``CTRL`` bit 5 (``soft_trigger``) edited into the
release 1.0 final database. The 1.0 database was rebuilt in this run from an
empty build folder by ``make finish THREADS=12`` at dc6ddea, the last commit
of release 1.0, and it came out as route-06 (81,967 cells, SS setup WNS
+53.6 ps and FF hold WNS +7.3 ps in the final stage report, as in route-06).
The ECO stages then ran by ``make eco-gds THREADS=12`` on that database with
the scripts of ``eco/``.

Netlist change
--------------

``eco/soft_trigger.tcl`` finds every object by query and checks each by the
cells' Liberty functions before and after the change:

::

   ECO soft trigger: u_probe_compress.trig_a$_SDFF_PN0_ D from _138319_, trig_in on B (net14033), reset net10675
   ECO soft trigger: CTRL write decode _074496_, low while CTRL is written
   ECO soft trigger: write data bit 5 is _057069_, its inverse _004214_
   ECO soft trigger: added soft_trigger_decode (NOR2x2_ASAP7_75t_L) at 102.816 94.500 um
   ECO soft trigger: added soft_trigger_merge (OR2x2_ASAP7_75t_L) at 117.396 173.610 um
   ECO soft trigger: nets to route, 5: net14033 _074496_ _004214_ soft_trigger trigger_request

``_138319_`` is the AND2 that implements the synchronous reset of
``trig_a``, with the buffered ``trig_in`` (``net14033``, from the input buffer
``input14033``) on its B pin. ``_074496_`` is the OR5 output that holds the
five ``CTRL`` flops, so it is low exactly while ``CTRL`` is written; the
script finds it as the one load enable that the five flops share and proves
its role on each flop's D cone (D = rst & (hold ? Q : data)). ``_004214_`` is
the QN output of ``u_apb_bridge.csr_wdata[5]``, which ``POST_COUNT[5]`` loads
through the inverter ``_116972_``, so it is the inverse of write data bit 5.

.. list-table::
   :header-rows: 1

   * - Cell or net
     - Connections
   * - ``soft_trigger_decode`` (NOR2x2, new)
     - A ``_074496_``, B ``_004214_``, Y ``soft_trigger``
   * - ``soft_trigger_merge`` (OR2x2, new)
     - A ``net14033``, B ``soft_trigger``, Y ``trigger_request``
   * - ``_138319_`` (AND2, 1.0 cell)
     - B moved from ``net14033`` to ``trigger_request``

The register's next state is then rst & (trig_in | ctrl_write & wdata[5]),
with the soft term ahead of the reset gate, and the script checks exactly that
over all sixteen values of its four sources. The decode gate is placed at the
median of the pins on its nets, beside the register file, and drives the 79 um
to the merge gate beside ``trig_a``. ``detailed_placement`` ran with every
1.0 cell locked and moved the two new cells by 0.7 um in all.

The check was seen to fail once: a copy of the script that feeds the NOR from
write data bit 5 itself instead of its inverse stopped with

::

   ECO soft trigger: FAIL, the trigger register's new D input is not rst & (trig_in | ctrl_write & wdata[5])

(on the placed database, with the global route left out, exit status 1).

Testbench
---------

The ``trigger`` run of the patched bench checks the soft trigger alone (the
window, ``TRIG_PTR``, ``RING_WPTR`` and the trigger record read back from the
ring), together with ``trig_in`` at the same edge, in the write that sets
``capture`` (ignored), while a trigger is pending and in its window
(ignored), during a core reset (error response, no trigger) and the read-back
of ``CTRL`` with bit 5 clear. All twelve runs pass on the patched copy. On a
copy whose patch leaves out the soft term (``trig_a <= trig_in;``), the
``trigger`` run fails:

::

   [trigger, edge 71231] soft trigger: ring state 1 after a soft trigger while running
   [trigger, edge 71361] soft trigger: ring state 1 after a second soft trigger in the window
   [trigger, edge 107421] soft trigger: the trigger window did not close, ring state 1 after 600 polls
   [trigger, edge 107481] soft trigger ring: 0 local trigger records in the ring, expected exactly one
   [trigger] 8 failures
   BENCH FAIL

The soft trigger's edge is measured from the APB side: three core edges after
the bridge launches the write, which the RTL gives (two synchronizer stages,
then the register write). Two of the checks (with ``trig_in`` at the same edge
and one edge earlier) place ``trig_in`` from that measured figure, so on a copy
without the soft term they do not run, and they would pass on ``trig_in``
alone. Only the checks of the window catch a missing soft term. The soft
trigger rings hold local words only, so the merge with downstream trace is not
exercised together with a soft trigger.

Routing attempt
---------------

The changed nets alone were routed in bounded rounds
(``eco/route_rounds.py``: at most four rounds and 60 minutes), each round a
fresh OpenROAD run of ``eco/route_changed.tcl`` on the edited database, which
takes out the wires of the five nets and of every net whose pin an earlier
round's DRT-1231 named, and keeps the incremental global route's guides. The
router then works in its incremental mode, in which nets that keep their
wires are not ripped up in the first iterations.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets taken out
     - Iterations (violations at the end)
     - Outcome
   * - 1
     - the 5 changed nets
     - 0th: 402, 1st: 358, 2nd stopped at 70%
     - ``[ERROR DRT-1231] Pin g_lane\[2\].u_lane_rx.buffer\[1\]\[2\]$_DFFE_PP_/SI does not have access point``, 1,881 s
   * - 2
     - and ``_001339_``, the net on that pin
     - 0th: 402, 1st: 358, 2nd: 357, 3rd at 277 when stopped
     - time bound reached, 1,722 s

Pin access covered 3,275 pins of 393 unique instances (2 min 46 s) and passed
in both rounds. The first iteration found 402 violations, nearly all
``Metal Spacing`` on M1 (126) and M2 (231), in wiring that the ECO did not
touch and that the 1.0 router had left clean, so the router reads the old wires
against its newly computed access points as eco-02 saw (571 violations there).
The router then had to repair them over the whole die at about 10 to 13
minutes an iteration. DRT-1231 came in the second iteration of round 1 on
the scan input of an untouched lane 2 flop at (8.5, 88.3) um, about 90 um
west of the nearest pin of a changed net. With that net taken out too, round 2 passed the same iteration without
the stop, which confirms the tool's own advice for this error, but the
violations fell slowly (402, 358, 357, 277 part way through the third
iteration), and the 60 minute bound ended the attempt. The partial route
therefore did not end clean, and every signal net was routed again, as in the
1.0 ECO stage.

Full re-route
-------------

``eco/route_changed.tcl`` with ``ROUTE_ALL=1`` takes out every signal wire
(82,628 nets) as the 1.0 ECO stage does, runs the incremental global route
again and routes the block from its guides:

::

   ECO route: every signal net, 82628 wires taken out
   [INFO DRT-0199]   Number of violations = 33392.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 4800.
   [INFO DRT-0199]   Number of violations = 3589.
   [INFO DRT-0199]   Number of violations = 91.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:19:39, elapsed time = 00:58:18, memory = 32190.16 (MB), peak = 36341.54 (MB)
   ECO route: 0 violations, 0 antenna violations, no open nets

It took 3,732 s, so the routing stage took 7,335 s in all with the two
partial rounds.

Repair
------

``eco/repair.tcl`` read the routed database with its own extraction and the
propagated clocks. Its first run kept the 1.0 ECO stage's margins (10% on
slew and capacitance, 8 ps on hold, here changed to 0 ps on hold beforehand)
and found one net over 90% of the slew limit:

::

   ECO repair: before, setup WNS 54.02 ps at SS, hold WNS 7.28 ps at FF
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0033] No hold violations found.
   ECO repair: 89 cells new, resized, moved or connected anew, 181 nets to route

The net's worst pin, ``_104160_/B``, had 293.3 ps against the 320 ps limit
(26.7 ps of slack) on the flow's extraction. On the 1.0 final database the
same extraction gives a worst slew of 285.8 ps on
``u_rx_trace.down_data[89]$_DFF_P_/D``, the figure and pin that sign-off
reported for route-06, and its hold of +7.28 ps matches sign-off's +7.29 ps.
The margin therefore buffered a net that passes, and it would have cost a
second partial attempt of up to an hour and a second full route of about an
hour. The repair was stopped in its routing round, and ``eco/repair.tcl`` now
repairs slew, capacitance and hold without margins. Run again, it changed
nothing:

::

   ECO repair: before, setup WNS 54.02 ps at SS, hold WNS 7.28 ps at FF
   ECO repair: 0 cells new, resized, moved or connected anew, 0 nets to route
   ECO repair: nothing changed, the routing stands

Note that the stage takes out every net on a changed cell, where only the
nets whose pins changed need routing again. With a cell that is only connected
anew, this routes more nets than needed. It did not matter here, since the
second repair changed nothing.

The finish stage refilled the block and wrote the database, netlist and SPEF:

::

   final: SS setup WNS 54.0 ps, TNS 0.0 ps; FF hold WNS 7.3 ps; 81969 cells, 12517.6 um2, utilization 55.9%
   Finish: all checks passed

Run time by stage
-----------------

Seconds at twelve threads (synthesis of the patched copy at four), from
``build/eco/soft_trigger/stamps/times.csv``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis of the patched copy
     - 98
   * - edit
     - 97
   * - routing: partial rounds 1 and 2, full re-route
     - 7,335 (1,881, 1,722 and 3,732)
   * - extraction
     - 44
   * - repair (first run with margins, second without)
     - 120, 151
   * - routing after repair
     - 0 (nothing changed)
   * - finish, GDS
     - 284, 19
   * - views (SS, FF, SDC func, SDC shift)
     - 202, 143, 98, 109

The edit and routing stages ran at b63baf6, the repair and every stage after
it at 5e39644 (its repair script was in the working tree when the run started
and was committed unchanged). Commit 91c9e6c changed only a comment of
``eco/repair.tcl``, which reruns the repair stage once in this build folder.

Before and after
----------------

Release 1.0 is the database rebuilt in this run (equal to route-06, with
sign-off's record check matching all 19 figures), release 1.1 the ECO
database. Slacks are sign-off's (signoff-06), the worst of register and port
paths, in ps. Clock, Gray pointer and lane figures are the project's reports
(``make layout-reports`` and ``make eco-reports``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells (final, without taps and fill)
     - 81,967
     - 81,969
   * - Setup WNS, ``func`` at SS / FF
     - +53.61 / +245.80
     - +54.02 / +245.56
   * - Setup WNS, ``shift`` at SS / FF
     - +383.30 / +519.50
     - +383.84 / +518.18
   * - Hold WNS, ``func`` at SS / FF
     - +27.01 / +7.29
     - +27.15 / +7.28
   * - Hold WNS, ``shift`` at SS / FF
     - +27.01 / +7.29
     - +27.15 / +7.28
   * - Worst slew (limit 320 ps)
     - 285.8 ps (SS)
     - 293.3 ps (FF)
   * - Worst capacitance (limit 23.04 fF)
     - 16.09 fF
     - 16.05 fF
   * - Power, workload at TT
     - 78.07 mW
     - 78.06 mW
   * - Static drop, VDD / VSS
     - 2.152% / 1.729%
     - 2.140% / 1.721%
   * - ``core_clk`` insertion and skew, SS
     - 241.8 to 291.0, 49.1
     - 241.8 to 291.2, 49.3
   * - ``core_clk`` insertion and skew, FF
     - 144.4 to 185.8, 41.5
     - 144.5 to 186.0, 41.5
   * - ``rx_clk0`` to ``rx_clk3`` insertion and skew, SS
     - 98.3 to 101.6, 3.4; 89.1 to 92.1, 3.0; 88.0 to 93.7, 5.7; 91.0 to 96.2, 5.2
     - 98.2 to 101.6, 3.5; 89.0 to 92.2, 3.1; 87.9 to 93.7, 5.8; 90.9 to 96.2, 5.2
   * - ``rx_clk0`` to ``rx_clk3`` insertion and skew, FF
     - 59.0 to 62.6, 3.6; 53.7 to 56.6, 2.9; 52.6 to 58.9, 6.2; 54.5 to 59.7, 5.2
     - 58.9 to 62.6, 3.7; 53.5 to 56.9, 3.3; 52.6 to 58.9, 6.3; 54.3 to 59.7, 5.4
   * - ``pclk`` insertion and skew, SS / FF
     - 60.3 to 61.5, 1.3 / 36.7 to 38.1, 1.4
     - 60.3 to 61.5, 1.3 / 36.6 to 38.1, 1.4
   * - Gray pointer worst delay and spread, SS (16 buses)
     - 413.5, 22.8
     - 413.6, 23.1
   * - Gray pointer worst delay and spread, FF
     - 245.7, 11.0
     - 245.7, 11.2
   * - Lane output spread, earliest / latest output, SS
     - 4.4 / 40.9
     - 3.7 / 39.9
   * - Lane output spread, earliest / latest output, FF
     - 3.6 / 22.9
     - 4.0 / 23.1
   * - SLVT share, utilization
     - 4.0%, 56.4%
     - 4.0%, 56.4%
   * - ``cells_added``, ``nets_rerouted``
     - \-
     - 2, 37,441

The clock figures are the same in both modes. Sign-off counts 37,441 nets
whose routing differs from the 1.0 database, of 82,628 signal nets, since the
full re-route took out every wire and the router put back many of them as
before. The worst slew moved to ``_104160_/B``, the pin that the first repair
run had buffered for margin, and stays 26.7 ps inside the limit.

Views and reports
-----------------

``make eco-views-check`` passed: the trial top reached all 1,623 signal pins
with 0 router violations, and the standalone SDCs reproduced the ECO's SS
setup and FF hold. The scan shift simulation shifted all 13 chains of the ECO
netlist at their expected lengths and polarities, and the four-state
simulation of the patched RTL showed no unknown output. The Liberty arc check
failed on 8 of 72 arcs: clock-to-output up to 6.04 ps low (``fab_tx_ready`` at
SS), and two hold arcs 1.36 and 1.00 ps low (``trig_in`` and
``apb_pwdata[0]`` at SS). The same check failed on 6 arcs of the 1.0 views
(5.96 ps worst), so the cause lies in how ``flow/scripts/views.tcl`` writes
the models, not in the ECO. It is listed in ``signoff/pending``.

Not done in this run
--------------------

The release record of 1.1 (one ``make signoff`` from an empty build folder at
the release commit, then the ``--release`` run of the ECO's configuration) was
not made. The ``--release`` runs on these databases are in signoff-06.
