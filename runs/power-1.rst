Power and area of release 1.1 by class and unit, run power-1
============================================================

Release 1.1 draws 54.3 mW at the workload at sign-off. The 11 macros count for 31.0 mW (their Liberty views plus ``power.macro_mw``), so logic and clock take 23.3 mW. The standard cells cover 8,299.8 um\ :sup:`2`. This run splits both figures by class of cell and by unit, as a reference for the changes of the next full build. ``make power-breakdown`` (``scripts/power_breakdown.mk``, ``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown``) reads a sign-off run and the DEF that it judged, and writes ``power_breakdown.txt`` and ``power_breakdown.tsv`` to ``build/slice_encoder/reports/power_breakdown/``. It takes about 20 s and can be run again on any later sign-off run for a before-and-after table.

Run power-1 read the sign-off run of the release 1.1 configuration (``signoff/slice_encoder_peak_clear.toml``) from a clean ``make signoff SIGNOFF_FLAGS="--release -j 8"`` at commit dc97009, with ``build/signoff/slice_encoder_peak_clear/`` and ``build/peak_clear/route/final.def`` of that build, and the hold census of release 1.0's layout from the same build:

.. code-block:: text

   make power-breakdown POWER_RUN=<build>/signoff/slice_encoder_peak_clear \
     POWER_DEF=<build>/peak_clear/route/final.def \
     POWER_CONFIG=<checkout>/signoff/slice_encoder_peak_clear.toml \
     POWER_CENSUS=<build>/slice_encoder/reports/hold_census/layout.tsv

Its figures (power_mw 54.296, cell_area_um2 8,299.8, macro_power_mw 31.004) equal those of run signoff-10.

Method
------

The sign-off measures power in a fresh timing session on the final database at TT (0.7 V), with the parasitics that it extracts from the layout for TT and the ports' drivers and loads from the func constraints. No clock is defined there. Every pin takes its transition rate and duty from a zero-delay simulation of the final netlist on the bench's workload run (27,585 ns), so gated and divided clocks count at their simulated rates. The session writes each instance's internal, switching and leakage power to ``power/instances.tsv``, and the macros get ``power.macro_mw`` on top. The breakdown starts from that table, so its classes add up to the sign-off's total.

Cells are classed by what the sign-off's func session lists as registers and as cells on a clock network (``power/clocks.log``), by master and by the names that the flow gives the cells it adds:

.. table:: Classes of cell

   ================================  ===================================================================
   class                             cells
   ================================  ===================================================================
   macros                            the SRAM macros, with ``power.macro_mw``
   clock tree buffers and inverters  cells on a clock network other than clock gates and registers,
                                     including the clock mux and a TAP clock inverter
   clock gates                       ICG cells
   registers                         flops and latches, the two scan lockup latches included
   combinational logic               other cells of the units, 14 top-level cells of synthesis and the
                                     21 cells of the ECO (``peak_clear_*``)
   hold buffers                      ``hold<N>``, checked against the hold census
   other repair cells                ``rebuffer<N>`` and ``split<N>``, port buffers (``input<N>``,
                                     ``output<N>``, ``scan_in_buffer_<N>``, ``scan_out_buffer_<N>``),
                                     ``load_slew<N>`` and the rebuilt logic ``remap<N>``
   taps, ties, fillers and decaps    by master
   ================================  ===================================================================

A cell that fits no rule stops the script. The hold census of release 1.0 names the same 3,558 hold buffers as the DEF of release 1.1, since the ECO added none. Resized cells keep their names, so they stay in their class.

The clock wires and the register clock pins are carved out of other cells. A cell's switching power is that of the net that it drives, so on every clock net the driver's switching power is split by capacitance (wire, register clock pins, other pins) with the net's capacitance from the timer on the sign-off's SPEF. The wire's part is the clock wires, and each register clock pin's part goes to the register clock pins. The rest stays with the driver, which covers the inputs of the next tree level, the clock gates and the macros' clock pins. The port nets of ``clk`` and ``tap_tck`` have no driving cell, so their wire is not part of the sign-off's total.

The internal power that a register's clock pin causes is an estimate. ``scripts/power_breakdown.tcl`` repeats the sign-off's session in the router's timer (same Liberty views, SPEF, port constraints and pin activities). There every register and clock cell comes within 0.03% of its sign-off internal, switching and leakage power, and the registers' internal power adds up to 12.435 mW in both. The session then gives every register pin except the clock zero transitions at its workload duty and asks for the internal power again. What remains is the energy of the CLK pin's Liberty tables at the pin's slew and the instance's clock rate, weighted by the states under which each table applies. The duty of the other pins keeps those weights, but they are taken as independent. Each register's figure is scaled to its own sign-off internal power. The clock-to-output energy of a flop whose output changes stays in registers, internal and data.

Each cell of a unit (name ``u_<unit>.*``) belongs to that unit. A clock tree cell or clock gate, and the wire of each clock net, is shared among the units by the register and macro clock pins that it clocks through the rest of the tree. Any other cell outside the units (hold and repair buffers, rebuilt logic, lockup latches, the ECO's cells) is shared among the unit cells that it drives through further cells outside the units, one share for each input pin, and a share that reaches an output port goes to ``top``.

The standard-cell area is the sum of the LEF sizes of the masters in the DEF. The sign-off's cell_area_um2 counts every placed standard cell except taps (the ``TAPCELL`` end caps included), fillers and decaps. It counts the tie cells, and the macros stand apart in macro_area_um2.

The script fails, with a line that starts with ``FAIL power breakdown``, when an input is missing or one of its tables has a line that can't be read, when the power table and the DEF hold different instances, when an instance can't be classed, when the hold census and the DEF name different hold buffers, when the timer's register internal power or clock switching differs from the sign-off's by more than 2%, or when the classes miss power_mw or macro_power_mw by more than 0.05 mW or cell_area_um2 by more than 0.5 um\ :sup:`2`. Given release 1.0's DEF with the release 1.1 run, it stopped as it should:

.. code-block:: text

   FAIL power breakdown: the power table and the layout differ: 44 instances only in the table, 27 only in the layout
   make: *** [scripts/power_breakdown.mk:17: power-breakdown] Error 1

Power by class
--------------

.. table:: Power of release 1.1 at the workload by class (mW); the share is of the 23.296 mW of logic and clock

   ================================  =======  ========  =========  =======  ======  =====
   class                             cells    internal  switching  leakage  total   share
   ================================  =======  ========  =========  =======  ======  =====
   macros, as the sign-off counts    11       29.372    0.214      1.418    31.004
   clock tree buffers and inverters  392      2.191     0.288      0.002    2.480   10.6%
   clock gates                       13       0.010     0.002      0.000    0.013   0.1%
   clock wires                                0         0.914      0        0.914   3.9%
   register clock pins (estimate)             11.394    2.343      0        13.736  59.0%
   registers, internal and data      10,411   1.041     0.421      0.027    1.490   6.4%
   combinational logic               38,857   1.215     1.876      0.032    3.122   13.4%
   hold buffers                      3,558    0.184     0.042      0.004    0.229   1.0%
   other repair cells                3,116    0.174     1.126      0.007    1.307   5.6%
   taps, ties, fillers and decaps    76,829   0         0          0        0       0%
   total                             133,187  45.581    7.226      1.489    54.296
   ================================  =======  ========  =========  =======  ======  =====

The macros' internal column holds the 21.745 mW of ``power.macro_mw``. Leakage of logic and clock is 0.071 mW. The sign-off's own groups agree with the table: its clock_power_mw of 5.750 mW is the clock tree, gates, wires and the switching part of the register clock pins.

Of the other repair cells, the 2,396 rebuffers take 1.218 mW, the 452 rebuilt cells 0.039 mW, the 260 port buffers 0.047 mW and the 8 slew buffers 0.002 mW.

Standard-cell area by class
---------------------------

.. table:: Standard-cell area of release 1.1 by class

   ===================================  ======  ==========  ===============
   class                                cells   area (um2)  share
   ===================================  ======  ==========  ===============
   clock tree buffers and inverters     392     98.6        1.2%
   clock gates                          13      3.4         0.0%
   registers                            10,411  3,794.6     45.7%
   combinational logic                  38,857  3,826.6     46.1%
   hold buffers                         3,558   310.3       3.7%
   other repair cells                   3,116   264.8       3.2%
   ties                                 32      1.4         0.0%
   cell area as the sign-off counts it  56,379  8,299.8     100%
   taps, not counted                    3,734   108.9
   fillers, not counted                 29,125  603.9
   decaps, not counted                  43,938  9,625.4
   macros, not counted                  11      7,110.2
   ===================================  ======  ==========  ===============

Units
-----

.. table:: Logic and clock power of the units (mW); quiet is the clock pin power of registers whose output changes in 10% of cycles or fewer

   ================  ======  ============  =====  ==========  =========  =====  =====  ======  =====  ==========
   unit              total   clock tree    clock  register    registers  logic  hold   repair  quiet  area (um2)
                             and gates     wires  clock pins
   ================  ======  ============  =====  ==========  =========  =====  =====  ======  =====  ==========
   u_packer          7.929   0.792         0.270  4.773       0.562      1.032  0.007  0.493   3.295  2,751.3
   u_line_store      3.995   0.450         0.180  2.330       0.185      0.559  0.007  0.282   2.042  1,138.1
   u_transform       3.667   0.420         0.143  2.359       0.212      0.344  0.002  0.187   2.354  1,436.1
   u_pixel_input     2.613   0.232         0.091  1.480       0.221      0.301  0.075  0.213   0.944  653.3
   u_block_former    1.559   0.209         0.089  1.007       0.089      0.044  0.117  0.003   1.006  533.6
   u_rate_buffer     0.966   0.123         0.049  0.501       0.082      0.191  0.003  0.017   0.128  298.1
   u_sizer           0.959   0.062         0.017  0.321       0.094      0.417  0.001  0.047   0.108  371.6
   u_flatness        0.492   0.045         0.017  0.213       0.015      0.176  0.000  0.025   0.211  536.2
   u_rate_control    0.410   0.057         0.025  0.281       0.011      0.031  0.001  0.004   0.272  148.7
   u_reg_block       0.317   0.054         0.014  0.241       0.001      0.004  0.001  0.001   0.241  256.2
   u_link_output     0.278   0.034         0.011  0.194       0.014      0.020  0.000  0.005   0.103  81.1
   other             0.107   0.017         0.007  0.035       0.004      0.003  0.014  0.028   0.032  93.9
   ================  ======  ============  =====  ==========  =========  =====  =====  ======  =====  ==========

The last row holds ``u_clock_reset``, ``u_tap_controller``, ``u_mbist``, the two top-level clock gate instances and ``top``.

Where the power can be recovered
--------------------------------

The register clock pins take 13.7 mW, 59% of logic and clock. The datapath clock gate is open in 93.7% of the cycles (its output toggles at 1.87 G transitions/s), so 6,544 registers are clocked nearly every cycle, 3,385 more hang on ungated ``clk`` and 333 on ``clk_reg``. Their data moves far less often.

.. table:: Register clock pin power by how often the register's output changes

   ===================================  =========  ===============
   output changes                       registers  clock pins (mW)
   ===================================  =========  ===============
   never                                809        0.897
   in 1% of cycles or fewer             667        0.850
   in 1 to 10%                          6,711      8.989
   in 10 to 50%                         2,195      2.961
   in more than 50%                     29         0.040
   registers with an enable, all rates  6,635      8.773
   ===================================  =========  ===============

Registers that change in 10% of cycles or fewer draw 10.7 mW at their clock pins. The largest groups among them are ``u_packer.g_column`` (826 registers), ``u_transform.coef_data`` (720), ``u_packer.queue_data``, ``u_packer.slot_pixels``, ``u_block_former.blk_pixels`` and ``u_transform.coef_pixels`` (512 each), ``u_pixel_input.queue_data`` (448) and the line store's staging and output registers (256 each). The 6,635 registers that synthesis named as enable flops (``$_DFFE_``) draw 8.8 mW. The library has no enable flop, so each of them holds its value through a multiplexer in front of a scan flop. Clock gates on these register groups, enabled by their load strobes, are the largest lever in the RTL. A gated group still pays its gate and the tree above it, and the tree buffers and clock wires (3.4 mW) can shrink when whole branches stop.

The hold buffers cost 0.23 mW and 310 um\ :sup:`2` (3.7% of the cell area). Removing the 1,618 buffers beyond the margin that run hold-2 listed would save about 153 um\ :sup:`2` and little power. The rebuffers' 1.2 mW is mostly the switching of the nets that they drive, which the loads would draw without them. Combinational logic takes 3.1 mW, a third of it in ``u_packer``. Of the macros' 31.0 mW, 21.7 mW is the fixed ``power.macro_mw``, and only fewer macro accesses would lower the 9.3 mW that their Liberty views report.

Not checked
-----------

The sign-off run that power-1 read ended in SIGNOFF FAIL in both configurations, and only on the planted faults, which judge the project's own checks. For release 1.1, ``eco_decode_inverted`` exited with 2 where ``: exit 1 after`` was expected, and for release 1.0, the command of ``tdo_inverted`` failed without its fault. The power check and the other 29 checks of release 1.1 passed, and power_mw and cell_area_um2 equal run signoff-10's, so the breakdown stands. The faults are not traced here.

The register clock pin internal power is an estimate of the timer's model, not a measurement. The workload activity has no glitches. The split by units follows the rules above and is not a measured attribution. The hold census was made on release 1.0's layout, and its names were checked against release 1.1's DEF only.
