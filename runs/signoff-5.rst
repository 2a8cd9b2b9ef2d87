Whole sign-off run 5, commit dd003dc, recorded, then release bars
=================================================================

The run rebuilt the design from an empty build folder at commit dd003dc, with the ECO stage in the flow at its default margins (25 ps of setup, 0 of hold), and ran ``make signoff SIGNOFF_FLAGS="--record -j 8"``. It took 1,369 s for the sign-off command after the flow (about 4 minutes to GDS) and wrote its figures to ``runs/signoff.csv``. The verdict was ``SIGNOFF PASS slice_encoder: 30 passed; not applicable: frozen, antenna, levels, record``. A second run of the sign-off command on the same build under the release bars (``make signoff SIGNOFF_FLAGS="--release -j 8"``, 1,232 s) compared the figures with that record and ended in ``SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels``.

The ECO stage found every mode within its margins except capture, whose own timing read 15.2 ps of setup slack at the slow corner; it resized 9 cells, moved 1, routed 25 nets again, found the rule check report empty, and read 31.0 ps after. The layout is otherwise that of run 3.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        96 of 96 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       11 of 11 items passed, 46 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=50808 die_area_um2=28016 core_area_um2=26583
            cell_area_um2=8609.9 wire_length_um=3.6819e+05 power_mw=54.526 period_ns=1
            setup_slack_ns=0.040996 hold_slack_ns=0.013155 timed_endpoints=86777 exceptions=58
   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels

.. csv-table:: Figures of the signed-off layout
   :header: figure, value, limit or target

   worst setup slack over 4 modes and 3 corners, +41.0 ps (func and capture at SS), 0
   worst hold slack, +13.2 ps (FF), 0
   static drop at the workload, 1.47% on VSS and 1.16% on VDD, 2.4%
   power at the workload, 54.5 mW (macros 31.0 mW), none
   placed cells, 60409 and 11 macros, about 47000 planned
   routing, 0 opens of 63717 signal nets and 0 rule violations, 0
   RTL coverage, 99.7% of lines and branches, 90%
   mutants caught, 100% and 90% (control), 85% and 70%
   planted faults caught, 11 of 11, all

.. csv-table:: Own checks on the same layout and netlist
   :header: check, result, limit

   utilization at the floorplan, 53.00%, 53% +- 1
   aspect ratio, 1.201, 1.1 to 1.3
   scan chains, 12 of 861 and 862 flops and 2 lockups, within 8 flops
   clk insertion and skew at SS, 278.1 to 299.2 ps and 21.1 ps, 350 ps and 80 ps
   clk insertion and skew at TT, 200.4 to 219.6 ps and 19.3 ps, 350 ps and 80 ps
   clk insertion and skew at FF, 156.9 to 175.7 ps and 18.9 ps, 350 ps and 80 ps
   clk_reg insertion and skew at SS, 375.0 to 381.1 ps and 6.1 ps, 420 ps and 80 ps
   clk_reg insertion and skew at TT, 264.6 to 269.5 ps and 4.9 ps, 420 ps and 80 ps
   clk_reg insertion and skew at FF, 200.8 to 205.2 ps and 4.3 ps, 420 ps and 80 ps
   SLVT share, 2.1% (1284 of 60409 cells), 35%
   chain shift and chain order on the final netlist, all 12 chains and 10344 elements, every bit
   BIST through the TAP on RTL and final netlist, pass; macro 10 alone with the table fault; 4948 to 5308 cycles, 20000 cycles
   four-state reset check, no unknown control output on RTL and both netlists, none
   equivalence of the final netlist with the RTL, proved in 24 s, proof

The release bars and the record check passed with the lock compared. The sign-off's notes are those of runs 3 and 4: the SRAM views are typical only, so macro timing, power and drop are estimates, and 4 of the RTL check's 32,157 compare points rest on random cycles.
