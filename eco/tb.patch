# -----------------------------------------------------------------------------
# tb.patch  Testbenches expect the release 2.1 ID
# -----------------------------------------------------------------------------

--- a/tb/difrx_tb.sv
+++ b/tb/difrx_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [9:0]  REG_CNT_FIRST   = 10'h010;
   localparam logic [9:0]  REG_COEF        = 10'h100;
 
-  localparam logic [31:0] ID_VALUE        = 32'hD1F0_0200;
+  localparam logic [31:0] ID_VALUE        = 32'hD1F0_0201;
   localparam logic [31:0] NCO_ONE         = 32'h4000_0000;
   localparam logic [31:0] DELAY_MIN       = 32'd1;
   localparam logic [31:0] DELAY_MAX       = 32'd204;
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -15,7 +15,7 @@
   localparam int          REPORT_LIMIT   = 8;
   localparam logic [9:0]  REG_ID         = 10'h000;
   localparam logic [9:0]  REG_STATUS     = 10'h002;
-  localparam logic [31:0] ID_VALUE       = 32'hD1F0_0200;
+  localparam logic [31:0] ID_VALUE       = 32'hD1F0_0201;
 
   // ===========================================================================
   // Design
