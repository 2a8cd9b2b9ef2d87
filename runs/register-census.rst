Register census and clock gates, run register-census-1
======================================================

Release 1.2 recovers power and area in a new full build of release 1.1's function. Before this run only the data path clock gate (``u_datapath_gate``), the BIST clock gate and the eleven macro gates switched clocks off, and 6,130 of the 10,410 flops held their value through a load enable, that is a hold multiplexer in front of every such flop. Run register-census-1 measured how often each register group loads under the ``workload`` test, the activity that sign-off uses for power, and moved the rarely loaded groups onto clock gates in the RTL.

Method
------

``make register-census`` (``scripts/register_census`` with ``scripts/register_census.mk``) elaborates the RTL with Yosys (``read_slang``, ``proc``, ``opt_dff``). The elaboration gives every flop cell its clock, its width and, where it holds its value, its load enable. Each flop cell is then replaced by a census flop of the same function (``scripts/register_census_map.v`` and ``scripts/register_census_flop.sv``), which counts the edges of its own clock at which the load enable is true and those at which the value changes. The testbench runs on this netlist in the simulator with ``+test=workload`` and must pass there as on the RTL. Counting starts 32 ``clk`` cycles after both resets are released, which covers the synchronizers and the core's delay, so 27,353 ``clk`` cycles are counted. A group is one register, array or generate array of one unit instance, and it counts a cycle once however many of its cells load in it. Every rate is a fraction of ``clk`` cycles, so a ``clk_reg`` group that loads at each of its edges reads 0.5.

The census writes ``register_census.tsv`` (groups), ``register_census_enables.tsv`` (one row for each distinct enable) and ``register_census.txt`` (flops by unit and class) into ``build/slice_encoder/register_census``. It fails on a failed elaboration, a flop type that it does not model, a flop with no known clock, a failed or failing simulation, a flop cell that reports no counts and any line that it cannot read. It was seen to fail on a missing simulation log (``FAIL register census: missing simulation log``), on a log cut after 100 lines (``no counting window``) and on a simulator that exits with an error (``simulation failed (exit 1, ...)``).

.. table:: Classes

   =========  ==============================================================================
   class      loads
   =========  ==============================================================================
   ``cycle``  in more than one ``clk`` cycle of 8, that is every cycle or nearly
   ``block``  at most once per block (1/8)
   ``slice``  at most once per block row (1/2,048): slice starts, row starts, configuration
   ``never``  never under the run
   =========  ==============================================================================

Census before the gates
-----------------------

.. table:: Flops by unit and class at the fold commit (374cba0)

   ====================  =====  =====  =====  =====  ======  =====
   unit                  cycle  block  slice  never  total   held
   ====================  =====  =====  =====  =====  ======  =====
   ``u_block_former``    772    0      0      0      772     0
   ``u_clock_reset``     21     0      0      0      21      0
   ``u_flatness``        136    1      24     0      161     25
   ``u_line_store``      326    1,314  22     8      1,670   1,623
   ``u_link_output``     69     0      0      65     134     131
   ``u_mbist``           0      0      0      53     53      32
   ``u_packer``          2,945  610    0      0      3,555   1,465
   ``u_pixel_input``     1,009  0      50     0      1,059   987
   ``u_rate_buffer``     352    0      0      2      354     298
   ``u_rate_control``    23     137    33     1      194     176
   ``u_reg_block``       147    126    51     3      327     180
   ``u_sizer``           197    45     0      0      242     78
   ``u_tap_controller``  2      16     0      36     54      45
   ``u_transform``       724    1,090  0      0      1,814   1,090
   total                 6,723  3,339  180    168    10,410  6,130
   ====================  =====  =====  =====  =====  ======  =====

Held counts the flops that hold through a load enable. The data path clock runs in 93.7% of the counted cycles, so a flop on ``clk_datapath`` without an enable reads 0.937. Of the 168 flops that never load, 100 serve test alone (the BIST controller, the TAP's shift registers and the macros' fail flags), and 68 are functional but not exercised by this run, the output skid word, which loads only while ``enc_ready`` is low, and ``IRQ_ENABLE``. The TAP's registers run on ``tck``, whose edges are 1/20 of the ``clk`` cycles.

.. table:: Main groups by class

   ==================  =================================  ================  =====  ========  ================  =====
   unit                groups                             clock             flops  hold      load rate         class
   ==================  =================================  ================  =====  ========  ================  =====
   ``u_pixel_input``   ``queue_data``, ``assembly``,      ``clk``           896    yes       0.90, 0.67, 0.22  cycle
                       ``unit_data``
   ``u_line_store``    ``hold_data``                      ``clk``           256    yes       0.22              cycle
   ``u_block_former``  ``blk_pixels``, ``blk_above``      ``clk_datapath``  768    no        0.94              cycle
   ``u_transform``     ``coef_data``                      ``clk_datapath``  720    no        0.94              cycle
   ``u_packer``        ``slot_coef``,                     ``clk_datapath``  2,144  yes, no,  0.45, 0.94, 0.94  cycle
                       ``g_column[*].column``,                                     no
                       ``queue_data``
   ``u_reg_block``     four event counters                ``clk_reg``       128    no        0.50              cycle
   ``u_line_store``    ``stage_first``, ``stage_above``,  ``clk``           1,283  yes       0.112             block
                       ``ls_*``
   ``u_transform``     ``row_two_*``, ``coef_pixels``     ``clk_datapath``  1,090  yes       0.112             block
                       and its flags
   ``u_packer``        ``slot_pixels``, group codes       ``clk_datapath``  673    yes       0.112             block
   ``u_rate_control``  loop registers, ``table_rdata``,   ``clk``           137    yes       0.0047 to 0.112   block
                       ``peak_fullness``
   ``u_pixel_input``   pending configuration              ``clk``           50     yes       0.00011           slice
   ``u_rate_control``  slice-start state (``init_*``)     ``clk``           33     yes       0.00011           slice
   ``u_reg_block``     configuration registers            ``clk_reg``       51     yes       0.00004           slice
                                                                                             to 0.00007
   ``u_flatness``      ``thresh``                         ``clk_datapath``  24     yes       0.00011           slice
   ``u_link_output``   skid word                          ``clk``           65     yes       0                 never
   ``u_mbist``         every register                     ``clk_bist``      53     32 of     0                 never
                                                                                   53
   ==================  =================================  ================  =====  ========  ================  =====

The classes are those of the groups taken together. The packer's early group codes read 0.34 as a group, because each of their three enables loads once per block in a different cycle.

Clock gates
-----------

A group was gated when it holds through an enable, loads at most once per block, has at least 8 flops under one enable (a gate is about 3 multiplexers), and its enable comes from registers through a few cells, with no input port and no macro output in it. Each gate is a ``clock_gate`` with ``.test_enable(scan_en)``, clocked by the clock that its group ran on, and the group's ``always_ff`` runs on the gated clock without its condition. A gate of a ``clk`` group sits at level 1 of the tree, and a gate of a ``clk_datapath`` group at level 2, behind ``u_datapath_gate``. The two gates whose groups are reset take the core reset into their enable, as ``u_datapath_gate`` does. Depth counts the cells between the source registers and the gate's ``ENA`` pin in the synthesized netlist, inverters and buffers included. The data path gate's own enable has 6.

.. table:: Gates

   ============================  ==================================  ======  =====  ================================  ======  =======  =====
   gate                          groups                              flops   level  enable and its sources            depth   rate     class
   ============================  ==================================  ======  =====  ================================  ======  =======  =====
   ``u_pixel_input.``            ``pend_slice_rows``,                50      1      core reset or ``pair_start``      6       0.00011  slice
   ``u_pending_gate``            ``pend_init_fullness``,                            (``port_valid``, ``slice_open``,
                                 ``pend_flat_thresh``                               ``port_data[60]``)
   ``u_line_store.``             ``rows_left``, ``row_first``        12      1      core reset or ``row_update``      5       0.00044  slice
   ``u_row_state_gate``
   ``u_line_store.``             ``stage_first``                     256     1      ``block_active``, ``phase`` 2     3       0.112    block
   ``u_stage_first_gate``
   ``u_line_store.``             ``stage_above``                     256     1      ``block_active``, ``phase`` 3     3       0.112    block
   ``u_stage_above_gate``
   ``u_line_store.``             ``ls_first_unit``,                  771     1      ``block_active``, ``phase`` 4     3       0.112    block
   ``u_block_output_gate``       ``ls_second_unit``,
                                 ``ls_above_unit``, three flags
   ``u_flatness.``               ``thresh``                          24      2      ``blk_valid`` and                 2       0.00011  slice
   ``u_threshold_gate``                                                             ``blk_slice_first``
   ``u_transform.``              ``row_two_narrow``,                 576     2      ``delay[1]``                      1       0.112    block
   ``u_row_two_gate``            ``row_two_middle``,
                                 ``row_two_wide``
   ``u_transform.``              ``coef_pixels``,                    514     2      ``delay[2]``                      1       0.112    block
   ``u_coef_pixels_gate``        ``coef_slice_first``,
                                 ``coef_last``
   ``u_sizer.``                  ``sizes``, ``sizes_raw``,           39      2      ``s3_done``                       1       0.112    block
   ``u_sizes_gate``              ``sizes_start``,
                                 ``sizes_slice_first``,
                                 ``sizes_last``
   ``u_rate_control.``           ``init_fullness``,                  33      1      ``init_return``                   1       0.00011  slice
   ``u_init_gate``               ``init_budget``,
                                 ``init_flat_start``,
                                 ``init_coded_start``
   ``u_rate_control.``           ``table_rdata``                     28      1      ``access_wait``                   1       0.0047   block
   ``u_table_read_gate``
   ``u_rate_control.``           ``history_fullness``,               25      1      first sizes of a slice or loop    5       0.112    block
   ``u_history_gate``            ``history_budget``                                 step 5 (``sizes_valid``,
                                                                                    ``sizes_slice_first``,
                                                                                    ``in_loop``, ``step``)
   ``u_rate_control.``           ``chosen_lane``,                    14      1      loop step 1 (``in_loop``,         3       0.112    block
   ``u_chosen_gate``             ``chosen_size``, ``chosen_raw``                    ``step``)
   ``u_rate_control.``           ``loop_fullness`` and the           32      1      loop step 2 (``in_loop``,         3       0.112    block
   ``u_decision_gate``           six ``dec_*`` registers                            ``step``)
   ``u_packer.``                 ``slot_pixels``                     512     2      ``capture`` (``coef_valid``,      6       0.112    block
   ``u_slot_pixels_gate``                                                           ``port_waiting``, ``slot_full``,
                                                                                    ``dec_valid``,
                                                                                    ``requant_active``,
                                                                                    ``requant_next``)
   ``u_packer.g_early[j].``      early codes of quarter j            3 x 21  2      requantization of quarter j       5 to 6  0.112    block
   ``u_early_gate``, j = 0 to 2  (``planes``, ``sparse``,                           (``dec_valid``,
                                 ``index``)                                         ``requant_active``,
                                                                                    ``requant_next``)
   ``u_packer.``                 ``group_planes``,                   98      2      ``slot_release`` (the same        4       0.112    block
   ``u_group_codes_gate``        ``group_sparse``,                                  sources)
                                 ``group_index``,
                                 ``block_header``, ``block_stuff``,
                                 ``block_raw``, ``block_last``
   ============================  ==================================  ======  =====  ================================  ======  =======  =====

The 19 gates take 3,303 flops off the free clocks, 1,477 at level 1 and 1,826 at level 2. The packer's early codes moved into their generate block (``g_early[j].planes``, ``sparse`` and ``index``), so that each array has one clock. ``pixel_input``, ``flatness``, ``transform``, ``sizer`` and ``packer`` gained a ``scan_en`` input.

Groups that meet the class rule and were not gated:

- ``u_line_store`` ``above_slot``, ``second_slot``, the block flags, ``read_block`` and ``read_row`` (35 flops) load with ``issue``, which comes from a compare of the write and read positions through an incrementer.
- ``u_rate_control.peak_fullness`` (15 flops) loads on the clear from ``clk_reg`` and on a 15-bit compare. The clear of ``PEAK_FULLNESS`` and its proof stay as they are.
- The window starts of ``u_rate_control`` (16 flops) keep their enables, because the older pair loads on a condition of its own and the array stays on one clock.
- ``table_wdata``, the configuration byte lanes and the table address of ``u_reg_block`` (82 flops in 8 enables) stay on ``clk_reg``. That clock reaches its flops at 375 to 381 ps at SS against the specification's limit of 420 ps, so its tree is left without gates until a layout shows the new insertion. ``w_data``, ``ar_word``, ``aw_word``, ``s_axi_rdata`` and the responses load on AXI4-Lite input ports.
- ``u_link_output`` skid word (65 flops) loads on ``enc_ready``, an input port.
- ``u_mbist`` (32 held flops) runs behind ``u_bist_gate``, which is off outside a BIST run.

Groups that load more often than once per block, such as the pixel queue (1/7.8 per entry), ``hold_data`` and ``unit_data`` (1/4), and groups that load every cycle with no enable although their value changes at most once per block (``blk_pixels``, ``blk_above``, ``coef_data``, the event counters of the register block), were left as they are. The last need an enable in the RTL before a gate can serve them.

Results
-------

The census on the gated RTL reads the same counts and puts the 3,303 flops behind the new gates, and 2,827 flops keep a hold multiplexer.

Run register-census-2 repeated ``make register-census`` on the release RTL of release 1.2 (commit 87215ca, after the line store's block stages moved behind the data path gate). It counted the same 27,353 ``clk`` cycles and gave the same table: 6,723 flops in class cycle, 3,339 block, 180 slice and 168 never, 3,303 behind the units' own gates and 2,827 with a hold multiplexer. The move changed which clock feeds three of the gates, not the loads.

.. table:: Synthesis before and after (``make synth NUM_CORES=4``)

   ==================================  ===================  ===================
   item                                374cba0              gated RTL
   ==================================  ===================  ===================
   cells                               51,023               47,115
   area (um2)                          13,942.7             13,561.1
   flops                               10,409               10,409
   flops with a hold multiplexer       6,635                3,332
   clock gates (ICGx1)                 13                   32
   clock met by the estimate, margin   24 ps                18 ps
   ==================================  ===================  ===================

Synthesis removed 3,303 hold multiplexers and 3,908 cells, 2.7% of the area. The estimate's latest path now runs from ``u_rate_control.dec_qp`` through the requantization into the packer's early codes, which sit behind a level-2 gate.

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 511 s
   figures: bench_cycles_per_block=8

All twelve runs of the bench pass and ``workload`` still takes 8.000 cycles per block (``noise`` 7.999).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 877 s
   lines 99.704 % (at least 90), 1348 of 1352 covered
   branches 99.681 % (at least 90), 625 of 627 covered
   all 96.667 % (at least 85), 29 of 30 caught
   control 90 % (at least 70), 18 of 20 caught

Coverage stays at 99.7% of lines and branches, as in release 1.1, and misses two branches of the rate control, ``coded_start`` below 0 and ``balance`` above 32,767. The mutants of the default draw are caught 29 of 30 and 18 of 20, against bars of 26 and 14. Mutants 97 and 102 survive as in release 1.1, and their proofs pass. Mutant 20 is new. It inverts the test enable of ``u_datapath_gate``, so that the data path clock runs in every cycle, which the benches do not see and which no proof of the project covers. Release 1.1 had 30 of 30 in that draw, and ``clock_gate`` now has 19 more instances for the draw to choose from. That cause was not traced.

``make mutant-proofs peak-clear-proof`` passes. The proofs that read ``rate_control`` and ``line_store`` now give the units' own clock gates the gate's cycle model and map each gated flop to a flop that loads while its gate passes. The line store and rate control proofs hold ``scan_en`` low, because a gate passes every edge while it is high (Mutant proofs, section Assumptions). With ``scan_en`` free the line store proof fails in its induction step and the proof of mutant 102 at step 8.

Power was not measured, since the census counts loads and no power run was made. The insertion delay and skew of the new gates were not checked, and only a layout shows them against the specification's limits of 350 ps (``clk``) and 420 ps (``clk_reg``). The enable timing of each gate rests on the synthesis estimate alone. No netlist of the new RTL was checked for equivalence or simulated at gate level, and the census covers the ``workload`` run only.

After this run the three gates of the line store's block stages (1,283 flops) were clocked from the data path clock instead of ``clk``, so 194 flops remain at level 1 and 3,109 sit at level 2, and the flow places every RTL gate on the LVT ``ICGx2`` (run recovery-1). The loads, enables and flop counts above are unchanged by that move, and the bench and the unit proofs were run again on the moved stages, coverage and mutants in the sign-off runs of release 1.2. The census itself was not run again.
