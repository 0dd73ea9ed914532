# -----------------------------------------------------------------------------
# clamp_every_write.patch  Deliberate test bug: DELAY_CLAMPED set by every DELAY write
# -----------------------------------------------------------------------------

--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -268,7 +268,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       delay_clamped_bit <= 1'b0;
-    end else if (delay_write && delay_out_of_range) begin
+    end else if (delay_write) begin
       delay_clamped_bit <= 1'b1;
     end else if (status_clear && request_wdata[4]) begin
       delay_clamped_bit <= 1'b0;
