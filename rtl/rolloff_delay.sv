// Roll-off slot delay

module rolloff_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] p_i,
  input  logic [63:0] p_q,
  input  logic        p_start,
  input  logic        p_frame,
  input  logic [11:0] p_tag,
  output logic [63:0] r_i,
  output logic [63:0] r_q,
  output logic        r_start,
  output logic        r_frame,
  output logic [11:0] r_tag
);

  logic [2:0]       frame_delay;
  logic [2:0]       start_delay;
  logic [11:0]      line_tag;
  logic             gate_enable;
  logic             gclk;
  logic [2:0][63:0] data_i;
  logic [2:0][63:0] data_q;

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

  // Hold the data for four stages
  always_ff @(posedge gclk) begin
    data_i <= {data_i[1:0], p_i};
    data_q <= {data_q[1:0], p_q};
    r_i <= data_i[2];
    r_q <= data_q[2];
  end

endmodule
