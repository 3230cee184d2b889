// Transform stage phase counter

module fft_phase_counter #(
  parameter int NEXT = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [6:0] count,
  output logic       next_start
);

  logic active;

  // Count one A-line from the cycle after start, then park at zero.
  // Zero selects the pass setting of every stage and unity from every table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= (count != 7'd127);
      count <= count + 7'd1;
    end
  end

  // Flag the cycle before beat 0 reaches the position NEXT cycles on
  assign next_start = active && (count == 7'(NEXT - 1));

endmodule
