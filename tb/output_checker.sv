// Framing model and output checker

module output_checker
  import coypu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        out_valid,
  input  logic        out_start,
  input  logic [63:0] out_i,
  input  logic [63:0] out_q
);

`include "tests/cases/cases.svh"
`include "tests/cases/limits.svh"
`include "tests/cases/rolloff.svh"

  typedef struct {
    longint cycle;
    int     number;
    int     block0;
    int     block1;
    int     cal_base;
  } aline_t;

  logic [127:0] expected [NUM_ALINES * 4 * 128];
  logic [127:0] cal_expected [NUM_CAL_BEATS];
  logic [127:0] limit_expected [NUM_LIMIT_CASES * 128];
  logic [127:0] rolloff_expected [NUM_ROLLOFF_CASES * 128];

  initial begin
    $readmemh("tests/cases/expected_out.hex", expected);
    $readmemh("tests/cases/limit_expected.hex", limit_expected);
    $readmemh("tests/cases/cal_expected.hex", cal_expected);
    $readmemh("tests/cases/rolloff_expected.hex", rolloff_expected);
  end

  // Number of the cycle now on the pins
  longint cycle = 0;

  // Register values as the core sees them
  logic   enabled = 1'b0;
  logic   enable_changing = 1'b0;
  int     current_set = 0;
  int     next_set = 0;
  logic   set_changing = 1'b0;
  logic   rolloff_on = 1'b0;
  logic   next_rolloff = 1'b0;

  // Curve of the case files in ROLLOFF_CURVE, 0 for none
  int     curve = 0;

  // Accepted starts of A-lines with the roll-off on, and of those accepted
  // while ROLLOFF_ENABLE was being written
  longint rolloff_starts[$];
  longint rolloff_maybe_starts[$];

  // Input framing model
  int     beats_left = 0;
  int     announced[$];
  aline_t flight[$];
  int     accepted = 0;
  int     cal_alines = 0;
  int     model_holes = 0;
  int     model_starts = 0;
  int     model_alines = 0;
  logic [3:0] model_errors = 4'h0;

  // Output frame state
  aline_t current;
  int     frame_beat = -1;
  logic   match0;
  logic   match1;
  int     wrong0;
  int     wrong1;
  string  first_wrong0;
  string  first_wrong1;
  int     checked = 0;
  int     matched_new = 0;
  int     latency_min = 1 << 30;
  int     latency_max = -1;
  longint out_starts[$];

  // Announce the data of the next accepted A-line
  function automatic void announce(int a);
    announced.push_back(a);
  endfunction

  function automatic void begin_settings(int set, logic with_rolloff = 1'b0);
    next_set = set;
    next_rolloff = with_rolloff;
    set_changing = 1'b1;
  endfunction

  function automatic void end_settings();
    current_set = next_set;
    rolloff_on = next_rolloff;
    set_changing = 1'b0;
  endfunction

  function automatic void begin_enable();
    enable_changing = 1'b1;
  endfunction

  function automatic void end_enable(logic value);
    enabled = value;
    enable_changing = 1'b0;
  endfunction

  function automatic int in_flight();
    return flight.size() + (frame_beat >= 0 ? 1 : 0) + (beats_left > 0 ? 1 : 0);
  endfunction

  function automatic void clear_counts();
    model_holes = 0;
    model_starts = 0;
  endfunction

  // Take the registers to their reset values
  function automatic void core_reset();
    enabled = 1'b0;
    enable_changing = 1'b0;
    current_set = 0;
    next_set = 0;
    set_changing = 1'b0;
    rolloff_on = 1'b0;
    next_rolloff = 1'b0;
    curve = 0;
    rolloff_starts.delete();
    rolloff_maybe_starts.delete();
    beats_left = 0;
    announced.delete();
    flight.delete();
    frame_beat = -1;
    model_holes = 0;
    model_starts = 0;
    model_alines = 0;
    model_errors = 4'h0;
  endfunction

  // Find the expected block of A-line a under a settings set, with or without the roll-off
  function automatic int block_of(int a, int set, logic with_rolloff);
    if (!with_rolloff && a < NUM_ALINES) begin
      return 4 * a + set;
    end
    for (int c = 0; c < NUM_ROLLOFF_CASES; c++) begin
      if (ROLLOFF_CASE_ALINE[c] == a && ROLLOFF_CASE_SET[c] == set
          && ROLLOFF_CASE_CURVE[c] == (with_rolloff ? curve : 0)) begin
        return ROLLOFF_BLOCK + c;
      end
    end
    fail($sformatf("testbench: no expected output for A-line %0d under set %0d with the roll-off %s and curve %0d",
                   a, set, with_rolloff ? "on" : "off", curve));
    return ALINE_FRAME_ONLY;
  endfunction

  // Follow the framing rules on the input pins
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset();
    end else if (beats_left > 0) begin
      if (in_start) begin
        model_starts = model_starts < 16'hFFFF ? model_starts + 1 : model_starts;
        model_errors |= ERROR_START_IN_ALINE;
      end
      if (!in_valid) begin
        model_holes = model_holes < 16'hFFFF ? model_holes + 1 : model_holes;
        model_errors |= ERROR_HOLE;
      end
      beats_left--;
    end else if (in_start && (enabled || enable_changing)) begin
      aline_t entry;
      int a;
      if (enable_changing) begin
        fail($sformatf("testbench: start at cycle %0d while ENABLE is being written", cycle));
      end
      if (announced.size() == 0) begin
        fail($sformatf("testbench: accepted start at cycle %0d was not announced", cycle));
        a = ALINE_FRAME_ONLY;
      end else begin
        a = announced.pop_front();
      end
      entry.cycle = cycle;
      entry.number = accepted;
      entry.block0 = a;
      entry.block1 = -1;
      entry.cal_base = 0;
      if (a >= LIMIT_BLOCK) begin
        entry.block0 = a;
      end else if (a >= 0) begin
        entry.block0 = block_of(a, current_set, rolloff_on);
        if (set_changing && (next_set != current_set || next_rolloff != rolloff_on)) begin
          entry.block1 = block_of(a, next_set, next_rolloff);
        end
      end else if (a == ALINE_CAL) begin
        entry.cal_base = 128 * cal_alines;
        cal_alines++;
      end
      if (rolloff_on && (!set_changing || next_rolloff)) begin
        rolloff_starts.push_back(cycle);
      end else if (rolloff_on || (set_changing && next_rolloff)) begin
        rolloff_maybe_starts.push_back(cycle);
      end
      flight.push_back(entry);
      accepted++;
      model_alines++;
      if (!in_valid) begin
        model_holes = model_holes < 16'hFFFF ? model_holes + 1 : model_holes;
        model_errors |= ERROR_HOLE;
      end
      beats_left = 127;
    end else if (in_valid && in_start !== 1'b1 && enable_changing) begin
      fail($sformatf("testbench: valid beat at cycle %0d while ENABLE is being written", cycle));
    end else if (in_valid && in_start !== 1'b1 && enabled) begin
      model_errors |= ERROR_STRAY_BEAT;
    end
    cycle = cycle + 1;
  end

  function automatic logic [127:0] expected_beat(int block, int cal_base, int j);
    if (block == ALINE_CAL) begin
      return cal_expected[cal_base + j];
    end
    if (block == ALINE_ZERO) begin
      return 128'h0;
    end
    if (block >= LIMIT_BLOCK) begin
      return limit_expected[(block - LIMIT_BLOCK) * 128 + j];
    end
    if (block >= ROLLOFF_BLOCK) begin
      return rolloff_expected[(block - ROLLOFF_BLOCK) * 128 + j];
    end
    return expected[block * 128 + j];
  endfunction

  function automatic string difference(int j, logic [127:0] want, logic [127:0] got);
    for (int l = 0; l < 4; l++) begin
      if (want[16*l +: 16] !== got[16*l +: 16] || want[64 + 16*l +: 16] !== got[64 + 16*l +: 16]) begin
        return $sformatf("beat %0d lane %0d (depth %0d, cycle %0d): expected I %0d Q %0d, got I %0d Q %0d",
                         j, l, 4 * j + l, cycle, $signed(want[16*l +: 16]), $signed(want[64 + 16*l +: 16]),
                         $signed(got[16*l +: 16]), $signed(got[64 + 16*l +: 16]));
      end
    end
    return $sformatf("beat %0d: unknown bits", j);
  endfunction

  // Compare one output beat with the candidates
  function automatic void compare(int j);
    logic [127:0] got;
    logic [127:0] want;
    got = {out_q, out_i};
    if (current.block0 == ALINE_FRAME_ONLY) begin
      return;
    end
    want = expected_beat(current.block0, current.cal_base, j);
    if (got !== want) begin
      if (wrong0 == 0) begin
        first_wrong0 = difference(j, want, got);
      end
      wrong0++;
      match0 = 1'b0;
    end
    if (current.block1 >= 0) begin
      want = expected_beat(current.block1, 0, j);
      if (got !== want) begin
        if (wrong1 == 0) begin
          first_wrong1 = difference(j, want, got);
        end
        wrong1++;
        match1 = 1'b0;
      end
    end
  endfunction

  function automatic string block_name(int block);
    int c;
    if (block >= ROLLOFF_BLOCK) begin
      c = block - ROLLOFF_BLOCK;
      if (ROLLOFF_CASE_CURVE[c] == 0) begin
        return $sformatf("roll-off case %0d (A-line %0d, set %0d, roll-off off)", c, ROLLOFF_CASE_ALINE[c], ROLLOFF_CASE_SET[c]);
      end
      return $sformatf("roll-off case %0d (A-line %0d, set %0d, curve %0d)", c, ROLLOFF_CASE_ALINE[c], ROLLOFF_CASE_SET[c],
                       ROLLOFF_CASE_CURVE[c]);
    end
    return $sformatf("block %0d", block);
  endfunction

  function automatic string name_of(aline_t entry);
    if (entry.block0 == ALINE_CAL) begin
      return $sformatf("calibration A-line %0d", entry.cal_base / 128);
    end
    if (entry.block0 == ALINE_FRAME_ONLY) begin
      return "framing-only A-line";
    end
    if (entry.block0 == ALINE_ZERO) begin
      return "all-zero A-line";
    end
    if (entry.block0 >= LIMIT_BLOCK) begin
      return $sformatf("limit case %0d", entry.block0 - LIMIT_BLOCK);
    end
    if (entry.block1 >= 0) begin
      return $sformatf("%s or %s", block_name(entry.block0), block_name(entry.block1));
    end
    return block_name(entry.block0);
  endfunction

  function automatic void finish_frame();
    checked++;
    if (current.block0 == ALINE_FRAME_ONLY) begin
      $display("  output A-line %0d (start cycle %0d): 128 beats, data not judged", current.number, current.cycle);
    end else if (match0 || (current.block1 >= 0 && match1)) begin
      if (current.block1 >= 0 && !match0) begin
        matched_new++;
      end
      $display("  output A-line %0d (start cycle %0d): matches %s%s", current.number, current.cycle, name_of(current),
               current.block1 >= 0 ? (match0 ? ", old settings" : ", new settings") : "");
    end else begin
      fail($sformatf("output A-line %0d (input start cycle %0d, %s): %0d beats differ, first at %s",
                     current.number, current.cycle, name_of(current), wrong0, first_wrong0));
      if (current.block1 >= 0) begin
        fail($sformatf("output A-line %0d against %s: %0d beats differ, first at %s",
                       current.number, block_name(current.block1), wrong1, first_wrong1));
      end
    end
  endfunction

  // Judge the output pins in every cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      frame_beat = -1;
      flight.delete();
    end
    if (judge) begin
      if ($isunknown({out_valid, out_start})) begin
        fail("out_valid or out_start is unknown");
      end
      if (out_valid !== 1'b1 && (out_i !== 64'h0 || out_q !== 64'h0)) begin
        fail($sformatf("out_i/out_q not 0 while out_valid is 0 (cycle %0d)", cycle));
      end
      if (out_start === 1'b1 && out_valid !== 1'b1) begin
        fail($sformatf("out_start without out_valid (cycle %0d)", cycle));
      end
      if (!rst_n && out_valid === 1'b1) begin
        fail($sformatf("out_valid during core reset (cycle %0d)", cycle));
      end
      if (frame_beat >= 0) begin
        if (out_valid !== 1'b1 || out_start === 1'b1) begin
          fail($sformatf("output A-line %0d cut after %0d beats (cycle %0d)", current.number, frame_beat, cycle));
          frame_beat = -1;
        end else begin
          compare(frame_beat);
          frame_beat++;
          if (frame_beat == 128) begin
            finish_frame();
            frame_beat = -1;
          end
        end
      end else if (out_valid === 1'b1 && rst_n) begin
        if (out_start !== 1'b1) begin
          fail($sformatf("out_valid without out_start outside an A-line (cycle %0d)", cycle));
        end else if (flight.size() == 0) begin
          fail($sformatf("output A-line at cycle %0d with no accepted start", cycle));
        end else begin
          int latency;
          current = flight.pop_front();
          latency = int'(cycle - current.cycle);
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          if (latency != SPEC_LATENCY) begin
            fail($sformatf("output A-line %0d: latency %0d cycles, expected %0d", current.number, latency, SPEC_LATENCY));
          end
          out_starts.push_back(cycle);
          match0 = 1'b1;
          match1 = 1'b1;
          wrong0 = 0;
          wrong1 = 0;
          compare(0);
          frame_beat = 1;
        end
      end
      if (flight.size() > 0 && cycle > flight[0].cycle + longint'(SPEC_LATENCY)) begin
        fail($sformatf("no output for the A-line accepted at cycle %0d", flight[0].cycle));
        void'(flight.pop_front());
      end
    end
  end

endmodule
