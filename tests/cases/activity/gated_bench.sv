// -----------------------------------------------------------------------------
// gated_bench.sv  Gated clock edges against the monitors' loads
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module gated_bench;

  logic       clk_core   = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       scan_en    = 1'b0;
  logic       start      = 1'b0;
  logic [1:0] select     = '0;
  logic [7:0] data       = '0;
  logic [7:0] capture;
  logic [7:0] status;
  logic [7:0] word;
  logic [3:0] flags;

  gated_register dut (.*);

  always #4.1665 clk_core = ~clk_core;

  // Edges of each gated clock out of reset
  int unsigned capture_edges = 0;
  int unsigned status_edges  = 0;
  int unsigned bank_edges [4] = '{default: 0};
  int unsigned pair_edges [2] = '{default: 0};

  always @(posedge dut.capture_clk) if (rst_core_n) capture_edges++;
  always @(posedge dut.status_clk)  if (rst_core_n) status_edges++;
  for (genvar e = 0; e < 4; e++) begin : g_bank
    always @(posedge dut.bank_clk[e]) if (rst_core_n) bank_edges[e]++;
  end
  for (genvar p = 0; p < 2; p++) begin : g_pair
    always @(posedge dut.g_pair[p].gclk) if (data[7]) pair_edges[p]++;
  end

  initial begin
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk_core);
      start  = cycle % 3 == 0;
      select = 2'(cycle / 5);
      data   = 8'(cycle * 37);
    end
    @(negedge clk_core);
    $finish;
  end

  // Every gated register must load exactly on its gated clock's edges.
  final begin
    int unsigned failures;
    failures = 0;
    failures += check("capture", dut.u_activity_capture.loads, capture_edges);
    failures += check("status", dut.u_activity_status.loads, status_edges);
    failures += check("bank[0]", dut.u_activity_bank_0.loads, bank_edges[0]);
    failures += check("bank[1]", dut.u_activity_bank_1.loads, bank_edges[1]);
    failures += check("bank[2]", dut.u_activity_bank_2.loads, bank_edges[2]);
    failures += check("bank[3]", dut.u_activity_bank_3.loads, bank_edges[3]);
    failures += check("pair[0]", dut.u_activity_pair_0.loads, pair_edges[0]);
    failures += check("pair[1]", dut.u_activity_pair_1.loads, pair_edges[1]);
    if (dut.u_activity_capture.edges != dut.u_activity_flags_0.edges)
      failures++;
    $display("GATED %s", failures == 0 ? "PASS" : "FAIL");
  end

  function automatic int unsigned check(string name, longint unsigned loads, int unsigned edges);
    $display("GATED %s loads %0d, gated clock edges %0d", name, loads, edges);
    return loads != edges;
  endfunction

endmodule
