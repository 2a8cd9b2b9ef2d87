--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,8 +37,9 @@
    ``slices``      six back-to-back slices of 2 to 4 block rows (19 rows, past the 18-row slot cycle),
                    a configuration change before each, a ``reg_rst_n`` pulse in the first line of the first
                    slice, a marked pair inside a slice, unmarked pairs between slices, interrupts and counters,
-                   each ``IRQ_ENABLE`` bit alone; then twelve 2-row slices at full rate with 0 to 11
-                   unmarked pairs before each, in which ``pix_ready`` must stay high
+                   each ``IRQ_ENABLE`` bit alone; ``pairs_dropped`` with its enable, clears without bit 3 or
+                   strobe 0, and single pairs dropped around a clearing write; then twelve 2-row slices at
+                   full rate with 0 to 11 unmarked pairs before each, in which ``pix_ready`` must stay high
    ``table``       a table write during a slice (SLVERR, ``table_error``, no change in table or stream),
                    partial strobes on every RW register, a new table while stopped that takes effect at the
                    next slice, register map corners, AW before W and W before AW, responses taken three
@@ -58,7 +59,7 @@
                    shifted in (0xA5C33C5A and its inverse), BYPASS (also through unused codes), SCAN_CFG
                    write and read back without test mode, IR capture value, while a slice is coded; scans
                    through Pause-IR and Pause-DR; register reads and writes in test mode, with transfers
-                   on every ``clk`` edge
+                   on every ``clk`` edge, and a pair dropped in test mode
    ``bist``        BIST_RUN held back by the inhibit bit, an Update-DR with 0 after a run and during one,
                    a restart during a run, a waiting run and a running one stopped by ``tap_trst_n``, and a
                    full run: done, pass, fail map 0, between 5,120 and 20,000 ``clk`` cycles, with a table
@@ -80,6 +81,8 @@
 
 While ``reg_clock_fast`` is set (test mode), the ``reg_phase`` checks are left out and the AXI4-Lite master samples and changes its signals in every ``clk`` cycle, because ``clk_reg`` is then ``clk`` itself.
 
+From the thirteenth cycle of a register reset ``reg_irq`` must be low. Every read of ``IRQ_STATUS`` is judged in bit 3 as the section ``IRQ_STATUS.pairs_dropped`` states.
+
 A slice's ``enc_last`` must come at most 1,118 cycles after its last pair in ``workload`` and ``noise``. At full input rate the line store issues one block every 8 cycles while the second line delivers a unit every 4 cycles, so 128 blocks of the last row are still to be issued when the last pair is accepted. That is 1,024 cycles, to which 8 cycles are added for the issue slot, 22 for the table entry of the last block, and 64 for its packing, the rate buffer and the output buffer.
 
 PEAK_FULLNESS
@@ -146,6 +149,54 @@
 
 The interface document marks the outcome free for a block recorded on the clearing edge, so no run can tell whether the clear won over it. A version of the RTL in which the update wins passes every run.
 
+IRQ_STATUS.pairs_dropped
+------------------------
+
+A pair is dropped when it is accepted without the slice-start mark while the encoder waits for a slice start. The register block counts it in ``DROPPED_PAIRS`` and sets ``IRQ_STATUS.pairs_dropped`` on one ``clk_reg`` edge, which the bench derives from the ``clk`` edge that accepted the pair (edge A). In functional mode ``reg_phase`` at edge A tells whether a ``clk_reg`` edge falls on it.
+
+.. table:: Counting edge of a dropped pair
+
+   ==============================  ==================  ==================
+   edge A                          simulator           timed netlist
+   ==============================  ==================  ==================
+   on a ``clk_reg`` edge           A + 4 (second)      A + 4 (second)
+   between ``clk_reg`` edges       A + 3 (second)      A + 5 (third)
+   test mode                       A + 3 (third)       A + 3 (third)
+   ==============================  ==================  ==================
+
+The count in brackets is that of ``clk_reg`` edges after edge A. The event leaves the pixel input on the ``clk`` edge after A and lasts two cycles. Between ``clk_reg`` edges the simulator gives the register block the event that the pixel input sets on the same edge, whereas in silicon the hold check of that ``clk`` to ``clk_reg`` path gives it the value before the edge, as for ``PEAK_FULLNESS``. In test mode the register block samples the event on both of its cycles, so every dropped pair adds 2 to ``DROPPED_PAIRS``, and the bench reads that counter only in functional mode.
+
+A write clears the bit on the edge at which ``bvalid`` rises when it has ``wstrb[0]`` and ``wdata[3]`` set, and a read samples the bit on the edge at which ``rvalid`` rises. After a register reset the bit can be set from the release of ``reg_rst_n``, and it is set by every pair counted from the edge that first raises an AXI4-Lite ready output. A read must return 1 when a pair was counted at or after the later of the last clearing edge and that edge, and before the read's own edge, in both columns of the table. It must return 0 when no pair can have been counted there. Any other pair is free, as is a pair accepted while ``rst_n`` is low, which the core reset may cut. The reference model holds the same rule (``irq_register``) and checks it against a cycle model of the register.
+
+.. table:: Cases of pairs_dropped by run
+
+   ============  ===========================================================================================
+   run           cases
+   ============  ===========================================================================================
+   ``slices``    ``reg_irq`` with only bits 0 to 2 enabled is low, with bit 3 enabled it is high, and a write
+                 of bit 3 without ``wstrb[0]`` leaves the enable. Clears with ``wdata`` 0xFFFFFFF7 and with
+                 ``wstrb`` 4'b1110 leave the bit. A read and a clear with bit 3 and ``wstrb[0]`` are
+                 requested at one edge, both handshakes must end on one edge, the read must return 1 and a
+                 read after it 0. Ten single pairs are then dropped at offsets of -4 to 5 cycles from a
+                 clearing write. For a pair taken on a ``clk_reg`` edge, the read after the clear must give
+                 0 when the pair was counted one edge before the clearing edge, and 1 when it was counted
+                 on that edge or one edge after it. ``IRQ_ENABLE`` reads 0 at the first access after the
+                 register reset.
+   ``resets``    Two pairs dropped before slice 0 set the bit with bit 3 enabled. ``reg_irq`` stays high
+                 through ``rst_n`` alone, and the first access after it reads the bit as 1, while a write
+                 of ``IRQ_ENABLE`` without ``wstrb[0]`` leaves 0x8. ``reg_rst_n`` alone in slice 1 takes
+                 ``reg_irq`` low, and the first access after it reads the bit as 0 and ``IRQ_ENABLE`` as 0.
+                 After each of the two ``rst_n`` pulses released at either ``clk_reg`` phase, two pairs
+                 dropped before the next slice set the bit again and add 2 to ``DROPPED_PAIRS``.
+   ``tap``       A pair dropped in test mode sets the bit and a write clears it. ``IRQ_ENABLE`` is written
+                 with ones in bits 31:4 and 0, 9, 2, 11, 4, 13, 6 and 15 below, and reads back the low
+                 four bits.
+   ``model``     The two pairs that lead the stimulus set the bit.
+   ``table``     No pair is dropped, so the bit reads 0.
+   ============  ===========================================================================================
+
+On release 1.3's RTL, which has no bit 3 in either register, the runs ``slices``, ``resets``, ``tap`` and ``model`` fail in these checks, and the other eight pass.
+
 Inputs
 ------
 
--- a/tb/slice_encoder_tb.sv
+++ b/tb/slice_encoder_tb.sv
@@ -43,6 +43,7 @@
   localparam int IRQ_SLICE_DONE = 0;
   localparam int IRQ_START_ERROR = 1;
   localparam int IRQ_TABLE_ERROR = 2;
+  localparam int IRQ_PAIRS_DROPPED = 3;
 
   logic        clk;
   logic        rst_n;
@@ -173,7 +174,7 @@
       ADDR_SLICE_ROWS: shadow_rows = merge(shadow_rows, value, strobe, 32'h7FF);
       ADDR_INIT_FULLNESS: shadow_init = merge(shadow_init, value, strobe, 32'h7FFF);
       ADDR_FLAT_THRESH: shadow_flat = merge(shadow_flat, value, strobe, 32'hFF_FFFF);
-      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, value, strobe, 32'h7);
+      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, value, strobe, 32'hF);
       default: begin
         if (address >= ADDR_RATE_TABLE && address < ADDR_RATE_TABLE + 12'h100) begin
           shadow_table[6'((address - ADDR_RATE_TABLE) >> 2)] = value[27:0];
@@ -288,6 +289,77 @@
     peak_judge(1'b0);
   endfunction
 
+  // IRQ_STATUS.pairs_dropped
+  typedef struct {
+    longint first;
+    longint last;
+    bit     maybe;
+  } drop_count_t;
+
+  drop_count_t drop_counts[$];
+  drop_count_t last_drop;
+  longint      irq_clear_edge;
+  longint      irq_reset_edge;
+  longint      irq_ready_edge;
+  bit          irq_reset_open;
+
+  // The simulator counts a dropped pair on the second clk_reg edge after the clk edge that took it. A timed
+  // netlist counts a pair taken between clk_reg edges one clk_reg edge later, since the hold check of the
+  // event's clk to clk_reg path gives the register block the value from before the edge. In test mode every
+  // clk edge is a clk_reg edge and the third one counts it.
+  function automatic void pair_dropped(bit maybe);
+    drop_count_t item;
+    item.maybe = maybe;
+    if (reg_clock_fast) begin
+      item.first = cycle + 3;
+      item.last = cycle + 3;
+    end else begin
+      item.first = cycle + (reg_phase ? 4 : 3);
+      item.last = cycle + (reg_phase ? 4 : 5);
+    end
+    drop_counts.push_back(item);
+    last_drop = item;
+  endfunction
+
+  // A pair counts when it is counted at or after the last clearing edge and the first edge that the register
+  // reset allows, and before the read's edge. A pair whose counting edge may lie on either side of one of
+  // these edges, or that was taken while rst_n was low, is free.
+  function automatic void pairs_dropped_judge(logic seen, longint sampled);
+    longint earliest;
+    longint latest;
+    bit     counts;
+    bit     free;
+    earliest = (irq_clear_edge > irq_reset_edge) ? irq_clear_edge : irq_reset_edge;
+    latest = (irq_clear_edge > irq_ready_edge) ? irq_clear_edge : irq_ready_edge;
+    for (int i = drop_counts.size() - 1; i >= 0; i--) begin
+      if (drop_counts[i].last < earliest) drop_counts.delete(i);
+    end
+    counts = 1'b0;
+    free = 1'b0;
+    foreach (drop_counts[i]) begin
+      if (drop_counts[i].first >= sampled) continue;
+      if (!drop_counts[i].maybe && drop_counts[i].first >= latest && drop_counts[i].last < sampled) counts = 1'b1;
+      else free = 1'b1;
+    end
+    count("IRQ_STATUS.pairs_dropped");
+    if (free && !counts) begin
+      count("IRQ_STATUS.pairs_dropped with a pair in flight");
+    end else if (seen !== counts) begin
+      fail($sformatf("IRQ_STATUS.pairs_dropped: read sampled at cycle %0d: seen %b, expected %b", sampled, seen, counts));
+    end
+  endfunction
+
+  // the last dropped pair against the last clearing edge, where simulator and netlist agree on its edge
+  function automatic void pairs_dropped_at_clear(logic seen);
+    if (last_drop.first != last_drop.last) return;
+    case (last_drop.first - irq_clear_edge)
+      -2: expect_value("pairs_dropped set one edge before a clear", seen, 0);
+      0: expect_value("pairs_dropped set on the clearing edge", seen, 1);
+      2: expect_value("pairs_dropped set one edge after a clear", seen, 1);
+      default: ;
+    endcase
+  endfunction
+
   function automatic void take_pair(logic [63:0] data);
     slice_model    model;
     slice_config_t settings;
@@ -295,11 +367,13 @@
     pairs_accepted++;
     if (!rst_n) begin
       lost_pairs++;
+      pair_dropped(1'b1);
       return;
     end
     if (input_slice == null) begin
       if (!data[60]) begin
         dropped_pairs++;
+        pair_dropped(1'b0);
         return;
       end
       if (!table_loaded) fail("a slice starts while the rate table holds no loaded values");
@@ -544,6 +618,8 @@
   longint      last_aw_cycle;
   longint      last_ar_cycle;
   logic [11:0] write_address;
+  logic [31:0] write_data;
+  logic [3:0]  write_strobe;
   logic [11:0] read_address;
 
   initial begin
@@ -594,6 +670,10 @@
       // ready outputs of a domain in reset
       core_low = rst_n ? 0 : core_low + 1;
       if (core_low == 1) peak_model.core_reset(cycle);
+      if (reg_rst_n && register_low > 0) begin
+        irq_reset_edge = cycle;
+        irq_reset_open = 1'b1;
+      end
       register_low = reg_rst_n ? 0 : register_low + 1;
       if (core_low > 8) begin
         expect_true("pix_ready low in core reset", !pix_ready, "pix_ready is high");
@@ -602,6 +682,7 @@
       if (core_low > 12 || register_low > 12) begin
         expect_true("axi ready low in reset", !(s_axi_awready || s_axi_wready || s_axi_arready), "an AXI ready output is high");
       end
+      if (register_low > 12) expect_true("reg_irq low in register reset", !reg_irq, "reg_irq is high");
       if (bist_running) expect_true("pix_ready low in bist", !pix_ready, "pix_ready is high");
       if (enc_mode == 0 && pix_valid && !pix_ready && enc_low_run > 600) pix_ready_fell_in_stall = 1'b1;
 
@@ -636,6 +717,10 @@
         if (aw_taken) last_aw_cycle = cycle;
         if (ar_taken) last_ar_cycle = cycle;
         if (aw_taken) write_address = s_axi_awaddr;
+        if (w_taken) begin
+          write_data = s_axi_wdata;
+          write_strobe = s_axi_wstrb;
+        end
         if (ar_taken) read_address = s_axi_araddr;
 
         // PEAK_FULLNESS clears on the clk_reg edge at which bvalid rose, and a read samples it on the
@@ -646,6 +731,20 @@
         if (s_axi_rvalid && !r_valid_seen && read_address[11:2] == ADDR_PEAK_FULLNESS[11:2]) begin
           peak_sample_edge = cycle - (reg_clock_fast ? 1 : 2);
         end
+
+        // IRQ_STATUS likewise, and the register reset lets pairs_dropped be set from the edge that raises
+        // the ready outputs at the latest
+        if (s_axi_bvalid && !b_valid_seen && s_axi_bresp == OKAY && write_address[11:2] == ADDR_IRQ_STATUS[11:2] &&
+            write_strobe[0] && write_data[IRQ_PAIRS_DROPPED]) begin
+          irq_clear_edge = cycle - (reg_clock_fast ? 1 : 2);
+        end
+        if (s_axi_rvalid && !r_valid_seen && read_address[11:2] == ADDR_IRQ_STATUS[11:2]) begin
+          pairs_dropped_judge(s_axi_rdata[IRQ_PAIRS_DROPPED], cycle - (reg_clock_fast ? 1 : 2));
+        end
+        if (irq_reset_open && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
+          irq_ready_edge = cycle - (reg_clock_fast ? 1 : 2);
+          irq_reset_open = 1'b0;
+        end
         b_response = s_axi_bresp;
         b_valid_seen = s_axi_bvalid;
         r_valid_seen = s_axi_rvalid;
@@ -1336,7 +1435,6 @@
     content_t      contents[6];
     logic [31:0]   value;
     logic [1:0]    response;
-    logic [31:0]   id_value;
     pair_item_t    stray;
     default_table(rates);
     configs[0] = make_config(2, 16'h2000, 24'h02_0202);
@@ -1347,7 +1445,7 @@
     configs[5] = make_config(3, 16'h6000, 24'h02_0202);
     contents = '{CONTENT_NATURAL, CONTENT_TEXTURE, CONTENT_NOISE, CONTENT_NATURAL, CONTENT_TEXTURE, CONTENT_NATURAL};
     setup(rates, configs[0], 1'b1);
-    reg_write(ADDR_IRQ_ENABLE, 32'h7);
+    reg_write(ADDR_IRQ_ENABLE, 32'hF);
     for (int i = 0; i < 6; i++) begin
       make_content(contents[i], configs[i].slice_rows + 1, stimulus_random, image);
       queue_image(image, configs[i].slice_rows + 1, 0);
@@ -1373,13 +1471,13 @@
     wait_cycles(16);
     fork
       reg_write(ADDR_CONTROL, 32'h1);
-      reg_read(ADDR_ID, id_value);
+      reg_read(ADDR_IRQ_ENABLE, value);
       begin
         wait_cycles(20);
         reg_rst_n = 1'b1;
       end
     join
-    expect_value("ID after register reset", id_value, ID_VALUE);
+    expect_value("IRQ_ENABLE at the first access after a register reset", value, 32'h0);
     reg_check(ADDR_SLICE_ROWS, 32'h7FF, "reset value of SLICE_ROWS");
     reg_check(ADDR_INIT_FULLNESS, 32'h2000, "reset value of INIT_FULLNESS");
     reg_check(ADDR_FLAT_THRESH, 32'h02_0202, "reset value of FLAT_THRESH");
@@ -1423,6 +1521,69 @@
     expect_value("reg_irq cleared", reg_irq, 0);
     reg_check(ADDR_CONTROL, 32'h1, "CONTROL read back");
 
+    // pairs_dropped, left by the pairs dropped after slice 2
+    reg_write(ADDR_IRQ_ENABLE, 32'h7);
+    wait_cycles(8);
+    expect_value("reg_irq masked", reg_irq, 0);
+    reg_write(ADDR_IRQ_ENABLE, 32'hF, OKAY, 4'b1110);
+    wait_cycles(8);
+    expect_value("reg_irq masked", reg_irq, 0);
+    reg_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bit 3 without strobe 0");
+    reg_write(ADDR_IRQ_ENABLE, 32'h8, OKAY, 4'b0001);
+    wait_cycles(8);
+    expect_value("reg_irq on pairs_dropped", reg_irq, 1);
+    reg_check(ADDR_IRQ_ENABLE, 32'h8, "IRQ_ENABLE bit 3 read back");
+
+    // clears without bit 3 or without strobe 0 leave it
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFF7);
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("pairs_dropped kept by a clear without bit 3", value[IRQ_PAIRS_DROPPED], 1);
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, OKAY, 4'b1110);
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("pairs_dropped kept by a clear without strobe 0", value[IRQ_PAIRS_DROPPED], 1);
+    expect_value("reg_irq on pairs_dropped", reg_irq, 1);
+
+    // a read and a clear waiting at one edge, the read served first
+    begin
+      logic [31:0] read_value;
+      logic [1:0]  read_response;
+      logic [1:0]  write_response;
+      fork
+        axi_read(ADDR_IRQ_STATUS, read_value, read_response);
+        axi_write(ADDR_IRQ_STATUS, 32'h8, write_response, 4'b0001);
+      join
+      expect_value("pairs_dropped read with a clear at the same edge", {read_response, read_value[IRQ_PAIRS_DROPPED]},
+                   {OKAY, 1'b1});
+      expect_value("IRQ_STATUS read and clear taken at one edge", last_ar_cycle, last_aw_cycle);
+      expect_value("IRQ_STATUS clear with a read at the same edge", write_response, OKAY);
+    end
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("pairs_dropped cleared", value, 32'h0);
+    wait_cycles(8);
+    expect_value("reg_irq cleared", reg_irq, 0);
+
+    // Single pairs dropped around a clearing write. The offsets in clk cycles put the set of a pair taken on
+    // a clk_reg edge one clk_reg edge before the clearing edge, on it and one edge after it.
+    for (int offset = -4; offset < 6; offset++) begin
+      fork
+        begin
+          if (offset < 0) wait_cycles(-offset);
+          reg_write(ADDR_IRQ_STATUS, 32'h8);
+        end
+        begin
+          if (offset > 0) wait_cycles(offset);
+          stray.data = {stimulus_random.next(), stimulus_random.next()};
+          stray.data[60] = 1'b0;
+          stray.gap = 0;
+          pair_queue.push_back(stray);
+        end
+      join
+      reg_read(ADDR_IRQ_STATUS, value);
+      pairs_dropped_at_clear(value[IRQ_PAIRS_DROPPED]);
+    end
+    reg_check(ADDR_IRQ_ENABLE, 32'h8, "IRQ_ENABLE bit 3 read back");
+    reg_check(ADDR_DROPPED_PAIRS, dropped_pairs, "DROPPED_PAIRS after drops at a clear");
+
     // slice starts at every alignment, 0 to 11 unmarked pairs before each, at full rate
     write_config(make_config(1, 16'h2000, 24'h04_0404));
     for (int k = 0; k < 12; k++) begin
@@ -1438,12 +1599,21 @@
     slice_ready_watch = 1'b1;
     wait_slices_out(18);
     slice_ready_watch = 1'b0;
-    expect_value("dropped pairs of the sweep", dropped_pairs, 5 + 66);
+    expect_value("dropped pairs of the sweep", dropped_pairs, 5 + 10 + 66);
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("IRQ_STATUS.pairs_dropped after the sweep", value[IRQ_PAIRS_DROPPED], 1);
     reg_write(ADDR_CONTROL, 32'h0);
     wait_stopped();
     check_counters(1'b0);
     required = '{"IRQ_STATUS.slice_done", "IRQ_STATUS.start_error", "reg_irq", "reg_irq on start_error", "reg_irq masked",
-                 "pix_ready inside slices"};
+                 "pix_ready inside slices", "IRQ_STATUS.pairs_dropped", "IRQ_ENABLE at the first access after a register reset",
+                 "reg_irq low in register reset", "IRQ_ENABLE bit 3 without strobe 0", "IRQ_ENABLE bit 3 read back",
+                 "reg_irq on pairs_dropped",
+                 "pairs_dropped kept by a clear without bit 3", "pairs_dropped kept by a clear without strobe 0",
+                 "pairs_dropped read with a clear at the same edge", "IRQ_STATUS read and clear taken at one edge",
+                 "pairs_dropped cleared", "pairs_dropped set one edge before a clear", "pairs_dropped set on the clearing edge",
+                 "pairs_dropped set one edge after a clear", "DROPPED_PAIRS after drops at a clear",
+                 "IRQ_STATUS.pairs_dropped after the sweep"};
   endtask
 
   task automatic run_table();
@@ -1578,7 +1748,7 @@
     required = '{"table entry after refused write", "flat first block", "IRQ_STATUS.table_error", "reg_irq on table_error", "read response held",
                  "write response held", "read-only register after a write", "strobes tested", "read with a clear at the same edge",
                  "read and clear taken at one edge", "PEAK_FULLNESS cleared while stopped", "PEAK_FULLNESS cleared without strobes",
-                 "PEAK_FULLNESS"};
+                 "PEAK_FULLNESS", "IRQ_STATUS.pairs_dropped"};
   endtask
 
   task automatic run_highmark();
@@ -1627,7 +1797,6 @@
     rate_table_t rates;
     logic [29:0] image[];
     logic [31:0] value;
-    logic [31:0] id_value;
     logic [1:0]  response;
     longint      release_cycle;
     longint      pairs_before;
@@ -1637,6 +1806,16 @@
     setup(rates, make_config(32, 16'h2000, 24'h02_0202), 1'b1);
     check_idcode(1'b1);
 
+    // two pairs dropped before slice 0 set pairs_dropped, which the resets meet with its enable on
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    for (int p = 0; p < 2; p++) begin
+      pair_item_t item;
+      item.data = {stimulus_random.next(), stimulus_random.next()};
+      item.data[60] = 1'b0;
+      item.gap = 0;
+      pair_queue.push_back(item);
+    end
+
     // rst_n alone in the third row of slice 0, a slice of 33 rows whose first row must not end it
     make_content(CONTENT_TEXTURE, 2, stimulus_random, image);
     queue_image(image, 2, 0);
@@ -1656,19 +1835,24 @@
     rst_n = 1'b0;
     core_reset_taken();
     pair_flush = 1'b1;
-    wait_cycles(16);
+    repeat (16) begin
+      @(negedge clk);
+      expect_value("reg_irq kept in core reset", reg_irq, 1);
+    end
     make_content(CONTENT_NATURAL, 2, stimulus_random, image);
     queue_image(image, 2, 0);
     fork
-      reg_write(ADDR_IRQ_ENABLE, 32'h1);
-      reg_read(ADDR_ID, id_value);
+      reg_write(ADDR_IRQ_ENABLE, 32'h1, OKAY, 4'b1110);
+      reg_read(ADDR_IRQ_STATUS, value);
       begin
         wait_cycles(40);
         rst_n = 1'b1;
         release_cycle = cycle;
       end
     join
-    expect_value("ID read after core reset", id_value, ID_VALUE);
+    expect_value("pairs_dropped kept through a core reset", value[IRQ_PAIRS_DROPPED], 1);
+    reg_check(ADDR_IRQ_ENABLE, 32'h8, "IRQ_ENABLE kept through a core reset");
+    expect_value("reg_irq kept in core reset", reg_irq, 1);
     wait_slices_started(2, 200);
     $display("core reset: first pair %0d cycles, AXI write %0d and read %0d cycles after the release",
              slice_first_cycle[1] - release_cycle, last_aw_cycle - release_cycle, last_ar_cycle - release_cycle);
@@ -1678,6 +1862,7 @@
 
     // reg_rst_n alone in the middle of slice 1, which goes on
     wait_slice_pairs(1, 1200);
+    expect_value("reg_irq on pairs_dropped", reg_irq, 1);
     @(negedge clk);
     reg_rst_n = 1'b0;
     shadow_reset();
@@ -1685,7 +1870,7 @@
     wait_cycles(16);
     fork
       reg_write(ADDR_CONTROL, 32'h1);
-      reg_read(ADDR_ID, id_value);
+      reg_read(ADDR_IRQ_STATUS, value);
       begin
         wait_cycles(40);
         reg_rst_n = 1'b1;
@@ -1693,7 +1878,8 @@
         expect_true("core runs in register reset", pairs_accepted - pairs_before > 30, "pairs stopped in the register reset");
       end
     join
-    expect_value("ID read after register reset", id_value, ID_VALUE);
+    expect_value("pairs_dropped cleared by a register reset", value[IRQ_PAIRS_DROPPED], 0);
+    reg_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared by a register reset");
     $display("register reset: AXI write %0d and read %0d cycles after the release",
              last_aw_cycle - release_cycle, last_ar_cycle - release_cycle);
     expect_true("axi after register reset", last_aw_cycle - release_cycle <= 64 && last_ar_cycle - release_cycle <= 64,
@@ -1816,7 +2002,11 @@
                  "PEAK_FULLNESS write cut by the register reset", "PEAK_FULLNESS write answered before the register reset",
                  "PEAK_FULLNESS after a cut write", "PEAK_FULLNESS after a write met by a core reset",
                  "PEAK_FULLNESS after a write in a core reset", "PEAK_FULLNESS after a write in both resets",
-                 "PEAK_FULLNESS after a clear while coding", "PEAK_FULLNESS after clears while coding"};
+                 "PEAK_FULLNESS after a clear while coding", "PEAK_FULLNESS after clears while coding",
+                 "IRQ_STATUS.pairs_dropped", "reg_irq kept in core reset", "pairs_dropped kept through a core reset",
+                 "IRQ_ENABLE kept through a core reset", "reg_irq on pairs_dropped", "reg_irq low in register reset",
+                 "pairs_dropped cleared by a register reset", "IRQ_ENABLE cleared by a register reset",
+                 "pairs_dropped set after a core reset", "DROPPED_PAIRS after a core reset"};
   endtask
 
   // one-row slice from stopped to stopped
@@ -1952,10 +2142,14 @@
     expect_value("PEAK_FULLNESS after a write in a core reset", value, 0);
 
     // Clears while a slice is coded after rst_n is released at either clk_reg phase. The blocks are then
-    // recorded on the clearing edge in one and on the clk edge before it in the other.
+    // recorded on the clearing edge in one and on the clk edge before it in the other. Two pairs dropped
+    // ahead of each slice set pairs_dropped again after the reset.
     for (int k = 0; k < 2; k++) begin
-      int slices_before;
-      int next_slice;
+      int          slices_before;
+      int          next_slice;
+      logic [31:0] dropped_before;
+      reg_write(ADDR_IRQ_STATUS, 32'h8);
+      reg_read(ADDR_DROPPED_PAIRS, dropped_before);
       @(negedge clk);
       rst_n = 1'b0;
       core_reset_taken();
@@ -1967,6 +2161,13 @@
       next_slice = slices.size();
       write_config(make_config(0, 16'h2000, 24'h02_0202));
       reg_write(ADDR_CONTROL, 32'h1);
+      for (int p = 0; p < 2; p++) begin
+        pair_item_t item;
+        item.data = {stimulus_random.next(), stimulus_random.next()};
+        item.data[60] = 1'b0;
+        item.gap = 0;
+        pair_queue.push_back(item);
+      end
       make_content(CONTENT_TEXTURE, 1, stimulus_random, image);
       queue_image(image, 1, 0);
       wait_slice_pairs(next_slice, LINE_PAIRS + 64);
@@ -1979,6 +2180,9 @@
       reg_write(ADDR_CONTROL, 32'h0);
       wait_stopped();
       peak_read("PEAK_FULLNESS after clears while coding", value);
+      reg_read(ADDR_IRQ_STATUS, value);
+      expect_value("pairs_dropped set after a core reset", value[IRQ_PAIRS_DROPPED], 1);
+      reg_check(ADDR_DROPPED_PAIRS, dropped_before + 2, "DROPPED_PAIRS after a core reset");
     end
 
     // a write waiting in both resets
@@ -2078,6 +2282,21 @@
     tap_dr(3, 64'b001, captured);
     wait_cycles(8);
 
+    // a pair dropped in test mode
+    begin
+      pair_item_t item;
+      item.data = {stimulus_random.next(), stimulus_random.next()};
+      item.data[60] = 1'b0;
+      item.gap = 0;
+      pair_queue.push_back(item);
+    end
+    wait_cycles(8);
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("pairs_dropped in test mode", value[IRQ_PAIRS_DROPPED], 1);
+    reg_write(ADDR_IRQ_STATUS, 32'h8);
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("pairs_dropped cleared in test mode", value[IRQ_PAIRS_DROPPED], 0);
+
     // a clear in test mode
     peak_read("PEAK_FULLNESS in test mode", value);
     expect_true("PEAK_FULLNESS set before the clear", value != 0, "slice 0 left PEAK_FULLNESS at 0");
@@ -2090,8 +2309,8 @@
       start = cycle;
       reg_check(ADDR_ID, ID_VALUE, "ID in test mode");
       if (k == 0) $display("tap: a register read in test mode took %0d clk cycles", cycle - start);
-      reg_write(ADDR_IRQ_ENABLE, 32'(k % 8));
-      reg_check(ADDR_IRQ_ENABLE, 32'(k % 8), "IRQ_ENABLE in test mode");
+      reg_write(ADDR_IRQ_ENABLE, {28'hFFF_FFFF, 4'(9 * k)});
+      reg_check(ADDR_IRQ_ENABLE, {28'h0, 4'(9 * k)}, "IRQ_ENABLE in test mode");
     end
     reg_check(ADDR_CONTROL, 32'h1, "CONTROL in test mode");
     tap_dr(3, 64'b000, captured);
@@ -2104,7 +2323,8 @@
     required = '{"IDCODE bit 0", "IDCODE length 32", "BYPASS", "SCAN_CFG read back", "ir capture 01", "IDCODE through pauses",
                  "SCAN_CFG through pauses", "SCAN_CFG after an empty scan", "instruction after an empty scan",
                  "BYPASS through pauses", "tdo low in pause", "ID in test mode", "IRQ_ENABLE in test mode",
-                 "PEAK_FULLNESS cleared in test mode"};
+                 "PEAK_FULLNESS cleared in test mode", "IRQ_STATUS.pairs_dropped", "pairs_dropped in test mode",
+                 "pairs_dropped cleared in test mode"};
   endtask
 
   // clk_reg cycles a table access may take in a BIST run, against at most 8 clk cycles for the slot
@@ -2391,6 +2611,7 @@
     int            words;
     int            lasts;
     pair_item_t    item;
+    logic [31:0]   value;
     for (int i = 0; i < 16; i++) model_config[i] = '0;
     $readmemh({MODEL_CASES, "config.hex"}, model_config);
     $readmemh({MODEL_CASES, "rate_table.hex"}, model_rates);
@@ -2442,7 +2663,10 @@
     reg_write(ADDR_CONTROL, 32'h0);
     wait_stopped();
     check_counters(1'b0);
-    required = '{"reference against model words", "reference against model trace", "words against the model", "decoder slices"};
+    reg_read(ADDR_IRQ_STATUS, value);
+    expect_value("pairs_dropped of the model case", value[IRQ_PAIRS_DROPPED], model_config[2] != 0);
+    required = '{"reference against model words", "reference against model trace", "words against the model", "decoder slices",
+                 "IRQ_STATUS.pairs_dropped", "pairs_dropped of the model case"};
   endtask
 
   // watchdog in clk cycles
@@ -2516,7 +2740,14 @@
     coded_until = 0;
     peak_sample_edge = 0;
     write_address = '0;
+    write_data = '0;
+    write_strobe = '0;
     read_address = '0;
+    drop_counts.delete();
+    irq_clear_edge = 0;
+    irq_reset_edge = 0;
+    irq_ready_edge = 0;
+    irq_reset_open = 1'b0;
     limit_cycles = 150000;
     if (test_name == "slices") limit_cycles = 250000;
     $display("test %s, QP_CANDIDATES %0d, clk period %0.3f ns", test_name, LANES, period_ns);
