// Roll-off gain against the released copy

`timescale 1ns/1ps

module rolloff_tb;

  import grade_unit_pkg::*;

  localparam real PERIOD = 5.714;
  localparam int ALINES = 5000;
  localparam int BEATS = 128;
  localparam logic [15:0] UNITY = 16'd16384;
  localparam int SPECIAL_COUNT = 8;
  localparam logic [15:0] SPECIAL [SPECIAL_COUNT] = '{
    16'h8000, 16'h8001, 16'hFFFF, 16'h0000, 16'h0001, 16'h7FFF, 16'h4000, 16'hC000
  };

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] p_i = '0;
  logic [63:0] p_q = '0;
  logic p_start = 1'b0;
  logic p_frame = 1'b0;
  logic [11:0] p_tag = '0;
  logic [15:0][31:0] curve = {16{32'h0000_4000}};

  logic [63:0] grade_i;
  logic [63:0] grade_q;
  logic grade_start;
  logic grade_frame;
  logic [11:0] grade_tag;
  logic [63:0] released_i;
  logic [63:0] released_q;
  logic released_start;
  logic released_frame;
  logic [11:0] released_tag;

  rolloff u_grade (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .p_i     (p_i),
    .p_q     (p_q),
    .p_start (p_start),
    .p_frame (p_frame),
    .p_tag   (p_tag),
    .r_i     (grade_i),
    .r_q     (grade_q),
    .r_start (grade_start),
    .r_frame (grade_frame),
    .r_tag   (grade_tag),
    .curve   (curve)
  );

  rolloff_released u_released (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .p_i     (p_i),
    .p_q     (p_q),
    .p_start (p_start),
    .p_frame (p_frame),
    .p_tag   (p_tag),
    .r_i     (released_i),
    .r_q     (released_q),
    .r_start (released_start),
    .r_frame (released_frame),
    .r_tag   (released_tag),
    .curve   (curve)
  );

  unit_report report = new("rolloff");

  always #(PERIOD / 2) clk = ~clk;

  // Classify the gain of stage 2 and the rounded products of stage 4
  function automatic void count_gain(logic enable, logic signed [18:0] gain_sum);
    if (!enable) begin
      report.hit("unity gain, roll-off off");
    end else if (gain_sum[18]) begin
      report.hit("gain clamped to 0");
    end else if (gain_sum[17:16] != 2'b00) begin
      report.hit("gain clamped to 0xFFFF");
    end else begin
      report.hit("gain in range");
    end
  endfunction

  function automatic void count_sum(logic signed [32:0] sum);
    logic signed [32:0] shifted;
    shifted = sum >>> 14;
    if (shifted > 33'sd32767) begin
      report.hit("sample saturated high");
    end else if (shifted < -33'sd32768) begin
      report.hit("sample saturated low");
    end
    if (sum[13:0] == 14'h0000) begin
      report.hit("sample on the rounding step");
    end else if (sum[13:0] == 14'h3FFF) begin
      report.hit("sample just below the rounding step");
    end
  endfunction

  // Watch the released copy's stages while beats pass through them
  always @(negedge clk) begin
    if (rst_n) begin
      if (u_released.frame_delay[0] === 1'b1) begin
        count_gain(u_released.enable_1, u_released.g_lane[0].gain_sum);
        count_gain(u_released.enable_1, u_released.g_lane[1].gain_sum);
        count_gain(u_released.enable_1, u_released.g_lane[2].gain_sum);
        count_gain(u_released.enable_1, u_released.g_lane[3].gain_sum);
      end
      if (u_released.frame_delay[2] === 1'b1) begin
        count_sum(u_released.g_lane[0].sum_i);
        count_sum(u_released.g_lane[1].sum_i);
        count_sum(u_released.g_lane[2].sum_i);
        count_sum(u_released.g_lane[3].sum_i);
        count_sum(u_released.g_lane[0].sum_q);
        count_sum(u_released.g_lane[1].sum_q);
        count_sum(u_released.g_lane[2].sum_q);
        count_sum(u_released.g_lane[3].sum_q);
      end
    end
  end

  // Compare every output of the last edge, then present the next beat
  task automatic compare_outputs();
    `GRADE_COMPARE(report, "r_i", grade_i, released_i)
    `GRADE_COMPARE(report, "r_q", grade_q, released_q)
    `GRADE_COMPARE(report, "r_start", grade_start, released_start)
    `GRADE_COMPARE(report, "r_frame", grade_frame, released_frame)
    `GRADE_COMPARE(report, "r_tag", grade_tag, released_tag)
    if (report.failed()) begin
      report.verdict();
      $finish;
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    compare_outputs();
    report.cycle++;
  endtask

  // Draw a sample: full range, a special value or a small one
  function automatic logic [15:0] sample();
    case ($urandom_range(0, 9))
      0: return SPECIAL[$urandom_range(0, SPECIAL_COUNT - 1)];
      1: return 16'($urandom_range(0, 600) - 300);
      default: return 16'($urandom);
    endcase
  endfunction

  // Draw a curve segment: base and slope from their ranges and ends
  function automatic logic [31:0] segment();
    logic [15:0] base;
    logic [15:0] slope;
    case ($urandom_range(0, 5))
      0: base = SPECIAL[$urandom_range(0, SPECIAL_COUNT - 1)];
      1: base = 16'(UNITY + $urandom_range(0, 2000) - 1000);
      default: base = 16'($urandom);
    endcase
    case ($urandom_range(0, 5))
      0: slope = SPECIAL[$urandom_range(0, SPECIAL_COUNT - 1)];
      1: slope = 16'($urandom_range(0, 64) - 32);
      2: slope = '0;
      default: slope = 16'($urandom);
    endcase
    return {slope, base};
  endfunction

  // Gain that the unit applies to one depth, for choosing samples
  function automatic logic [15:0] gain_of(logic [31:0] segment_word, logic [6:0] beat, int lane, logic enable);
    logic signed [20:0] step;
    logic signed [18:0] gain_sum;
    step = 21'($signed(segment_word[31:16]) * $signed({1'b0, beat[2:0], 2'(lane)}));
    gain_sum = $signed({3'b000, segment_word[15:0]}) + 19'($signed(16'(step >>> 5)));
    if (!enable) begin
      return UNITY;
    end else if (gain_sum[18]) begin
      return '0;
    end else if (gain_sum[17:16] != 2'b00) begin
      return 16'hFFFF;
    end
    return gain_sum[15:0];
  endfunction

  // Sample whose product with an odd gain has the chosen fraction bits
  function automatic logic [15:0] on_boundary(logic [15:0] gain);
    logic [15:0] solved;
    if (!gain[0]) begin
      return sample();
    end
    solved = 16'(BOUNDARY[$urandom_range(0, BOUNDARY_COUNT - 1)] * odd_inverse(gain));
    solved[15:14] = 2'($urandom);
    return solved;
  endfunction

  // Reset the core for one to four cycles, asserted and released between edges
  task automatic core_reset();
    p_frame = 1'b0;
    p_start = 1'b0;
    #(PERIOD / 4);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 4)) begin
      next_cycle();
    end
    rst_n = 1'b1;
  endtask

  initial begin
    int gap;
    int reset_beat;
    int tail_reset;
    bit enable;
    bit boundary;
    bit flicker;
    logic [15:0] gain;

    report.corner("A-lines", ALINES);
    report.corner("A-lines back to back", 100);
    report.corner("A-lines with roll-off", ALINES / 3);
    report.corner("A-lines with the curve's reset value", 50);
    report.corner("A-lines with the enable changing inside", 50);
    report.corner("core resets inside an A-line", 20);
    report.corner("core resets behind an A-line", 20);
    report.corner("clock gate held open by scan_en", 20);
    report.corner("unity gain, roll-off off", 10000);
    report.corner("gain in range", 10000);
    report.corner("gain clamped to 0", 1000);
    report.corner("gain clamped to 0xFFFF", 1000);
    report.corner("sample saturated high", 1000);
    report.corner("sample saturated low", 1000);
    report.corner("sample on the rounding step", 1000);
    report.corner("sample just below the rounding step", 1000);

    // Reset at power-up
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;

    tail_reset = -1;
    for (int aline = 0; aline < ALINES; aline++) begin
      // Gap before the A-line, with a new curve or the reset curve
      case ($urandom_range(0, 3))
        0: gap = 0;
        1: gap = $urandom_range(1, 4);
        2: gap = $urandom_range(5, 40);
        default: gap = $urandom_range(41, 300);
      endcase
      if (tail_reset >= gap) begin
        gap = tail_reset + 1;
      end
      if (gap == 0) begin
        report.hit("A-lines back to back");
      end
      for (int cycle = 0; cycle < gap; cycle++) begin
        p_frame = 1'b0;
        p_start = 1'b0;
        p_i = {$urandom, $urandom};
        p_q = {$urandom, $urandom};
        if (cycle == tail_reset) begin
          core_reset();
          report.hit("core resets behind an A-line");
        end
        if (cycle == 4) begin
          if ($urandom_range(0, 19) == 0) begin
            curve = {16{32'h0000_4000}};
          end else begin
            foreach (curve[index]) begin
              curve[index] = segment();
            end
          end
        end
        next_cycle();
      end
      scan_en = 1'b0;
      tail_reset = -1;
      if (curve == {16{32'h0000_4000}}) begin
        report.hit("A-lines with the curve's reset value");
      end

      // Choose the A-line's kind
      enable = ($urandom_range(0, 2) != 0);
      boundary = ($urandom_range(0, 3) == 0);
      flicker = ($urandom_range(0, 19) == 0);
      reset_beat = -1;
      if ($urandom_range(0, 49) == 0) begin
        reset_beat = $urandom_range(0, BEATS - 1);
      end else if ($urandom_range(0, 49) == 0) begin
        tail_reset = $urandom_range(0, 3);
      end
      if (enable) begin
        report.hit("A-lines with roll-off");
      end
      if (flicker) begin
        report.hit("A-lines with the enable changing inside");
      end
      if ($urandom_range(0, 99) == 0) begin
        scan_en = 1'b1;
        report.hit("clock gate held open by scan_en");
      end
      p_tag = {enable, 11'($urandom)};

      // Present the beats
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat == reset_beat) begin
          core_reset();
          report.hit("core resets inside an A-line");
          break;
        end
        p_frame = 1'b1;
        p_start = (beat == 0);
        if (flicker) begin
          p_tag[11] = $urandom;
        end
        for (int lane = 0; lane < 4; lane++) begin
          gain = gain_of(curve[beat[6:3]], 7'(beat), lane, p_tag[11]);
          p_i[16*lane +: 16] = boundary ? on_boundary(gain) : sample();
          p_q[16*lane +: 16] = boundary ? on_boundary(gain) : sample();
        end
        next_cycle();
      end
      report.hit("A-lines");
      if (aline % 500 == 499) begin
        report.progress($sformatf("%0d A-lines", aline + 1));
      end
    end

    // Let the last A-line leave
    p_frame = 1'b0;
    p_start = 1'b0;
    scan_en = 1'b0;
    repeat (8) begin
      next_cycle();
    end
    report.verdict();
    $finish;
  end

endmodule
