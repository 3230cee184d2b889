// Coypu-DEMOD top-level testbench

module coypu_demod_tb;

  import coypu_tb_pkg::*;

`include "tests/cases/cases.svh"
`include "tests/cases/limits.svh"
`include "tests/cases/rolloff.svh"

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic judge = 1'b0;

  // Revision, read from ID after the first power-up
  logic revision_known = 1'b0;
  logic rolloff_present = 1'b0;
  logic [31:0] id_value = ID_BASE;

  // Settings sets of the specification
  localparam int SPEC_WIN_PAGE[4]   = '{0, 1, 0, 1};
  localparam int SPEC_PHASE_PAGE[4] = '{0, 1, 0, 0};
  localparam int SPEC_FOLD[4]       = '{0, 100, 100, 3};

  real clk_period = 6.25;
  real reg_period = 25.0;
  string test_name = "workload";
  int seed = 1;
  int part = 1;

  logic        in_valid;
  logic        in_start;
  logic [47:0] in_i;
  logic [47:0] in_q;
  logic        out_valid;
  logic        out_start;
  logic [63:0] out_i;
  logic [63:0] out_q;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  // Case tables
  logic [63:0] win_table [256];
  logic [63:0] phase0_table [256];
  logic [63:0] phase1_table [256];
  logic [31:0] cal_final [2];
  logic [63:0] limit_win_table [256];
  logic [63:0] limit_phase0_table [256];
  logic [63:0] limit_phase1_table [256];
  logic [31:0] limit_final [NUM_LIMIT_CASES * 2];
  logic [31:0] rolloff_curves [NUM_CURVES * 16];

  // Register values expected in the core
  logic [31:0] model_regs [logic [7:0]];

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

  register_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .judge     (judge),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  stream_source u_stream (
    .clk      (clk),
    .in_valid (in_valid),
    .in_start (in_start),
    .in_i     (in_i),
    .in_q     (in_q)
  );

  output_checker u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .judge     (judge),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Core clock; a run's own period comes first among the plusargs
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Register clock, asynchronous to the core clock
  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    #4.1;
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period / 2.0);
    end
  end

  // Common steps

  function automatic void progress(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (u_check.cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Wait until every accepted A-line has left the output
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (u_check.in_flight() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (u_check.in_flight() > 0) begin
      fail("A-lines still in flight 2000 cycles after the stream stopped");
    end
    wait_cycles(4);
  endtask

  // Power-up: both resets together, clocks running
  task automatic power_up(int reg_cycles);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reg_period * 2.4);
    judge = 1'b1;
    #(reg_period * (reg_cycles - 2.4));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    model_regs.delete();
    progress($sformatf("resets released after %0d reg_clk cycles", reg_cycles));
    if (!revision_known) begin
      find_revision();
    end
  endtask

  // Bit 0 of ID tells the final drop from the base
  task automatic find_revision();
    logic [31:0] value;
    u_host.read(ADDR_ID, value);
    if (value[31:1] !== ID_BASE[31:1]) begin
      fail($sformatf("ID read 0x%08h, which is neither revision", value));
    end
    rolloff_present = value[0] === 1'b1;
    id_value = ID_BASE | {31'h0, rolloff_present};
    revision_known = 1'b1;
    progress(rolloff_present ? "final drop, with the roll-off" : "base revision");
  endtask

  function automatic logic [31:0] ctrl_of_set(int set, logic enable);
    logic [31:0] value;
    value = enable ? CTRL_ENABLE : 32'h0;
    if (SET_WIN_PAGE[set] != 0) begin
      value |= CTRL_WIN_PAGE;
    end
    if (SET_PHASE_PAGE[set] != 0) begin
      value |= CTRL_PHASE_PAGE;
    end
    return value;
  endfunction

  function automatic logic [63:0] table_word(int table_index, int word);
    case (table_index)
      TABLE_WINDOW: return win_table[word];
      TABLE_PHASE0: return phase0_table[word];
      default:      return phase1_table[word];
    endcase
  endfunction

  task automatic write_reg(logic [7:0] addr, logic [31:0] value);
    u_host.write(addr, value);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] value, string what);
    u_host.expect_read(addr, value, what);
  endtask

  // Load words of one table through the posted write buffer
  task automatic load_table(int table_index, int first, int count);
    write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(table_index), 8'(first)});
    for (int w = first; w < first + count; w++) begin
      logic [63:0] word;
      word = table_word(table_index, w);
      write_reg(ADDR_TABLE_DATA_LO, word[31:0]);
      write_reg(ADDR_TABLE_DATA_HI, word[63:32]);
    end
  endtask

  // Load the window and phase pages that a settings set needs
  task automatic load_pages(int win_page, int phase_page);
    progress($sformatf("loading window page %0d and phase page %0d", win_page, phase_page));
    load_table(TABLE_WINDOW, 128 * win_page, 128);
    load_table(TABLE_PHASE0, 128 * phase_page, 128);
    load_table(TABLE_PHASE1, 128 * phase_page, 128);
  endtask

  // Read one table word back; the stream must be disabled and idle
  task automatic read_table_word(int table_index, int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(table_index), 8'(word)});
    u_host.read(ADDR_TABLE_DATA_LO, low);
    u_host.read(ADDR_TABLE_DATA_HI, high);
    value = {high, low};
  endtask

  // Write settings and ENABLE while no start is due
  task automatic configure(int set, logic enable, logic calibrate = 1'b0, logic with_rolloff = 1'b0);
    u_check.begin_settings(set, with_rolloff);
    if (enable != u_check.enabled) begin
      u_check.begin_enable();
    end
    write_reg(ADDR_FOLD, SET_FOLD[set]);
    write_reg(ADDR_CTRL, ctrl_of_set(set, enable) | (calibrate ? CTRL_CAL_ENABLE : 32'h0)
                         | (with_rolloff ? CTRL_ROLLOFF_ENABLE : 32'h0));
    u_check.end_settings();
    u_check.end_enable(enable);
  endtask

  task automatic set_enable(logic enable, int set);
    u_check.begin_enable();
    write_reg(ADDR_CTRL, ctrl_of_set(set, enable));
    u_check.end_enable(enable);
  endtask

  // Announce and drive one A-line; result is the A-line whose block is expected
  task automatic send(int a, int result = -10, logic [127:0] holes = '0, logic [127:0] starts = '0);
    u_check.announce(result == -10 ? a : result);
    u_stream.aline(a, holes, starts);
  endtask

  // Compare the error and counter registers with the framing model
  task automatic check_counters(string where);
    logic [31:0] value;
    u_host.read(ADDR_ERROR, value);
    check_equal($sformatf("ERROR (%s)", where), value, {28'h0, u_check.model_errors});
    u_host.read(ADDR_COUNTS, value);
    check_equal($sformatf("COUNTS (%s)", where), value, {16'(u_check.model_starts), 16'(u_check.model_holes)});
    u_host.read(ADDR_ALINE_COUNT, value);
    check_equal($sformatf("ALINE_COUNT (%s)", where), value, 32'(u_check.model_alines));
  endtask

  // Wait for STATUS.IDLE with the stream disabled
  task automatic wait_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_host.read(ADDR_STATUS, value);
      polls++;
    end while (!value[1] && polls < 40);
    if (!value[1]) begin
      fail("STATUS.IDLE did not rise");
    end
  endtask

  // Final checks and verdict of every run
  task automatic finish_run();
    logic [31:0] value;
    wait_quiet();
    if (u_check.announced.size() != 0) begin
      fail($sformatf("%0d announced starts were never accepted", u_check.announced.size()));
    end
    u_host.read(ADDR_STATUS, value);
    if (!value[1] || value[0]) begin
      fail($sformatf("STATUS 0x%08h at the end: expected IDLE and no TABLE_BUSY", value));
    end
    if (u_check.latency_max < 0) begin
      fail("no A-line was measured");
    end else begin
      $display("FIGURE latency_cycles %0d", u_check.latency_max);
      if (u_check.latency_min != SPEC_LATENCY || u_check.latency_max != SPEC_LATENCY) begin
        fail($sformatf("latency ranged from %0d to %0d cycles, expected %0d", u_check.latency_min, u_check.latency_max, SPEC_LATENCY));
      end
    end
    progress($sformatf("%0d output A-lines checked, %0d register accesses, slowest acknowledged after %0d reg_clk cycles",
                       u_check.checked, u_host.accesses, u_host.worst_wait));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // workload: back-to-back A-lines under set 0

  task automatic run_workload();
    localparam int COUNT = 32;
    logic [31:0] value;
    longint first;
    longint last;
    int first_index;
    power_up(4);
    load_pages(0, 0);
    configure(0, 1'b1);
    u_stream.idle(4);
    progress($sformatf("streaming %0d back-to-back A-lines", COUNT));
    $display("FIGURE workload_from_ns %0d", $time);
    first_index = u_check.out_starts.size();
    fork
      begin
        for (int k = 0; k < COUNT; k++) begin
          send(k % 8);
        end
        u_stream.idle(1);
      end
      begin
        // Read STATUS while page 0 is in use
        wait_cycles(600);
        u_host.read(ADDR_STATUS, value);
        check_equal("STATUS during the workload", value,
                    STATUS_WIN_PAGE0 | STATUS_PHASE_PAGE0);
      end
    join
    wait_quiet();
    $display("FIGURE workload_to_ns %0d", $time);
    if (u_check.out_starts.size() - first_index != COUNT) begin
      fail($sformatf("%0d output A-lines, expected %0d", u_check.out_starts.size() - first_index, COUNT));
    end else begin
      first = u_check.out_starts[first_index];
      last = u_check.out_starts[first_index + COUNT - 1];
      for (int k = first_index + 1; k < first_index + COUNT; k++) begin
        if (u_check.out_starts[k] - u_check.out_starts[k - 1] != longint'(BEATS)) begin
          fail($sformatf("output starts %0d cycles apart, expected %0d", u_check.out_starts[k] - u_check.out_starts[k - 1], BEATS));
        end
      end
      $display("FIGURE cycles_per_aline %0d", (last - first) / (longint'(COUNT) - 1));
    end
    check_counters("after the workload");
  endtask

  // calibration: the cycle-exact stream with the loop running

  task automatic run_calibration();
    int beats_left;
    int starts;
    logic [31:0] value;
    power_up(4);
    load_pages(0, 0);

    // Announce every start that the framing rules accept
    beats_left = 0;
    starts = 0;
    for (int t = 0; t < NUM_CAL_CYCLES; t++) begin
      if (beats_left > 0) begin
        beats_left--;
      end else if (u_stream.cal_stream[t][97]) begin
        u_check.announce(ALINE_CAL);
        starts++;
        beats_left = 127;
      end
    end
    if (starts * 128 != NUM_CAL_BEATS || starts != CAL_NUM_ALINES) begin
      fail($sformatf("testbench: the stream holds %0d starts but %0d expected beats", starts, NUM_CAL_BEATS));
    end

    configure(0, 1'b1, 1'b1);
    progress($sformatf("driving %0d cycles of the calibration stream, %0d A-lines", NUM_CAL_CYCLES, starts));
    u_stream.calibration();
    u_stream.idle(1);
    wait_quiet();
    if (u_check.checked != starts) begin
      fail($sformatf("%0d output A-lines, expected %0d", u_check.checked, starts));
    end
    if (u_check.model_holes != CAL_HOLE_COUNT) begin
      fail($sformatf("testbench: %0d holes seen in the stream, the case files give %0d", u_check.model_holes, CAL_HOLE_COUNT));
    end
    u_host.read(ADDR_CAL_G, value);
    check_equal("CAL_G after the stream", value, cal_final[0]);
    u_host.read(ADDR_CAL_P, value);
    check_equal("CAL_P after the stream", value, cal_final[1]);
    progress($sformatf("final CAL_G 0x%08h CAL_P 0x%08h", cal_final[0], value));
    check_counters("after the calibration stream");
  endtask

  // gaps: every gap between A-lines leaves both neighbours intact

  // Part 1 takes gaps 0 to 80 under set 0, part 2 gaps 81 to 160 under set 3,
  // and part 0 both in turn
  task automatic run_gaps();
    power_up(4);
    for (int half = 1; half <= 2; half++) begin
      int gaps[$];
      int set;
      int first;
      int last;
      if (part != 0 && part != half) begin
        continue;
      end
      set = half == 1 ? 0 : 3;
      first = half == 1 ? 0 : 81;
      last = half == 1 ? 80 : 160;
      gaps = '{0, 1, 20, 64, 127, 128, 129};
      for (int g = first; g <= last; g++) begin
        gaps.push_back(g);
      end
      load_pages(SET_WIN_PAGE[set], SET_PHASE_PAGE[set]);
      configure(set, 1'b1);
      progress($sformatf("set %0d, %0d gaps from the review list and %0d to %0d", set, gaps.size(), first, last));
      send(0);
      foreach (gaps[n]) begin
        u_stream.idle(gaps[n]);
        send((n + 1) % 8);
      end
      u_stream.idle(1);
      wait_quiet();
    end
    check_counters("after the gaps");
  endtask

  // holes: holes and misplaced starts keep 128 output beats

  task automatic run_holes();
    logic [127:0] holes;
    logic [127:0] starts;
    logic [31:0] value;
    power_up(4);
    load_pages(0, 0);
    configure(0, 1'b1);
    holes = '0;
    holes[0] = 1'b1;
    holes[5] = 1'b1;
    holes[37] = 1'b1;
    holes[127] = 1'b1;

    progress("A-line 6 with holes at beats 0, 5, 37 and 127");
    send(6, 7, holes);
    u_stream.idle(10);

    progress("misplaced starts at beats 37 (hole) and 64, then beats 1 and 127");
    starts = '0;
    starts[37] = 1'b1;
    starts[64] = 1'b1;
    send(6, 7, holes, starts);
    starts = '0;
    starts[1] = 1'b1;
    starts[127] = 1'b1;
    send(2, 2, '0, starts);
    send(3);
    u_stream.idle(20);

    // Every stage counter must ignore a misplaced start, whatever the spacing
    progress("misplaced starts in back-to-back A-lines and short gaps");
    for (int k = 0; k < 12; k++) begin
      starts = '0;
      for (int b = 1 + k; b < 128; b += 9 + k) begin
        starts[b] = 1'b1;
      end
      starts[127] = k[0];
      send(k % 6, k % 6, '0, starts);
      if (k >= 6) begin
        u_stream.idle(k - 6);
      end
    end
    u_stream.idle(20);

    progress("stray beats outside an A-line");
    u_stream.beat(1'b1, 1'b0, u_stream.alines[5]);
    u_stream.beat(1'b1, 1'b0, u_stream.alines[6]);
    u_stream.idle(5);
    wait_quiet();
    check_counters("after holes and starts");

    // Clear the sticky bits one at a time
    value = {28'h0, u_check.model_errors};
    write_reg(ADDR_ERROR, {28'h0, ERROR_HOLE});
    value &= ~{28'h0, ERROR_HOLE};
    expect_reg(ADDR_ERROR, value, "ERROR after clearing HOLE");
    write_reg(ADDR_ERROR, 32'h0);
    expect_reg(ADDR_ERROR, value, "ERROR after writing 0");
    write_reg(ADDR_ERROR, 32'hFFFF_FFF0);
    expect_reg(ADDR_ERROR, value, "ERROR after writing upper bits");
    write_reg(ADDR_ERROR, {28'h0, ERROR_START_IN_ALINE});
    value &= ~{28'h0, ERROR_START_IN_ALINE};
    expect_reg(ADDR_ERROR, value, "ERROR after clearing START_IN_ALINE");
    write_reg(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after clearing all");
    u_check.model_errors = 4'h0;
    write_reg(ADDR_COUNTS, 32'h0000_0001);
    u_check.clear_counts();
    expect_reg(ADDR_COUNTS, 32'h0, "COUNTS after a write");

    // Saturate both counters: every beat a hole and a start, so every output is 0
    progress("520 A-lines of holes with a start on every beat");
    holes = '1;
    starts = '1;
    for (int k = 0; k < 520; k++) begin
      send(0, ALINE_ZERO, holes, starts);
    end
    u_stream.idle(2);
    wait_quiet();
    check_counters("after saturation");
  endtask

  // settings: page and fold changes in every phase of an A-line

  task automatic run_settings();
    localparam int WRITES = 48;
    longint stream_start;
    int phase_hits[16];
    power_up(4);
    load_pages(0, 0);
    load_pages(1, 1);
    configure(0, 1'b1);
    u_stream.idle(2);
    stream_start = u_check.cycle + 1;
    phase_hits = '{default: 0};
    progress($sformatf("%0d settings writes across %0d back-to-back A-lines", WRITES, 2 * WRITES + 2));
    fork
      begin
        for (int k = 0; k < 2 * WRITES + 2; k++) begin
          send(k % 8);
        end
        u_stream.idle(1);
      end
      begin
        for (int w = 0; w < WRITES; w++) begin
          longint raised;
          int next;
          wait_until_cycle(stream_start + 128 * (2 * w + 1) + (w * 53) % 128);
          raised = u_check.cycle;
          phase_hits[int'((raised - stream_start) % 128) / 8]++;
          // Walk 0 -> 2 -> 1 -> 2 -> 0 so that each write changes one register
          case (w % 4)
            0: next = 2;
            1: next = 1;
            2: next = 2;
            default: next = 0;
          endcase
          u_check.begin_settings(next);
          if (w % 4 == 0 || w % 4 == 3) begin
            u_host.write(ADDR_FOLD, SET_FOLD[next]);
          end else begin
            u_host.write(ADDR_CTRL, ctrl_of_set(next, 1'b1));
          end
          u_check.end_settings();
        end
      end
    join
    wait_quiet();
    foreach (phase_hits[b]) begin
      if (phase_hits[b] == 0) begin
        fail($sformatf("testbench: no settings write in beats %0d to %0d", 8 * b, 8 * b + 7));
      end
    end
    progress($sformatf("%0d A-lines took the new settings of a write in flight", u_check.matched_new));
    check_counters("after the settings changes");
  endtask

  // fold: one phase table under fold offsets 0, 100 and 3

  task automatic run_fold();
    int sets[3] = '{0, 2, 3};
    power_up(4);
    load_table(TABLE_WINDOW, 0, 256);
    load_table(TABLE_PHASE0, 0, 128);
    load_table(TABLE_PHASE1, 0, 128);
    foreach (sets[n]) begin
      configure(sets[n], 1'b1);
      progress($sformatf("set %0d: fold offset %0d, window page %0d", sets[n], SET_FOLD[sets[n]], SET_WIN_PAGE[sets[n]]));
      for (int a = 0; a < NUM_ALINES; a++) begin
        send(a);
      end
      u_stream.idle(3);
    end
    wait_quiet();
    check_counters("after the fold offsets");
  endtask

  // tables: posted writes under traffic, drops, refused reads

  task automatic write_table_posted(int table_index, int word, logic [63:0] value);
    write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(table_index), 8'(word)});
    write_reg(ADDR_TABLE_DATA_LO, value[31:0]);
    write_reg(ADDR_TABLE_DATA_HI, value[63:32]);
  endtask

  task automatic run_tables();
    localparam int WORDS = 24;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] marker [3];
    logic stream_done;
    power_up(4);
    load_pages(0, 0);

    // Mark the words that the drop and the lost write aim at
    marker[0] = 64'h1111_2222_3333_4444;
    marker[1] = 64'h5555_6666_7777_0888;
    marker[2] = 64'h0999_0AAA_0BBB_0CCC;
    write_table_posted(TABLE_WINDOW, 200, marker[0]);
    write_table_posted(TABLE_WINDOW, 201, marker[1]);
    write_table_posted(TABLE_PHASE1, 202, marker[2]);
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after idle loading");

    // Gapped traffic on page 0 while page 1 is written
    configure(0, 1'b1);
    progress($sformatf("writing %0d words of page 1 in each table under gapped traffic", WORDS));
    stream_done = 1'b0;
    fork
      begin
        int k;
        k = 0;
        while (!stream_done || k < 4) begin
          send(k % 8);
          u_stream.idle(12);
          k++;
        end
      end
      begin
        for (int t = 0; t < 3; t++) begin
          write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'd128});
          for (int w = 128; w < 128 + WORDS; w++) begin
            word = table_word(t, w);
            write_reg(ADDR_TABLE_DATA_LO, word[31:0]);
            do begin
              u_host.read(ADDR_STATUS, value);
              if ((value & (STATUS_WIN_PAGE1 | STATUS_PHASE_PAGE1)) != 0) begin
                fail($sformatf("STATUS 0x%08h shows page 1 in use under page-0 traffic", value));
              end
            end while (value[0]);
            write_reg(ADDR_TABLE_DATA_HI, word[63:32]);
            expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL under traffic");
          end
        end
        stream_done = 1'b1;
      end
    join
    wait_quiet();
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after polled writes under traffic");

    // Back-to-back traffic: one posted word waits, the next is dropped
    progress("posted writes under back-to-back traffic");
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          send(k % 8);
        end
        u_stream.idle(1);
      end
      begin
        wait_cycles(40);
        write_table_posted(TABLE_WINDOW, 200, win_table[200]);
        expect_reg(ADDR_STATUS, STATUS_TABLE_BUSY | STATUS_WIN_PAGE0 | STATUS_PHASE_PAGE0, "STATUS with a write pending");
        write_reg(ADDR_CTRL, CTRL_ENABLE);
        expect_reg(ADDR_CTRL, CTRL_ENABLE, "CTRL with a write pending");
        write_reg(ADDR_TABLE_DATA_LO, 32'hDEAD_0001);
        write_reg(ADDR_TABLE_DATA_HI, 32'hDEAD_0002);
        u_check.model_errors |= ERROR_TABLE_DROP;
        expect_reg(ADDR_ERROR, {28'h0, ERROR_TABLE_DROP}, "ERROR after a write into a full buffer");
        expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_WINDOW), 8'd202}, "TABLE_ADDR after a posted and a dropped write");

        // A table read while enabled is refused
        expect_reg(ADDR_TABLE_DATA_LO, BUSY_CODE, "TABLE_DATA_LO read while enabled");
        expect_reg(ADDR_TABLE_ADDR, TABLE_READ_BUSY | {22'h0, 2'(TABLE_WINDOW), 8'd202}, "TABLE_ADDR after a refused read");

        // A register-side reset keeps the pending word
        progress("register-side reset with a posted write pending");
        #3.3;
        reg_rst_n = 1'b0;
        #(3.0 * reg_period);
        reg_rst_n = 1'b1;
        expect_reg(ADDR_STATUS, STATUS_TABLE_BUSY | STATUS_WIN_PAGE0 | STATUS_PHASE_PAGE0, "STATUS after a register-side reset");
        expect_reg(ADDR_ERROR, {28'h0, ERROR_TABLE_DROP}, "ERROR after a register-side reset");
      end
    join
    wait_quiet();
    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS once the stream stopped");
    write_reg(ADDR_ERROR, {28'h0, ERROR_TABLE_DROP});
    u_check.model_errors = 4'h0;

    // A core reset loses the pending word
    progress("core reset with a posted write pending");
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          send(k % 8);
        end
        u_stream.idle(1);
      end
      begin
        // Phase correction reads its tables from about cycle 292 of the stream
        wait_cycles(330);
        write_table_posted(TABLE_PHASE1, 202, phase1_table[202]);
        expect_reg(ADDR_STATUS, STATUS_TABLE_BUSY | STATUS_WIN_PAGE0 | STATUS_PHASE_PAGE0, "STATUS with a phase write pending");
        @(negedge clk);
        #1.7;
        rst_n = 1'b0;
        #(3.0 * clk_period);
        rst_n = 1'b1;
        expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS after a core reset");
      end
    join
    u_check.announced.delete();
    wait_quiet();

    // Refused reads while disabled but busy, and for table 3
    configure(0, 1'b1);
    fork
      send(1);
      begin
        wait_cycles(20);
        u_check.begin_enable();
        write_reg(ADDR_CTRL, 32'h0);
        u_check.end_enable(1'b0);
        expect_reg(ADDR_TABLE_DATA_LO, BUSY_CODE, "TABLE_DATA_LO read while an A-line is in flight");
      end
    join
    u_stream.idle(1);
    wait_quiet();
    wait_idle();
    write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_NONE), 8'd7});
    expect_reg(ADDR_TABLE_DATA_LO, BUSY_CODE, "TABLE_DATA_LO read of table 3");
    expect_reg(ADDR_TABLE_ADDR, TABLE_READ_BUSY | {22'h0, 2'(TABLE_NONE), 8'd7}, "TABLE_ADDR after reading table 3");
    write_reg(ADDR_TABLE_DATA_LO, 32'h1234_5678);
    write_reg(ADDR_TABLE_DATA_HI, 32'h9ABC_DEF0);
    expect_reg(ADDR_TABLE_ADDR, TABLE_READ_BUSY | {22'h0, 2'(TABLE_NONE), 8'd8}, "TABLE_ADDR after writing table 3");
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after writing table 3");

    // Read back what was written
    progress("reading the tables back");
    for (int t = 0; t < 3; t++) begin
      write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'd128});
      for (int w = 128; w < 128 + WORDS; w++) begin
        u_host.read(ADDR_TABLE_DATA_LO, word[31:0]);
        u_host.read(ADDR_TABLE_DATA_HI, word[63:32]);
        if (word !== table_word(t, w)) begin
          fail($sformatf("table %0d word %0d read 0x%016h, written 0x%016h", t, w, word, table_word(t, w)));
        end
      end
    end
    expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_PHASE1), 8'(128 + WORDS)}, "TABLE_ADDR after reading back");
    read_table_word(TABLE_WINDOW, 200, word);
    if (word !== win_table[200]) begin
      fail($sformatf("window word 200 read 0x%016h: the write pending across a register-side reset was lost", word));
    end
    read_table_word(TABLE_WINDOW, 201, word);
    if (word !== marker[1]) begin
      fail($sformatf("window word 201 read 0x%016h: the dropped write landed", word));
    end
    read_table_word(TABLE_PHASE1, 202, word);
    if (word !== marker[2]) begin
      fail($sformatf("phase table 1 word 202 read 0x%016h: the write pending across a core reset landed", word));
    end
    for (int w = 0; w < 8; w++) begin
      read_table_word(TABLE_PHASE0, 17 * w, word);
      if (word !== phase0_table[17 * w]) begin
        fail($sformatf("phase table 0 word %0d read 0x%016h, loaded 0x%016h", 17 * w, word, phase0_table[17 * w]));
      end
    end
    expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_PHASE0), 8'(17 * 7 + 1)}, "TABLE_ADDR after a granted read");
    check_reads_after_writes();

    // Page 0 still serves a clean A-line
    configure(0, 1'b1);
    send(4);
    u_stream.idle(1);
    wait_quiet();
    check_counters("after the table tests");
  endtask

  // Word of a table read check, distinct for every table, word and step
  function automatic logic [63:0] probe_word(int table_index, int word, int step);
    logic [31:0] low;
    low = {4'hC, 4'(table_index), 8'(word), 16'(step * 977 + 13)};
    return {~low ^ 32'h0F0F_0000, low};
  endfunction

  task automatic read_and_check(int table_index, int word, logic [63:0] expected, string what);
    logic [63:0] value;
    u_host.read(ADDR_TABLE_DATA_LO, value[31:0]);
    u_host.read(ADDR_TABLE_DATA_HI, value[63:32]);
    if (value !== expected) begin
      fail($sformatf("table %0d word %0d read 0x%016h %s, expected 0x%016h", table_index, word, value, what, expected));
    end
  endtask

  // Every read returns the word that TABLE_ADDR names, right after posted writes
  // to its neighbours, to the other memories and to the word itself
  task automatic check_reads_after_writes();
    localparam int FIRST = 168;
    logic [63:0] shadow [3][8];
    int step;
    progress("table reads right after posted writes");
    step = 0;
    for (int t = 0; t < 3; t++) begin
      write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'(FIRST)});
      for (int w = 0; w < 8; w++) begin
        shadow[t][w] = probe_word(t, FIRST + w, step);
        step++;
        write_reg(ADDR_TABLE_DATA_LO, shadow[t][w][31:0]);
        write_reg(ADDR_TABLE_DATA_HI, shadow[t][w][63:32]);
      end
    end
    for (int k = 0; k < 24; k++) begin
      int t;
      int w;
      int other;
      int other_table;
      t = k % 3;
      w = (5 * k) % 8;
      other = (w + 1 + k % 3) % 8;
      other_table = k % 4 == 3 ? (t + 1) % 3 : t;

      // Post a new word next door, then read
      shadow[other_table][other] = probe_word(other_table, FIRST + other, step);
      step++;
      write_table_posted(other_table, FIRST + other, shadow[other_table][other]);
      write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'(FIRST + w)});
      read_and_check(t, FIRST + w, shadow[t][w], $sformatf("after a posted write to table %0d word %0d", other_table, FIRST + other));

      // The high-half read stepped WORD, so the next read takes the next word
      if (w < 7) begin
        read_and_check(t, FIRST + w + 1, shadow[t][w + 1], "as the word after the previous read");
      end

      // Post the word itself and read it straight back
      shadow[t][w] = probe_word(t, FIRST + w, step);
      step++;
      write_table_posted(t, FIRST + w, shadow[t][w]);
      write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'(FIRST + w)});
      read_and_check(t, FIRST + w, shadow[t][w], "right after posting it");
    end

    // The same word of all three memories, read in turn
    for (int w = 0; w < 8; w += 3) begin
      for (int t = 0; t < 3; t++) begin
        write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'(FIRST + w)});
        read_and_check(t, FIRST + w, shadow[t][w], "after the same word of another memory");
      end
    end
    expect_reg(ADDR_ERROR, 32'h0, "ERROR after the read checks");
  endtask

  // limits: rounding steps and every clamp of the data path, on the limit tables

  task automatic load_limit_tables();
    for (int t = 0; t < 3; t++) begin
      write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'h00});
      for (int w = 0; w < 256; w++) begin
        logic [63:0] word;
        word = t == TABLE_WINDOW ? limit_win_table[w] : t == TABLE_PHASE0 ? limit_phase0_table[w] : limit_phase1_table[w];
        write_reg(ADDR_TABLE_DATA_LO, word[31:0]);
        write_reg(ADDR_TABLE_DATA_HI, word[63:32]);
      end
    end
  endtask

  function automatic logic same_limit_settings(int a, int b);
    return LIMIT_WIN_PAGE[a] == LIMIT_WIN_PAGE[b] && LIMIT_PHASE_PAGE[a] == LIMIT_PHASE_PAGE[b]
           && LIMIT_FOLD[a] == LIMIT_FOLD[b] && LIMIT_CAL_G[a] == LIMIT_CAL_G[b]
           && LIMIT_CAL_P[a] == LIMIT_CAL_P[b] && LIMIT_CAL_ENABLE[a] == LIMIT_CAL_ENABLE[b];
  endfunction

  // Load the coefficients, then settings and ENABLE, while the stream is idle
  task automatic configure_limit(int c);
    logic [31:0] value;
    logic [9:0] g;
    logic [9:0] p;
    g = 10'(LIMIT_CAL_G[c]);
    p = 10'(LIMIT_CAL_P[c]);
    value = CTRL_ENABLE;
    value |= LIMIT_CAL_ENABLE[c] != 0 ? CTRL_CAL_ENABLE : 32'h0;
    value |= LIMIT_WIN_PAGE[c] != 0 ? CTRL_WIN_PAGE : 32'h0;
    value |= LIMIT_PHASE_PAGE[c] != 0 ? CTRL_PHASE_PAGE : 32'h0;
    write_reg(ADDR_CAL_P, {22'h0, p});
    write_reg(ADDR_CAL_G, {22'h0, g});
    write_reg(ADDR_FOLD, 32'(LIMIT_FOLD[c]));
    if (!u_check.enabled) begin
      u_check.begin_enable();
    end
    write_reg(ADDR_CTRL, value);
    u_check.end_enable(1'b1);
    expect_reg(ADDR_CAL_G, {{22{g[9]}}, g}, $sformatf("CAL_G loaded for limit case %0d", c));
    expect_reg(ADDR_CAL_P, {{22{p[9]}}, p}, $sformatf("CAL_P loaded for limit case %0d", c));
  endtask

  task automatic run_limits();
    int first;
    int last;
    string loop_state;
    power_up(4);
    progress("loading the limit tables");
    load_limit_tables();
    first = 0;
    while (first < NUM_LIMIT_CASES) begin
      last = first;
      while (last + 1 < NUM_LIMIT_CASES && same_limit_settings(first, last + 1)) begin
        last++;
      end
      configure_limit(first);
      loop_state = LIMIT_CAL_ENABLE[first] != 0 ? "on" : "off";
      progress($sformatf("limit cases %0d to %0d: window page %0d, phase page %0d, fold %0d, CAL_G %0d, CAL_P %0d, loop %s",
                         first, last, LIMIT_WIN_PAGE[first], LIMIT_PHASE_PAGE[first], LIMIT_FOLD[first],
                         LIMIT_CAL_G[first], LIMIT_CAL_P[first], loop_state));

      // Cases with the same settings run back to back
      for (int c = first; c <= last; c++) begin
        u_check.announce(LIMIT_BLOCK + c);
        u_stream.limit_aline(LIMIT_ALINE[c]);
      end
      u_stream.idle(1);
      wait_quiet();
      expect_reg(ADDR_CAL_G, limit_final[2 * last], $sformatf("CAL_G after limit case %0d", last));
      expect_reg(ADDR_CAL_P, limit_final[2 * last + 1], $sformatf("CAL_P after limit case %0d", last));
      first = last + 1;
    end
    check_counters("after the limit cases");
  endtask

  // resets: each reset alone, both together, in every cycle of a transfer

  function automatic string kind_name(int kind);
    string names[3] = '{"core", "register-side", "double"};
    return names[kind];
  endfunction

  task automatic reset_pulse(int kind);
    if (kind != 1) begin
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      reg_rst_n = 1'b0;
    end
    if (kind == 0) begin
      #(3.0 * clk_period);
      rst_n = 1'b1;
    end else begin
      fork
        begin
          #(3.0 * clk_period);
          rst_n = 1'b1;
        end
        begin
          #(3.0 * reg_period);
          reg_rst_n = 1'b1;
        end
      join
    end
    if (kind != 1) begin
      model_regs.delete();
    end
  endtask

  // Value that a register reads after a write
  function automatic logic [31:0] read_form(logic [7:0] addr, logic [31:0] value);
    case (addr)
      ADDR_CAL_G, ADDR_CAL_P: return {{22{value[9]}}, value[9:0]};
      ADDR_FOLD:              return {23'h0, value[8:0]};
      ADDR_TABLE_ADDR:        return {22'h0, value[9:0]};
      default:                return value;
    endcase
  endfunction

  function automatic logic [31:0] model_value(logic [7:0] addr);
    return model_regs.exists(addr) ? model_regs[addr] : 32'h0;
  endfunction

  // Read back every register that a corrupted write could reach
  task automatic check_written_registers(string where);
    logic [7:0] addresses[5] = '{ADDR_CTRL, ADDR_FOLD, ADDR_CAL_G, ADDR_CAL_P, ADDR_TABLE_ADDR};
    foreach (addresses[n]) begin
      expect_reg(addresses[n], model_value(addresses[n]), $sformatf("register 0x%02h %s", addresses[n], where));
    end
  endtask

  task automatic model_write(logic [7:0] addr, logic [31:0] value);
    write_reg(addr, value);
    model_regs[addr] = read_form(addr, value);
  endtask

  // Bring the core back to set 0, enabled, and check one A-line
  task automatic clean_aline(int a);
    if (model_value(ADDR_FOLD) != 0) begin
      model_write(ADDR_FOLD, 32'h0);
    end
    if (model_value(ADDR_CAL_P) != 0) begin
      model_write(ADDR_CAL_P, 32'h0);
    end
    if (model_value(ADDR_CAL_G) != 0) begin
      model_write(ADDR_CAL_G, 32'h0);
    end
    if (model_value(ADDR_CTRL) != CTRL_ENABLE) begin
      u_check.begin_settings(0);
      u_check.begin_enable();
      model_write(ADDR_CTRL, CTRL_ENABLE);
      u_check.end_settings();
      u_check.end_enable(1'b1);
    end
    send(a);
    u_stream.idle(1);
    wait_quiet();
  endtask

  // One reset of the given kind at an offset from reg_req rising
  task automatic reset_trial(int kind, real offset, int index);
    logic [7:0] targets[3] = '{ADDR_FOLD, ADDR_CAL_P, ADDR_TABLE_ADDR};
    logic [31:0] patterns[3][2] = '{'{32'h155, 32'h0AA}, '{32'h2AA, 32'h155}, '{32'h2A5, 32'h15A}};
    logic [7:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    logic [31:0] value;
    logic write;
    logic done;
    logic early;
    logic late;
    realtime acked;
    realtime raised;
    string access;
    string label;

    addr = targets[index % 3];
    write = (index % 4) != 3;
    new_value = patterns[index % 3][(index / 3) % 2];
    written = read_form(addr, new_value);
    reset_value = 32'h0;
    access = write ? "write" : "read";
    label = $sformatf("%s reset %0.1f ns after a %s of 0x%02h", kind_name(kind), offset, access, addr);

    // Reads need a value apart from the reset value, writes one apart from the new value
    if ((!write && model_value(addr) == 0) || (write && model_value(addr) == written)) begin
      model_write(addr, patterns[index % 3][1 - (index / 3) % 2]);
    end
    old_value = model_value(addr);

    @(posedge reg_clk);
    raised = $realtime + reg_period / 2.0;
    acked = 0;
    fork
      begin
        u_host.transfer(write, addr, new_value, rdata, done);
        acked = $realtime;
      end
      begin
        #(reg_period / 2.0 + offset);
        reset_pulse(kind);
      end
    join

    // The first access after the reset ends
    expect_reg(ADDR_ID, id_value, $sformatf("ID right after a %s", label));

    // Offsets before the request is registered can not have reached the core
    early = offset < reg_period / 2.0 - 1.0;
    late = done && acked < raised + offset;
    if (kind == 0 && !done) begin
      fail($sformatf("no reg_ack for the access across a %s", label));
    end
    if (write) begin
      case (kind)
        0: begin
          if (late) begin
            model_regs[addr] = reset_value;
          end else if (early) begin
            model_regs[addr] = written;
          end else begin
            u_host.read(addr, value);
            if (value !== written && value !== reset_value) begin
              fail($sformatf("register 0x%02h read 0x%08h after a %s: neither 0x%08h nor the reset value", addr, value, label, written));
            end
            model_regs[addr] = value;
          end
        end
        1: begin
          if (done) begin
            model_regs[addr] = written;
          end else if (!early) begin
            u_host.read(addr, value);
            if (value !== written && value !== old_value) begin
              fail($sformatf("register 0x%02h read 0x%08h after a %s: neither 0x%08h nor 0x%08h", addr, value, label, written, old_value));
            end
            model_regs[addr] = value;
          end
        end
        default: begin
          model_regs[addr] = reset_value;
        end
      endcase
    end else if (done) begin
      if (kind == 1 || late) begin
        check_equal($sformatf("read across a %s", label), rdata, old_value);
      end else if (early) begin
        check_equal($sformatf("read across a %s", label), rdata, reset_value);
      end else if (rdata !== old_value && rdata !== reset_value) begin
        fail($sformatf("read across a %s returned 0x%08h", label, rdata));
      end
    end
    if (kind != 1) begin
      u_check.core_reset();
    end
    if (write) begin
      access = model_value(addr) == written ? "written" : "not written";
    end else begin
      access = done ? "answered" : "cut off";
    end
    $display("  %s: %s", label, access);
    check_written_registers($sformatf("after a %s", label));
  endtask

  // Register-side reset over an access to TABLE_DATA_HI with TABLE = 3
  task automatic step_trial(real offset, int index);
    logic write;
    logic [7:0] word;
    logic [31:0] rdata;
    logic [31:0] value;
    logic done;
    logic early;
    string access;
    string label;
    write = index % 2 == 0;
    word = 8'(index * 37 + 200);
    access = write ? "write" : "read";
    label = $sformatf("register-side reset %0.1f ns after a %s of TABLE_DATA_HI at WORD %0d", offset, access, word);
    model_write(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_NONE), word});
    @(posedge reg_clk);
    fork
      u_host.transfer(write, ADDR_TABLE_DATA_HI, $urandom, rdata, done);
      begin
        #(reg_period / 2.0 + offset);
        reset_pulse(1);
      end
    join
    expect_reg(ADDR_ID, id_value, $sformatf("ID right after a %s", label));
    u_host.read(ADDR_TABLE_ADDR, value);
    early = offset < reg_period / 2.0 - 1.0;
    if (value != {22'h0, 2'(TABLE_NONE), word} && value != {22'h0, 2'(TABLE_NONE), word + 8'd1}) begin
      fail($sformatf("TABLE_ADDR 0x%08h after a %s: the access was changed or performed twice", value, label));
    end else if (done && value[7:0] != word + 8'd1) begin
      fail($sformatf("TABLE_ADDR 0x%08h after a %s: acknowledged but not performed", value, label));
    end else if (early && value[7:0] != word) begin
      fail($sformatf("TABLE_ADDR 0x%08h after a %s: performed although the reset came first", value, label));
    end
    model_regs[ADDR_TABLE_ADDR] = value;
    $display("  %s: %s", label, value[7:0] == word ? "not performed" : "performed once");
  endtask

  // Register-side reset over a read of TABLE_DATA_LO. The next access must get
  // its own answer, and the read is performed whole or not at all.
  task automatic read_trial(real offset, int index);
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [31:0] rdata;
    logic [31:0] value;
    logic done;
    logic early;
    int first;
    string label;
    string outcome;
    first = 40 + 2 * (index % 8);
    first_word = win_table[first];
    second_word = win_table[first + 1];
    if (first_word[63:32] == second_word[63:32]) begin
      fail($sformatf("testbench: window words %0d and %0d have the same high half", first, first + 1));
    end
    label = $sformatf("register-side reset %0.1f ns after a read of TABLE_DATA_LO at WORD %0d", offset, first + 1);

    // Latch the high half of the first word, which steps WORD to the second
    write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_WINDOW), 8'(first)});
    read_and_check(TABLE_WINDOW, first, first_word, "before the reset trial");

    @(posedge reg_clk);
    fork
      u_host.transfer(1'b0, ADDR_TABLE_DATA_LO, 32'h0, rdata, done);
      begin
        #(reg_period / 2.0 + offset);
        reset_pulse(1);
      end
    join
    expect_reg(ADDR_ID, id_value, $sformatf("ID right after a %s", label));
    if (done) begin
      check_equal($sformatf("TABLE_DATA_LO across a %s", label), rdata, second_word[31:0]);
    end
    expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_WINDOW), 8'(first + 1)}, $sformatf("TABLE_ADDR after a %s", label));

    // The kept high half shows whether the read was performed
    early = offset < reg_period / 2.0 - 1.0;
    u_host.read(ADDR_TABLE_DATA_HI, value);
    if (value !== first_word[63:32] && value !== second_word[63:32]) begin
      fail($sformatf("TABLE_DATA_HI read 0x%08h after a %s: neither word's high half", value, label));
    end else if (done && value !== second_word[63:32]) begin
      fail($sformatf("TABLE_DATA_HI read 0x%08h after a %s: acknowledged but not performed", value, label));
    end else if (early && value !== first_word[63:32]) begin
      fail($sformatf("TABLE_DATA_HI read 0x%08h after a %s: performed although the reset came first", value, label));
    end
    model_regs[ADDR_TABLE_ADDR] = {22'h0, 2'(TABLE_WINDOW), 8'(first + 2)};
    if (done) begin
      outcome = "answered";
    end else if (value === second_word[63:32]) begin
      outcome = "performed, not answered";
    end else begin
      outcome = "not performed";
    end
    $display("  %s: %s", label, outcome);
  endtask

  task automatic run_resets();
    int trial;
    power_up(3);
    load_pages(0, 0);
    clean_aline(0);

    // Each reset in mid-traffic, with an access right after it
    for (int kind = 0; kind < 3; kind++) begin
      progress($sformatf("%s reset in mid-traffic", kind_name(kind)));
      fork
        begin
          for (int k = 0; k < 4; k++) begin
            send(k);
          end
          u_stream.idle(1);
        end
        begin
          wait_cycles(300);
          fork
            begin
              logic [31:0] value;
              u_host.read(ADDR_STATUS, value);
            end
            begin
              #(2.0 * reg_period + 1.7);
              reset_pulse(kind);
              if (kind != 1) begin
                u_check.core_reset();
              end
            end
          join
          expect_reg(kind == 1 ? ADDR_CTRL : ADDR_STATUS, kind == 1 ? CTRL_ENABLE : STATUS_IDLE,
                     "first access after the reset");
        end
      join
      u_check.announced.delete();
      wait_quiet();
      check_written_registers("after a reset in mid-traffic");
      check_counters("after a reset in mid-traffic");
      clean_aline(5);
    end

    // Sweep the assertion over a whole transfer
    trial = 0;
    for (int kind = 0; kind < 3; kind++) begin
      progress($sformatf("sweeping a %s reset over a transfer", kind_name(kind)));
      // Steps of 2.93 ns reach every clk cycle and never meet a reg_clk edge exactly, so the host and
      // the reset do not race
      for (real offset = (kind == 0 ? 0.1 - reg_period / 2.0 : 2.2); offset < 9.0 * reg_period; offset += 2.93) begin
        reset_trial(kind, offset, trial);
        clean_aline(trial % 8);
        trial++;
      end
    end

    // A request raised during a register-side reset is taken once, after it
    progress("requests held through a register-side reset");
    begin
      logic [31:0] rdata;
      logic done;
      model_write(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_NONE), 8'd40});
      model_write(ADDR_FOLD, 32'h0C3);
      for (int k = 0; k < 2; k++) begin
        @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1'b0;
        fork
          u_host.transfer(k == 0, k == 0 ? ADDR_TABLE_DATA_HI : ADDR_FOLD, 32'h0, rdata, done, 1'b1);
          begin
            #(3.0 * reg_period);
            reg_rst_n = 1'b1;
          end
        join
        if (!done) begin
          fail("no reg_ack for a request held through a register-side reset");
        end
      end
      check_equal("FOLD read held through a register-side reset", rdata, 32'h0C3);
      model_regs[ADDR_TABLE_ADDR] = {22'h0, 2'(TABLE_NONE), 8'd41};
      check_written_registers("after requests held through a register-side reset");
      expect_reg(ADDR_ERROR, 32'h0, "ERROR after a write to table 3");
    end

    // A request that a register-side reset takes back while the core is in
    // reset was never performed, so it must not land once the core is out
    progress("requests dropped by a register-side reset during a core reset");
    for (int k = 0; k < 2; k++) begin
      logic [31:0] rdata;
      logic done;
      @(negedge clk);
      rst_n = 1'b0;
      model_regs.delete();
      u_check.core_reset();
      fork
        u_host.transfer(1'b1, k == 0 ? ADDR_FOLD : ADDR_CAL_G, 32'h0000_00AB, rdata, done);
        begin
          #((4.0 + k) * reg_period + 1.3);
          reg_rst_n = 1'b0;
          #(3.0 * reg_period);
          reg_rst_n = 1'b1;
        end
      join
      if (done) begin
        fail("a write was acknowledged while the core was in reset");
      end
      #(2.0 * reg_period);
      rst_n = 1'b1;
      expect_reg(ADDR_ID, id_value, "ID after a request dropped during a core reset");
      check_written_registers("after a request dropped during a core reset");
    end
    clean_aline(2);

    // A doubled access would step WORD twice
    progress("sweeping a register-side reset over TABLE_DATA_HI accesses");
    trial = 0;
    for (real offset = 2.2; offset < 9.0 * reg_period; offset += 2.93) begin
      step_trial(offset, trial);
      trial++;
    end

    // A granted table read takes several core cycles, so a register-side reset
    // can take its request back before the answer
    progress("sweeping a register-side reset over granted table reads");
    u_check.begin_enable();
    model_write(ADDR_CTRL, 32'h0);
    u_check.end_enable(1'b0);
    wait_idle();
    trial = 0;
    for (real offset = 2.2; offset < 9.0 * reg_period; offset += 2.93) begin
      read_trial(offset, trial);
      trial++;
    end

    // Synchronizers bypassed
    progress("resets with test_mode set");
    test_mode = 1'b1;
    #1.3;
    reset_pulse(2);
    u_check.core_reset();
    expect_reg(ADDR_ID, id_value, "ID after a reset in test mode");
    check_written_registers("after a reset in test mode");
    clean_aline(3);
    test_mode = 1'b0;
    check_counters("after the reset sweep");
  endtask

  // regs: reset values, access types, unlisted addresses

  function automatic logic listed(logic [7:0] addr);
    case (addr)
      ADDR_ID, ADDR_CTRL, ADDR_FOLD, ADDR_STATUS, ADDR_ERROR, ADDR_COUNTS, ADDR_ALINE_COUNT,
      ADDR_CAL_G, ADDR_CAL_P, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO, ADDR_TABLE_DATA_HI: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic rolloff_address(logic [7:0] addr);
    return addr >= ADDR_ROLLOFF_CURVE && addr < ADDR_ROLLOFF_CURVE + 64 && addr[1:0] == 2'b00;
  endfunction

  task automatic check_reset_values(string where);
    expect_reg(ADDR_ID, id_value, {"ID ", where});
    expect_reg(ADDR_CTRL, 32'h0, {"CTRL ", where});
    expect_reg(ADDR_FOLD, 32'h0, {"FOLD ", where});
    expect_reg(ADDR_STATUS, STATUS_IDLE, {"STATUS ", where});
    expect_reg(ADDR_ERROR, 32'h0, {"ERROR ", where});
    expect_reg(ADDR_COUNTS, 32'h0, {"COUNTS ", where});
    expect_reg(ADDR_ALINE_COUNT, 32'h0, {"ALINE_COUNT ", where});
    expect_reg(ADDR_CAL_G, 32'h0, {"CAL_G ", where});
    expect_reg(ADDR_CAL_P, 32'h0, {"CAL_P ", where});
    expect_reg(ADDR_TABLE_ADDR, 32'h0, {"TABLE_ADDR ", where});
  endtask

  task automatic write_and_expect(logic [7:0] addr, logic [31:0] value, logic [31:0] expected, string what);
    write_reg(addr, value);
    expect_reg(addr, expected, $sformatf("%s after writing 0x%08h", what, value));
  endtask

  // Read STATUS at a chosen cycle after an accepted start
  task automatic status_at(longint start, int after, logic [31:0] expected, string what);
    wait_until_cycle(start + longint'(after));
    expect_reg(ADDR_STATUS, expected, what);
  endtask

  task automatic run_regs();
    logic [31:0] value;
    longint start;
    power_up(4);
    progress("reset values");
    check_reset_values("after power-up");

    progress("unlisted addresses read 0 and ignore writes");
    for (int a = 0; a < 256; a++) begin
      if (!listed(8'(a)) && !(rolloff_present && rolloff_address(8'(a)))) begin
        expect_reg(8'(a), 32'h0, $sformatf("unlisted address 0x%02h", a));
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (!listed(8'(a))) begin
        write_reg(8'(a), 32'hFFFF_FFFF);
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (rolloff_present) begin
        expect_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), 32'hFFFF_FFFF, $sformatf("ROLLOFF_CURVE[%0d] after a write of ones", s));
        write_and_expect(ADDR_ROLLOFF_CURVE + 8'(4 * s), 32'h8000_4000 + s, 32'h8000_4000 + s, $sformatf("ROLLOFF_CURVE[%0d]", s));
      end else begin
        expect_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), 32'h0, $sformatf("ROLLOFF_CURVE[%0d] of the base revision", s));
      end
    end
    check_reset_values("after writes to unlisted addresses");
    for (int a = 1; a < 256; a += 5) begin
      if (!listed(8'(a)) && !rolloff_address(8'(a))) begin
        expect_reg(8'(a), 32'h0, $sformatf("unlisted address 0x%02h after writes", a));
      end
    end

    progress("read-write fields");
    // ROLLOFF_ENABLE reads 0 and leaves STATUS alone in the base
    write_and_expect(ADDR_CTRL, 32'hFFFF_FFFE, rolloff_present ? 32'h0000_001E : 32'h0000_000E, "CTRL");
    expect_reg(ADDR_STATUS, STATUS_IDLE | (rolloff_present ? STATUS_ROLLOFF : 32'h0), "STATUS after a write of ones to CTRL");
    write_and_expect(ADDR_CTRL, 32'h0000_0005, 32'h0000_0005, "CTRL");
    write_and_expect(ADDR_CTRL, 32'hFFFF_FFE0, 32'h0, "CTRL");
    write_and_expect(ADDR_FOLD, 32'hFFFF_FFFF, 32'h0000_01FF, "FOLD");
    write_and_expect(ADDR_FOLD, 32'h0000_0155, 32'h0000_0155, "FOLD");
    write_and_expect(ADDR_FOLD, 32'hFFFF_FEAA, 32'h0000_00AA, "FOLD");
    write_and_expect(ADDR_FOLD, 32'hFFFF_FE00, 32'h0, "FOLD");
    for (int c = 0; c < 2; c++) begin
      logic [7:0] addr;
      string name;
      addr = c == 0 ? ADDR_CAL_G : ADDR_CAL_P;
      name = c == 0 ? "CAL_G" : "CAL_P";
      write_and_expect(addr, 32'h0000_01FF, 32'h0000_01FF, name);
      write_and_expect(addr, 32'h0000_0200, 32'hFFFF_FE00, name);
      write_and_expect(addr, 32'hFFFF_F3FF, 32'hFFFF_FFFF, name);
      write_and_expect(addr, 32'h0000_0155, 32'h0000_0155, name);
      write_and_expect(addr, 32'h0000_02AA, 32'hFFFF_FEAA, name);
      write_and_expect(addr, 32'hFFFF_FC00, 32'h0, name);
    end
    write_and_expect(ADDR_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0000_03FF, "TABLE_ADDR");
    write_and_expect(ADDR_TABLE_ADDR, 32'h0000_0155, 32'h0000_0155, "TABLE_ADDR");
    write_and_expect(ADDR_TABLE_ADDR, 32'h8000_02AA, 32'h0000_02AA, "TABLE_ADDR");
    write_and_expect(ADDR_TABLE_ADDR, 32'h7FFF_FC00, 32'h0, "TABLE_ADDR");

    progress("read-only registers");
    write_and_expect(ADDR_ID, 32'h0, id_value, "ID");
    write_and_expect(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, "STATUS");
    write_and_expect(ADDR_ALINE_COUNT, 32'hFFFF_FFFF, 32'h0, "ALINE_COUNT");
    write_and_expect(ADDR_COUNTS, 32'hFFFF_FFFF, 32'h0, "COUNTS");

    // Keep both coefficients through a write to every other address. The
    // coefficient written last holds the other value, so a write that loads the
    // wrong coefficient shows in the read back.
    progress("coefficients kept through writes to other registers");
    for (int order = 0; order < 2; order++) begin
      logic [9:0] kept_g;
      logic [9:0] kept_p;
      logic [7:0] others[15] = '{ADDR_CTRL, ADDR_FOLD, ADDR_ERROR, ADDR_COUNTS, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO,
                                 ADDR_TABLE_DATA_HI, ADDR_ID, ADDR_STATUS, ADDR_ALINE_COUNT, ADDR_ROLLOFF_CURVE,
                                 8'h1C, 8'h21, 8'h26, 8'hFC};
      logic [31:0] values[15] = '{32'h0000_000C, 32'h0000_01A5, 32'h0000_000F, 32'h0000_0001, 32'h0000_0310,
                                 32'h1234_5678, 32'h9ABC_DEF0, 32'h0000_02C3, 32'h0000_0155, 32'h0000_01FF,
                                 32'h0000_4000, 32'h0000_02AA, 32'h0000_0133, 32'h0000_03CC, 32'h0000_0111};
      kept_g = order == 0 ? 10'h154 : 10'h2C3;
      kept_p = order == 0 ? 10'h0AB : 10'h13C;
      if (order == 0) begin
        write_reg(ADDR_CAL_P, {22'h0, kept_p});
        write_reg(ADDR_CAL_G, {22'h0, kept_g});
      end else begin
        write_reg(ADDR_CAL_G, {22'h0, kept_g});
        write_reg(ADDR_CAL_P, {22'h0, kept_p});
      end
      foreach (others[n]) begin
        write_reg(others[n], values[n]);
        expect_reg(ADDR_CAL_G, {{22{kept_g[9]}}, kept_g}, $sformatf("CAL_G after a write of 0x%08h to 0x%02h", values[n], others[n]));
        expect_reg(ADDR_CAL_P, {{22{kept_p[9]}}, kept_p}, $sformatf("CAL_P after a write of 0x%08h to 0x%02h", values[n], others[n]));
      end
    end
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_FOLD, 32'h0);
    write_reg(ADDR_TABLE_ADDR, 32'h0);
    write_reg(ADDR_CAL_G, 32'h0);
    write_reg(ADDR_CAL_P, 32'h0);
    if (rolloff_present) begin
      write_reg(ADDR_ROLLOFF_CURVE, 32'h0);
    end
    check_reset_values("after the coefficient checks");

    // WORD steps after each high-half write and wraps within its field
    progress("table address stepping");
    write_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_NONE), 8'hFE});
    write_reg(ADDR_TABLE_DATA_HI, 32'h0);
    expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_NONE), 8'hFF}, "TABLE_ADDR after a write to table 3");
    write_reg(ADDR_TABLE_DATA_HI, 32'h0);
    expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(TABLE_NONE), 8'h00}, "TABLE_ADDR after WORD wrapped");
    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS after writes to table 3");

    // Round trip through each memory while idle
    for (int t = 0; t < 3; t++) begin
      logic [63:0] word;
      logic [63:0] pattern;
      pattern = {32'hA5A5_0000 + t, 32'h5A5A_0000 + t};
      write_table_posted(t, 77, pattern);
      read_table_word(t, 77, word);
      if (word !== pattern) begin
        fail($sformatf("table %0d word 77 read 0x%016h, written 0x%016h", t, word, pattern));
      end
      expect_reg(ADDR_TABLE_ADDR, {22'h0, 2'(t), 8'd78}, "TABLE_ADDR after a read of both halves");
    end

    // Page-in-use bits follow an A-line of set 1
    progress("STATUS while an A-line of set 1 passes");
    configure(1, 1'b1);
    start = u_check.cycle + 1;
    fork
      begin
        send(0, ALINE_FRAME_ONLY);
        u_stream.idle(1);
      end
      status_at(start, 40, STATUS_WIN_PAGE1 | STATUS_PHASE_PAGE1, "STATUS early in an A-line of set 1");
    join
    status_at(start, 200, STATUS_PHASE_PAGE1, "STATUS after the window finished");
    status_at(start, 480, STATUS_IDLE, "STATUS after the A-line left");

    // Every error bit, then clear them one at a time
    progress("error bits");
    configure(0, 1'b1);
    fork
      begin
        logic [127:0] holes;
        logic [127:0] starts;
        holes = '0;
        holes[9] = 1'b1;
        starts = '0;
        starts[20] = 1'b1;
        send(1, ALINE_FRAME_ONLY, holes, starts);
        for (int k = 0; k < 3; k++) begin
          send(k, ALINE_FRAME_ONLY);
        end
        u_stream.beat(1'b1, 1'b0, u_stream.alines[3]);
        u_stream.idle(1);
      end
      begin
        wait_cycles(150);
        write_table_posted(TABLE_WINDOW, 10, 64'h0);
        write_reg(ADDR_TABLE_DATA_LO, 32'h0);
        write_reg(ADDR_TABLE_DATA_HI, 32'h0);
        u_check.model_errors |= ERROR_TABLE_DROP;
      end
    join
    wait_quiet();
    check_counters("with every error bit set");
    value = 32'hF;
    for (int b = 0; b < 4; b++) begin
      write_reg(ADDR_ERROR, 32'h0);
      expect_reg(ADDR_ERROR, value, "ERROR after writing 0");
      write_reg(ADDR_ERROR, 32'(1 << b));
      value &= ~32'(1 << b);
      expect_reg(ADDR_ERROR, value, $sformatf("ERROR after clearing bit %0d", b));
    end
    u_check.model_errors = 4'h0;
    write_reg(ADDR_COUNTS, 32'h0);
    u_check.clear_counts();
    check_counters("after clearing");
  endtask

  // enable: clearing ENABLE finishes accepted A-lines and ignores new starts

  task automatic run_enable();
    logic [127:0] starts;
    logic [31:0] value;
    longint start;
    power_up(4);
    load_pages(0, 0);
    configure(0, 1'b1);

    progress("ENABLE cleared in the middle of an A-line");
    starts = '0;
    starts[100] = 1'b1;
    start = u_check.cycle + 1;
    fork
      begin
        send(0, 0, '0, starts);
        u_stream.aline(1);
        u_stream.aline(2);
        u_stream.idle(3);
      end
      begin
        wait_until_cycle(start + 30);
        set_enable(1'b0, 0);
        if (u_check.cycle > start + 100) begin
          fail("testbench: ENABLE was not cleared before beat 100");
        end
      end
    join

    progress("starts, holes and stray beats while disabled");
    u_stream.beat(1'b1, 1'b0, u_stream.alines[9]);
    u_stream.beat(1'b0, 1'b1, u_stream.alines[10]);
    u_stream.idle(2);
    u_stream.beat(1'b1, 1'b1, u_stream.alines[11]);
    u_stream.aline(3);
    u_stream.idle(1);
    wait_quiet();
    check_counters("while disabled");
    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS while disabled");

    progress("ENABLE set again");
    set_enable(1'b1, 0);
    send(2);
    send(3);
    u_stream.idle(30);

    progress("ENABLE cleared inside a back-to-back stream");
    start = u_check.cycle + 1;
    fork
      begin
        send(4);
        send(5);
        u_stream.aline(6);
        u_stream.aline(7);
        u_stream.idle(2);
      end
      begin
        wait_until_cycle(start + 128 + 20);
        set_enable(1'b0, 0);
        if (u_check.cycle > start + 250) begin
          fail("testbench: ENABLE was not cleared inside the second A-line");
        end
        u_host.read(ADDR_STATUS, value);
        if (value[1]) begin
          fail("STATUS.IDLE set while an accepted A-line is in flight");
        end
      end
    join
    wait_quiet();
    check_counters("after the disabled stream");

    progress("ENABLE set inside a gap, then a stray beat");
    set_enable(1'b1, 0);
    u_stream.beat(1'b1, 1'b0, u_stream.alines[12]);
    u_stream.idle(2);
    send(1);
    u_stream.idle(1);
    wait_quiet();
    check_counters("after the stray beat");
  endtask

  // rolloff: curve registers, gains against the model, ROLLOFF_ENABLE per A-line,
  // STATUS.ROLLOFF_IN_USE and resets, on the final drop

  int rolloff_high_reads = 0;
  int rolloff_low_reads = 0;

  // Write a curve of the case files and read it back
  task automatic load_curve(int curve);
    logic [31:0] value;
    u_host.read(ADDR_STATUS, value);
    if ((value & STATUS_ROLLOFF) != 0) begin
      fail($sformatf("testbench: curve %0d is due while STATUS 0x%08h shows the roll-off in use", curve, value));
    end
    for (int s = 0; s < 16; s++) begin
      write_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), rolloff_curves[16 * (curve - 1) + s]);
    end
    check_curve(curve, $sformatf("after loading curve %0d", curve));
    u_check.curve = curve;
  endtask

  // Compare ROLLOFF_CURVE with a curve, 0 for the reset value
  task automatic check_curve(int curve, string where);
    for (int s = 0; s < 16; s++) begin
      expect_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), curve == 0 ? 32'h0 : rolloff_curves[16 * (curve - 1) + s],
                 $sformatf("ROLLOFF_CURVE[%0d] %s", s, where));
    end
  endtask

  // What STATUS.ROLLOFF_IN_USE must read when the access was performed between
  // core cycles raised and acked: 1, 0, or -1 for either. An A-line accepted
  // at cycle c holds the bit from about c + 2 until its last beat passes the
  // roll-off unit, about c + 429. Three cycles are left open at both ends,
  // since the bit is tied to the unit and not to a cycle.
  function automatic int rolloff_in_use_due(longint raised, longint acked);
    logic maybe;
    if (u_check.rolloff_on && !u_check.set_changing) begin
      return 1;
    end
    foreach (u_check.rolloff_starts[n]) begin
      if (u_check.rolloff_starts[n] + 5 <= raised && acked <= u_check.rolloff_starts[n] + 426) begin
        return 1;
      end
    end
    maybe = u_check.set_changing;
    foreach (u_check.rolloff_starts[n]) begin
      maybe |= u_check.rolloff_starts[n] <= acked && raised <= u_check.rolloff_starts[n] + 433;
    end
    foreach (u_check.rolloff_maybe_starts[n]) begin
      maybe |= u_check.rolloff_maybe_starts[n] <= acked && raised <= u_check.rolloff_maybe_starts[n] + 433;
    end
    return maybe ? -1 : 0;
  endfunction

  // Read STATUS and judge ROLLOFF_IN_USE
  task automatic check_rolloff_in_use(string where);
    logic [31:0] value;
    longint raised;
    longint acked;
    int due;
    raised = u_check.cycle;
    u_host.read(ADDR_STATUS, value);
    acked = u_check.cycle;
    due = rolloff_in_use_due(raised, acked);
    if (due >= 0 && value[6] !== due[0]) begin
      fail($sformatf("STATUS.ROLLOFF_IN_USE read %0b %s, read between cycles %0d and %0d, expected %0d",
                     value[6], where, raised, acked, due));
    end
    rolloff_high_reads += due == 1 ? 1 : 0;
    rolloff_low_reads += due == 0 ? 1 : 0;
  endtask

  // Change ROLLOFF_ENABLE alone, under a running stream
  task automatic write_rolloff_enable(int set, logic with_rolloff);
    u_check.begin_settings(set, with_rolloff);
    write_reg(ADDR_CTRL, ctrl_of_set(set, 1'b1) | (with_rolloff ? CTRL_ROLLOFF_ENABLE : 32'h0));
    u_check.end_settings();
  endtask

  task automatic run_rolloff();
    localparam int SUSTAINED = 20;
    localparam int TOGGLES = 32;
    int gaps[10] = '{0, 1, 2, 3, 7, 20, 64, 127, 128, 129};
    int sources;
    int first_index;
    int phase_hits[16];
    int definite_before;
    int maybe_before;
    int new_before;
    longint stream_start;
    logic [31:0] value;
    power_up(4);
    if (!rolloff_present) begin
      fail($sformatf("the roll-off run needs the final drop, ID reads 0x%08h", id_value));
      return;
    end
    sources = NUM_ALINES + NUM_ROLLOFF_ALINES;

    // Give every bit of every curve register both values, no two registers alike
    progress("curve registers and ROLLOFF_ENABLE");
    check_curve(0, "after power-up");
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 16; s++) begin
        value = 32'h9E37_79B9 * (s + 1);
        write_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), pass == 0 ? value : ~value);
      end
      for (int s = 0; s < 16; s++) begin
        value = 32'h9E37_79B9 * (s + 1);
        expect_reg(ADDR_ROLLOFF_CURVE + 8'(4 * s), pass == 0 ? value : ~value, $sformatf("ROLLOFF_CURVE[%0d], pass %0d", s, pass));
      end
    end
    write_and_expect(ADDR_CTRL, CTRL_ROLLOFF_ENABLE, CTRL_ROLLOFF_ENABLE, "CTRL");
    expect_reg(ADDR_STATUS, STATUS_IDLE | STATUS_ROLLOFF, "STATUS with ROLLOFF_ENABLE set and no traffic");
    write_and_expect(ADDR_CTRL, 32'h0, 32'h0, "CTRL");
    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS with ROLLOFF_ENABLE cleared");

    load_pages(0, 0);
    load_pages(1, 1);
    load_curve(1);

    // Measure gains, latency and A-line rate with the roll-off on
    configure(0, 1'b1, 1'b0, 1'b1);
    u_stream.idle(4);
    progress($sformatf("streaming %0d back-to-back A-lines with the roll-off on", SUSTAINED));
    $display("FIGURE rolloff_from_ns %0d", $time);
    first_index = u_check.out_starts.size();
    fork
      begin
        for (int k = 0; k < SUSTAINED; k++) begin
          send(k % sources);
        end
        u_stream.idle(1);
      end
      begin
        wait_cycles(600);
        expect_reg(ADDR_STATUS, STATUS_WIN_PAGE0 | STATUS_PHASE_PAGE0 | STATUS_ROLLOFF, "STATUS during the roll-off stream");
      end
    join
    wait_quiet();
    $display("FIGURE rolloff_to_ns %0d", $time);
    if (u_check.out_starts.size() - first_index != SUSTAINED) begin
      fail($sformatf("%0d output A-lines, expected %0d", u_check.out_starts.size() - first_index, SUSTAINED));
    end else begin
      for (int k = first_index + 1; k < first_index + SUSTAINED; k++) begin
        if (u_check.out_starts[k] - u_check.out_starts[k - 1] != longint'(BEATS)) begin
          fail($sformatf("output starts %0d cycles apart with the roll-off on, expected %0d",
                         u_check.out_starts[k] - u_check.out_starts[k - 1], BEATS));
        end
      end
      $display("FIGURE cycles_per_aline %0d",
               (u_check.out_starts[first_index + SUSTAINED - 1] - u_check.out_starts[first_index]) / (SUSTAINED - 1));
    end

    // Restart the gain with every A-line, whatever the gap
    progress("set 1 with the roll-off on, gaps of 0 to 129 cycles");
    configure(1, 1'b1, 1'b0, 1'b1);
    for (int a = 0; a < sources; a++) begin
      send(a);
      u_stream.idle(gaps[a % 10]);
    end
    wait_quiet();

    // Toggle ROLLOFF_ENABLE once per A-line, in every phase of the A-line
    progress($sformatf("ROLLOFF_ENABLE written %0d times across %0d back-to-back A-lines", TOGGLES, TOGGLES + 2));
    configure(0, 1'b1);
    u_stream.idle(2);
    stream_start = u_check.cycle + 1;
    phase_hits = '{default: 0};
    definite_before = u_check.rolloff_starts.size();
    maybe_before = u_check.rolloff_maybe_starts.size();
    new_before = u_check.matched_new;
    fork
      begin
        // Step the source once per round so that every A-line meets both values
        for (int k = 0; k < TOGGLES + 2; k++) begin
          send((k + k / sources) % sources);
        end
        u_stream.idle(1);
      end
      begin
        for (int w = 0; w < TOGGLES; w++) begin
          wait_until_cycle(stream_start + 128 * (w + 1) + (w * 53) % 128);
          phase_hits[int'((u_check.cycle - stream_start) % 128) / 8]++;
          write_rolloff_enable(0, w % 2 == 0);
        end
      end
    join
    wait_quiet();
    foreach (phase_hits[b]) begin
      if (phase_hits[b] == 0) begin
        fail($sformatf("testbench: no ROLLOFF_ENABLE write in beats %0d to %0d", 8 * b, 8 * b + 7));
      end
    end
    progress($sformatf("%0d A-lines took the roll-off, %0d started during a write and %0d of those took the new value",
                       u_check.rolloff_starts.size() - definite_before, u_check.rolloff_maybe_starts.size() - maybe_before,
                       u_check.matched_new - new_before));

    // Load a new curve while only A-lines without the roll-off stream
    progress("curve 2 loaded while A-lines without the roll-off stream");
    configure(1, 1'b1);
    fork
      begin
        for (int k = 0; k < 20; k++) begin
          send((3 * k) % sources);
        end
        u_stream.idle(1);
      end
      begin
        wait_cycles(40);
        check_rolloff_in_use("with A-lines without the roll-off in flight");
        load_curve(2);
        repeat (4) begin
          check_rolloff_in_use("after the curve was loaded");
        end
      end
    join

    // Clear ROLLOFF_ENABLE right after the third of three roll-off A-lines
    // starts, then send two without. The bit must stay up until the third has
    // passed the roll-off unit and drop while the other two are still inside.
    progress("STATUS.ROLLOFF_IN_USE while the last roll-off A-lines drain");
    configure(0, 1'b1, 1'b0, 1'b1);
    check_rolloff_in_use("with ROLLOFF_ENABLE set");
    u_stream.idle(2);
    stream_start = u_check.cycle + 1;
    fork
      begin
        send(NUM_ALINES + 1);
        send(2);
        send(NUM_ALINES);
        send(4);
        send(5);
        u_stream.idle(1);
      end
      begin
        wait_until_cycle(stream_start + 256 + 3);
        write_rolloff_enable(0, 1'b0);
        while (u_check.cycle < stream_start + 512 + 460) begin
          check_rolloff_in_use("while the stream drains");
        end
      end
    join
    wait_quiet();
    check_rolloff_in_use("once the stream has left");
    progress($sformatf("STATUS.ROLLOFF_IN_USE judged high %0d times and low %0d times", rolloff_high_reads, rolloff_low_reads));
    if (rolloff_high_reads < 10 || rolloff_low_reads < 10) begin
      fail("testbench: too few STATUS reads on either side of the roll-off leaving");
    end

    // Keep ROLLOFF_ENABLE and the curve through a register-side reset
    progress("register-side reset with the roll-off on");
    configure(0, 1'b1, 1'b0, 1'b1);
    @(posedge reg_clk);
    #1.3;
    reset_pulse(1);
    expect_reg(ADDR_CTRL, CTRL_ENABLE | CTRL_ROLLOFF_ENABLE, "CTRL right after a register-side reset");
    expect_reg(ADDR_STATUS, STATUS_IDLE | STATUS_ROLLOFF, "STATUS after a register-side reset");
    check_curve(2, "after a register-side reset");
    send(6);
    u_stream.idle(1);
    wait_quiet();

    // Clear both with a core reset while roll-off A-lines are in flight
    progress("core reset with roll-off A-lines in flight");
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          send(NUM_ALINES + k % 2);
        end
        u_stream.idle(1);
      end
      begin
        wait_cycles(300);
        #1.7;
        reset_pulse(0);
        u_check.core_reset();
        expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS right after a core reset");
      end
    join
    u_check.announced.delete();
    wait_quiet();
    expect_reg(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    check_curve(0, "after a core reset");

    // Reload the curve and check one more A-line
    load_curve(1);
    configure(0, 1'b1, 1'b0, 1'b1);
    send(NUM_ALINES + 1);
    u_stream.idle(1);
    wait_quiet();
    configure(0, 1'b1);
    expect_reg(ADDR_STATUS, STATUS_IDLE, "STATUS after the roll-off run");
    check_counters("after the roll-off run");
  endtask

  // Run selection

  initial begin
    real watchdog_ns;
    $timeformat(-9, 1, " ns", 0);
    $readmemh("tests/cases/win_table.hex", win_table);
    $readmemh("tests/cases/phase0_table.hex", phase0_table);
    $readmemh("tests/cases/phase1_table.hex", phase1_table);
    $readmemh("tests/cases/cal_final.hex", cal_final);
    $readmemh("tests/cases/limit_win_table.hex", limit_win_table);
    $readmemh("tests/cases/limit_phase0_table.hex", limit_phase0_table);
    $readmemh("tests/cases/limit_phase1_table.hex", limit_phase1_table);
    $readmemh("tests/cases/limit_final.hex", limit_final);
    $readmemh("tests/cases/rolloff_curves.hex", rolloff_curves);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($urandom(seed));
    for (int set = 0; set < 4; set++) begin
      if (SET_WIN_PAGE[set] != SPEC_WIN_PAGE[set] || SET_PHASE_PAGE[set] != SPEC_PHASE_PAGE[set]
          || SET_FOLD[set] != SPEC_FOLD[set]) begin
        fail($sformatf("testbench: the case files give set %0d other settings than the specification", set));
      end
    end
    if (LATENCY != SPEC_LATENCY) begin
      fail($sformatf("testbench: the case files give latency %0d, the specification %0d", LATENCY, SPEC_LATENCY));
    end
    progress($sformatf("clk %0.3f ns, reg_clk %0.3f ns, seed %0d", clk_period, reg_period, seed));
    case (test_name)
      "workload":    run_workload();
      "calibration": run_calibration();
      "gaps":        run_gaps();
      "holes":       run_holes();
      "settings":    run_settings();
      "fold":        run_fold();
      "tables":      run_tables();
      "resets":      run_resets();
      "regs":        run_regs();
      "enable":      run_enable();
      "limits":      run_limits();
      "rolloff":     run_rolloff();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    real limit_ns;
    limit_ns = 4.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
