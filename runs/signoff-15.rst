Whole sign-off run 15, commit 4b3439a, release 1.3
==================================================

Run signoff-15 is the release run of release 1.3. It was made as for the earlier releases: a fresh checkout of commit 4b3439a beside the locked limits with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` with no other run on the machine. The target built release 1.3 to GDS, ran the own checks and the hand-off, removed the flow's stage copies, ran the sign-off command and compared the delivered GDS with the one that the run judged. Every step passed and the target exited 0. It took 4,781 s (80 minutes), from 01:07:49 to 02:27:30 UTC.

.. code-block:: text

   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 289 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=46926 die_area_um2=27287 core_area_um2=25873 cell_area_um2=7803
            wire_length_um=3.4546e+05 power_mw=48.86 period_ns=1 setup_slack_ns=0.059018 hold_slack_ns=0.008593
   project size at sign-off 1031 MB with the build and without the sign-off's own folder (limit 3072 MB)
   PASS spare cells: unchanged, 780 spare cells and 66 ties of 33 islands, 1782 pins on their tie nets
   PASS spares view: 846 rows against 846 listed spare cells and ties, 33 islands, 19 leaf nets
   signed: gds delivered f07e2992657845a2754c82d16238c1201bc1c9413ed1e6b953987291f71d9270
   signed: gds judged    f07e2992657845a2754c82d16238c1201bc1c9413ed1e6b953987291f71d9270 (build/slice_encoder/route/final.gds)
   signed: PASS
   build/slice_encoder/reports/checks.status: 0
   build/slice_encoder/reports/size.status: 0
   build/slice_encoder/reports/signoff.status: 0
   build/slice_encoder/reports/signed.status: 0

The final DEF had the checksum ``420406fc...`` of the recorded run signoff-14 (commit f698b39, whose flow files equal the release's), so the layout is the same and every sign-off figure above equals that run's. The project held 1,031 MB when the sign-off started (``reports/project_size.txt``), against 3.4 GB for release 1.2's build, so the faults check copied every built file. The own equivalence proof of the routed netlist passed in 29 s.

Spare cells
-----------

The floorplan placed 33 islands, 6 of them with the double mix over the transform, sizer and packer, and the final layout holds all 780 spare cells and 66 ties where the floorplan put them (``make spare-check``). Every point of the standard-cell area is within 19.3 um of an island, and a change of release 1.1's size with two registers finds its cells within 50 um of every point. The hand-off's spare cell list gives each island's nearest ungated ``clk`` leaf 0.1 to 37.9 um away, with an added skew of 0.2 to 8.8 ps.

.. table:: Spare cells by type

   ================  =====    ================  =====
   cell              count    cell              count
   ================  =====    ================  =====
   ``AND2x2``        117      ``AO22x1``        39
   ``OR2x2``         78       ``AOI21x1``       39
   ``NAND2x1``       78       ``OAI21x1``       39
   ``NOR2x1``        78       ``XOR2x1``        39
   ``INVx1``         78       ``XNOR2x1``       39
   ``BUFx2``         78       ``SDFHx1``        78
   ``TIELOx1``       33       ``TIEHIx1``       33
   ================  =====    ================  =====

Cause and fix
-------------

The first layout with spares (run spares-1, commit f20e495) reached 286.9 to 356.5 ps of ``clk`` insertion at SS, past the limit of 350 ps, and 2,035 hold buffers. Without the spares the same flow gave release 1.2's tree exactly, so the islands changed the tree only through the placement. The late branch was the data path gate's: its registers' mean was on its aim, but the trim had made the buffer behind the gate a BUFx8 at a fanout of 12 to delay the branch, and the far leaves of the line store's block stages and the block former came 44.1 ps after the branch's mean. The gates trimmed later in the same pass had moved the line store's branches by a further 25 ps. The trim now never weakens a buffer behind a gate and runs a second pass on the legalized layout (runs spares-2 and spares-3), which gave 287.1 to 323.7 ps and 1,597 hold buffers.

Run spares-3 passed every sign-off check but the goal ``hold_slack_ns`` (+6.3 ps). The ECO stage had judged hold on the router's own extraction, which reads about 10% more wire capacitance than the sign-off's. With the sign-off's extractor, the constraints read after the parasitics and TT judged as well, the sign-off read +7.6 ps where the ECO read +8.2 ps (run eco-2), so the ECO pads to 9 ps. Here the flow's and the sign-off's worst hold at FF lie 0.5 ps apart at most.

Before and after
----------------

Release 1.2's figures come from run signoff-13 and its breakdown from ``make power-breakdown`` on run signoff-12, which had the same layout. Release 1.3's come from this run, its hold census and clock report, and its breakdown from ``make power-breakdown`` on this run.

.. table:: Power at the workload by class (mW)

   ==================================  ===========  ===========
   class                               release 1.2  release 1.3
   ==================================  ===========  ===========
   macros, as the limits count them    31.01        31.00
   register clock pins (estimate)      9.80         9.80
   combinational logic                 2.94         2.95
   clock tree buffers                  1.66         1.68
   registers, internal and data        1.66         1.65
   other repair cells                  0.89         0.90
   clock wires                         0.69         0.71
   hold buffers                        0.15         0.15
   clock gates                         0.03         0.03
   spare cells and ties                none         0.001
   logic and clock                     17.81        17.86
   total (``power_mw``)                48.82        48.86
   ==================================  ===========  ===========

.. table:: Standard-cell area by class (um\ :sup:`2`)

   ==================================  ===========  ===========
   class                               release 1.2  release 1.3
   ==================================  ===========  ===========
   registers                           3,794.7      3,794.7
   combinational logic                 3,443.7      3,442.5
   hold buffers                        117.5        132.0
   other repair cells                  213.9        224.8
   clock tree buffers                  94.6         99.4
   clock gates                         8.7          8.7
   spare cells and ties                none         99.0
   ties                                1.7          1.7
   total (``cell_area_um2``)           7,674.7      7,803.0
   ==================================  ===========  ===========

The spare cells and ties add 99.0 um\ :sup:`2` and 1 uW of leakage. The rest of the 0.04 mW and 29 um\ :sup:`2` over release 1.2 is the clock tree and the repair that the new placement took.

.. table:: Layout figures

   =========================================  ===================  ===================
   figure                                     release 1.2          release 1.3
   =========================================  ===================  ===================
   placed instances (with the 11 macros)      49,645               50,864
   spare cells and ties                       none                 780 and 66
   hold buffers                               1,470                1,666
   setup repair buffers (rebuffer)            1,649                1,722
   clock tree buffers                         402                  433
   ``clk`` insertion SS / TT / FF (ps)        288-329 / 210-241 /  287-324 / 206-239 /
                                              166-193              160-192
   ``clk`` skew SS / TT / FF (ps)             41.2 / 31.3 / 27.2   36.6 / 32.6 / 32.0
   ``clk_reg`` insertion SS / TT / FF (ps)    374-379 / 264-268 /  395-402 / 279-284 /
                                              201-204              211-216
   die area (um\ :sup:`2`)                    27,287               27,287
   utilization at the floorplan               52.98%               53.37%
   drop VSS / VDD at the workload             1.38% / 0.99%        1.38% / 0.99%
   SLVT share                                 1.3%                 1.6%
   project size at sign-off                   3.4 GB (build)       1,031 MB
   =========================================  ===================  ===================

.. table:: Worst setup at SS and hold at FF by mode, from the flow's ECO stage and from the sign-off (ps)

   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   mode     setup 1.2   setup 1.2   setup 1.3   setup 1.3   hold 1.2    hold 1.2    hold 1.3    hold 1.3
            flow        sign-off    flow        sign-off    flow        sign-off    flow        sign-off
   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   func     +33.8       +43.2       +50.1       +59.0       +8.0        +7.3        +9.1        +8.6
   shift    +305.7      +315.0      +301.5      +301.0      +8.1        +5.5        +9.1        +9.0
   capture  +33.8       +43.2       +50.1       +59.0       +8.1        +5.5        +9.1        +9.0
   bist     +33.8       +43.2       +50.1       +59.0       +8.0        +7.3        +9.1        +8.6
   =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The flow's figures of release 1.2 are on the router's extraction, those of release 1.3 on the sign-off's. The worst hold, +8.6 ps in func and bist at FF, runs from ``u_pixel_input.event_start_error`` into ``u_reg_block.event_start_error_q`` on the register clock. The worst setup, +59.0 ps, runs inside the transform. Every RTL clock gate lands within its tolerance at SS, TT and FF (largest +18.6 ps at SS, ``u_flatness.u_threshold_gate``), and no gate's latest register lies more than 26.9 ps after its mean.

What failed or went unchecked
-----------------------------

Nothing failed. ``MANIFEST.txt`` lists 24 views of commit 4b3439a marked dirty: the work tree differed from the commit only in ``runs/layout.png``, which the run draws again from the new layout before the hand-off (the committed picture was release 1.2's), and the picture of this run is committed after it. Mutants 20, 97 and 102 survive the sign-off's default draw (29 of 30 and 18 of 20 caught); ``make gate-activity`` catches mutant 20 and is part of ``make ci``, not of ``make signoff``. The sign-off's RTL check rests 4 of 32,158 compare points on 20,000 random cycles (``u_transform.row_two_narrow`` bit 10). No metal change was made, so the rules for one and the clocking of a spare register are not exercised, and the spare cell list gives each island's nearest leaf and added skew, not arrivals against the registers around it. The flow's final report, clock report and hold census keep the router's extraction. The hold trace was not run on this layout. The SRAM views are typical only, so their timing, power and the drop are estimates.
