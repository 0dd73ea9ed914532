// -----------------------------------------------------------------------------
// difrx_m4_read_check.sv  Two-cycle read check on the buffer macros
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module difrx_m4_read_check #(
  parameter int MACROS = 4
) (
  input logic              rd_clk,
  input logic              rd_rst_n,
  input logic              rd_en,
  input logic              test_mode,
  input logic [MACROS-1:0] macro_clk,
  input logic [MACROS-1:0] macro_men,
  input logic [MACROS-1:0] macro_ren,
  input logic [MACROS-1:0] capture_load
);

  // ===========================================================================
  // Counts
  // ===========================================================================

  int unsigned requests = 0;
  int unsigned reads    = 0;
  int unsigned captured = 0;
  bit          stopped  = 1'b0;

  function automatic void stop(input string reason);
    stopped = 1'b1;
    $fatal(1, "read check: %s", reason);
  endfunction

  // The macro enables are held low in test mode, so only requests outside it
  // must reach the pins.
  always @(posedge rd_clk) begin
    if (rd_rst_n === 1'b1 && test_mode === 1'b0 && rd_en === 1'b1)
      requests = requests + 1;
  end

  // ===========================================================================
  // Each macro at its own clock pin
  // ===========================================================================

  // A read is B_MEN and B_REN high at a B_CLK edge. Its word must be loaded
  // into the capture register at the second edge after it, and at no other.
  // The read reset clears the pipeline, so it clears the history as well.
  // A run from a random start state holds arbitrary reads in flight until
  // the first reset, so edges before it are not judged.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic    read_last;
    logic    read_before;
    bit      reset_seen = 1'b0;
    realtime read_time_last;
    realtime read_time_before;

    always @(posedge macro_clk[m] or negedge rd_rst_n) begin
      logic read;
      logic load;

      if (rd_rst_n !== 1'b1) begin
        read_last   = 1'b0;
        read_before = 1'b0;
        reset_seen  = rd_rst_n === 1'b0;
      end else if (reset_seen) begin
        read = macro_men[m] === 1'b1 && macro_ren[m] === 1'b1;
        load = capture_load[m] === 1'b1;
        if (read)
          reads = reads + 1;

        if (read && read_last)
          stop($sformatf("u_ram%0d read at two consecutive B_CLK edges, at %0.3f ns and %0.3f ns",
                         m, read_time_last, $realtime));
        if (load && !(read_before && !read_last))
          stop($sformatf("u_ram%0d capture_load high at an edge other than the second after a read, at %0.3f ns",
                         m, $realtime));
        if (read_before && !read_last && !load)
          stop($sformatf("u_ram%0d read at %0.3f ns was not captured at the second edge, at %0.3f ns",
                         m, read_time_before, $realtime));
        if (load)
          captured = captured + 1;

        read_before      = read_last;
        read_time_before = read_time_last;
        read_last        = read;
        if (read)
          read_time_last = $realtime;
      end
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  // A bind that reaches no macro pin would otherwise pass every run.
  final begin
    if (!stopped) begin
      $display("read check: %0d reads checked on %0d macros (%0d at the pins, rd_en high at %0d edges)",
               captured, MACROS, reads, requests);
      if (requests > 0 && captured == 0)
        stop($sformatf("rd_en high at %0d rd_clk edges, yet no read reached the macro pins and was captured",
                       requests));
    end
  end

endmodule

bind difrx_rob difrx_m4_read_check u_read_check (
  .rd_clk       (rd_clk),
  .rd_rst_n     (rd_rst_n),
  .rd_en        (rd_en),
  .test_mode    (test_mode),
  .macro_clk    ({u_ram3.u_macro.B_CLK, u_ram2.u_macro.B_CLK, u_ram1.u_macro.B_CLK, u_ram0.u_macro.B_CLK}),
  .macro_men    ({u_ram3.u_macro.B_MEN, u_ram2.u_macro.B_MEN, u_ram1.u_macro.B_MEN, u_ram0.u_macro.B_MEN}),
  .macro_ren    ({u_ram3.u_macro.B_REN, u_ram2.u_macro.B_REN, u_ram1.u_macro.B_REN, u_ram0.u_macro.B_REN}),
  .capture_load (capture_load)
);
