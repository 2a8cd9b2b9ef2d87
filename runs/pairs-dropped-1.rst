Metal-only ECO pairs_dropped on release 1.3, run pairs-dropped-1
=================================================================

Release 1.4 adds ``IRQ_STATUS`` bit 3 ``pairs_dropped`` and ``IRQ_ENABLE`` bit 3 in metal alone. ``eco/pairs_dropped/eco.tcl`` rewires 15 spare cells of island ``i29`` on release 1.3's final database (final DEF ``420406fc...``, run signoff-15), routes the 31 nets whose pins change on M2 to M4 and adds, removes, moves and resizes no cell. This run is the ECO with its own checks and a sign-off of its configuration without the function group and the planted faults, on the working tree between commits 35dac3a and 83132ec (the ECO's wiring is the same at both). It is not a release run: the bench patch held only the wider read-back mask of ``IRQ_ENABLE``.

.. code-block:: text

   cells taken 15 from island i29, cells changed 0, cells 124590 against 124590; nets routed again 31
   the rule check report is empty: no violation
   PASS  frozen       16 of 16 items passed, 274 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The frozen check found no change to the ports, pin shapes, pin order, outline, placement or base layers, nor to any wire or via on V4 and M5 to M9. The router moved one neighbour (``u_reg_block._0032_``) beside the 31 planned nets, on M1 to M3. A first trial with the nets free to use M2 to M7 changed M5, M6 and M7 on 6 nets, through a scan enable branch, the buffered reset and an inverter output that reach M5 to M7. The plan then took nets of the same function that stay on M1 to M4 and held the routed nets to M2 to M4 with the router's own command (``tools/net_layers.tcl``). With M4 as the detailed router's top layer it routed 6,003 nets with wire above M4 again and left 59,146 violations, so its top stays at M7.

Spare cells used
----------------

.. table:: Spare cells used, island i29 (centre 115.3, 134.3 um)

   =====================================================  =====================================================
   used (15)                                              left in the island (5)
   =====================================================  =====================================================
   SDFHx1 x2, AND2x2 x3, OR2x2 x2, NOR2x1 x2, NAND2x1,    NAND2x1, INVx1, BUFx2 x2, XNOR2x1
   INVx1, AO22x1, AOI21x1, OAI21x1, XOR2x1
   =====================================================  =====================================================

Every used cell lies within 12 um of the pins that it joins. 765 spare cells remain, 760 of them in the other 32 islands.

Own checks on the ECO layout
----------------------------

.. code-block:: text

   PASS scan chains: 12 of 12 chains, lengths 861 to 864 flops, 2 lockups at 2 clock changes, traced in the layout
   PASS spare cells: unchanged, 780 spare cells and 66 ties of 33 islands ..., 15 used by the ECO at their places
   PASS slvt share: 822 SLVT of 50007 logic cells, 1.6%
   shift: PASS / bist: PASS / xcheck: PASS
   eqcheck build/pairs_dropped/route/final.v: EQUIVALENT, exit 0 after 54 s
   func / capture / shift / bist  meets the margins (setup 25 ps, hold 9 ps): no change
   pairs_dropped good: proved in 3 s; clear_wins: refuted at set_wins; enable_unstrobed: refuted at enable_only_on_write

The first run of the floorplan check failed its chain rule (10,340 scan flops counted in the layout against 10,342 in chains), because it left every spare register out of the count. The check now takes the list of used spares (design review, case G18). The bench of the ECO's configuration passed on the patched RTL with release 1.3's cases (16 of 16 runs, 8.000 cycles per block), which do not exercise bit 3.

Timing and clocks
-----------------

.. table:: Worst slack of the flow's ECO stage, on the sign-off's extractor (ps)

   =======  ====================  ====================  ====================  ====================
   mode     setup SS, release     setup SS, ECO         hold FF, release      hold FF, ECO
            1.3                                         1.3
   =======  ====================  ====================  ====================  ====================
   func     50.1                  50.1                  9.1                   9.1
   capture  50.1                  50.1                  9.1                   9.1
   shift    301.5                 278.4                 9.1                   9.1
   bist     50.1                  50.1                  9.1                   9.1
   =======  ====================  ====================  ====================  ====================

.. table:: Insertion and skew of clk_reg (make clock-report, ps)

   ======  ============================  ============================
   corner  release 1.3 (333 sinks)       ECO (335 sinks)
   ======  ============================  ============================
   SS      394.6 to 401.8, skew 7.2      394.8 to 401.8, skew 7.0
   TT      278.5 to 284.1, skew 5.6      278.6 to 284.1, skew 5.4
   FF      211.3 to 216.0, skew 4.7      211.4 to 216.0, skew 4.6
   ======  ============================  ============================

No ``clk_reg`` sink passes 410 ps at SS: the latest is ``u_reg_block.table_wdata[0]`` at 401.8 ps on ``clknet_leaf_4__0002_``, as in release 1.3. The leaf of the new registers, ``clknet_leaf_12__0002_``, arrives at 400.4 to 401.4 ps at SS and 214.6 to 215.7 ps at FF after the ECO, against 399.2 to 400.0 and 214.0 to 214.8 ps before (``make pairs-dropped-leaves-after``). ``clk`` is unchanged (287.1 to 323.7 ps at SS).
