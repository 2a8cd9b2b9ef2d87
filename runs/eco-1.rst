ECO demonstration run eco-1, commit be3413d
===========================================

The run rebuilt the design from an empty build folder with the ECO stage's setup margin set to 25 ps on make's command line (``make signoff ECO_SETUP_MARGIN=25``), and ran the sign-off command on every layout and timing check, leaving out the RTL checks (design, bench, coverage, mutants, rtl), faults and record, which the ECO does not touch. It took about 23 minutes at 8 threads.

.. code-block:: text

   func   before   setup    31.0 ps (slow)   333.0 ps (fast)  hold    32.8 ps (slow)    13.5 ps (fast)
   func   meets the margins (setup 25 ps, hold 0 ps): no change
   capture before   setup    15.2 ps (slow)   240.8 ps (fast)  hold    29.6 ps (slow)    13.5 ps (fast)
   capture cells added 0, resized 9, removed 0, moved 1; nets routed again 25
   capture after    setup    31.0 ps (slow)   240.9 ps (fast)  hold    29.5 ps (slow)    13.5 ps (fast)
   capture the rule check report is empty: no violation
   shift  meets the margins (setup 25 ps, hold 0 ps): no change
   bist   meets the margins (setup 25 ps, hold 0 ps): no change
   eco: 27 s

The sign-off command then passed placement, size, structure, grid, LVS, crossings, equivalence of the routed netlist, electrical, parasitics, corners, slack (96 of 96), routing, power, macros, drop, gate-level simulation, DRC, clocks, SDC, exceptions and constrained endpoints. The worst setup slack over every mode and corner rose from +32.8 ps (run 3, capture at SS) to +41.0 ps, now on a functional path (``u_rate_control.dec_qp[1]`` to ``u_packer.early_planes[3][1]``) in func and capture alike; capture at SS no longer has a path of its own below it. Hold stayed at +13.2 ps, power at 54.53 mW and cell area at 8,610 um2; the SLVT count rose from 1,279 to 1,284 cells.

The goals check failed with an error, because the run left out the bench that measures its figure (``bench_cycles_per_block``), so the verdict was ``SIGNOFF FAIL`` with ``failed: goals``. This is a fault of the run's selection, not of the layout; the whole run that followed at 25 ps as the default (run 5) includes the bench.

An earlier trial on the signed-off layout with a 20 ps hold margin in func mode added 5,822 hold buffers, resized 480 cells and routed 12,535 nets again with an empty rule check report in 46 s, and raised fast-corner hold in the ECO's own timing from 13.5 to 20.9 ps. At about 10% more cells for 7 ps of hold, that margin was not adopted.
