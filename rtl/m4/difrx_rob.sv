// -----------------------------------------------------------------------------
// difrx_rob.sv  Reorder buffer with four 1024x32 two-port SRAMs
// -----------------------------------------------------------------------------

module difrx_rob (
  // write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [3:0]  wr_slot,
  input  logic [7:0]  wr_index,
  input  logic [31:0] wr_data,

  // read side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  input  logic [3:0]  rd_slot,
  input  logic [7:0]  rd_index,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en
);

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------

  // Macro m holds slots 4m to 4m+3, slot s at word (s mod 4) x 256 + index.
  logic [3:0]  write_enable;
  logic [9:0]  write_address [4];
  logic [31:0] write_data    [4];

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_enable <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        write_enable[m] <= wr_en && wr_slot[3:2] == 2'(m);
      end
    end
  end

  // Each macro's registers load only its own words, which keeps the four
  // sets apart for placement along their pin edges.
  always_ff @(posedge wr_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (wr_en && wr_slot[3:2] == 2'(m)) begin
        write_address[m] <= {wr_slot[1:0], wr_index};
        write_data[m]    <= wr_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read enables
  // ---------------------------------------------------------------------------

  // The playout keeps one read in flight, so a macro sees a read at one edge
  // and none at the next. That edge is a no-operation and the macro's output
  // holds the word until the capture edge.
  logic [3:0] read_enable;
  logic [9:0] read_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_enable[m] = rd_en && rd_slot[3:2] == 2'(m);
    end
  end

  assign read_address = {rd_slot[1:0], rd_index};

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [3:0]  write_men;
  logic [3:0]  read_men;
  logic [31:0] macro_dout [4];

  // memory enables held low in test mode
  assign write_men = write_enable & {4{~test_mode}};
  assign read_men  = read_enable & {4{~test_mode}};

  difrx_ram_2p u_ram0 (
    .a_clk  (wr_clk),
    .a_men  (write_men[0]),
    .a_wen  (write_enable[0]),
    .a_addr (write_address[0]),
    .a_din  (write_data[0]),
    .b_clk  (rd_clk),
    .b_men  (read_men[0]),
    .b_ren  (read_enable[0]),
    .b_addr (read_address),
    .b_dout (macro_dout[0])
  );

  difrx_ram_2p u_ram1 (
    .a_clk  (wr_clk),
    .a_men  (write_men[1]),
    .a_wen  (write_enable[1]),
    .a_addr (write_address[1]),
    .a_din  (write_data[1]),
    .b_clk  (rd_clk),
    .b_men  (read_men[1]),
    .b_ren  (read_enable[1]),
    .b_addr (read_address),
    .b_dout (macro_dout[1])
  );

  difrx_ram_2p u_ram2 (
    .a_clk  (wr_clk),
    .a_men  (write_men[2]),
    .a_wen  (write_enable[2]),
    .a_addr (write_address[2]),
    .a_din  (write_data[2]),
    .b_clk  (rd_clk),
    .b_men  (read_men[2]),
    .b_ren  (read_enable[2]),
    .b_addr (read_address),
    .b_dout (macro_dout[2])
  );

  difrx_ram_2p u_ram3 (
    .a_clk  (wr_clk),
    .a_men  (write_men[3]),
    .a_wen  (write_enable[3]),
    .a_addr (write_address[3]),
    .a_din  (write_data[3]),
    .b_clk  (rd_clk),
    .b_men  (read_men[3]),
    .b_ren  (read_enable[3]),
    .b_addr (read_address),
    .b_dout (macro_dout[3])
  );

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // Edge 1 reads the macro, edge 2 is the no-operation, edge 3 captures the
  // word at the pins and edge 4 selects it for the playout.
  logic        access_valid;
  logic [1:0]  access_macro;
  logic        hold_valid;
  logic [1:0]  hold_macro;
  logic        capture_valid;
  logic [1:0]  capture_macro;
  logic [3:0]  capture_load;
  logic [31:0] capture [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      capture_load[m] = hold_valid && hold_macro == 2'(m);
    end
  end

  // The macro's access takes most of a cycle at the slow corner, so the
  // capture registers sample B_DOUT two edges after the read. The path from
  // the macro is a multicycle path of two cycles in the constraints.
  always_ff @(posedge rd_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (capture_load[m]) begin
        capture[m] <= macro_dout[m];
      end
    end
  end

  // 4:1 stage
  logic rd_data_load;
  logic rd_data_clk;

  assign rd_data_load = capture_valid;

  difrx_clock_gate u_rd_data_gate (
    .clk         (rd_clk),
    .enable      (rd_data_load),
    .test_enable (scan_en),
    .gclk        (rd_data_clk)
  );

  // the playout reads rd_data only while rd_valid is high
  always_ff @(posedge rd_data_clk) begin
    rd_data <= capture[capture_macro];
  end

  // read control
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      access_valid  <= 1'b0;
      access_macro  <= 2'd0;
      hold_valid    <= 1'b0;
      hold_macro    <= 2'd0;
      capture_valid <= 1'b0;
      capture_macro <= 2'd0;
      rd_valid      <= 1'b0;
    end else begin
      access_valid  <= rd_en;
      access_macro  <= rd_slot[3:2];
      hold_valid    <= access_valid;
      hold_macro    <= access_macro;
      capture_valid <= hold_valid;
      capture_macro <= hold_macro;
      rd_valid      <= capture_valid;
    end
  end

endmodule
