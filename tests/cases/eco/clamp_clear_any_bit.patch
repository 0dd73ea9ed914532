# -----------------------------------------------------------------------------
# clamp_clear_any_bit.patch  Deliberate test bug: any STATUS write clears DELAY_CLAMPED
# -----------------------------------------------------------------------------

--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -270,7 +270,7 @@
       delay_clamped_bit <= 1'b0;
     end else if (delay_write && delay_out_of_range) begin
       delay_clamped_bit <= 1'b1;
-    end else if (status_clear && request_wdata[4]) begin
+    end else if (status_clear) begin
       delay_clamped_bit <= 1'b0;
     end
   end
