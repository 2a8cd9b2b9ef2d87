Whole sign-off run 19, commit ffd38a8, release 1.5
==================================================

Run signoff-19 is the release run of release 1.5, the 0.9 ns speed grade. It was made from a fresh checkout of commit ffd38a8 beside the locked limits with an empty build folder, with ``make signoff SIGNOFF_FLAGS="--release -j 8"`` and no other sign-off on the machine. The target built the grade from synthesis to GDS, ran the own checks and the hand-off views, removed the flow's stage copies, ran the sign-off command on ``signoff/slice_encoder_0p9.toml`` and checked that the delivered GDS is the one that the run judged. It took 2,548 s (20:45:05 to 21:27:33 UTC).

.. code-block:: text

   SIGNOFF PASS slice_encoder_0p9: 31 passed; not applicable: frozen, antenna, levels
   PASS  mutants      2 of 2 items passed, 1028 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 138 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=48449 die_area_um2=27287 core_area_um2=25873 cell_area_um2=7923.4 wire_length_um=3.5585e+05
            power_mw=54.228 period_ns=0.9 setup_slack_ns=0.054467 hold_slack_ns=0.009092 timed_endpoints=86841
   PASS LEF check: the abstract is release 1.3's, 062b865e5544, and a copy with pix_valid changed fails
   edge timing: with clk_reg 300 ps late the hold checks fail, as they must
   project size at sign-off 1051 MB with the build and without the sign-off's own folder (limit 3072 MB)
   signed: def judged f214fdae... (build/slice_encoder/route/final.def); gds 4969e44e... delivered = judged; PASS
   checks.status: 0   size.status: 0   signoff.status: 0   signed.status: 0

The final DEF has the checksum of the layout that run signoff-18 recorded (``f214fdae...``), and the hand-off manifest names commit ffd38a8 with a clean work tree. Every own check passed: the floorplan and chain rules, the clock report at SS, TT and FF, the rate loop census (both runs over the 25 ps floor), the SLVT share, the spare check, the chain shift, BIST through the TAP, the four-state reset check, the equivalence of the routed netlist with the RTL, the mutant and rule proofs, the proofs of the clear of ``PEAK_FULLNESS`` and of bit 3, the directed clock edge test (and its failure on release 1.4's clock), the hold census, the hand-off with its read-backs, the LEF comparison and the edge timing.

Census before and after
-----------------------

.. table:: Endpoints under 25 ps at SS on global routes

   =======  ==============================  ==============================
   mode     census-1 (release 1.4 at 0.9)   census-2 (release 1.5)
   =======  ==============================  ==============================
   func     4, worst +21.3 ps               0, worst +40.6 ps
   capture  5, worst +17.9 ps               0, worst +40.6 ps
   =======  ==============================  ==============================

Changes by class
----------------

.. table:: Changes of release 1.5

   ==============  ===============================================================================
   class           change
   ==============  ===============================================================================
   RTL             release 1.4's register block merged; ``clk_reg`` from a clock gate enabled by
                   the divider's next state, ahead of the test mux (no change for timing)
   constraints     ``clk`` 0.9 ns, ``clk_reg`` 1.8 ns as a quarter-duty pulse, one-period bounds
                   900 ps and half-period budgets 450 ps
   flow            memory test paths timed in the functional repair; case analysis buffers held;
                   setup repaired to 30 ps; gate moves only for more than 3 ps, chain inputs
                   movable; data path gate aimed 10 ps early; the trim's crash on a destroyed
                   delay buffer
   checks          setup and rate loop census, clock edge test and its static timing, LEF
                   comparison, clock periods in the documents, a clean manifest for a release,
                   proof of mutant 22
   configuration   the grade's limits, port budgets, goals and macro power at 0.9 ns
   ==============  ===============================================================================

Timing
------

.. table:: Worst setup at SS and worst hold at FF by mode (ps)

   =======  ================  ================
   mode     flow              sign-off
   =======  ================  ================
   func     54.4 / 9.1        54.5 / 9.1
   capture  54.4 / 9.1        54.5 / 9.1
   shift    340.2 / 9.1       338.8 / 9.1
   bist     54.4 / 9.1        54.5 / 9.1
   =======  ================  ================

The flow's figures are its ECO stage on the sign-off's extractor, which added 50 hold buffers in func and changed nothing in the other modes. The worst setup path is the transform's row-two adders into ``coef_data``.

.. table:: Insertion and skew (make clock-report in this run, ps)

   =======  ======  ==============================  ==============================
   tree     corner  insertion                       skew
   =======  ======  ==============================  ==============================
   clk      SS      284.2 to 325.3 (mean 301.3)     41.1
   clk      TT      208.3 to 241.8 (mean 221.9)     33.5
   clk      FF      166.8 to 196.6 (mean 178.7)     29.8
   clk_reg  SS      314.5 to 322.9 (mean 321.5)     8.5
   clk_reg  TT      223.7 to 230.0 (mean 228.7)     6.3
   clk_reg  FF      171.6 to 176.7 (mean 175.6)     5.2
   =======  ======  ==============================  ==============================

Every RTL clock gate landed within its tolerance; the largest offset from its aim is +12.0 ps at SS and the latest register behind a gate +26.6 ps. The edge timing gives the hold of the dropped pair's transfer as +24.0 ps (SS) and +12.6 ps (FF), and of the ``PEAK_FULLNESS`` read +82.4 and +45.2 ps.

Figures
-------

.. table:: Figures of release 1.5

   ===========================  ==========================================
   figure                       value
   ===========================  ==========================================
   power at the workload        54.23 mW (macros 34.45 mW, leakage 1.51 mW)
   static drop at the workload  1.52% VSS, 1.08% VDD
   standard-cell area           7,923 um\ :sup:`2`
   utilization                  53.95% at the floorplan, 58.5% at sign-off
   SLVT share                   7.0% (3,589 of 51,047 logic cells)
   hold buffers                 1,670
   placed instances             51,904 with the 11 macros
   spare cells                  780 and 66 ties in 33 islands, unchanged
   scan chains                  12 of 861 to 862 flops, 2 lockups
   RTL coverage                 99.7% of lines, 99.7% of branches
   mutants                      28 of 30 and 18 of 20 (survivors 20, 22, 97,
                                102; 22 proved equivalent)
   ===========================  ==========================================

Failed or not checked
---------------------

No check failed. No timed gate-level simulation was run, since the simulator runs netlists without delays; the static timing of the two transfers stands in. The macros have typical views only, so their timing, power and the drop are estimates. The test-mode mux is not glitch free, and no bench case leaves test mode through the TAP (design review, case G27). The test-mode lag of the register tree is balanced on the mux's input arrivals, and the clock report does not print it (case G35). Two release runs before this one, of commits 0adf84d and 5ac1976, were stopped in the flow once the proof of mutant 22 and the design review's fixes were due; the log of this run also holds the last lines of the second, which ended in its own failed steps while this run started.
