// Transform lane step check

module lane_step_tb;

  import lane_step_pkg::*;

  coypu_demod_tb u_bench ();

  // Watch every transform phase counter
  bind fft_phase_counter phase_counter_monitor u_step_monitor (
    .clk    (clk),
    .active (active),
    .count  (count)
  );

  logic sampled = 1'b0;
  int   reported [string];

  always @(negedge u_bench.clk) begin
    sampled = 1'b1;
  end

  // Compare each lane's counters with lane 0's, from the last falling edge
  always @(posedge u_bench.clk) begin
    if (sampled) begin
      compared_cycles++;
      foreach (state[name]) begin
        for (int lane = 1; lane < LANES; lane++) begin
          if (state[name][lane] !== state[name][0] && !reported.exists($sformatf("%0d.%s", lane, name))) begin
            reported[$sformatf("%0d.%s", lane, name)] = 1;
            failed_counters++;
            $display("LANE STEP FAIL at %0t: u_fft.u_lane[%0d].u_stages.%s active %b count %0d, lane 0 active %b count %0d",
                     $realtime, lane, name, state[name][lane][7], state[name][lane][6:0],
                     state[name][0][7], state[name][0][6:0]);
          end
        end
      end
    end
  end

  // Give the verdict after the bench's own
  final begin
    int short_names;
    short_names = 0;
    foreach (lanes_found[name]) begin
      if (lanes_found[name] != LANES) begin
        short_names++;
      end
    end
    if (lanes_found.num() == 0) begin
      $display("LANE STEP FAIL: no transform phase counter was found");
    end else if (short_names > 0) begin
      $display("LANE STEP FAIL: %0d counters are not found in all %0d lanes", short_names, LANES);
    end else if (compared_cycles == 0) begin
      $display("LANE STEP FAIL: no cycle was compared");
    end else if (failed_counters > 0) begin
      $display("LANE STEP FAIL: %0d counters left their step", failed_counters);
    end else begin
      $display("LANE STEP PASS: %0d counters in each of %0d lanes in step over %0d core cycles",
               lanes_found.num(), LANES, compared_cycles);
    end
  end

endmodule
