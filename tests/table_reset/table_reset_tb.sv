// Core reset around a table write

`timescale 1ns/1ps

module table_reset_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real REG_PERIOD = 25.0;
  localparam real REG_PHASE = 4.1;
  localparam int ACK_BOUND = 10;
  localparam int RESET_ACK_BOUND = 20;
  localparam int ACK_WAIT = 40;
  localparam int RESET_CYCLES = 4;
  localparam int ACCESS_WAIT = 200;

  localparam logic [7:0] ADDR_ERROR = 8'h10;
  localparam logic [7:0] ADDR_TABLE = 8'h28;
  localparam logic [7:0] ADDR_DATA_LO = 8'h2C;
  localparam logic [7:0] ADDR_DATA_HI = 8'h30;

  // TABLE_ADDR after a TABLE_DATA_HI write performed once the reset is over
  localparam logic [31:0] REPLAY_TABLE_ADDR = 32'h0000_0001;

  // Words of every point: window words 0, 0x85 and 0x86, and word 0x85 of
  // both phase memories. The written word is the last role.
  localparam int WORDS = 5;
  localparam int NEW_ROLE = WORDS;
  localparam int WINDOW_ZERO = 0;
  localparam logic [9:0] WORD_ADDR [WORDS] = '{10'h000, 10'h085, 10'h086, 10'h185, 10'h285};
  localparam string WORD_NAME [WORDS] = '{"window word 0x00", "window word 0x85", "window word 0x86",
                                          "phase memory 0 word 0x85", "phase memory 1 word 0x85"};
  localparam int TARGETS = 2;
  localparam int TARGET_WORD [TARGETS] = '{4, 2};

  // Placements, in ns from the clk edge that ends the access's core cycle.
  // A skewed point clears the register file alone at its first offset.
  localparam int SKEWED = 5;
  localparam real SKEWED_FORCE [SKEWED] = '{-1.0, -3.0, -0.3, -1.0, -3.0};
  localparam real SKEWED_ASSERT [SKEWED] = '{0.5, 0.5, 0.3, 2.0, 3.0};
  localparam int UNIFORM = 6;
  localparam real UNIFORM_ASSERT [UNIFORM] = '{-3.0, -1.0, -0.3, 0.3, 1.0, 3.0};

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
  int     points_run = 0;
  string  failed_points = "";
  string  verdict = "";
  logic   judge = 1'b0;

  // Faults of the point in progress, reported as one line
  logic   in_point = 1'b0;
  string  point_name = "";
  string  point_faults = "";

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

  // Access probes, sampled in the middle of each core cycle. They only place
  // the reset and tell the two cases apart. Every verdict comes from reg_rdata.
  logic    access_seen = 1'b0;
  realtime data_high_times [$];

  always @(negedge clk) begin
    if (dut.u_regs.acc_valid === 1'b1 && !access_seen && dut.u_regs.acc_write === 1'b1
        && dut.u_regs.acc_addr === ADDR_DATA_HI) begin
      data_high_times.push_back($realtime);
    end
    access_seen = dut.u_regs.acc_valid === 1'b1;
  end

  // Reporting

  function automatic void progress(string text);
    $display("[%0t] table_reset: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (in_point) begin
      point_faults = point_faults == "" ? text : {point_faults, "; ", text};
    end else begin
      errors++;
      $display("ERROR at %0t: %s", $realtime, text);
    end
  endfunction

  function automatic string edge_text(real offset);
    return $sformatf("E%s%0.1f ns", offset < 0.0 ? "-" : "+", offset < 0.0 ? -offset : offset);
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

  int last_wait = 0;

  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata, input int bound,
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
    last_wait = waited;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", addr));
    end else if (waited > bound) begin
      fail($sformatf("%s of 0x%02h acknowledged after %0d reg_clk cycles", write ? "write" : "read", addr, waited));
    end
    if (write) begin
      check_equal($sformatf("reg_rdata of a write of 0x%08h to 0x%02h", wdata, addr), rdata, 32'h0);
    end
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b1, addr, value, ACK_BOUND, unused);
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] value);
    transfer(1'b0, addr, 32'h0, ACK_BOUND, value);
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

  // Table words

  // Every role of every point has its own value, with a nonzero low half
  function automatic logic [63:0] word_value(int role, int point);
    return {4'hA, 4'(role), 8'(point), 16'h7E57, 4'hC, 4'(role), 8'(point), 16'hB0DE};
  endfunction

  task automatic write_word(int index, logic [63:0] value);
    write_reg(ADDR_TABLE, {22'h0, WORD_ADDR[index]});
    write_reg(ADDR_DATA_LO, value[31:0]);
    write_reg(ADDR_DATA_HI, value[63:32]);
  endtask

  task automatic read_word(int index, output logic [63:0] value);
    write_reg(ADDR_TABLE, {22'h0, WORD_ADDR[index]});
    read_reg(ADDR_DATA_LO, value[31:0]);
    read_reg(ADDR_DATA_HI, value[63:32]);
  endtask

  function automatic string word_text(logic [63:0] value);
    return $sformatf("0x%08h_%08h", value[63:32], value[31:0]);
  endfunction

  task automatic expect_word(int index, logic [63:0] expected, string when);
    logic [63:0] value;
    read_word(index, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s %s read %s, expected %s", WORD_NAME[index], when, word_text(value), word_text(expected)));
    end
  endtask

  // Resets

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(4.0 * REG_PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    judge = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Wait for the TABLE_DATA_HI access in the middle of its core cycle, then
  // place the resets against the next rising edge of clk. Offsets down to
  // half a clk period before that edge can be reached.
  task automatic place_reset(logic skewed, real force_offset, real assert_offset, output logic found,
                             output logic performed_at_edge, output realtime release_time);
    int waited;
    found = 1'b0;
    performed_at_edge = 1'b0;
    release_time = 0.0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(dut.u_regs.acc_valid === 1'b1 && dut.u_regs.acc_write === 1'b1
                 && dut.u_regs.acc_addr === ADDR_DATA_HI) && waited < ACCESS_WAIT);
    if (waited >= ACCESS_WAIT) begin
      return;
    end
    found = 1'b1;

    fork
      // Clear the register file alone
      if (skewed) begin
        #(CLK_PERIOD / 2.0 + force_offset);
        force dut.u_regs.rst_n = 1'b0;

        // Confirm that the clear stays inside the register file
        #0.05;
        checks++;
        if (dut.u_regs.rst_n !== 1'b0 || dut.core_rst_n !== 1'b1) begin
          fail("testbench: the register file's early clear did not stay inside it");
        end
      end

      // Assert the pin, then hand the register file back to it
      begin
        #(CLK_PERIOD / 2.0 + assert_offset);
        rst_n = 1'b0;
        #1.0;
        if (skewed) begin
          release dut.u_regs.rst_n;
        end
        #(RESET_CYCLES * CLK_PERIOD - 1.0);
        rst_n = 1'b1;
        release_time = $realtime;
      end

      // Sample the access at the edge, before the edge's own updates
      begin
        @(posedge clk);
        performed_at_edge = dut.u_regs.acc_valid === 1'b1 && dut.u_regs.acc_write === 1'b1
                            && dut.u_regs.acc_addr === ADDR_DATA_HI;
      end
    join
  endtask

  // One point

  typedef enum {ACCESS_NOT_SEEN, AT_EDGE, AFTER_RESET, TWICE_OR_NEVER} access_case_t;

  function automatic string case_text(access_case_t access_case);
    case (access_case)
      ACCESS_NOT_SEEN: return "access not seen";
      AT_EDGE:         return "performed at E";
      AFTER_RESET:     return "performed after the reset";
      default:         return "performed twice or never";
    endcase
  endfunction

  task automatic run_point(int point, int target, logic skewed, real force_offset, real assert_offset);
    logic [63:0] old_words [WORDS];
    logic [63:0] expected [WORDS];
    logic [63:0] written;
    logic [63:0] replayed_word;
    logic [63:0] target_value;
    logic [31:0] unused;
    logic found;
    logic performed_at_edge;
    realtime release_time;
    int accesses_before;
    int accesses_after;
    int replays;
    int ack_wait;
    access_case_t access_case;
    string target_outcome;
    string placement;

    target_outcome = "";
    if (skewed) begin
      placement = $sformatf("register file cleared at %s, rst_n at %s", edge_text(force_offset),
                            edge_text(assert_offset));
    end else begin
      placement = $sformatf("rst_n at %s", edge_text(assert_offset));
    end
    point_name = $sformatf("%s, %s", WORD_NAME[TARGET_WORD[target]], placement);
    point_faults = "";
    in_point = 1'b1;
    points_run++;

    // Load the words and read them back once
    for (int index = 0; index < WORDS; index++) begin
      old_words[index] = word_value(index, point);
      write_word(index, old_words[index]);
    end
    for (int index = 0; index < WORDS; index++) begin
      expect_word(index, old_words[index], "as loaded");
    end
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after loading");

    // Write the target with the reset around the TABLE_DATA_HI access
    written = word_value(NEW_ROLE, point);
    write_reg(ADDR_TABLE, {22'h0, WORD_ADDR[TARGET_WORD[target]]});
    write_reg(ADDR_DATA_LO, written[31:0]);
    settle_port();
    accesses_before = data_high_times.size();
    fork
      transfer(1'b1, ADDR_DATA_HI, written[63:32], RESET_ACK_BOUND, unused);
      place_reset(skewed, force_offset, assert_offset, found, performed_at_edge, release_time);
    join
    ack_wait = last_wait;
    settle_port();

    // Tell the cases apart by when the access was performed
    accesses_after = 0;
    replays = 0;
    for (int i = accesses_before; i < data_high_times.size(); i++) begin
      if (i > accesses_before) begin
        accesses_after++;
      end
      if (found && data_high_times[i] > release_time) begin
        replays++;
      end
    end
    checks++;
    if (!found) begin
      access_case = ACCESS_NOT_SEEN;
      fail("testbench: the TABLE_DATA_HI access was not seen, no reset placed");
    end else if (performed_at_edge && replays == 0 && accesses_after == 0) begin
      access_case = AT_EDGE;
    end else if (!performed_at_edge && replays == 1 && accesses_after == 1) begin
      access_case = AFTER_RESET;
    end else begin
      access_case = TWICE_OR_NEVER;
      fail($sformatf("TABLE_DATA_HI access %s at E, then %0d times after rst_n rose and %0d times in all",
                     performed_at_edge ? "performed" : "not performed", replays, accesses_after));
    end

    // Read back and judge
    replayed_word = {written[63:32], 32'h0};
    for (int index = 0; index < WORDS; index++) begin
      expected[index] = old_words[index];
    end
    if (access_case == AFTER_RESET) begin
      expected[WINDOW_ZERO] = replayed_word;
      expect_reg(ADDR_TABLE, REPLAY_TABLE_ADDR, "TABLE_ADDR after the write performed after the reset");
    end else begin
      expect_reg(ADDR_TABLE, 32'h0, "TABLE_ADDR after the reset");
    end
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after the reset");
    for (int index = 0; index < WORDS; index++) begin
      if (index == TARGET_WORD[target] && access_case == AT_EDGE) begin
        read_word(index, target_value);
        checks++;
        if (target_value === written) begin
          target_outcome = ", new word written";
        end else if (target_value === old_words[index]) begin
          target_outcome = ", old word kept";
        end else begin
          fail($sformatf("%s after the reset read %s, expected the old %s or the new %s", WORD_NAME[index],
                         word_text(target_value), word_text(old_words[index]), word_text(written)));
        end
      end else begin
        expect_word(index, expected[index], "after the reset");
      end
    end

    in_point = 1'b0;
    progress($sformatf("%s: %s%s, reg_ack after %0d reg_clk cycles, %s", point_name, case_text(access_case),
                       target_outcome, ack_wait, point_faults == "" ? "ok" : "failed"));
    if (point_faults != "") begin
      errors++;
      failed_points = failed_points == "" ? point_name : {failed_points, "; ", point_name};
      $display("ERROR %s (%s%s): %s", point_name, case_text(access_case), target_outcome, point_faults);
    end
  endtask

  initial begin
    int point;
    $timeformat(-9, 2, " ns", 0);
    progress($sformatf("clk %0.2f ns, reg_clk %0.2f ns, rst_n low for %0d clk cycles", CLK_PERIOD, REG_PERIOD,
                       RESET_CYCLES));
    progress("E is the clk edge that ends the core cycle of the TABLE_DATA_HI access");
    power_up();
    point = 0;
    for (int target = 0; target < TARGETS; target++) begin
      progress($sformatf("%s: register file cleared ahead of the core", WORD_NAME[TARGET_WORD[target]]));
      for (int i = 0; i < SKEWED; i++) begin
        run_point(point, target, 1'b1, SKEWED_FORCE[i], SKEWED_ASSERT[i]);
        point++;
      end
      progress($sformatf("%s: whole core reset at once", WORD_NAME[TARGET_WORD[target]]));
      for (int i = 0; i < UNIFORM; i++) begin
        run_point(point, target, 1'b0, 0.0, UNIFORM_ASSERT[i]);
        point++;
      end
    end
    if (errors == 0) begin
      verdict = $sformatf("TABLE RESET PASS: %0d points, %0d checks", points_run, checks);
      $finish;
    end
    verdict = $sformatf("TABLE RESET FAIL: %0d errors in %0d checks, failing points: %s", errors, checks,
                        failed_points == "" ? "none" : failed_points);
    $fatal(1, "table reset test failed");
  end

  // Stop a run that hangs
  initial begin
    #(2.0e6);
    verdict = "TABLE RESET FAIL: watchdog after 2 ms";
    $fatal(1, "table reset test stopped by its watchdog");
  end

  // Print the verdict here, so that it stays the last line after the
  // simulator's report of $fatal
  final begin
    $display("%s", verdict == "" ? "TABLE RESET FAIL: the run ended without a verdict" : verdict);
  end

endmodule
