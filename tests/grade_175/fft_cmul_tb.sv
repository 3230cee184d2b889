// Transform multiplier against the released copy

`timescale 1ns/1ps

module fft_cmul_tb;

  import grade_unit_pkg::*;

  localparam real PERIOD = 5.714;
  localparam int SPECIAL_COUNT = 10;
  localparam int RANDOM_CYCLES = 1000000;
  localparam int TABLE_CYCLES = 200000;
  localparam int BOUNDARY_CYCLES = 100000;
  localparam int FLUSH_CYCLES = 5;
  localparam real PI = 3.14159265358979;
  localparam logic [15:0] SPECIAL [SPECIAL_COUNT] = '{
    16'h8000, 16'h8001, 16'hFFFF, 16'h0000, 16'h0001, 16'h7FFF, 16'h4000, 16'hC000, 16'h5555, 16'hAAAA
  };

  logic clk = 1'b0;
  logic [15:0] a_re = '0;
  logic [15:0] a_im = '0;
  logic [15:0] w_re = '0;
  logic [15:0] w_sum = '0;
  logic [15:0] w_difference = '0;
  logic [15:0] grade_re;
  logic [15:0] grade_im;
  logic [15:0] released_re;
  logic [15:0] released_im;

  fft_cmul u_grade (
    .clk          (clk),
    .a_re         (a_re),
    .a_im         (a_im),
    .w_re         (w_re),
    .w_sum        (w_sum),
    .w_difference (w_difference),
    .y_re         (grade_re),
    .y_im         (grade_im)
  );

  fft_cmul_released u_released (
    .clk          (clk),
    .a_re         (a_re),
    .a_im         (a_im),
    .w_re         (w_re),
    .w_sum        (w_sum),
    .w_difference (w_difference),
    .y_re         (released_re),
    .y_im         (released_im)
  );

  unit_report report = new("fft_cmul");

  always #(PERIOD / 2) clk = ~clk;

  // Classify a rounded total of the released last stage
  function automatic void count_total(string part, logic [33:0] total);
    logic [19:0] shifted;
    shifted = 20'(total >> 14);
    if (!$isunknown(total)) begin
      if (shifted[19:15] != 5'b00000 && shifted[19:15] != 5'b11111) begin
        report.hit(shifted[19] ? {part, " saturated low"} : {part, " saturated high"});
      end
      if (total[13:0] == 14'h0000) begin
        report.hit({part, " on the rounding step"});
      end else if (total[13:0] == 14'h3FFF) begin
        report.hit({part, " just below the rounding step"});
      end
    end
  endfunction

  // Compare the outputs of the last edge, then present the next operands
  task automatic step(input logic [15:0] next_a_re, input logic [15:0] next_a_im, input logic [15:0] next_w_re,
                      input logic [15:0] next_w_sum, input logic [15:0] next_w_difference);
    @(negedge clk);
    `GRADE_COMPARE(report, "y_re", grade_re, released_re)
    `GRADE_COMPARE(report, "y_im", grade_im, released_im)
    count_total("y_re", u_released.total_re);
    count_total("y_im", u_released.total_im);
    if (report.failed()) begin
      report.verdict();
      $finish;
    end
    a_re = next_a_re;
    a_im = next_a_im;
    w_re = next_w_re;
    w_sum = next_w_sum;
    w_difference = next_w_difference;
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
    logic [15:0] cosine;
    logic [15:0] sine;

    report.corner("special operand sets", SPECIAL_COUNT ** 5);
    report.corner("random operand sets", RANDOM_CYCLES);
    report.corner("table-like coefficients", TABLE_CYCLES);
    report.corner("rounding boundary operand sets", BOUNDARY_CYCLES);
    report.corner("y_re saturated high", 100);
    report.corner("y_re saturated low", 100);
    report.corner("y_im saturated high", 100);
    report.corner("y_im saturated low", 100);
    report.corner("y_re on the rounding step", 1000);
    report.corner("y_re just below the rounding step", 1000);
    report.corner("y_im on the rounding step", 1000);
    report.corner("y_im just below the rounding step", 1000);

    // Run every set of five special operands
    for (int a = 0; a < SPECIAL_COUNT; a++) begin
      for (int b = 0; b < SPECIAL_COUNT; b++) begin
        for (int c = 0; c < SPECIAL_COUNT; c++) begin
          for (int d = 0; d < SPECIAL_COUNT; d++) begin
            for (int e = 0; e < SPECIAL_COUNT; e++) begin
              step(SPECIAL[a], SPECIAL[b], SPECIAL[c], SPECIAL[d], SPECIAL[e]);
              report.hit("special operand sets");
            end
          end
        end
      end
    end
    report.progress("special operand sets done");

    // Draw every operand on its own, so the coefficient sums need not match
    repeat (RANDOM_CYCLES) begin
      step(operand(), operand(), operand(), operand(), operand());
      report.hit("random operand sets");
    end
    report.progress("random operands done");

    // Draw coefficient words as the twiddle table holds them
    repeat (TABLE_CYCLES) begin
      angle = 2.0 * PI * $urandom_range(0, 65535) / 65536.0;
      cosine = 16'($rtoi(16384.0 * $cos(angle)));
      sine = 16'($rtoi(16384.0 * $sin(angle)));
      step(operand(), operand(), cosine, 16'(cosine + sine), 16'(sine - cosine));
      report.hit("table-like coefficients");
    end
    report.progress("table-like coefficients done");

    // Put the fraction of one part on or next to its rounding step
    // The real part is w_re (a_re + a_im) - a_im w_sum and the imaginary part
    // w_re (a_re + a_im) + a_re w_difference. One coefficient is solved for,
    // and its two upper bits are drawn.
    for (int index = 0; index < BOUNDARY_CYCLES; index++) begin
      logic [15:0] operands [5];
      logic [13:0] fraction;
      logic [15:0] solved;
      fraction = BOUNDARY[$urandom_range(0, BOUNDARY_COUNT - 1)];
      foreach (operands[k]) begin
        operands[k] = operand();
      end
      if (index % 2 == 0) begin
        operands[0][0] = ~operands[1][0];
        solved = 16'((fraction + operands[1] * operands[3]) * odd_inverse(16'(operands[0] + operands[1])));
        step(operands[0], operands[1], {2'($urandom), solved[13:0]}, operands[3], operands[4]);
      end else begin
        operands[0][0] = 1'b1;
        solved = 16'((fraction - operands[2] * 16'(operands[0] + operands[1])) * odd_inverse(operands[0]));
        step(operands[0], operands[1], operands[2], operands[3], {2'($urandom), solved[13:0]});
      end
      report.hit("rounding boundary operand sets");
    end

    // Flush the pipeline
    repeat (FLUSH_CYCLES) begin
      step('0, '0, '0, '0, '0);
    end
    report.progress("rounding boundaries done");
    report.verdict();
    $finish;
  end

endmodule
