// -----------------------------------------------------------------------------
// bad_gates.sv  Gated and generated registers that must not be read
// -----------------------------------------------------------------------------

// Gate whose enable is left open
module gate_unconnected (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic [7:0] data,
  output logic [7:0] capture
);

  logic capture_clk;

  difrx_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (),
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

endmodule

// Registers clocked by a net that no gate drives
module gate_undriven (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic [3:0] bank_load,
  input  logic [7:0] data,
  output logic [7:0] word
);

  logic [3:0] bank_clk;
  logic [3:0] bank_gclk;
  logic [7:0] bank [4];

  for (genvar e = 0; e < 4; e++) begin : g_bank
    difrx_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (bank_load[e]),
      .test_enable (scan_en),
      .gclk        (bank_gclk[e])
    );

    always_ff @(posedge bank_clk[e] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        bank[e] <= '0;
      end else begin
        bank[e] <= data;
      end
    end
  end

  assign word = bank[0] ^ bank[1] ^ bank[2] ^ bank[3];

endmodule

// Enable on a net that the module does not declare
module gate_misspelt (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic [3:0] bank_load,
  input  logic [7:0] data,
  output logic [7:0] word
);

  logic [3:0] bank_clk;
  logic [7:0] bank [4];

  for (genvar e = 0; e < 4; e++) begin : g_bank
    difrx_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (bank_lode[e]),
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

  assign word = bank[0] ^ bank[1] ^ bank[2] ^ bank[3];

endmodule

// Gate in the parent, so the enable is out of the register's scope
module gate_outside (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [7:0] data,
  output logic [7:0] capture
);

  logic capture_clk;

  difrx_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  bad_gates_capture u_capture (
    .clk     (capture_clk),
    .rst_n   (rst_core_n),
    .data    (data),
    .capture (capture)
  );

endmodule

module bad_gates_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] data,
  output logic [7:0] capture
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= data;
    end
  end

endmodule

// Generate loop bounded by a port
module generate_bounds (
  input  logic       clk_core,
  input  logic [1:0] count,
  input  logic [3:0] d,
  output logic [3:0] q
);

  for (genvar i = 0; i < count; i++) begin : g_bit
    always_ff @(posedge clk_core) begin
      q[i] <= d[i];
    end
  end

endmodule

// Two passes of a generate loop writing one element
module generate_overlap (
  input  logic       clk_core,
  input  logic [7:0] data,
  output logic [7:0] word
);

  logic [7:0] bank [4];

  for (genvar e = 0; e < 4; e++) begin : g_bank
    always_ff @(posedge clk_core) begin
      bank[e / 2] <= data;
    end
  end

  assign word = bank[0] ^ bank[1];

endmodule
