Whole sign-off run 10, commit dc97009, releases 1.0 and 1.1
===========================================================

Release 1.1 adds the clear of ``PEAK_FULLNESS`` to release 1.0 as an ECO on its final database. The release run was made as for release 1.0: a fresh checkout of commit dc97009 beside the locked limits with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"``. The target built release 1.0 to GDS, ran its own checks and hand-off, applied the patches to a copy of the sources, synthesized the patched RTL, ran the ECO and the flow's final report and GDS on its database, ran the own checks, the ECO's timing, the proof of the clear and the hand-off of release 1.1, and then both sign-off configurations, followed by the comparison of each delivered GDS with the one that its run judged. It took 5,384 s (90 minutes) and every step passed.

.. code-block:: text

   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels
   PASS  frozen       12 of 12 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  bench        16 of 16 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  rtl          7 of 7 items passed, 1161 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 264 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=51012 die_area_um2=28016 core_area_um2=26583 cell_area_um2=8299.8
            wire_length_um=3.697e+05 power_mw=54.296 period_ns=1 setup_slack_ns=0.046653 hold_slack_ns=0.007801
   SIGNOFF PASS slice_encoder_peak_clear: 32 passed; not applicable: antenna, levels
   build/slice_encoder/reports/checks.status: 0
   build/peak_clear/reports/checks.status: 0
   build/peak_clear/reports/signed.status: 0

The final DEF of release 1.0 had the checksum of runs signoff-7 to signoff-9 (``663fa75a...``), and that of release 1.1 the checksum of run peak-clear-1 (``c552af5a...``). The ECO added 21 cells and routed 51 nets again, and the frozen check found no change to the ports, pin shapes, pin order, outline, clock tree, placement or any wire on M7 to M9 of release 1.0.

.. table:: Worst sign-off slacks of release 1.1 by mode (ps), equal to release 1.0's

   =======  ==========  =========
   mode     setup (SS)  hold (FF)
   =======  ==========  =========
   func     +56.5       +7.8
   shift    +308.6      +7.8
   capture  +46.7       +7.8
   bist     +46.7       +7.8
   =======  ==========  =========

Sign-off's worst setup of release 1.1 reads 0.02 ps below release 1.0's (+46.65 against +46.68 ps) on the same capture path. The drop is 1.47% on VSS and 1.18% on VDD at 54.3 mW for both releases. On release 1.1 the mutants of the default draw were caught 30 of 30 and 18 of 20, with survivors 97 and 102 as on release 1.0, and coverage was 99.7% of lines and branches of the patched RTL.

The own checks passed on both layouts: floorplan and chains, the clock report at three corners (equal for both), the SLVT share, the chain shift, BIST through the TAP (done within 5,308 cycles), the four-state reset check, the equivalence of each routed netlist with its RTL (23 s for release 1.1), the mutant proofs and hold census of release 1.0, and the ECO's timing before and after and the proof of the clear on release 1.1, which refuted the variant in which an update wins. Each hand-off read back its GDS against the DEF, its chain order by a shift of the delivered netlist, its constraints at each corner and its models against flat timing (worst -16.08, -11.43 and -8.61 ps for release 1.1), and each delivered GDS had the checksum of the GDS that its sign-off run judged.

.. code-block:: text

   slice_encoder hand-off views
   commit dc97009e936d9cf64033c29706bd7da309291def (dc97009e936d, clean)
   layout c552af5acc3483b780766c5479133a0ba2669f4e580e45cb83b045177a0fbfed final.def

   slice_encoder.gds               77707056  64211547bf93d116fe7f5c78b893530cb63c5a7be63c0e1352b2fdfd92987a67
   slice_encoder.lef                  47721  882f54d3aba04b59d52de8dda9b670de78d62078f794abc6d260af861532fe05
   slice_encoder.v                 10011785  ef9d02c44521bd79438f86d1ae5234010de0d7d055fce0dc5fdbe793fc524a55
   slice_encoder.spef              66917811  6504874a7b1410554bfe8b7d6510a0d8727f25764d443891f6845b7616fd5157
   scan_chains.txt                   695836  835f2dfbb33b326768c00b8a1b2a81f3e191006a6c2684459d8b9350413de5fb

The LEF and the chain order file of release 1.1 have the checksums of release 1.0's. What was not checked: the proofs of mutants 97 and 102 ran on release 1.0's rate control only, the DRC deck ran on 61 of 304 windows, 4 compare points of the RTL check rest on random cycles in both releases, and neither ECO's clean-layout gate met a real routing violation.
