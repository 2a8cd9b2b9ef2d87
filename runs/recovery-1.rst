Hold and clock tree of the gated RTL, run recovery-1
====================================================

The first layout of the gated RTL (run register-census-1) with the flow changes of release 1.2 needed 3,322 hold buffers, against the bar of 1,800 and 1,525 in a trial of the same flow on release 1.1's RTL. Gating had put the launch and capture registers of short register-to-register paths on different gate branches. Such a check shares less of the clock tree, takes the 5% clock derate on the rest and lost the hold multiplexer that used to sit in its data path. Run recovery-1 is the series of trial layouts that found the causes and the fixes, each judged by the hold census (``make hold-census``), the clock report and the ECO stage's timing on extracted wires.

.. table:: Trial layouts, each a full build to GDS

   =====  =============================================  ============  =======  =================  =======================
   trial  change against the trial before                hold buffers  area     clk at SS (ps)     worst setup at SS (ps)
   =====  =============================================  ============  =======  =================  =======================
   1      gated RTL, flow of release 1.2, old outline    3,322         7,829    not run            +35.9 (capture)
   2      line store block stages behind the data path   2,372         7,754    not run            +28.6 (capture)
          gate
   3      block stages aimed 12 and 6 ps late            2,106         not run  not run            +30.5 (capture)
   4      outline of release 1.2, 8 threads              2,420         7,738    334.7 to 360.3     +25.1 (capture)
   5      RTL gates on the LVT ICGx2                     1,866         7,700    278.9 to 311.3     +31.3 (func)
   6      first stages aimed 18 ps late, pins in         1,548         7,675    278.0 to 317.6     +38.7
          release 1.1's order
   7      scan stitch keeps the scan pins in that order  1,470         7,675    287.8 to 329.0     +33.8
   =====  =============================================  ============  =======  =================  =======================

Trials 1 to 3 ran at 4 threads on the outline of release 1.1, the others at 8 threads on the frozen outline of release 1.2. Area is the standard-cell area as sign-off counts it, computed from the DEF. Setup is the ECO stage's worst slack after its repair on extracted wires, not sign-off's.

In trial 1, 683 of the hold checks under the margin at FF ended in the block former (``blk_pixels``, ``blk_above``) and 442 in the line store's block outputs, all launched by line store stages behind their own gates on ``clk`` while the block former sat behind the data path gate. The block stages load only while a block is in the line store, when ``store_busy`` holds the data path gate open, so trial 2 clocks their gates from the data path clock. The checks into the block former then share that branch, and 638 ends stayed under the margin. Most of them lay 0 to 8 ps under it, along a pipeline from stage to stage with no logic between, so trial 3 aimed the stages 12 ps and the block outputs 6 ps late.

Trial 4 froze the new outline and failed the clock limits: ``clk`` 334.7 to 360.3 ps and ``clk_reg`` 413.9 to 420.5 ps at SS. A flop behind a data path group's gate sits behind two RVT ``ICGx1`` cells of 36 to 37 ps each, with a buffer stage after each, and the tree builder held every other leaf back to that depth. The test-mode balance of ``clk_reg`` then added delay buffers behind the clock mux to follow ``clk``. Trial 5 places every RTL gate on the LVT ``ICGx2`` before the tree is built, which brought both clocks back inside their limits and also shortened the gated branches, so 550 fewer hold buffers were needed.

At FF the trim lands the stage branches 6 to 8 ps short of their aims, so trial 6 aims the first stages 18 ps late. It also places the pins in release 1.1's order, and trial 7 keeps the scan pins there as well, since the scan stitch had moved five south pins under their chain ends.

.. code-block:: text

   trial 7, make hold-census and make clock-report
   PASS hold buffers: 1470, at most 1800
   SS    clk      sinks 10025  insertion  287.8 to  329.0 ps, mean  303.8  skew  41.2 ps  limits 350/80 PASS
   SS    clk_reg  sinks   333  insertion  373.6 to  379.0 ps, mean  377.8  skew   5.4 ps  limits 420/80 PASS
   FF    clk      sinks 10025  insertion  165.9 to  193.1 ps, mean  177.4  skew  27.2 ps  limits 350/80 PASS

Trial 7 is the layout of release 1.2. The skew of ``clk`` at SS rose from 24.8 ps in release 1.1 to 41.2 ps, within the limit of 80 ps, because the trim aims the block stages late on purpose. The power of trial 1 was measured by the sign-off's power check alone, 48.9 mW at the workload. The other trials were not passed to the sign-off command, and their hold buffers were not traced one by one.
