# -----------------------------------------------------------------------------
# bench.patch  Register bench expects the release 2.1 ID
# -----------------------------------------------------------------------------

--- a/tests/bench/difrx_registers_tb.sv
+++ b/tests/bench/difrx_registers_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [9:0]  CNT_RESTART   = 10'h018;
   localparam logic [9:0]  COEF          = 10'h100;
 
-  localparam logic [31:0] ID_VALUE      = 32'hD1F0_0200;
+  localparam logic [31:0] ID_VALUE      = 32'hD1F0_0201;
   localparam logic [31:0] NCO_ONE       = 32'h4000_0000;
   localparam int          STATUS_IDLE   = 0;
   localparam int          STATUS_PLAY   = 1;
