Ravine-TMX design review
========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the timing and area
budgets. Every finding below was fixed in the plan, and no requirement was
eased. A second set of cases (21 to 26) was worked through the plan and the
specification later, and cases 27 to 33 come from reading the first full
layout (route-04) as a block owner would. Cases 17 to 19 come from the review
of the release 1.1 plan, the software trigger made as an ECO, in which the
ordinary function held in every case traced and the faults were in the ECO
mechanics. The last column names the test or run that covers each
finding. Bench runs are named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 256 slots, an ALIGN every 16,384 words cut the round at slot 240,
       so slots 240 to 255 were never sent and the far end's count jumped to 0.
       Most table lengths failed the same way.
     - serious
     - ALIGN only at a round boundary after 16,384 words. Slot counters never
       advance on control words or holes.
     - bench run ``slots200``, every slot in order across several ALIGNs
   * - 2
     - Forwarded trace went back to the chip it came from, bouncing between
       the two rings until both egress FIFOs filled.
     - serious
     - Only local records enter the egress FIFO.
     - bench run ``echo``
   * - 3
     - An idle far end still filled its free bytes, and the fill was packed into
       trace words that overwrote the ring.
     - serious
     - Trace words are framed in 16 bytes from each ALIGN, an empty egress sends
       an idle word, and ``rx_trace`` drops idle words.
     - bench run ``idle_far``
   * - 4
     - After a dropped sample, a ring wrap or a dropped downstream word, the next
       changed-word record referred to a sample that was never written.
     - serious
     - Compare with the last sample written. A key record follows every overflow
       record and every 256 records. Dropped downstream words leave a drop
       record.
     - bench run ``overflow``, ring decoded and compared sample by sample
   * - 5
     - A deskew FIFO of ``DESKEW_DEPTH`` entries lost a word at ``DESKEW_DEPTH``
       ns of skew and mixed two link words until the next ALIGN.
     - serious
     - ``DESKEW_DEPTH + 3`` entries, overflow and excess skew reported as loss of
       alignment.
     - bench run ``skew`` at ``DESKEW_DEPTH`` words (passes) and one more
       (flags loss of alignment)
   * - 6
     - Resetting one side of an elastic buffer cleared its pointer while the
       other side still used the old one, so cleared entries reached the fabric
       as words, or the read pointer ran ahead for good.
     - serious
     - The buffer is reset as one unit by a handshake between the two domains.
       Pointers clear only after both sides have stopped, and the storage has no
       reset.
     - bench run ``resets``, each ``rst_rxn_n`` and ``rst_core_n`` alone in
       mid-traffic
   * - 7
     - An APB read cut by a core reset could end with OKAY and cleared data.
     - serious
     - The core half of the bridge is reset by the APB reset, and answers with an
       error while the core is in reset.
     - bench run ``apb_reset``
   * - 8
     - With forwarding on and no free transmit bytes, a full egress FIFO stalled
       the merge, so the trigger window never closed.
     - serious
     - The merge never waits for the link. The egress skips what does not fit,
       counts it and resumes at the next key record.
     - bench run ``no_free_tx``
   * - 9
     - ``scan_out`` was an unconstrained endpoint in ``func``, because scan port
       delays were planned for shift mode only.
     - serious
     - Scan ports have delays in both modes.
     - ``signoff run --early`` on the placed database in CI, both modes
   * - 10
     - ``fab_tx_slot`` answered within the same cycle, which needs 550 ps out and
       550 ps in.
     - minor
     - ``fab_tx_ready`` and ``fab_tx_slot`` lead the sampled data by two edges.
     - the bench's fabric model uses them with that lead
   * - 11
     - The post-trigger count included words queued before the trigger.
     - minor
     - A trigger record is written at the trigger, and the count starts when it
       reaches the ring.
     - bench run ``trigger``
   * - 12
     - The throughput figure could not fail, and SKIP was sent more often than
       the drift needs.
     - minor
     - SKIP every 2,048 words. ``link_gbps`` counts the cycles that the
       datapath loses of its own, and ``payload_gbps`` is reported against the
       derived overhead. A planted bubble per thousand cycles in either
       direction must fail the goal.
     - bench run ``workload``, faults ``rx_bubble`` and ``tx_bubble``
   * - 13
     - The west edge was 14 um short for the lane groups and two ring rows.
     - minor
     - Lanes in the south 124 um, ring band 86 um.
     - floorplan check in CI
   * - 14
     - The power grid had no M7 level, so the middle third got no power from M8.
     - minor
     - M7 straps over the outer two thirds with stacked vias from M6 to M8, M6
       widened across the reserved band.
     - the IR drop run, with the band reported on its own
   * - 15
     - A reset pulse shorter than a clock period could be missed.
     - minor
     - A minimum reset width of three periods of the domain's clock.
     - per-domain reset runs at that width
   * - 17
     - The release 1.1 plan routed only the nets that the ECO changed, with a
       goal of at most 100 nets routed again. Every 1.0 attempt at that stopped
       on DRT-1231 or searched the whole die, and the only route that finished
       took out every signal wire, so the goal would fail and the timing of the
       whole block would move.
     - serious
     - One more partial attempt in bounded rounds, each taking out the wires
       of the nets that DRT-1231 names, then the full re-route if it does not
       end clean. Slew and hold are repaired over the whole block with
       propagated clocks, the Gray pointer and clock reports run again, and
       ``nets_rerouted`` is recorded without a bound.
     - run eco-03 and the ECO's sign-off run signoff-06
   * - 18
     - Freezing M1 would fail a correct ECO, because every new cell pin is
       reached by a via on M1.
     - moderate
     - Only M8 and M9 are frozen. The placement keep holds every 1.0 cell, and
       the grid check covers the rails.
     - ``frozen`` check of signoff-06
   * - 19
     - ``trig_a`` has a synchronous reset built as a gate in front of D. An OR
       after that gate lets a ``CTRL`` write decoded in the cycle that core
       reset asserts set the register, where the RTL keeps it at 0. No output
       shows it, so only equivalence would fail, late.
     - serious
     - The soft term enters ahead of the reset gate. ``eco/soft_trigger.tcl``
       checks the register's new next state over its four sources by the
       cells' Liberty functions, and stops otherwise.
     - the edit's own cone check, and ``equiv`` of signoff-06 against the
       resynthesized patched RTL
   * - 21
     - After a core reset alone, our transmitter restarted at slot 0 with no
       ALIGN, while the far end still counted from where it stopped, so design
       data reached the wrong fabric bytes for up to 16 us.
     - serious
     - The first word after the direction starts is an ALIGN, and
       ``fab_tx_ready`` is low for every earlier cycle.
     - bench run ``tx_restart``
   * - 22
     - Trace words carried no source or idle marking, so two interleaved streams
       could not be told apart, a continuation word equal to the idle code was
       dropped, and a far-end trigger record could start our window.
     - serious
     - Every trace word has kind and source bits, records start at a word
       boundary, and only a local trigger record starts the window.
     - bench runs ``echo`` and ``overflow``
   * - 23
     - With free bytes per ALIGN interval not a multiple of sixteen, a trace word
       was part-sent at ALIGN, then misframed or lost.
     - serious
     - ``rx_trace`` discards a part-received word at ALIGN, and ``tx_trace`` sends
       an interrupted word again from byte 0.
     - bench run ``align_cut``, three slots with one free byte each
   * - 24
     - With the local FIFO full, the trigger record had nowhere to go, or waited
       in a part-filled word, so the window never started.
     - serious
     - The trigger is latched until its record is written, the record has a
       reserved FIFO entry and priority over samples, and it is one whole word.
     - bench run ``trigger``
   * - 25
     - A core reset during an accepted APB access cleared the units that would
       have answered, and the bridge waited for ever.
     - serious
     - The bridge's core half ends an outstanding access with an error when the
       core reset asserts and ignores a late completion.
     - bench run ``apb_reset``, reset at each core cycle of a ring word read and
       of both table reads
   * - 26
     - One side of an elastic buffer could leave reset and use the other side's
       pointer before that pointer had cleared and crossed, so the buffer looked
       overfull and delivered old storage.
     - serious
     - A four-state handshake in which each side reports its cleared pointer,
       and neither side uses the other's pointer before seeing that report.
     - bench run ``resets``, with reset widths and phases varied
   * - 27
     - ``link_gbps`` counted the far end's own SKIP overhead as a bubble of
       ours, so a correct design scored 127.96 and no design could reach 128.
     - moderate
     - The figure counts only cycles that the datapath loses of its own (the
       specification's Throughput section). The clean design reads 128.000.
     - bench run ``workload``, faults ``rx_bubble`` and ``tx_bubble``
   * - 28
     - Consecutive chain flops on different clock gates made the clock tree
       stage add 11,358 hold buffers, and left hold at +4.8 ps at FF on a scan
       input.
     - moderate
     - Chains are stitched in clock-tree order, each gate's flops together.
     - runs route-05 and signoff-04, floorplan and scan check, scan shift
       simulation
   * - 29
     - Synthesis merged the four lanes' equal ``lane_ctrl`` flops, so lane 3's
       flop drove ``lane_tx0_ctrl`` to ``lane_tx2_ctrl`` across the west edge.
       It was the worst setup path, and the PHY saw lane-to-lane skew from one
       flop's wiring.
     - moderate
     - A keep on ``lane_tx``'s registers, and the output registers are placed
       by their own pins.
     - ``scripts/check_lane_outputs.tcl``, lane output spread in the clock
       report of route-05
   * - 30
     - When ECO repair changed anything, the ECO stage routed every signal net
       again (53 minutes), because routing the touched nets alone stopped with
       DRT-1231.
     - minor
     - See run record eco-02.
     - run eco-02
   * - 31
     - The abstract's obstructions covered 1,620 of the 1,623 signal pins,
       leaving 12 to 84 nm of each pin free, so a chip router could hardly
       reach them.
     - moderate
     - The obstructions are cut back around every pin.
     - trial route of the abstract in run views-01
   * - 32
     - The constraints source the sign-off tool's helper for port budgets
       counted from the mean clock arrival, which the integrator does not have.
     - moderate
     - ``make views`` writes a standalone SDC for each mode with every budget as
       a number.
     - SDC check in run views-01
   * - 33
     - The Gray pointer and clock reports covered only the worst bus and domain
       at one corner, and none of the project's own checks had been seen to
       fail.
     - minor
     - Reports per bus and per domain at SS and FF in both modes, and a planted
       fault for each own check.
     - ``[[fault]]`` entries of the sign-off configuration
   * - 34
     - In route-05 the ``core_clk`` skew was 100.6 ps at SS against the
       specification's 80 ps. The global router's overflow iterations moved one
       tree net, ``clknet_5_23_0_core_clk_regs``, off its layer range onto M3
       and round the channel between the ring banks, so two leaf buffers were
       58 ps late. The clock tree itself gave 47.9 ps by the placement
       estimate.
     - serious
     - Resistance-aware global routing in the global route and ECO stages;
       the ECO stage also repairs with propagated clocks.
     - global route trials and the clock report of run route-06
