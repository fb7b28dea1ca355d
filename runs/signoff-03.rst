signoff-03: whole sign-off on route-04 with the throughput figure redefined
===========================================================================

The workload's ``link_gbps`` used to count every core cycle without a deskew
pop as lost, so the far end's own SKIP overhead read as a bubble of ours and a
correct design scored 127.96. It now counts only cycles that the datapath loses
of its own (the specification's Throughput section), and the clean design reads
128.000. Two planted bubbles check that it can fail: ``rx_bubble`` keeps the
deskew from popping once every thousand cycles and ``tx_bubble`` makes the
transmit schedule send IDLE and stall once every thousand cycles. Each is a
``[[fault]]`` entry run through ``tests/link/run.sh``, because the faults check
refuses ``fails = "goals"`` (``fails = 'goals' is not a check that can catch a
fault``).

The whole ``signoff run signoff/ravine_tmx.toml -j 4`` ran on route-04's final
database at commit a9b6c66, with ``signoff/pending`` empty, and took 70 minutes
on a machine shared with other runs. The design and the RTL are those of
route-04. The verdict:

::

   PASS  slack        36 of 36 items passed, 1064 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 1156 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_link_gbps=128 bench_payload_gbps=127.93 ... die_area_um2=39191
     setup_slack_ns=0.059462 hold_slack_ns=0.004762 power_mw=78.198
   SIGNOFF PASS ravine_tmx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check's own logs (``faults/*/command.log``):

::

   rx_bubble: receive 16495 words (16494 slot, 8016 lost), transmit 16500 words (16491 slot, 0 lost)
              LINK FAIL: link_gbps 65.815 is below 128
   tx_bubble: receive 16495 words (16494 slot, 0 lost), transmit 16483 words (16474 slot, 17 lost)
              LINK FAIL: link_gbps 127.868 is below 128
   clean:     LINK PASS: link_gbps 128.000

The receive bubble breaks alignment within a few thousand cycles (the deskew
FIFOs overflow), so the figure falls far below 128. The transmit one loses
exactly one cycle in a thousand.

Note that the working tree gained the ``lane_tx`` keep attribute of the next
commit while the faults check was running, so the two planted copies, taken at
20:31, may hold it. It changes no function (the equivalence check of that
change passed), and the checks that read the RTL for the verdict itself (rtl,
gatesim, mutants, bench) had finished before.
