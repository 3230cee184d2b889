// Input stream framer

module stream_framer #(
  parameter int LANES = 4,
  parameter int TAG_W = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Registered pins
  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic [12*LANES-1:0]   in_i,
  input  logic [12*LANES-1:0]   in_q,

  // Settings
  input  logic                  enable,
  input  logic [TAG_W-1:0]      settings,

  // Framed stream
  output logic [12*LANES-1:0]   x_i,
  output logic [12*LANES-1:0]   x_q,
  output logic                  x_start,
  output logic                  x_frame,
  output logic                  x_sample,
  output logic [TAG_W-1:0]      x_tag,

  // Events
  output logic                  accept,
  output logic                  hole,
  output logic                  start_in_aline,
  output logic                  stray_beat
);

  logic             in_aline;
  logic [6:0]       beat;
  logic [TAG_W-1:0] tag;

  // Classify the beat
  assign accept = !in_aline && enable && in_start;
  assign x_start = accept;
  assign x_frame = accept || in_aline;
  assign x_sample = x_frame && in_valid;
  assign hole = x_frame && !in_valid;
  assign start_in_aline = in_aline && in_start;
  assign stray_beat = !in_aline && enable && in_valid && !in_start;

  // Zero holes and beats outside an A-line
  assign x_i = x_sample ? in_i : '0;
  assign x_q = x_sample ? in_q : '0;

  // Tag from the settings of the accepting cycle
  assign x_tag = accept ? settings : tag;

  // Count beats 1 to 127 after an accepted start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_aline <= 1'b0;
      beat <= '0;
      tag <= '0;
    end else begin
      if (accept) begin
        in_aline <= 1'b1;
        beat <= 7'd1;
        tag <= settings;
      end else if (in_aline) begin
        beat <= beat + 7'd1;
        if (beat == 7'd127) begin
          in_aline <= 1'b0;
        end
      end
    end
  end

endmodule
