// Lane step check state

package lane_step_pkg;

  localparam int LANES = 4;

  // State {active, count} of each lane's counter, by counter name, as
  // sampled on the falling core clock edge
  logic [LANES-1:0][7:0] state [string];
  int lanes_found [string];

  // Totals for the verdict
  int failed_counters = 0;
  longint compared_cycles = 0;

endpackage
