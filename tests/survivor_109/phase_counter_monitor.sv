// Transform phase counter monitor

module phase_counter_monitor
  import lane_step_pkg::*;
(
  input logic       clk,
  input logic       active,
  input logic [6:0] count
);

  string counter;
  string name;
  int    lane = -1;
  logic  reported = 1'b0;

  // Find the lane and the counter's name from the scope
  initial begin
    string path;
    int    dot;
    path = $sformatf("%m");
    dot = 0;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        dot = i;
        break;
      end
    end
    counter = path.substr(0, dot - 1);
    for (int i = 0; i + 7 < counter.len(); i++) begin
      if (counter.substr(i, i + 6) == ".u_fft.") begin
        counter = counter.substr(i + 1, counter.len() - 1);
        break;
      end
    end
    for (int i = 0; i + 19 < counter.len(); i++) begin
      if (counter.substr(i, i + 6) == "u_lane[" && counter.substr(i + 8, i + 18) == "].u_stages.") begin
        lane = counter[i + 7] - "0";
        name = counter.substr(i + 19, counter.len() - 1);
      end
    end
    if (lane >= 0 && lane < LANES) begin
      lanes_found[name] = lanes_found.exists(name) ? lanes_found[name] + 1 : 1;
    end else begin
      lane = -1;
    end
  end

  // Record the state, and check that an idle counter is parked at zero
  always @(negedge clk) begin
    if (lane >= 0) begin
      state[name][lane] = {active, count};
    end
    if (!reported && active === 1'b0 && count !== 7'd0) begin
      reported = 1'b1;
      failed_counters++;
      $display("LANE STEP FAIL at %0t: %s idle at count %0d", $realtime, counter, count);
    end
  end

endmodule
