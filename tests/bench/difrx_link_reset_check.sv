// -----------------------------------------------------------------------------
// difrx_link_reset_check.sv  Slot link reset on clk_core edges only
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module difrx_link_reset_check (
  input logic core_clk,
  input logic rst_core_n,
  input logic rst_mac_n,
  input logic test_mode,
  input logic link_core_rst_n
);

  realtime     edge_time  = -1.0;
  int unsigned changes    = 0;
  int unsigned mac_resets = 0;
  bit          stopped    = 1'b0;

  always @(posedge core_clk)
    edge_time = $realtime;

  // rst_mac_n alone must reach the clk_core side, asserting and releasing
  // it within three clk_core edges.
  bit          assert_pending  = 1'b0;
  bit          release_pending = 1'b0;
  int unsigned edges_waited    = 0;

  function automatic void stop(input string reason);
    stopped = 1'b1;
    $fatal(1, "link reset check: %s", reason);
  endfunction

  always @(negedge rst_mac_n) begin
    if (rst_core_n === 1'b1 && test_mode === 1'b0) begin
      mac_resets      = mac_resets + 1;
      assert_pending  = 1'b1;
      release_pending = 1'b0;
      edges_waited    = 0;
    end
  end

  always @(posedge rst_mac_n) begin
    if (rst_core_n === 1'b1 && test_mode === 1'b0) begin
      assert_pending  = 1'b0;
      release_pending = 1'b1;
      edges_waited    = 0;
    end
  end

  always @(posedge core_clk)
    if (assert_pending || release_pending)
      edges_waited = edges_waited + 1;

  always @(negedge core_clk) begin
    if (rst_core_n !== 1'b1 || test_mode !== 1'b0) begin
      assert_pending  = 1'b0;
      release_pending = 1'b0;
    end else if (assert_pending && link_core_rst_n === 1'b0) begin
      assert_pending = 1'b0;
    end else if (release_pending && link_core_rst_n === 1'b1) begin
      release_pending = 1'b0;
    end else if (edges_waited >= 3) begin
      stop($sformatf("link_core_rst_n not %s 3 clk_core edges after rst_mac_n %s, at %0.3f ns",
                     assert_pending ? "low" : "high", assert_pending ? "fell" : "rose", $realtime));
    end
  end

  // The clk_core registers that rst_mac_n keeps read logic that the link
  // reset clears, so that reset may change only at a clk_core edge. Only
  // rst_core_n, which clears those registers too, may act between edges.
  always @(link_core_rst_n) begin
    if (test_mode === 1'b0 && rst_core_n === 1'b1) begin
      if ($realtime != edge_time)
        stop($sformatf("link_core_rst_n went to %b at %0.3f ns, between clk_core edges (last edge %0.3f ns)",
                       link_core_rst_n, $realtime, edge_time));
      changes = changes + 1;
    end
  end

  // The make's runs look for this line, since a bind that reaches no
  // difrx_clkrst prints nothing and passes.
  final begin
    if (!stopped)
      $display("link reset check: %0d changes of link_core_rst_n outside rst_core_n, each at a clk_core edge, %0d rst_mac_n assertions",
               changes, mac_resets);
  end

endmodule

bind difrx_clkrst difrx_link_reset_check u_link_reset_check (
  .core_clk        (core_clk),
  .rst_core_n      (rst_core_n),
  .rst_mac_n       (rst_mac_n),
  .test_mode       (test_mode),
  .link_core_rst_n (link_core_rst_n)
);
