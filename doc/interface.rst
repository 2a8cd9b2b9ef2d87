Slice encoder interface
=======================

The slice encoder is a flat block with a pixel input, an encoded output, an AXI4-Lite register interface with its interrupt, twelve scan chains and an IEEE 1149.1 TAP. The data formats and coding rules behind these ports are defined in the slice encoder specification.

Timing modes and budgets
------------------------

Every port is timed against one clock in each mode. The budget of a port is the part of the clock period used outside the block. An input arrives at most the budget after the rising edge of its clock, and an output must arrive at the receiver at most the budget before the next rising edge. The minimum external delay is 0 for every port.

.. table:: Clocks by mode

   ===========  ====================================  =========================
   mode         use                                   clock periods
   ===========  ====================================  =========================
   functional   normal operation                      clk 0.9 ns, clk_reg 1.8 ns
   BIST         memory test through the TAP           clk 0.9 ns, clk_reg 1.8 ns
   shift        scan shift (``scan_en`` high)         clk 10 ns
   capture      scan capture, test mode set           clk 0.9 ns, clk_reg = clk
   ===========  ====================================  =========================

``tck`` has a period of 20 ns in every mode and is asynchronous to ``clk``. The periods are those of release 1.5; up to release 1.4 ``clk`` ran at 1 ns and ``clk_reg`` at 2 ns, with the same budgets in picoseconds.

Clocks and resets
-----------------

.. table:: Clock and reset ports

   ==============  =========  =====  ==========  ===============================================
   port            direction  width  clock       timing
   ==============  =========  =====  ==========  ===============================================
   ``clk``         in         1      (clock)     core clock, 0.9 ns (1.0 ns up to release 1.4)
   ``rst_n``       in         1      none        asynchronous, synchronized inside
   ``reg_rst_n``   in         1      none        asynchronous, synchronized inside
   ``tap_tck``     in         1      (clock)     TAP clock ``tck``
   ``tap_trst_n``  in         1      none        asynchronous, clears the TAP at once
   ==============  =========  =====  ==========  ===============================================

All resets are active low. What each one resets is listed in the slice encoder specification, section Clocks and resets. The ports during and after each reset are described under `Resets`_ below.

Pixel input
-----------

.. table:: Pixel input ports

   =============  =========  =====  =====  ===================================
   port           direction  width  clock  budget (functional, capture, BIST)
   =============  =========  =====  =====  ===================================
   ``pix_valid``  in         1      clk    450 ps
   ``pix_ready``  out        1      clk    450 ps
   ``pix_data``   in         64     clk    450 ps
   =============  =========  =====  =====  ===================================

A pair of pixels is transferred at every rising edge of ``clk`` at which ``pix_valid`` and ``pix_ready`` are both high. Pairs are sent in raster order, 1,024 pairs to a line, and the first pair of a slice carries the slice-start mark. The number of lines in a slice follows from ``SLICE_ROWS``, so the encoder needs no end mark.

.. table:: ``pix_data``

   =======  =================================================================
   bits     content
   =======  =================================================================
   63:61    ignored
   60       slice start, set on the first pair of a slice only
   59:30    pixel 1 (the right one), R in 59:50, G in 49:40, B in 39:30
   29:0     pixel 0 (the left one), R in 29:20, G in 19:10, B in 9:0
   =======  =================================================================

Encoded output
--------------

.. table:: Encoded output ports

   =============  =========  =====  =====  ===================================
   port           direction  width  clock  budget (functional, capture, BIST)
   =============  =========  =====  =====  ===================================
   ``enc_valid``  out        1      clk    400 ps
   ``enc_ready``  in         1      clk    400 ps
   ``enc_data``   out        64     clk    400 ps
   ``enc_last``   out        1      clk    400 ps
   =============  =========  =====  =====  ===================================

A word is transferred at every rising edge of ``clk`` at which ``enc_valid`` and ``enc_ready`` are both high. Once ``enc_valid`` is high, ``enc_data`` and ``enc_last`` hold until the word is transferred. The link may hold ``enc_ready`` low for any number of cycles, and the encoder sends one word per cycle while it is high.

.. table:: ``enc_data``

   ========  ====================================================================
   signal    content
   ========  ====================================================================
   bit 63    earliest bit of the word in the slice's stream
   bit 0     latest bit of the word
   enc_last  high on the last word of a slice, whose unused low bits are zero
   ========  ====================================================================

Register interface
------------------

.. table:: AXI4-Lite and related ports

   ==================  =========  =====  ===========  =========================================
   port                direction  width  clock        budget
   ==================  =========  =====  ===========  =========================================
   ``s_axi_awvalid``   in         1      clk_reg      1,000 ps (functional, BIST), 450 ps on clk
                                                      (capture)
   ``s_axi_awready``   out        1      clk_reg      as above
   ``s_axi_awaddr``    in         12     clk_reg      as above
   ``s_axi_awprot``    in         3      clk_reg      as above, ignored
   ``s_axi_wvalid``    in         1      clk_reg      as above
   ``s_axi_wready``    out        1      clk_reg      as above
   ``s_axi_wdata``     in         32     clk_reg      as above
   ``s_axi_wstrb``     in         4      clk_reg      as above
   ``s_axi_bvalid``    out        1      clk_reg      as above
   ``s_axi_bready``    in         1      clk_reg      as above
   ``s_axi_bresp``     out        2      clk_reg      as above
   ``s_axi_arvalid``   in         1      clk_reg      as above
   ``s_axi_arready``   out        1      clk_reg      as above
   ``s_axi_araddr``    in         12     clk_reg      as above
   ``s_axi_arprot``    in         3      clk_reg      as above, ignored
   ``s_axi_rvalid``    out        1      clk_reg      as above
   ``s_axi_rready``    in         1      clk_reg      as above
   ``s_axi_rdata``     out        32     clk_reg      as above
   ``s_axi_rresp``     out        2      clk_reg      as above
   ``reg_phase``       out        1      clk          400 ps
   ``reg_irq``         out        1      clk_reg      400 ps (functional, BIST), 450 ps on clk
                                                      (capture)
   ==================  =========  =====  ===========  =========================================

The register interface is an AXI4-Lite slave with a 12-bit byte address and 32-bit data. ``clk_reg`` is ``clk`` divided by two inside the block, and every AXI4-Lite port is sampled and driven on its rising edge. Each rising edge of ``clk_reg`` is a rising edge of ``clk``, and its high phase is the first half of that ``clk`` cycle. ``reg_phase`` is high in each ``clk`` cycle that ends with a rising edge of ``clk_reg``, so a master on ``clk`` sees a transfer only at the end of a cycle in which ``reg_phase``, the valid and the ready are all high. Its inputs must be stable over both ``clk`` cycles of a ``clk_reg`` cycle. In test mode ``clk_reg`` is ``clk`` itself and ``reg_phase`` carries no meaning.

The slave handles one transaction at a time. A write takes place once both its address and its data have been received, and its response follows. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). While ``SCAN_CFG`` bit 2 of the TAP is set, the ready outputs stay low. The bit enters ``clk_reg`` through a synchronizer and acts within four ``clk_reg`` cycles of the rising edge of ``tck`` that leaves the Update-DR that changes it.

``reg_irq`` is a register on ``clk_reg`` that holds the OR of ``IRQ_STATUS & IRQ_ENABLE``, so it follows a change of either register one ``clk_reg`` cycle later.

Scan
----

.. table:: Scan ports

   ============  =========  =====  =====  ==============
   port          direction  width  clock  budget (shift)
   ============  =========  =====  =====  ==============
   ``scan_en``   in         1      clk    4 ns
   ``scan_in``   in         12     clk    4 ns
   ``scan_out``  out        12     clk    4 ns
   ============  =========  =====  =====  ==============

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects shift, and test mode must be set through the TAP before a scan test. Test mode switches ``clk_reg`` between the divided clock and ``clk`` in a mux that is not glitch free, so ``SCAN_CFG`` bit 0 may change, by an Update-DR or by a TAP reset (``tap_trst_n``, or Test-Logic-Reset reached through ``tap_tms``), only while ``clk`` is stopped low during a test, and ``rst_n`` and ``reg_rst_n`` must be asserted together after test mode is left.

TAP
---

.. table:: TAP ports

   ==============  =========  =====  =====  ================
   port            direction  width  clock  budget
   ==============  =========  =====  =====  ================
   ``tap_tms``     in         1      tck    8 ns
   ``tap_tdi``     in         1      tck    8 ns
   ``tap_tdo``     out        1      tck    8 ns
   ==============  =========  =====  =====  ================

The TAP follows IEEE 1149.1. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of ``tck``, and ``tap_tdo`` changes on the falling edge. Outside Shift-IR and Shift-DR ``tap_tdo`` is 0. The instructions are listed in the slice encoder specification, section TAP.

Register map
------------

.. table:: Registers

   ===============  ======================  ======  ===============  =========================================================
   address          register                access  reset value      fields
   ===============  ======================  ======  ===============  =========================================================
   0x000            ``ID``                  RO      0x534C_0001      constant
   0x004            ``CONTROL``             RW      0x0000_0000      bit 0 ``enable``
   0x008            ``STATUS``              RO      (state)          bit 0 ``stopped``, bit 1 ``slice_open``,
                                                                     bit 2 ``bist_active``, bit 3 ``table_port_ready``
   0x00C            ``SLICE_ROWS``          RW      0x0000_07FF      bits 10:0 block rows of a slice minus 1
   0x010            ``INIT_FULLNESS``       RW      0x0000_2000      bits 14:0 initial fullness of a slice in bits
   0x014            ``FLAT_THRESH``         RW      0x0002_0202      bits 7:0 Y, 15:8 Co, 23:16 Cg
   0x018            ``IRQ_ENABLE``          RW      0x0000_0000      bits 3:0, one for each bit of ``IRQ_STATUS``
   0x01C            ``IRQ_STATUS``          RW1C    0x0000_0000      bit 0 ``slice_done``, bit 1 ``start_error``,
                                                                     bit 2 ``table_error``, bit 3 ``pairs_dropped``
   0x020            ``SLICE_COUNT``         RO      0x0000_0000      slices completed
   0x024            ``RAW_BLOCKS``          RO      0x0000_0000      blocks coded raw
   0x028            ``FLAT_BLOCKS``         RO      0x0000_0000      blocks found flat
   0x02C            ``DROPPED_PAIRS``       RO      0x0000_0000      pairs dropped while waiting for a slice start
   0x030            ``PEAK_FULLNESS``       WC      0x0000_0000      bits 14:0 highest fullness since the last clear
   0x100 + 4i       ``RATE_TABLE[i]``,      RW      none (macro)     bits 27:0, entry format in the specification
                    i = 0 to 63
   ===============  ======================  ======  ===============  =========================================================

Address bits 1:0 are ignored. Bits that are not listed read as 0, and writes to them are ignored. ``wstrb`` acts on each byte of the RW registers. Writes to RO registers are ignored and get OKAY. Any write to a WC register gets OKAY and clears it, whatever ``wdata`` and ``wstrb`` hold. A read of any other word address returns 0 with SLVERR, and a write to it is ignored with SLVERR.

In ``STATUS``, ``slice_open`` is 1 from the second cycle after a slice's first pair is accepted through the first cycle after its last pair is accepted. A read returns ``stopped`` and ``slice_open`` as they stand just before the rising edge of ``clk_reg`` at which ``rvalid`` rises, and ``bist_active`` as it stood one ``clk_reg`` cycle earlier.

In ``IRQ_STATUS``, ``slice_done`` is set when the word with ``enc_last`` is transferred, ``start_error`` when a pair with the slice-start mark arrives inside a slice, ``table_error`` when a rate-table write is refused, and ``pairs_dropped`` when ``DROPPED_PAIRS`` counts a dropped pair. ``slice_done`` is set on the second rising edge of ``clk_reg`` after the ``clk`` edge at which the word with ``enc_last`` is transferred. ``start_error`` is set on the edge at which a pair dropped on the same ``clk`` edge would be counted (section `Setting pairs_dropped`_). ``table_error`` is set on the edge at which the refused write's ``bvalid`` rises. Writing 1 to a bit with ``wstrb[0]`` set clears it. A bit that is set and cleared on the same ``clk_reg`` edge stays set. ``IRQ_STATUS`` and ``IRQ_ENABLE`` are cleared by the register reset and keep their values through ``rst_n``. In releases 1.0 to 1.3 bit 3 of both registers reads 0 and a write to it is ignored.

The counters are 32 bits wide, wrap at 2\ :sup:`32` and are cleared by the register reset. ``RAW_BLOCKS`` and ``FLAT_BLOCKS`` count a block after its last pair is accepted and before the word that holds its first bit is transferred, as ``PEAK_FULLNESS`` records it. ``STATUS`` shows the state of the encoder and has no reset value of its own.

``PEAK_FULLNESS`` is kept in the rate control, and its reset value is that of ``rst_n``, not of the register reset. It holds the highest fullness F_m (specification, section Rate control) recorded since it was last cleared, by ``rst_n`` or by a write. The rate control records F_m of every block in cycle 3 of its loop, so after a clear the register reads 0 until the first block is recorded. It keeps its value through ``reg_rst_n``, BIST runs and the time that the encoder is stopped. A write clears it while the encoder codes a slice, while it is stopped with the data path clock gated off, during a BIST run and from the first access that either reset allows. In release 1.0 the register is RO and a write to it is ignored with OKAY.

A ``RATE_TABLE`` write gets OKAY only while ``STATUS.stopped`` is 1 and ``wstrb`` is ``4'hF``. Otherwise it gets SLVERR, the table is not changed and ``IRQ_STATUS.table_error`` is set. The table is a macro and is not reset, so it must be loaded after power-up and after every BIST run.

Requests that meet
------------------

The outcomes below are guaranteed unless they are marked as free. A free outcome is one of the listed ones, and a testbench must accept each of them.

Register access
^^^^^^^^^^^^^^^

A read and a write of the same register that could start at the same ``clk_reg`` edge are taken in that order. The read goes first and returns the old value.

The write address and the write data may arrive in either order or together. Each order gives the same write and a single response, which follows once both have been received. Whether a ready output rises before the other channel's valid has been seen is free.

A write of ``SLICE_ROWS``, ``INIT_FULLNESS`` or ``FLAT_THRESH`` during a slice takes effect at the next slice, because the configuration is copied when a slice's first pair is accepted. A write whose response has arrived before the first pair of a slice is sent applies to that slice. For a write whose response arrives while that pair is being sent, the slice that gets the new value is free.

Clearing ``CONTROL.enable`` during a slice lets that slice finish, after which ``pix_ready`` stays low.

Clearing PEAK_FULLNESS
^^^^^^^^^^^^^^^^^^^^^^

A write to ``PEAK_FULLNESS`` clears it on the rising edge of ``clk_reg`` at which ``bvalid`` rises, whenever ``bready`` follows. Inside the block the clear wins over a block recorded on that edge, so every block recorded up to that edge is left out and every block recorded after it counts. Blocks are recorded in block order, so the blocks that count are all those from one block onwards. A read returns the register as it stands just before the rising edge of ``clk_reg`` at which ``rvalid`` rises. A read and a write that are both waiting at one ``clk_reg`` edge are served read first, so the read returns the value before the clear. A read whose address handshake follows the write's response returns the value after the clear.

A block is recorded some time after the acceptance of its last pair and before the transfer of the ``enc_data`` word that holds its first bit. Neither interval has a bound in cycles, since the line store and the rate buffer stall with the link. Seen at the ports, a read after a clear therefore counts the blocks as follows, with the clearing edge and the read's edge as defined above:

.. table:: Blocks in a read of PEAK_FULLNESS after a clear

   ==========  ========================================================================================
   class       block
   ==========  ========================================================================================
   counts      last pair accepted after the clearing edge, and the word with its first bit transferred
               at or before the read's edge
   left out    word with its first bit transferred at or before the clearing edge, or last pair
               accepted at or after the read's edge
   free        every other block, which is in flight at the clear or at the read
   ==========  ========================================================================================

The read returns the highest F_m of the blocks that count, or 0 if none counts, or F_m of a free block that is higher. The first cycle of a core reset acts as a clear, and a read with no clear or core reset before it follows the same rule from the core reset. While the encoder is stopped no block is in flight, so a read has exactly one value. A block recorded on the read's own edge is not in the read. Up to release 1.4 the zero-delay simulation of the RTL gave such a block to the read while the timed layout did not, and the outcome was left free; since release 1.5 ``clk_reg`` is made by a clock gate and both agree.

A write that meets a reset follows the table of resets below. If ``reg_rst_n`` ends a write before its response, whether the register was cleared is free, and the host must write it again. ``rst_n`` clears the register by itself, so a write during a core reset or in its first cycles leaves 0.

Setting pairs_dropped
^^^^^^^^^^^^^^^^^^^^^

``IRQ_STATUS.pairs_dropped`` is set on the rising edge of ``clk_reg`` at which ``DROPPED_PAIRS`` counts a pair, so the bit is set on every edge at which the count grows. A pair that the encoder drops is counted on the second rising edge of ``clk_reg`` after the ``clk`` edge at which it is accepted at the pixel port if that edge is also an edge of ``clk_reg`` (``reg_phase`` high in the cycle that it ends), and on the third otherwise. Up to release 1.4 the zero-delay simulation of the RTL counted the second case one ``clk_reg`` edge early and the outcome was left to either edge; since release 1.5 the simulation and the timed layout both count it on the third. In test mode, where ``clk_reg`` is ``clk``, each drop is sampled on two edges and counted twice, on the third and the fourth edge after its acceptance, as in release 1.3. A write that clears the bit does so on the edge at which ``bvalid`` rises. If a pair is counted on that edge as well, the bit stays set. A read returns the bit as it stands before the edge at which ``rvalid`` rises, so a pair counted on the read's own edge is not in it. A read and a write that are both waiting at one edge are served read first.

Seen at the ports, a read of ``IRQ_STATUS`` therefore returns ``pairs_dropped`` as 1 exactly when a pair was counted at an edge at or after the later of the last clearing edge and the first edge after the register reset, and before the read's edge. The register reset ends inside the block some cycles after ``reg_rst_n`` rises, so a pair counted between that rise and the first edge at which an AXI4-Lite ready output rises may or may not set the bit. A write with ``wstrb[0]`` low, or with bit 3 of ``wdata`` low, leaves the bit as it is.

The register reset clears the bit and ``IRQ_ENABLE`` bit 3, holds ``reg_irq`` low and clears ``DROPPED_PAIRS``, and a pair counted while it lasts is lost from all three. The first access after the reset reads 0 in both bits unless a pair was counted after the reset ended. ``rst_n`` alone leaves both bits and ``DROPPED_PAIRS`` as they are. No pair is dropped while the core is in reset, and a pair accepted in the cycles before the core reset is either counted and sets the bit, or lost from both. After ``rst_n`` the encoder drops pairs until a slice start, and these set the bit.

With ``IRQ_ENABLE`` bit 3 set, ``reg_irq`` rises one ``clk_reg`` cycle after the bit is set, and falls one cycle after it is cleared, as for bits 0 to 2.

Rate table
^^^^^^^^^^

The rate control loop reads the table in cycle 4 of every block period. Register accesses to the table are served in cycles 6 and 7 of the loop, or at once when no block is in the loop, so a ``RATE_TABLE`` read waits at most one block period (8 ``clk`` cycles) for its slot.

A table write while the encoder runs a slice, or while words of the last slice are still on their way to the port, gets SLVERR and changes neither the table nor the stream. A write while the encoder is stopped gets OKAY and is used from the next slice on.

While a BIST run is active the table belongs to the BIST, although ``STATUS.stopped`` stays 1. The host must wait until ``STATUS.bist_active`` is 0 before it reads or writes the table. A ``RATE_TABLE`` read or write during a run gets SLVERR and changes nothing.

Line store and rate buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^

The line store banks never see two accesses in one cycle. Writes use cycles 0 and 4 of a free-running 8-cycle count, and the three reads of a block use cycles 1, 2 and 3.

When a write and a read of the rate buffer meet on one macro, the write is done and the read is repeated in the next cycle. The output keeps two words prefetched, so the repeat never shows at ``enc_valid``. No word is lost or reordered.

BIST
^^^^

A BIST run starts only while the encoder is stopped and ``SCAN_CFG`` bit 1 is 0, and otherwise waits for both. While it runs, ``pix_ready`` is low and all 11 macros belong to the BIST, so a slice start waits for the end of the run even if ``CONTROL.enable`` is set. The run leaves test data in every macro. The rate table must be loaded again before the next slice.

Resets
^^^^^^

Each reset can be asserted at any time and for any length. No port accepts a transfer while the logic behind it is in reset, and each port shows by its own ready output when it accepts again. The outputs that the table below gives as low during a reset fall with the reset port itself, without a clock edge and within one ``clk`` period, and stay low until the reset has ended inside. This holds for a pulse shorter than a ``clk`` cycle as well, so a transfer that a port takes after its reset port has risen is never lost to that reset. The number of cycles from the rise of a reset port to the first ready is set by the synchronizers and must not be counted on.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - during the reset
     - first access after it
   * - ``rst_n`` alone
     - ``pix_ready``, ``enc_valid`` and the AXI4-Lite ready outputs are low, and a slice in progress is lost without ``enc_last``. Registers and ``reg_irq`` keep their values, accepted AXI4-Lite accesses still get their responses, and ``clk_reg`` and ``reg_phase`` keep running.
     - ``pix_ready`` rises in the first cycle after the core's reset is released, if ``CONTROL.enable`` is 1. The encoder then drops pairs until a slice start. AXI4-Lite ready outputs rise once ``STATUS.table_port_ready`` is 1.
   * - ``reg_rst_n`` alone
     - The AXI4-Lite ready and valid outputs and ``reg_irq`` are low, and a transaction in progress gets no response. The core finishes its slices from its own copy of the configuration.
     - AXI4-Lite accesses are accepted from the first ``clk_reg`` cycle after the register domain's reset is released. ``CONTROL.enable`` is 0 again, so no new slice starts until the host sets it.
   * - ``rst_n`` and ``reg_rst_n``
     - As for both resets alone. ``clk_reg`` and ``reg_phase`` keep running. When the first of the two resets ends, ``clk_reg`` restarts in a known phase, and ``reg_phase`` follows it.
     - AXI4-Lite accesses are accepted from the first ``clk_reg`` cycle after the register domain's reset is released and ``STATUS.table_port_ready`` is 1. ``pix_ready`` stays low until the host sets ``CONTROL.enable``.
   * - ``tap_trst_n``, or Test-Logic-Reset reached through ``tap_tms``
     - The TAP is in Test-Logic-Reset with IDCODE selected, and ``SCAN_CFG`` and the BIST request are cleared. A waiting BIST run is withdrawn and a running one stops, and both report not done. The functional ports are not affected.
     - The TAP follows ``tap_tms`` from the first rising edge of ``tck`` after the release. After a stopped BIST run ``pix_ready`` returns and the rate table must be loaded again.

A rate-table access that the core has already served when its reset arrives completes normally with OKAY. One that it has not served completes with SLVERR and never reaches the table, because the rate control takes no new access from the moment the core reset is first seen, four ``clk`` cycles before the core itself resets. ``reg_phase`` is high in exactly the ``clk`` cycles that end with a rising edge of ``clk_reg`` throughout every reset.
