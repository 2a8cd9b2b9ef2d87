--- a/rtl/rate_control.sv
+++ b/rtl/rate_control.sv
@@ -41,6 +41,7 @@
   output logic                event_raw_block,
   output logic                event_flat_block,
   output logic [14:0]         peak_fullness,
+  input  logic                peak_clear,
 
   input  logic                bist_active,
   input  logic                bist_ce,
@@ -373,7 +374,11 @@
       flat_second <= step2 & queue_flat[0];
       event_raw_block <= step2 & chosen_raw | raw_second;
       event_flat_block <= step2 & queue_flat[0] | flat_second;
-      if (step3 && loop_fullness > peak_fullness) begin
+      // the clear comes from clk_reg and is seen at both clk edges of its cycle,
+      // so it wins over an update in either of them
+      if (peak_clear) begin
+        peak_fullness <= 15'd0;
+      end else if (step3 && loop_fullness > peak_fullness) begin
         peak_fullness <= loop_fullness;
       end
     end
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -52,7 +52,8 @@
   input  logic [1:0]  event_dropped_pairs,
   input  logic        event_raw_block,
   input  logic        event_flat_block,
-  input  logic [14:0] peak_fullness
+  input  logic [14:0] peak_fullness,
+  output logic        peak_clear
 );
 
   typedef enum logic [1:0] {
@@ -360,6 +361,9 @@
     end
   end
 
+  // any write to PEAK_FULLNESS clears it, whatever its data and strobes
+  assign peak_clear = write_here && aw_word == PEAK_WORD;
+
   // interrupt status, set wins over clear
   assign irq_clear = (write_here && aw_word == IRQ_STATUS_WORD && w_strb[0]) ? w_data[2:0] : 3'd0;
   assign irq_set = {table_write_refused | table_write_dropped, event_start_error_q, event_slice_done_q};
--- a/rtl/slice_encoder.sv
+++ b/rtl/slice_encoder.sv
@@ -163,6 +163,7 @@
   logic        event_raw_block;
   logic        event_flat_block;
   logic [14:0] peak_fullness;
+  logic        peak_clear;
 
   // test
   logic        bist_active;
@@ -372,6 +373,7 @@
     .event_raw_block    (event_raw_block),
     .event_flat_block   (event_flat_block),
     .peak_fullness      (peak_fullness),
+    .peak_clear         (peak_clear),
     .bist_active        (bist_active),
     .bist_ce            (bist_table_ce),
     .bist_we            (bist_we),
@@ -482,7 +484,8 @@
     .event_dropped_pairs(event_dropped_pairs),
     .event_raw_block    (event_raw_block),
     .event_flat_block   (event_flat_block),
-    .peak_fullness      (peak_fullness)
+    .peak_fullness      (peak_fullness),
+    .peak_clear         (peak_clear)
   );
 
   tap_controller u_tap_controller (
