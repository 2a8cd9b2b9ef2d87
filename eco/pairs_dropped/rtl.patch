--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -106,8 +106,8 @@
   logic        event_raw_block_q;
   logic        event_flat_block_q;
 
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status;
   logic [31:0] slice_count;
   logic [31:0] raw_blocks;
   logic [31:0] flat_blocks;
@@ -124,8 +124,8 @@
   logic        table_write_allowed;
   logic        table_write_refused;
   logic        table_write_dropped;
-  logic [2:0]  irq_clear;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_clear;
+  logic [3:0]  irq_set;
 
   // decode
   assign read_table = ar_word[9:6] == 4'h1;
@@ -141,8 +141,8 @@
       SLICE_ROWS_WORD:    read_value[10:0] = cfg_slice_rows;
       INIT_FULLNESS_WORD: read_value[14:0] = cfg_init_fullness;
       FLAT_THRESH_WORD:   read_value[23:0] = cfg_flat_thresh;
-      IRQ_ENABLE_WORD:    read_value[2:0] = irq_enable;
-      IRQ_STATUS_WORD:    read_value[2:0] = irq_status;
+      IRQ_ENABLE_WORD:    read_value[3:0] = irq_enable;
+      IRQ_STATUS_WORD:    read_value[3:0] = irq_status;
       SLICE_COUNT_WORD:   read_value = slice_count;
       RAW_BLOCKS_WORD:    read_value = raw_blocks;
       FLAT_BLOCKS_WORD:   read_value = flat_blocks;
@@ -310,7 +310,7 @@
       cfg_slice_rows <= 11'h7FF;
       cfg_init_fullness <= 15'h2000;
       cfg_flat_thresh <= 24'h020202;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else if (write_here) begin
       case (aw_word)
         CONTROL_WORD: begin
@@ -330,7 +330,7 @@
           if (w_strb[2]) cfg_flat_thresh[23:16] <= w_data[23:16];
         end
         IRQ_ENABLE_WORD: begin
-          if (w_strb[0]) irq_enable <= w_data[2:0];
+          if (w_strb[0]) irq_enable <= w_data[3:0];
         end
         default: ;
       endcase
@@ -365,12 +365,13 @@
   assign peak_clear = write_here && aw_word == PEAK_WORD;
 
   // interrupt status, set wins over clear
-  assign irq_clear = (write_here && aw_word == IRQ_STATUS_WORD && w_strb[0]) ? w_data[2:0] : 3'd0;
-  assign irq_set = {table_write_refused | table_write_dropped, event_start_error_q, event_slice_done_q};
+  assign irq_clear = (write_here && aw_word == IRQ_STATUS_WORD && w_strb[0]) ? w_data[3:0] : 4'd0;
+  assign irq_set = {event_dropped_pairs_q != 2'd0, table_write_refused | table_write_dropped, event_start_error_q,
+                    event_slice_done_q};
 
   always_ff @(posedge clk_reg) begin
     if (reg_reset) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       reg_irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
