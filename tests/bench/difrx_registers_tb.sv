// -----------------------------------------------------------------------------
// difrx_registers_tb.sv  Register read-back and loop error checks
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module difrx_registers_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [9:0]  ID            = 10'h000;
  localparam logic [9:0]  CTRL          = 10'h001;
  localparam logic [9:0]  STATUS        = 10'h002;
  localparam logic [9:0]  STREAM_ID     = 10'h003;
  localparam logic [9:0]  DELAY         = 10'h004;
  localparam logic [9:0]  GAIN          = 10'h005;
  localparam logic [9:0]  LOOP_KP       = 10'h006;
  localparam logic [9:0]  LOOP_KI       = 10'h007;
  localparam logic [9:0]  MU_SHIFT      = 10'h008;
  localparam logic [9:0]  NCO_NOMINAL   = 10'h009;
  localparam logic [9:0]  NCO_WORD      = 10'h00A;
  localparam logic [9:0]  LOOP_ERROR    = 10'h00B;
  localparam logic [9:0]  CNT_ACCEPT    = 10'h010;
  localparam logic [9:0]  CNT_LOST      = 10'h011;
  localparam logic [9:0]  CNT_LATE      = 10'h012;
  localparam logic [9:0]  CNT_EARLY     = 10'h013;
  localparam logic [9:0]  CNT_BUSY      = 10'h014;
  localparam logic [9:0]  CNT_MALFORMED = 10'h015;
  localparam logic [9:0]  CNT_STREAM    = 10'h016;
  localparam logic [9:0]  CNT_SEQ_GAP   = 10'h017;
  localparam logic [9:0]  CNT_RESTART   = 10'h018;
  localparam logic [9:0]  COEF          = 10'h100;

  localparam logic [31:0] ID_VALUE      = 32'hD1F0_0400;
  localparam logic [31:0] NCO_ONE       = 32'h4000_0000;
  localparam int          STATUS_IDLE   = 0;
  localparam int          STATUS_PLAY   = 1;
  localparam int          STATUS_CLAMP  = 4;

  localparam int          SETTINGS      = 8;
  localparam logic [9:0]  SETTING_ADDRESS [SETTINGS] = '{CTRL, STREAM_ID, DELAY, GAIN, LOOP_KP, LOOP_KI,
                                                         MU_SHIFT, NCO_NOMINAL};
  localparam logic [31:0] SETTING_MASK    [SETTINGS] = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_00FF,
                                                         32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                                                         32'h0000_000F, 32'hFFFF_FFFF};

  localparam int          PATTERNS      = 4;
  localparam logic [31:0] PATTERN [PATTERNS] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};

  localparam int          RESERVED      = 8;
  localparam logic [9:0]  RESERVED_ADDRESS [RESERVED] = '{10'h00C, 10'h00F, 10'h019, 10'h01F, 10'h080,
                                                          10'h0FF, 10'h200, 10'h3FF};

  // ===========================================================================
  // Bench settings
  // ===========================================================================

  localparam int          RESET_CYCLES  = 16;
  localparam int          SYNC_CYCLE    = 4;
  localparam int          ACK_LIMIT     = 256;
  localparam int          IDLE_POLLS    = 16;
  localparam real         MAC_PERIOD_NS = 8.0;
  localparam real         WATCHDOG_NS   = 1_000_000.0;

  // stream
  localparam int          PACKET_WORDS  = 263;
  localparam int          PACKETS       = 24;
  localparam logic [31:0] STREAM        = 32'h5EED_0001;
  localparam logic [31:0] DELAY_US      = 32'd40;
  localparam logic [31:0] TSI           = 32'd1000;
  localparam longint      TSF_START     = 64'd500_000_000_000;
  localparam longint      SAMPLE_PS     = 64'd66667;
  localparam longint      MICROSECOND   = 64'd1_000_000;
  localparam real         PACKET_NS     = 17066.667;
  localparam int          JITTER_NS     = 4000;
  localparam real         STREAM_START  = 3000.0;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        clk_core      = 1'b0;
  logic        clk_mac       = 1'b0;
  logic        scan_clk      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_mac_n     = 1'b0;
  logic        div_sync      = 1'b0;
  logic        test_mode     = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] smp_data;
  wire         smp_valid;
  wire         smp_fill;
  logic        reg_req       = 1'b0;
  logic        reg_we        = 1'b0;
  logic [9:0]  reg_addr      = '0;
  logic [31:0] reg_wdata     = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  difrx dut (
    .clk_core      (clk_core),
    .clk_mac       (clk_mac),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_mac_n),
    .div_sync      (div_sync),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_fill      (smp_fill),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real core_period = 8.333;
  real core_high   = 4.166;
  real core_low    = 4.167;

  initial begin
    int unsigned period_ps;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_high = (period_ps / 2) / 1000.0;
    core_low  = (period_ps - period_ps / 2) / 1000.0;

    fork
      forever begin
        #(core_low)  clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      forever begin
        #(MAC_PERIOD_NS / 2.0) clk_mac = 1'b1;
        #(MAC_PERIOD_NS / 2.0) clk_mac = 1'b0;
      end
    join_none
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name = "registers";
  int    errors    = 0;

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
  endfunction

  int transfers = 0;

  task automatic finish_run();
    $display("INFO test %s: %0d register transfers, %0.1f us", test_name, transfers, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, WATCHDOG_NS / 1000.0));
    finish_run();
  end

  // ===========================================================================
  // Divided clock phase
  // ===========================================================================

  // clk_core edges are counted from time 0. The div_sync pulse sampled at
  // edge sync_edge makes edge sync_edge + 1 and every fourth after it a
  // clk_div4 edge.
  longint core_edges = 0;
  longint sync_edge  = -1;

  always @(posedge clk_core)
    core_edges++;

  function automatic logic div4_edge();
    return sync_edge >= 0 && core_edges > sync_edge && (core_edges - sync_edge - 1) % 4 == 0;
  endfunction

  // Leaves the bench half a clk_core cycle after a clk_div4 edge, where the
  // port's outputs of that edge are read and new inputs are driven.
  task automatic next_div4();
    do @(negedge clk_core);
    while (!div4_edge());
  endtask

  // ===========================================================================
  // Expected values
  // ===========================================================================

  logic clamped = 1'b0;

  function automatic logic [31:0] reset_value(input logic [9:0] address);
    case (address)
      ID:          return ID_VALUE;
      STATUS:      return 32'h1;
      DELAY:       return 32'd40;
      GAIN:        return 32'h1000;
      MU_SHIFT:    return 32'd4;
      NCO_NOMINAL: return NCO_ONE;
      NCO_WORD:    return NCO_ONE;
      default:     return 32'h0;
    endcase
  endfunction

  // DELAY stores 1 below its range and 204 above it, from the whole word
  function automatic logic [31:0] stored_value(input logic [9:0] address, input logic [31:0] data);
    foreach (SETTING_ADDRESS[i])
      if (SETTING_ADDRESS[i] == address) begin
        if (address == DELAY)
          return data < 32'd1 ? 32'd1 : data > 32'd204 ? 32'd204 : data;
        return data & SETTING_MASK[i];
      end
    return 32'h0;
  endfunction

  function automatic logic [31:0] idle_status();
    return 32'(clamped) << STATUS_CLAMP | 32'h1 << STATUS_IDLE;
  endfunction

  // ===========================================================================
  // Register port master
  // ===========================================================================

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int cycles = 0;

    next_div4();
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'h0;
    do begin
      next_div4();
      cycles++;
      if (cycles > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for address 0x%03h within %0d clk_div4 cycles", address, ACK_LIMIT));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    transfers++;
    if (write && value !== 32'h0)
      fail($sformatf("reg_rdata is 0x%08h in the acknowledge of a write to 0x%03h", value, address));

    // the next request waits one clk_div4 cycle with reg_req low
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;

    access(1'b1, address, data, unused);
    if (address == DELAY && (data < 32'd1 || data > 32'd204))
      clamped = 1'b1;
    if (address == STATUS && data[STATUS_CLAMP])
      clamped = 1'b0;
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    access(1'b0, address, 32'h0, value);
  endtask

  function automatic string register_name(input logic [9:0] address);
    case (address)
      ID:            return "ID";
      CTRL:          return "CTRL";
      STATUS:        return "STATUS";
      STREAM_ID:     return "STREAM_ID";
      DELAY:         return "DELAY";
      GAIN:          return "GAIN";
      LOOP_KP:       return "LOOP_KP";
      LOOP_KI:       return "LOOP_KI";
      MU_SHIFT:      return "MU_SHIFT";
      NCO_NOMINAL:   return "NCO_NOMINAL";
      NCO_WORD:      return "NCO_WORD";
      LOOP_ERROR:    return "LOOP_ERROR";
      CNT_ACCEPT:    return "CNT_ACCEPT";
      CNT_LOST:      return "CNT_LOST";
      CNT_LATE:      return "CNT_LATE";
      CNT_EARLY:     return "CNT_EARLY";
      CNT_BUSY:      return "CNT_BUSY";
      CNT_MALFORMED: return "CNT_MALFORMED";
      CNT_STREAM:    return "CNT_STREAM";
      CNT_SEQ_GAP:   return "CNT_SEQ_GAP";
      CNT_RESTART:   return "CNT_RESTART";
      default:       return address[9:8] == 2'b01 ? $sformatf("COEF[%0d]", address[7:0])
                                                  : $sformatf("address 0x%03h", address);
    endcase
  endfunction

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected, input string after);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h %s", register_name(address), value, expected, after));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets for their minimum length, with the first div_sync pulse
  // inside them
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_mac_n  = 1'b0;
    div_sync   = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle == SYNC_CYCLE) begin
        div_sync  = 1'b1;
        sync_edge = core_edges + 1;
      end
      else
        div_sync = 1'b0;
    end
    rst_core_n = 1'b1;
    rst_mac_n  = 1'b1;
    clamped    = 1'b0;
  endtask

  task automatic pulse_reset(input logic core, input logic mac);
    @(negedge clk_core);
    rst_core_n = !core;
    rst_mac_n  = !mac;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mac_n  = 1'b1;
    if (core)
      clamped = 1'b0;
  endtask

  task automatic wait_idle(input string after);
    logic [31:0] value;

    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      read_register(STATUS, value);
      if (value[STATUS_IDLE] === 1'b1)
        return;
    end
    fail($sformatf("STATUS reads 0x%08h, IDLE still clear %s", value, after));
  endtask

  // ===========================================================================
  // Register checks
  // ===========================================================================

  task automatic check_reset_values(input string after);
    logic [9:0] address [24] = '{ID, CTRL, STATUS, STREAM_ID, DELAY, GAIN, LOOP_KP, LOOP_KI, MU_SHIFT,
                                 NCO_NOMINAL, NCO_WORD, LOOP_ERROR, CNT_ACCEPT, CNT_LOST, CNT_LATE,
                                 CNT_EARLY, CNT_BUSY, CNT_MALFORMED, CNT_STREAM, CNT_SEQ_GAP, CNT_RESTART,
                                 10'h00C, 10'h0FF, 10'h3FF};

    foreach (address[i])
      expect_register(address[i], reset_value(address[i]), after);
  endtask

  task automatic check_settings(input logic [31:0] held [SETTINGS], input string after);
    foreach (SETTING_ADDRESS[i])
      expect_register(SETTING_ADDRESS[i], held[i], after);
  endtask

  task automatic write_settings(input logic [31:0] data [SETTINGS], output logic [31:0] held [SETTINGS]);
    foreach (SETTING_ADDRESS[i]) begin
      write_register(SETTING_ADDRESS[i], data[i]);
      held[i] = stored_value(SETTING_ADDRESS[i], data[i]);
    end
  endtask

  task automatic check_patterns();
    logic [31:0] data [SETTINGS];
    logic [31:0] held [SETTINGS];

    // every pattern in every register, each read back before the next write
    foreach (PATTERN[p])
      foreach (SETTING_ADDRESS[i]) begin
        write_register(SETTING_ADDRESS[i], PATTERN[p]);
        expect_register(SETTING_ADDRESS[i], stored_value(SETTING_ADDRESS[i], PATTERN[p]),
                        $sformatf("after writing 0x%08h to %s", PATTERN[p], register_name(SETTING_ADDRESS[i])));
      end

    // every pattern in all registers at once
    foreach (PATTERN[p]) begin
      foreach (data[i])
        data[i] = PATTERN[p];
      write_settings(data, held);
      check_settings(held, $sformatf("after writing 0x%08h to every setting", PATTERN[p]));
    end

    // one register at all ones, the others at zero
    foreach (SETTING_ADDRESS[r]) begin
      foreach (data[i])
        data[i] = i == r ? 32'hFFFF_FFFF : 32'h0;
      write_settings(data, held);
      check_settings(held, $sformatf("after writing 0xffffffff to %s alone", register_name(SETTING_ADDRESS[r])));
    end

    write_register(CTRL, 32'h0);
    wait_idle("after RUN was cleared");
  endtask

  task automatic check_run_bit();
    logic [31:0] value;

    write_register(CTRL, 32'h1);
    read_register(STATUS, value);
    if (value[STATUS_IDLE] !== 1'b0 || value[STATUS_PLAY] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h, expected IDLE and PLAYING clear with RUN set and no packet", value));
    write_register(CTRL, 32'h0);
    wait_idle("after RUN was cleared");
  endtask

  task automatic check_status();
    expect_register(STATUS, idle_status(), "after the pattern writes");

    // sticky bits are cleared by their own W1C bit only
    write_register(STATUS, 32'hFFFF_FFEF);
    expect_register(STATUS, idle_status(), "after writing 0xffffffef to STATUS");
    write_register(STATUS, 32'h0000_0010);
    expect_register(STATUS, 32'h1, "after writing 0x00000010 to STATUS");

    // read-only bits ignore every pattern
    foreach (PATTERN[p]) begin
      write_register(STATUS, PATTERN[p]);
      expect_register(STATUS, 32'h1, $sformatf("after writing 0x%08h to STATUS", PATTERN[p]));
    end

    // DELAY limits
    foreach (PATTERN[p]) begin
      write_register(DELAY, PATTERN[p] & 32'hFF);
      expect_register(DELAY, stored_value(DELAY, PATTERN[p] & 32'hFF),
                      $sformatf("after writing 0x%08h to DELAY", PATTERN[p] & 32'hFF));
      expect_register(STATUS, idle_status(), $sformatf("after writing 0x%08h to DELAY", PATTERN[p] & 32'hFF));
      write_register(STATUS, 32'h0000_0010);
    end
    foreach (PATTERN[p]) begin
      write_register(DELAY, PATTERN[p] & 32'h1FF);
      expect_register(DELAY, stored_value(DELAY, PATTERN[p] & 32'h1FF),
                      $sformatf("after writing 0x%08h to DELAY", PATTERN[p] & 32'h1FF));
    end
    write_register(DELAY, 32'd204);
    expect_register(DELAY, 32'd204, "after writing 0x000000cc to DELAY");
    write_register(DELAY, 32'd1);
    expect_register(DELAY, 32'd1, "after writing 0x00000001 to DELAY");
    expect_register(STATUS, idle_status(), "after the DELAY writes");
    write_register(STATUS, 32'h0000_0010);
  endtask

  task automatic check_nco_word();
    write_register(LOOP_KP, 32'h0);
    write_register(LOOP_KI, 32'h0);
    foreach (PATTERN[p]) begin
      write_register(NCO_NOMINAL, PATTERN[p]);
      expect_register(NCO_WORD, PATTERN[p], $sformatf("with both gains 0 and NCO_NOMINAL 0x%08h", PATTERN[p]));
    end
  endtask

  // Both gains are 0, so NCO_WORD reads NCO_NOMINAL.
  task automatic check_ignored_writes();
    logic [31:0] data [SETTINGS] = '{32'h0, 32'hAAAA_AAAA, 32'd85, 32'h5555, 32'h0, 32'h0, 32'hA,
                                     32'h5555_5555};
    logic [31:0] held [SETTINGS];
    logic [9:0]  read_only [6] = '{ID, NCO_WORD, LOOP_ERROR, CNT_ACCEPT, CNT_LOST, CNT_RESTART};

    write_settings(data, held);
    foreach (RESERVED_ADDRESS[i]) begin
      write_register(RESERVED_ADDRESS[i], 32'hFFFF_FFFF);
      expect_register(RESERVED_ADDRESS[i], 32'h0, "after writing 0xffffffff to it");
    end
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'hFFFF_FFFF);
      expect_register(read_only[i], read_only[i] == NCO_WORD ? 32'h5555_5555 : reset_value(read_only[i]),
                      "after writing 0xffffffff to it");
    end
    check_settings(held, "after writes to reserved and read-only addresses");
  endtask

  function automatic logic [31:0] word_tag(input int word);
    return {2{~8'(word), 8'(word)}};
  endfunction

  task automatic check_coefficients();
    foreach (PATTERN[p]) begin
      for (int word = 0; word < 256; word++)
        write_register(COEF + 10'(word), PATTERN[p]);
      for (int word = 0; word < 256; word++)
        expect_register(COEF + 10'(word), PATTERN[p], $sformatf("after writing 0x%08h to every word", PATTERN[p]));
    end

    // each word tagged with its own address
    for (int word = 0; word < 256; word++)
      write_register(COEF + 10'(word), word_tag(word));
    for (int word = 0; word < 256; word++)
      expect_register(COEF + 10'(word), word_tag(word), "after writing every word its own tag");
    expect_register(STATUS, idle_status(), "after the coefficient accesses");
  endtask

  // DELAY is written 0, so DELAY_CLAMPED is set across the resets.
  task automatic check_resets();
    logic [31:0] data [SETTINGS] = '{32'h0, 32'hA5A5_5A5A, 32'h0, 32'h2345, 32'h8001, 32'hC003, 32'd9,
                                     32'h4123_4567};
    logic [31:0] held [SETTINGS];

    write_settings(data, held);
    pulse_reset(1'b0, 1'b1);
    check_settings(held, "after rst_mac_n alone");
    expect_register(STATUS, idle_status(), "after rst_mac_n alone");
    pulse_reset(1'b1, 1'b0);
    check_reset_values("after rst_core_n alone");
  endtask

  task automatic run_registers();
    power_up();
    check_reset_values("after power-up");
    check_run_bit();
    check_patterns();
    check_status();
    check_nco_word();
    check_ignored_writes();
    check_coefficients();
    check_resets();
  endtask

  // ===========================================================================
  // Packet stream
  // ===========================================================================

  // Timestamps advance by 256 Ts from packet to packet, so every linear
  // time of the playout is a whole number of sample periods.
  function automatic logic [31:0] packet_word(input int number, input int index);
    longint tsf = TSF_START + longint'(number) * 256 * SAMPLE_PS;

    case (index)
      0:       return 32'h1860_0107 | 32'(number % 16) << 16;
      1:       return STREAM;
      2, 3:    return 32'h0;
      4:       return TSI;
      5:       return tsf[63:32];
      6:       return tsf[31:0];
      default: return {16'(number * 256 + index), 16'(-index)};
    endcase
  endfunction

  // s_axis_tready comes from a clk_mac register, so its value at the falling
  // edge holds over the next rising edge.
  task automatic send_packet(input int number);
    int index = 0;

    while (index < PACKET_WORDS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = packet_word(number, index);
      s_axis_tlast  = index == PACKET_WORDS - 1;
      if (s_axis_tready === 1'b1) begin
        @(negedge clk_mac);
        index++;
      end
      else
        @(negedge clk_mac);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  int unsigned jitter_state = 32'h1234_5678;

  function automatic int jitter();
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 17;
    jitter_state ^= jitter_state << 5;
    return int'(jitter_state % JITTER_NS);
  endfunction

  logic    stream_done = 1'b0;
  realtime stream_t0   = 0.0;

  task automatic send_stream();
    stream_t0 = $realtime;
    for (int number = 0; number < PACKETS; number++) begin
      realtime due;

      due = stream_t0 + number * PACKET_NS + jitter();
      do @(negedge clk_mac);
      while ($realtime < due);
      send_packet(number);
    end
    stream_done = 1'b1;
  endtask

  // ===========================================================================
  // Loop error
  // ===========================================================================

  // With both gains 0 and NCO_NOMINAL 1.0 the NCO phase stays 0, and with no
  // lost slot L - R is a whole number of sample periods. Every loop error is
  // then congruent to -DELAY x 10^6 modulo Ts, in all of its bits.
  task automatic check_loop_error(input logic [31:0] value, inout int values, inout int bit1_values,
                                  inout logic [31:0] last);
    longint error  = longint'(signed'(value));
    longint offset = (error + longint'(DELAY_US) * MICROSECOND) % SAMPLE_PS;

    if (value == last)
      return;
    if (offset > SAMPLE_PS / 2)
      offset -= SAMPLE_PS;
    else if (offset < -SAMPLE_PS / 2)
      offset += SAMPLE_PS;
    if (offset != 0)
      fail($sformatf("LOOP_ERROR reads 0x%08h (%0d ps), %0d ps off a whole number of Ts from -DELAY x 10^6",
                     value, error, offset));
    values++;
    if (value[1])
      bit1_values++;
    last = value;
  endtask

  task automatic run_loop();
    logic [31:0] value;
    logic [31:0] last        = 32'h0;
    int          values      = 0;
    int          bit1_values = 0;
    logic        playing     = 1'b0;

    power_up();
    write_register(STREAM_ID, STREAM);
    write_register(DELAY, DELAY_US);
    write_register(CTRL, 32'h1);

    fork
      begin
        #(STREAM_START);
        send_stream();
      end
    join_none

    // LOOP_ERROR is read far more often than pairs come, so every error is seen
    forever begin
      read_register(LOOP_ERROR, value);
      check_loop_error(value, values, bit1_values, last);
      read_register(NCO_WORD, value);
      if (value !== NCO_ONE)
        fail($sformatf("NCO_WORD reads 0x%08h, expected 0x%08h with both gains 0", value, NCO_ONE));
      read_register(STATUS, value);
      playing |= value[STATUS_PLAY] === 1'b1;
      read_register(CNT_ACCEPT, value);
      if (stream_done && value == PACKETS)
        break;
    end
    repeat (8) begin
      read_register(LOOP_ERROR, value);
      check_loop_error(value, values, bit1_values, last);
    end
    write_register(CTRL, 32'h0);

    if (!playing)
      fail("STATUS never showed PLAYING");
    if (values == 0)
      fail("LOOP_ERROR never changed from its reset value");
    expect_register(CNT_ACCEPT, PACKETS, "after the stream");
    expect_register(CNT_LOST, 32'h0, "after a stream without loss");
    expect_register(CNT_LATE, 32'h0, "after a stream without loss");
    expect_register(CNT_EARLY, 32'h0, "after a stream without loss");
    expect_register(CNT_BUSY, 32'h0, "after a stream without loss");
    expect_register(CNT_MALFORMED, 32'h0, "after a stream without loss");
    expect_register(CNT_STREAM, 32'h0, "after a stream without loss");
    expect_register(CNT_RESTART, 32'h0, "after a stream without loss");
    $display("INFO loop error: %0d values read, %0d of them with bit 1 set", values, bit1_values);
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "registers": run_registers();
      "loop":      run_loop();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
