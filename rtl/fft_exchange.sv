// Radix-4 lane exchange

module fft_exchange (
  input  logic        clk,
  input  logic [6:0]  position,
  input  logic [63:0] y_re,
  input  logic [63:0] y_im,
  output logic [63:0] x_re,
  output logic [63:0] x_im
);

  import fft_pkg::*;

  logic [3:0][15:0] captured_re;
  logic [3:0][15:0] captured_im;
  logic [3:1][15:0] coef_re;
  logic [3:1][15:0] coef_sum;
  logic [3:1][15:0] coef_difference;
  logic [3:0][15:0] rotated_re;
  logic [3:0][15:0] rotated_im;
  logic [2:0][15:0] lane0_re;
  logic [2:0][15:0] lane0_im;
  logic [3:0][15:0] even_odd_re;
  logic [3:0][15:0] even_odd_im;
  logic [15:0] turned_re;
  logic [15:0] turned_im;

  // Capture the lane outputs
  always_ff @(posedge clk) begin
    captured_re <= y_re;
    captured_im <= y_im;
  end

  // Twiddle lanes 1 to 3 by W512^(k * bin)
  for (genvar k = 1; k < 4; k++) begin : g_twiddle
    fft_twiddle_rom #(.TABLE(k + 1)) u_rom (
      .index        (position),
      .w_re         (coef_re[k]),
      .w_sum        (coef_sum[k]),
      .w_difference (coef_difference[k])
    );

    fft_cmul u_cmul (
      .clk          (clk),
      .a_re         (captured_re[k]),
      .a_im         (captured_im[k]),
      .w_re         (coef_re[k]),
      .w_sum        (coef_sum[k]),
      .w_difference (coef_difference[k]),
      .y_re         (rotated_re[k]),
      .y_im         (rotated_im[k])
    );
  end

  // Delay lane 0 by the multiplier latency
  always_ff @(posedge clk) begin
    lane0_re <= {lane0_re[1:0], captured_re[0]};
    lane0_im <= {lane0_im[1:0], captured_im[0]};
  end

  assign rotated_re[0] = lane0_re[2];
  assign rotated_im[0] = lane0_im[2];

  // First radix-2 level: lanes 0 and 2, lanes 1 and 3
  always_ff @(posedge clk) begin
    even_odd_re[0] <= half_sum(rotated_re[0], rotated_re[2]);
    even_odd_im[0] <= half_sum(rotated_im[0], rotated_im[2]);
    even_odd_re[1] <= half_difference(rotated_re[0], rotated_re[2]);
    even_odd_im[1] <= half_difference(rotated_im[0], rotated_im[2]);
    even_odd_re[2] <= half_sum(rotated_re[1], rotated_re[3]);
    even_odd_im[2] <= half_sum(rotated_im[1], rotated_im[3]);
    even_odd_re[3] <= half_difference(rotated_re[1], rotated_re[3]);
    even_odd_im[3] <= half_difference(rotated_im[1], rotated_im[3]);
  end

  // Second level, with the odd difference turned by -j
  assign turned_re = even_odd_im[3];
  assign turned_im = neg16(even_odd_re[3]);

  always_ff @(posedge clk) begin
    x_re[15:0] <= half_sum(even_odd_re[0], even_odd_re[2]);
    x_im[15:0] <= half_sum(even_odd_im[0], even_odd_im[2]);
    x_re[31:16] <= half_sum(even_odd_re[1], turned_re);
    x_im[31:16] <= half_sum(even_odd_im[1], turned_im);
    x_re[47:32] <= half_difference(even_odd_re[0], even_odd_re[2]);
    x_im[47:32] <= half_difference(even_odd_im[0], even_odd_im[2]);
    x_re[63:48] <= half_difference(even_odd_re[1], turned_re);
    x_im[63:48] <= half_difference(even_odd_im[1], turned_im);
  end

endmodule
