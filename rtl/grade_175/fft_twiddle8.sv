// Eight-point twiddle multiplier

module fft_twiddle8 (
  input  logic        clk,
  input  logic [1:0]  select,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  output logic [15:0] y_re,
  output logic [15:0] y_im
);

  import fft_pkg::*;

  // Quantized cos(pi/4) in Q1.14, the magnitude of both parts of W8^1 and W8^3
  localparam logic signed [15:0] SCALE = 16'sd11585;

  logic signed [31:0] scaled_re;
  logic signed [31:0] scaled_im;
  logic [13:0] low_re;
  logic [13:0] low_im;
  logic [1:0] next_carry_sum;
  logic [1:0] next_carry_difference;
  logic [1:0] next_carry_negated;
  logic signed [17:0] high_re;
  logic signed [17:0] high_im;
  logic [1:0] carry_sum;
  logic [1:0] carry_difference;
  logic [1:0] carry_negated;
  logic [15:0] held_re;
  logic [15:0] held_im;
  logic [19:0] total_sum;
  logic [19:0] total_difference;
  logic [19:0] total_negated;

  // Scale both parts
  assign scaled_re = $signed(a_re) * SCALE;
  assign scaled_im = $signed(a_im) * SCALE;

  // Add the 14 fraction bits of the three rounded combinations here
  // Only their carries reach the result, so the second stage adds the upper
  // 18 bits of each part and a carry of 0 to 2.
  assign low_re = scaled_re[13:0];
  assign low_im = scaled_im[13:0];
  assign next_carry_sum = 2'(({2'b00, low_re} + {2'b00, low_im} + 16'd8192) >> 14);
  assign next_carry_difference = 2'(({2'b00, low_im} + {2'b00, ~low_re} + 16'd8193) >> 14);
  assign next_carry_negated = 2'(({2'b00, ~low_re} + {2'b00, ~low_im} + 16'd8194) >> 14);

  // Register the upper bits of the scaled parts, the carries and the plain sample
  always_ff @(posedge clk) begin
    high_re <= scaled_re[31:14];
    high_im <= scaled_im[31:14];
    carry_sum <= next_carry_sum;
    carry_difference <= next_carry_difference;
    carry_negated <= next_carry_negated;
    held_re <= a_re;
    held_im <= a_im;
  end

  // Form the three rounded combinations, already shifted by 14
  assign total_sum = 20'(high_re) + 20'(high_im) + 20'(carry_sum);
  assign total_difference = 20'(high_im) + ~20'(high_re) + 20'(carry_difference);
  assign total_negated = ~20'(high_re) + ~20'(high_im) + 20'(carry_negated);

  // Select 0 passes, 1 is W8^2 (-j), 2 is W8^1, 3 is W8^3
  always_ff @(posedge clk) begin
    case (select)
      2'd1: begin
        y_re <= held_im;
        y_im <= neg16(held_re);
      end
      2'd2: begin
        y_re <= sat16(total_sum);
        y_im <= sat16(total_difference);
      end
      2'd3: begin
        y_re <= sat16(total_difference);
        y_im <= sat16(total_negated);
      end
      default: begin
        y_re <= held_re;
        y_im <= held_im;
      end
    endcase
  end

endmodule
