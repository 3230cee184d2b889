// Register port bridge

module reg_bridge (
  // Register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        table_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        req_hold;
  logic        req_seen_low;
  logic        ack_sync;
  logic        take;
  logic        finish;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  logic        req_sync;
  logic        ack;
  logic [31:0] core_rdata;
  logic        busy;
  logic        abandoned;
  logic        answer;

  // Register side

  // The ack synchronizer resets to 1, so after a reset of this side alone
  // no request is taken until the core has really dropped its ack.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign take = reg_req && req_seen_low && !req_hold && !ack_sync;
  assign finish = req_hold && ack_sync;

  // Hold the request until the core answers
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_hold <= 1'b0;
      req_seen_low <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= finish;
      reg_rdata <= finish ? core_rdata : '0;
      if (take) begin
        req_hold <= 1'b1;
      end else if (finish) begin
        req_hold <= 1'b0;
      end
      if (finish) begin
        req_seen_low <= 1'b0;
      end else if (!reg_req) begin
        req_seen_low <= 1'b1;
      end
    end
  end

  // The payload has no reset and loads only when this side is idle, so an
  // access that the core has already sampled cannot be changed by a reset.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Core side

  // The request synchronizer has no reset so that a pending request
  // survives a core reset and is performed after it.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_hold),
    .q     (req_sync)
  );

  // Perform the access once per request
  // The payload is valid in the cycle of acc_valid, and the register file
  // copies what it keeps. The posted table buffer loads on acc_valid, so it
  // is gated by the table port's reset, which changes on clock edges alone,
  // and not by a flop with an asynchronous clear.
  assign acc_valid = req_sync && !ack && !busy && table_rst_n;
  assign acc_write = hold_write;
  assign acc_addr = hold_addr;
  assign acc_wdata = hold_wdata;

  // Mark an access whose request fell before it was answered, so that its
  // late answer cannot acknowledge the next request of the register side.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
    end else if (acc_done) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (acc_valid) begin
        busy <= 1'b1;
      end
      if (busy && !req_sync) begin
        abandoned <= 1'b1;
      end
    end
  end

  assign answer = acc_done && !abandoned;

  // Ack and read data have no core reset and fall only with the request,
  // so a performed access completes with its own data across a core reset.
  // The read data follows acc_rdata until ack rises and then holds, so the
  // answer loads it without a 32-bit enable. The register side reads it only
  // once it sees ack.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack <= 1'b0;
      core_rdata <= '0;
    end else begin
      if (answer) begin
        ack <= 1'b1;
      end
      if (!ack) begin
        core_rdata <= acc_rdata;
      end
    end
  end

endmodule
