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

  localparam int WIDTH = 33;
  localparam int ROWS = 18;
  localparam int HELD = 3;

  typedef logic [WIDTH-1:0] word_t;

  // Radix-4 digit of a sample: its sign, and a magnitude of two or one
  typedef struct packed {
    logic negate;
    logic two;
    logic one;
  } digit_t;

  // Partial sum held between the stages, without its constant bits
  typedef struct packed {
    logic [31:0]  first;
    logic [31:4]  second;
    logic [31:12] third;
  } partial_t;

  digit_t [7:0] re_digits;
  digit_t [7:0] im_digits;
  digit_t [7:0] im_negated;
  logic [16:0] re_bits;
  logic [16:0] im_bits;
  word_t [HELD-1:0] re_rows;
  word_t [HELD-1:0] im_rows;
  partial_t re_partial;
  partial_t im_partial;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  // Recode bits 2k+1, 2k and 2k-1 of a sample into digit k
  function automatic digit_t recode(input logic [2:0] bits);
    digit_t digit;
    digit.negate = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  // Multiply the coefficient by one digit, 17 bits with the sign bit inverted
  function automatic logic [16:0] partial_product(input digit_t digit, input logic [15:0] coefficient);
    logic [16:0] magnitude;
    logic [16:0] row;
    magnitude = digit.one ? {coefficient[15], coefficient} :
                digit.two ? {coefficient, 1'b0} : 17'd0;
    row = magnitude ^ {17{digit.negate}};
    return {~row[16], row[15:0]};
  endfunction

  // Rows of x * m + y * n + 8192 modulo 2^33
  // Each negate bit goes into the free low bits of the next row of its
  // product. One constant row restores the sign extension of all 16 partial
  // products and adds the rounding constant.
  function automatic word_t [ROWS-1:0] rows_of(input digit_t [7:0] x, input logic [15:0] m,
                                               input digit_t [7:0] y, input logic [15:0] n);
    word_t [ROWS-1:0] rows;
    word_t constant;
    constant = word_t'(8192);
    for (int k = 0; k < 8; k++) begin
      constant = constant - (word_t'(2) << (2 * k + 16));
    end
    for (int k = 0; k < 8; k++) begin
      rows[2*k] = word_t'(partial_product(x[k], m)) << (2 * k);
      rows[2*k+1] = word_t'(partial_product(y[k], n)) << (2 * k);
      if (k > 0) begin
        rows[2*k][2*k-2] = x[k-1].negate;
        rows[2*k+1][2*k-2] = y[k-1].negate;
      end
    end
    rows[16] = constant;
    rows[16][14] = x[7].negate;
    rows[17] = word_t'(y[7].negate) << 14;
    return rows;
  endfunction

  // Add rows three at a time into a sum and a carry row, until HELD remain
  function automatic word_t [HELD-1:0] compress(input word_t [ROWS-1:0] rows);
    word_t [ROWS-1:0] level;
    word_t [ROWS-1:0] next;
    int count;
    int used;

    level = rows;
    count = ROWS;
    for (int step = 0; step < ROWS; step++) begin
      if (count > HELD) begin
        next = '0;
        used = 0;
        for (int k = 0; k < ROWS / 3; k++) begin
          if (3 * k + 2 < count) begin
            next[used] = level[3*k] ^ level[3*k+1] ^ level[3*k+2];
            next[used+1] = ((level[3*k] & level[3*k+1]) | (level[3*k] & level[3*k+2])
                            | (level[3*k+1] & level[3*k+2])) << 1;
            used = used + 2;
          end
        end
        for (int k = 3 * (count / 3); k < count; k++) begin
          next[used] = level[k];
          used = used + 1;
        end
        level = next;
        count = used;
      end
    end
    return level[HELD-1:0];
  endfunction

  // Drop the 14 fraction bits and saturate to 16 bits
  function automatic logic signed [15:0] scale_sat16(input logic signed [32:0] value);
    logic signed [18:0] shifted;

    shifted = 19'(value >>> 14);
    if (shifted[18:15] != {4{shifted[15]}}) begin
      return shifted[18] ? 16'sh8000 : 16'sh7fff;
    end
    return shifted[15:0];
  endfunction

  // Recode the samples, which arrive well ahead of the coefficient from the
  // macros, so that the coefficient only passes the partial product selects
  assign re_bits = {a_re, 1'b0};
  assign im_bits = {a_im, 1'b0};

  for (genvar k = 0; k < 8; k++) begin : g_digit
    assign re_digits[k] = recode(re_bits[2*k +: 3]);
    assign im_digits[k] = recode(im_bits[2*k +: 3]);
    assign im_negated[k] = '{negate: ~im_digits[k].negate, two: im_digits[k].two,
                             one: im_digits[k].one};
  end

  // Reduce the partial products of each part to three rows, which leaves
  // the two stages about even
  assign re_rows = compress(rows_of(re_digits, w_re, im_negated, w_im));
  assign im_rows = compress(rows_of(re_digits, w_im, im_digits, w_re));

  // Register the three rows
  // The reduction leaves bit 32 of the first row set, and bit 32 and the low
  // bits of the other two rows clear, so those bits are not held.
  always_ff @(posedge clk) begin
    re_partial <= '{first: re_rows[0][31:0], second: re_rows[1][31:4], third: re_rows[2][31:12]};
    im_partial <= '{first: im_rows[0][31:0], second: im_rows[1][31:4], third: im_rows[2][31:12]};
  end

  // Add the rows, then saturate
  assign sum_re = {1'b1, re_partial.first} + {1'b0, re_partial.second, 4'd0} + {1'b0, re_partial.third, 12'd0};
  assign sum_im = {1'b1, im_partial.first} + {1'b0, im_partial.second, 4'd0} + {1'b0, im_partial.third, 12'd0};

  always_ff @(posedge clk) begin
    y_re <= scale_sat16(sum_re);
    y_im <= scale_sat16(sum_im);
  end

endmodule
