Whole sign-off run 4, commit f7c8f4f, release bars
==================================================

The run checked out commit f7c8f4f into an empty folder with an empty build folder and ran ``make signoff SIGNOFF_FLAGS="--release -j 8"``: the flow to GDS, the project's own checks and the sign-off command under its release bars, where any open item fails. It took 1,719 s (28.7 minutes), about 4 minutes of it for the flow. The design and its layout were those of commit bb00cda; the commit added the ten planted faults of ``tests/faults``, the clock report at the typical corner without folding late arrivals, and the chain order check of the shift simulation.

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  faults       10 of 10 items passed, 90 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=50808 die_area_um2=28016 core_area_um2=26583
            cell_area_um2=8609.9 wire_length_um=3.6818e+05 power_mw=54.526 period_ns=1
            setup_slack_ns=0.03278 hold_slack_ns=0.013155 timed_endpoints=86777 exceptions=58
   SIGNOFF PASS slice_encoder: 30 passed; not applicable: lock, frozen, antenna, levels

Every figure equalled run 3's. The lock check was not applicable in that checkout, which had no locked copy of the limits beside it to compare with; a release run on the signed-off build of run 3 in the project's own folder, made the same day, passed it (``SIGNOFF PASS slice_encoder: 30 passed; not applicable: frozen, antenna, levels, faults``, before the faults were entered).

The own checks passed on the same layout with the figures of run 3. The clock report, now at every corner, gave:

.. csv-table:: Insertion and skew
   :header: clock, corner, insertion (ps), skew (ps), limits (ps)

   clk, SS, 278.1 to 299.2, 21.1, 350 and 80
   clk, TT, 200.4 to 219.6, 19.3, 350 and 80
   clk, FF, 156.9 to 175.7, 18.9, 350 and 80
   clk_reg, SS, 375.0 to 381.1, 6.1, 420 and 80
   clk_reg, TT, 264.6 to 269.5, 4.9, 420 and 80
   clk_reg, FF, 200.8 to 205.2, 4.3, 420 and 80

The chain shift passed with the order of all 12 chains (10,344 elements) confirmed flop by flop over 16 loads.

The sign-off's RTL check noted that 4 of its 32,157 compare points (bit 10 of ``u_transform.row_two_narrow``) rest on 20,000 random cycles rather than a proof; its equivalence check of the routed netlist, which compares the same design, is a full proof with scan held off.
