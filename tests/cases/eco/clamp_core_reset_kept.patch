# -----------------------------------------------------------------------------
# clamp_core_reset_kept.patch  Deliberate test bug: DELAY_CLAMPED kept through rst_core_n
# -----------------------------------------------------------------------------

--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -233,7 +233,7 @@
   logic status_clear;
   logic coef_refused_bit;
   logic sync_slip_bit;
-  logic delay_clamped_bit;
+  logic delay_clamped_bit = 1'b0;
   logic delay_write;
 
   assign status_clear = register_write && request_addr == ADDR_STATUS;
@@ -265,10 +265,8 @@
   end
 
   // clamped DELAY writes, from release 1.2
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      delay_clamped_bit <= 1'b0;
-    end else if (delay_write && delay_out_of_range) begin
+  always_ff @(posedge clk) begin
+    if (delay_write && delay_out_of_range) begin
       delay_clamped_bit <= 1'b1;
     end else if (status_clear && request_wdata[4]) begin
       delay_clamped_bit <= 1'b0;
