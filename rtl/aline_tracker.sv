// A-line occupancy tracker

module aline_tracker
  import coypu_revision_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Accepted start and its settings
  input  logic       accept,
  input  logic       accept_win_page,
  input  logic       accept_phase_page,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       accept_rolloff,
  // verilator lint_on UNUSEDSIGNAL

  // Last table read of an A-line
  input  logic       win_done,
  input  logic       win_done_page,
  input  logic       phase_done,
  input  logic       phase_done_page,

  // Roll-off flag of the A-line leaving the roll-off unit
  // verilator lint_off UNUSEDSIGNAL
  input  logic       rolloff_tag,
  // verilator lint_on UNUSEDSIGNAL

  // Output pins
  input  logic       out_valid,
  input  logic       out_start,

  output logic       idle,
  output logic [1:0] win_page_in_use,
  output logic [1:0] phase_page_in_use,
  output logic       rolloff_busy
);

  logic [6:0] out_beat;
  logic       out_last;
  logic [2:0] in_flight;

  // Find the last output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else if (out_valid && out_start) begin
      out_beat <= 7'd1;
    end else if (out_beat != 7'd0) begin
      out_beat <= out_beat + 7'd1;
    end
  end

  assign out_last = out_valid && (out_beat == 7'd127);

  // Count A-lines between acceptance and the end of the output frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (accept && !out_last) begin
      in_flight <= in_flight + 3'd1;
    end else if (!accept && out_last) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  assign idle = (in_flight == 3'd0);

  // Count A-lines per page until their last table read
  for (genvar page = 0; page < 2; page++) begin : g_page
    logic win_add;
    logic win_remove;
    logic phase_add;
    logic phase_remove;
    logic [2:0] win_users;
    logic [2:0] phase_users;

    assign win_add = accept && (accept_win_page == 1'(page));
    assign win_remove = win_done && (win_done_page == 1'(page));
    assign phase_add = accept && (accept_phase_page == 1'(page));
    assign phase_remove = phase_done && (phase_done_page == 1'(page));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_users <= '0;
        phase_users <= '0;
      end else begin
        if (win_add && !win_remove) begin
          win_users <= win_users + 3'd1;
        end else if (!win_add && win_remove) begin
          win_users <= win_users - 3'd1;
        end
        if (phase_add && !phase_remove) begin
          phase_users <= phase_users + 3'd1;
        end else if (!phase_add && phase_remove) begin
          phase_users <= phase_users - 3'd1;
        end
      end
    end

    assign win_page_in_use[page] = (win_users != 3'd0);
    assign phase_page_in_use[page] = (phase_users != 3'd0);
  end

  // Count roll-off A-lines until their last beat leaves the roll-off unit,
  // which happens while the pins show beat 126
  if (ROLLOFF_PRESENT) begin : g_rolloff
    logic       rolloff_add;
    logic       rolloff_remove;
    logic [2:0] rolloff_lines;

    assign rolloff_add = accept && accept_rolloff;
    assign rolloff_remove = out_valid && (out_beat == 7'd126) && rolloff_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rolloff_lines <= '0;
      end else if (rolloff_add && !rolloff_remove) begin
        rolloff_lines <= rolloff_lines + 3'd1;
      end else if (!rolloff_add && rolloff_remove) begin
        rolloff_lines <= rolloff_lines - 3'd1;
      end
    end

    assign rolloff_busy = (rolloff_lines != 3'd0);
  end else begin : g_no_rolloff
    assign rolloff_busy = 1'b0;
  end

endmodule
