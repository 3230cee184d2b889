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
    logic signed [23:0] i_low;
    logic signed [23:0] i_high;
    logic signed [23:0] q_low;
    logic signed [23:0] q_high;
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

    // Register the products of the gain's low and high bytes
    always_ff @(posedge gclk) begin
      i_low <= $signed(data_i_2[16*l +: 16]) * $signed({1'b0, gain_2[l][7:0]});
      i_high <= $signed(data_i_2[16*l +: 16]) * $signed({1'b0, gain_2[l][15:8]});
      q_low <= $signed(data_q_2[16*l +: 16]) * $signed({1'b0, gain_2[l][7:0]});
      q_high <= $signed(data_q_2[16*l +: 16]) * $signed({1'b0, gain_2[l][15:8]});
    end

    // Join the halves with the rounding constant, then saturate
    assign sum_i = 33'(i_low) + (33'(i_high) <<< 8) + 33'sd8192;
    assign sum_q = 33'(q_low) + (33'(q_high) <<< 8) + 33'sd8192;

    always_ff @(posedge gclk) begin
      r_i[16*l +: 16] <= scale_sat16(sum_i);
      r_q[16*l +: 16] <= scale_sat16(sum_q);
    end
  end

endmodule
