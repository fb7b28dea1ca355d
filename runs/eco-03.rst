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
