Whole sign-off run 6, commit 25a6f2a, release bars
==================================================

Commit 25a6f2a added two bench checks (the IDCODE register's length, and table accesses answered with SLVERR during a BIST run) and changed no RTL, constraint or flow file, so ``make signoff SIGNOFF_FLAGS="--release -j 8"`` reused the layout of run 5 and ran the whole sign-off command on it in 1,287 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       11 of 11 items passed, 44 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=8 synth_cells=50808 die_area_um2=28016 core_area_um2=26583
            cell_area_um2=8609.9 wire_length_um=3.6819e+05 power_mw=54.526 period_ns=1
            setup_slack_ns=0.040996 hold_slack_ns=0.013155 timed_endpoints=86777 exceptions=58
   SIGNOFF PASS slice_encoder: 31 passed; not applicable: frozen, antenna, levels

Every figure equalled run 5's. The mutant draw of seed 2, run separately with the new checks (``signoff run ... --only mutants --seed 2``), caught 28 of 30 mutants and all 20 control mutants. Its two survivors are a BIST start term that matters only while a run request is pending during a run, which the TAP's request (a fall and then a rise one ``tck`` cycle apart, the fall stopping the run) cannot produce, and the test enable of one line-store macro's clock gate, which only keeps that macro's clock running.
