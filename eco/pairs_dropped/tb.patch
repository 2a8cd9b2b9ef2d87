--- a/tb/slice_encoder_tb.sv
+++ b/tb/slice_encoder_tb.sv
@@ -173,7 +173,7 @@
       ADDR_SLICE_ROWS: shadow_rows = merge(shadow_rows, value, strobe, 32'h7FF);
       ADDR_INIT_FULLNESS: shadow_init = merge(shadow_init, value, strobe, 32'h7FFF);
       ADDR_FLAT_THRESH: shadow_flat = merge(shadow_flat, value, strobe, 32'hFF_FFFF);
-      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, value, strobe, 32'h7);
+      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, value, strobe, 32'hF);
       default: begin
         if (address >= ADDR_RATE_TABLE && address < ADDR_RATE_TABLE + 12'h100) begin
           shadow_table[6'((address - ADDR_RATE_TABLE) >> 2)] = value[27:0];
