// Clock gating check

module clock_gating_tb;

  import coypu_tb_pkg::ADDR_TABLE_DATA_LO;
  import clock_gating_pkg::*;

  coypu_demod_tb u_bench ();

  // Watch the clock of every gate wrapper
  bind clock_gate gated_clock_monitor u_gating_monitor (
    .gclk        (gclk),
    .test_enable (test_enable)
  );

  // Count idle core cycles from the bench's stream model and register port
  always @(negedge u_bench.clk) begin
    if (!u_bench.judge || u_bench.u_check.in_flight() > 0) begin
      stream_quiet = 0;
    end else begin
      stream_quiet++;
    end
    if (u_bench.reg_req && !u_bench.reg_write && u_bench.reg_addr == ADDR_TABLE_DATA_LO) begin
      table_quiet = 0;
    end else begin
      table_quiet++;
    end
    if (stream_quiet >= STREAM_MARGIN) begin
      idle_cycles++;
    end
  end

  // Give the verdict after the bench's own
  final begin
    if (gates == 0) begin
      $display("CLOCK GATING FAIL: no clock gate was found");
    end else if (idle_cycles == 0) begin
      $display("CLOCK GATING FAIL: the run had no idle cycle");
    end else if (failed_gates > 0) begin
      $display("CLOCK GATING FAIL: %0d of %0d gated clocks pulsed while idle", failed_gates, gates);
    end else begin
      $display("CLOCK GATING PASS: %0d gated clocks stopped over %0d idle core cycles", gates, idle_cycles);
    end
  end

endmodule
