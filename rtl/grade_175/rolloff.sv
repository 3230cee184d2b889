// Roll-off compensation

module rolloff (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [63:0]       p_i,
  input  logic [63:0]       p_q,
  input  logic              p_start,
  input  logic              p_frame,
  input  logic [11:0]       p_tag,
  output logic [63:0]       r_i,
  output logic [63:0]       r_q,
  output logic              r_start,
  output logic              r_frame,
  output logic [11:0]       r_tag,
  input  logic [15:0][31:0] curve
);

  localparam logic [15:0] UNITY = 16'd16384;
  localparam int WIDTH = 33;
  localparam int ROWS = 9;
  localparam int HELD = 2;

  typedef logic [WIDTH-1:0] word_t;

  // Radix-4 digit of a sample: its sign, and a magnitude of two or one
  typedef struct packed {
    logic negate;
    logic two;
    logic one;
  } digit_t;

  // Partial sum held between the stages, without its constant bits
  typedef struct packed {
    logic [31:0] first;
    logic [32:4] second;
  } partial_t;

  logic [6:0]        beat_count;
  logic [6:0]        beat;
  logic [2:0]        frame_delay;
  logic [2:0]        start_delay;
  logic [11:0]       line_tag;
  logic              gate_enable;
  logic              gclk;
  logic [31:0]       segment;

  logic              enable_1;
  logic [15:0]       base_1;
  logic [3:0][15:0]  step_1;
  logic [63:0]       data_i_1;
  logic [63:0]       data_q_1;
  logic [3:0][15:0]  gain_2;
  logic [63:0]       data_i_2;
  logic [63:0]       data_q_2;

  // Drop the 14 fraction bits and saturate to 16 bits
  function automatic logic signed [15:0] scale_sat16(input logic signed [32:0] value);
    logic signed [18:0] shifted;

    shifted = 19'(value >>> 14);
    if (shifted[18:15] != {4{shifted[15]}}) begin
      return shifted[18] ? 16'sh8000 : 16'sh7fff;
    end
    return shifted[15:0];
  endfunction

  // Recode bits 2k+1, 2k and 2k-1 of a sample into digit k
  function automatic digit_t recode(input logic [2:0] bits);
    digit_t digit;
    digit.negate = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  // Rows of sample * gain + 8192 modulo 2^33
  // Each partial product keeps 18 bits with its sign bit inverted, and its
  // negate bit goes into the free low bits of the next row. The first row
  // restores the sign extension of all of them and adds the rounding constant.
  function automatic word_t [ROWS-1:0] rows_of(input logic [15:0] sample, input logic [15:0] gain);
    word_t [ROWS-1:0] rows;
    logic [16:0] bits;
    digit_t [7:0] digits;
    logic [17:0] magnitude;
    logic [17:0] row;

    bits = {sample, 1'b0};
    rows[0] = word_t'(8192);
    for (int k = 0; k < 8; k++) begin
      digits[k] = recode(bits[2*k +: 3]);
      magnitude = digits[k].one ? {2'b00, gain} : digits[k].two ? {1'b0, gain, 1'b0} : 18'd0;
      row = magnitude ^ {18{digits[k].negate}};
      rows[k+1] = word_t'({~row[17], row[16:0]}) << (2 * k);
      if (k > 0) begin
        rows[k+1][2*k-2] = digits[k-1].negate;
      end
      rows[0] = rows[0] - (word_t'(1) << (2 * k + 17));
    end
    rows[0][14] = digits[7].negate;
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

  // Count the beats of the A-line from its start
  assign beat = p_start ? 7'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (p_frame) begin
      beat_count <= beat + 7'd1;
    end
  end

  // Delay frame, start and tag with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= '0;
      start_delay <= '0;
      line_tag <= '0;
      r_frame <= 1'b0;
      r_start <= 1'b0;
      r_tag <= '0;
    end else begin
      frame_delay <= {frame_delay[1:0], p_frame};
      start_delay <= {start_delay[1:0], p_start};
      if (p_start) begin
        line_tag <= p_tag;
      end
      r_frame <= frame_delay[2];
      r_start <= start_delay[2];
      if (start_delay[2]) begin
        r_tag <= line_tag;
      end
    end
  end

  // Clock the datapath while an A-line is inside the unit
  assign gate_enable = p_frame | (|frame_delay);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Select the segment of the beat, shared by its four depths
  assign segment = curve[beat[6:3]];

  always_ff @(posedge gclk) begin
    enable_1 <= p_tag[11];
    base_1 <= segment[15:0];
    data_i_1 <= p_i;
    data_q_1 <= p_q;
    data_i_2 <= data_i_1;
    data_q_2 <= data_q_1;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic signed [20:0] step;
    logic signed [18:0] gain_sum;
    word_t [HELD-1:0] i_rows;
    word_t [HELD-1:0] q_rows;
    partial_t i_partial;
    partial_t q_partial;
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;

    // Multiply the slope by the depth within the segment and drop the
    // five fraction bits before the register
    assign step = 21'($signed(segment[31:16]) * $signed({1'b0, beat[2:0], 2'(l)}));

    always_ff @(posedge gclk) begin
      step_1[l] <= 16'(step >>> 5);
    end

    // Interpolate and clamp the gain
    // An A-line without roll-off gets unity gain, which returns every sample
    // exactly, so the output needs no bypass.
    assign gain_sum = $signed({3'b000, base_1}) + 19'($signed(step_1[l]));

    always_ff @(posedge gclk) begin
      if (!enable_1) begin
        gain_2[l] <= UNITY;
      end else if (gain_sum[18]) begin
        gain_2[l] <= 16'd0;
      end else if (gain_sum[17:16] != 2'b00) begin
        gain_2[l] <= 16'hFFFF;
      end else begin
        gain_2[l] <= gain_sum[15:0];
      end
    end

    // Reduce the partial products of each sample to two rows
    assign i_rows = compress(rows_of(data_i_2[16*l +: 16], gain_2[l]));
    assign q_rows = compress(rows_of(data_q_2[16*l +: 16], gain_2[l]));

    // Register the two rows
    // The reduction leaves bit 32 of the first row set and the four low bits
    // of the second row clear, so those bits are not held.
    always_ff @(posedge gclk) begin
      i_partial <= '{first: i_rows[0][31:0], second: i_rows[1][32:4]};
      q_partial <= '{first: q_rows[0][31:0], second: q_rows[1][32:4]};
    end

    // Add the rows, then saturate
    assign sum_i = {1'b1, i_partial.first} + {i_partial.second, 4'd0};
    assign sum_q = {1'b1, q_partial.first} + {q_partial.second, 4'd0};

    always_ff @(posedge gclk) begin
      r_i[16*l +: 16] <= scale_sat16(sum_i);
      r_q[16*l +: 16] <= scale_sat16(sum_q);
    end
  end

endmodule
