// ECO 2 test of ERROR.START_DISABLED

`timescale 1ns/1ps

module start_disabled_tb;

  // reg_clk is exactly four clk periods with a fixed phase, so every transfer
  // that starts from an idle port is performed in the same core cycle after
  // reg_req rises. The sweeps below rely on that and need no internal probe,
  // so the test runs unchanged on netlists. The simulation has no delays, so
  // the grade's own clock period is not needed.
  localparam real CLK_PERIOD = 6.25;
  localparam real REG_PERIOD = 25.0;
  localparam real REG_PHASE = 4.1;
  localparam int ACK_BOUND = 10;
  localparam int ACK_WAIT = 40;
  localparam int OFFSETS = 16;
  localparam int BEATS = 128;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h10;
  localparam logic [7:0] ADDR_ALINE_COUNT = 8'h18;

  localparam logic [31:0] ID_ECO2 = 32'h434F_4407;
  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] START_IN_ALINE = 32'h01;
  localparam logic [31:0] HOLE = 32'h02;
  localparam logic [31:0] STRAY_BEAT = 32'h08;
  localparam logic [31:0] START_DISABLED = 32'h10;
  localparam logic [31:0] ALL_ERRORS = 32'h1F;

  // Clocks, resets and pins
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [47:0] in_i = '0;
  logic [47:0] in_q = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire         out_valid;
  wire         out_start;
  wire  [63:0] out_i;
  wire  [63:0] out_q;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  coypu_demod dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_i     (out_i),
    .out_q     (out_q),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int     errors = 0;
  int     checks = 0;
  logic   judge = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reporting

  function automatic void progress(string text);
    $display("[%0t] start_disabled: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  function automatic void check_equal(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, got, expected));
    end
  endfunction

  // Check the port in every reg_clk cycle: read data only with reg_ack
  always @(negedge reg_clk) begin
    if (judge && reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
      fail($sformatf("reg_rdata is 0x%08h while reg_ack is 0", reg_rdata));
    end
  end

  // Register port host

  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_WAIT);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", addr));
    end else if (waited > ACK_BOUND) begin
      fail($sformatf("%s of 0x%02h acknowledged after %0d reg_clk cycles", write ? "write" : "read", addr, waited));
    end
    if (write) begin
      check_equal($sformatf("reg_rdata of a write of 0x%08h to 0x%02h", wdata, addr), rdata, 32'h0);
    end
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b1, addr, value, unused);
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] value);
    transfer(1'b0, addr, 32'h0, value);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    read_reg(addr, value);
    check_equal(what, value, expected);
  endtask

  // Let the previous transfer's ack fall through both synchronizers
  task automatic settle_port();
    repeat (6) @(negedge reg_clk);
  endtask

  // Stream pins

  task automatic beat(logic valid, logic start);
    @(negedge clk);
    in_valid = valid;
    in_start = start;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      beat(1'b0, 1'b0);
    end
  endtask

  // One A-line of valid beats, with starts at the marked beats
  task automatic aline(logic [BEATS-1:0] starts);
    for (int j = 0; j < BEATS; j++) begin
      beat(1'b1, j == 0 || starts[j]);
    end
  endtask

  // Write while one beat goes on the pins a given number of clk cycles after
  // reg_req rises
  task automatic timed_write(logic [7:0] addr, logic [31:0] value, int offset, logic valid, logic start);
    settle_port();
    fork
      write_reg(addr, value);
      begin
        @(posedge reg_req);
        repeat (offset + 1) @(negedge clk);
        in_valid = valid;
        in_start = start;
        @(negedge clk);
        in_valid = 1'b0;
        in_start = 1'b0;
      end
    join
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(4.0 * REG_PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    judge = 1'b1;
    idle(4);
  endtask

  // Cases

  task automatic check_id();
    progress("ID");
    expect_reg(ADDR_ID, ID_ECO2, "ID");
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_ECO2, "ID after a write of ones");
  endtask

  task automatic set_alone();
    progress("set alone, a start while disabled with in_valid 0 and with in_valid 1");
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after power-up");
    for (int valid = 0; valid < 2; valid++) begin
      beat(1'(valid), 1'b1);
      idle(4);
      expect_reg(ADDR_ERROR, START_DISABLED, $sformatf("ERROR after a start while disabled, in_valid %0d", valid));
      write_reg(ADDR_ERROR, START_DISABLED);
      expect_reg(ADDR_ERROR, 32'h0, "ERROR after clearing START_DISABLED");
    end
    expect_reg(ADDR_ALINE_COUNT, 32'h0, "ALINE_COUNT after starts while disabled");
  endtask

  task automatic clear_alone();
    progress("clear alone, and writes that leave the bit");
    beat(1'b0, 1'b1);
    idle(4);
    expect_reg(ADDR_ERROR, START_DISABLED, "ERROR with START_DISABLED set");
    write_reg(ADDR_ERROR, 32'h0);
    expect_reg(ADDR_ERROR, START_DISABLED, "ERROR after a write of 0");
    write_reg(ADDR_ERROR, ALL_ERRORS & ~START_DISABLED);
    expect_reg(ADDR_ERROR, START_DISABLED, "ERROR after clearing bits 0 to 3");
    write_reg(ADDR_ERROR, START_DISABLED);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after clearing START_DISABLED");
    beat(1'b1, 1'b1);
    idle(4);
    write_reg(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after a write of ones");
  endtask

  task automatic starts_enabled();
    progress("starts with ENABLE = 1, then misplaced starts");
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    idle(2);
    aline('0);
    idle(2);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after an accepted start");
    beat(1'b0, 1'b1);
    idle(BEATS + 2);
    expect_reg(ADDR_ERROR, HOLE, "ERROR after an accepted start with in_valid 0");
    write_reg(ADDR_ERROR, ALL_ERRORS);
    aline({1'b1, 62'h0, 1'b1, 62'h0, 1'b1, 1'b0});
    aline('0);
    idle(2);
    expect_reg(ADDR_ERROR, START_IN_ALINE, "ERROR after misplaced starts with ENABLE = 1");
    expect_reg(ADDR_ALINE_COUNT, 32'd4, "ALINE_COUNT after four accepted starts");
    write_reg(ADDR_ERROR, ALL_ERRORS);
  endtask

  // ENABLE is cleared early in an A-line. Its later starts are misplaced, and
  // only the start in the cycle after beat 127 is outside it.
  task automatic starts_inside_disabled();
    longint first;
    logic [31:0] count;
    progress("starts inside an A-line after ENABLE is cleared");
    read_reg(ADDR_ALINE_COUNT, count);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    fork
      begin
        first = cycle;
        aline({1'b1, 26'h0, 1'b1, 100'h0});
      end
      begin
        repeat (4) @(negedge clk);
        write_reg(ADDR_CTRL, 32'h0);
        if (cycle > first + 95) begin
          fail("testbench: ENABLE was not cleared before beat 100");
        end
      end
    join
    idle(4);
    expect_reg(ADDR_ERROR, START_IN_ALINE, "ERROR after starts inside an A-line with ENABLE = 0");
    write_reg(ADDR_ERROR, ALL_ERRORS);
    aline_then_start(count + 2);
  endtask

  // An accepted A-line while enabled, then ENABLE cleared, then a start right
  // after its beat 127
  task automatic aline_then_start(logic [31:0] count);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    fork
      aline({1'b1, 127'h0});
      begin
        repeat (4) @(negedge clk);
        write_reg(ADDR_CTRL, 32'h0);
      end
    join
    beat(1'b0, 1'b1);
    idle(4);
    expect_reg(ADDR_ERROR, START_IN_ALINE | START_DISABLED, "ERROR after a start at beat 127 and one in the next cycle");
    expect_reg(ADDR_ALINE_COUNT, count, "ALINE_COUNT after the A-lines disabled in flight");
    write_reg(ADDR_ERROR, ALL_ERRORS);
  endtask

  task automatic core_reset();
    progress("core reset with START_DISABLED set, starts offered during the reset");
    beat(1'b0, 1'b1);
    idle(4);
    expect_reg(ADDR_ERROR, START_DISABLED, "ERROR before the core reset");
    @(negedge clk);
    in_start = 1'b1;
    #1.7;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_start = 1'b0;
    in_valid = 1'b0;
    #1.7;
    rst_n = 1'b1;
    idle(8);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    expect_reg(ADDR_ID, ID_ECO2, "ID after a core reset");
  endtask

  task automatic port_reset();
    progress("register-side reset with START_DISABLED set");
    beat(1'b1, 1'b1);
    idle(4);
    expect_reg(ADDR_ERROR, START_DISABLED, "ERROR before the register-side reset");
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    #(3.0 * REG_PERIOD);
    reg_rst_n = 1'b1;
    expect_reg(ADDR_ERROR, START_DISABLED, "ERROR after a register-side reset");
    expect_reg(ADDR_ID, ID_ECO2, "ID after a register-side reset");
    write_reg(ADDR_ERROR, START_DISABLED);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR cleared after a register-side reset");
  endtask

  // Sweeps of one beat across the core cycle of a write

  // One trial of a CTRL write with a start at an offset: 'A' for accepted,
  // 'F' for flagged as a start while disabled, '-' for neither, 'B' for both
  task automatic enable_trial(logic enable, int offset, output byte outcome);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    logic accepted;
    write_reg(ADDR_CTRL, enable ? 32'h0 : CTRL_ENABLE);
    write_reg(ADDR_ERROR, ALL_ERRORS);
    read_reg(ADDR_ALINE_COUNT, count_before);
    timed_write(ADDR_CTRL, enable ? CTRL_ENABLE : 32'h0, offset, 1'(offset), 1'b1);
    idle(BEATS + 8);
    read_reg(ADDR_ALINE_COUNT, count_after);
    read_reg(ADDR_ERROR, value);
    accepted = count_after == count_before + 1;
    checks++;
    if (count_after != count_before && !accepted) begin
      fail($sformatf("ALINE_COUNT rose from %0d to %0d for one start", count_before, count_after));
    end
    case ({accepted, value[4]})
      2'b10:   outcome = "A";
      2'b01:   outcome = "F";
      2'b11:   outcome = "B";
      default: outcome = "-";
    endcase
    if (outcome == "-") begin
      fail($sformatf("%s write, start at offset %0d: neither accepted nor flagged", enable ? "enabling" : "disabling", offset));
    end else if (outcome == "B") begin
      fail($sformatf("%s write, start at offset %0d: accepted and flagged", enable ? "enabling" : "disabling", offset));
    end
  endtask

  // One trial of a write that clears one ERROR bit while the event that sets
  // it is on the pins at an offset; the outcome is the bit's value after
  task automatic clear_trial(logic [31:0] bit_mask, int offset, output byte outcome);
    logic [31:0] value;
    logic stray;
    stray = bit_mask == STRAY_BEAT;
    write_reg(ADDR_CTRL, stray ? CTRL_ENABLE : 32'h0);
    write_reg(ADDR_ERROR, ALL_ERRORS);
    beat(1'b1, !stray);
    idle(4);
    timed_write(ADDR_ERROR, bit_mask, offset, stray ? 1'b1 : 1'(offset), !stray);
    idle(4);
    read_reg(ADDR_ERROR, value);
    outcome = (value & bit_mask) != 0 ? "1" : "0";
    check_equal($sformatf("ERROR other than bit 0x%02h after a clearing write, offset %0d", bit_mask, offset),
                value & ~bit_mask, 32'h0);
  endtask

  // Index of the first character that differs from the first one, when the
  // string is one run of it followed by one run of another, else -1
  function automatic int boundary(string pattern);
    int first;
    first = -1;
    for (int k = 1; k < pattern.len(); k++) begin
      if (pattern[k] != pattern[k - 1]) begin
        if (first >= 0) begin
          return -1;
        end
        first = k;
      end
    end
    return first;
  endfunction

  task automatic sweeps();
    string enabling;
    string disabling;
    string clearing;
    string stray;
    byte outcome;
    int write_offset;
    int edge_enabling;
    int edge_disabling;
    int edge_clearing;
    int edge_stray;
    int failed;

    progress($sformatf("enabling write, a start at each of %0d offsets from reg_req", OFFSETS));
    enabling = "";
    for (int k = 0; k < OFFSETS; k++) begin
      enable_trial(1'b1, k, outcome);
      enabling = {enabling, string'(outcome)};
    end
    progress($sformatf("enabling write:  %s", enabling));

    progress("disabling write, the same offsets");
    disabling = "";
    for (int k = 0; k < OFFSETS; k++) begin
      enable_trial(1'b0, k, outcome);
      disabling = {disabling, string'(outcome)};
    end
    progress($sformatf("disabling write: %s", disabling));

    progress("write clearing START_DISABLED, a start while disabled at the same offsets");
    clearing = "";
    for (int k = 0; k < OFFSETS; k++) begin
      clear_trial(START_DISABLED, k, outcome);
      clearing = {clearing, string'(outcome)};
    end
    progress($sformatf("START_DISABLED after the clearing write: %s", clearing));

    progress("write clearing STRAY_BEAT, a stray beat at the same offsets");
    stray = "";
    for (int k = 0; k < OFFSETS; k++) begin
      clear_trial(STRAY_BEAT, k, outcome);
      stray = {stray, string'(outcome)};
    end
    progress($sformatf("STRAY_BEAT after the clearing write:     %s", stray));

    // The last offset with the old ENABLE is the start in the core cycle of the write
    edge_enabling = boundary(enabling);
    edge_disabling = boundary(disabling);
    edge_clearing = boundary(clearing);
    edge_stray = boundary(stray);
    failed = errors;
    checks += 4;
    if (edge_enabling < 2 || edge_enabling > OFFSETS - 2 || enabling[0] != "F") begin
      fail($sformatf("enabling write: %s is not flagged starts then accepted ones inside the sweep", enabling));
    end
    if (edge_disabling < 2 || edge_disabling > OFFSETS - 2 || disabling[0] != "A") begin
      fail($sformatf("disabling write: %s is not accepted starts then flagged ones inside the sweep", disabling));
    end
    if (edge_enabling != edge_disabling) begin
      fail($sformatf("the last start with the old ENABLE is at offset %0d for the enabling write and %0d for the disabling one",
                     edge_enabling - 1, edge_disabling - 1));
    end
    write_offset = edge_disabling - 1;
    if (clearing[0] != "0" || edge_clearing != write_offset) begin
      fail($sformatf("clearing write: START_DISABLED %s, expected 0 up to offset %0d and 1 from the write's offset %0d on",
                     clearing, write_offset - 1, write_offset));
    end
    if (stray[0] != "0" || edge_stray != write_offset) begin
      fail($sformatf("clearing write: STRAY_BEAT %s, expected 0 up to offset %0d and 1 from the write's offset %0d on",
                     stray, write_offset - 1, write_offset));
    end
    if (errors == failed) begin
      progress($sformatf("a start at offset %0d is in the core cycle of the write: flagged by the enabling write, kept by the clearing write",
                         write_offset));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    progress($sformatf("clk %0.2f ns, reg_clk %0.2f ns", CLK_PERIOD, REG_PERIOD));
    power_up();
    check_id();
    set_alone();
    clear_alone();
    starts_enabled();
    starts_inside_disabled();
    core_reset();
    port_reset();
    sweeps();
    expect_reg(ADDR_ID, ID_ECO2, "ID at the end");
    if (errors == 0) begin
      $display("ECO2 TEST PASS: %0d checks", checks);
      $finish;
    end
    $display("ECO2 TEST FAIL: %0d errors in %0d checks", errors, checks);
    $fatal(1, "ECO2 test failed");
  end

  // Stop a run that hangs
  initial begin
    #(2.0e6);
    $display("ECO2 TEST FAIL: watchdog after 2 ms");
    $fatal(1, "ECO2 test stopped by its watchdog");
  end

endmodule
