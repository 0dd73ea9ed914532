# -----------------------------------------------------------------------------
# rtl.patch  Release 2.1 ID 0xD1F0_0201, metal revision 1
# -----------------------------------------------------------------------------

--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -54,7 +54,7 @@
   input  logic [15:0] cnt_restart
 );
 
-  localparam logic [31:0] BLOCK_ID  = 32'hD1F0_0200;
+  localparam logic [31:0] BLOCK_ID  = 32'hD1F0_0201;
   localparam logic [31:0] DELAY_MIN = 32'd1;
   localparam logic [31:0] DELAY_MAX = 32'd204;
 
