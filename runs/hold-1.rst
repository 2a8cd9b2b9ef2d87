Hold repair by cause, run hold-1
================================

The signed-off layout of run signoff-6 carried 7,648 hold buffers, most of the 13,400 cells by which the block exceeded the 47,000 placed instances of the plan. ``make hold-census`` (``scripts/hold_census.tcl`` and ``scripts/hold_census``) now counts the repair buffers of a routed layout by kind, by the checks that each buffer chain feeds, and by the mode and corner that ask for them. For the last, it removes the hold buffers from a copy, routes it globally again and times each mode at SS and FF, so those counts rest on global-route estimates.

Findings on the layout of run signoff-6
---------------------------------------

.. code-block:: text

   cause                         clock tree  global route or ECO  total
   scan data, SI from a flop           4470                 1520   5990
   functional flop D                    728                  872   1600
   lockup latch crossing                  0                    1      1
   other (reset pins, scan_in ports)     54                    3     57
   SRAM input                             0                    0      0

   Hold buffers by the worst check that their chain feeds, without the buffers
   total                                 under 0 ps: 2869   0 to 15 ps: 4446   15 ps or more: 333

No SRAM input carries a hold buffer, and no SRAM hold check falls under 15 ps without buffers, because each macro is clocked about 40 ps ahead of the mean register. The plan's 3,900 SRAM hold buffers therefore never arose, and the 10% derate on the typical-only SRAM views costs no hold buffer. The 8 ps hold uncertainty and the 5% OCV are limits and stay.

The flow's own margin of 15 ps came on top of them, and 4,446 buffers served that margin alone: 2,896 scan checks sat between 10 and 15 ps without buffers. Every scan check under 0 ps at FF linked two flops on different leaf nets of the tree, with the capturing flop clocked 2 to 21 ps later. FF asked for about 2,600 to 2,800 of the needed buffers in each mode, SS for 440 to 640.

The router's repair also treats nets against crosstalk, which no limit asks for. Its logs show three nets treated and one buffer left from that repair (``load_slew3678``, on ``tap_trst_n`` ahead of a TAP flop's reset pin).

Changes
-------

- ``HOLD_SLACK_MARGIN`` falls from 15 to 8 ps. Sign-off's hold at FF came out 0.4 to 1.8 ps below the flow's global-route estimate in three layouts, and hold inside a block has read 4 to 6 ps worse in flat timing at a top than alone, so 8 ps leaves that much at the block's boundary.
- Once the tree is built, ``flow/scan_reorder.tcl`` reorders each run of one clock in each chain by 2-opt, with both ends of the run fixed, at a cost of the link's length plus 10 um for a change of leaf net. Leaf changes along the chains fell from 3,326 to 971. The new order is written to ``cts/scan_chains.txt``, which the routed-layout checks, the shift simulation and the hand-off read.

Experiments
-----------

Each experiment ran the whole flow through the ECO stage from the same synthesized netlist, all with the 8 ps margin, and the last two with the chains reordered as well. Slacks are the ECO stage's on extracted wires, worst over the four modes, and the sign-off figures come from ``signoff run --only slack``.

.. table:: Hold experiments

   ===========================  ============  =========  ================  ==============  ===================
   run                          hold buffers  placed     setup, hold (ps)  sign-off setup  result
                                              instances  SS, FF            and hold (ps)
   ===========================  ============  =========  ================  ==============  ===================
   signoff-6 (reference)        7,648         60,420     +31.0, +13.5      +41.0, +13.2
   hold-1a, margin 8            4,418         57,138     +33.0, +6.8       +46.4, +6.6     superseded
   hold-1b, missing ends only   4,404         57,138     +28.0, +7.4       not run         rejected
   hold-1c, chain reorder       3,558         56,369     +29.3, +8.2       +46.7, +7.8     taken (7b1a16e)
   hold-1d, crosstalk off       3,116         55,561     +23.3, +8.1       not run         rejected
   ===========================  ============  =========  ================  ==============  ===================

Padding only the ends that missed the margin, through an option of the router given in that run alone, moved buffers from the clock-tree stage to global route and the ECO stage, saved 14 and left func hold at -5.8 ps before the ECO stage, which then added 422 cells. The run with the router's crosstalk repair switched off removed the one buffer that it had left, but a capture path from ``u_mbist.active_q`` through the macro-select fan-out over the line store to ``u_line_store.credits[8]`` read -54.9 ps on extracted wires before the ECO stage, against +15.2 ps with it, and the ECO stage stopped 1.7 ps short of its 25 ps aim. That repair also acts on nets over the macros, so it stays on. The run's lower cell count came with a different repair path (832 cells of rebuilt logic against 452) and is not traced to the crosstalk repair.

With the chains reordered, scan hold buffers fell from 2,809 to 638 and those on functional D pins rose from 1,554 to 2,863, most of them beyond what the margin asks. The cause of that rise was not traced.

Result
------

.. table:: Before and after, census of the routed layout

   ===============================  ===============  ===============
   item                             signoff-6        7b1a16e
   ===============================  ===============  ===============
   hold buffers                     7,648            3,558
   on scan data                     5,990            638
   on functional D pins             1,600            2,863
   other                            58               57
   setup repair buffers             2,330            2,396
   placed instances                 60,420           56,369
   standard-cell area               8,610 um2        8,298 um2
   worst hold at FF, each mode      +13.4 ps         +8.2 ps
   ===============================  ===============  ===============

The worst hold at FF is the census's extracted figure, the same in func, capture, shift and bist, and at SS it is +25.5 ps or more. The chain check, the shift simulation of all 12 chains in the new order, BIST through the TAP, the four-state reset check and the equivalence of the routed netlist passed on the new layout. Not checked here: the whole sign-off, which run signoff-7 covers.
