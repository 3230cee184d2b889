// Transform lane, 128 points

module fft_lane128 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        x_start,
  input  logic [15:0] x_re,
  input  logic [15:0] x_im,
  output logic        y_start,
  output logic [15:0] y_re,
  output logic [15:0] y_im,
  output logic        mem_wr_en,
  output logic [7:0]  mem_wr_addr,
  output logic [31:0] mem_wr_data,
  output logic        mem_rd_en,
  output logic [7:0]  mem_rd_addr,
  input  logic [31:0] mem_rd_data
);

  import fft_pkg::*;

  logic gclk;

  // Each stage decodes only the count bits of its own block size
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] phase1;
  logic [6:0] phase2;
  logic [6:0] phase3;
  logic [6:0] phase4;
  logic [6:0] phase5;
  logic [6:0] phase6;
  logic [6:0] phase7;
  logic [6:0] phase_twiddle3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] phase_twiddle1;
  logic [6:0] phase_twiddle2;
  logic start2;
  logic start3;
  logic start4;
  logic start5;
  logic start6;
  logic start7;
  logic start_twiddle1;
  logic start_twiddle2;
  logic start_twiddle3;
  logic start_output;

  logic        memory_enable;
  logic [5:0]  wr_pointer;
  logic [5:0]  rd_pointer;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic [31:0] read_word;
  logic [31:0] feedback;
  logic [15:0] delayed_re;
  logic [15:0] delayed_im;
  logic [15:0] stage1_re;
  logic [15:0] stage1_im;
  logic [15:0] stage2_re;
  logic [15:0] stage2_im;
  logic [15:0] stage3_re;
  logic [15:0] stage3_im;
  logic [15:0] stage4_re;
  logic [15:0] stage4_im;
  logic [15:0] stage5_re;
  logic [15:0] stage5_im;
  logic [15:0] stage6_re;
  logic [15:0] stage6_im;
  logic [15:0] twiddled1_re;
  logic [15:0] twiddled1_im;
  logic [15:0] twiddled2_re;
  logic [15:0] twiddled2_im;
  logic [15:0] twiddled3_re;
  logic [15:0] twiddled3_im;
  logic [15:0] coef1_re;
  logic [15:0] coef1_sum;
  logic [15:0] coef1_difference;
  logic [15:0] coef2_re;
  logic [15:0] coef2_sum;
  logic [15:0] coef2_difference;
  logic [1:0]  select3;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Phase counters, chained by the delay from one position to the next
  fft_phase_counter #(.NEXT(65)) u_phase1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (x_start),
    .count      (phase1),
    .next_start (start2)
  );

  fft_phase_counter #(.NEXT(33)) u_phase2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start2),
    .count      (phase2),
    .next_start (start_twiddle1)
  );

  fft_phase_counter #(.NEXT(3)) u_phase_twiddle1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_twiddle1),
    .count      (phase_twiddle1),
    .next_start (start3)
  );

  fft_phase_counter #(.NEXT(17)) u_phase3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start3),
    .count      (phase3),
    .next_start (start4)
  );

  fft_phase_counter #(.NEXT(9)) u_phase4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start4),
    .count      (phase4),
    .next_start (start_twiddle2)
  );

  fft_phase_counter #(.NEXT(3)) u_phase_twiddle2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_twiddle2),
    .count      (phase_twiddle2),
    .next_start (start5)
  );

  fft_phase_counter #(.NEXT(5)) u_phase5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start5),
    .count      (phase5),
    .next_start (start6)
  );

  fft_phase_counter #(.NEXT(4)) u_phase6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start6),
    .count      (phase6),
    .next_start (start_twiddle3)
  );

  fft_phase_counter #(.NEXT(1)) u_phase_twiddle3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_twiddle3),
    .count      (phase_twiddle3),
    .next_start (start7)
  );

  fft_phase_counter #(.NEXT(2)) u_phase7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start7),
    .count      (phase7),
    .next_start (start_output)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_start <= 1'b0;
    end else begin
      y_start <= start_output;
    end
  end

  // Delay memory pointers, free running. The read runs three words ahead
  // (61 behind) because the write register, the address register in the
  // macro and the capture flop add three cycles to the 64-cycle loop.
  // The memory is first written two cycles after beat 0 enters, so its
  // enable can come from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      wr_pointer <= 6'd0;
      rd_pointer <= 6'd3;
    end else begin
      memory_enable <= enable;
      wr_pointer <= wr_pointer + 6'd1;
      rd_pointer <= rd_pointer + 6'd1;
    end
  end

  assign mem_wr_en = memory_enable;
  assign mem_wr_addr = {2'b00, wr_pointer};
  assign mem_wr_data = feedback;
  assign mem_rd_en = memory_enable;
  assign mem_rd_addr = {2'b00, rd_pointer};

  // Stage 1, feedback through the delay memory. The read word is captured
  // with no logic ahead of it, because the macro access takes most of the cycle.
  assign delayed_re = read_word[15:0];
  assign delayed_im = read_word[31:16];

  always_ff @(posedge gclk) begin
    in_re <= x_re;
    in_im <= x_im;
    read_word <= mem_rd_data;
    if (phase1[6]) begin
      feedback <= {half_difference(delayed_im, in_im), half_difference(delayed_re, in_re)};
      stage1_re <= half_sum(delayed_re, in_re);
      stage1_im <= half_sum(delayed_im, in_im);
    end else begin
      feedback <= {in_im, in_re};
      stage1_re <= delayed_re;
      stage1_im <= delayed_im;
    end
  end

  // Stage 2 and the 128-point twiddle
  fft_sdf_stage #(.DEPTH(32)) u_stage2 (
    .clk       (gclk),
    .butterfly (phase2[5]),
    .rotate    (phase2[6] & phase2[5]),
    .x_re      (stage1_re),
    .x_im      (stage1_im),
    .y_re      (stage2_re),
    .y_im      (stage2_im)
  );

  fft_twiddle_rom #(.TABLE(0)) u_rom1 (
    .index        (phase_twiddle1),
    .w_re         (coef1_re),
    .w_sum        (coef1_sum),
    .w_difference (coef1_difference)
  );

  fft_cmul u_cmul1 (
    .clk          (gclk),
    .a_re         (stage2_re),
    .a_im         (stage2_im),
    .w_re         (coef1_re),
    .w_sum        (coef1_sum),
    .w_difference (coef1_difference),
    .y_re         (twiddled1_re),
    .y_im         (twiddled1_im)
  );

  // Stages 3 and 4 and the 32-point twiddle
  fft_sdf_stage #(.DEPTH(16)) u_stage3 (
    .clk       (gclk),
    .butterfly (phase3[4]),
    .rotate    (1'b0),
    .x_re      (twiddled1_re),
    .x_im      (twiddled1_im),
    .y_re      (stage3_re),
    .y_im      (stage3_im)
  );

  fft_sdf_stage #(.DEPTH(8)) u_stage4 (
    .clk       (gclk),
    .butterfly (phase4[3]),
    .rotate    (phase4[4] & phase4[3]),
    .x_re      (stage3_re),
    .x_im      (stage3_im),
    .y_re      (stage4_re),
    .y_im      (stage4_im)
  );

  fft_twiddle_rom #(.TABLE(1)) u_rom2 (
    .index        (phase_twiddle2),
    .w_re         (coef2_re),
    .w_sum        (coef2_sum),
    .w_difference (coef2_difference)
  );

  fft_cmul u_cmul2 (
    .clk          (gclk),
    .a_re         (stage4_re),
    .a_im         (stage4_im),
    .w_re         (coef2_re),
    .w_sum        (coef2_sum),
    .w_difference (coef2_difference),
    .y_re         (twiddled2_re),
    .y_im         (twiddled2_im)
  );

  // Stages 5 and 6 and the 8-point twiddle
  fft_sdf_stage #(.DEPTH(4)) u_stage5 (
    .clk       (gclk),
    .butterfly (phase5[2]),
    .rotate    (1'b0),
    .x_re      (twiddled2_re),
    .x_im      (twiddled2_im),
    .y_re      (stage5_re),
    .y_im      (stage5_im)
  );

  fft_sdf_stage #(.DEPTH(2)) u_stage6 (
    .clk       (gclk),
    .butterfly (phase6[1]),
    .rotate    (phase6[2] & phase6[1]),
    .x_re      (stage5_re),
    .x_im      (stage5_im),
    .y_re      (stage6_re),
    .y_im      (stage6_im)
  );

  // Odd beats of quarters 1, 2 and 3 take W8^2, W8^1 and W8^3
  assign select3 = phase_twiddle3[0] ? phase_twiddle3[2:1] : 2'd0;

  fft_twiddle8 u_twiddle3 (
    .clk    (gclk),
    .select (select3),
    .a_re   (stage6_re),
    .a_im   (stage6_im),
    .y_re   (twiddled3_re),
    .y_im   (twiddled3_im)
  );

  // Stage 7, radix 2 without twiddle
  fft_sdf_stage #(.DEPTH(1)) u_stage7 (
    .clk       (gclk),
    .butterfly (phase7[0]),
    .rotate    (1'b0),
    .x_re      (twiddled3_re),
    .x_im      (twiddled3_im),
    .y_re      (y_re),
    .y_im      (y_im)
  );

endmodule
