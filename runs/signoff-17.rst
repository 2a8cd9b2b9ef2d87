Whole sign-off run 17, commit e3817a7, release 1.4
==================================================

Run signoff-17 is the release run of release 1.4. It was made from a fresh checkout of commit e3817a7 beside the locked limits with an empty build folder, with ``make signoff SIGNOFF_FLAGS="--release -j 8"`` and no other sign-off on the machine. The target built release 1.3 to GDS, applied the ECO of release 1.4 to its final database, ran the own checks and the hand-off of both layouts, removed the flow's stage copies, ran the sign-off command on both configurations and compared each delivered GDS with the one that its run judged. Every step passed and the target exited 0. It took 4,901 s (82 minutes), from 11:59:17 to 13:20:58 UTC. A CI rehearsal of the same commit (``.ci/run`` with an empty home) ran beside it from 12:11 to 12:27 and passed.

.. code-block:: text

   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 170 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS slice_encoder_pairs_dropped: 32 passed; not applicable: antenna, levels
   PASS  frozen       16 of 16 items passed, 140 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=46993 die_area_um2=27287 cell_area_um2=7803 wire_length_um=3.4571e+05 power_mw=48.862
            setup_slack_ns=0.059018 hold_slack_ns=0.008589 timed_endpoints=86837
   project size at sign-off 1573 MB with the build and without the sign-off's own folder (limit 3072 MB)
   signed: gds delivered b45e6bf1... = gds judged (build/pairs_dropped/route/final.gds); def 6d797473...; PASS
   signed: gds delivered 30752009... = gds judged (build/slice_encoder/route/final.gds); def 420406fc...; PASS
   build/slice_encoder/reports/checks.status: 0     size.status: 0   signoff.status: 0   signed.status: 0
   build/pairs_dropped/reports/checks.status: 0     signoff.status: 0   signed.status: 0

Release 1.3's final DEF had its release checksum ``420406fc...`` (run signoff-15), and the ECO's final DEF the checksum ``6d797473...`` of the whole run of the ECO's configuration that wrote its record rows (commit 6137ef3, in the working build). The hand-off of release 1.4 (GDS, netlist, SPEF, Liberty at SS, TT and FF, SDC by mode, chain order and the spare cell list of the spares that remain) comes from this run, with its read-back and manifest; its LEF abstract equals release 1.3's byte for byte (``make pairs-dropped-lef-check``, run on this run's build after it ended).

The release run before this one (signoff-16, commit 2326dec) passed release 1.3's configuration and failed the ECO's; its report was lost with the machine. The ECO's configuration then had no rows in the sign-off record, and a whole run with ``--record`` wrote them (commit e3817a7). That the missing rows were the cause of signoff-16's failure is likely, not shown.

Frozen check and layers
-----------------------

Against release 1.3's final DEF: cells added 0, removed 0, resized 0, moved 0; nets routed again 32 (the 31 nets of the plan and one neighbour, ``u_reg_block._0032_``); ports, pins, pin order, outline, placement and base layers unchanged; V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9 unchanged. Changed: M1, V1, M2, V2, M3, V3 and M4. M8, M9 and the power grid are untouched.

Spare cells used
----------------

15 of the 20 spare cells of island ``i29`` (centre 115.3, 134.3 um): SDFHx1 x2, AND2x2 x3, OR2x2 x2, NOR2x1 x2, NAND2x1, INVx1, AO22x1, AOI21x1, OAI21x1, XOR2x1. The island keeps NAND2x1, INVx1, BUFx2 x2 and XNOR2x1; 765 spare cells remain in 33 islands (``make pairs-dropped-spares``: PASS, 15 used at their places, the rest unchanged).

Timing before and after
-----------------------

.. table:: Worst setup at SS and worst hold at FF by mode (ps)

   =======  ===============  ===============  ===============  ===============
   mode     flow, 1.3        flow, 1.4        sign-off, 1.3    sign-off, 1.4
   =======  ===============  ===============  ===============  ===============
   func     50.1 / 9.1       50.1 / 9.1       59.0 / 8.6       59.0 / 8.6
   capture  50.1 / 9.1       50.1 / 9.1       59.0 / 9.0       59.0 / 9.0
   shift    301.5 / 9.1      278.4 / 9.1      301.0 / 9.0      277.9 / 9.0
   bist     50.1 / 9.1       50.1 / 9.1       59.0 / 8.6       59.0 / 8.6
   =======  ===============  ===============  ===============  ===============

The flow's figures are its ECO stage as a report on the sign-off's extractor (every mode meets the margins of 25 ps and 9 ps, so no cell would be added); the sign-off's are this run's. The only move is shift setup, through the new scan path into chain 5 (277.9 ps of a 10 ns shift clock).

.. table:: Insertion and skew of clk_reg (make clock-report in this run, ps)

   ======  ============================  ============================
   corner  release 1.3 (333 sinks)       release 1.4 (335 sinks)
   ======  ============================  ============================
   SS      394.6 to 401.8, skew 7.2      394.8 to 401.8, skew 7.0
   TT      278.5 to 284.1, skew 5.6      278.6 to 284.1, skew 5.4
   FF      211.3 to 216.0, skew 4.7      211.4 to 216.0, skew 4.6
   ======  ============================  ============================

No ``clk_reg`` sink passes 410 ps at SS; the latest is ``u_reg_block.table_wdata[0]`` at 401.8 ps on ``clknet_leaf_4__0002_`` in both releases.

Misses and what was not checked
-------------------------------

- No timed gate-level simulation confirms the later of the two counting edges of a dropped pair that the bench accepts.
- The goal of 32 nets routed again is one run's figure, with one neighbour that the router moved and no layer range holds.
- The read-decode equivalence fault is not planted: the own proof of that netlist ended undecided after 677 s.
- The LEF comparison is not part of ``make signoff``; it was run on this run's build after the run.
