// Phase multiplier against the released copy

`timescale 1ns/1ps

module cmul16_tb;

  import grade_unit_pkg::*;

  localparam real PERIOD = 5.714;
  localparam int SPECIAL_COUNT = 14;
  localparam int RANDOM_CYCLES = 1000000;
  localparam int UNIT_CYCLES = 100000;
  localparam int BOUNDARY_CYCLES = 100000;
  localparam int FLUSH_CYCLES = 4;
  localparam real PI = 3.14159265358979;
  localparam logic [15:0] SPECIAL [SPECIAL_COUNT] = '{
    16'h8000, 16'h8001, 16'hFFFF, 16'h0000, 16'h0001, 16'h7FFF, 16'h7FFE,
    16'h4000, 16'hC000, 16'h00FF, 16'hFF00, 16'h0080, 16'h5555, 16'hAAAA
  };

  logic clk = 1'b0;
  logic signed [15:0] a_re = '0;
  logic signed [15:0] a_im = '0;
  logic signed [15:0] w_re = '0;
  logic signed [15:0] w_im = '0;
  logic signed [15:0] grade_re;
  logic signed [15:0] grade_im;
  logic signed [15:0] released_re;
  logic signed [15:0] released_im;

  cmul16 u_grade (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .w_re (w_re),
    .w_im (w_im),
    .y_re (grade_re),
    .y_im (grade_im)
  );

  cmul16_released u_released (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .w_re (w_re),
    .w_im (w_im),
    .y_re (released_re),
    .y_im (released_im)
  );

  unit_report report = new("cmul16");

  always #(PERIOD / 2) clk = ~clk;

  // Classify a rounded sum of the released second stage
  function automatic void count_sum(string part, logic signed [32:0] sum);
    logic signed [32:0] shifted;
    shifted = sum >>> 14;
    if (!$isunknown(sum)) begin
      if (shifted > 33'sd32767) begin
        report.hit({part, " saturated high"});
      end else if (shifted < -33'sd32768) begin
        report.hit({part, " saturated low"});
      end
      if (sum[13:0] == 14'h0000) begin
        report.hit({part, " on the rounding step"});
      end else if (sum[13:0] == 14'h3FFF) begin
        report.hit({part, " just below the rounding step"});
      end
    end
  endfunction

  // Compare the outputs of the last edge, then present the next operands
  task automatic step(input logic [15:0] next_a_re, input logic [15:0] next_a_im,
                      input logic [15:0] next_w_re, input logic [15:0] next_w_im);
    @(negedge clk);
    `GRADE_COMPARE(report, "y_re", grade_re, released_re)
    `GRADE_COMPARE(report, "y_im", grade_im, released_im)
    count_sum("y_re", u_released.sum_re);
    count_sum("y_im", u_released.sum_im);
    if (report.failed()) begin
      report.verdict();
      $finish;
    end
    a_re = next_a_re;
    a_im = next_a_im;
    w_re = next_w_re;
    w_im = next_w_im;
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
    real angle;
    logic [15:0] sample_re;
    logic [15:0] sample_im;

    report.corner("special operand sets", SPECIAL_COUNT ** 4);
    report.corner("random operand sets", RANDOM_CYCLES);
    report.corner("unit-magnitude coefficients", UNIT_CYCLES);
    report.corner("y_re saturated high", 100);
    report.corner("y_re saturated low", 100);
    report.corner("y_im saturated high", 100);
    report.corner("y_im saturated low", 100);
    report.corner("y_re on the rounding step", 1000);
    report.corner("y_re just below the rounding step", 1000);
    report.corner("y_im on the rounding step", 1000);
    report.corner("y_im just below the rounding step", 1000);
    report.corner("rounding boundary operand sets", BOUNDARY_CYCLES);

    // Run every set of four special operands
    for (int a = 0; a < SPECIAL_COUNT; a++) begin
      for (int b = 0; b < SPECIAL_COUNT; b++) begin
        for (int c = 0; c < SPECIAL_COUNT; c++) begin
          for (int d = 0; d < SPECIAL_COUNT; d++) begin
            step(SPECIAL[a], SPECIAL[b], SPECIAL[c], SPECIAL[d]);
            report.hit("special operand sets");
          end
        end
      end
    end
    report.progress("special operand sets done");

    // Draw operands at random
    repeat (RANDOM_CYCLES) begin
      step(operand(), operand(), operand(), operand());
      report.hit("random operand sets");
    end
    report.progress("random operands done");

    // Put the fraction of one part on or next to its rounding step
    // The last operand is solved for, so that the product sum has the chosen
    // 14 fraction bits, and its two upper bits are drawn.
    for (int index = 0; index < BOUNDARY_CYCLES; index++) begin
      logic [15:0] operands [4];
      logic [13:0] fraction;
      logic [15:0] solved;
      fraction = BOUNDARY[$urandom_range(0, BOUNDARY_COUNT - 1)];
      foreach (operands[k]) begin
        operands[k] = operand();
      end
      operands[0][0] = 1'b1;
      if (index % 2 == 0) begin
        // a_re w_re - a_im w_im
        solved = 16'((fraction + operands[1] * operands[3]) * odd_inverse(operands[0]));
        step(operands[0], operands[1], {2'($urandom), solved[13:0]}, operands[3]);
      end else begin
        // a_re w_im + a_im w_re
        solved = 16'((fraction - operands[1] * operands[2]) * odd_inverse(operands[0]));
        step(operands[0], operands[1], operands[2], {2'($urandom), solved[13:0]});
      end
      report.hit("rounding boundary operand sets");
    end
    report.progress("rounding boundaries done");

    // Rotate samples by table-like coefficients of magnitude 1.0
    repeat (UNIT_CYCLES) begin
      angle = 2.0 * PI * $urandom_range(0, 65535) / 65536.0;
      sample_re = operand();
      sample_im = operand();
      step(sample_re, sample_im, 16'($rtoi(16384.0 * $cos(angle))), 16'($rtoi(16384.0 * $sin(angle))));
      report.hit("unit-magnitude coefficients");
    end

    // Flush the pipeline
    repeat (FLUSH_CYCLES) begin
      step('0, '0, '0, '0);
    end
    report.progress("unit-magnitude coefficients done");
    report.verdict();
    $finish;
  end

endmodule
