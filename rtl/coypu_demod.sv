// Coypu-DEMOD comb demodulator

module coypu_demod
  import coypu_revision_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,

  // Sample stream
  input  logic                in_valid,
  input  logic                in_start,
  input  logic [12*LANES-1:0] in_i,
  input  logic [12*LANES-1:0] in_q,

  // Depth stream
  output logic                out_valid,
  output logic                out_start,
  output logic [16*LANES-1:0] out_i,
  output logic [16*LANES-1:0] out_q,

  // Register port
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out
);

  localparam int TAG_W = 12;
  localparam int IN_W = 12 * LANES;
  localparam int OUT_W = 16 * LANES;

  // verilator lint_off SYNCASYNCNET
  logic             core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic             table_rst_n;
  logic             port_rst_n;

  logic             pin_valid;
  logic             pin_start;
  logic [IN_W-1:0]  pin_i;
  logic [IN_W-1:0]  pin_q;

  logic [IN_W-1:0]  x_i;
  logic [IN_W-1:0]  x_q;
  logic             x_start;
  logic             x_frame;
  logic             x_sample;
  logic [TAG_W-1:0] x_tag;
  logic             accept;
  logic             hole;
  logic             start_in_aline;
  logic             stray_beat;

  logic [IN_W-1:0]  y_i;
  logic [IN_W-1:0]  y_q;
  logic             y_start;
  logic             y_frame;
  logic [TAG_W-1:0] y_tag;

  logic [OUT_W-1:0] z_i;
  logic [OUT_W-1:0] z_q;
  logic             z_start;
  logic             z_frame;
  logic [TAG_W-1:0] z_tag;

  logic [OUT_W-1:0] f_i;
  logic [OUT_W-1:0] f_q;
  logic             f_start;
  logic             f_frame;
  logic [TAG_W-1:0] f_tag;

  logic [OUT_W-1:0] u_i;
  logic [OUT_W-1:0] u_q;
  logic             u_start;
  logic             u_frame;
  logic [TAG_W-1:0] u_tag;

  logic [OUT_W-1:0] p_i;
  logic [OUT_W-1:0] p_q;
  logic             p_start;
  logic             p_frame;
  logic [TAG_W-1:0] p_tag;

  logic [OUT_W-1:0] r_i;
  logic [OUT_W-1:0] r_q;
  logic             r_start;
  logic             r_frame;
  // verilator lint_off UNUSEDSIGNAL
  logic [TAG_W-1:0] r_tag;
  // verilator lint_on UNUSEDSIGNAL

  logic             ctrl_enable;
  logic             cal_enable;
  logic             win_page;
  logic             phase_page;
  logic [8:0]       fold_offset;
  logic             rolloff_enable;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0][31:0] rolloff_curve;
  // verilator lint_on UNUSEDSIGNAL
  logic             rolloff_busy;
  logic             coef_load_g;
  logic             coef_load_p;
  logic [9:0]       coef_wdata;
  logic [9:0]       coef_g;
  logic [9:0]       coef_p;

  logic             idle;
  logic [1:0]       win_page_in_use;
  logic [1:0]       phase_page_in_use;
  logic             win_done;
  logic             win_done_page;
  logic             phase_done;
  logic             phase_done_page;

  logic             win_tbl_req;
  logic             win_tbl_grant;
  logic             win_tbl_rvalid;
  logic [63:0]      win_tbl_rdata;
  logic             phase_tbl_req;
  logic             phase_tbl_sel;
  logic             phase_tbl_grant;
  logic             phase_tbl_rvalid;
  logic [63:0]      phase_tbl_rdata;
  logic             tbl_write;
  logic [7:0]       tbl_addr;
  logic [63:0]      tbl_wdata;

  logic             acc_valid;
  logic             acc_write;
  logic [7:0]       acc_addr;
  logic [31:0]      acc_wdata;
  logic             acc_done;
  logic [31:0]      acc_rdata;

  // Reset synchronizers
  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Table port reset
  // The flops that drive the table memories' enables, write enables and
  // addresses, and every flop that the posted buffer loads from, are reset
  // through this flop, on clock edges alone, so that a reset reaching them at
  // different times cannot write a mixed word. It also gates the register
  // accesses. It releases on the edge after the core reset, ahead of the
  // first access and of the first window read.
  always_ff @(posedge clk) begin
    table_rst_n <= core_rst_n;
  end

  // Input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
      pin_start <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_start <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    pin_i <= in_i;
    pin_q <= in_q;
  end

  // Framing and tag capture
  stream_framer #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_framer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (pin_valid),
    .in_start       (pin_start),
    .in_i           (pin_i),
    .in_q           (pin_q),
    .enable         (ctrl_enable),
    .settings       ({rolloff_enable, fold_offset, phase_page, win_page}),
    .x_i            (x_i),
    .x_q            (x_q),
    .x_start        (x_start),
    .x_frame        (x_frame),
    .x_sample       (x_sample),
    .x_tag          (x_tag),
    .accept         (accept),
    .hole           (hole),
    .start_in_aline (start_in_aline),
    .stray_beat     (stray_beat)
  );

  // Data path
  iq_correct u_iq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .table_rst_n (table_rst_n),
    .scan_en     (scan_en),
    .x_i         (x_i),
    .x_q         (x_q),
    .x_start     (x_start),
    .x_frame     (x_frame),
    .x_sample    (x_sample),
    .x_tag       (x_tag),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_start     (y_start),
    .y_frame     (y_frame),
    .y_tag       (y_tag),
    .cal_enable  (cal_enable),
    .coef_load_g (coef_load_g),
    .coef_load_p (coef_load_p),
    .coef_wdata  (coef_wdata),
    .coef_g      (coef_g),
    .coef_p      (coef_p)
  );

  window_mult u_window (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .table_rst_n (table_rst_n),
    .scan_en    (scan_en),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_start    (y_start),
    .y_frame    (y_frame),
    .y_tag      (y_tag),
    .z_i        (z_i),
    .z_q        (z_q),
    .z_start    (z_start),
    .z_frame    (z_frame),
    .z_tag      (z_tag),
    .tbl_req    (win_tbl_req),
    .tbl_write  (tbl_write),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_grant  (win_tbl_grant),
    .tbl_rvalid (win_tbl_rvalid),
    .tbl_rdata  (win_tbl_rdata),
    .done       (win_done),
    .done_page  (win_done_page)
  );

  fft512 u_fft (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .z_i     (z_i),
    .z_q     (z_q),
    .z_start (z_start),
    .z_frame (z_frame),
    .z_tag   (z_tag),
    .f_i     (f_i),
    .f_q     (f_q),
    .f_start (f_start),
    .f_frame (f_frame),
    .f_tag   (f_tag)
  );

  fold_unwrap u_unwrap (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .f_i     (f_i),
    .f_q     (f_q),
    .f_start (f_start),
    .f_frame (f_frame),
    .f_tag   (f_tag),
    .u_i     (u_i),
    .u_q     (u_q),
    .u_start (u_start),
    .u_frame (u_frame),
    .u_tag   (u_tag)
  );

  phase_correct u_phase (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .table_rst_n (table_rst_n),
    .scan_en    (scan_en),
    .u_i        (u_i),
    .u_q        (u_q),
    .u_start    (u_start),
    .u_frame    (u_frame),
    .u_tag      (u_tag),
    .p_i        (p_i),
    .p_q        (p_q),
    .p_start    (p_start),
    .p_frame    (p_frame),
    .p_tag      (p_tag),
    .tbl_req    (phase_tbl_req),
    .tbl_write  (tbl_write),
    .tbl_sel    (phase_tbl_sel),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_grant  (phase_tbl_grant),
    .tbl_rvalid (phase_tbl_rvalid),
    .tbl_rdata  (phase_tbl_rdata),
    .done       (phase_done),
    .done_page  (phase_done_page)
  );

  // Roll-off slot of the revision
  // The gain and its curve exist in the final drop only. Both branches are
  // named u_rolloff, so the unit keeps one path in both revisions.
  if (ROLLOFF_PRESENT) begin : u_rolloff
    rolloff u_gain (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .p_i     (p_i),
      .p_q     (p_q),
      .p_start (p_start),
      .p_frame (p_frame),
      .p_tag   (p_tag),
      .r_i     (r_i),
      .r_q     (r_q),
      .r_start (r_start),
      .r_frame (r_frame),
      .r_tag   (r_tag),
      .curve   (rolloff_curve)
    );
  end else begin : u_rolloff
    rolloff_delay u_delay (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .p_i     (p_i),
      .p_q     (p_q),
      .p_start (p_start),
      .p_frame (p_frame),
      .p_tag   (p_tag),
      .r_i     (r_i),
      .r_q     (r_q),
      .r_start (r_start),
      .r_frame (r_frame),
      .r_tag   (r_tag)
    );
  end

  // Output register, data held at zero between frames
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= r_frame;
      out_start <= r_start;
      out_i <= r_frame ? r_i : '0;
      out_q <= r_frame ? r_q : '0;
    end
  end

  // Occupancy status
  aline_tracker u_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .accept            (accept),
    .accept_win_page   (x_tag[0]),
    .accept_phase_page (x_tag[1]),
    .accept_rolloff    (x_tag[11]),
    .win_done          (win_done),
    .win_done_page     (win_done_page),
    .phase_done        (phase_done),
    .phase_done_page   (phase_done_page),
    .rolloff_tag       (r_tag[11]),
    .out_valid         (out_valid),
    .out_start         (out_start),
    .idle              (idle),
    .win_page_in_use   (win_page_in_use),
    .phase_page_in_use (phase_page_in_use),
    .rolloff_busy      (rolloff_busy)
  );

  // Register port
  reg_bridge u_bridge (
    .reg_clk     (reg_clk),
    .reg_rst_n   (port_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .table_rst_n (table_rst_n),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_rdata   (acc_rdata)
  );

  reg_file u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .table_rst_n       (table_rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .ctrl_enable       (ctrl_enable),
    .cal_enable        (cal_enable),
    .win_page          (win_page),
    .phase_page        (phase_page),
    .fold_offset       (fold_offset),
    .rolloff_enable    (rolloff_enable),
    .rolloff_curve     (rolloff_curve),
    .coef_load_g       (coef_load_g),
    .coef_load_p       (coef_load_p),
    .coef_wdata        (coef_wdata),
    .coef_g            (coef_g),
    .coef_p            (coef_p),
    .accept            (accept),
    .hole              (hole),
    .start_in_aline    (start_in_aline),
    .stray_beat        (stray_beat),
    .idle              (idle),
    .win_page_in_use   (win_page_in_use),
    .phase_page_in_use (phase_page_in_use),
    .rolloff_busy      (rolloff_busy),
    .win_tbl_req       (win_tbl_req),
    .win_tbl_grant     (win_tbl_grant),
    .win_tbl_rvalid    (win_tbl_rvalid),
    .win_tbl_rdata     (win_tbl_rdata),
    .phase_tbl_req     (phase_tbl_req),
    .phase_tbl_sel     (phase_tbl_sel),
    .phase_tbl_grant   (phase_tbl_grant),
    .phase_tbl_rvalid  (phase_tbl_rvalid),
    .phase_tbl_rdata   (phase_tbl_rdata),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
