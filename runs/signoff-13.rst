Whole sign-off run 13, commit 05aaa7a, release 1.2
==================================================

Run signoff-13 is the release run of release 1.2. It was made as for the earlier releases: a fresh checkout of commit 05aaa7a beside the locked limits with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` with no other run on the machine. The target built release 1.2 to GDS, ran the own checks and the hand-off, ran the sign-off command and compared the delivered GDS with the one that the run judged. Every step passed and the target exited 0. It took 4,541 s (76 minutes), from 19:52:58 to 21:08:39 UTC.

.. code-block:: text

   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 78 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=46926 die_area_um2=27287 core_area_um2=25873 cell_area_um2=7674.7
            wire_length_um=3.455e+05 power_mw=48.819 period_ns=1 setup_slack_ns=0.043229 hold_slack_ns=0.005457
   signed: gds delivered d35dce4b5b866fcb444d348713ff79067c05d2b6d2b444aecc7437f16326a2fd
   signed: gds judged    d35dce4b5b866fcb444d348713ff79067c05d2b6d2b444aecc7437f16326a2fd (build/slice_encoder/route/final.gds)
   signed: PASS
   build/slice_encoder/reports/checks.status: 0
   build/slice_encoder/reports/signoff.status: 0
   build/slice_encoder/reports/signed.status: 0

Commit 05aaa7a differs from the commit of run signoff-12 (87215ca) in the hand-off and in documents only: the reference pins of the delivered constraints are picked with the mended clock gate arc, and the project's constraints are read back in openroad, as sign-off times them (run signoff-12 had refused shift mode at FF). The final DEF again had the checksum ``f2b31905...`` of runs signoff-11 and signoff-12, so the layout is the same, and every sign-off figure above equals theirs. The own equivalence proof of the routed netlist passed in 35 s.

.. code-block:: text

   readback shift FF delivered unmatched 0 unconstrained 0 setup 610.17 hold 8.05
   readback shift FF project unmatched 0 unconstrained 0 setup 610.17 hold 8.05
   readback capture TT delivered unmatched 0 unconstrained 0 setup 202.32 hold 12.23
   readback capture TT project unmatched 0 unconstrained 0 setup 202.32 hold 12.23
   read-back with one delivered setup slack 1 ps off the project's: refused

All 24 read-backs of the delivered constraints (four modes at SS, TT and FF) gave the project's worst slacks exactly. The timing models read at most 14.8 ps (SS), 10.8 ps (TT) and 8.1 ps (FF) worse than flat timing at a port and never better. ``MANIFEST.txt`` lists 20 views of commit 05aaa7a (clean), and the delivered GDS is the one that the sign-off's DRC and LVS judged.

Before and after
----------------

Release 1.1's figures come from run signoff-10 and its breakdown from run power-1. Release 1.2's come from this run, its hold census and clock report. Power and area by class come from ``make power-breakdown`` on the sign-off run of signoff-12, which had the same layout and the same ``power_mw`` and ``cell_area_um2``; the breakdown was not run again on this run.

.. table:: Power at the workload by class (mW)

   ==================================  ===========  ===========
   class                               release 1.1  release 1.2
   ==================================  ===========  ===========
   macros, as the limits count them    31.00        31.01
   register clock pins (estimate)      13.74        9.80
   combinational logic                 3.12         2.94
   clock tree buffers                  2.48         1.66
   registers, internal and data        1.49         1.66
   other repair cells                  1.31         0.89
   clock wires                         0.91         0.69
   hold buffers                        0.23         0.15
   clock gates                         0.01         0.03
   logic and clock                     23.30        17.81
   total (``power_mw``)                54.30        48.82
   ==================================  ===========  ===========

.. table:: Standard-cell area by class (um\ :sup:`2`)

   ==================================  ===========  ===========
   class                               release 1.1  release 1.2
   ==================================  ===========  ===========
   registers                           3,794.6      3,794.7
   combinational logic                 3,826.6      3,443.7
   hold buffers                        310.3        117.5
   other repair cells                  264.8        213.9
   clock tree buffers                  98.6         94.6
   clock gates                         3.4          8.7
   ties                                1.4          1.7
   total (``cell_area_um2``)           8,299.8      7,674.7
   ==================================  ===========  ===========

.. table:: Layout figures

   =========================================  ===================  ===================
   figure                                     release 1.1          release 1.2
   =========================================  ===================  ===================
   placed instances (with the 11 macros)      56,390               49,645
   hold buffers                               3,558                1,470
   setup repair buffers (rebuffer)            2,396                1,649
   clock gates (RTL, and macro gates)         2 and 11             21 and 11
   ``clk`` insertion SS / TT / FF (ps)        277-302 / 200-223 /  288-329 / 210-241 /
                                              156-179              166-193
   ``clk`` skew SS / TT / FF (ps)             24.8 / 23.1 / 22.7   41.2 / 31.3 / 27.2
   ``clk_reg`` insertion SS / TT / FF (ps)    375-381 / 265-270 /  374-379 / 264-268 /
                                              201-205              201-204
   die area (um\ :sup:`2`)                    28,016               27,287
   utilization at the floorplan               53.00%               52.98%
   drop VSS / VDD at the workload             1.47% / 1.18%        1.38% / 0.99%
   SLVT share                                 2.0%                 1.3%
   =========================================  ===================  ===================

.. table:: Worst sign-off slacks by mode (ps)

   =======  ===========  ===========  ===========  ===========
   mode     setup 1.1    setup 1.2    hold 1.1     hold 1.2
   =======  ===========  ===========  ===========  ===========
   func     +56.5        +43.2        +7.8         +7.3
   shift    +308.6       +315.0       +7.8         +5.5
   capture  +46.7        +43.2        +7.8         +5.5
   bist     +46.7        +43.2        +7.8         +7.3
   =======  ===========  ===========  ===========  ===========

Setup is worst at SS and hold at FF in every mode. The worst hold, +5.5 ps in shift and capture, runs from ``u_reg_block.cfg_flat_thresh[7]`` on the register clock into ``u_pixel_input.pend_flat_thresh[7]`` behind the pending configuration's gate, where the flow's own extraction reads 8.1 ps. The worst setup, +43.2 ps, runs inside the sizer. The drop is 1.38% (9.6 mV) at 48.8 mW.

The own checks of this run passed: the floorplan, pin order and chain rules (52.98%, 280 pins in release 1.1's order, 12 chains of 861 to 862 flops with 2 lockups), the clock report at three corners (``clk`` 287.8 to 329.0 ps at SS with 41.2 ps of skew, ``clk_reg`` 373.6 to 379.0 ps), the SLVT share (1.3%), no cell that drives nothing, the chain shift with its order, BIST through the TAP, the four-state reset check, the equivalence of the routed netlist with the RTL, the mutant proofs (including the front half of mutant 20 and its failing variant), the rule proofs, the proof of the clear of ``PEAK_FULLNESS`` and the hold census (1,470 hold buffers, bar 1,800).

What failed or went unchecked
-----------------------------

Nothing failed. Mutants 20, 97 and 102 survive the sign-off's default draw (29 of 30 and 18 of 20 caught, bars 26 and 14); 97 and 102 are proved equivalent at their unit, and mutant 20's proof is decided for the front of the data path only. The clock gate check added after this commit (``make gate-activity``) catches mutant 20, and the rule ``STORE_BUSY`` was proved after it too; neither is part of this commit's ``make signoff``. The sign-off's RTL check rests 4 of 32,158 compare points on 20,000 random cycles (``u_transform.row_two_narrow`` bit 10). The faults check notes that the project is over 3 GB, so its copies lack 90 built files over 1 MB; all 13 faults were caught. No check compares each clock gate's routed offset with its aim, and the hold trace was not run on this layout. The SRAM views are typical only, so their timing, power and the drop are estimates.
