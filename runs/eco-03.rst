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
