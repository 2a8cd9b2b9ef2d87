Whole sign-off run 9, commit c521e7a, release 1.0
=================================================

Run signoff-8 at commit 5a69353 had passed, but two later commits changed files of the release: the proofs of the rate control's mutants took the unit's own default of 5 lanes, not the top's 3, and were corrected to take ``QP_CANDIDATES`` from the RTL package (both pass at 3 lanes, in 20 s and 6 s), and the floorplan document gained its hold budget. Neither touched the RTL, the constraints or the flow. The release run was therefore made again on commit c521e7a, as run signoff-8 was: a fresh checkout beside the locked limits with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"``. It took 2,114 s (35 minutes) and ended in ``SIGNOFF PASS``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        96 of 96 items passed, 505 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 45 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=50808 die_area_um2=28016 core_area_um2=26583 cell_area_um2=8297.8
            wire_length_um=3.6964e+05 power_mw=54.299 period_ns=1 setup_slack_ns=0.046676 hold_slack_ns=0.007801
            timed_endpoints=86777 exceptions=58 excepted_endpoints=3404 max_delays_ns=9
   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels

The layout's DEF had the checksum of runs signoff-7 and signoff-8 (``663fa75a...``), every sign-off figure and every own check's result equalled theirs, and each hand-off view but the GDS had the checksum listed in ``runs/signoff-8.rst``. The GDS differs again only in the date fields that the merge writes. The manifest of this run names commit c521e7abba91 as clean. The own checks passed: floorplan and chains, the clock report at three corners, the SLVT share, the chain shift, BIST through the TAP (done within 5,308 cycles), the four-state reset check, the equivalence of the routed netlist (19 s), the five mutant proofs and the hold census. The read-back of the views gave no unmatched object and no unconstrained endpoint in any mode, model differences of -16.07, -11.43 and -8.62 ps at SS, TT and FF, and a passing LEF check that failed as it must without one strap.

What was not checked is as in run signoff-8: the GDS and chain order of the hand-off are not read back, the delivered constraints' reference pins are chosen at SS only, the DRC deck ran on 61 of 304 windows, and 4 compare points of the RTL check rest on random cycles.
