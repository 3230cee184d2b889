// Clock gating check state

package clock_gating_pkg;

  // Idle core cycles before a gated clock edge fails
  // A register-side reset can drop the request of a table read that the core
  // has already sampled. The read is still performed, and its window or phase
  // gate pulses up to five cycles after the request fell, so those two gates
  // are judged from eight cycles on.
  localparam int STREAM_MARGIN = 1;
  localparam int TABLE_MARGIN = 8;

  // Core cycles since an A-line or a table read was last in flight
  int stream_quiet = 0;
  int table_quiet = 0;

  // Totals for the verdict
  int gates = 0;
  int failed_gates = 0;
  longint idle_cycles = 0;

endpackage
