// Transform arithmetic helpers

package fft_pkg;

  // Negate with saturation, so -32768 maps to 32767
  function automatic logic [15:0] neg16(input logic [15:0] value);
    logic [15:0] result;
    result = ~value + 16'd1;
    if (value == 16'h8000) begin
      result = 16'h7fff;
    end
    return result;
  endfunction

  // Halved sum, exact in 16 bits
  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    return 16'(({a[15], a} + {b[15], b}) >> 1);
  endfunction

  // Halved difference, exact in 16 bits
  function automatic logic [15:0] half_difference(input logic [15:0] a, input logic [15:0] b);
    return 16'(({a[15], a} - {b[15], b}) >> 1);
  endfunction

  // Clamp a 20-bit value to the 16-bit range
  function automatic logic [15:0] sat16(input logic [19:0] value);
    logic [15:0] result;
    result = value[15:0];
    if (value[19:15] != 5'b00000 && value[19:15] != 5'b11111) begin
      result = value[19] ? 16'h8000 : 16'h7fff;
    end
    return result;
  endfunction

endpackage
