// IQ imbalance correction and calibration loop

module iq_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic [47:0] x_i,
  input  logic [47:0] x_q,
  input  logic        x_start,
  input  logic        x_frame,
  input  logic        x_sample,
  input  logic [11:0] x_tag,
  output logic [47:0] y_i,
  output logic [47:0] y_q,
  output logic        y_start,
  output logic        y_frame,
  output logic [11:0] y_tag,
  input  logic        cal_enable,
  input  logic        coef_load_g,
  input  logic        coef_load_p,
  input  logic [9:0]  coef_wdata,
  output logic [9:0]  coef_g,
  output logic [9:0]  coef_p
);

  logic               frame_x;
  logic               frame_err;
  logic               sample_x;
  logic               sample_y;
  logic               sample_err;
  logic               sample_sum;
  logic               start_x;
  logic [11:0]        tag_x;
  logic               gate_enable;
  logic               gclk;
  logic signed [15:0] d_g [4];
  logic signed [15:0] d_p [4];
  logic signed [17:0] sum_g;
  logic signed [17:0] sum_p;
  logic signed [21:0] acc_g;
  logic signed [21:0] acc_p;
  logic signed [22:0] next_g;
  logic signed [22:0] next_p;

  // Saturate to 22 bits
  function automatic logic signed [21:0] sat22(input logic signed [22:0] value);
    if (value[22] != value[21]) begin
      return value[22] ? 22'sh200000 : 22'sh1fffff;
    end
    return value[21:0];
  endfunction

  // Track frame, sample, start and tag through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x <= 1'b0;
      frame_err <= 1'b0;
      sample_x <= 1'b0;
      sample_y <= 1'b0;
      sample_err <= 1'b0;
      sample_sum <= 1'b0;
      start_x <= 1'b0;
      tag_x <= '0;
    end else begin
      frame_x <= x_frame;
      frame_err <= y_frame;
      sample_x <= x_sample;
      sample_y <= sample_x;
      sample_err <= sample_y;
      sample_sum <= sample_err;
      start_x <= x_start;
      tag_x <= x_tag;
    end
  end

  // Hand frame, start and tag to the window unit from flops on the table
  // port's reset, since they address the window memory
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      y_frame <= 1'b0;
      y_start <= 1'b0;
      y_tag <= '0;
    end else begin
      y_frame <= frame_x;
      y_start <= start_x;
      y_tag <= tag_x;
    end
  end

  // Clock the datapath until the last beat has reached the sum register
  assign gate_enable = x_frame | frame_x | y_frame | frame_err;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Correct each lane and form its error products
  for (genvar k = 0; k < 4; k++) begin : g_lane
    iq_lane u_lane (
      .clk    (gclk),
      .sample (x_sample),
      .in_i   (x_i[12*k+11:12*k]),
      .in_q   (x_q[12*k+11:12*k]),
      .g      (acc_g[21:12]),
      .p      (acc_p[21:12]),
      .y_i    (y_i[12*k+11:12*k]),
      .y_q    (y_q[12*k+11:12*k]),
      .d_g    (d_g[k]),
      .d_p    (d_p[k])
    );
  end

  // Sum the error products over the lanes
  always_ff @(posedge gclk) begin
    sum_g <= 18'(d_g[0]) + 18'(d_g[1]) + 18'(d_g[2]) + 18'(d_g[3]);
    sum_p <= 18'(d_p[0]) + 18'(d_p[1]) + 18'(d_p[2]) + 18'(d_p[3]);
  end

  // Subtract the error sum from the coefficients
  // The sum register holds a stale value while the gate is off, so the step
  // is taken only when it carries a valid beat. The accumulators stay on the
  // free clock, because a register load must reach them while the stream is idle.
  assign next_g = 23'(acc_g) - 23'(sum_g);
  assign next_p = 23'(acc_p) - 23'(sum_p);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_g <= '0;
      acc_p <= '0;
    end else begin
      if (coef_load_g) begin
        acc_g <= {coef_wdata, 12'd0};
      end else if (cal_enable && sample_sum) begin
        acc_g <= sat22(next_g);
      end
      if (coef_load_p) begin
        acc_p <= {coef_wdata, 12'd0};
      end else if (cal_enable && sample_sum) begin
        acc_p <= sat22(next_p);
      end
    end
  end

  assign coef_g = acc_g[21:12];
  assign coef_p = acc_p[21:12];

endmodule
