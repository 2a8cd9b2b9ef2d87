Slice encoder integration notes
===============================

The slice encoder is delivered as one hardened block, ``slice_encoder``, with its GDS, a LEF abstract, the routed netlist, one SDC for each mode and a timing model. The bridge carries four copies, one for each slice of its two panels. This document gives what a chip team needs to place, clock, power and test the block. The ports and registers are specified in the interface document of the slice encoder.

Placement and pins
------------------

Pixels enter at the west edge and the compressed words leave at the east edge, so the display pipe should sit west of the block and the link layer east of it. The AXI4-Lite port, ``clk`` (at the centre of the north edge) and the two functional resets are on the north edge, and the scan and TAP ports on the south edge. Signal pins are on M4 and M5. The block routes signals on M2 to M7 and uses M8 and M9 for its power grid only, so the chip can route over it on M8 and above only where its own straps leave room, which in practice means no signals over the block.

Clocks
------

``clk`` is the only functional clock input. The register clock is ``clk`` divided by two inside the block, and ``reg_phase`` tells the chip which ``clk`` cycle ends with a rising edge of that clock. The AXI4-Lite master must launch its signals on those edges and sample the block's outputs on them, with 1,000 ps of budget each way. ``tap_tck`` is asynchronous to ``clk`` and at most 50 MHz.

The port budgets count from the mean arrival of the clock at the block's port registers (``pix_`` 450 ps, ``enc_`` 400 ps, ``reg_phase`` and ``reg_irq`` 400 ps). The block's insertion delay is at most 350 ps on ``clk`` and 420 ps on the register clock, with 80 ps of skew, so that the display pipe's and the link layer's own registers can be balanced against it. The timing model gives the exact figures of the delivered layout.

Resets
------

``rst_n``, ``reg_rst_n`` and ``tap_trst_n`` are asynchronous and synchronized inside. Each can be asserted alone. Powering up with ``rst_n`` and ``reg_rst_n`` both low clears the clock divider when they are released, so the register clock starts in a known phase. The ready outputs of a port are low while the logic behind it is in reset.

Power
-----

The block's grid ends in dense M8 and M9 straps under a bump array of 48 um pitch, VDD and VSS in a checkerboard, aligned to the block's origin. The chip's bumps must land on those straps, and the feed points used for the block's own drop analysis are written by the flow next to the floorplan. The static drop limit of 3% at 1.25 times the workload's power covers the block alone. In the chip the drop of the package and of any grid above the block adds to it, so the chip's own budget must leave the block its share.

Test hand-off
-------------

Scan
^^^^

The block has twelve scan chains, ``scan_in[i]`` to ``scan_out[i]``, with lengths within 8 flops of each other, shifted on ``clk`` with ``scan_en`` high at up to 100 MHz. Before scan, the TAP's ``SCAN_CFG`` register must be loaded with test mode set (bit 0), which replaces the synchronized resets by their raw ports and clocks the register domain with ``clk`` itself. Bits 1 and 2 keep the BIST controller and the AXI4-Lite port idle and should also be set. Every scan flop shifts out its inverted state, so the data inverts at each flop of a chain. A lockup latch stands wherever a chain passes between the two clock trees, and adds no shift cycle.

The chain order is delivered as a text file, ``scan_chains.txt``. The flow stitches the chains by location after global placement and orders them again once the clock tree is built, so that neighbouring flops share a leaf of the tree where they can. A chain starts with a line ``chain I scan_in[I] scan_out[I] LENGTH``, where LENGTH is the number of shift cycles, and lists each element as ``I POSITION INSTANCE CELL CLOCK``, counted from 0 at ``scan_in``. Positions change with every layout, so the file delivered with the layout is the one to use.

TAP and BIST
^^^^^^^^^^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register: IDCODE 0001 (selected after reset), SCAN_CFG 0010, BIST_RUN 0011, BIST_STATUS 0100 and BYPASS 1111. The IDCODE fields are parameters of the RTL set at chip integration.

To run the memory BIST:

1. Stop the encoder: clear ``CONTROL.enable`` and wait for ``STATUS.stopped``.
2. Load IR with BIST_RUN and shift 1 through Update-DR.
3. Wait at least 5,200 ``clk`` cycles (the run takes about 5,124), then load IR with BIST_STATUS and shift out its 13 bits.
4. Bit 0 is done and bit 1 pass. Bits 12:2 hold the failing macros by number: 0 to 7 for the line store, 8 and 9 for the rate buffer, 10 for the rate table.
5. Load the rate table again before the next slice, because the test leaves its patterns in it.

A TAP reset during a run stops it and leaves done at 0.
