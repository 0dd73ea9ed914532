# -----------------------------------------------------------------------------
# tb.patch  Release 1.2 bench: DELAY_CLAMPED and the new ID
# -----------------------------------------------------------------------------

Expected values that release 1.2 changes

  Run    Read                                                   1.1         1.2
  every  ID, through ID_VALUE                                   0xD1F00100  0xD1F00101
  coef   STATUS after the register checks                      0x00000002  0x00000012
  coef   STATUS after clearing COEF_REFUSED with RUN clear      0x00000001  0x00000011
  coef   STATUS after coefficient accesses while idle           0x00000001  0x00000011
  coef   STATUS after coefficient accesses right after RUN set  0x00000004  0x00000014

The coef run writes 0 and 250 to DELAY and clears only COEF_REFUSED after
them, so DELAY_CLAMPED stays set in these four reads, and expect_status
takes five bits. The new checks are in check_delay_clamped. They run alone
with +test=clamp, and at the end of +test=coef, since the sign-off list
already holds the twelve runs that it takes at most.

--- a/tb/difrx_tb.sv
+++ b/tb/difrx_tb.sv
@@ -23,8 +23,10 @@
   localparam logic [9:0]  REG_CNT_FIRST   = 10'h010;
   localparam logic [9:0]  REG_COEF        = 10'h100;
 
-  localparam logic [31:0] ID_VALUE        = 32'hD1F0_0100;
+  localparam logic [31:0] ID_VALUE        = 32'hD1F0_0101;
   localparam logic [31:0] NCO_ONE         = 32'h4000_0000;
+  localparam logic [31:0] DELAY_MIN       = 32'd1;
+  localparam logic [31:0] DELAY_MAX       = 32'd204;
 
   localparam int          STATUS_IDLE     = 0;
   localparam int          STATUS_PLAYING  = 1;
@@ -385,8 +387,8 @@
       fail($sformatf("%s reads 0x%08h, expected 0x%08h %s", reg_name(addr), data, expected, when));
   endtask
 
-  task automatic expect_status(input logic [3:0] expected, input string when);
-    expect_read(REG_STATUS, {28'h0, expected}, when);
+  task automatic expect_status(input logic [4:0] expected, input string when);
+    expect_read(REG_STATUS, {27'h0, expected}, when);
   endtask
 
   function automatic logic [31:0] reset_value(input logic [9:0] addr);
@@ -1124,7 +1126,7 @@
     reg_write(10'h3FF, 32'hFFFF_FFFF);
     expect_read(10'h3FF, 32'h0, "after a write");
     expect_read(10'h200, 32'h0, "(reserved)");
-    expect_status(4'b0010, "after the register checks");
+    expect_status(5'b10010, "after the register checks");
 
     wait_outputs(2400);
 
@@ -1145,7 +1147,7 @@
       fail("PLAYING is still set with RUN clear");
     refused = status[STATUS_REFUSED];
     reg_write(REG_STATUS, 32'h4);
-    expect_status(4'b0001, "after clearing COEF_REFUSED with RUN clear");
+    expect_status(5'b10001, "after clearing COEF_REFUSED with RUN clear");
     expect_read(REG_COEF + 10'd9, refused ? coef_shadow[9] : ~coef_shadow[9],
                 refused ? "after its write right after RUN was cleared was refused"
                         : "after its write right after RUN was cleared was accepted");
@@ -1170,7 +1172,7 @@
       write_setting(REG_COEF + 10'(probe[i]), coef_shadow[probe[i]]);
       expect_read(REG_COEF + 10'(probe[i]), coef_shadow[probe[i]], "after restoring it");
     end
-    expect_status(4'b0001, "after coefficient accesses while idle");
+    expect_status(5'b10001, "after coefficient accesses while idle");
 
     // every setting, both orders
     check_setting_writes(1'b0);
@@ -1201,7 +1203,7 @@
     start_player(0);
     reg_write(REG_COEF + 10'd3, ~coef_shadow[3]);
     expect_read(REG_COEF + 10'd3, 32'h0, "right after RUN was set (refused read)");
-    expect_status(4'b0100, "after coefficient accesses right after RUN was set");
+    expect_status(5'b10100, "after coefficient accesses right after RUN was set");
     reg_write(REG_STATUS, 32'h4);
 
     // stream again from the start
@@ -1242,6 +1244,11 @@
         polls++;
       end while (!status[STATUS_IDLE] && polls < 64);
     end
+
+    // DELAY_CLAMPED, still set by the writes of 0 and 250
+    expect_status(5'b10001, "at the end of the coefficient run");
+    reg_write(REG_STATUS, 32'h10);
+    check_delay_clamped();
   endtask
 
   // Even phases sum to about 7.2 and saturate the filter, odd ones stay small.
@@ -1252,6 +1259,55 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // DELAY clamp flag
+  // ---------------------------------------------------------------------------
+  // Starts with RUN and DELAY_CLAMPED clear. The write of 0x128 has an
+  // in-range low byte, and shows a compare of fewer than 32 bits.
+  task automatic check_delay_clamped();
+    logic [31:0] written [7] = '{32'd1, 32'd204, 32'd0, 32'd205, 32'h0000_0100, 32'h0000_0128, 32'hFFFF_FFFF};
+    logic [31:0] stored;
+    logic        clamped;
+    string       what;
+
+    // each write alone
+    foreach (written[i]) begin
+      clamped = written[i] < DELAY_MIN || written[i] > DELAY_MAX;
+      if (written[i] < DELAY_MIN)
+        stored = DELAY_MIN;
+      else if (written[i] > DELAY_MAX)
+        stored = DELAY_MAX;
+      else
+        stored = written[i];
+      what = $sformatf("after writing 0x%08h to DELAY", written[i]);
+      reg_write(REG_DELAY, written[i]);
+      expect_read(REG_DELAY, stored, what);
+      expect_status({clamped, 4'b0001}, what);
+
+      if (clamped) begin
+        reg_write(REG_STATUS, 32'hFFFF_FFEF);
+        expect_status(5'b10001, $sformatf("after writing 0xffffffef to STATUS, set by 0x%08h", written[i]));
+        reg_write(REG_STATUS, 32'h0000_0010);
+        expect_status(5'b00001, $sformatf("after writing 0x00000010 to STATUS, set by 0x%08h", written[i]));
+      end
+    end
+
+    // kept by in-range writes and rst_mac_n
+    reg_write(REG_DELAY, 32'hFFFF_FFFF);
+    reg_write(REG_DELAY, 32'd77);
+    expect_read(REG_DELAY, 32'd77, "after an in-range write that follows a clamped one");
+    expect_status(5'b10001, "after an in-range DELAY write that follows a clamped one");
+    hold_resets(1'b0, 1'b1);
+    player_hold = 1'b0;
+    expect_status(5'b10001, "after rst_mac_n alone");
+    expect_read(REG_DELAY, 32'd77, "after rst_mac_n alone");
+
+    // cleared by rst_core_n
+    hold_resets(1'b1, 1'b0);
+    player_hold = 1'b0;
+    check_reset_values("after rst_core_n alone");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Divider sync
   // ---------------------------------------------------------------------------
   task automatic run_divsync();
@@ -2664,6 +2720,10 @@
         run_case(test_name);
       "coef":
         run_coef();
+      "clamp": begin
+        power_up();
+        check_delay_clamped();
+      end
       "divsync":
         run_divsync();
       "resets":
