// -----------------------------------------------------------------------------
// gated_register.sv  Registers behind register clock gates
// -----------------------------------------------------------------------------

module gated_register (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [1:0] select,
  input  logic [7:0] data,
  output logic [7:0] capture,
  output logic [7:0] status,
  output logic [7:0] word,
  output logic [3:0] flags
);

  // Capture register
  logic       capture_load;
  logic       capture_clk;

  assign capture_load = start;

  difrx_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture <= '0;
    end else begin
      capture <= data;
    end
  end

  // Bank with one gate per element
  logic [3:0] bank_load;
  logic [3:0] bank_clk;
  logic [7:0] bank [4];

  for (genvar e = 0; e < 4; e++) begin : g_bank
    assign bank_load[e] = start && select == e;

    difrx_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (bank_load[e]),
      .test_enable (scan_en),
      .gclk        (bank_clk[e])
    );

    always_ff @(posedge bank_clk[e] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        bank[e] <= '0;
      end else begin
        bank[e] <= data;
      end
    end
  end

  // Pair with the gate's nets inside the block, and a condition of its own
  logic [7:0] pair [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic load;
    logic gclk;

    assign load = start && select[0] == p;

    difrx_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (data[7]) begin
        pair[p] <= data;
      end
    end
  end

  // Status behind the kit's gate cell itself
  logic       status_clk;

  sg13g2_slgcp_1 u_status_gate (
    .CLK  (clk_core),
    .GATE (select == 2'd3),
    .SCE  (scan_en),
    .GCLK (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status <= '0;
    end else begin
      status <= bank[3] ^ pair[1];
    end
  end

  // Free-running flags, one bit per pass
  for (genvar i = 0; i < 4; i++) begin : g_flag
    always_ff @(posedge clk_core) begin
      flags[i] <= bank[i][0];
    end
  end

  assign word = bank[select] ^ pair[select[0]];

endmodule
