// Pipelined complex multiplier, Q1.14 coefficient

module fft_cmul (
  input  logic        clk,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] w_re,
  input  logic [15:0] w_sum,
  input  logic [15:0] w_difference,
  output logic [15:0] y_re,
  output logic [15:0] y_im
);

  import fft_pkg::*;

  logic [15:0] held_re;
  logic [15:0] held_im;
  logic [16:0] data_sum;
  logic [15:0] held_w_re;
  logic [15:0] held_w_sum;
  logic [15:0] held_w_difference;
  logic signed [32:0] shared_term;
  logic signed [31:0] re_term;
  logic signed [31:0] im_term;
  logic [33:0] total_re;
  logic [33:0] total_im;

  // Register the operands of the three-product form, which is exact:
  // re = w_re (a_re + a_im) - a_im (w_re + w_im)
  // im = w_re (a_re + a_im) + a_re (w_im - w_re)
  // The coefficient sums come from the table, so the table path has no adder.
  always_ff @(posedge clk) begin
    held_re <= a_re;
    held_im <= a_im;
    data_sum <= {a_re[15], a_re} + {a_im[15], a_im};
    held_w_re <= w_re;
    held_w_sum <= w_sum;
    held_w_difference <= w_difference;
  end

  // Register the products
  always_ff @(posedge clk) begin
    shared_term <= $signed(held_w_re) * $signed(data_sum);
    re_term <= $signed(held_im) * $signed(held_w_sum);
    im_term <= $signed(held_re) * $signed(held_w_difference);
  end

  // Round half up and clamp
  assign total_re = {shared_term[32], shared_term} - {{2{re_term[31]}}, re_term} + 34'd8192;
  assign total_im = {shared_term[32], shared_term} + {{2{im_term[31]}}, im_term} + 34'd8192;

  always_ff @(posedge clk) begin
    y_re <= sat16(20'(total_re >> 14));
    y_im <= sat16(20'(total_im >> 14));
  end

endmodule
