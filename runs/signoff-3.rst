Whole sign-off run 3, commit bb00cda
====================================

The run rebuilt the design from an empty build folder with the BIST state registered before the status read, and recorded its figures in ``runs/signoff.csv`` (``make signoff SIGNOFF_FLAGS=--record``). It took 1,209 s (20.2 minutes) at 8 threads, about 3.5 minutes of it for the flow. The verdict is ``SIGNOFF PASS slice_encoder: 29 passed; not applicable: frozen, antenna, levels, faults, record``. The record check is not applicable in the run that writes the record.

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       38 of 38 items passed
   figures: bench_cycles_per_block=8 synth_cells=50808 die_area_um2=28016 core_area_um2=26583
            cell_area_um2=8609.9 wire_length_um=3.6818e+05 power_mw=54.526 period_ns=1
            setup_slack_ns=0.03278 hold_slack_ns=0.013155 timed_endpoints=86777 exceptions=58
   SIGNOFF PASS slice_encoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. csv-table:: Figures of the signed-off layout
   :header: figure, value, limit or target

   worst setup slack over 4 modes and 3 corners, +32.8 ps, 0
   worst hold slack, +13.2 ps, 0
   static drop at the workload, 1.47% (VSS), 2.4%
   power at the workload, 54.5 mW (macros 31.0 mW), none
   placed cells, 60409 and 11 macros, about 47000 planned
   synthesized cells, 50808, 141000 (1.5 times 94000)
   standard-cell area, 8610 um2, none
   die, 183.006 x 153.090 um (28016 um2), none
   core, 178.686 x 148.770 um (26583 um2), none
   RTL coverage, 99.7% of lines and branches, 90%
   mutants caught, 100% and 90% (control), 85% and 70%

.. csv-table:: Own checks on the same layout and netlist
   :header: check, result, limit

   utilization at the floorplan, 53.00%, 53% +- 1
   aspect ratio, 1.201, 1.1 to 1.3
   scan chains, 12 of 861 and 862 flops and 2 lockups, within 8 flops
   clk insertion and skew at SS, 278 to 299 ps and 21.1 ps, 350 ps and 80 ps
   clk insertion and skew at TT, 200 to 220 ps and 19.3 ps, 350 ps and 80 ps
   clk insertion and skew at FF, 157 to 176 ps and 18.9 ps, 350 ps and 80 ps
   clk_reg insertion and skew at SS, 375 to 381 ps and 6.1 ps, 420 ps and 80 ps
   clk_reg insertion and skew at TT, 265 to 270 ps and 4.9 ps, 420 ps and 80 ps
   clk_reg insertion and skew at FF, 201 to 205 ps and 4.3 ps, 420 ps and 80 ps
   SLVT share, 2.1% (1279 of 60409 cells), 35%
   chain shift on the final netlist, all 12 chains, every bit
   BIST through the TAP on RTL and final netlist, pass; macro 10 alone with the table fault; 4948 to 5308 cycles, 20000 cycles
   four-state reset check, no unknown control output on RTL and both netlists, none
   equivalence of the final netlist with the RTL, proved in 27 s, proof

The placed cell count is 28% over the planning figure of 47,000. The synthesized design is 30% over the plan's estimate, mostly in the packer, and timing repair added about 9,600 cells, most of them hold buffers on scan and SRAM paths. It stays far below the sign-off ceiling.

The TT rows of the clock report were added by a later run of ``make clock-report`` on the same routed layout of commit bb00cda, once the report covered the typical corner as well; its SS and FF rows were unchanged.
