Run census-2: timing census of the grade's layout
=================================================

The setup census (``make setup-census``) and the rate loop census (``make rate-loop-census``) of the 0.9 ns grade's layout at commit b7a0ff0, the layout that run signoff-18 signed off: ``clk_reg`` from the clock gate, the memory test's paths timed in the functional repair, setup repaired to 30 ps ahead of routing and the data path gate aimed 10 ps early. Both run on placement (ideal clocks) and on global routes made again with the flow's layers.

Results
-------

.. table:: Endpoints under 25 ps at SS, before and after

   =============  =======  =========================  =========================
   stage          mode     census-1 (release 1.4's    census-2 (the grade)
                           RTL and flow)
   =============  =======  =========================  =========================
   placement      func     0, worst +40.4 ps          12, worst +14.0 ps
   placement      capture  31, worst -187.3 ps        90, worst -161.5 ps
   global route   func     4, worst +21.3 ps          0, worst +40.6 ps
   global route   capture  5, worst +17.9 ps          0, worst +40.6 ps
   =============  =======  =========================  =========================

At placement the grade's netlist is timed before any repair. The capture misses there are the register block's counters, as in census-1, and the BIST address and enable paths to the line store macros, which the tree stage's repair now keeps. At global route no endpoint is under the bar in either mode.

Worst setup between clocks at global route in func: ``clk`` to ``clk`` +40.6 ps, ``clk`` to ``clk_reg`` +175.5 ps, ``clk_reg`` to ``clk`` +264.7 ps, ``clk_reg`` to ``clk_reg`` +345.3 ps (census-1: +21.3, +122.1, +178.8 and +390.6 ps).

.. code-block:: text

   rate loop at global route, func, SS: worst slack into each step (ps)
   327.4  u_sizer.sizes_slice_first -> u_rate_control.lane_fits            cycle 0
   555.4  u_rate_control.lane_fits -> u_rate_control.chosen_size           cycle 1
   165.4  u_rate_control.history_fullness -> u_rate_control.loop_fullness  cycle 2
   169.2  u_rate_control.history_fullness -> u_rate_control.dec_stuff      cycle 2
   318.8  u_rate_control.step -> u_rate_control.u_table.u_macro            cycle 3
   191.5  u_rate_control.loop_fullness -> u_rate_control.peak_fullness     cycle 3
   136.6  u_rate_control.u_table.u_macro -> u_rate_control.history_coded_start  cycles 4, 5
   425.6  u_flatness.flat_flag -> u_rate_control.win_start                  cycle 5

Not checked
-----------

Shift and bist were not counted; the sign-off run times every mode. The placement census of the grade is not comparable stage for stage with census-1, since the repair margins differ.
