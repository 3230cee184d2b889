// Table write after a posted commit

`timescale 1ns/1ps

module table_commit_tb;

  // reg_clk is exactly four clk periods with a fixed phase, so a fixed
  // sequence of transfers from an idle port performs each access a fixed
  // number of core cycles after its first reg_req. The test moves the start
  // of the A-line against that sequence to place the last access.
  localparam real CLK_PERIOD = 6.25;
  localparam real REG_PERIOD = 25.0;
  localparam real REG_PHASE = 4.1;
  localparam int ACK_BOUND = 10;
  localparam int ACK_WAIT = 40;
  localparam int IDLE_POLLS = 60;
  localparam int BEATS = 128;
  localparam int SPAN = 4;

  // Reads of an A-line whose start is on the pins in cycle c: the window
  // memory in c+3 to c+130 and the phase memories in c+293 to c+420, so a
  // waiting word is committed in c+131 or c+421
  localparam int WINDOW_FIRST_READ = 3;
  localparam int WINDOW_COMMIT = 131;
  localparam int PHASE_FIRST_READ = 293;
  localparam int PHASE_COMMIT = 421;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_ERROR = 8'h10;
  localparam logic [7:0] ADDR_ALINE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_TABLE = 8'h28;
  localparam logic [7:0] ADDR_DATA_LO = 8'h2C;
  localparam logic [7:0] ADDR_DATA_HI = 8'h30;

  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] STATUS_IDLE = 32'h02;
  localparam logic [31:0] TABLE_BUSY = 32'h01;
  localparam logic [31:0] TABLE_DROP = 32'h04;
  localparam logic [31:0] ALL_ERRORS = 32'h1F;
  localparam logic [31:0] BAD_READ = 32'hBAD0_BAD0;

  // Word use: two words per point from FIRST_WORD, scratch words in page 1
  localparam int WRITE_POINTS = 2 * SPAN + 1;
  localparam int STATUS_POINTS = 4;
  localparam int POINTS = WRITE_POINTS + STATUS_POINTS;
  localparam int FIRST_WORD = 16;
  localparam int SCRATCH_WORD = 250;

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
  longint cycle = 0;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cycle accounting probes, sampled in the middle of each core cycle. They
  // only place the sweep; every verdict comes from reg_rdata.
  int          accesses = 0;
  longint      access_cycle = -1;
  logic        access_write = 1'b0;
  logic [7:0]  access_addr = '0;
  logic        access_seen = 1'b0;
  int          accepts = 0;
  longint      accept_cycle = -1;

  always @(negedge clk) begin
    if (dut.u_regs.acc_valid === 1'b1 && !access_seen) begin
      accesses++;
      access_cycle = cycle;
      access_write = dut.u_regs.acc_write;
      access_addr = dut.u_regs.acc_addr;
    end
    access_seen = dut.u_regs.acc_valid === 1'b1;
    if (dut.accept === 1'b1) begin
      accepts++;
      accept_cycle = cycle;
    end
  end

  // Reporting

  function automatic void progress(string text);
    $display("[%0t] table_commit: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (in_point) begin
      point_faults = point_faults == "" ? text : {point_faults, "; ", text};
    end else begin
      errors++;
      $display("ERROR at %0t: %s", $realtime, text);
    end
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

  longint request_cycle = -1;
  longint performed_cycle = -1;

  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    int accesses_before;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    request_cycle = cycle;
    accesses_before = accesses;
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
    if (accesses != accesses_before + 1 || access_write !== write || access_addr !== addr) begin
      fail($sformatf("probe: %0d accesses seen for a %s of 0x%02h, the last one 0x%02h", accesses - accesses_before,
                     write ? "write" : "read", addr, access_addr));
      performed_cycle = -1;
    end else begin
      performed_cycle = access_cycle;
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

  // Table words

  function automatic logic [31:0] table_addr(int table_sel, int word);
    return {22'h0, 2'(table_sel), 8'(word)};
  endfunction

  // Word contents: kind 0 and 1 are the old first and second words, 2 and 3
  // the posted ones
  function automatic logic [63:0] word_value(int kind, int table_sel, int point);
    return {4'hA, 4'(kind), 4'(table_sel), 4'(point), 16'h7E57,
            16'hC0DE, 4'(kind), 4'(table_sel), 8'(point)};
  endfunction

  task automatic write_word(logic [63:0] value);
    write_reg(ADDR_DATA_LO, value[31:0]);
    write_reg(ADDR_DATA_HI, value[63:32]);
  endtask

  task automatic expect_word(logic [63:0] expected, string what);
    expect_reg(ADDR_DATA_LO, expected[31:0], {what, ", TABLE_DATA_LO"});
    expect_reg(ADDR_DATA_HI, expected[63:32], {what, ", TABLE_DATA_HI"});
  endtask

  function automatic string table_name(int table_sel);
    case (table_sel)
      0:       return "window";
      1:       return "phase memory 0";
      default: return "phase memory 1";
    endcase
  endfunction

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

  // Reset the core alone with the port idle; the memories keep their words
  task automatic core_reset();
    settle_port();
    @(negedge clk);
    #1.7;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    #1.7;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // Fixed sequence of a point

  typedef longint offsets_t [4];

  // Post the first word, read STATUS while it waits, hold the second word's
  // low half, then post the second word or read STATUS. Each access's core
  // cycle is returned, with the cycle of the first reg_req.
  task automatic post_sequence(logic last_write, logic [63:0] first, logic [63:0] second,
                               output longint start_request, output offsets_t performed,
                               output logic [31:0] status_waiting, output logic [31:0] status_last);
    write_reg(ADDR_DATA_HI, first[63:32]);
    start_request = request_cycle;
    performed[0] = performed_cycle;
    read_reg(ADDR_STATUS, status_waiting);
    performed[1] = performed_cycle;
    write_reg(ADDR_DATA_LO, second[31:0]);
    performed[2] = performed_cycle;
    status_last = 32'h0;
    if (last_write) begin
      write_reg(ADDR_DATA_HI, second[63:32]);
    end else begin
      read_reg(ADDR_STATUS, status_last);
    end
    performed[3] = performed_cycle;
  endtask

  // Run the sequence on scratch words with the stream idle, to learn how
  // many core cycles after its first reg_req each access is performed
  task automatic calibrate(logic last_write, output offsets_t offsets);
    longint start_request;
    offsets_t performed;
    logic [31:0] status_waiting;
    logic [31:0] status_last;
    core_reset();
    write_reg(ADDR_TABLE, table_addr(0, SCRATCH_WORD));
    write_reg(ADDR_DATA_LO, 32'h0);
    settle_port();
    post_sequence(last_write, 64'h0, 64'h0, start_request, performed, status_waiting, status_last);
    for (int i = 0; i < 4; i++) begin
      offsets[i] = performed[i] - start_request;
    end
    progress($sformatf("sequence ending in a %s: accesses %0d, %0d, %0d and %0d cycles after the first reg_req",
                       last_write ? "TABLE_DATA_HI write" : "STATUS read",
                       offsets[0], offsets[1], offsets[2], offsets[3]));
    if (performed[0] < 0 || performed[1] < 0 || performed[2] < 0 || performed[3] < 0) begin
      fail("calibration: an access of the sequence was not seen by the probe");
    end
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after the calibration sequence");
  endtask

  // Load the old words of every point and read them back
  task automatic preload(int table_sel);
    progress($sformatf("%s: loading words %0d to %0d with the stream idle", table_name(table_sel),
                       FIRST_WORD, FIRST_WORD + 2 * POINTS - 1));
    write_reg(ADDR_TABLE, table_addr(table_sel, FIRST_WORD));
    for (int point = 0; point < POINTS; point++) begin
      write_word(word_value(0, table_sel, point));
      write_word(word_value(1, table_sel, point));
    end
    write_reg(ADDR_TABLE, table_addr(table_sel, FIRST_WORD));
    for (int point = 0; point < POINTS; point++) begin
      expect_word(word_value(0, table_sel, point), $sformatf("%s word %0d as loaded", table_name(table_sel), FIRST_WORD + 2 * point));
      expect_word(word_value(1, table_sel, point), $sformatf("%s word %0d as loaded", table_name(table_sel), FIRST_WORD + 2 * point + 1));
    end
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after loading");
  endtask

  offsets_t write_offsets;
  offsets_t status_offsets;

  // One point: the last access of the sequence in core cycle c+k, where the
  // start is on the pins in cycle c
  task automatic point(int table_sel, int point, logic last_write, int k);
    int first_read;
    int commit;
    int word;
    logic full;
    logic [63:0] first;
    logic [63:0] second;
    longint reference;
    longint planned_request;
    longint start_cycle;
    longint start_request;
    offsets_t offsets;
    offsets_t performed;
    logic [31:0] status_waiting;
    logic [31:0] status_last;
    logic [31:0] value;
    int count;
    int ahead;
    int accepts_before;

    first_read = table_sel == 0 ? WINDOW_FIRST_READ : PHASE_FIRST_READ;
    commit = table_sel == 0 ? WINDOW_COMMIT : PHASE_COMMIT;
    word = FIRST_WORD + 2 * point;
    first = word_value(2, table_sel, point);
    second = word_value(3, table_sel, point);
    offsets = last_write ? write_offsets : status_offsets;
    // The buffer is full while the word waits and in the cycle of its commit,
    // for a write and for a read of STATUS
    full = k <= commit;

    point_name = $sformatf("%s, %s in c+%0d", table_name(table_sel),
                           last_write ? "TABLE_DATA_HI write" : "STATUS read", k);
    point_faults = "";
    in_point = 1'b1;
    points_run++;

    // Start from a reset core with the first word's low half held
    core_reset();
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after the core reset");
    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS after the core reset");
    write_reg(ADDR_TABLE, table_addr(table_sel, word));
    write_reg(ADDR_DATA_LO, first[31:0]);
    write_reg(ADDR_CTRL, CTRL_ENABLE);
    settle_port();

    // Plan the first reg_req on a later reg_clk edge, far enough ahead that
    // the start can still go on the pins
    @(negedge reg_clk);
    reference = cycle;
    ahead = 2;
    while (4 * ahead + offsets[3] - k < 2) begin
      ahead++;
    end
    planned_request = reference + 4 * ahead;
    start_cycle = planned_request + offsets[3] - k;
    accepts_before = accepts;

    fork
      begin
        do begin
          @(negedge clk);
        end while (cycle < start_cycle);
        in_valid = 1'b1;
        in_start = 1'b1;
        @(negedge clk);
        in_start = 1'b0;
        repeat (BEATS - 2) @(negedge clk);
        @(negedge clk);
        in_valid = 1'b0;
      end
      begin
        repeat (ahead - 1) @(negedge reg_clk);
        post_sequence(last_write, first, second, start_request, performed, status_waiting, status_last);
      end
    join

    // Confirm the placement by the probes
    checks++;
    if (start_request != planned_request) begin
      fail($sformatf("testbench: first reg_req in cycle %0d, planned %0d", start_request, planned_request));
    end
    if (accepts != accepts_before + 1 || accept_cycle != start_cycle + 1) begin
      fail($sformatf("testbench: start on the pins in cycle %0d, %0d accepts seen, the last in cycle %0d, expected one in cycle %0d",
                     start_cycle, accepts - accepts_before, accept_cycle, start_cycle + 1));
    end
    if (performed[3] - start_cycle != k) begin
      fail($sformatf("testbench: k = %0d not hit, the last access was performed in c+%0d", k, performed[3] - start_cycle));
    end
    if (performed[0] - start_cycle < first_read || performed[1] - start_cycle > commit - 2) begin
      fail($sformatf("testbench: first word posted in c+%0d and STATUS read in c+%0d, outside the reads c+%0d to c+%0d",
                     performed[0] - start_cycle, performed[1] - start_cycle, first_read, commit - 1));
    end

    // Judge by the read data
    check_equal("STATUS.TABLE_BUSY while the first word waits", status_waiting & TABLE_BUSY, TABLE_BUSY);
    if (!last_write) begin
      check_equal(full ? "STATUS.TABLE_BUSY up to the commit" : "STATUS.TABLE_BUSY after the commit",
                  status_last & TABLE_BUSY, full ? TABLE_BUSY : 32'h0);
    end
    write_reg(ADDR_CTRL, 32'h0);
    count = 0;
    do begin
      read_reg(ADDR_STATUS, value);
      count++;
    end while (value !== STATUS_IDLE && count < IDLE_POLLS);
    check_equal("STATUS after the A-line", value, STATUS_IDLE);
    expect_reg(ADDR_ERROR, last_write && full ? TABLE_DROP : 32'h0, "ERROR");
    expect_reg(ADDR_ALINE_COUNT, 32'd1, "ALINE_COUNT");
    expect_reg(ADDR_TABLE, table_addr(table_sel, word + (last_write ? 2 : 1)), "TABLE_ADDR");
    write_reg(ADDR_TABLE, table_addr(table_sel, word));
    expect_word(first, $sformatf("word %0d", word));
    expect_word(last_write && !full ? second : word_value(1, table_sel, point), $sformatf("word %0d", word + 1));

    in_point = 1'b0;
    if (point_faults == "") begin
      progress($sformatf("%s: %s, ok", point_name,
                         last_write ? (full ? "dropped, TABLE_DROP set" : "taken, word in memory")
                                    : $sformatf("TABLE_BUSY %0d", status_last[0])));
    end else begin
      errors++;
      failed_points = failed_points == "" ? point_name : {failed_points, "; ", point_name};
      $display("ERROR %s (expected %s): %s", point_name,
               last_write ? (full ? "dropped" : "taken") : (full ? "TABLE_BUSY 1" : "TABLE_BUSY 0"),
               point_faults);
    end
  endtask

  task automatic sweep(int table_sel);
    int commit;
    commit = table_sel == 0 ? WINDOW_COMMIT : PHASE_COMMIT;
    progress($sformatf("%s: commit in c+%0d, TABLE_DATA_HI writes in c+%0d to c+%0d", table_name(table_sel),
                       commit, commit + 1 - SPAN, commit + 1 + SPAN));
    for (int i = 0; i < WRITE_POINTS; i++) begin
      point(table_sel, i, 1'b1, commit + 1 - SPAN + i);
    end
    progress($sformatf("%s: STATUS reads in c+%0d to c+%0d", table_name(table_sel), commit - 1, commit + 2));
    for (int i = 0; i < STATUS_POINTS; i++) begin
      point(table_sel, WRITE_POINTS + i, 1'b0, commit - 1 + i);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    progress($sformatf("clk %0.2f ns, reg_clk %0.2f ns", CLK_PERIOD, REG_PERIOD));
    power_up();
    calibrate(1'b1, write_offsets);
    calibrate(1'b0, status_offsets);
    for (int table_sel = 0; table_sel < 3; table_sel++) begin
      preload(table_sel);
    end
    for (int table_sel = 0; table_sel < 3; table_sel++) begin
      sweep(table_sel);
    end
    if (errors == 0) begin
      verdict = $sformatf("TABLE COMMIT PASS: %0d points, %0d checks", points_run, checks);
      $finish;
    end
    verdict = $sformatf("TABLE COMMIT FAIL: %0d errors in %0d checks, failing points: %s", errors, checks,
                        failed_points == "" ? "none" : failed_points);
    $fatal(1, "table commit test failed");
  end

  // Stop a run that hangs
  initial begin
    #(3.0e6);
    verdict = "TABLE COMMIT FAIL: watchdog after 3 ms";
    $fatal(1, "table commit test stopped by its watchdog");
  end

  // Print the verdict here, so that it stays the last line after the
  // simulator's report of $fatal
  final begin
    $display("%s", verdict == "" ? "TABLE COMMIT FAIL: the run ended without a verdict" : verdict);
  end

endmodule
