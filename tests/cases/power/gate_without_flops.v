// -----------------------------------------------------------------------------
// gate_without_flops.v  Register clock gate that clocks no flop
// -----------------------------------------------------------------------------

module difrx(clk_core, scan_clk, test_mode, scan_en, rst_core_n, start, data, capture, status);
  input clk_core;
  input scan_clk;
  input test_mode;
  input scan_en;
  input rst_core_n;
  input start;
  input data;
  output capture;
  output status;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;

  // Clock root and the clk_div2 divider
  sg13g2_mux2_2 \u_clkrst/u_core_mux/u_cell  (
    .X(_01_),
    .A0(clk_core),
    .A1(scan_clk),
    .S(test_mode)
  );
  sg13g2_slgcp_1 \u_clkrst/u_div2_gate/u_cell  (
    .GCLK(_02_),
    .CLK(_01_),
    .GATE(_03_),
    .SCE(scan_en)
  );
  sg13g2_inv_1 \u_clkrst/u_div2_gate/_02_  (
    .Y(_03_),
    .A(_07_)
  );
  sg13g2_dfrbpq_1 \u_clkrst/phase[0]$_DFF_PP0_  (
    .Q(_07_),
    .CLK(_01_),
    .D(_03_),
    .RESET_B(rst_core_n)
  );

  // Gate with a buffered bank
  sg13g2_slgcp_1 \u_playout/u_packet_capture_gate/u_cell  (
    .GCLK(_04_),
    .CLK(_01_),
    .GATE(start),
    .SCE(scan_en)
  );
  sg13g2_buf_2 \u_playout/_10_  (
    .X(_05_),
    .A(_04_)
  );
  sg13g2_dfrbpq_1 \u_playout/packet_slot[0]$_DFF_PP0_  (
    .Q(capture),
    .CLK(_05_),
    .D(data),
    .RESET_B(rst_core_n)
  );

  // Gate whose output reaches logic alone
  sg13g2_slgcp_1 \u_playout/u_packet_offset_gate/u_cell  (
    .GCLK(_06_),
    .CLK(_01_),
    .GATE(start),
    .SCE(scan_en)
  );
  sg13g2_nand2_1 \u_playout/_11_  (
    .Y(status),
    .A(_06_),
    .B(data)
  );
endmodule
