Whole sign-off run 12, commit 87215ca, release 1.2
==================================================

Release 1.2 has release 1.1's function in a new full build that recovers power and area. The release run was made as for the earlier releases: a fresh checkout of commit 87215ca beside the locked limits with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"``. The target built release 1.2 to GDS, ran the own checks and the hand-off, ran the sign-off command and compared the delivered GDS with the one that the run judged. The sign-off command passed, but two own steps failed, so the target exited 2 and release 1.2 is not complete. It took 6,822 s (114 minutes).

.. code-block:: text

   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 106 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=46926 die_area_um2=27287 core_area_um2=25873 cell_area_um2=7674.7
            wire_length_um=3.455e+05 power_mw=48.819 period_ns=1 setup_slack_ns=0.043229 hold_slack_ns=0.005457
   build/slice_encoder/reports/checks.status: 2
   build/slice_encoder/reports/signoff.status: 0
   build/slice_encoder/reports/signed.status: 2

The final DEF had the checksum of the recorded run signoff-11 (``f2b31905...``) and the routed netlist ``11afa760...``, so the build repeats exactly at 8 threads.

The hand-off stopped at its constraints read-back. In shift mode at FF the delivered SDC, whose port budgets count from the register nearest the mean clock arrival at FF, gives the input path from ``pix_valid`` to ``u_pixel_input.port_valid`` 5.96 ps of hold, where the project's constraints give 8.05 ps. The read-back refuses any slack that differs from the project's, so ``MANIFEST.txt`` was not written and ``make handoff-signed`` failed on it. Both figures are above 0, and every other mode and corner matched. The GDS, LEF, netlist, SPEF and Liberty views were built and their own read-backs passed before that step.

Before and after
----------------

Release 1.1's figures come from run signoff-10 and its breakdown from run power-1. Release 1.2's come from this run, its hold census, clock report and ``make power-breakdown`` on its sign-off run, which equal those of the recorded run signoff-11.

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

Setup is worst at SS and hold at FF in every mode. The worst hold of release 1.2, +5.5 ps in shift and capture, runs from ``u_reg_block.cfg_flat_thresh[7]`` on the register clock into ``u_pixel_input.pend_flat_thresh[7]`` behind the pending configuration's gate, where the flow's own extraction read 8.1 ps. The worst setup, +43.2 ps, runs inside the sizer (``s1_length`` to ``s2_second``).

The own checks of this run: the floorplan, pin order and chain rules (52.98%, 280 pins in release 1.1's order, 12 chains of 861 to 862 flops with 2 lockups), the clock report above at three corners, the SLVT share (1.3%), no cell that drives nothing, the chain shift with its order, BIST through the TAP, the four-state reset check, the proofs of the surviving mutants (including the front half of mutant 20 and its failing variant), the rule proofs, the proof of the clear of ``PEAK_FULLNESS``, and the hold census (1,470 hold buffers, bar 1,800) passed. The hand-off views were built and read back: no unmatched object and no unconstrained endpoint in any mode at any corner, a LEF with 280 signal pins on their edges, and the GDS read back against the DEF.

The own equivalence proof of the routed netlist (``make equivalence``) ended inconclusive in this run, after 743 s, with no relation found between the registers, so the own checks' status is 2. It ran while an equivalence check of the CI rehearsal ran on the same machine. The same netlist (same checksum, ``11afa760...``) was proved equivalent in 51 s and 47 s in the working tree before and during this run, and again in 51 s in the release checkout right after this run. The sign-off's own ``equiv`` and ``rtl`` checks of this run passed. Why the proof gives up is not known; the run is listed as a miss of the own checks.

What failed or went unchecked
-----------------------------

The hand-off and the own equivalence proof failed in this run as described above. Mutant 20 (the data path gate's test enable inverted) survives the default draw with 97 and 102, and its proof is decided for the front of the data path only (mutant proofs, section Data path gate). The sign-off's RTL check rests 4 of 32,158 compare points on random cycles. The DRC deck ran on a share of the die's windows that the run names. The register census was not run again after the block stages moved behind the data path gate, no check compares each clock gate's routed offset with its aim, and the hold trace was not run on this layout. The SRAM views are typical only.
