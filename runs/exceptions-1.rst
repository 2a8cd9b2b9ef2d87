BIST result exceptions after the scan swap, run exceptions-1
============================================================

Every mode's constraints bound the memory BIST's pass flag and fail map (``u_mbist.bist_pass`` and ``u_mbist.bist_fail_map[10:0]``, 12 registers on ``clk``) to one clk period towards ``tck`` and take away their hold check, because BIST_STATUS reads them only after the synchronized done. In the floorplan stage the scan swap replaces these flops, and the tap-cell step's log warns that both exceptions are dropped because their instances are gone. This run checked every later stage on the layout of release 1.0 (run signoff-9).

Mechanism
---------

``flow/scan_swap.tcl`` destroys each flop and creates the scan flop under the same name, because the scan flop has two more pins than the plain one. The timer keeps an exception's ``-from`` list as instances, not names. When the last of the 12 instances is destroyed the list names nothing, and the exception is deleted. The scan flop created under the old name is a new instance that no exception refers to, so only reading the constraints' text again binds the exceptions to it.

The tap-cell step, where the swap runs, writes no constraints file and times nothing. Every later stage reads a file that still names the 12 registers. The floorplan step wrote ``2_1_floorplan.sdc`` before the swap, the placement stages read its copies, and the clock-tree stage wrote ``4_cts.sdc`` after reading them. The clock-tree and global-route hooks and the ECO stage also read the project's own mode constraints. The drop therefore lasts from the swap to the end of the tap-cell step.

Check of each stage
-------------------

Each stage's database was read with the constraints files that the stage reads, and each register's worst late and early paths to ``tck`` were timed. A bounded register has its late path end on the 1,000 ps bound. The tap-cell step was reproduced by reading its input database and constraints and running the scan swap.

.. table:: BIST result registers in each stage, layout of release 1.0

   ========================================  ===================================  =======  =============
   stage                                     constraints read                     bounded  hold checked
   ========================================  ===================================  =======  =============
   tap cells, before the swap                floorplan step's file                12       0
   tap cells, after the swap (reproduced)    floorplan step's file                0        12
   power grid                                floorplan step's file                12       0
   global placement and repair               copy of the floorplan step's file    12       0
   clock tree                                placement's file, then func          12       0
   global route                              clock-tree stage's file              12       0
   detailed route                            global-route stage's file            12       0
   ECO, each of the four modes               the mode's own constraints           12       0
   final report                              fill step's file                     12       0
   ========================================  ===================================  =======  =============

Without the two exceptions the paths are timed from ``clk`` to ``tck`` at the 1,000 ps between their nearest edges, with the clock latencies counted. On the routed layout in func on extracted wires they meet setup by 619 ps at SS and hold by 108 ps at FF, against 854 ps of setup with the bound. After the swap, at ideal clocks, hold was met by 25 ps. No stage would have repaired them even had it lost the exceptions.

No stage did. Each register reaches one TAP shift register bit through one inverter in the BIST controller and one AND-OR gate in the TAP controller, and all 24 gates on these 12 paths carry the cell and size that synthesis gave them. No hold buffer and no repair buffer stands on them. The hold buffers near these registers serve the scan links that leave them. Two repair inverters hang on the outputs of these inverters. One takes BIST-internal loads off the path, and the other drives nothing. Sign-off asks for nothing on these paths, and the flow repaired nothing on them.

Fix for the ECO script
----------------------

A script that reads the constraints on a routed database sources ``flow/sdc_exceptions.tcl`` after each ``read_sdc``, and again after any change that destroys and recreates these registers:

.. code-block:: tcl

   set ::clock_tree_built 1
   read_sdc $::env(MODE_SDC)
   set_propagated_clock [all_clocks]
   source flow/sdc_exceptions.tcl

The file applies both exceptions by name to the registers that stand, then times each register and stops the session with an error if a register's worst late path to ``tck`` is not bounded or an early path to ``tck`` remains. If the pattern matches no cell it stops before that. Its lines that apply the exceptions are the constraints' own:

.. code-block:: tcl

   set bist_result [get_cells -quiet {u_mbist.bist_pass* u_mbist.bist_fail_map*}]
   set_max_delay 1000 -ignore_clock_latency -from $bist_result -to [get_clocks tck]
   set_false_path -hold -from $bist_result -to [get_clocks tck]

It was run on the routed database of release 1.0 in each mode and on two bad inputs made from it:

.. table:: The check on good and bad inputs

   ======================================================  ======  ========================================================
   input                                                   result  message
   ======================================================  ======  ========================================================
   routed database, func, capture, shift and bist          pass    12 registers bounded to 1000 towards tck, no hold check
   the 12 registers destroyed and recreated, check alone   fail    exceptions not applied on 12 of 12 registers (timed
                                                                   against the clocks, hold checked)
   the same, then the file sourced                         pass    12 registers bounded
   the 12 registers renamed                                fail    exceptions match nothing: no cell matches the pattern
   ======================================================  ======  ========================================================

Note for the next full build
----------------------------

The layout is safe only because the floorplan step writes its constraints file before the swap and the tap-cell step writes none. If the swap moved ahead of that write, or a later step swapped cells and then wrote its file from memory, every stage after it would lose both exceptions up to the clock-tree hook, which reads the mode's constraints again, and the placement stages would time these paths against the clocks. The floorplan hook should therefore source ``flow/sdc_exceptions.tcl`` at the end of the swap, so that the swapping session keeps the exceptions and fails if the names change, and the clock-tree and global-route hooks should source it after each ``read_sdc``. Changing the cell in place would keep the exceptions as well, but the database refuses to swap a plain flop for a scan flop, whose pins differ (tried on the flop ``u_mbist.bist_pass``).

The placement stages were checked on the global placement and repair databases, not on every step between them. The sign-off command was not run, since no layout changed.
