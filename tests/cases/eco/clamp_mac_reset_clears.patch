# -----------------------------------------------------------------------------
# clamp_mac_reset_clears.patch  Deliberate test bug: rst_mac_n clears DELAY_CLAMPED
# -----------------------------------------------------------------------------

--- a/rtl/difrx.sv
+++ b/rtl/difrx.sv
@@ -114,6 +114,7 @@
   difrx_regs u_regs (
     .clk              (div4_clk),
     .rst_n            (div4_rst_n),
+    .link_rst_n       (link_core_rst_n),
     .reg_req          (reg_req),
     .reg_we           (reg_we),
     .reg_addr         (reg_addr),
--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -5,6 +5,7 @@
 module difrx_regs (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        link_rst_n,
 
   // register port
   input  logic        reg_req,
@@ -235,10 +236,13 @@
   logic sync_slip_bit;
   logic delay_clamped_bit;
   logic delay_write;
+  logic clamped_rst_n;
 
   assign status_clear = register_write && request_addr == ADDR_STATUS;
   assign delay_write  = register_write && request_addr == ADDR_DELAY;
 
+  assign clamped_rst_n = rst_n & link_rst_n;
+
   // a bit set in the cycle of its clear stays set
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -265,8 +269,8 @@
   end
 
   // clamped DELAY writes, from release 1.2
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge clamped_rst_n) begin
+    if (!clamped_rst_n) begin
       delay_clamped_bit <= 1'b0;
     end else if (delay_write && delay_out_of_range) begin
       delay_clamped_bit <= 1'b1;
