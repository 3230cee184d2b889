// Register port host

module register_host
  import coypu_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        judge,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // Bound from reg_req rising to reg_ack seen, in reg_clk cycles. The previous
  // transfer's ack takes up to 3 cycles to fall and be seen through the ack
  // synchronizer, the request is registered in 1, the core side needs about
  // 6 clk cycles (2 synchronizer stages, the access, acc_done, ack), which is
  // up to 2 reg_clk cycles with the capture edge, the ack synchronizer takes
  // 2 more and reg_ack is registered in 1. That makes 9, and 1 is left for a
  // granted table read, which takes a few more clk cycles. A core reset during
  // the transfer adds its length and the release synchronizer, 3 more.
  localparam int ACK_BOUND = 10;
  localparam int CORE_RESET_ALLOWANCE = 3;

  longint cycle = 0;
  int     worst_wait = 0;
  int     accesses = 0;
  logic   request_seen = 1'b0;
  logic   ack_before = 1'b0;
  int     core_resets = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
  end

  // Sample the request at the edge that the bridge sees
  always @(posedge reg_clk) begin
    cycle <= cycle + 1;
    request_seen <= reg_req;
  end

  always @(negedge rst_n) begin
    core_resets++;
  end

  // Check the port in every cycle
  always @(negedge reg_clk) begin
    if (judge) begin
      if (!reg_ack && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is 0x%08h while reg_ack is 0", reg_rdata));
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack && ack_before) begin
        fail("reg_ack is high for more than one reg_clk cycle");
      end
      if (reg_ack && !request_seen) begin
        fail("reg_ack without a request held at the preceding edge");
      end
      if (reg_ack && !reg_rst_n) begin
        fail("reg_ack during a register-side reset");
      end
    end
    ack_before <= reg_ack;
  end

  // Drive idle values, with garbage on the payload
  function automatic void release_port();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endfunction

  // One transfer; done is 0 when a register-side reset cut it off. With hold set
  // the request is raised and kept through a register-side reset.
  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic done, input logic hold = 1'b0);
    longint raised;
    int waited;
    int resets_before;
    int bound;
    string kind;
    done = 1'b0;
    rdata = 32'h0;
    kind = write ? "write" : "read";
    @(negedge reg_clk);
    while (!reg_rst_n && !hold) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    raised = cycle;
    resets_before = core_resets;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n && hold) begin
        raised = cycle;
      end
      waited = int'(cycle - raised);
      if (!reg_rst_n && !hold) begin
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      if (waited > ACK_BOUND + 200) begin
        fail($sformatf("no reg_ack for %s 0x%02h after %0d reg_clk cycles", kind, addr, waited));
        break;
      end
    end
    release_port();
    bound = ACK_BOUND + (core_resets != resets_before || !rst_n ? CORE_RESET_ALLOWANCE : 0);
    if (done) begin
      accesses++;
      if (waited > worst_wait) begin
        worst_wait = waited;
      end
      if (waited > bound) begin
        fail($sformatf("%s 0x%02h acknowledged after %0d reg_clk cycles, bound %0d",
                       kind, addr, waited, bound));
      end
      if (write && rdata !== 32'h0) begin
        fail($sformatf("write 0x%02h acknowledged with reg_rdata 0x%08h", addr, rdata));
      end
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic done;
    transfer(1'b1, addr, wdata, unused, done);
    if (!done && reg_rst_n) begin
      fail($sformatf("write 0x%02h was not acknowledged", addr));
    end
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    logic done;
    transfer(1'b0, addr, 32'h0, rdata, done);
    if (!done && reg_rst_n) begin
      fail($sformatf("read 0x%02h was not acknowledged", addr));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(addr, value);
    check_equal(what, value, expected);
  endtask

endmodule
