--- a/tb/slice_encoder_ref_pkg.sv
+++ b/tb/slice_encoder_ref_pkg.sv
@@ -685,6 +685,95 @@
     endfunction
   endclass
 
+  // PEAK_FULLNESS as seen at the ports. The recording of a block lies after the acceptance of its last
+  // pair and before the transfer of the word that holds its first bit, and only these two cycles are
+  // known. A clear acts on the clk_reg edge at which bvalid rises and a read samples the register on
+  // the edge at which rvalid rises.
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  // cycles of a core reset after which the register is surely 0
+  localparam int CORE_RESET_SETTLE = 9;
+
+  typedef struct {
+    int     fullness;
+    int     slice;
+    int     first_word;
+    longint last_pair;
+    longint first_out;
+  } peak_block_t;
+
+  class peak_register;
+    peak_block_t blocks[$];
+    int          next_out;
+    longint      clears[$];
+    longint      resets[$];
+
+    function new();
+      next_out = 0;
+    endfunction
+
+    function void add_block(int fullness, int slice, int first_word, longint last_pair);
+      peak_block_t block;
+      block.fullness = fullness;
+      block.slice = slice;
+      block.first_word = first_word;
+      block.last_pair = last_pair;
+      block.first_out = NEVER;
+      blocks.push_back(block);
+    endfunction
+
+    // words of a slice come out in order, so each block is passed once
+    function void word_out(int slice, int word, longint at);
+      while (next_out < blocks.size()) begin
+        if (blocks[next_out].slice > slice) break;
+        if (blocks[next_out].slice == slice) begin
+          if (blocks[next_out].first_word > word) break;
+          blocks[next_out].first_out = at;
+        end
+        next_out++;
+      end
+    endfunction
+
+    function void clear(longint at);
+      clears.push_back(at);
+    endfunction
+
+    // blocks of a slice cut by the reset never come out
+    function void core_reset(longint at);
+      resets.push_back(at);
+      next_out = blocks.size();
+    endfunction
+
+    // A read sampled on edge 'sampled' returns 'least', the highest fullness of the blocks that surely
+    // count, or the fullness of one block in flight above it. Returns 0 when the read can't be judged.
+    function bit allowed(longint sampled, output int least, output int free_values[$], output string problem);
+      longint reset_at;
+      longint clear_at;
+      int     in_flight[$];
+      least = 0;
+      free_values.delete();
+      problem = "";
+      reset_at = -1;
+      clear_at = -1;
+      foreach (resets[i]) if (resets[i] <= sampled) reset_at = resets[i];
+      foreach (clears[i]) if (clears[i] < sampled) clear_at = clears[i];
+      if (reset_at >= 0 && sampled < reset_at + CORE_RESET_SETTLE) begin
+        problem = $sformatf("read sampled %0d cycles into a core reset", sampled - reset_at);
+        return 1'b0;
+      end
+      foreach (blocks[i]) begin
+        if (blocks[i].last_pair < reset_at || blocks[i].first_out <= clear_at || blocks[i].last_pair >= sampled) continue;
+        if (blocks[i].last_pair > clear_at && blocks[i].first_out <= sampled) begin
+          if (blocks[i].fullness > least) least = blocks[i].fullness;
+        end else begin
+          in_flight.push_back(blocks[i].fullness);
+        end
+      end
+      foreach (in_flight[i]) if (in_flight[i] > least) free_values.push_back(in_flight[i]);
+      return 1'b1;
+    endfunction
+  endclass
+
   // content of test slices, RGB per pixel, line * LINE_PIXELS + x
   typedef enum {
     CONTENT_TEXTURE,
--- a/tb/slice_encoder_tb.sv
+++ b/tb/slice_encoder_tb.sv
@@ -221,6 +221,73 @@
   longint        pairs_accepted;
   int            counter_first_slice;
 
+  // PEAK_FULLNESS
+  typedef struct {
+    string       name;
+    logic [31:0] value;
+    longint      sampled;
+  } peak_read_t;
+
+  peak_register  peak_model;
+  peak_read_t    peak_pending[$];
+  longint        block_pairs[$];
+  int            blocks_registered;
+  longint        slice_bits;
+  longint        coded_until;
+  longint        peak_sample_edge;
+
+  function automatic void register_blocks(slice_model model, int id);
+    while (blocks_registered < model.trace.size()) begin
+      peak_model.add_block(model.trace[blocks_registered].fullness, id, int'(slice_bits / 64), block_pairs.pop_front());
+      slice_bits += model.trace[blocks_registered].size + model.trace[blocks_registered].stuffing;
+      blocks_registered++;
+    end
+  endfunction
+
+  // a read is judged once every block whose last pair came before its sampling edge is coded
+  function automatic void peak_judge(bit final_call);
+    peak_read_t item;
+    longint     known;
+    int         least;
+    int         free_values[$];
+    string      problem;
+    bit         found;
+    known = (input_slice == null) ? cycle : coded_until;
+    while (peak_pending.size() > 0) begin
+      if (peak_pending[0].sampled > known) begin
+        if (final_call) begin
+          fail($sformatf("%s: read sampled at cycle %0d was never judged", peak_pending[0].name, peak_pending[0].sampled));
+          peak_pending.delete();
+        end
+        return;
+      end
+      item = peak_pending.pop_front();
+      count(item.name);
+      if (!peak_model.allowed(item.sampled, least, free_values, problem)) begin
+        fail($sformatf("%s: %s", item.name, problem));
+        continue;
+      end
+      found = item.value == 32'(least);
+      foreach (free_values[i]) if (item.value == 32'(free_values[i])) found = 1'b1;
+      if (free_values.size() > 0) count("PEAK_FULLNESS reads with blocks in flight");
+      if (!found && free_values.size() == 0) begin
+        fail($sformatf("%s: read sampled at cycle %0d: seen %0d, expected %0d", item.name, item.sampled, item.value, least));
+      end else if (!found) begin
+        fail($sformatf("%s: read sampled at cycle %0d: seen %0d, expected %0d or the fullness of one of %0d blocks in flight above it",
+                       item.name, item.sampled, item.value, least, free_values.size()));
+      end
+    end
+  endfunction
+
+  function automatic void peak_expect(string name, logic [31:0] value, longint sampled);
+    peak_read_t item;
+    item.name = name;
+    item.value = value;
+    item.sampled = sampled;
+    peak_pending.push_back(item);
+    peak_judge(1'b0);
+  endfunction
+
   function automatic void take_pair(logic [63:0] data);
     slice_model    model;
     slice_config_t settings;
@@ -241,11 +308,18 @@
       input_id = slices.size();
       slices.push_back(input_slice);
       slice_first_cycle[input_id] = cycle;
+      block_pairs.delete();
+      blocks_registered = 0;
+      slice_bits = 0;
+      coded_until = cycle;
     end else if (data[60]) begin
       start_errors++;
     end
     model = input_slice;
+    if ((model.pairs_taken / LINE_PAIRS) % 2 == 1 && model.pairs_taken % 4 == 3) block_pairs.push_back(cycle);
     done = model.add_pair(data);
+    if (model.pairs_taken % ROW_PAIRS == 0) coded_until = cycle;
+    register_blocks(model, input_id);
     while (model.words.size() > 0) begin
       expected.push_back(model.words.pop_front());
       expected_slice.push_back(input_id);
@@ -256,6 +330,7 @@
       input_slice = null;
     end
     compare_words();
+    peak_judge(1'b0);
   endfunction
 
   function automatic void take_word(logic [64:0] word);
@@ -281,6 +356,7 @@
                        id, word_index, seen_cycle, seen[64], seen[63:0], wanted[64], wanted[63:0]));
       end
       output_words.push_back(seen);
+      peak_model.word_out(id, word_index, seen_cycle);
       word_index++;
       if (wanted[64]) begin
         slice_end_cycle[id] = seen_cycle;
@@ -313,6 +389,9 @@
 
   // abandons what the core reset throws away
   function automatic void core_reset_taken();
+    peak_judge(1'b0);
+    foreach (peak_pending[i]) fail($sformatf("%s: read in a row that the core reset cut", peak_pending[i].name));
+    peak_pending.delete();
     input_slice = null;
     expected.delete();
     expected_slice.delete();
@@ -464,6 +543,8 @@
   bit          r_valid_seen;
   longint      last_aw_cycle;
   longint      last_ar_cycle;
+  logic [11:0] write_address;
+  logic [11:0] read_address;
 
   initial begin
     monitor_on = 1'b0;
@@ -512,6 +593,7 @@
 
       // ready outputs of a domain in reset
       core_low = rst_n ? 0 : core_low + 1;
+      if (core_low == 1) peak_model.core_reset(cycle);
       register_low = reg_rst_n ? 0 : register_low + 1;
       if (core_low > 8) begin
         expect_true("pix_ready low in core reset", !pix_ready, "pix_ready is high");
@@ -553,6 +635,17 @@
         r_taken = s_axi_rvalid && s_axi_rready;
         if (aw_taken) last_aw_cycle = cycle;
         if (ar_taken) last_ar_cycle = cycle;
+        if (aw_taken) write_address = s_axi_awaddr;
+        if (ar_taken) read_address = s_axi_araddr;
+
+        // PEAK_FULLNESS clears on the clk_reg edge at which bvalid rose, and a read samples it on the
+        // edge at which rvalid rose
+        if (s_axi_bvalid && !b_valid_seen && s_axi_bresp == OKAY && write_address[11:2] == ADDR_PEAK_FULLNESS[11:2]) begin
+          peak_model.clear(cycle - (reg_clock_fast ? 1 : 2));
+        end
+        if (s_axi_rvalid && !r_valid_seen && read_address[11:2] == ADDR_PEAK_FULLNESS[11:2]) begin
+          peak_sample_edge = cycle - (reg_clock_fast ? 1 : 2);
+        end
         b_response = s_axi_bresp;
         b_valid_seen = s_axi_bvalid;
         r_valid_seen = s_axi_rvalid;
@@ -588,9 +681,12 @@
   // clk_reg cycles that the master holds bready or rready low once the response is valid
   int response_delay;
 
-  // w_delay > 0 sends W that many clk_reg cycles after AW, w_delay < 0 sends AW after W
+  // w_delay > 0 sends W that many clk_reg cycles after AW, w_delay < 0 sends AW after W. With
+  // reset_may_cut, a register reset that has taken the slave's outputs low ends the write without a
+  // response.
   task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response,
-                           input logic [3:0] strobe = 4'hF, input int w_delay = 0, input int limit = 4000);
+                           input logic [3:0] strobe = 4'hF, input int w_delay = 0, input int limit = 4000,
+                           input bit reset_may_cut = 1'b0);
     int         waited;
     bit         aw_done;
     bit         w_done;
@@ -616,6 +712,7 @@
         response = b_response;
         break;
       end
+      if (reset_may_cut && register_low > 12) break;
       if (b_valid_seen && !s_axi_bready) begin
         if (held == 0) held_response = b_response;
         else expect_value("write response held", b_response, held_response);
@@ -705,6 +802,11 @@
     expect_value(name, value, wanted);
   endtask
 
+  task automatic peak_read(input string name, output logic [31:0] value);
+    reg_read(ADDR_PEAK_FULLNESS, value);
+    peak_expect(name, value, peak_sample_edge);
+  endtask
+
   task automatic write_config(slice_config_t settings);
     reg_write(ADDR_SLICE_ROWS, settings.slice_rows);
     reg_write(ADDR_INIT_FULLNESS, settings.init_fullness);
@@ -750,32 +852,26 @@
 
   // counters since the last register reset, read while stopped
   task automatic check_counters(bit with_peak);
-    int raw, flat, done, peak, peak_with_start;
+    int          raw, flat, done, peak;
+    logic [31:0] value;
     raw = 0;
     flat = 0;
     done = 0;
     peak = 0;
-    peak_with_start = 0;
     for (int i = counter_first_slice; i < slices.size(); i++) begin
       if (slices[i].pairs_taken == slices[i].total_pairs) done++;
       raw += slices[i].raw_blocks;
       flat += slices[i].flat_blocks;
       if (slices[i].peak_fullness > peak) peak = slices[i].peak_fullness;
-      if (slices[i].settings.init_fullness > peak_with_start) peak_with_start = slices[i].settings.init_fullness;
     end
-    if (peak > peak_with_start) peak_with_start = peak;
     reg_check(ADDR_SLICE_COUNT, done, "SLICE_COUNT");
     reg_check(ADDR_RAW_BLOCKS, raw, "RAW_BLOCKS");
     reg_check(ADDR_FLAT_BLOCKS, flat, "FLAT_BLOCKS");
     reg_check(ADDR_DROPPED_PAIRS, dropped_pairs, "DROPPED_PAIRS");
-    if (with_peak) begin
-      logic [31:0] value;
-      reg_read(ADDR_PEAK_FULLNESS, value);
-      expect_true("PEAK_FULLNESS", value == peak || value == peak_with_start,
-                  $sformatf("seen %0d, expected %0d (blocks) or %0d (with initial fullness)", value, peak, peak_with_start));
-    end
-    $display("counters: %0d slices, %0d raw blocks, %0d flat blocks, %0d dropped pairs, peak fullness %0d",
+    if (with_peak) peak_read("PEAK_FULLNESS", value);
+    $display("counters: %0d slices, %0d raw blocks, %0d flat blocks, %0d dropped pairs, highest block fullness %0d",
              done, raw, flat, dropped_pairs, peak);
+    if (with_peak) $display("counters: PEAK_FULLNESS %0d", value);
   endtask
 
   // waits
@@ -1043,18 +1139,30 @@
   task automatic run_workload();
     rate_table_t rates;
     logic [29:0] image[];
+    logic [31:0] value;
     default_table(rates);
     setup(rates, make_config(3, 16'h2000, 24'h02_0202), 1'b1);
     for (int i = 0; i < 3; i++) begin
       make_content(CONTENT_TEXTURE, 4, stimulus_random, image);
       queue_image(image, 4, 0);
     end
+
+    // Clears while slices 1 and 2 are coded, with any data and strobes. The steps of 3 cycles move the
+    // clearing edge across the block period, so that it meets the recording of a block.
+    wait_slice_pairs(1, 600);
+    for (int k = 0; k < 16; k++) begin
+      reg_write(ADDR_PEAK_FULLNESS, stimulus_random.next(), OKAY, 4'(k));
+      peak_read("PEAK_FULLNESS after a clear while coding", value);
+      wait_cycles(400 + 3 * k);
+      peak_read("PEAK_FULLNESS while coding", value);
+    end
     wait_slices_out(3);
     throughput(1, 2, 1'b1);
     reg_write(ADDR_CONTROL, 32'h0);
     wait_stopped();
     check_counters(1'b1);
-    required = '{"cycles per block", "drain bound", "PEAK_FULLNESS"};
+    required = '{"cycles per block", "drain bound", "PEAK_FULLNESS", "PEAK_FULLNESS after a clear while coding",
+                 "PEAK_FULLNESS while coding", "PEAK_FULLNESS reads with blocks in flight"};
   endtask
 
   task automatic run_natural();
@@ -1413,8 +1521,8 @@
 
     // writes to read-only registers are ignored with OKAY
     begin
-      logic [11:0] read_only[7] = '{ADDR_ID, ADDR_STATUS, ADDR_SLICE_COUNT, ADDR_RAW_BLOCKS, ADDR_FLAT_BLOCKS,
-                                    ADDR_DROPPED_PAIRS, ADDR_PEAK_FULLNESS};
+      logic [11:0] read_only[6] = '{ADDR_ID, ADDR_STATUS, ADDR_SLICE_COUNT, ADDR_RAW_BLOCKS, ADDR_FLAT_BLOCKS,
+                                    ADDR_DROPPED_PAIRS};
       logic [31:0] old_value;
       foreach (read_only[k]) begin
         reg_read(read_only[k], old_value);
@@ -1422,12 +1530,39 @@
         reg_check(read_only[k], old_value, "read-only register after a write");
       end
     end
+
+    // PEAK_FULLNESS cleared while stopped, with a read waiting at the same edge
+    begin
+      logic [31:0] old_value;
+      logic [31:0] read_value;
+      logic [1:0]  read_response;
+      logic [1:0]  write_response;
+      peak_read("PEAK_FULLNESS while stopped", old_value);
+      expect_true("PEAK_FULLNESS set before the clear", old_value != 0, "slice 0 left PEAK_FULLNESS at 0");
+      fork
+        axi_read(ADDR_PEAK_FULLNESS, read_value, read_response);
+        axi_write(ADDR_PEAK_FULLNESS, ~old_value, write_response);
+      join
+      peak_expect("PEAK_FULLNESS read with a clear at the same edge", read_value, peak_sample_edge);
+      expect_value("read with a clear at the same edge", {read_response, read_value}, {OKAY, old_value});
+      expect_value("clear with a read at the same edge", write_response, OKAY);
+      expect_value("read and clear taken at one edge", last_ar_cycle, last_aw_cycle);
+      peak_read("PEAK_FULLNESS after a clear while stopped", value);
+      expect_value("PEAK_FULLNESS cleared while stopped", value, 0);
+    end
     reg_write(ADDR_RATE_TABLE + 12'(4 * 5), 32'h0AB_CDEF, SLVERR, 4'b0111);
     reg_check(ADDR_RATE_TABLE + 12'(4 * 5), {4'h0, rates[5]}, "table entry after partial write");
     load_table(second);
     reg_write(ADDR_CONTROL, 32'h1);
     wait_slices_out(2);
 
+    // a clear without strobes
+    peak_read("PEAK_FULLNESS after slice 1", value);
+    expect_true("PEAK_FULLNESS set before the clear", value != 0, "slice 1 left PEAK_FULLNESS at 0");
+    reg_write(ADDR_PEAK_FULLNESS, 32'hFFFF_FFFF, OKAY, 4'h0);
+    peak_read("PEAK_FULLNESS after a clear without strobes", value);
+    expect_value("PEAK_FULLNESS cleared without strobes", value, 0);
+
     // a uniform slice opens with flat blocks, whose window comes from the entry at the initial fullness
     // even when a table read comes between the first pair and the first block
     write_config(make_config(0, 16'h5000, 24'h04_0404));
@@ -1441,7 +1576,9 @@
     wait_stopped();
     check_counters(1'b1);
     required = '{"table entry after refused write", "flat first block", "IRQ_STATUS.table_error", "reg_irq on table_error", "read response held",
-                 "write response held", "read-only register after a write", "strobes tested"};
+                 "write response held", "read-only register after a write", "strobes tested", "read with a clear at the same edge",
+                 "read and clear taken at one edge", "PEAK_FULLNESS cleared while stopped", "PEAK_FULLNESS cleared without strobes",
+                 "PEAK_FULLNESS"};
   endtask
 
   task automatic run_highmark();
@@ -1671,15 +1808,207 @@
       restart_phase[k] = int'((cycle - release_cycle + longint'(reg_phase)) % 2);
     end
     expect_value("clk_reg phase after both resets", restart_phase[0], restart_phase[1]);
+    peak_resets();
     required = '{"pix_ready low in core reset", "axi ready low in reset", "pair after core reset", "axi after core reset",
                  "first row of a long slice out", "table entry after a write and a core reset", "clk_reg phase after both resets",
-                 "axi after register reset", "core runs in register reset", "core runs in tap reset", "table write after both resets"};
+                 "axi after register reset", "core runs in register reset", "core runs in tap reset", "table write after both resets",
+                 "PEAK_FULLNESS kept through a register reset", "PEAK_FULLNESS cleared at the first chance",
+                 "PEAK_FULLNESS write cut by the register reset", "PEAK_FULLNESS write answered before the register reset",
+                 "PEAK_FULLNESS after a cut write", "PEAK_FULLNESS after a write met by a core reset",
+                 "PEAK_FULLNESS after a write in a core reset", "PEAK_FULLNESS after a write in both resets",
+                 "PEAK_FULLNESS after a clear while coding", "PEAK_FULLNESS after clears while coding"};
+  endtask
+
+  // one-row slice from stopped to stopped
+  task automatic peak_slice(output logic [31:0] value);
+    logic [29:0] image[];
+    int          slices_before;
+    slices_before = slices_out;
+    write_config(make_config(0, 16'h2000, 24'h02_0202));
+    reg_write(ADDR_CONTROL, 32'h1);
+    make_content(CONTENT_TEXTURE, 1, stimulus_random, image);
+    queue_image(image, 1, 0);
+    wait_slices_out(slices_before + 1);
+    reg_write(ADDR_CONTROL, 32'h0);
+    wait_stopped();
+    peak_read("PEAK_FULLNESS after a slice", value);
+    expect_true("PEAK_FULLNESS set by a slice", value != 0, "the slice left PEAK_FULLNESS at 0");
+  endtask
+
+  task automatic peak_resets();
+    logic [29:0] image[];
+    logic [31:0] old_value;
+    logic [31:0] value;
+    logic [1:0]  response;
+    longint      release_cycle;
+    longint      accepted;
+
+    // reg_rst_n alone keeps the value, first access after it a read, then a write
+    peak_slice(old_value);
+    @(negedge clk);
+    reg_rst_n = 1'b0;
+    shadow_reset();
+    wait_cycles(16);
+    fork
+      peak_read("PEAK_FULLNESS first read after a register reset", value);
+      begin
+        wait_cycles(20);
+        reg_rst_n = 1'b1;
+      end
+    join
+    expect_value("PEAK_FULLNESS kept through a register reset", value, old_value);
+    @(negedge clk);
+    reg_rst_n = 1'b0;
+    shadow_reset();
+    wait_cycles(16);
+    fork
+      reg_write(ADDR_PEAK_FULLNESS, 32'h5A5A_A5A5);
+      begin
+        wait_cycles(20);
+        reg_rst_n = 1'b1;
+        release_cycle = cycle;
+      end
+    join
+    expect_true("PEAK_FULLNESS write at the first chance", last_aw_cycle - release_cycle <= 64, "the write came late");
+    peak_read("PEAK_FULLNESS after a write at the first chance", value);
+    expect_value("PEAK_FULLNESS cleared at the first chance", value, 0);
+
+    // reg_rst_n from 4 cycles before a write's request to 2 after it, then twice with the response held
+    // for 6 clk_reg cycles. The reset meets the write before the slave has taken it, between the
+    // handshake and the response, and after the response. A write that gets no response may or may not
+    // have cleared the register, so it is written again.
+    for (int i = 0; i < 9; i++) begin
+      int offset;
+      offset = (i < 7) ? i - 4 : 2 * i - 12;
+      peak_slice(old_value);
+      response_delay = (i < 7) ? 0 : 6;
+      accepted = cycle;
+      fork
+        begin
+          if (offset < 0) wait_cycles(-offset);
+          axi_write(ADDR_PEAK_FULLNESS, 32'hFFFF_FFFF, response, 4'hF, 0, 4000, 1'b1);
+        end
+        begin
+          if (offset > 0) wait_cycles(offset);
+          reg_rst_n = 1'b0;
+          shadow_reset();
+          wait_cycles(16);
+          reg_rst_n = 1'b1;
+        end
+      join
+      response_delay = 0;
+      if (response == OKAY) begin
+        count("PEAK_FULLNESS write answered before the register reset");
+        peak_read("PEAK_FULLNESS after a write answered before the register reset", value);
+        expect_value("PEAK_FULLNESS after a write answered before the register reset", value, 0);
+      end else begin
+        count("PEAK_FULLNESS write cut by the register reset");
+        reg_read(ADDR_PEAK_FULLNESS, value);
+        expect_true("PEAK_FULLNESS after a cut write", value == old_value || value == 0,
+                    $sformatf("seen %0d, expected %0d or 0", value, old_value));
+        count(value == 0 ? "PEAK_FULLNESS cleared by a cut write" : "PEAK_FULLNESS kept by a cut write");
+      end
+      $display("resets: PEAK_FULLNESS write, register reset %0d cycles after the request, %s, response %b, %0d before and %0d after",
+               offset, last_aw_cycle > accepted ? "taken" : "not taken", response, old_value, value);
+      if (response != OKAY) begin
+        reg_write(ADDR_PEAK_FULLNESS, 32'h0);
+        peak_read("PEAK_FULLNESS written again after a cut write", value);
+        expect_value("PEAK_FULLNESS written again after a cut write", value, 0);
+      end
+    end
+
+    // rst_n 0 to 5 cycles after a write's handshake, then a write waiting in a core reset
+    peak_slice(old_value);
+    for (int d = 0; d < 6; d++) begin
+      accepted = cycle;
+      fork
+        reg_write(ADDR_PEAK_FULLNESS, 32'h0);
+        begin
+          while (last_aw_cycle <= accepted) @(negedge clk);
+          wait_cycles(d);
+          rst_n = 1'b0;
+          core_reset_taken();
+          wait_cycles(24);
+          rst_n = 1'b1;
+        end
+      join
+      wait_cycles(40);
+      peak_read("PEAK_FULLNESS after a write met by a core reset", value);
+      expect_value("PEAK_FULLNESS after a write met by a core reset", value, 0);
+    end
+    peak_slice(old_value);
+    @(negedge clk);
+    rst_n = 1'b0;
+    core_reset_taken();
+    wait_cycles(16);
+    fork
+      reg_write(ADDR_PEAK_FULLNESS, 32'h0000_7FFF);
+      begin
+        wait_cycles(20);
+        rst_n = 1'b1;
+      end
+    join
+    peak_read("PEAK_FULLNESS after a write in a core reset", value);
+    expect_value("PEAK_FULLNESS after a write in a core reset", value, 0);
+
+    // Clears while a slice is coded after rst_n is released at either clk_reg phase. The blocks are then
+    // recorded on the clearing edge in one and on the clk edge before it in the other.
+    for (int k = 0; k < 2; k++) begin
+      int slices_before;
+      int next_slice;
+      @(negedge clk);
+      rst_n = 1'b0;
+      core_reset_taken();
+      wait_cycles(24);
+      while (reg_phase != k[0]) @(negedge clk);
+      rst_n = 1'b1;
+      wait_cycles(40);
+      slices_before = slices_out;
+      next_slice = slices.size();
+      write_config(make_config(0, 16'h2000, 24'h02_0202));
+      reg_write(ADDR_CONTROL, 32'h1);
+      make_content(CONTENT_TEXTURE, 1, stimulus_random, image);
+      queue_image(image, 1, 0);
+      wait_slice_pairs(next_slice, LINE_PAIRS + 64);
+      for (int j = 0; j < 12; j++) begin
+        reg_write(ADDR_PEAK_FULLNESS, 32'h0);
+        peak_read("PEAK_FULLNESS after a clear while coding", value);
+        wait_cycles(60 + 3 * j);
+      end
+      wait_slices_out(slices_before + 1);
+      reg_write(ADDR_CONTROL, 32'h0);
+      wait_stopped();
+      peak_read("PEAK_FULLNESS after clears while coding", value);
+    end
+
+    // a write waiting in both resets
+    peak_slice(old_value);
+    @(negedge clk);
+    rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    core_reset_taken();
+    shadow_reset();
+    wait_cycles(16);
+    fork
+      reg_write(ADDR_PEAK_FULLNESS, 32'h0);
+      begin
+        wait_cycles(40);
+        phase_slips_allowed = 1;
+        rst_n = 1'b1;
+        reg_rst_n = 1'b1;
+      end
+    join
+    wait_cycles(16);
+    phase_slips_allowed = 0;
+    peak_read("PEAK_FULLNESS after a write in both resets", value);
+    expect_value("PEAK_FULLNESS after a write in both resets", value, 0);
   endtask
 
   task automatic run_tap();
     rate_table_t rates;
     logic [29:0] image[];
     logic [63:0] captured;
+    logic [31:0] value;
     logic [2:0]  settings[4] = '{3'b010, 3'b100, 3'b110, 3'b000};
     logic [2:0]  previous;
     logic [3:0]  bypass_codes[3] = '{IR_BYPASS, 4'b1010, 4'b0111};
@@ -1748,6 +2077,14 @@
     tap_ir(IR_SCAN_CFG);
     tap_dr(3, 64'b001, captured);
     wait_cycles(8);
+
+    // a clear in test mode
+    peak_read("PEAK_FULLNESS in test mode", value);
+    expect_true("PEAK_FULLNESS set before the clear", value != 0, "slice 0 left PEAK_FULLNESS at 0");
+    reg_write(ADDR_PEAK_FULLNESS, 32'h1234_5678);
+    peak_read("PEAK_FULLNESS after a clear in test mode", value);
+    expect_value("PEAK_FULLNESS cleared in test mode", value, 0);
+
     for (int k = 0; k < 8; k++) begin
       longint start;
       start = cycle;
@@ -1766,7 +2103,8 @@
     reg_check(ADDR_ID, ID_VALUE, "ID after test mode");
     required = '{"IDCODE bit 0", "IDCODE length 32", "BYPASS", "SCAN_CFG read back", "ir capture 01", "IDCODE through pauses",
                  "SCAN_CFG through pauses", "SCAN_CFG after an empty scan", "instruction after an empty scan",
-                 "BYPASS through pauses", "tdo low in pause", "ID in test mode", "IRQ_ENABLE in test mode"};
+                 "BYPASS through pauses", "tdo low in pause", "ID in test mode", "IRQ_ENABLE in test mode",
+                 "PEAK_FULLNESS cleared in test mode"};
   endtask
 
   // clk_reg cycles a table access may take in a BIST run, against at most 8 clk cycles for the slot
@@ -1796,10 +2134,23 @@
     logic [10:0] fail_map;
     logic [1:0]  response;
     longint      issued;
+    logic [31:0] peak_before;
     default_table(rates);
     setup(rates, make_config(1, 16'h2000, 24'h02_0202), 1'b0);
     check_idcode(1'b1);
 
+    // fullness for the runs to keep
+    if (!faulty) begin
+      reg_write(ADDR_CONTROL, 32'h1);
+      make_content(CONTENT_TEXTURE, 2, stimulus_random, image);
+      queue_image(image, 2, 0);
+      wait_slices_out(1);
+      reg_write(ADDR_CONTROL, 32'h0);
+      wait_stopped();
+      peak_read("PEAK_FULLNESS before BIST", peak_before);
+      expect_true("PEAK_FULLNESS set before BIST", peak_before != 0, "the slice left PEAK_FULLNESS at 0");
+    end
+
     // faults that the memory models are told to inject
     fail_map = '0;
     if ($test$plusargs("fault_table")) fail_map[10] = 1'b1;
@@ -1899,6 +2250,8 @@
       expect_value("BIST stopped by tap reset", status[0], 0);
       reg_read(ADDR_STATUS, value);
       expect_value("STATUS.bist_active after tap reset", value[STATUS_BIST_ACTIVE], 0);
+      peak_read("PEAK_FULLNESS after BIST runs", value);
+      expect_value("PEAK_FULLNESS kept through BIST runs", value, peak_before);
     end
 
     bist_start();
@@ -1919,6 +2272,13 @@
       axi_write(ADDR_RATE_TABLE + 12'(4 * 12), 32'h0AB_CDEF, response, 4'hF, 0, BIST_ACCESS_LIMIT);
       $display("bist: table write answered %b after %0d clk cycles", response, cycle - issued);
       expect_value("table write in BIST answered", response, SLVERR);
+
+      // PEAK_FULLNESS kept and cleared in the run
+      peak_read("PEAK_FULLNESS in BIST", value);
+      expect_value("PEAK_FULLNESS kept in BIST", value, peak_before);
+      reg_write(ADDR_PEAK_FULLNESS, 32'h0);
+      peak_read("PEAK_FULLNESS after a clear in BIST", value);
+      expect_value("PEAK_FULLNESS cleared in BIST", value, 0);
       reg_read(ADDR_STATUS, value);
       expect_value("STATUS.bist_active after table accesses", value[STATUS_BIST_ACTIVE], 1);
     end
@@ -1937,13 +2297,22 @@
 
     // a stuck bit in the line store or the rate buffer spoils the stream, so no slice follows
     if (fail_map[9:0] == 0) begin
+      int slices_before;
+      slices_before = slices_out;
       reg_write(ADDR_CONTROL, 32'h1);
       make_content(CONTENT_TEXTURE, 2, stimulus_random, image);
       queue_image(image, 2, 0);
-      wait_slices_out(1);
+      wait_slices_out(slices_before + 1);
+      reg_write(ADDR_CONTROL, 32'h0);
+      wait_stopped();
+      peak_read("PEAK_FULLNESS", value);
     end
     required = '{"BIST cycles", faulty ? "BIST fail map" : "BIST pass"};
     if (!faulty) begin
+      required.push_back("PEAK_FULLNESS kept through BIST runs");
+      required.push_back("PEAK_FULLNESS kept in BIST");
+      required.push_back("PEAK_FULLNESS cleared in BIST");
+      required.push_back("PEAK_FULLNESS");
       required.push_back("BIST restarted");
       required.push_back("BIST_RUN 1 clears done");
       required.push_back("BIST_RUN 0 in a run");
@@ -2096,6 +2465,7 @@
     if (expected.size() > 0) fail($sformatf("%0d expected words never came", expected.size()));
     if (received.size() > 0) fail($sformatf("%0d words came with none expected, first %017h", received.size(), received[0]));
     if (input_slice != null) fail($sformatf("slice %0d was not sent whole", input_id));
+    peak_judge(1'b1);
     count("words compared", words_checked);
     foreach (required[i]) begin
       if (!checks.exists(required[i]) || checks[required[i]] == 0) fail($sformatf("check '%s' did not run", required[i]));
@@ -2141,6 +2511,12 @@
     b_valid_seen = 1'b0;
     r_valid_seen = 1'b0;
     stall_open = 1'b0;
+    peak_model = new();
+    peak_pending.delete();
+    coded_until = 0;
+    peak_sample_edge = 0;
+    write_address = '0;
+    read_address = '0;
     limit_cycles = 150000;
     if (test_name == "slices") limit_cycles = 250000;
     $display("test %s, QP_CANDIDATES %0d, clk period %0.3f ns", test_name, LANES, period_ns);
