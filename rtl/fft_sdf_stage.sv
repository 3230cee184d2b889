// Single-path delay feedback butterfly stage

module fft_sdf_stage #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        butterfly,
  input  logic        rotate,
  input  logic [15:0] x_re,
  input  logic [15:0] x_im,
  output logic [15:0] y_re,
  output logic [15:0] y_im
);

  import fft_pkg::*;

  logic [31:0] line [DEPTH];
  logic [15:0] delayed_re;
  logic [15:0] delayed_im;
  logic [15:0] operand_re;
  logic [15:0] operand_im;

  assign delayed_re = line[DEPTH-1][15:0];
  assign delayed_im = line[DEPTH-1][31:16];

  // Rotate the new operand by -j
  assign operand_re = rotate ? x_im : x_re;
  assign operand_im = rotate ? neg16(x_re) : x_im;

  // Butterfly or fill, feedback through the delay line
  always_ff @(posedge clk) begin
    if (butterfly) begin
      line[0] <= {half_difference(delayed_im, operand_im), half_difference(delayed_re, operand_re)};
      y_re <= half_sum(delayed_re, operand_re);
      y_im <= half_sum(delayed_im, operand_im);
    end else begin
      line[0] <= {x_im, x_re};
      y_re <= delayed_re;
      y_im <= delayed_im;
    end
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

endmodule
