// IQ correction lane

module iq_lane (
  input  logic               clk,
  input  logic               sample,
  input  logic [11:0]        in_i,
  input  logic [11:0]        in_q,
  input  logic signed [9:0]  g,
  input  logic signed [9:0]  p,
  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q,
  output logic signed [15:0] d_g,
  output logic signed [15:0] d_p
);

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic [5:0]         one_i;
  logic [5:0]         two_i;
  logic [5:0]         one_q;
  logic [5:0]         two_q;
  logic [5:0]         neg_i;
  logic [5:0]         neg_q;
  logic [11:0]        carry_i;
  logic [11:0]        carry_q;
  logic [11:0]        carry_mq;
  logic signed [23:0] row_i;
  logic signed [23:0] row_q;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [12:0] wide_i;
  logic signed [12:0] wide_q;
  logic signed [11:0] sat_i;
  logic signed [11:0] sat_q;
  logic signed [7:0]  e_i;
  logic signed [7:0]  e_q;

  // Recode into radix-4 digits of magnitude one or two
  // Digit j spans bits 2j+1, 2j and 2j-1, and its sign is bit 2j+1.
  function automatic logic [11:0] recode(input logic [11:0] value);
    logic [12:0] bits;
    logic [5:0]  one;
    logic [5:0]  two;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
    return {two, one};
  endfunction

  // Select the coefficient or its double, inverted for a negative digit
  function automatic logic signed [10:0] select(input logic one, input logic two, input logic neg,
                                                input logic signed [9:0] coef);
    logic signed [10:0] magnitude;
    magnitude = one ? {coef[9], coef} : (two ? {coef, 1'b0} : 11'sd0);
    return magnitude ^ {11{neg}};
  endfunction

  // Register and recode the samples, with holes taken as zero
  // The coefficients stay out of the recoding, so the loop path starts at the
  // partial product selects.
  always_ff @(posedge clk) begin
    x_i <= sample ? in_i : '0;
    x_q <= sample ? in_q : '0;
    {two_i, one_i} <= sample ? recode(in_i) : '0;
    {two_q, one_q} <= sample ? recode(in_q) : '0;
  end

  // Place the +1 of each inverted digit at the digit's weight
  for (genvar j = 0; j < 6; j++) begin : g_digit
    assign neg_i[j] = x_i[2*j+1];
    assign neg_q[j] = x_q[2*j+1];
    assign carry_i[2*j] = neg_i[j];
    assign carry_i[2*j+1] = 1'b0;
    assign carry_q[2*j] = neg_q[j];
    assign carry_q[2*j+1] = 1'b0;
    assign carry_mq[2*j] = ~neg_q[j];
    assign carry_mq[2*j+1] = 1'b0;
  end

  // Sum x, x_i*g and x_q*p in one tree, and x, x_i*p and -x_q*g in another
  // The carries of the first product fill the empty low bits of the x row.
  assign row_i = {x_i, carry_i};
  assign row_q = {x_q, carry_mq};

  always_comb begin
    sum_i = 25'(row_i) + 25'(carry_q);
    sum_q = 25'(row_q) + 25'(carry_i);
    for (int j = 0; j < 6; j++) begin
      sum_i = sum_i + (25'(select(one_i[j], two_i[j], neg_i[j], g)) <<< (2 * j));
      sum_i = sum_i + (25'(select(one_q[j], two_q[j], neg_q[j], p)) <<< (2 * j));
      sum_q = sum_q + (25'(select(one_i[j], two_i[j], neg_i[j], p)) <<< (2 * j));
      sum_q = sum_q + (25'(select(one_q[j], two_q[j], ~neg_q[j], g)) <<< (2 * j));
    end
  end

  // Saturate to 12 bits
  assign wide_i = 13'(sum_i >>> 12);
  assign wide_q = 13'(sum_q >>> 12);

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

  // Form the error products
  assign e_i = y_i[11:4];
  assign e_q = y_q[11:4];

  always_ff @(posedge clk) begin
    d_g <= e_i * e_i - e_q * e_q;
    d_p <= e_i * e_q;
  end

endmodule
