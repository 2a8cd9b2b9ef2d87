ECO peak_clear and its recorded sign-off, run peak-clear-1
==========================================================

Release 1.1 clears ``PEAK_FULLNESS`` on a write. The change was made as an ECO on the final database of release 1.0: ``eco/peak_clear/rtl.patch`` for the RTL, ``eco/peak_clear/eco.tcl`` for the layout. The script creates a decode of six cells beside the register block's state and address flops and an AND2 in front of the D pin of each of the 15 ``peak_fullness`` flops, legalizes only those cells, and routes the touched nets again. It takes 3 s on 8 threads and is repeatable: two runs gave databases with one checksum. The sign-off configuration of release 1.1 (``signoff/slice_encoder_peak_clear.toml``) was then run once with ``--record`` on the working tree after commit 089781e, with the bench patch not yet committed and before the proof of the clear and the interface document's port rule were added.

.. code-block:: text

   cells added 21, start cells moved 0; nets routed again 51
   the rule check report is empty: no violation
   PASS  frozen       12 of 12 items passed, 162 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 731 s
   PASS  faults       2 of 2 items passed, 394 s
   figures: cells_added=21 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51
   SIGNOFF PASS slice_encoder_peak_clear: 31 passed; not applicable: antenna, levels, record

The frozen check found no change to the ports, pin shapes, pin order, outline, clock tree or placement of release 1.0, nor to any wire or via on M7 to M9. A first trial that capped the router at M6 to keep M7 out of reach routed every net that had a wire on M7 again (1,644 nets) and failed the frozen check on M7 and V6, so the ECO keeps release 1.0's top layer.

Timing before and after
-----------------------

``make peak-clear-timing`` times the final databases of release 1.0 and of the ECO in every mode on extracted wires, with the BIST result exceptions applied again after each read of the constraints (``flow/sdc_exceptions.tcl``, run exceptions-1). The worst slacks of the block did not move by more than 0.2 ps. The new paths from the decoded flops into ``peak_fullness`` have at least 563 ps of setup at SS and 51 ps of hold at FF, and the AND2 took 22 to 25 ps from the update path of ``peak_fullness`` at SS, which keeps 312 ps of setup.

.. table:: Worst slacks on extracted wires, flow timing (ps)

   =======  =================  =================  ==================  ==================
   mode     setup SS, before   setup SS, after    hold FF, before     hold FF, after
   =======  =================  =================  ==================  ==================
   func     45.9               45.9               8.2                 8.2
   capture  29.3               29.3               8.2                 8.2
   shift    293.2              293.2              8.2                 8.2
   bist     29.4               29.4               8.2                 8.2
   =======  =================  =================  ==================  ==================

Sign-off read +46.7 ps of setup (capture and bist at SS) and +7.8 ps of hold (FF, every mode) on release 1.1, as on release 1.0. Setup in func at SS is +56.5 ps. The drop is 1.47% on VSS and 1.18% on VDD at 54.3 mW, the mutants 30 of 30 and 18 of 20 of the default draw (the survivors 97 and 102 of release 1.0 again), and coverage 99.7% of lines and branches.

The own checks on the ECO layout passed: floorplan and chain rules, the clock report (equal to release 1.0's at every corner), the SLVT share (1,138 of 56,379 cells), the chain shift with release 1.1's chain order file, BIST through the TAP, the four-state reset check of the synthesized and ECO netlists, and the equivalence of the ECO netlist with the patched RTL (23 s).

Not checked in this run: the bench patch changed under the run (the copy of the sources was refreshed while it ran, and the bench passed 16 of 16 on the newer copy), and the release bars were not applied, so its figures were taken into ``runs/signoff.csv`` and the release run that followed (signoff-10) is the one that counts.
