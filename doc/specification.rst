Slice encoder specification
===========================

The slice encoder compresses one slice of a display stream to a constant 8 bits per pixel. A slice is 2,048 pixels wide and up to 4,096 lines tall. The encoder takes two 30-bit RGB pixels per cycle of the core clock (1.0 GHz up to release 1.4, 0.9 ns in release 1.5), converts them to reversible YCoCg, codes them in blocks of 8x2 pixels at one block per 8 cycles and delivers the bitstream as 64-bit words to the link layer. One block per 8 cycles is 2.0 Gpixel/s, against the 1.21 Gpixel/s that a slice of a 4096x4096 panel at 144 Hz needs.

The ports, the register map and the outcome of requests that meet on one address or resource are given in the interface document of the slice encoder. This document defines the data flow, the bitstream and every rule that a decoder or a testbench needs.

Data flow
---------

.. table:: Units along the data path

   ==================  ===========================================================  ======================
   unit                function                                                     storage
   ==================  ===========================================================  ======================
   ``pixel_input``     skid buffer on ``pix_``, YCoCg-R, assembly of 8-pixel units  none
   ``line_store``      two slice lines of units, slot mapping, block issue          8 x ``fakeram_256x64``
   ``block_former``    8x2 block and the 8 pixels above it                          none
   ``flatness``        component ranges against thresholds, flat flag               none
   ``transform``       2-D Hadamard transform by lifting, 48 coefficients           none
   ``sizer``           block size at each candidate QP                              none
   ``rate_control``    fullness, rate table, window and QP choice                   ``fakeram7_64x28``
   ``packer``          requantization and bit-plane packing into 64-bit words       none
   ``rate_buffer``     512-word FIFO                                                2 x ``fakeram_256x64``
   ``link_output``     skid buffer on ``enc_``, ``enc_last``                        none
   ``reg_block``       AXI4-Lite slave on ``clk_reg``, configuration, status        none
   ``clock_reset``     divider and gate, bypass mux, synchronizers, ``reg_phase``   none
   ``tap_controller``  IEEE 1149.1 TAP                                              none
   ``mbist``           March C- controller for all 11 macros                        none
   ==================  ===========================================================  ======================

Pixels enter at the west, are stored as 8-pixel units and leave the line store as blocks. A block is issued at most once every 8 cycles. From issue onwards a block moves through a pipeline of fixed latency with a one-cycle valid strobe at each unit boundary, and the data at a boundary is held from one strobe to the next. Nothing in the pipeline stalls. Backpressure acts only at block issue: the line store issues a block only while the rate buffer has at least 64 free words, which covers the words of every block already in flight. When the link holds ``enc_ready`` low, the rate buffer fills, block issue stops, the line store fills and ``pix_ready`` falls, in that order.

The latencies of the front end are fixed so that the rate control loop keeps up at one block per 8 cycles:

.. table:: Latencies, counted from the issue cycle of a block

   =====  ==========================================================
   cycle  event
   =====  ==========================================================
   0      block issued by the line store
   1-3    macro reads (first-line unit, unit above, second-line unit)
   5      three units registered (``ls_valid``)
   6      block formed (``blk_valid``)
   8      flat flag at the rate control (``flat_valid``)
   10     coefficients at the sizer and the packer (``coef_valid``)
   <= 17  lane sizes at the rate control (``sizes_valid``)
   <= 22  table entry of the block registered in the rate control
   =====  ==========================================================

The window of block m+2 is formed when its flat flag arrives, at least 16 + 8 = 24 cycles after block m's issue, so the entry of block m is ready two cycles before it is needed.

Size
----

The plan estimated about 47,000 placed instances. The built block, with ``QP_CANDIDATES`` at 3, has 50,808 synthesized cells and 56,369 placed instances with the 11 macros (run signoff-7), and the plan is corrected to that size. It is larger than planned because the packer and the transform hold whole blocks in flops, and because timing repair adds about 5,950 buffers, 3,558 of them for hold. No unit is padded or cut to meet the planning figure. The floorplan document breaks the count down. Release 1.1 adds the 21 cells of its ECO, so its layout has 56,390 placed instances with the macros (run peak-clear-1).

Slices and blocks
-----------------

A slice has ``SLICE_ROWS + 1`` block rows (1 to 2,048) of 256 blocks each, which is 2 to 4,096 lines. Block *b* of a row covers pixel columns 8b to 8b+7 of the row's two lines. Blocks are coded in raster order, and the block index *m* counts from 0 at the slice's first block.

Bit 60 of ``pix_data`` marks the first pair of a slice. After ``rst_n`` and after the last pair of a slice the encoder waits for such a pair and drops every pair without the mark (the count is in ``DROPPED_PAIRS``). A pair that carries the mark inside a slice is taken as an ordinary pair, and sets the interrupt status bit ``start_error``. Bits 63:61 are ignored.

The configuration of a slice (``SLICE_ROWS``, ``INIT_FULLNESS``, ``FLAT_THRESH``) is copied into a pending set in the core domain when the slice's first pair is accepted. Each unit loads its own copy from the pending set when the slice's first block passes it, so the last blocks of a slice finish with the old values while the next slice is already arriving. A later register write or a ``reg_rst_n`` changes only the next slice.

While ``CONTROL.enable`` is 0, no new slice is started: once the last pair of the current slice is accepted, ``pix_ready`` stays low. The encoder is *stopped* when ``enable`` is 0 and every word of the last accepted slice has left the ``enc_`` port. ``STATUS.stopped`` shows it.

Colour conversion
-----------------

``pix_data`` holds pixel 0 in bits 29:0 and pixel 1 in bits 59:30, each as R (bits 29:20 of the pixel), G (19:10) and B (9:0). Pixel 0 is the left one. Each pixel is converted by the reversible YCoCg-R transform, with ``>>>`` an arithmetic right shift:

.. code-block:: text

   Co = R - B
   t  = B + (Co >>> 1)
   Cg = G - t
   Y  = t + (Cg >>> 1)

Y has 10 bits (0 to 1,023). Co and Cg are 11-bit two's complement (-1,023 to 1,023). A converted pixel is stored as 32 bits: Y in bits 31:22, Co in 21:11 and Cg in 10:0. The inverse, used by the raw path and by a decoder, is:

.. code-block:: text

   t = Y - (Cg >>> 1)
   G = Cg + t
   B = t - (Co >>> 1)
   R = B + Co

Line store
----------

A unit is 8 horizontally adjacent pixels of one line, 256 bits, with pixel *i* of the unit in bits 32i+31 to 32i. Unit *u* of a line holds columns 8u to 8u+7. The store has 512 slots in eight ``fakeram_256x64`` macros. Slot *s* lies in bank ``s[8]`` at address ``s[7:0]``, and a bank's four macros hold bits 63:0, 127:64, 191:128 and 255:192 of the unit at the same address.

The store holds the first line of the current block row and the second (bottom) line of the row above. Block *b* of row *r* is built from three units: unit *b* of row *r*'s first line, unit *b* of row *r*'s second line and unit *b* of row *r-1*'s second line (the unit above). Its read frees the slots of the first-line unit and of the unit above. The second-line unit stays, because it is the unit above for row *r+1*.

Every write takes the oldest free slot. Counted from the start of row *r*'s second line, the *k*-th write (k = 0 to 511) is second-line unit *k* of row *r* for k < 256, and first-line unit k-256 of row *r+1* otherwise. Block *b*'s read frees the slot of the logical index j = 2b (first-line unit) and then j = 2b+1 (unit above), so the *k*-th free slot is that of index *k*. The *k*-th write therefore goes to the slot of index *k* of row *r*. With ``s_r(j)`` the slot of index *j* in row *r*:

.. code-block:: text

   s_{r+1}(2b)   = s_r(256 + b)     first-line unit b of row r+1
   s_{r+1}(2b+1) = s_r(b)           second-line unit b of row r, above row r+1

So ``s_{r+1}(j) = s_r(p(j))`` with ``p(j) = {~j[0], j[8:1]}``, a rotation of the nine index bits to the right by one in which the bit that moves to the top is inverted. After nine rows every bit has been inverted once, so ``p^9(j) = ~j`` and ``p^18(j) = j``. With the row count *R* cleared by ``rst_n`` and ``s_0(j) = j``, the slot is

.. code-block:: text

   n    = R mod 9
   slot = rotate_right_9(j, n) XOR mask
   mask bit i = 1 for i >= 9 - n, else 0
   mask = ~mask when R mod 18 >= 9

which the reference model checks against a free-slot queue. The writes and reads of row *R* then use:

.. table:: Slots of row *R*

   ==============================  ======================  ===========================
   access                          logical index           slot
   ==============================  ======================  ===========================
   write, first-line unit *b*      ``2b`` of row *R*       ``p^R(2b)``
   write, second-line unit *b*     ``b`` of row *R*        ``p^R(b)``
   read, first-line unit of *b*    ``2b``                  ``p^R(2b)``
   read, unit above *b*            ``2b+1``                ``p^R(2b+1)``
   read, second-line unit of *b*   ``b``                   ``p^R(b)``
   ==============================  ======================  ===========================

The row count runs on across slices, because the last 128 blocks of a slice are read while the next slice's first line is written. It is a 5-bit count modulo 18. The first block row of a slice has no line above. Its reads of the unit above still take place and still free the slot, but the data is not used.

Writes wait for their free slot: write *k* may happen only after free *k*. Block *b* may be issued only once second-line unit *b* is complete. Second-line unit 0 of each row can't be written before block 0 frees a slot, so block 0 takes it from the unit holding register, not from a macro. For the same reason every block whose second-line unit has not yet been written takes it from the holding register. The order of writes and frees does not depend on stalls, so the mapping holds under backpressure on either side.

A bank is one port. Writes use cycles 0 and 4 of a free-running 8-cycle count, and the three reads of an issued block use the following cycles 1, 2 and 3 (first-line unit, unit above, second-line unit), so no two accesses meet on a bank. A block is issued at cycle 0 of the count.

Block
-----

A block has 16 pixels, row 0 (from the first line) and row 1 (from the second line), columns 0 to 7 in each. Its 8 pixels above are columns 0 to 7 of the row above's second line. The block carries its flags: first block of a slice, first block row of a slice, last block of a slice.

Flatness
--------

For each component (Y, Co, Cg) the range is the maximum minus the minimum over the 16 block pixels and, except in the first block row of a slice, the 8 pixels above. The block is flat when the range of every component is at most its threshold: ``FLAT_THRESH`` bits 7:0 for Y, 15:8 for Co and 23:16 for Cg.

Transform
---------

The transform works on each component alone and is exactly reversible. Its step is the lifting butterfly ``B(a, b)``:

.. code-block:: text

   d = a - b
   s = b + (d >>> 1)        (s is floor((a + b) / 2))
   inverse: b = s - (d >>> 1), a = d + b

The 8-point modified Hadamard transform of x0 to x7 takes three equal stages. Each stage maps its inputs v0 to v7 to w0 to w7 with ``(w_i, w_{4+i}) = B(v_{2i}, v_{2i+1})`` for i = 0 to 3, where B returns (s, d). Both block rows are transformed, giving ``R0_0..R0_7`` and ``R1_0..R1_7``. The column step is ``(C_k, C_{8+k}) = B(R0_k, R1_k)`` for k = 0 to 7, which gives the 16 coefficients C_0 to C_15 of the component. C_0 is close to the block mean, and each lifting step rounds down.

An s output lies within the range of its inputs, and each difference doubles the range, so after the four stages every coefficient of any component fits in 15-bit two's complement (magnitude at most 16 x 1,023 = 16,368). Y enters as a non-negative 11-bit value.

The block's 48 coefficients are numbered n = 16c + k, with component c = 0 (Y), 1 (Co), 2 (Cg). Group g (0 to 11) holds coefficients 4g to 4g+3.

Quantization
------------

A QP runs from 0 to 15. A coefficient is quantized toward zero:

.. code-block:: text

   q = c >= 0 ? (c >> QP) : -((-c) >> QP)

and mapped to an unsigned value ``v = q >= 0 ? 2q : -2q - 1``, which fits in 15 bits. A decoder rebuilds ``c' = 0`` for q = 0, and otherwise ``|c'| = (|q| << QP) + (QP > 0 ? 1 << (QP - 1) : 0)`` with the sign of q. At QP 15 every coefficient quantizes to 0.

Sizer and group codes
---------------------

The number of planes of a group is ``P = bit length of the largest v in the group`` (0 to 15). Each group takes the cheapest of three codes:

.. table:: Group codes

   ========  ================  =====================  ===================  ==================
   code      when              prefix                 data bits            cost (bits)
   ========  ================  =====================  ===================  ==================
   zero      P = 0             ``0``                  none                 1
   sparse    one v nonzero     ``11``, P-1, index     P                    8 + P
   dense     P > 0             ``10``, P-1            4P                   6 + 4P
   ========  ================  =====================  ===================  ==================

P-1 is sent as 4 bits and the index of the nonzero value (0 to 3) as 2 bits, both MSB first. Sparse costs less than dense whenever it applies, so the choice is fixed by P and the number of nonzero values.

The coded size of a block at a QP is ``5 + sum of the 12 group costs``, between 17 and 797 bits. A block coded raw takes 485 bits (a 5-bit header and 480 bits of RGB). The size at a QP is the coded size if it is at most 485, else 485 and the block is raw at that QP.

The sizer computes the size for each of ``QP_CANDIDATES`` lanes (3 to 7, set at synthesis, 3 as delivered). Lane *i* works at ``QP = window start + i``.

Rate control
------------

The rate control tracks a virtual buffer of 32,768 bits that drains 128 bits (8 bits per pixel) per block. F_m is the fullness after block m. The table entry E_m is the rate-table word at address ``F_m >> 9``. At a slice start ``F_{-1} = F_{-2} = INIT_FULLNESS`` of the slice and ``E_{-1} = E_{-2}`` is the entry at that fullness. The high mark is ``HIGH_MARK = 32,767 - 3 x 357 = 31,696``, since a block raises the fullness by at most 485 - 128 = 357 bits.

The window of block *m* is fixed two blocks earlier, from ``E = E_{m-2}`` and ``F = F_{m-2}``, and from block m's own flat flag. With L = ``QP_CANDIDATES``, signed arithmetic and these steps in order:

.. code-block:: text

   if F > HIGH_MARK:   start = 16 - L
   elif flat(m):       start = min(E.flat_qp, 16 - L)
   else:
       start = E.centre - (L >> 1)
       if start > E.max_qp - (L - 1): start = E.max_qp - (L - 1)
       if start < E.min_qp:           start = E.min_qp
       if start < 0:                  start = 0
       if start > 16 - L:             start = 16 - L

The QP of block *m* is chosen from its lane sizes with ``E_{m-1}`` and ``F_{m-1}``:

.. code-block:: text

   budget = E_{m-1}.budget
   if F_{m-1} > HIGH_MARK: budget = min(budget, 128)
   lane   = smallest i with size_i <= budget, else L - 1
   QP(m)  = start(m) + lane
   size   = size_lane
   raw    = block is raw at QP(m)
   F_m    = min(max(F_{m-1} + size - 128, 0), 32,767)
   stuff  = max(128 - F_{m-1} - size, 0)

Above the high mark the window holds QP 15, whose blocks take 17 bits, and the budget is at most 128, so the fullness can't rise. Between the high mark and the mark at which both rules apply, fullness rises by at most two blocks of 357 bits, which stays below 32,767, so the saturation never acts, whatever the table holds.

The entry at the next slice's initial fullness is read in a spare cycle of the loop as soon as the pending configuration is taken, long before that slice's first block arrives.

The loop takes 8 cycles per block, which is the block period, so it can't be pipelined further:

.. table:: Rate control loop

   =====  =================================================================
   cycle  step
   =====  =================================================================
   0      lane sizes of block m valid; compare each with the budget of E_{m-1}
   1      select the lane, register QP(m), lane, raw and size
   2      F_m = F_{m-1} + size - 128, saturated; stuffing count
   3      table address F_m >> 9
   4      rate-table read
   5      E_m registered; window of block m+2 can be formed
   6, 7   rate-table access from the register block
   =====  =================================================================

Rate-table entry
----------------

.. table:: Rate-table entry (28 bits)

   ========  ============  ============================================
   bits      field         meaning
   ========  ============  ============================================
   9:0       ``budget``    bits allowed for the next block (0 to 1,023)
   13:10     ``min_qp``    lowest QP of a window
   17:14     ``max_qp``    highest QP of a window
   21:18     ``flat_qp``   first QP of a flat block's window
   25:22     ``centre``    centre of the window
   27:26     reserved      written as 0, ignored
   ========  ============  ============================================

The table is written only while the encoder is stopped, so a decoder uses one table for the whole slice.

Bitstream
---------

A slice's stream is its blocks in order, each followed by its stuffing bits (zeros), then zero bits up to a whole 64-bit word. Bits are packed MSB first: the first bit of a slice is bit 63 of its first word. ``enc_last`` marks the slice's last word.

A block starts with a 5-bit header: raw flag, flat flag and the 3-bit lane index, MSB first. A raw block then carries its 16 pixels in RGB, row 0 columns 0 to 7 and then row 1, each as R, G and B of 10 bits MSB first (480 bits). The RGB values come from the inverse YCoCg-R of the stored pixels, so they equal the input.

A coded block carries, after the header, the 12 group prefixes in group order and then the data planes, MSB plane first:

.. code-block:: text

   for plane t = 14 down to 0:
       for group g = 0 to 11 with P_g > t:
           dense:  bit t of v_{4g}, v_{4g+1}, v_{4g+2}, v_{4g+3}
           sparse: bit t of the nonzero v

A decoder that mirrors the fullness, the window rule and the table recovers every QP from the flat flag and the lane index. Its rebuilt pixels equal the input at QP 0 and in raw blocks. Otherwise the coefficient error is below 2^QP, the inverse lifting steps grow it by at most 1.5 per stage, and each rebuilt RGB component lies within ``16 x 2^QP`` of the input after clipping to 0 to 1,023.

Rate buffer and output
----------------------

The packer writes words into a 512-word FIFO, 32 kbit, whose even word addresses are in macro 8 and odd ones in macro 9. A write and a read that meet on one macro in a cycle give the write priority, and the read is tried again in the next cycle. The rate buffer reads ahead into a queue of three words, taking a word from each macro in one cycle when it has fallen behind, and ``link_output`` holds the port word and one skid word, so a retry never shows at ``enc_valid``. Each word carries its ``enc_last`` flag. The flags are kept beside the macros as the word addresses of up to four slice ends, because a slice can be as short as a few words when its initial fullness is high, and the line store issues no block while fewer than two of those entries are free.

Clocks and resets
-----------------

``clk`` runs the core. ``clk_reg`` is ``clk`` divided by two: a clock gate passes the ``clk`` pulse of every other cycle, enabled by the next state of a divider flop, and the clock mux ``clock_mux`` after it selects the divided clock in functional use and ``clk`` itself in test mode (section Release 1.5, The divided clock; up to release 1.4 the divider flop itself gave the divided clock). ``reg_phase`` is high in every ``clk`` cycle that ends with a rising edge of ``clk_reg``. ``tck`` (port ``tap_tck``) clocks only the TAP and is asynchronous to both.

Every reset of the core and register domains is asserted and released synchronously in the domain that it resets. Each ``reset_sync`` has two flops with an asynchronous clear, which release it, followed by two plain flops, so the reset enters ordinary logic on a clock edge of its domain. The ports cannot wait for that: from the fall of the reset port, which clears the release flops at once, until the reset has ended in the logic behind them, the ready and valid outputs of the ports that the reset closes are held low (interface document, section Resets). In test mode each synchronized reset is replaced by its raw port. The TAP is the exception: ``tap_trst_n`` clears it asynchronously, as IEEE 1149.1 requires.

.. table:: Resets

   ===============  ==========================================================================  ==========================================
   reset            resets                                                                      other domains
   ===============  ==========================================================================  ==========================================
   ``rst_n``        data path, line store with its row count, rate control, rate buffer,        keep running, registers keep their values
                    output, BIST controller, pending configuration
   ``reg_rst_n``    register block and AXI4-Lite handshakes                                     the core finishes every slice from its own
                                                                                                copies of the configuration
   ``tap_trst_n``   TAP controller, ``SCAN_CFG`` with test mode, BIST request, and the          functional operation goes on; a waiting
                    same for Test-Logic-Reset reached through ``tap_tms``                       or running BIST stops and reports not done
   ===============  ==========================================================================  ==========================================

The core reset is also taken into the ``clk_reg`` domain, where it holds the AXI4-Lite ready outputs low. The core itself resets four ``clk`` cycles after its reset is first seen in the ``clk`` domain, so the ready outputs are already low when the rate-table slot stops. After the core reset ends, the ready outputs stay low until the rate-table slot runs again.

The divider is cleared only when ``rst_n`` and ``reg_rst_n`` are both low. A ``reset_sync`` on ``clk`` whose asynchronous input is that condition, followed by two plain flops, gives a one-cycle pulse on ``clk`` when the condition ends, and the pulse clears the divider, so ``clk_reg`` restarts in a known phase. While both resets are low the divider keeps toggling, so the register domain is clocked and reset throughout. The register domain's own reset synchronizer is held in reset until the pulse has passed. Either reset alone leaves ``clk_reg`` and ``reg_phase`` running.

Clock gates (``clock_gate``, an integrated clock gate with its test enable on ``scan_en``) stop the data path from the last ``enc_last`` of a slice until the next slice's first pair, and the BIST controller when no test runs. Each macro's clock is gated by its access enable inside its wrapper. Since release 1.2, 19 more gates clock the register groups that load at most once per block or per slice only on the edges where they load (section Release 1.2).

Test
----

Scan
^^^^

Every flop on ``clk`` and ``clk_reg`` is a scan flop, except the TAP with the flops that take its outputs into ``clk``, the other synchronizers, the reset synchronizers and the divider with its clearing chain, which run on other clocks, cross between clocks or make the clocks and resets that scan needs. Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``, their lengths within 8 flops of each other, with a lockup latch where a chain passes from the ``clk`` tree to the ``clk_reg`` tree or back. Chains are stitched by placement and their order is written out for the test hand-off. ``scan_en`` selects shift. Test mode comes from the TAP's ``SCAN_CFG`` register and must be set before scan.

TAP
^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which ``tap_trst_n`` and the Test-Logic-Reset state set to IDCODE. Both also clear ``SCAN_CFG`` and the BIST request. ``SCAN_CFG``, BIST_RUN and the instruction register take their new value on the rising edge of ``tck`` that leaves Update-DR or Update-IR, half a ``tck`` period after the update edge of IEEE 1149.1. ``tap_tdo`` changes on the falling edge of ``tck``.

.. table:: TAP instructions

   ===============  ======  ==========  =====================================================================
   instruction      code    DR length   function
   ===============  ======  ==========  =====================================================================
   IDCODE           0001    32          device identification; bit 0 is 1, other fields set at integration
   SCAN_CFG         0010    3           bit 0 test mode, bit 1 BIST inhibit, bit 2 AXI4-Lite inhibit.
                                        Capture-DR loads its current value
   BIST_RUN         0011    1           Update-DR with 1 starts a BIST run, and during a run restarts it
   BIST_STATUS      0100    13          bit 0 done, bit 1 pass, bits 12:2 fail map by macro number
   BYPASS           1111    1           bypass; every other code also selects it
   ===============  ======  ==========  =====================================================================

Memory BIST
^^^^^^^^^^^

The BIST runs March C- on all 11 macros in parallel, once with a solid background (all zeros) and once with a checkerboard (0x5555...5 at even addresses, 0xAAAA...A at odd ones), where w0 writes the background and w1 its inverse:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each read or write takes one cycle, so each background takes 10 x 256 = 2,560 cycles and the whole run 5,120 cycles plus a few cycles of start and drain, against the limit of 20,000. The 64-word rate table has its own 6-bit address counter, which counts up or down with the element, and is accessed only in the first 64 counts of each element. A macro fails when any of its reads differs from the expected word. The fail map gives macro numbers 0 to 7 for the line store (bank 0 bits 63:0 to 255:192, then bank 1), 8 and 9 for the rate buffer and 10 for the rate table.

A run starts only while the encoder is stopped and ``SCAN_CFG`` bit 1 is 0. It waits for that otherwise. The request reaches the controller at the Update-DR itself, so ``tck`` may stop in Run-Test/Idle after it. ``SCAN_CFG`` bit 1 enters ``clk`` through three flops and acts within four ``clk`` cycles of the rising edge of ``tck`` that leaves its Update-DR. ``BIST_STATUS`` bit 0 (done) is 0 from the Update-DR that requests a run until that run ends. A TAP reset (``tap_trst_n``, or Test-Logic-Reset reached through ``tap_tms``) stops a waiting or running run with done at 0, and so does ``rst_n``. No run follows either until the host requests one. While a run is active, ``pix_ready`` is low. It leaves the checkerboard in the rate table (0x5555555 at even entries, 0xAAAAAAA at odd ones), and the table must be loaded again. While a run is active the rate table belongs to the BIST, so a register access to ``RATE_TABLE`` gets SLVERR and changes nothing, although the encoder counts as stopped.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the routed database of release 1.0: a write to ``PEAK_FULLNESS`` clears it. Its behaviour at the ports is given in the interface document, sections Register map and Clearing PEAK_FULLNESS. Release 1.0 keeps its RTL, constraints and flow, so that the build of release 1.0 is repeated exactly and the ECO starts from its final database.

Logic
^^^^^

The register block drives ``peak_clear`` while it performs a write to byte address 0x030 (word 0x00C), that is, in the ``clk_reg`` cycle in which the state is ACCEPT, no read waits, and both the address and the data of the write have been taken. ``wdata`` and ``wstrb`` are not decoded. In the rate control ``peak_fullness`` takes 0 while ``peak_clear`` is high, ahead of the update by a larger F_m and behind the core reset.

``peak_clear`` is launched by ``clk_reg`` flops and captured by ``clk`` flops in the rate control, which runs on the free-running ``clk`` and not on the gated data path clock. ``clk_reg`` is ``clk`` divided by two in functional use, so the rate control sees the clear at two ``clk`` edges, and in test mode at one. No flop and no synchronizer is added. The path is timed as a ``clk_reg`` to ``clk`` path of one ``clk`` period, like the other register-to-core paths, and needs no exception.

.. table:: ECO cells

   ================================  ===============  ===============================================================
   cells                             type             function
   ================================  ===============  ===============================================================
   ``peak_clear_idle``               AND5x1           state ACCEPT, no read waiting, word address bits 0 and 1 low
   ``peak_clear_word``               AND5x1           word address bits 4 to 8 low
   ``peak_clear_zero``               AND3x1           both of the above and word address bit 9 low
   ``peak_clear_one``                OR4x1            low when address and data are taken and word address bits 2 and 3 are high
   ``peak_clear_ones_inverter``      INVx1            inverts ``peak_clear_one``
   ``peak_clear_decode``             NAND2x2          ``peak_keep``, low while ``peak_clear`` would be high
   ``peak_clear_gate_0`` to ``_14``  AND2x2           next state of ``peak_fullness[i]`` AND ``peak_keep``
   ================================  ===============  ===============================================================

The decode takes the flops' QN outputs, since every scan flop of the kit has only QN, so the bits that must be 1 enter the OR and the others the ANDs. Each AND2 stands between the old next-state logic of one ``peak_fullness`` flop and its D pin, so the existing logic, with its reset and update terms, is kept and gated.

ECO plan
^^^^^^^^

The ECO script (``eco/peak_clear/eco.tcl``) works on the final database of release 1.0. It removes the filler cells, creates the 21 cells with the nets between them, places each decode cell at the mean position of the pins that it joins, next to the register block's state and address flops, and each AND2 at its ``peak_fullness`` flop, and legalizes only the new cells while every other cell is locked. It then destroys the wires of the touched nets, routes them with incremental global and detailed routing up to M7, the top signal layer of release 1.0, places the fillers again, connects the supplies and checks the rules. With M6 as the top layer the router would route again every net that has a wire on M7 (1,644 nets), so the top stays at M7 and the frozen check shows that nothing on M7 changes. No flop is added, so the scan chains, their order file and the clock tree are those of release 1.0, and the twelve chains keep their lengths of 861 and 862 flops.

The nets that change are the 15 old next-state nets, whose load moves from the flop to its AND2, the 15 new D nets, the 6 new nets of the decode and ``peak_keep``, and the QN nets of the 15 flops that the decode reads (``state[1:0]``, ``ar_full``, ``aw_full``, ``w_full`` and ``aw_word[9:0]``): 51 nets. The ECO's sign-off configuration holds these figures as targets: 21 cells added, none removed, resized or moved, and 51 nets routed again. Its frozen table keeps the ports, pin shapes and order, the outline, the clock tree, the placement of every cell of release 1.0, and the wires and vias of M7 to M9, which carry the upper straps of the power grid.

The decode stands about 15 um from the ``peak_fullness`` flops, where the placer put the register block beside the rate control for the read path of the same register. The new path has the full ``clk`` period less the later clock arrival at the register block (136 ps at SS, ``clk_reg`` at 381 ps against ``clk`` at 245 ps at the ``peak_fullness`` flops), and the AND2 adds 26 ps to the worst update path of ``peak_fullness``. Both leave over 300 ps of setup slack at SS and 51 ps of hold at FF on the new paths.

Release 1.1 is checked as release 1.0 is. ``make signoff`` builds release 1.0, applies the patches to a copy of its sources, synthesizes the patched RTL with release 1.0's script (the netlist that the ECO netlist is proved equal to), runs the ECO and the flow's final report and GDS on its database, and runs the own checks on both layouts: the floorplan and chain rules, the clock report, the SLVT share, the chain shift with the chain order file of release 1.1, BIST through the TAP and the four-state reset check on the ECO netlist, and the equivalence of the ECO netlist with the patched RTL. The hand-off views of release 1.1 are built from the ECO's database with the read-backs of release 1.0. The LEF abstract and the chain order are those of release 1.0, and the GDS, netlist, SPEF and timing models are new.

Release 1.2
-----------

Release 1.2 is the function of release 1.1 in a new full build that recovers power and area. The ports, the register map, the behaviour at every port and every limit stay as they are. Four changes make it: clock gates on the register groups that load rarely, a clock tree whose gated branches match the ungated leaves at SS and FF, hold repair that pads only the ends under the margin, and an outline derived again from the smaller netlist.

Measured breakdown
^^^^^^^^^^^^^^^^^^

Run power-1 split the sign-off power and cell area of release 1.1 by class (``make power-breakdown``), and run register-census-1 measured how often every register group loads under the ``workload`` test (``make register-census``). Of the 54.3 mW, 31.0 mW is the eleven macros as the limits count them and 23.3 mW is logic and clock.

.. table:: Logic and clock power of release 1.1 at the workload (run power-1)

   ==================================  ======  =======  ==============
   class                               mW      share    area um\ :sup:`2`
   ==================================  ======  =======  ==============
   register clock pins (estimate)      13.74   59.0%
   combinational logic                 3.12    13.4%    3,825
   clock tree buffers                  2.48    10.6%    99
   registers, internal and data        1.49    6.4%     3,795
   other repair cells                  1.31    5.6%     265
   clock wires                         0.91    3.9%
   hold buffers                        0.23    1.0%     310
   clock gates                         0.01    0.1%     3
   ==================================  ======  =======  ==============

The clock pins of the 10,409 flops take most of it, 1.32 uW a flop on average, and the clock reaches 6,130 flops that hold their value through a load enable (6,635 hold multiplexers in the synthesized netlist). Of these, 3,339 load at most once per block and 180 only at slice or configuration changes. The packer, the transform and the line store hold 80% of the gated candidates. Hold buffers cost little power but 310 um\ :sup:`2` of area, and the hold multiplexers of the rarely loaded groups are part of the combinational logic.

Clock gates
^^^^^^^^^^^

A register group gets a gate when it holds through a load enable, loads at most once per block or per slice under the workload, has at least 8 flops under one enable and takes that enable from registers through a few cells, never from an input port or a macro output. Each gate is a ``clock_gate`` with its test enable on ``scan_en``, so it is open in shift, and the group's flops load on every edge that it passes, so synthesis drops their hold multiplexers. The 19 gates take 3,303 flops off the free clocks (run register-census-1 lists each with its enable, depth and load rate).

.. table:: Clock gates of release 1.2

   =====================  =====  =====  ========================================  ==========
   unit                   gates  flops  groups                                    clock
   =====================  =====  =====  ========================================  ==========
   ``pixel_input``        1      50     pending configuration                     ``clk``
   ``line_store``         1      12     row count and first-row flag              ``clk``
   ``line_store``         3      1,283  block stages and block outputs            data path
   ``rate_control``       5      132    slice-start state, table word, loop       ``clk``
                                        history, chosen lane, decision
   ``flatness``           1      24     flatness threshold                        data path
   ``transform``          2      1,090  second-row sums, pixels and flags         data path
   ``sizer``              1      39     lane sizes                                data path
   ``packer``             5      673    slot pixels, early and final group codes  data path
   =====================  =====  =====  ========================================  ==========

A gate on the data path clock sits behind ``u_datapath_gate``, so its flops see an edge only when both enables are high. The line store's block stages were moved there after a trial layout: they load only while a block is in the line store, when ``store_busy`` holds the data path gate open, and on the same branch their hold checks into the block former keep most of the clock tree as a common path. Groups that are reset take the core reset into their enable, as ``u_datapath_gate`` does. ``peak_fullness`` keeps its enable, so the clear of ``PEAK_FULLNESS`` is unchanged. The register block's groups on ``clk_reg`` keep their enables, because that tree already reaches 381 ps against its limit of 420 ps.

The enable of a gate is captured by the gate's latch while its clock is low and must arrive before the rising edge at the gate, which lies earlier in the tree than its flops by the gate and the branch behind it. Every enable is launched by registers through at most six cells of the synthesized netlist, not counting the buffers that layout adds. Most come from the gate's own unit. The packer's gates also take ``coef_valid`` from the transform and ``dec_valid`` from the rate control, the history gate takes the sizer's strobe, the threshold gate the block former's, and the two gates of reset groups take the core reset. Sign-off times every enable as a clock gating check in every mode at both corners. In capture the gates work as in functional use, with enables from the scanned state. In shift they are open, and the chains cross between gated and ungated branches of the one ``clk`` tree, whose hold checks the flow repairs; lockup latches stay where a chain changes between the ``clk`` and ``clk_reg`` trees.

Clock tree and hold repair
^^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL names the kit's RVT ``ICGx1`` for every gate. A flop behind a data path group's gate sits two gates deep, and the tree builder holds every other leaf back to that depth, so a trial layout had ``clk`` at 335 to 360 ps at SS against the limit of 350 ps. The flow therefore places every RTL gate on the LVT ``ICGx2`` before the tree is built, which took ``clk`` back to 279 to 311 ps. The tree builder balances a gated branch at one corner. After the tree is built the flow trims every RTL clock gate at SS and FF together: it may move the gate's clock pin to a nearby tree net of the same branch, put up to two delay buffers ahead of it and resize the buffers right behind it, and keeps a change only if the worse corner improves. Each gate is aimed at the mean arrival of the ungated registers of its branch, except the line store's block stages, which feed one another and the block former with no logic between. These are aimed 18 ps (the two stages fed by the macros) and 6 ps (the block outputs) later, because most of their hold checks lay 0 to 8 ps under the margin at equal means, and the macro outputs that load the first stages launch about 40 ps early. The trim lands these branches 6 to 8 ps short of their aim at FF. An aim that matches no gate stops the flow. Buffers that a moved gate leaves without a load are removed, and the final stage fails on any cell that drives nothing. Insertion must stay within 350 ps (``clk``) and 420 ps (``clk_reg``), and skew within 80 ps, at SS, TT and FF.

The global-route stage pads hold only at the ends under the flow's 8 ps margin, where release 1.1's repair went on padding ends that already met it (run hold-2). The ECO stage then times each mode on extracted wires and pads the few ends that extraction takes below 8 ps, again only those. The BIST result exceptions are taken back before the scan swap destroys their flops and applied again right after it, so no stage runs without them.

Outline
^^^^^^^

The outline is derived from the synthesized netlist as release 1.0's was (floorplan document, section Outline), at 53% utilization of the core with the macros and 1.2:1, and frozen with the netlist. ``scripts/derive_outline`` gives release 1.0's outline exactly from its instance area.

.. table:: Outline of release 1.2

   ==========================================  ===================  ===================
   item                                        release 1.1          release 1.2
   ==========================================  ===================  ===================
   standard cells of the synthesized netlist   6,978 um\ :sup:`2`   6,598 um\ :sup:`2`
   macros                                      7,110 um\ :sup:`2`   7,110 um\ :sup:`2`
   core at 53% utilization                     178.686 x 148.770    176.148 x 146.880
   die                                         183.006 x 153.090    180.468 x 151.200
   die area                                    28,016 um\ :sup:`2`  27,287 um\ :sup:`2`
   ==========================================  ===================  ===================

The core is 1.89 um lower and 2.54 um narrower. The band between the two rows of line store macros shrinks from 64.8 um to 62.9 um and still holds the pixel input and the ``pix_`` pins. Every pin keeps its edge, its order and its place along the edge of release 1.1 (``flow/pin_order.txt``, written by ``scripts/pin_order`` from release 1.1's DEF), scaled to the new edge or, on the west and east edges, to the band, and the floorplan check fails on a pin out of that order. The bumps keep their 48 um pitch from the core's corner (the same 12 bump positions), signals M2 to M7 and power M8 and M9. The integration notes give what changes for the chip.

Targets
^^^^^^^

.. table:: Targets of release 1.2

   =======================  ==============  ==========  ===============================================
   figure                   release 1.1     target      derivation
   =======================  ==============  ==========  ===============================================
   ``power_mw``             54.3            50.0        a trial layout of the gated RTL read 48.9 mW;
                                                        1.1 mW is left for the final build, 19% less
                                                        logic and clock power than release 1.1
   ``cell_area_um2``        8,300           7,900       trial layouts read 7,700 to 7,829 um\ :sup:`2`
                                                        with 1,866 to 3,322 hold buffers
   hold buffers             3,558           1,800       half of release 1.1's; the hold census fails
                                                        above it
   ``die_area_um2``         28,016          27,287      the frozen outline above
   ``setup_slack_ns``       0.0467          0.025       half of release 1.1's margin may be spent
   =======================  ==============  ==========  ===============================================

Every limit of the requirements holds as for release 1.0. The configuration carries the four sign-off figures as goals, and the hold census (``make hold-census``, part of ``make signoff``) fails above 1,800 hold buffers.

Release 1.3
-----------

Release 1.3 is release 1.2's function, RTL, outline and pins, built again with spare cells in the base layers, so that a later function change can be made in metal alone. Four encoders of this block go onto one chip, and the next change on the block is planned as a metal-only ECO on release 1.3's routed database, judged by the sign-off's frozen check with the base layers kept. The ports, the register map, the behaviour at every port, the locked testbench and every limit stay as they are.

Spare cells
^^^^^^^^^^^

Release 1.1's change added 21 cells: a two-input AND ahead of each of 15 register inputs, two AND5, an AND3, an OR4, an inverter and a NAND2 for the decode. A change of that kind to a register field, a condition or a counter bit needs two-input gates of both polarities (every scan flop of the kit has only QN, so a decode takes whichever polarity the flop gives), inverters and buffers, a multiplexer for a new load enable (an AO22, or an AOI21 or OAI21 with an inverter), an XOR and an XNOR for a counter bit, and registers. Wider gates are built from two-input ones. Each island holds the mix below, and the 6 islands whose centre lies where release 1.2 placed most of the transform, sizer and packer cells (x 92 to 152 um, y 18 to 124 um, the 10th to 90th percentiles of those units' cells in run signoff-13) hold it twice.

.. table:: Mix of one spare island

   ================  =====  ============================================
   cell              count  use
   ================  =====  ============================================
   ``AND2x2``        3      gating a register input, decode
   ``OR2x2``         2      decode, set terms
   ``NAND2x1``       2      decode, the AND of two QN outputs inverted
   ``NOR2x1``        2      the AND of two QN outputs
   ``INVx1``         2      polarity
   ``BUFx2``         2      a long new net, a delay for hold
   ``AO22x1``        1      multiplexer with both selects
   ``AOI21x1``       1      multiplexer or enable with an inverter
   ``OAI21x1``       1      clear or set term
   ``XOR2x1``        1      counter bit
   ``XNOR2x1``       1      counter bit
   ``SDFHx1``        2      register
   ``TIELOx1``       1      ties every spare input but those below
   ``TIEHIx1``       1      ties the inputs of the inverters and buffers
   ================  =====  ============================================

Islands stand on a square grid of 25 um pitch over the core. A grid point inside a macro or its halo moves to the nearest point of the standard-cell area within half a pitch, or is dropped, and islands are then added at the farthest point until every point of the standard-cell area (on a 2 um grid) is within 25 um of an island. Each island's cells are placed in the rows nearest its centre within 4 um of it, on free sites between the taps. The layout of release 1.3 has 33 islands: 780 spare cells and 66 tie cells, 99.0 um\ :sup:`2`, with every point of the standard-cell area within 19.3 um of an island. The spare cells are 1.5% of the 50,853 placed standard cells (run signoff-15). Counted at the floorplan, the spares take the utilization on the frozen outline from 52.98% to 53.37%, within the floorplan rule of 53 +- 1%.

The islands are also sized for a change of release 1.1's size with two new registers: 15 gates that can form an AND of two flops (an AND2, or a NOR2 of their QN outputs), 30 two-input gates in all, an inverter and two registers. Within 25 um of a point there are two to four islands, which hold such a change at only 36% of the points, so the change takes its cells from the islands within 50 um, and the floorplan step fails unless every point of the standard-cell area has them within that reach (at 40 um, 269 of 4,457 points fall short, and the step fails). Doubling the islands to hold the change within 25 um would take the spare area to about 200 um\ :sup:`2` and the cell area past its target. A wire of 50 um adds about 30 ps at SS, which a register change of this kind affords (release 1.1's new path had over 300 ps of setup slack).

Every spare input is tied to its island's tie net, so that a metal change frees an input by cutting one wire, and every spare output is left unconnected. The spare registers are not on the scan chains, and their clock, data, scan input and scan enable are tied low.

A metal change clocks a spare register from a leaf net of the ``clk`` tree (the nets ``clknet_leaf_*_clk`` of the ungated tree, or a leaf behind the gate of the group that the register joins, with that group's enable), cutting its clock tie. The hand-off's spare cell list names each island's nearest ungated leaf with its distance and the skew that the added branch costs that leaf, between 0.2 and 8.8 ps. That skew is against the leaf's own registers. Hold and setup depend on the register that the spare register feeds or is fed by, whose clock can arrive up to 21 ps later at FF within 25 um of an island, so the change chooses the leaf by its arrival against those registers, puts an island's BUFx2 into a path that lacks hold, and is judged by the sign-off's timing on extracted wires at both corners.

A metal change clears dont_touch on the spare cells that it uses and on their tie nets before it edits them, since the database refuses to connect or disconnect a pin of a dont_touch cell or net, and sets it again on the tie nets and the unused cells once the edit is made. It runs no step that places or sizes a cell, which the frozen check of the base layers judges. A spare register taken into use joins the nearest chain of its clock (scan input from a neighbour, scan enable on ``scan_en``), which keeps the chains within 8 flops of each other, and the change writes the chain order file again and runs the chain shift. Otherwise scan can neither load nor read the new register.

All spare cells and their tie nets are named with the prefix ``spare_`` (``spare_i07_sdfhx1_1``, ``spare_i07_tielo``, ``spare_i07_tie_low``), are created after the power grid and before global placement, are placed FIRM, and every cell but the registers and both tie nets are marked dont_touch. The tree builder stops on a dont_touch register, so the spare registers are left free, and no step reaches them since their only nets are the dont_touch tie nets. The steps of the flow that could move, size, buffer or remove a spare cell, and what stops each, are listed below.

.. table:: Flow steps that could change a spare cell

   ================================================  =================================================
   step                                              what stops it
   ================================================  =================================================
   removal of unloaded logic, tie fanout repair and  they run in the floorplan step, before the spares
   buffer removal at the floorplan                   are made
   buffer removal before global placement            dont_touch on the spare buffers
   global and detailed placement, legalization in    FIRM placement
   every later stage, filler insertion
   design repair (slew, capacitance, fanout, wire    dont_touch on the cells and the tie nets; the
   length) after placement, the tree and global      repair reports the 33 tie cells as held
   route
   timing repair, hold repair, the ECO stage         dont_touch; spare outputs have no net, so no path
                                                     reaches a spare cell
   the scan stitch, its sweep of cells that drive    the stitch and the reorder leave out the prefix
   nothing, and the chain reorder after the tree
   the trim's removal of clock buffers without a     it removes only buffers on clock nets
   load
   the final check of cells that drive nothing       it lists spare cells by the prefix
   ================================================  =================================================

``make spare-check`` compares every spare cell of the final layout with the list that the floorplan wrote: the same cell, location, orientation and FIRM status, every input on its island's tie net and every output unconnected, and no other cell with the prefix.

Where a check would flag a spare cell, it names the prefix with its reason and still fails on any other cell. The check of cells that drive nothing lists the 780 spare cells as driving nothing by design and fails on a planted inverter outside the prefix (fault ``unloaded_cell``). The chain rule of the floorplan check counts the 78 spare registers apart from the 10,340 scan flops of the chains.

Clock tree with spare islands
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spare islands change the placement, and with it the tree that the tree builder makes. In the first layout with spares, ``clk`` reached 286.9 to 356.5 ps at SS against 287.8 to 329.0 ps in release 1.2, past the limit of 350 ps, and the hold buffers rose from 1,470 to 2,035. The late branch was the data path gate's: the line store's block stages at 347 to 356 ps and the block former at 342 to 345 ps. Two things of the trim made it. The data path branch came out of the tree builder 14.8 ps early at SS, and the trim brought its mean to the aim by making the buffer behind the gate a BUFx8 at a fanout of 12, whose slow edge slowed the far leaves most (a BUFx4 stage behind it took 62.7 ps). The gates trimmed later in the same pass then moved the line store's branches by up to 25 ps after their own trim, as the clock gate landing check showed (section Clock gate landing).

The trim therefore never makes a buffer behind a gate weaker than the tree builder left it, so a branch is delayed only by delay buffers ahead of its gate, which move it as a whole, and it runs a second pass over every gate once the first pass is legalized. The second pass starts from the delay buffers that the first left and keeps them unless a trial beats them. With both, ``clk`` is at 287.1 to 323.7 ps at SS with 36.6 ps of skew in a trial layout, below release 1.2's 329.0 ps and 41.2 ps, and the hold buffers fall to 1,597. The release's figures are given in its run record.

Hold at sign-off
^^^^^^^^^^^^^^^^

Release 1.2's sign-off read its worst hold at FF as +5.5 ps in shift and capture, from ``u_reg_block.cfg_flat_thresh[7]`` on ``clk_reg`` into ``u_pixel_input.pend_flat_thresh[7]`` behind the pending configuration's gate, where the ECO stage read +8.1 ps and so left the path. The cause is the parasitics. The ECO stage extracted with the router's own extractor, which reads about 10% more wire capacitance than openroad's extraction that the sign-off runs (54.9 against 60.2 pF in total at FF, a per-net median of 0.87). On the extra capacitance the launch side of that path, the eight delay buffers behind the clock mux and the ``clk_reg`` tree, gained 1.8 ps, and the capture side 0.9 ps. With the sign-off's parasitics the router's timer read +5.6 ps on the same database. The gate's clock arc with its test enable held (the router's timer times those registers with the stock libraries, and the shift-mode endpoints are those of the sign-off) and the divided clock's latency with both corners loaded (no worst slack moved) were ruled out.

The ECO stage therefore writes a DEF of the block in each mode, extracts it with openroad under the platform's rules and the session's via resistances, and reads that SPEF before the constraints, as the sign-off does, so that the port budgets count from extracted clock arrivals. It fails if a loaded driver is left without parasitics. It also judges hold at TT, since a path can come closest to the margin there. On release 1.2's routed database the stage then added 59 cells in func and capture, and the sign-off read +8.14 ps at FF in every mode where the flow read +8.1 ps. On the first layout of release 1.3 with these parasitics the flow's worst hold at FF still read up to 0.6 ps above the sign-off's (+8.2 against +7.6 ps in func, on a path from ``u_rate_control.table_rdata[1]`` on ``clk`` into ``u_reg_block.s_axi_rdata[1]`` on ``clk_reg``), so the ECO stage pads hold to 9 ps, 1 ps past the margin that the sign-off must meet. The other stages keep the router's extraction.

Clock gate landing
^^^^^^^^^^^^^^^^^^

The clock report (``make clock-report``) compares every RTL clock gate with its aim on the final layout, on extracted wires at SS, TT and FF. A gate's offset is the mean clock arrival at the registers behind it, through any gates further down, less the mean at the ungated registers of its branch (behind the ``clk`` port, or behind ``u_datapath_gate``), with the macros and the clock divider left out as in the trim. The report lists each gate with its offset, its aim and the difference, and fails when the difference exceeds the tolerance of the corner.

The tolerance adds two terms, both measured on release 1.2's layout. The trim adds whole delay buffers, and the buffer sizes that it chooses with them only divide that step, so a branch that it can reach lands within half a delay buffer of its aim on the trim's own wires. The first buffer, which drives the gate's clock pin, is the larger step: two buffers planted ahead of ``u_rate_control.u_init_gate`` moved its branch by 25.2 ps and then 18.7 ps at SS on placement estimates. The trim times on those estimates, and timing the same layout on extracted wires moves a gate's offset by up to 7.9 ps at SS and 8.2 ps at FF (``u_flatness.u_threshold_gate`` at both). The trim's mean over about 250 registers taken evenly differs from the full mean by 0.13 ps at most, which is left out.

.. table:: Tolerance of a clock gate's landing

   ======  ==============  ===================  ===========================  =========
   corner  first delay     half a delay         estimated against            tolerance
           buffer (ps)     buffer (ps)          extracted wires (ps)         (ps)
   ======  ==============  ===================  ===========================  =========
   SS      25.2            12.6                 7.9                          20.5
   FF      13.8            6.9                  8.2                          15.1
   ======  ==============  ===================  ===========================  =========

A mean on its aim can hide late far leaves, as in the first layout with spares, so the report also fails a gate whose latest register lies more than 40 ps, the tree builder's skew target, after the mean of that gate's registers. In the first layout with spares (commit f20e495, built again for this) the data path gate's latest register lay 44.1 ps after that mean at SS and the report failed, and in the layout of the trim's two passes 26.9 ps.

The trim does not aim at TT. Every branch of release 1.2 lands at TT between its landings at SS and FF, so TT is judged against the wider of the two tolerances, 20.5 ps, and a failure there means that a branch does not track between the corners. The tolerance does not cover a branch that the trim cannot reach, because its delay buffers only add delay and no nearby tree net may be earlier, nor a change after a gate was trimmed, such as a later gate moving onto a tree net that it shares. Release 1.2's layout lands within the tolerance at every corner. Its largest differences are +11.7 ps at SS (``u_line_store.u_row_state_gate``, which no move of the trim improved) and -6.4 ps at FF (``u_line_store.u_stage_first_gate``).

Size of the build at sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off plants each fault in a copy of the project with its build. Past 3 GB the copy leaves out built files over 1 MB that neither the sign-off reads nor a fault names, which failed the reference run of a planted fault when one project held the builds of two releases (run rebuild-1). A full build of release 1.2 held 3.4 GB, 1.3 GB of it the flow's copy of every stage's database and 0.4 GB each of the ECO's databases of every mode and the extracted wires of the own checks. ``make signoff`` therefore runs ``make prune`` once the own checks and the hand-off are built: it removes those copies, keeps every target of the Makefile and the final database for a later metal change, writes the project's size to ``reports/project_size.txt`` and fails at 3 GB or more. The run record gives the size.

Targets
^^^^^^^

.. table:: Targets of release 1.3

   =======================  ==============  ==========  ===============================================
   figure                   release 1.2     target      derivation
   =======================  ==============  ==========  ===============================================
   ``power_mw``             48.8            49.5        tied spares add leakage only; 0.7 mW is left
                                                        for a tree and repair that differ with the
                                                        placement
   ``cell_area_um2``        7,675           7,850       the spares and ties take 99 um\ :sup:`2`;
                                                        76 um\ :sup:`2` is left for repair
   hold buffers             1,470           1,800       the bar of release 1.2; the hold census fails
                                                        above it
   ``die_area_um2``         27,287          27,287      release 1.2's outline, pins and LEF size
   ``setup_slack_ns``       0.0432          0.025       as release 1.2
   ``hold_slack_ns``        0.0055          0.008       the flow's hold margin, met at sign-off
   =======================  ==============  ==========  ===============================================

Every limit of the requirements holds as for release 1.2. The configuration carries the five sign-off figures as goals.

Release 1.4
-----------

Release 1.4 is release 1.3 with one function change made in metal alone on release 1.3's routed database: ``IRQ_STATUS`` bit 3 ``pairs_dropped`` and ``IRQ_ENABLE`` bit 3, so that a host learns of pairs sent outside a slice by an interrupt and not only by polling ``DROPPED_PAIRS``. Their behaviour at the ports is given in the interface document, sections Register map and Setting pairs_dropped. Every cell of release 1.3 stays where it is, and release 1.3 keeps its RTL, testbench, constraints and flow scripts, so that its build is repeated exactly and the ECO starts from its final database.

Logic
^^^^^

The RTL change widens ``irq_status`` and ``irq_enable`` in the register block to 4 bits. Bit 3 of ``irq_status`` is set when the sampled dropped-pair count ``event_dropped_pairs_q`` is not 0, which is the ``clk_reg`` cycle in which ``dropped_pairs`` adds it, and is cleared as bits 0 to 2 are. Set wins over clear. ``reg_irq`` takes the OR over 4 bits.

In the netlist of release 1.3 the change is made of the gates below, each a spare cell of island i29, which stands 8 to 12 um from the register block's interrupt logic. Every scan flop of the kit has only QN, so each term reads the polarity that the netlist already has. Names of nets are those of release 1.3's routed database.

.. table:: Gates of the change (island i29)

   =====================  ========  ====================================================================================
   spare                  cell      function
   =====================  ========  ====================================================================================
   ``sdfhx1_0``           SDFHx1    ``pairs_dropped``; its QN is ``pairs_dropped_n``
   ``sdfhx1_1``           SDFHx1    the enable; its QN is ``pairs_dropped_enable_n``
   ``invx1_0``            INVx1     ``wdata[3]`` from the QN of ``w_data[3]`` (``_0007_``)
   ``and2x2_0``           AND2x2    no pair counted: the two QN of ``event_dropped_pairs_q`` (``_0108_``, ``_0109_``)
   ``ao22x1_0``           AO22x1    the bit is not kept: clearing write with ``wdata[3]`` (``_0352_``), or the bit low
   ``aoi21x1_0``          AOI21x1   next ``pairs_dropped``: low under the register reset (``_3558_``), else a count, or
                                    the bit kept
   ``and2x2_1``           AND2x2    load of the enable without reset: the load of ``IRQ_ENABLE`` with ``wstrb[0]`` or
                                    reset (``_0679_``) and the inverted reset (``_0641_``)
   ``nand2x1_0``          NAND2x1   low when the load writes 1
   ``oai21x1_0``          OAI21x1   next enable: the enable kept while there is no load, or the value loaded
   ``or2x2_0``            OR2x2     low when bit 3 is set and enabled
   ``and2x2_2``           AND2x2    none pending: bits 2:0 (``_0890_``) and bit 3; it takes the place of ``_0890_`` at
                                    the input of ``reg_irq``'s NOR2 (``_2194_``)
   ``nor2x1_0``           NOR2x1    the bit, where ``IRQ_STATUS`` is read (decode ``_1048_``, low when selected)
   ``nor2x1_1``           NOR2x1    the enable, where ``IRQ_ENABLE`` is read (decode ``_1054_``)
   ``xor2x1_0``           XOR2x1    either; the two decodes exclude each other, so the exclusive OR is their OR
   ``or2x2_1``            OR2x2     bit 3 of the read value (``_1167_``) with either; it takes the place of ``_1167_`` at
                                    the input of the read data mux (``_2317_``), and bit 3 of the read value is 0 at
                                    both addresses in release 1.3
   =====================  ========  ====================================================================================

The change cuts three connections of release 1.3: ``_0890_`` from ``_2194_``, ``_1167_`` from ``_2317_`` and the scan input of ``cfg_init_fullness[1]`` from ``_0001_``. It takes 15 of island i29's 20 spare cells (the island lies 8 to 12 um from every pin that the change reads) and no spare of another island. Island i29 keeps a NAND2, an INV, two BUFx2 and an XNOR2, and the 32 other islands keep all their spares: 765 spare cells remain.

Clock and scan
^^^^^^^^^^^^^^

Both new registers are on ``clk_reg``. Their leaf net is chosen by its arrival against the registers that they feed and are fed by (the interrupt registers, the event samples, ``w_data[3]``, ``w_strb[0]``, the write and read addresses, the state, ``reg_irq``, ``s_axi_rdata[3]`` and the register reset synchronizer). In release 1.3 these arrive at 399.6 to 401.1 ps at SS and 214.2 to 215.2 ps at FF (``make pairs-dropped-leaves``). The leaf ``clknet_leaf_12__0002_``, whose wire passes 1.8 um from the island, arrives at 399.2 to 400.0 ps at SS and 214.0 to 214.8 ps at FF, within 1.9 ps of every partner, and gets the two clock pins. ``clknet_leaf_13__0002_`` passes the island as well but arrives 5 ps earlier, and the other leaves lie 8 um or more away.

The two registers follow ``irq_status[0]`` in chain 5, where its neighbours ``irq_status[0]`` and ``cfg_init_fullness[1]`` are on ``clk_reg`` and on the same kind of scan flop. The spare mix has no latch, so no lockup can be added, and none is needed between registers of one clock. Chain 5 grows from 862 to 864 flops, and the twelve chains span 861 to 864 flops. The chain order file is written again from release 1.3's with the two registers inserted (``eco/pairs_dropped/chains.py``, which fails if the chains spread over more than 8 flops or the neighbours are not on ``clk_reg``). The scan enable of both registers is taken from ``net2623``, a branch of the scan enable tree whose wires lie on M1 to M4.

Layers
^^^^^^

Each mask that changes costs the metal change a reticle, so the ECO changes as few as it can. The spares' pins are on M1 and their ties are reached on M1 to M3, so M1, M2 and V1 change in any metal change on them. Every net that the change taps or cuts was chosen among the nets of the same function whose wires lie on M1 to M4 only (the register reset ``_3558_`` and not its buffered copy ``net2160``, which reaches M5, the QN of ``w_data[3]`` with a spare inverter and not the existing inverter's output ``_0358_``, which reaches M5, and a scan enable branch on M1 to M4 where the branches near the island reach M7). The router holds the 31 nets that it routes again to M2 to M4 and may enter pins on M1. The change therefore touches M1 to M4 and V1 to V3, and M5 to M9, V4 to V8 and the power grid stay as they are. A first trial with the nets free to take any layer up to M7 changed M5 to M7 on 6 nets.

Nets routed again
^^^^^^^^^^^^^^^^^

The ECO routes again the nets whose pins change: 15 new nets (the outputs of the 15 cells), 14 nets of release 1.3 that gain a pin (``_3558_``, ``_0641_``, ``_0352_``, ``_0679_``, ``_0007_``, ``_0108_``, ``_0109_``, ``_1048_``, ``_1054_``, ``net2623`` and ``clknet_leaf_12__0002_``) or change one (``_0001_``, ``_0890_`` and ``_1167_``), and the island's two tie nets, which lose the used spares' inputs: 31 nets. The router may move a neighbour's wire to make way, and in the planned run it moved one (``_0032_``). The configuration's goal for ``nets_rerouted`` is 32, and ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0.

ECO script
^^^^^^^^^^

``eco/pairs_dropped/eco.tcl`` works on release 1.3's final database. It checks that every tapped pin of release 1.3 is on the net that the plan names, clears dont_touch on the island's tie nets and on each spare that it takes, moves each input of the spare from its tie net to its new net, makes the three cuts, sets dont_touch again on the tie nets (the unused spares keep theirs), destroys the wires of the touched nets and routes them with incremental global and detailed routing. It runs no step that places, sizes, buffers or removes a cell, and fails if any cell of release 1.3 is added, removed, moved, turned or resized, or if the router's rule check finds a violation. The flow's final report and GDS then run on its database as the flow's filled database, so no step places or fills again.

The flow's ECO stage is run on the result as a report (``make pairs-dropped-repair-check``): in every mode it must find setup and hold within its margins (25 and 9 ps), so that its repair would add no cell. A hold miss on a new path would be mended with one of island i29's two BUFx2.

Checks
^^^^^^

``make signoff`` builds release 1.3 to GDS, applies the patches to a copy of its sources, synthesizes the patched RTL with release 1.3's script (``files.synth`` of the ECO's configuration), runs the ECO and the flow's final report and GDS on its database, and runs the own checks on both layouts: the floorplan and chain rules, the clock report of both trees at SS, TT and FF, the SLVT share, the spare check (on the ECO layout with the used spares at their places and every other spare unchanged), the chain shift with the chain order file of release 1.4, BIST through the TAP and the four-state reset check on the ECO netlist, the equivalence of the ECO netlist with the patched RTL with the unused spares left over, the repair check and the proof of bit 3. The sign-off command then runs on both configurations. The ECO's configuration includes the locked limits, keeps release 1.3's goals, and freezes against release 1.3's final DEF the ports, pin shapes and order, the outline, the placement, the base layers and the layers M5 to M9 and V4 to V8.

The proof of bit 3 (``make pairs-dropped-proof``) shows on the patched register block that a count sets the bit whatever write comes on the same edge, that the bit rises only on a count, that a clearing write without a count clears it and any other write keeps it, that the register reset clears both bits, that the enable changes only on a write with ``wstrb[0]`` and that ``reg_irq`` is the OR over 4 bits. It is refuted on a block in which the clear wins and on one that writes the enable without ``wstrb[0]``.

Release 1.5
-----------

Release 1.5 is a faster speed grade of release 1.4: the same function, ports, register map, outline and pins, signed off with ``clk`` at 0.9 ns (1.11 GHz). One block per 8 cycles is then 2.22 Gpixel/s, against the 2.01 Gpixel/s that a slice of a 4096x4096 panel at 240 Hz needs before blanking. ``clk_reg`` runs at 1.8 ns in func and bist and is ``clk`` in capture and shift, so the register block closes at 0.9 ns in capture. Shift stays at 10 ns and ``tck`` at 20 ns. The port budgets stay in picoseconds (450 ps on the pixel port, 400 ps to the link layer, 1,000 ps each way on AXI4-Lite), and so does every other limit of release 1.4. Release 1.4 stays the 1.0 GHz grade and is built from its own commit.

Since release 1.5 ``rtl/`` and ``tb/`` hold release 1.4's RTL and bench changes, and the build is a full build of them.

Timing census
^^^^^^^^^^^^^

Release 1.4's netlist was laid out with release 1.3's flow at 0.9 ns and judged at placement and at global route (run census-1). At global route 4 endpoints in func and 5 in capture lay under the 25 ps bar at SS, the worst at +21.3 and +17.9 ps, all in the transform's row-two lifting step: chains of 12 full adders, 16 to 17 cells deep, with 711 ps of cell delay, 8 ps of wire, a fanout of 7 at most and LVT cells, between registers whose clocks arrive within 6 ps of each other. At placement the capture mode also found the register block's 32-bit counters (``DROPPED_PAIRS``, ``SLICE_COUNT``, ``FLAT_BLOCKS``, ``RAW_BLOCKS``), whose ripple increments are 34 to 36 cells deep and run at 0.9 ns in capture, down to -187 ps. The tree stage's capture repair cured them before global route. No endpoint of the rate control was under the bar, and the crossings between ``clk`` and ``clk_reg`` kept 122 ps and 179 ps.

.. table:: Plan of the grade by failing group

   ========================================  =======================  ==================================================
   group                                     where it closes          how
   ========================================  =======================  ==================================================
   row-two adders of the transform           layout                   setup repaired to 30 ps ahead of routing
                                                                      (SLVT and sizing on the adder chains), and to
                                                                      25 ps on extracted wires in the ECO stage
   register block counters in capture        layout                   the tree stage's capture repair at an 80 ps margin,
                                                                      as in release 1.3
   BIST address and enable paths to the      layout                   timed beside the functional paths in the flow's
   macros in capture                                                  functional repair (below)
   ========================================  =======================  ==================================================

No group needs an RTL change for timing. The one RTL change of the grade is the divided clock (section The divided clock), which answers a fault of the zero-delay simulation and not a timing miss.

The flow's functional repair gives spare slack back for power and area, and it did so on the paths of the memory test into the macros, which are constants in func. On the layout with the new divided clock this undid the capture repair on those paths: 322 endpoints under the bar in capture at global route, down to -91.4 ps. The tree and global-route stages therefore time the memory test's paths beside the functional ones (the case analysis on ``u_mbist.u_bist_active_buf`` is taken off in those sessions), and both buffers that the mode constraints hold by case analysis are dont_touch from the floorplan on, since the repair had removed ``u_bist_active_buf`` once its paths were timed.

Rate control loop at 0.9 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The loop stays 8 cycles, since the bitstream fixes it, and no path in it has a multicycle exception. Each step has one ``clk`` cycle of 0.9 ns. The worst setup slack into each step's registers at SS in func, on the final layout's extraction (``make rate-loop-census``, a step of ``make signoff``, run signoff-18's build), is below. The census fails if any step is under the 25 ps bar.

.. table:: Rate control loop at 0.9 ns

   =====  ======================================================  ============================  ==========
   cycle  step                                                    registers reached             slack (ps)
   =====  ======================================================  ============================  ==========
   0      compare each lane size with the budget                  ``lane_fits``                 +329.0
   1      select the lane                                         ``chosen_size``, ``_lane``,   +559.7
                                                                  ``_raw``
   2      F_m and the stuffing count                              ``loop_fullness``,            +168.0
                                                                  ``dec_stuff``
   3      table address, the table's clock gate enable, and the   table macro address,          +335.7,
          peak                                                    gate enable,                  +238.4,
                                                                  ``peak_fullness``             +189.3
   4, 5   table read, E_m registered with the window starts       ``history_*``, ``init_*``     +114.5
          that it gives
   5      window of block m+2                                     ``win_start``                 +423.2
   =====  ======================================================  ============================  ==========

The tightest step is the table read. The table macro is clocked 78 ps ahead of the registers (222 ps against 300 ps at SS), and its output passes 18 cells of the window arithmetic before ``history_coded_start``. Its slack is an estimate, because the macro has a typical view only, taken with the constraints' 10% derate. The census therefore runs the loop a second time with the table macro derated by 1.36, the ratio of the clock tree's SS to TT delay in this layout, and the step keeps +57.8 ps there, above the bar. The macro's clock lead is credited as built. The flow aims it 40 ps ahead of the registers and the tree builder leaves it earlier still, so a layout that lands it on its aim would give the step up to about 38 ps less, which the census of that layout would show. On global routes (run census-2) the step read +136.6 ps.

The divided clock
^^^^^^^^^^^^^^^^^

Up to release 1.4 ``clk_reg`` was the output of the divider register through the clock mux. In a zero-delay simulation that register's output changes after the ``clk`` registers have taken their new values, so every ``clk_reg`` register sampled a ``clk`` register one ``clk_reg`` edge early against the timed layout, where the hold check gives it the value from before the edge. The interface document had to leave two outcomes open for this (a block recorded on the sampling edge of a ``PEAK_FULLNESS`` read, and the edge that counts a pair dropped between ``clk_reg`` edges), and the bench accepted either.

Since release 1.5 ``clk_reg`` is ``clk`` passed by a clock gate (``u_clock_reset.u_reg_clock_gate``, an ``ICGx2`` in the layout) whose enable is the divider's next state, so the gate passes the ``clk`` pulse of every other cycle and each ``clk_reg`` edge is a ``clk`` edge. The clock gate's output is a continuous function of ``clk``, so a ``clk_reg`` register and a ``clk`` register trigger in the same simulation step and both sample the values from before the edge, as in the layout. The divider and its clearing chain are unchanged, so ``clk_reg`` restarts in the same phase after the resets and ``reg_phase`` is unchanged. The gate's test enable is tied low, so it never stands open under case analysis, and the clock mux after it still passes ``clk`` itself in test mode. ``clk_reg`` is now a pulse of half a ``clk`` cycle every 1.8 ns (edges 1, 2 and 5 of ``clk``), which matters only to a falling-edge element on ``clk_reg``, and there is none outside the lockup latches of shift mode. The gate stands at the root of the tree beside the divider and the mux, and the trim leaves it alone.

The directed clock edge test (``make edge-test``) asserts the single edge of each case on the RTL, and fails on a copy with release 1.4's clock. In the layout the same edges follow from the hold checks of those paths: the hold check of both transfers is met at SS and FF in func (``make edge-timing`` on the hand-off netlist and parasitics: +24.0 and +12.6 ps for the dropped pair, +82.4 and +45.2 ps for the ``PEAK_FULLNESS`` read), so each ``clk_reg`` register takes the value from before the edge. No timed gate-level simulation was run, because the simulator runs netlists without delays.

The gate also takes about 80 ps out of the ``clk_reg`` tree, whose divider register and mux had made it the later tree:

.. table:: Insertion and skew of both trees (ps)

   ===========  ======  ===============================  ===============================
   tree         corner  release 1.3 at 1.0 GHz           release 1.5
   ===========  ======  ===============================  ===============================
   ``clk``      SS      287 to 324, skew 36.6            284.2 to 325.3, skew 41.1
   ``clk``      TT      206 to 239, skew 32.6            208.3 to 241.8, skew 33.5
   ``clk``      FF      160 to 192, skew 32.0            166.8 to 196.6, skew 29.8
   ``clk_reg``  SS      395 to 402, skew 7.2             314.5 to 322.9, skew 8.5
   ``clk_reg``  TT      279 to 284                       223.7 to 230.0, skew 6.3
   ``clk_reg``  FF      211 to 216                       171.6 to 176.7, skew 5.2
   ===========  ======  ===============================  ===============================

Release 1.3's figures are those of run signoff-15 and release 1.5's those of run signoff-18 (``make clock-report``). ``clk_reg`` now lands within the spread of ``clk``, 20.2 ps after its mean at SS (11.7 ps after the mean of the ungated registers), where it was about 80 ps after it. On global routes at SS in func the worst ``clk`` to ``clk_reg`` crossing has +175.5 ps and the worst ``clk_reg`` to ``clk`` crossing +264.7 ps (run census-2), against +122.1 and +178.8 ps with release 1.4's clock (run census-1).

Flow at 0.9 ns
^^^^^^^^^^^^^^

Besides the two changes above (the memory test's paths timed in the functional repair, the case analysis buffers held), the grade's flow differs from release 1.3's in four settings, each from a layout that missed:

- The flow repairs setup to 30 ps on estimated wires, past the 25 ps bar, where 10 ps left the row-two adders at 21 to 22 ps at global route.
- The trim of the RTL clock gates moves a gate to another tree net only if the move gains more than 3 ps on the estimate. A move that gained 1.9 ps landed ``u_flatness.u_threshold_gate`` 24.4 ps early once routed, past the tolerance of 20.5 ps. When the trim puts delay buffers ahead of a gate, the chain's input may then move to another tree net too, for a step smaller than a buffer.
- The data path gate is aimed 10 ps early. The tree builder leaves that branch about 17 ps early at SS, and the trim's one delay buffer (30 ps at SS) put it 13 ps late, so the line store's block stages, aimed 18 ps later still, reached 356 ps at SS against the limit of 350 ps. With the aim the latest ``clk`` register is a block stage at 325.3 ps, 24.7 ps under the limit. The landing check accepts each gate within 20.5 ps of its aim at SS, so the data path gate and a block stage gate that both landed late within that tolerance could still pass the limit; the clock report's insertion check, not the landing check, then fails the layout.
- The list of tree nets that the trim may move a gate to leaves out other gates' delay buffers. The trim had read such a buffer after the trim of its own gate destroyed it, and the tree stage stopped.

Abstract
^^^^^^^^

The chip keeps the block's slot, so the LEF abstract must be release 1.3's byte for byte, as it was for release 1.4. ``make lef-check``, a step of ``make signoff``, compares the SHA-256 of the hand-off's abstract with that of release 1.3's (``062b865e...``, from a build of commit 4b3439a whose final DEF is that of run signoff-15), and fails on a copy with one coordinate of ``pix_valid`` changed.

Targets
^^^^^^^

Dynamic power scales with the clock, by 1/0.9. The macros' share (3 mW each 256x64 and 1 mW the table at 1.0 GHz) scales alike to 3.333 and 1.111 mW, and the configuration adds to the Liberty views the rest at 0.9 ns (2.354 and 0.617 mW). Release 1.3's 17.9 mW of logic and clock at the workload then becomes 19.9 mW, and the macros 34.4 mW, so the grade is expected at about 54.3 mW. The repair to 30 ps puts more cells on SLVT, expected under 10% of the cells against 1.6% in release 1.3, far under the limit of 35%. A layout of the grade with the repair to 10 ps read 54.0 mW with 4.8% SLVT and a static drop of 1.52% on VSS at the workload's power, against 2.4% (a sign-off run of commit ff558cc's flow with only power and drop). Release 1.5's layout has 7.0% SLVT cells and draws 54.0 mW at the workload with a drop of 1.51% on VSS and 1.07% on VDD (run signoff-18, with the macros' power taken from release 1.3's Liberty figures; the release run signoff-19, with the grade's own, reads 54.2 mW and 1.52% and 1.08%).

.. table:: Targets of release 1.5

   =======================  ==============  ==========  ===============================================
   figure                   release 1.3     target      derivation
   =======================  ==============  ==========  ===============================================
   ``power_mw``             48.9            55.5        54.3 mW scaled from release 1.3; 1.2 mW is left
                                                        for SLVT and sizing at the higher clock
   ``cell_area_um2``        7,803           8,050       7,923 in run signoff-18, where the repair to
                                                        30 ps added 120; 127 is left for a layout
                                                        that differs (um\ :sup:`2`)
   hold buffers             1,666           1,800       release 1.2's bar, kept; 1,670 in run signoff-18
   ``die_area_um2``         27,287          27,287      release 1.2's outline, pins and LEF abstract
   ``setup_slack_ns``       0.0590          0.025       the release bar
   ``hold_slack_ns``        0.0086          0.008       the flow's hold margin, met at sign-off
   =======================  ==============  ==========  ===============================================

Checks
^^^^^^

``make signoff`` builds the grade from a clean checkout to GDS and runs the own checks of release 1.3, the proof of bit 3, the directed clock edge test with the static timing of its two transfers on the hand-off netlist (``make edge-timing``, hold met at SS and FF, and failing when ``clk_reg`` is made 300 ps late), and the LEF comparison, then the sign-off on ``signoff/slice_encoder_0p9.toml`` under the release bars and the hand-off views from that run. The mutant proofs gain mutant 22, which the new divided clock makes equivalent: with the mux's functional select held at 1, the gated clock's pulses lie within those of ``clk``, so the mux passes the same clock in both modes.
