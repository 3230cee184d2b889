// IQ correction lane, 175 MHz grade

module iq_lane (
  input  logic               clk,
  input  logic               sample,
  input  logic [11:0]        in_i,
  input  logic [11:0]        in_q,

  // Coefficient copies, [0] for the I sum and [1] for the Q sum
  input  logic [1:0][9:0]    g,
  input  logic [1:0][9:0]    p,

  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q,
  output logic [14:0]        d_square_i,
  output logic [14:0]        d_square_q,
  output logic signed [11:0] d_cross_low,
  output logic signed [11:0] d_cross_high
);

  logic [11:0]        x_i;
  logic [11:0]        x_q;
  logic [3:0]         digit_i [6];
  logic [3:0]         digit_q [6];
  logic [5:0]         minus_i;
  logic [5:0]         minus_q;
  logic [5:0]         plus_q;
  logic [11:0]        carry_i;
  logic [11:0]        carry_q;
  logic [3:0]         pick_i [6];
  logic [3:0]         pick_q [6];
  logic [23:0]        row_i;
  logic [23:0]        row_q;
  logic [24:0]        sum_i;
  logic [24:0]        sum_q;
  logic signed [12:0] wide_i;
  logic signed [12:0] wide_q;
  logic signed [11:0] sat_i;
  logic signed [11:0] sat_q;
  logic signed [7:0]  e_i;
  logic signed [7:0]  e_q;

  // Recode three sample bits into a one-hot radix-4 digit
  // The bits are {minus two, minus one, plus two, plus one}, all zero for 0.
  function automatic logic [3:0] recode(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 4'b0001;
      3'b011:         return 4'b0010;
      3'b101, 3'b110: return 4'b0100;
      3'b100:         return 4'b1000;
      default:        return 4'b0000;
    endcase
  endfunction

  // Negate a digit
  function automatic logic [3:0] negate(input logic [3:0] digit);
    return {digit[1:0], digit[3:2]};
  endfunction

  // Select the partial product of one digit
  // A negative digit takes the inverted multiple, and its +1 comes from the
  // sample row. The sign bit leaves inverted, so that no row needs sign
  // extension.
  function automatic logic [10:0] partial(input logic [3:0] digit, input logic [9:0] coef);
    logic [9:0]  inverse;
    logic [10:0] multiple;
    inverse = ~coef;
    multiple = ({11{digit[0]}} & {coef[9], coef})
             | ({11{digit[1]}} & {coef, 1'b0})
             | ({11{digit[2]}} & {inverse[9], inverse})
             | ({11{digit[3]}} & {inverse, 1'b1});
    return {~multiple[10], multiple[9:0]};
  endfunction

  // Take holes as zero
  assign x_i = sample ? in_i : '0;
  assign x_q = sample ? in_q : '0;

  // Recode the samples
  for (genvar j = 0; j < 6; j++) begin : g_digit
    if (j == 0) begin : g_low
      assign digit_i[j] = recode({x_i[1:0], 1'b0});
      assign digit_q[j] = recode({x_q[1:0], 1'b0});
    end else begin : g_high
      assign digit_i[j] = recode(x_i[2*j+1:2*j-1]);
      assign digit_q[j] = recode(x_q[2*j+1:2*j-1]);
    end
    assign minus_i[j] = |digit_i[j][3:2];
    assign minus_q[j] = |digit_q[j][3:2];
    assign plus_q[j] = |digit_q[j][1:0];
  end

  // Count the +1 of each negative digit, two digits to a weight
  // The I sum takes the negative digits of x_i and x_q. The Q sum subtracts
  // x_q*g, so a positive digit of x_q is negative there.
  for (genvar j = 0; j < 6; j++) begin : g_carry
    assign carry_i[2*j] = minus_i[j] ^ minus_q[j];
    assign carry_i[2*j+1] = minus_i[j] & minus_q[j];
    assign carry_q[2*j] = minus_i[j] ^ plus_q[j];
    assign carry_q[2*j+1] = minus_i[j] & plus_q[j];
  end

  // Register the digits and the sample rows
  // A sample row holds x in its upper half and the carries below it.
  always_ff @(posedge clk) begin
    pick_i <= digit_i;
    pick_q <= digit_q;
    row_i <= {x_i, carry_i};
    row_q <= {x_q, carry_q};
  end

  // Sum x, x_i*g and x_q*p in one tree, and x, x_i*p and -x_q*g in another
  // The constant takes back the weight of the twelve inverted sign bits,
  // 2^11 + 2^13 + ... + 2^21.
  always_comb begin
    sum_i = {row_i[23], row_i} - 25'h2aa800;
    sum_q = {row_q[23], row_q} - 25'h2aa800;
    for (int j = 0; j < 6; j++) begin
      sum_i = sum_i + (25'(partial(pick_i[j], g[0])) << (2 * j));
      sum_i = sum_i + (25'(partial(pick_q[j], p[0])) << (2 * j));
      sum_q = sum_q + (25'(partial(pick_i[j], p[1])) << (2 * j));
      sum_q = sum_q + (25'(partial(negate(pick_q[j]), g[1])) << (2 * j));
    end
  end

  // Saturate to 12 bits
  assign wide_i = sum_i[24:12];
  assign wide_q = sum_q[24:12];

  always_comb begin
    if (wide_i[12] != wide_i[11]) begin
      sat_i = wide_i[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      sat_i = wide_i[11:0];
    end
    if (wide_q[12] != wide_q[11]) begin
      sat_q = wide_q[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      sat_q = wide_q[11:0];
    end
  end

  // Register the corrected sample
  always_ff @(posedge clk) begin
    y_i <= sat_i;
    y_q <= sat_q;
  end

  // Form the error products in parts
  // The lane sum subtracts the squares and adds the two halves of e_i*e_q,
  // split at bit 4 of e_q, so that each part here is a short product.
  assign e_i = y_i[11:4];
  assign e_q = y_q[11:4];

  always_ff @(posedge clk) begin
    d_square_i <= 15'(e_i * e_i);
    d_square_q <= 15'(e_q * e_q);
    d_cross_low <= 12'(e_i * $signed({1'b0, e_q[3:0]}));
    d_cross_high <= 12'(e_i * $signed(e_q[7:4]));
  end

endmodule
