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
  logic [15:0] held_re;
  logic [15:0] held_im;
  logic [33:0] total_sum;
  logic [33:0] total_difference;
  logic [33:0] total_negated;

  // Register the scaled parts and the plain sample
  always_ff @(posedge clk) begin
    scaled_re <= $signed(a_re) * SCALE;
    scaled_im <= $signed(a_im) * SCALE;
    held_re <= a_re;
    held_im <= a_im;
  end

  // Form the three rounded combinations
  assign total_sum = {{2{scaled_re[31]}}, scaled_re} + {{2{scaled_im[31]}}, scaled_im} + 34'd8192;
  assign total_difference = {{2{scaled_im[31]}}, scaled_im} - {{2{scaled_re[31]}}, scaled_re} + 34'd8192;
  assign total_negated = 34'd8192 - {{2{scaled_re[31]}}, scaled_re} - {{2{scaled_im[31]}}, scaled_im};

  // Select 0 passes, 1 is W8^2 (-j), 2 is W8^1, 3 is W8^3
  always_ff @(posedge clk) begin
    case (select)
      2'd1: begin
        y_re <= held_im;
        y_im <= neg16(held_re);
      end
      2'd2: begin
        y_re <= sat16(20'(total_sum >> 14));
        y_im <= sat16(20'(total_difference >> 14));
      end
      2'd3: begin
        y_re <= sat16(20'(total_difference >> 14));
        y_im <= sat16(20'(total_negated >> 14));
      end
      default: begin
        y_re <= held_re;
        y_im <= held_im;
      end
    endcase
  end

endmodule
