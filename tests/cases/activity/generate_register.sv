// -----------------------------------------------------------------------------
// generate_register.sv  Registers written inside a generate loop
// -----------------------------------------------------------------------------

module generate_register (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [3:0] q
);

  for (genvar i = 0; i < 4; i++) begin : g_bit
    always_ff @(posedge clk) begin
      q[i] <= d[i];
    end
  end

endmodule
