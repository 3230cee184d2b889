// Pipelined 16-bit complex multiply

module cmul16 (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  logic signed [8:0]  w_re_lo;
  logic signed [8:0]  w_im_lo;
  logic signed [7:0]  w_re_hi;
  logic signed [7:0]  w_im_hi;
  logic signed [24:0] re_lo;
  logic signed [24:0] re_hi;
  logic signed [24:0] im_lo;
  logic signed [24:0] im_hi;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  // Drop the 14 fraction bits and saturate to 16 bits
  function automatic logic signed [15:0] scale_sat16(input logic signed [32:0] value);
    logic signed [18:0] shifted;

    shifted = 19'(value >>> 14);
    if (shifted[18:15] != {4{shifted[15]}}) begin
      return shifted[18] ? 16'sh8000 : 16'sh7fff;
    end
    return shifted[15:0];
  endfunction

  // Split each coefficient into an unsigned low and a signed high byte
  assign w_re_lo = {1'b0, w_re[7:0]};
  assign w_im_lo = {1'b0, w_im[7:0]};
  assign w_re_hi = w_re[15:8];
  assign w_im_hi = w_im[15:8];

  // Register the byte products, paired as they add up
  always_ff @(posedge clk) begin
    re_lo <= a_re * w_re_lo - a_im * w_im_lo;
    re_hi <= a_re * w_re_hi - a_im * w_im_hi;
    im_lo <= a_re * w_im_lo + a_im * w_re_lo;
    im_hi <= a_re * w_im_hi + a_im * w_re_hi;
  end

  // Join the halves with the rounding constant, then saturate
  assign sum_re = 33'(re_lo) + (33'(re_hi) <<< 8) + 33'sd8192;
  assign sum_im = 33'(im_lo) + (33'(im_hi) <<< 8) + 33'sd8192;

  always_ff @(posedge clk) begin
    y_re <= scale_sat16(sum_re);
    y_im <= scale_sat16(sum_im);
  end

endmodule
