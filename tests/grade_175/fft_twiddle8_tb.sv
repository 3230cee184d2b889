// Eight-point twiddle against the released copy

`timescale 1ns/1ps

module fft_twiddle8_tb;

  import grade_unit_pkg::*;

  localparam real PERIOD = 5.714;
  localparam int SPECIAL_COUNT = 14;
  localparam int RANDOM_CYCLES = 500000;
  localparam int BOUNDARY_CYCLES = 100000;
  localparam int FLUSH_CYCLES = 4;
  localparam logic [15:0] SCALE = 16'd11585;
  localparam string COMBINATIONS [4] = '{"W8^1 sum", "W8^1 difference", "W8^3 difference", "W8^3 negated sum"};
  localparam logic [15:0] SPECIAL [SPECIAL_COUNT] = '{
    16'h8000, 16'h8001, 16'hFFFF, 16'h0000, 16'h0001, 16'h7FFF, 16'h7FFE,
    16'h4000, 16'hC000, 16'h00FF, 16'hFF00, 16'h0080, 16'h5555, 16'hAAAA
  };

  logic clk = 1'b0;
  logic [1:0] select = '0;
  logic [1:0] next_sample_select = '0;
  logic [15:0] a_re = '0;
  logic [15:0] a_im = '0;
  logic [15:0] grade_re;
  logic [15:0] grade_im;
  logic [15:0] released_re;
  logic [15:0] released_im;

  fft_twiddle8 u_grade (
    .clk    (clk),
    .select (select),
    .a_re   (a_re),
    .a_im   (a_im),
    .y_re   (grade_re),
    .y_im   (grade_im)
  );

  fft_twiddle8_released u_released (
    .clk    (clk),
    .select (select),
    .a_re   (a_re),
    .a_im   (a_im),
    .y_re   (released_re),
    .y_im   (released_im)
  );

  unit_report report = new("fft_twiddle8");

  always #(PERIOD / 2) clk = ~clk;

  // Classify a rounded combination that the next edge selects
  function automatic void count_total(string part, logic [33:0] total);
    logic [19:0] shifted;
    shifted = 20'(total >> 14);
    if (!$isunknown(total)) begin
      if (shifted[19:15] != 5'b00000 && shifted[19:15] != 5'b11111) begin
        report.hit({part, " saturated"});
      end
      if (total[13:0] == 14'h0000) begin
        report.hit({part, " on the rounding step"});
      end else if (total[13:0] == 14'h3FFF) begin
        report.hit({part, " just below the rounding step"});
      end
    end
  endfunction

  // Compare the outputs of the last edge, then present the next operands
  // The selection acts one edge after its sample, so it is presented one
  // cycle later.
  task automatic step(input logic [1:0] sample_select, input logic [15:0] next_a_re, input logic [15:0] next_a_im);
    @(negedge clk);
    `GRADE_COMPARE(report, "y_re", grade_re, released_re)
    `GRADE_COMPARE(report, "y_im", grade_im, released_im)
    case (next_sample_select)
      2'd1: begin
        if (u_released.held_re == 16'h8000) begin
          report.hit("W8^2 of -32768");
        end
      end
      2'd2: begin
        count_total("W8^1 sum", u_released.total_sum);
        count_total("W8^1 difference", u_released.total_difference);
      end
      2'd3: begin
        count_total("W8^3 difference", u_released.total_difference);
        count_total("W8^3 negated sum", u_released.total_negated);
      end
      default: begin
      end
    endcase
    if (report.failed()) begin
      report.verdict();
      $finish;
    end
    select = next_sample_select;
    next_sample_select = sample_select;
    a_re = next_a_re;
    a_im = next_a_im;
    report.cycle++;
  endtask

  // Draw an operand: full range, a special value or a small one
  function automatic logic [15:0] operand();
    case ($urandom_range(0, 9))
      0: return SPECIAL[$urandom_range(0, SPECIAL_COUNT - 1)];
      1: return 16'($urandom_range(0, 600) - 300);
      default: return 16'($urandom);
    endcase
  endfunction

  initial begin
    string part;

    report.corner("every value of a_re", 65536);
    report.corner("every value of a_im", 65536);
    report.corner("special operand sets", SPECIAL_COUNT ** 2 * 4);
    report.corner("random operand sets", RANDOM_CYCLES);
    report.corner("rounding boundary operand sets", BOUNDARY_CYCLES);
    report.corner("W8^2 of -32768", 10);
    foreach (COMBINATIONS[index]) begin
      part = COMBINATIONS[index];
      report.corner({part, " saturated"}, 100);
      report.corner({part, " on the rounding step"}, 1000);
      report.corner({part, " just below the rounding step"}, 1000);
    end

    // Sweep each part through every value, the other part and the
    // selection drawn
    for (int value = 0; value < 65536; value++) begin
      step(2'($urandom), 16'(value), operand());
      report.hit("every value of a_re");
    end
    for (int value = 0; value < 65536; value++) begin
      step(2'($urandom), operand(), 16'(value));
      report.hit("every value of a_im");
    end
    report.progress("sweeps done");

    // Run every pair of special parts with every selection
    for (int choice = 0; choice < 4; choice++) begin
      for (int a = 0; a < SPECIAL_COUNT; a++) begin
        for (int b = 0; b < SPECIAL_COUNT; b++) begin
          step(2'(choice), SPECIAL[a], SPECIAL[b]);
          report.hit("special operand sets");
        end
      end
    end
    report.progress("special operand sets done");

    // Draw operands at random
    repeat (RANDOM_CYCLES) begin
      step(2'($urandom), operand(), operand());
      report.hit("random operand sets");
    end
    report.progress("random operands done");

    // Put one combination's fraction on or next to its rounding step
    // The sum and the negated sum take SCALE (a_re + a_im), the difference
    // SCALE (a_im - a_re). One part is solved for, and its two upper bits
    // are drawn.
    for (int index = 0; index < BOUNDARY_CYCLES; index++) begin
      logic [13:0] fraction;
      logic [15:0] other;
      logic [15:0] solved;
      fraction = BOUNDARY[$urandom_range(0, BOUNDARY_COUNT - 1)];
      other = operand();
      case (index % 3)
        0: solved = 16'(fraction * odd_inverse(SCALE) - other);
        1: solved = 16'(fraction * odd_inverse(SCALE) + other);
        default: solved = 16'(-(fraction * odd_inverse(SCALE)) - other);
      endcase
      solved[15:14] = 2'($urandom);
      case (index % 3)
        0: step(2'd2, solved, other);
        1: step(2'($urandom_range(2, 3)), other, solved);
        default: step(2'd3, solved, other);
      endcase
      report.hit("rounding boundary operand sets");
    end

    // Flush the pipeline
    repeat (FLUSH_CYCLES) begin
      step(2'($urandom), '0, '0);
    end
    report.progress("rounding boundaries done");
    report.verdict();
    $finish;
  end

endmodule
