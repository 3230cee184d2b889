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

  // Radix-4 digit of a multiplier: its sign, and a magnitude of two or one
  typedef struct packed {
    logic negate;
    logic two;
    logic one;
  } digit_t;

  logic [16:0] data_sum;
  logic [18:0] sum_bits;
  logic [16:0] re_bits;
  logic [16:0] im_bits;
  digit_t [8:0] sum_digits;
  digit_t [7:0] re_digits;
  digit_t [7:0] im_digits;
  logic [15:0] held_w_re;
  logic [15:0] held_w_sum;
  logic [15:0] held_w_difference;
  logic signed [32:0] shared_term;
  logic signed [31:0] re_term;
  logic signed [31:0] im_term;
  logic [33:0] total_re;
  logic [33:0] total_im;

  // Recode bits 2k+1, 2k and 2k-1 of a multiplier into digit k
  function automatic digit_t recode(input logic [2:0] bits);
    digit_t digit;
    digit.negate = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  // Multiply a coefficient by the first count digits, modulo 2^33
  // Each partial product keeps 17 bits with its sign bit inverted, and the
  // constant term restores the sign extension of all of them.
  function automatic logic [32:0] product(input digit_t [8:0] digits, input int count,
                                          input logic [15:0] coefficient);
    logic [32:0] total;
    logic [16:0] magnitude;
    logic [16:0] row;

    total = '0;
    for (int k = 0; k < 9; k++) begin
      if (k < count) begin
        magnitude = digits[k].one ? {coefficient[15], coefficient} :
                    digits[k].two ? {coefficient, 1'b0} : 17'd0;
        row = magnitude ^ {17{digits[k].negate}};
        total = total + (33'({~row[16], row[15:0]}) << (2 * k)) + (33'(digits[k].negate) << (2 * k))
              - (33'd1 << (2 * k + 16));
      end
    end
    return total;
  endfunction

  // Register the operands of the three-product form, which is exact:
  // re = w_re (a_re + a_im) - a_im (w_re + w_im)
  // im = w_re (a_re + a_im) + a_re (w_im - w_re)
  // The coefficient sums come from the table, so the table path has no adder.
  // The data are recoded here, where they have time to spare, so that the
  // product stage starts at its partial product selects.
  assign data_sum = {a_re[15], a_re} + {a_im[15], a_im};
  assign sum_bits = {data_sum[16], data_sum, 1'b0};
  assign re_bits = {a_re, 1'b0};
  assign im_bits = {a_im, 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      sum_digits[k] <= recode(sum_bits[2*k +: 3]);
    end
    for (int k = 0; k < 8; k++) begin
      re_digits[k] <= recode(re_bits[2*k +: 3]);
      im_digits[k] <= recode(im_bits[2*k +: 3]);
    end
    held_w_re <= w_re;
    held_w_sum <= w_sum;
    held_w_difference <= w_difference;
  end

  // Register the products
  always_ff @(posedge clk) begin
    shared_term <= product(sum_digits, 9, held_w_re);
    re_term <= 32'(product({3'b000, im_digits}, 8, held_w_sum));
    im_term <= 32'(product({3'b000, re_digits}, 8, held_w_difference));
  end

  // Round half up and clamp
  assign total_re = {shared_term[32], shared_term} - {{2{re_term[31]}}, re_term} + 34'd8192;
  assign total_im = {shared_term[32], shared_term} + {{2{im_term[31]}}, im_term} + 34'd8192;

  always_ff @(posedge clk) begin
    y_re <= sat16(20'(total_re >> 14));
    y_im <= sat16(20'(total_im >> 14));
  end

endmodule
