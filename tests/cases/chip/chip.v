// -----------------------------------------------------------------------------
// chip.v  Small chip around one difrx model and its neighbours
// -----------------------------------------------------------------------------

module chip (clk_core, clk_mac);
  input clk_core;
  input clk_mac;

  wire one, zero;
  wire demod_div2, demod_div2_n, demod_tree_1, demod_tree_2, demod_clk;
  wire bus_div2, bus_div2_n, bus_div4, bus_div4_n, bus_tree_1, bus_tree_2, bus_clk;
  wire core_tree_1, core_tree_2, core_clk;
  wire mac_tree_1, mac_tree_2, mac_clk;
  wire sync_q, sync_n, req_q, req_n, wdata_q, wdata_n, tdata_q, tdata_n;
  wire smp_data0, smp_valid, reg_rdata0, reg_ack, tready;
  wire [31:0] smp_data, reg_rdata, reg_wdata;
  wire [9:0] reg_addr;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));

  // ===========================================================================
  // Chip dividers of clk_core
  // ===========================================================================

  sg13g2_dfrbp_1 u_demod_div (.CLK(clk_core), .D(demod_div2_n), .RESET_B(one),
                              .Q(demod_div2), .Q_N(demod_div2_n));
  sg13g2_dfrbp_1 u_bus_div2 (.CLK(clk_core), .D(bus_div2_n), .RESET_B(one),
                             .Q(bus_div2), .Q_N(bus_div2_n));
  sg13g2_dfrbp_1 u_bus_div4 (.CLK(bus_div2), .D(bus_div4_n), .RESET_B(one),
                             .Q(bus_div4), .Q_N(bus_div4_n));

  // ===========================================================================
  // Neighbour trees, near the block's insertion delay
  // ===========================================================================

  sg13g2_dlygate4sd3_1 u_demod_tree_0 (.A(demod_div2), .X(demod_tree_1));
  sg13g2_dlygate4sd3_1 u_demod_tree_1 (.A(demod_tree_1), .X(demod_tree_2));
  sg13g2_dlygate4sd3_1 u_demod_tree_2 (.A(demod_tree_2), .X(demod_clk));

  sg13g2_dlygate4sd3_1 u_bus_tree_0 (.A(bus_div4), .X(bus_tree_1));
  sg13g2_dlygate4sd3_1 u_bus_tree_1 (.A(bus_tree_1), .X(bus_tree_2));
  sg13g2_dlygate4sd3_1 u_bus_tree_2 (.A(bus_tree_2), .X(bus_clk));

  sg13g2_dlygate4sd3_1 u_core_tree_0 (.A(clk_core), .X(core_tree_1));
  sg13g2_dlygate4sd3_1 u_core_tree_1 (.A(core_tree_1), .X(core_tree_2));
  sg13g2_dlygate4sd3_1 u_core_tree_2 (.A(core_tree_2), .X(core_clk));

  sg13g2_dlygate4sd3_1 u_mac_tree_0 (.A(clk_mac), .X(mac_tree_1));
  sg13g2_dlygate4sd3_1 u_mac_tree_1 (.A(mac_tree_1), .X(mac_tree_2));
  sg13g2_dlygate4sd3_1 u_mac_tree_2 (.A(mac_tree_2), .X(mac_clk));

  // ===========================================================================
  // Neighbour registers
  // ===========================================================================

  // Demodulator, clk_div2
  sg13g2_dfrbp_1 u_smp_data0 (.CLK(demod_clk), .D(smp_data0), .RESET_B(one), .Q(), .Q_N());
  sg13g2_dfrbp_1 u_smp_valid (.CLK(demod_clk), .D(smp_valid), .RESET_B(one), .Q(), .Q_N());

  // Control bus, clk_div4
  sg13g2_dfrbp_1 u_reg_req (.CLK(bus_clk), .D(req_n), .RESET_B(one), .Q(req_q), .Q_N(req_n));
  sg13g2_dfrbp_1 u_reg_wdata0 (.CLK(bus_clk), .D(wdata_n), .RESET_B(one), .Q(wdata_q),
                               .Q_N(wdata_n));
  sg13g2_dfrbp_1 u_reg_rdata0 (.CLK(bus_clk), .D(reg_rdata0), .RESET_B(one), .Q(), .Q_N());
  sg13g2_dfrbp_1 u_reg_ack (.CLK(bus_clk), .D(reg_ack), .RESET_B(one), .Q(), .Q_N());

  // Divider sync, clk_core
  sg13g2_dfrbp_1 u_div_sync (.CLK(core_clk), .D(sync_n), .RESET_B(one), .Q(sync_q), .Q_N(sync_n));

  // MAC, clk_mac
  sg13g2_dfrbp_1 u_tdata0 (.CLK(mac_clk), .D(tdata_n), .RESET_B(one), .Q(tdata_q), .Q_N(tdata_n));
  sg13g2_dfrbp_1 u_tready (.CLK(mac_clk), .D(tready), .RESET_B(one), .Q(), .Q_N());

  // ===========================================================================
  // Block
  // ===========================================================================

  assign smp_data0  = smp_data[0];
  assign reg_rdata0 = reg_rdata[0];
  assign reg_addr   = {wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q};
  assign reg_wdata  = {wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q, wdata_q};

  difrx u_rx0 (
    .clk_core(clk_core), .clk_mac(clk_mac), .div_sync(sync_q),
    .rst_core_n(one), .rst_mac_n(one), .test_mode(zero), .scan_en(zero), .scan_clk(zero),
    .s_axis_tdata({31'b0, tdata_q}), .s_axis_tvalid(zero), .s_axis_tlast(zero),
    .s_axis_tready(tready),
    .smp_data(smp_data), .smp_valid(smp_valid), .smp_fill(),
    .reg_req(req_q), .reg_we(wdata_q), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_in(8'b0), .scan_out()
  );
endmodule
