deliberate test bug: the loop's update wins over a clear at the same edge
--- a/rtl/rate_control.sv
+++ b/rtl/rate_control.sv
@@ -376,10 +376,10 @@
       event_flat_block <= step2 & queue_flat[0] | flat_second;
       // the clear comes from clk_reg and is seen at both clk edges of its cycle,
       // so it wins over an update in either of them
-      if (peak_clear) begin
-        peak_fullness <= 15'd0;
-      end else if (step3 && loop_fullness > peak_fullness) begin
+      if (step3 && loop_fullness > peak_fullness) begin
         peak_fullness <= loop_fullness;
+      end else if (peak_clear) begin
+        peak_fullness <= 15'd0;
       end
     end
   end
