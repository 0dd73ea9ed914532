# -----------------------------------------------------------------------------
# clamp_clear_ignored.patch  Deliberate test bug: DELAY_CLAMPED ignores its W1C
# -----------------------------------------------------------------------------

--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -270,8 +270,6 @@
       delay_clamped_bit <= 1'b0;
     end else if (delay_write && delay_out_of_range) begin
       delay_clamped_bit <= 1'b1;
-    end else if (status_clear && request_wdata[4]) begin
-      delay_clamped_bit <= 1'b0;
     end
   end
 
