// IQ correction and calibration loop against the released copy

`timescale 1ns/1ps

module iq_correct_tb;

  import grade_unit_pkg::*;

  localparam real PERIOD = 5.714;
  localparam int ALINES = 5000;
  localparam int BEATS = 128;
  localparam int EXTREME_COUNT = 8;
  localparam logic [11:0] EXTREME [EXTREME_COUNT] = '{
    12'h800, 12'h7FF, 12'hFFF, 12'h000, 12'h001, 12'h801, 12'h400, 12'hC00
  };
  localparam int COEFFICIENT_COUNT = 6;
  localparam logic [9:0] COEFFICIENT [COEFFICIENT_COUNT] = '{
    10'h200, 10'h1FF, 10'h000, 10'h001, 10'h3FF, 10'h100
  };

  typedef enum int {
    DRAW_RANDOM,
    DRAW_EXTREME,
    DRAW_I_ONLY,
    DRAW_Q_ONLY,
    DRAW_SAME_SIGN,
    DRAW_OPPOSITE_SIGN,
    DRAW_SMALL
  } draw_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic table_rst_n;
  logic scan_en = 1'b0;
  logic [47:0] x_i = '0;
  logic [47:0] x_q = '0;
  logic x_start = 1'b0;
  logic x_frame = 1'b0;
  logic x_sample = 1'b0;
  logic [11:0] x_tag = '0;
  logic cal_enable = 1'b0;
  logic coef_load_g = 1'b0;
  logic coef_load_p = 1'b0;
  logic [9:0] coef_wdata = '0;

  logic [47:0] grade_i;
  logic [47:0] grade_q;
  logic grade_start;
  logic grade_frame;
  logic [11:0] grade_tag;
  logic [9:0] grade_g;
  logic [9:0] grade_p;
  logic [47:0] released_i;
  logic [47:0] released_q;
  logic released_start;
  logic released_frame;
  logic [11:0] released_tag;
  logic [9:0] released_g;
  logic [9:0] released_p;

  iq_correct u_grade (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_rst_n (table_rst_n),
    .scan_en     (scan_en),
    .x_i         (x_i),
    .x_q         (x_q),
    .x_start     (x_start),
    .x_frame     (x_frame),
    .x_sample    (x_sample),
    .x_tag       (x_tag),
    .y_i         (grade_i),
    .y_q         (grade_q),
    .y_start     (grade_start),
    .y_frame     (grade_frame),
    .y_tag       (grade_tag),
    .cal_enable  (cal_enable),
    .coef_load_g (coef_load_g),
    .coef_load_p (coef_load_p),
    .coef_wdata  (coef_wdata),
    .coef_g      (grade_g),
    .coef_p      (grade_p)
  );

  iq_correct_released u_released (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_rst_n (table_rst_n),
    .scan_en     (scan_en),
    .x_i         (x_i),
    .x_q         (x_q),
    .x_start     (x_start),
    .x_frame     (x_frame),
    .x_sample    (x_sample),
    .x_tag       (x_tag),
    .y_i         (released_i),
    .y_q         (released_q),
    .y_start     (released_start),
    .y_frame     (released_frame),
    .y_tag       (released_tag),
    .cal_enable  (cal_enable),
    .coef_load_g (coef_load_g),
    .coef_load_p (coef_load_p),
    .coef_wdata  (coef_wdata),
    .coef_g      (released_g),
    .coef_p      (released_p)
  );

  unit_report report = new("iq_correct");

  always #(PERIOD / 2) clk = ~clk;

  // Follow the core reset one edge later on the table port, as the top does
  always_ff @(posedge clk) begin
    table_rst_n <= rst_n;
  end

  // Classify a corrected sample before its saturation
  function automatic void count_wide(string part, logic signed [12:0] wide);
    if (wide[12] != wide[11]) begin
      report.hit(wide[12] ? {part, " saturated low"} : {part, " saturated high"});
    end
  endfunction

  // Classify an accumulator step of the released copy
  function automatic void count_step(string part, logic load, logic signed [22:0] next);
    if (load) begin
      report.hit({part, " load in an update cycle"});
    end else if (next[22] != next[21]) begin
      report.hit(next[22] ? {part, " saturated low"} : {part, " saturated high"});
    end
  endfunction

  // Watch the released copy's loop while beats pass through it
  always @(negedge clk) begin
    if (rst_n) begin
      if (u_released.sample_x === 1'b1) begin
        count_wide("y_i", u_released.g_lane[0].u_lane.wide_i);
        count_wide("y_i", u_released.g_lane[1].u_lane.wide_i);
        count_wide("y_i", u_released.g_lane[2].u_lane.wide_i);
        count_wide("y_i", u_released.g_lane[3].u_lane.wide_i);
        count_wide("y_q", u_released.g_lane[0].u_lane.wide_q);
        count_wide("y_q", u_released.g_lane[1].u_lane.wide_q);
        count_wide("y_q", u_released.g_lane[2].u_lane.wide_q);
        count_wide("y_q", u_released.g_lane[3].u_lane.wide_q);
        if (released_g == 10'h200 || released_g == 10'h1FF || released_p == 10'h200 || released_p == 10'h1FF) begin
          report.hit("beats corrected with a coefficient at its end");
        end
      end
      if (cal_enable && u_released.sample_sum === 1'b1) begin
        report.hit("loop updates");
        count_step("acc_g", coef_load_g, u_released.next_g);
        count_step("acc_p", coef_load_p, u_released.next_p);
      end
    end
  end

  // Compare every output and the accumulators of the last edge
  // The accumulators are the loop registers that the specification names,
  // so a fault in their low bits is seen before it reaches a coefficient.
  task automatic next_cycle();
    @(negedge clk);
    `GRADE_COMPARE(report, "y_i", grade_i, released_i)
    `GRADE_COMPARE(report, "y_q", grade_q, released_q)
    `GRADE_COMPARE(report, "y_start", grade_start, released_start)
    `GRADE_COMPARE(report, "y_frame", grade_frame, released_frame)
    `GRADE_COMPARE(report, "y_tag", grade_tag, released_tag)
    `GRADE_COMPARE(report, "coef_g", grade_g, released_g)
    `GRADE_COMPARE(report, "coef_p", grade_p, released_p)
    `GRADE_COMPARE(report, "acc_g", u_grade.acc_g, u_released.acc_g)
    `GRADE_COMPARE(report, "acc_p", u_grade.acc_p, u_released.acc_p)
    if (report.failed()) begin
      report.verdict();
      $finish;
    end
    report.cycle++;
  endtask

  // Draw one lane's sample pair
  function automatic logic [23:0] sample_pair(draw_t draw);
    logic [11:0] magnitude;
    logic [11:0] first;
    logic [11:0] second;
    magnitude = 12'($urandom_range(1500, 2047));
    case (draw)
      DRAW_EXTREME: begin
        first = EXTREME[$urandom_range(0, EXTREME_COUNT - 1)];
        second = EXTREME[$urandom_range(0, EXTREME_COUNT - 1)];
      end
      DRAW_I_ONLY: begin
        first = $urandom_range(0, 1) ? magnitude : -magnitude;
        second = '0;
      end
      DRAW_Q_ONLY: begin
        first = '0;
        second = $urandom_range(0, 1) ? magnitude : -magnitude;
      end
      DRAW_SAME_SIGN: begin
        first = magnitude;
        second = 12'($urandom_range(1500, 2047));
        if ($urandom_range(0, 1)) begin
          first = -first;
          second = -second;
        end
      end
      DRAW_OPPOSITE_SIGN: begin
        first = magnitude;
        second = -12'($urandom_range(1500, 2047));
        if ($urandom_range(0, 1)) begin
          first = -first;
          second = -second;
        end
      end
      DRAW_SMALL: begin
        first = 12'($urandom_range(0, 64) - 32);
        second = 12'($urandom_range(0, 64) - 32);
      end
      default: begin
        first = 12'($urandom);
        second = 12'($urandom);
      end
    endcase
    return {second, first};
  endfunction

  // Draw a coefficient load in some cycles
  task automatic draw_load();
    coef_load_g = 1'b0;
    coef_load_p = 1'b0;
    if ($urandom_range(0, 299) == 0) begin
      case ($urandom_range(0, 2))
        0: coef_load_g = 1'b1;
        1: coef_load_p = 1'b1;
        default: begin
          coef_load_g = 1'b1;
          coef_load_p = 1'b1;
        end
      endcase
      coef_wdata = $urandom_range(0, 1) ? COEFFICIENT[$urandom_range(0, COEFFICIENT_COUNT - 1)] : 10'($urandom);
      if (coef_load_g) begin
        report.hit("CAL_G loads");
      end
      if (coef_load_p) begin
        report.hit("CAL_P loads");
      end
    end else begin
      coef_wdata = 10'($urandom);
    end
  endtask

  // Leave the stream idle, with garbage on the sample pins
  task automatic idle_beat();
    x_frame = 1'b0;
    x_start = 1'b0;
    x_sample = 1'b0;
    x_i = {$urandom, $urandom};
    x_q = {$urandom, $urandom};
  endtask

  // Reset the core for one to four cycles, asserted and released between edges
  task automatic core_reset();
    idle_beat();
    x_i = '0;
    x_q = '0;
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
    int hole_percent;
    bit flicker;
    draw_t draw;
    logic [23:0] pair;

    report.corner("A-lines", ALINES);
    report.corner("A-lines back to back", 100);
    report.corner("A-lines of holes only", 20);
    report.corner("valid beats", 100000);
    report.corner("holes", 10000);
    report.corner("core resets inside an A-line", 20);
    report.corner("core resets between A-lines", 10);
    report.corner("clock gate held open by scan_en", 10);
    report.corner("CAL_ENABLE changing inside an A-line", 50);
    report.corner("CAL_G loads", 500);
    report.corner("CAL_P loads", 500);
    report.corner("loop updates", 100000);
    report.corner("acc_g load in an update cycle", 100);
    report.corner("acc_p load in an update cycle", 100);
    report.corner("acc_g saturated high", 20);
    report.corner("acc_g saturated low", 20);
    report.corner("acc_p saturated high", 20);
    report.corner("acc_p saturated low", 20);
    report.corner("y_i saturated high", 1000);
    report.corner("y_i saturated low", 1000);
    report.corner("y_q saturated high", 1000);
    report.corner("y_q saturated low", 1000);
    report.corner("samples of -2048", 1000);
    report.corner("samples of 2047", 1000);
    report.corner("beats corrected with a coefficient at its end", 1000);

    // Reset at power-up
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;

    for (int aline = 0; aline < ALINES; aline++) begin
      // Gap before the A-line, sometimes with a reset in it
      case ($urandom_range(0, 3))
        0: gap = 0;
        1: gap = $urandom_range(1, 4);
        2: gap = $urandom_range(5, 20);
        default: gap = $urandom_range(21, 200);
      endcase
      if (gap == 0) begin
        report.hit("A-lines back to back");
      end
      for (int cycle = 0; cycle < gap; cycle++) begin
        idle_beat();
        draw_load();
        if (cycle == 2 && $urandom_range(0, 49) == 0) begin
          core_reset();
          report.hit("core resets between A-lines");
        end
        next_cycle();
      end
      scan_en = 1'b0;

      // Choose the A-line's kind
      draw = draw_t'($urandom_range(0, 6));
      case ($urandom_range(0, 9))
        0: hole_percent = 100;
        1, 2: hole_percent = 30;
        3, 4: hole_percent = 2;
        default: hole_percent = 0;
      endcase
      if (hole_percent == 100) begin
        report.hit("A-lines of holes only");
      end
      cal_enable = ($urandom_range(0, 9) != 0);
      flicker = ($urandom_range(0, 19) == 0);
      if (flicker) begin
        report.hit("CAL_ENABLE changing inside an A-line");
      end
      reset_beat = ($urandom_range(0, 39) == 0) ? $urandom_range(0, BEATS - 1) : -1;
      if ($urandom_range(0, 99) == 0) begin
        scan_en = 1'b1;
        report.hit("clock gate held open by scan_en");
      end
      x_tag = 12'($urandom);

      // Present the beats, holes with garbage samples
      for (int beat = 0; beat < BEATS; beat++) begin
        if (beat == reset_beat) begin
          core_reset();
          report.hit("core resets inside an A-line");
          break;
        end
        x_frame = 1'b1;
        x_start = (beat == 0);
        x_sample = ($urandom_range(0, 99) >= hole_percent);
        if (flicker) begin
          cal_enable = $urandom;
        end
        for (int lane = 0; lane < 4; lane++) begin
          pair = x_sample ? sample_pair(draw) : {$urandom, $urandom};
          x_i[12*lane +: 12] = pair[11:0];
          x_q[12*lane +: 12] = pair[23:12];
          if (x_sample) begin
            report.hit("samples of -2048", (pair[11:0] == 12'h800) + (pair[23:12] == 12'h800));
            report.hit("samples of 2047", (pair[11:0] == 12'h7FF) + (pair[23:12] == 12'h7FF));
          end
        end
        report.hit(x_sample ? "valid beats" : "holes");
        draw_load();
        next_cycle();
      end
      report.hit("A-lines");
      if (aline % 500 == 499) begin
        report.progress($sformatf("%0d A-lines", aline + 1));
      end
    end

    // Let the last beats leave the loop
    idle_beat();
    coef_load_g = 1'b0;
    coef_load_p = 1'b0;
    scan_en = 1'b0;
    repeat (8) begin
      next_cycle();
    end
    report.verdict();
    $finish;
  end

endmodule
