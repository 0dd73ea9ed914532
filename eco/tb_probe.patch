# -----------------------------------------------------------------------------
# tb_probe.patch  Release 1.2 bench: checks from a second mutant draw
# -----------------------------------------------------------------------------

Applies after tb.patch. It adds the checks below to runs of the sign-off
list, each short, and keeps every check that was there.

  Run      Check
  divsync  a packet 1 ps inside the early edge of the window is accepted
  divsync  packets whose TSF carries into bit 32 between them are accepted
  divsync  NCO_WORD stays at NCO_NOMINAL - 2^20 while the integral term is
           held at -2^31
  coef     a coefficient write refused right after RUN was set is still not
           performed after rst_core_n, with either parity of accesses
  resets   the sample port keeps its value as test_mode rises, and reads 0
           while rst_core_n is asserted in test mode
  ingress  LOOP_ERROR moves by less than half a packet period from one pair
           to the next, while the long stream runs at NCO_NOMINAL 0x40380000

The divsync run plays the workload with its timestamps edited for the first
two checks. Its outputs are unchanged, since both loop gains are 0 there.

--- a/tb/difrx_tb.sv
+++ b/tb/difrx_tb.sv
@@ -27,6 +27,8 @@
   localparam logic [31:0] NCO_ONE         = 32'h4000_0000;
   localparam logic [31:0] DELAY_MIN       = 32'd1;
   localparam logic [31:0] DELAY_MAX       = 32'd204;
+  localparam longint      PERIOD_PS       = 64'd17066667;
+  localparam longint      WINDOW_PS       = 64'd8533333;
 
   localparam int          STATUS_IDLE     = 0;
   localparam int          STATUS_PLAYING  = 1;
@@ -79,6 +81,10 @@
   localparam logic [31:0] RUNT_WORD       = 32'h1850_0107;
   localparam longint      LONG_START_PS   = 64'd999_000_000_000;
   localparam logic [31:0] LONG_TSI        = 32'd1_600_000_000;
+  localparam logic [31:0] LONG_NCO        = 32'h4038_0000;
+  localparam int          EDGE_PACKET     = 1;
+  localparam int          CARRY_PACKET    = 2;
+  localparam int          INTEGRAL_POLLS  = 120;
 
   // ===========================================================================
   // Design
@@ -790,8 +796,10 @@
     end
   endtask
 
-  task automatic start_stream(input string name);
+  task automatic start_stream(input string name, input logic edited = 1'b0);
     load_vectors(name);
+    if (edited)
+      edit_timestamps();
     power_up();
     apply_config(1'b1);
     compare_on = 1'b1;
@@ -799,6 +807,31 @@
     deadline = $realtime + pkt_start_ns[pkt_total - 1] + delay_ns() + 20.0 * PACKET_NS + 200000.0;
   endtask
 
+  // Packet EDGE_PACKET lies 1 ps inside the early edge of the window, and
+  // TSF carries into bit 32 between CARRY_PACKET - 1 and CARRY_PACKET. The
+  // timestamps stay within one second.
+  task automatic edit_timestamps();
+    longint tsf [SCHED_MAX];
+    longint step;
+    longint shift;
+    longint carry;
+
+    for (int k = 0; k < pkt_total; k++)
+      tsf[k] = longint'({pkt_mem[pkt_first[k] + 5][31:0], pkt_mem[pkt_first[k] + 6][31:0]});
+    step  = WINDOW_PS - 1 - (tsf[EDGE_PACKET] - tsf[EDGE_PACKET - 1] - PERIOD_PS);
+    for (int k = EDGE_PACKET; k < pkt_total; k++)
+      tsf[k] += step;
+    carry = ((tsf[CARRY_PACKET] >> 32) + 1) << 32;
+    shift = carry - tsf[CARRY_PACKET] + (tsf[CARRY_PACKET] - tsf[CARRY_PACKET - 1]) / 2;
+    for (int k = 0; k < pkt_total; k++) begin
+      tsf[k] += shift;
+      if (tsf[k] >= 64'd1_000_000_000_000)
+        fail($sformatf("vector set packet %0d: edited TSF %0d leaves the second", k, tsf[k]));
+      pkt_mem[pkt_first[k] + 5][31:0] = tsf[k][63:32];
+      pkt_mem[pkt_first[k] + 6][31:0] = tsf[k][31:0];
+    end
+  endtask
+
   // steady output rate
   task automatic report_rate();
     real msps;
@@ -1249,6 +1282,23 @@
     expect_status(5'b10001, "at the end of the coefficient run");
     reg_write(REG_STATUS, 32'h10);
     check_delay_clamped();
+    check_refused_across_reset();
+  endtask
+
+  // A refused coefficient write must not be performed after rst_core_n.
+  // The second pass adds one read, so that one of the two resets falls
+  // after an odd number of coefficient accesses.
+  task automatic check_refused_across_reset();
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1)
+        expect_read(REG_COEF + 10'd5, coef_shadow[5], "before the second refused write");
+      reg_write(REG_CTRL, 32'h1);
+      reg_write(REG_COEF + 10'd5, ~coef_shadow[5]);
+      expect_status(5'b00100, "after a coefficient write right after RUN was set");
+      hold_resets(1'b1, 1'b0);
+      player_hold = 1'b0;
+      expect_read(REG_COEF + 10'd5, coef_shadow[5], $sformatf("after rst_core_n, its write refused before it (pass %0d)", pass));
+    end
   endtask
 
   // Even phases sum to about 7.2 and saturate the filter, odd ones stay small.
@@ -1314,8 +1364,16 @@
     int phases [3] = '{0, 1, 2};
     int widths [3] = '{1, 3, 5};
 
-    start_stream("workload");
+    start_stream("workload", 1'b1);
     fill_forbidden = 1'b1;
+
+    // edited timestamps, decided before their slots play
+    wait_outputs(200);
+    read_counters();
+    if (counter_value[CNT_EARLY] !== 16'd0)
+      fail($sformatf("CNT_EARLY is %0d after a packet 1 ps inside the window", counter_value[CNT_EARLY]));
+    if (counter_value[CNT_LATE] !== 16'd0)
+      fail($sformatf("CNT_LATE is %0d after TSF carried into bit 32", counter_value[CNT_LATE]));
     wait_outputs(300);
     expect_status(4'b0010, "before any div_sync pulse in operation");
 
@@ -1339,6 +1397,20 @@
     expect_status(4'b0010, "after a div_sync pulse in phase after realignment");
     wait_outputs(out_index + 200);
 
+    // integral saturation
+    // A DELAY of 204 us leaves the loop error near -164 us. With the largest
+    // LOOP_KI the integral term passes -2^31 within 14 pairs and must stay
+    // there rather than wrap.
+    compare_on = 1'b0;
+    write_setting(REG_LOOP_KI, 32'h0000_FFFF);
+    write_setting(REG_DELAY, DELAY_MAX);
+    #(2.0 * PACKET_NS);
+    for (int i = 0; i < INTEGRAL_POLLS; i++) begin
+      #(LOOP_POLL_NS);
+      expect_read(REG_NCO_WORD, shadow[REG_NCO_NOMINAL] - 32'(LOOP_LIMIT),
+                  "with the integral term at its negative limit");
+    end
+
     // before, during and after rst_core_n
     player_on = 1'b0;
     while (pkt_current >= 0)
@@ -1549,6 +1621,7 @@
     // rst_core_n in test mode
     begin
       logic [31:0] status;
+      logic [32:0] held;
       player_on = 1'b0;
       while (pkt_current >= 0)
         @(negedge clk_mac);
@@ -1558,10 +1631,22 @@
         fail("nothing counted before the test-mode reset");
       port_checks = 1'b0;
       compare_on  = 1'b0;
+      held = {smp_fill, smp_data};
+      if (smp_data === 32'h0)
+        fail("smp_data holds 0 before test mode, so neither change can show");
       do @(negedge clk_core); while (clk_mac !== 1'b0);
       test_mode = 1'b1;
-      #20.0 rst_core_n = 1'b0;
+
+      // kept as test_mode rises, cleared at once by rst_core_n
+      #20.0;
+      if ({smp_valid, smp_fill, smp_data} !== {1'b0, held})
+        fail($sformatf("the sample port changes from fill %b data 0x%08h to fill %b data 0x%08h as test_mode rises",
+                       held[32], held[31:0], smp_fill, smp_data));
+      rst_core_n = 1'b0;
       repeat (2) begin #20.0 scan_clk = 1'b1; #20.0 scan_clk = 1'b0; end
+      if ({smp_valid, smp_fill, smp_data} !== 34'h0)
+        fail($sformatf("the sample port holds valid %b fill %b data 0x%08h while rst_core_n is asserted in test mode",
+                       smp_valid, smp_fill, smp_data));
       #20.0 rst_core_n = 1'b1;
       repeat (4) begin #20.0 scan_clk = 1'b1; #20.0 scan_clk = 1'b0; end
       do @(negedge clk_core); while (clk_mac !== 1'b0);
@@ -1745,6 +1830,7 @@
     pkt_total = LONG_PACKETS;
 
     write_setting(REG_STREAM_ID, stream);
+    write_setting(REG_NCO_NOMINAL, LONG_NCO);
     predict_outputs(LONG_OUTPUTS);
     out_index      = 0;
     compare_on     = 1'b1;
@@ -1754,6 +1840,7 @@
     write_setting(REG_CTRL, 32'h1);
     start_player(0);
     deadline = $realtime + real'(LONG_PACKETS) * PACKET_NS + 400000.0;
+    watch_loop_steps(LONG_OUTPUTS);
     wait_outputs(LONG_OUTPUTS);
 
     // Counters are read before the playout reaches the end of the stream,
@@ -1779,6 +1866,27 @@
     write_setting(REG_CTRL, 32'h0);
   endtask
 
+  // With NCO_NOMINAL 0.34% fast, the read point gains 0.885 samples a packet
+  // on the handovers, so the sample index at which pairs are taken creeps
+  // by less than one and passes the start of a slot during the stream.
+  // Between pairs the loop error moves by that drift and a sample period.
+  task automatic watch_loop_steps(input int count);
+    logic [31:0] error;
+    logic [31:0] error_last;
+    longint      step;
+
+    error_last = 32'h0;
+    while (out_index < count && $realtime < deadline) begin
+      #(LOOP_POLL_NS);
+      reg_read(REG_LOOP_ERROR, error);
+      step = longint'(signed'(error)) - longint'(signed'(error_last));
+      if (error_last !== 32'h0 && (step > PERIOD_PS / 2 || step < -PERIOD_PS / 2))
+        fail($sformatf("LOOP_ERROR steps from %0d to %0d ps between two pairs of a steady stream",
+                       signed'(error_last), signed'(error)));
+      error_last = error;
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Recovery-loop settling
   // ---------------------------------------------------------------------------
