--- a/rtl/difrx_regs.sv
+++ b/rtl/difrx_regs.sv
@@ -53,7 +53,7 @@
   input  logic [15:0] cnt_restart
 );
 
-  localparam logic [31:0] BLOCK_ID  = 32'hD1F0_0100;
+  localparam logic [31:0] BLOCK_ID  = 32'hD1F0_0101;
   localparam logic [31:0] DELAY_MIN = 32'd1;
   localparam logic [31:0] DELAY_MAX = 32'd204;
 
@@ -179,6 +179,9 @@
   // ---------------------------------------------------------------------------
 
   logic [7:0] delay_clamped;
+  logic       delay_out_of_range;
+
+  assign delay_out_of_range = request_wdata < DELAY_MIN || request_wdata > DELAY_MAX;
 
   always_comb begin
     if (request_wdata < DELAY_MIN) begin
@@ -230,8 +233,11 @@
   logic status_clear;
   logic coef_refused_bit;
   logic sync_slip_bit;
+  logic delay_clamped_bit;
+  logic delay_write;
 
   assign status_clear = register_write && request_addr == ADDR_STATUS;
+  assign delay_write  = register_write && request_addr == ADDR_DELAY;
 
   // a bit set in the cycle of its clear stays set
   always_ff @(posedge clk or negedge rst_n) begin
@@ -258,6 +264,17 @@
     end
   end
 
+  // clamped DELAY writes, from release 1.2
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      delay_clamped_bit <= 1'b0;
+    end else if (delay_write && delay_out_of_range) begin
+      delay_clamped_bit <= 1'b1;
+    end else if (status_clear && request_wdata[4]) begin
+      delay_clamped_bit <= 1'b0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
@@ -268,7 +285,7 @@
     case (request_addr)
       ADDR_ID:            register_value = BLOCK_ID;
       ADDR_CTRL:          register_value = {31'd0, run};
-      ADDR_STATUS:        register_value = {28'd0, sync_slip_bit, coef_refused_bit, playing, idle};
+      ADDR_STATUS:        register_value = {27'd0, delay_clamped_bit, sync_slip_bit, coef_refused_bit, playing, idle};
       ADDR_STREAM_ID:     register_value = stream_id;
       ADDR_DELAY:         register_value = {24'd0, delay_us};
       ADDR_GAIN:          register_value = {16'd0, gain};
