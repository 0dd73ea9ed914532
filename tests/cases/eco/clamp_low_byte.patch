# -----------------------------------------------------------------------------
# clamp_low_byte.patch  Deliberate test bug: DELAY_CLAMPED compares the low byte alone
# -----------------------------------------------------------------------------

--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -181,7 +181,7 @@
   logic [7:0] delay_clamped;
   logic       delay_out_of_range;
 
-  assign delay_out_of_range = request_wdata < DELAY_MIN || request_wdata > DELAY_MAX;
+  assign delay_out_of_range = request_wdata[7:0] < DELAY_MIN[7:0] || request_wdata[7:0] > DELAY_MAX[7:0];
 
   always_comb begin
     if (request_wdata < DELAY_MIN) begin
