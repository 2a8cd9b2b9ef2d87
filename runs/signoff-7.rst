Whole sign-off run 7, commit 2c87672, recorded
==============================================

The run signed off the layout of commit 7b1a16e, the first with the 8 ps hold margin and the chains reordered by clock leaf (run record hold-1), on the outline frozen at commit 54ce85f. Commit 2c87672 changed only the hand-off views and the checks that ``make signoff`` runs, not the layout. The flow, the own checks and ``make handoff`` ran on the same build beforehand, and ``signoff run signoff/slice_encoder.toml --record -j 8`` took 1,436 s and wrote its figures to ``runs/signoff.csv``, since the new layout moved the cell area by 3.6%, beyond the record check's 2%.

.. code-block:: text

   PASS  slack        96 of 96 items passed, 728 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  rtl          7 of 7 items passed, 1008 s
           note: not a full proof: 4 of 32157 compare points rest on 20000 random cycles (u_transform.row_two_narrow[0][0][0][10], ...)
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 47 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slice_encoder: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Figures before and after the hold repair and the frozen outline

   ===============================  ====================  ====================
   figure                           signoff-6 (25a6f2a)   signoff-7 (2c87672)
   ===============================  ====================  ====================
   worst setup slack                +41.0 ps              +46.7 ps (capture and bist, SS)
   worst hold slack, FF             +13.2 ps              +7.8 ps in every mode
   worst hold slack, SS and TT                            +27.0 ps and +15.4 ps in every mode
   placed cells                     60,409                56,358
   standard-cell area               8,610 um2             8,298 um2
   wire length                      368,185 um            369,638 um
   power at the workload            54.5 mW               54.3 mW
   static drop, VSS and VDD         1.47% and 1.16%       1.47% and 1.18%
   die area (goal at most 28,020)   28,016 um2            28,016 um2
   planted faults caught            11 of 11              12 of 12
   ===============================  ====================  ====================

The die area goal, new in the limits, passed with the outline unchanged. The twelfth fault moves the die in the flow's settings, and the floorplan check caught it.

The own checks on the same layout passed: floorplan and chains (the die, 53.00% on the frozen core, 12 chains of 861 to 862 flops traced in the layout against the reordered chain file), the clock report (clk 277.2 to 302.0 ps and skew 24.8 ps at SS, clk_reg 375.1 to 381.2 ps), the SLVT share (2.0%), the chain shift, BIST through the TAP, the four-state reset check, the equivalence of the routed netlist (EQUIVALENT, 29 s) and the mutant proofs. The hand-off views were built and read back (``make handoff``, 660 s): LEF check passed and failed as it must without one strap, the delivered SDCs had no unmatched object and no unconstrained endpoint, and the models' worst differences against flat timing were -16.1 ps (SS), -11.4 ps (TT) and -8.6 ps (FF). The first hand-off run stopped at its manifest, whose listing changed folder within the recipe; the listing now runs in a subshell.

The run was not under the release bars, because the record and the release bars cannot be combined; the clean run under the release bars follows as run signoff-8.
