// Sample stream driver

module stream_source (
  input  logic        clk,
  output logic        in_valid,
  output logic        in_start,
  output logic [47:0] in_i,
  output logic [47:0] in_q
);

`include "tests/cases/cases.svh"
`include "tests/cases/limits.svh"
`include "tests/cases/rolloff.svh"

  logic [95:0] alines [NUM_ALINES * 128];
  logic [95:0] limit_alines [NUM_LIMIT_ALINES * 128];
  logic [95:0] rolloff_alines [NUM_ROLLOFF_ALINES * 128];
  logic [99:0] cal_stream [NUM_CAL_CYCLES];

  initial begin
    $readmemh("tests/cases/alines_in.hex", alines);
    $readmemh("tests/cases/limit_alines_in.hex", limit_alines);
    $readmemh("tests/cases/rolloff_alines_in.hex", rolloff_alines);
    $readmemh("tests/cases/cal_stream.hex", cal_stream);
    in_valid = 1'b0;
    in_start = 1'b0;
    in_i = 48'h0;
    in_q = 48'h0;
  end

  // Drive one beat in the next cycle
  task automatic beat(input logic valid, input logic start, input logic [95:0] data);
    @(negedge clk);
    in_valid = valid;
    in_start = start;
    in_i = data[47:0];
    in_q = data[95:48];
  endtask

  function automatic logic [95:0] garbage();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Drive cycles with neither valid nor start
  task automatic idle(input int cycles);
    repeat (cycles) begin
      beat(1'b0, 1'b0, garbage());
    end
  endtask

  // Beat j of A-line a, where the roll-off stimulus follows the NUM_ALINES A-lines
  function automatic logic [95:0] aline_beat(int a, int j);
    if (a >= NUM_ALINES) begin
      return rolloff_alines[(a - NUM_ALINES) * 128 + j];
    end
    return alines[a * 128 + j];
  endfunction

  // Drive A-line a, with holes and extra starts at the marked beats
  task automatic aline(input int a, input logic [127:0] holes = '0, input logic [127:0] starts = '0);
    for (int j = 0; j < 128; j++) begin
      if (holes[j]) begin
        beat(1'b0, j == 0 || starts[j], garbage());
      end else begin
        beat(1'b1, j == 0 || starts[j], aline_beat(a, j));
      end
    end
  endtask

  // Drive A-line a of the limit cases
  task automatic limit_aline(input int a);
    for (int j = 0; j < 128; j++) begin
      beat(1'b1, j == 0, limit_alines[a * 128 + j]);
    end
  endtask

  // Drive the whole calibration stream, one line per cycle
  task automatic calibration();
    for (int t = 0; t < NUM_CAL_CYCLES; t++) begin
      beat(cal_stream[t][96], cal_stream[t][97], cal_stream[t][95:0]);
    end
  endtask

endmodule
