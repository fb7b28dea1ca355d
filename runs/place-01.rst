place-01: first placement of the full RTL
=========================================

This run took the complete RTL, with ``DESKEW_DEPTH`` at its old default of 8,
through placement for the first time. The RTL was the working tree on top of
338bc71, shortly before f7cfcd9. Placement ran with 8 threads while three
syntheses ran beside it, so its run times are long.

Timing closed with margin at placement, with ideal clocks and the derates and
uncertainty in. The size did not. The synthesized netlist held 94,570 cells and
the placed design 90,215, against a plan of about 50,000 and a ceiling of
100,000 in the locked limits.

::

   synth_stat.txt    94570 1.98E+04 cells
   place: SS setup WNS 154.2 ps, TNS 0.0 ps; FF hold WNS -12.6 ps; 90215 cells, 12317.7 um2, utilization 52.5%

   slack_ps depth  startpoint                          endpoint
   154.2    14     u_rx_slot.rx_entry[127]$_DFF_P_/QN  u_rx_scatter.g_slice[43].select_r3[0]$_DFF_P_/D

The specification sets ``DESKEW_DEPTH`` after the first synthesis, within 4 to
16, to bring the placed design nearest 50,000 cells. We synthesized the same RTL
at 4 and at 16 as well. Each step of depth costs about 600 cells, so no value
comes near the plan, and the smallest one is nearest.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - 4
     - 8
     - 16
   * - Synthesized cells
     - 92,208
     - 94,570
     - 99,405

Decision: the flow passes ``DESKEW_DEPTH = 4`` (the RTL's default became 4 in
97f991b). The cell count stays well above the plan, since it comes from the
datapath widths and not from the deskew depth.

The outline was 162.00 um by 244.08 um of core, sized at 52% from the
synthesized area. Not checked in this run: the CI checks, which were first run
on a later database, and hold, which waits for the clock tree.
