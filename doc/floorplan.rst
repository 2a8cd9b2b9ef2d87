Slice encoder floorplan and budgets
===================================

The slice encoder is laid out as one flat block in the ASAP7 kit, with 11 SRAM macros and the standard cells counted under Placed instances below. Pixels enter at the west edge and the stream leaves at the east edge, so the data path runs west to east. The line store fills the west half, the block pipeline and the rate control take the middle, and the rate buffer sits in the east corners.

The SRAM macros have Liberty views at the typical corner only. Every figure below that rests on those views is marked as an estimate.

Outline
-------

The outline was frozen with the netlist. The core was sized for 53% utilization at the floorplan stage, macros included, at an aspect ratio of 1.2:1, and rounded to whole rows (0.270 um) and sites (0.054 um). The core stands 2.160 um (8 rows, 40 sites) inside the die on every side. The flow's settings hold the resulting die and core as fixed figures (``DIE_AREA`` and ``CORE_AREA``), because the pins and the bump array that the chip relies on follow from them. A change of synthesis therefore moves the utilization, not the outline. The floorplan check holds the synthesized netlist to 53 +- 1% on the frozen core and fails when the die differs from the frozen one, and the limits cap the die area at 28,020 um\ :sup:`2`.

.. table:: Core outline, planned and as built at commit bb00cda

   ==========================================  ===================  ========================
   item                                        plan                 built
   ==========================================  ===================  ========================
   standard cells before scan                  5,500 um\ :sup:`2`   6,978 um\ :sup:`2`
   10 x ``fakeram_256x64``, 16.72 x 42.00 um   7,022 um\ :sup:`2`   7,022 um\ :sup:`2`
   1 x ``fakeram7_64x28``, 14.63 x 6.00 um     88 um\ :sup:`2`      88 um\ :sup:`2`
   cells and macros                            12,610 um\ :sup:`2`  14,088 um\ :sup:`2`
   core at 53% utilization                     23,800 um\ :sup:`2`  26,583 um\ :sup:`2`
   core outline                                169 x 141 um         178.686 x 148.770 um
   die outline                                                      183.006 x 153.090 um
   die area                                                         28,016 um\ :sup:`2`
   ==========================================  ===================  ========================

The die adds the margin between core and die on each side. Taps, the scan swap, the clock tree and timing repair raise the utilization of the finished layout to 58.4% (run signoff-7).

Release 1.2 derived its outline again in the same way from its gated netlist (6,598 um\ :sup:`2` of standard cells and the same macros), which gives a core of 176.148 x 146.880 um and a die of 180.468 x 151.200 um (27,287 um\ :sup:`2`), frozen as before. ``scripts/derive_outline`` computes the outline from the instance area that the floorplan stage writes and gives release 1.0's outline exactly from its own. The specification's section Release 1.2 gives the derivation.

Macro placement
---------------

The macros have all their pins on M4 at the west edge in orientation R0.

.. table:: Macros

   ===============  =====  ===========  ==========================================================
   unit             count  orientation  position
   ===============  =====  ===========  ==========================================================
   line store       8      MY and R0    west half, two rows of four, north row flush north,
                                        south row flush south
   rate control     1      free         ``fakeram7_64x28`` at the centre of the core, just east
                                        of the line store
   rate buffer      2      R0           north-east and south-east corners, flush east, pins
                                        facing west
   ===============  =====  ===========  ==========================================================

Each macro stands within one M4 track pitch (0.048 um) of its edge, so that its pins lie on the M4 tracks. The north row and the north rate-buffer macro are therefore 6 nm inside the core edge, and the rate table 27 nm off the centre.

Each row of the line store holds two pairs of macros. In a pair the western macro is mirrored (MY), so the two pin edges face each other across a channel of about 8 um, and the pairs stand back to back with a gap of 0.5 um, which keeps the M4 shapes of neighbouring macros at legal spacing. A row is therefore 4 x 16.72 + 2 x 8 = 83 um wide. Between the rows lies a band of 141 - 2 x 42 = 57 um, about 55 um once the halos are taken off, which holds the pixel input and the slot logic.

The block former, flatness, transform, sizer, rate control and packer follow from west to east through the middle of the core. The register block sits at the north centre, under the ``s_axi_`` and ``clk`` pins. The TAP, the BIST controller and the scan ports are on the south side.

The channels between facing macros and a halo around each macro carry soft placement blockages. They stay free of logic and take only buffers added during repair. The SRAM inputs need no hold buffers, because each macro is clocked about 40 ps ahead of the mean register (section Clocks).

Pins
----

.. table:: Pin placement

   ==============================================================  ============================================
   ports                                                           edge
   ==============================================================  ============================================
   ``pix_``                                                        west, in the band between the macro rows
   ``enc_``                                                        east, between the rate buffer macros
   ``s_axi_``, ``clk``, ``rst_n``, ``reg_rst_n``, ``reg_phase``,   north, with ``clk`` at the centre
   ``reg_irq``
   ``scan_``, ``tap_``                                             south
   ==============================================================  ============================================

Since release 1.2 every pin keeps the edge, the order and the place along the edge of release 1.1 (``flow/pin_order.txt``), scaled to the die and, on the west and east edges, to the band between the macro rows. The scan stitch keeps the scan pins there, and the floorplan check fails on a pin out of that order.

The ``pix_`` pins are on M4. No pin uses a layer above M7.

Routing and power grid
----------------------

Signals are routed on M2 to M7. M8 and M9 carry only power.

.. table:: Power grid

   ======  ==========  =====================================================================
   layer   direction   use
   ======  ==========  =====================================================================
   M1, M2  along rows  followpins on the standard cell rails
   M5      vertical    straps, also joining the M4 power pins of the macros
   M6      horizontal  straps
   M7      vertical    straps joining M6 to M8
   M8      horizontal  dense, wide straps
   M9      vertical    dense, wide straps under the bumps
   ======  ==========  =====================================================================

M7 straps are needed because M6 and M8 both run horizontally and would otherwise never cross.

The bumps form an array with a pitch of 48 um, with VDD and VSS in a checkerboard. The nearest bump of the same rail is 48 x 1.41 = 68 um away on the diagonal, and each rail has one bump for every 2 x 48\ :sup:`2` = 4,608 um\ :sup:`2`, which is about five bumps per rail over the core. In the drop analysis each bump's current is spread over its whole pad. A single source point per bump roughly doubles the computed drop.

Clocks
------

The ``clk`` pin is at the north centre. Its trunk runs on M6 and M7 to LVT leaf buffers. The divider, its next-state gates, the clock gate that makes ``clk_reg`` (since release 1.5) and the bypass mux of ``clk_reg`` are placed under the pin and hang on the pin's own net, ahead of the root buffer. ``clk_reg`` has its own tree behind the mux to the register block at the north centre. A short line of delay buffers between the mux and that tree is sized so that in test mode, where ``clk_reg`` is ``clk`` through the mux's test input, the register block is clocked within 20 ps of the ``clk`` registers, as the capture mode's port-register rule needs.

Each macro's clock gate is kept off the tree while it is built. It then gets a BUFx8 for the macro's 25 fF clock pin, because the gate alone gave 290 ps of slew, and is hung on the ``clk`` tree net whose arrival aims to clock the macro 40 ps ahead of the mean register. The tree builder leaves the macros earlier than that aim, so they land 73 to 107 ps ahead of the mean register at SS in release 1.5's layout (specification, section Release 1.5, Rate control loop at 0.9 ns).

.. table:: Clock tree targets

   ===========  ==============  ======
   clock        insertion       skew
   ===========  ==============  ======
   ``clk``      350 ps          80 ps
   ``clk_reg``  420 ps          80 ps
   ===========  ==============  ======

Budgets
-------

Logic per stage
^^^^^^^^^^^^^^^

.. table:: Logic budget of a register stage at SS

   ==================================================================  ========
   item                                                                ps
   ==================================================================  ========
   clock period                                                        1,000
   clock uncertainty                                                   -30
   scan flop clock-to-output and setup (``SDFHx1``, 73 to 90 and       -110
   22 to 27)
   skew                                                                -80
   clock-path OCV                                                      -20
   remainder                                                           760
   logic, less a margin of 5% (760 / 1.05)                             about 720
   ==================================================================  ========

The sizer sums and the packer's shifter are pipelined to 720 ps. The budget above is that of the 1.0 GHz releases. At the 0.9 ns of release 1.5 the remainder is 660 ps and the logic about 630 ps, and the layout meets it by sizing and SLVT cells, since every path was timed at placement and global route (specification, section Release 1.5).

SRAM read stage
^^^^^^^^^^^^^^^

The read data of every macro is registered in flops placed next to the macro. The macro's clock-to-output is 218 ps in its typical view, about 240 ps after derating (estimate). With the uncertainty, skew, OCV and setup above, about 600 ps are left for the wire to the register at 1.0 GHz, and about 500 ps at 0.9 ns.

Hold
^^^^

Hold must be met at SS and FF in every mode with 8 ps of uncertainty and 5% OCV, and the SRAM delays take 10%. The flow pads hold to 8 ps beyond that on estimated wires. Sign-off's extraction has read up to 1.8 ps less than the flow's estimate, and hold inside a block reads 4 to 6 ps worse in flat timing at a top than alone, so 8 ps leaves that much at the block's edge. The SRAM inputs meet hold without buffers, because the macros are clocked ahead of the registers. Scan links between flops on different leaves of the tree are the tightest hold paths, so the chains are ordered again after the tree is built, to keep neighbouring flops on one leaf.

Power
^^^^^

.. table:: Power at the workload's activity

   ==================================================  ====================
   item                                                power
   ==================================================  ====================
   10 x ``fakeram_256x64`` at 3 mW                     30 mW (estimate)
   ``fakeram7_64x28``                                  1 mW (estimate)
   logic and clock tree                                24 mW
   total                                               55 mW
   total at 1.25 times the workload                    69 mW
   density at 1.25 times, over 0.024 mm\ :sup:`2`      2.9 W/mm\ :sup:`2`
   ==================================================  ====================

Signoff's power check adds ``power.macro_mw`` to the power that each macro's Liberty view gives at the workload's activity. It is therefore set to the rest of the macro's target:

.. code-block:: text

   macro_mw = target - Liberty figure at the workload's activity

.. table:: Macro power setting, from the whole sign-off run of commit 37fea7b (estimates: typical-only views)

   ====================  ===========  ====================================  ============
   macro                 target       Liberty figure at workload activity   ``macro_mw``
   ====================  ===========  ====================================  ============
   ``fakeram_256x64``    3 mW         0.881 mW (mean of ten)                2.119 mW
   ``fakeram7_64x28``    1 mW         0.445 mW                              0.555 mW
   ====================  ===========  ====================================  ============

One setting serves every instance of a macro, so the ten 256x64 macros average exactly 3 mW. The line-store macros give 0.906 to 0.912 mW in Liberty and count at 3.03 mW each, and the rate-buffer macros give 0.772 and 0.776 mW and count at 2.89 mW each.

The Liberty figure must be taken with the macro's clock gated by its enable. Ungated, the table macro alone gives 2.8 mW, more than its whole target.

Static IR drop
^^^^^^^^^^^^^^

The limit is 3% at 1.25 times the workload's power. Static drop is linear in the current, so the limit at the workload's power is 3% / 1.25 = 2.4%.

The estimate starts from the kit's measured case, 1.3% at 1.6 W/mm\ :sup:`2` with bumps of one rail 50 um apart (one per 2,500 um\ :sup:`2`) and sources over 16 um pads.

.. table:: Drop estimate with M5 and M6 straps alone

   ============================================  =====================
   step                                          value
   ============================================  =====================
   kit's measured case                           1.3%
   power density, 2.9 / 1.6                      x 1.81
   area per rail bump, 4,608 / 2,500             x 1.84
   drop at 1.25 times the workload               4.3%
   drop at the workload's power                  3.5%
   limit at the workload's power                 2.4%
   ============================================  =====================

The M7 to M9 grid must cut the drop to 0.69 of the strap-only figure or less. An early drop analysis on the placed design checks the estimate before routing, and signoff's ``ir`` check measures the routed design. These estimates are those of the 1.0 GHz releases. The 0.9 ns grade draws 54.0 mW at the workload with the macros at 3.333 and 1.111 mW, about 10% above the 1.0 GHz releases' measured 48.9 mW but under the 55 mW estimated here, so the estimate stands, and the grade's routed grid drops 1.51% at the workload (specification, section Release 1.5).

Threshold voltage
^^^^^^^^^^^^^^^^^

LVT is the base threshold. SLVT cells are allowed on critical paths, up to 35% of all cells.

Placed instances
^^^^^^^^^^^^^^^^

Placed instances are counted as signoff's ``placed_cells`` plus the 11 macros. Tap cells, end caps and fill are not counted. The plan put the block at about 47,000 placed instances, from a synthesized target of about 38,000 cells and about 9,000 cells added by the flow, 3,900 of them hold buffers on the SRAM inputs.

As built, the block is larger, and this is the corrected plan. With ``QP_CANDIDATES`` at its smallest value, 3, synthesis gives 50,808 cells. The packer (17,178 cells, 3,555 flops) and the transform (8,493 cells, 1,814 flops) hold whole blocks in flops, far more than their estimates of 5,500 and 4,500 cells, while the sizer costs far less than estimated. No unit is padded or cut to reach the planning figure. The SRAM inputs take no hold buffers (section Macro placement), and most hold buffers sit on functional paths at the fast corner.

.. table:: Placed instances of the routed block, run signoff-7

   ==================================================  ==========
   item                                                instances
   ==================================================  ==========
   synthesized cells                                   50,808
   hold buffers                                        3,558
   setup repair buffers                                2,396
   clock tree, clock gate and delay buffers            390
   port and scan port buffers                          260
   logic rebuilt by repair, less cells removed         -1,054
   placed standard cells (``placed_cells``)            56,358
   macros                                              11
   placed instances                                    56,369
   ==================================================  ==========

The hold buffers are counted by cause in the run record of the hold repair, which also gives the margins behind them. Those on functional D pins are traced to their clock branches in run hold-2, which also gives the changes for the next full build.

Release 1.1 keeps this layout and adds the 21 cells of its ECO, 56,379 placed standard cells and 56,390 placed instances (run peak-clear-1). The ECO adds no flop and no buffer.
