eco-02: pin access for every instance ahead of the ECO's incremental route
==========================================================================

When repair in the ECO stage changes anything, the stage takes out every signal
wire and routes the block again (53 minutes in route-04), because routing only
the touched nets stopped with DRT-1231 (a pin without an access point) on the
scan enable pin of a flop that repair had not touched (eco-01, route-03). The
likely cause was that the ECO session computes pin access only for the changed
instances, so an untouched flop's old wire can end where this session has no
access point. The attempt here computes access for every instance in one pass
ahead of the router (``pin_access``), then routes with ``detailed_route
-no_pin_access`` and takes out only the wires of the nets that repair touched.

It ran on a copy of route-04's routed database and SPEF, where repair again
inserted 4 buffers on 3 slew nets, so 22 cells changed and 7 nets lost their
wires:

::

   ECO: 22 cells new, resized, moved or connected anew; wires of 7 signal nets taken out
   ECO: nets routed again: net11436 net27733 net27734 net27735 net27736 net9678 net9721
   [INFO DRT-0078]   Complete 3156 pins.
   [INFO DRT-0084]   Complete 53580 groups.
   [INFO DRT-0267] cpu time = 00:35:04, elapsed time = 00:08:46, memory = 3896.12 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 571 violations.
   [INFO DRT-0267] cpu time = 02:05:21, elapsed time = 00:32:14, memory = 32056.79 (MB), peak = 33168.42 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 598 violations.

DRT-1231 did not appear, so access for every pin removes that stop. But the
router then searched the whole die, not the seven nets, and its first pass
left 571 violations among the untouched wires, whose ends no longer met the
access points of the new pass. It took as much memory as a full route (33 GB)
and, at four threads, 41 minutes to reach its second pass, against 10 minutes
for the first pass of a full route at twelve. The run was stopped there after
46 minutes, because the block's own rebuild (route-05) needed the memory for
its detailed route. A first try at eight threads reached 32.6 GB within
eleven minutes, still in its first pass, and its memory watch stopped it when
the machine ran short. A third start beside route-05's detailed route was
stopped the same way after seven minutes.

The premise of the attempt did not hold either. ``detailed_route`` in this
OpenROAD already computes pin access for every instance unless it is given
``-no_pin_access``, and route-04's ECO log shows ``#scanned instances =
98474``, so a separate ``pin_access`` pass only moves that work earlier. The
router's source suggests that DRT-1231 fires when a routing tile meets a pin
through an old wire that ends on it and finds none of that pin's access points
inside the tile, which only a net that keeps its old wires can hit. That was
read, not tested. Five runs in all (four and eight threads) reached at most the
start of the second pass before memory ran short or the run was stopped, so
whether a partial route ends clean is not settled.

The stage therefore keeps the full re-route. Routing only the touched nets
would need the old access points kept for the untouched pins, which the router
does not offer as far as we found. In route-05 the full re-route after 6 slew
and 14 hold buffers is recorded with its time.

Not tried: destroying the wires of the nets that DRT-1231 names and routing
again, as the tool's notes suggest for a few dozen hold buffers. It costs a
detailed-route start per round and was not needed once the full re-route
worked.

Reading ``eco.tcl`` for this attempt also showed that it never sets
``::clock_tree_built``, so its repair times the block with ideal clocks. In
route-04 that did no harm (15 pins over the slew limit with propagated clocks,
all clean afterwards), but it also means that the hold repair added to the ECO
stage for route-05 worked without the clock tree's arrivals, which is why the
finished database was still 0.03 ps short of hold at a ring macro.
