// Unknown outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real REG_PERIOD = 25.0;
  localparam real REG_PHASE = 1.3;
  localparam int RESET_REG_CYCLES = 3;
  localparam int ALINES = 2;
  localparam int BEATS = 128;
  localparam int HOLE_BEAT = 37;
  localparam int LATENCY = 302;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [31:0] ID_BASE = 32'h434F_4400;

  // Clocks, resets and test pins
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Output checks
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int valid_cycles = 0;
  int start_cycles = 0;
  int unknown_data_beats = 0;
  int acks = 0;

  int unknown_count [string];
  real unknown_first [string];

  task automatic report_unknown(string name, string value);
    failures++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      $display("xcheck: %0.1f ns: %s is unknown (%s)", $realtime, name, value);
    end
    unknown_count[name]++;
  endtask

  int nonzero_count = 0;

  task automatic report_nonzero(string what);
    failures++;
    if (nonzero_count == 0) begin
      $display("xcheck: %0.1f ns: %s is not zero", $realtime, what);
    end
    nonzero_count++;
  endtask

  task automatic check_core_outputs;
    samples++;
    if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
    if ($isunknown(out_start)) report_unknown("out_start", $sformatf("%b", out_start));
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    // Count unknown data in valid beats without failing, because the bench
    // loads no window or phase table and the memories start unknown.
    if (out_valid === 1'b1) begin
      if ($isunknown({out_i, out_q})) unknown_data_beats++;
    end else begin
      if ($isunknown(out_i)) report_unknown("out_i", $sformatf("%h", out_i));
      if ($isunknown(out_q)) report_unknown("out_q", $sformatf("%h", out_q));
      if ((out_i | out_q) != '0) report_nonzero("out_i/out_q without out_valid");
    end
  endtask

  task automatic check_port_outputs;
    samples++;
    if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
    if ($isunknown(reg_rdata)) report_unknown("reg_rdata", $sformatf("%b", reg_rdata));
    if (reg_ack === 1'b0 && reg_rdata != '0) report_nonzero("reg_rdata without reg_ack");
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
  endtask

  // Sample between the rising edges, where zero-delay outputs have settled
  always @(negedge clk) begin
    if (checking) begin
      check_core_outputs();
      if (out_valid === 1'b1) valid_cycles++;
      if (out_start === 1'b1) start_cycles++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check_port_outputs();
      if (reg_ack === 1'b1) acks++;
    end
  end

  // Register port host
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("xcheck: no reg_ack for the access to 0x%02h after %0d cycles", addr, ACK_TIMEOUT);
        failures++;
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Sample stream with one hole
  task automatic send_alines;
    int unsigned state;
    state = 32'h1234_5678;
    for (int aline = 0; aline < ALINES; aline++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        @(posedge clk);
        #0.5;
        in_start = (beat == 0);
        in_valid = !(aline == 1 && beat == HOLE_BEAT);
        for (int lane = 0; lane < 4; lane++) begin
          state = state * 1664525 + 1013904223;
          in_i[12*lane +: 12] = state[27:16];
          in_q[12*lane +: 12] = state[11:0];
        end
      end
    end
    @(posedge clk);
    #0.5;
    in_start = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
  endtask

  logic [31:0] rdata;

  initial begin
    // Apply both resets together for the minimum length, both clocks running
    $display("xcheck: both resets asserted for %0d reg_clk cycles", RESET_REG_CYCLES);
    #(RESET_REG_CYCLES * REG_PERIOD);
    checking = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("xcheck: %0.1f ns: resets released, checking every clock cycle", $realtime);

    // Enable the stream
    access(1'b1, ADDR_CTRL, 32'h1, rdata);
    access(1'b0, ADDR_CTRL, 32'h0, rdata);
    $display("xcheck: %0.1f ns: CTRL reads 0x%08h", $realtime, rdata);
    if (rdata !== 32'h1) begin
      $display("xcheck: CTRL should read 0x00000001");
      failures++;
    end

    // Send the stream while the register port reads ID
    fork
      send_alines();
      begin
        repeat (20) @(posedge reg_clk);
        access(1'b0, ADDR_ID, 32'h0, rdata);
        $display("xcheck: %0.1f ns: ID reads 0x%08h in mid-stream", $realtime, rdata);
        // Accept either revision, since their IDs differ in bit 0
        if (rdata[31:1] !== ID_BASE[31:1]) begin
          $display("xcheck: ID should read 0x%08h", ID_BASE);
          failures++;
        end
      end
    join
    $display("xcheck: %0.1f ns: %0d A-lines sent", $realtime, ALINES);

    // Wait for the A-lines to leave
    repeat (LATENCY + 16) @(posedge clk);
    access(1'b0, ADDR_STATUS, 32'h0, rdata);
    $display("xcheck: %0.1f ns: STATUS reads 0x%08h", $realtime, rdata);
    repeat (4) @(posedge reg_clk);
    checking = 1'b0;

    // Judge the run
    $display("xcheck: %0d samples, out_valid high for %0d cycles, out_start %0d, reg_ack %0d",
             samples, valid_cycles, start_cycles, acks);
    $display("xcheck: %0d valid beats carried unknown data (tables not loaded)", unknown_data_beats);
    if (nonzero_count > 0) begin
      $display("xcheck: data not held at zero in %0d samples", nonzero_count);
    end
    foreach (unknown_count[name]) begin
      $display("xcheck: %s unknown in %0d samples from %0.1f ns on", name, unknown_count[name], unknown_first[name]);
    end
    if (valid_cycles != ALINES * BEATS || start_cycles != ALINES) begin
      $display("xcheck: the stream should give %0d valid cycles and %0d starts", ALINES * BEATS, ALINES);
      failures++;
    end
    if (acks != 4) begin
      $display("xcheck: 4 acknowledges expected");
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS: no unknown output after reset");
    end else begin
      $display("XCHECK FAIL: %0d faults", failures);
      $error("unknown or missing outputs");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog expired");
    $error("watchdog");
    $finish;
  end

endmodule
