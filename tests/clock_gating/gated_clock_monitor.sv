// Gated clock monitor

module gated_clock_monitor
  import clock_gating_pkg::*;
(
  input logic gclk,
  input logic test_enable
);

  string gate;
  logic  table_unit = 1'b0;
  logic  reported = 1'b0;

  // Look for a part of a hierarchical name
  function automatic logic contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Name the gate after its wrapper and find its unit
  initial begin
    string path;
    path = $sformatf("%m");
    gate = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        gate = path.substr(0, i - 1);
        break;
      end
    end
    table_unit = contains(gate, ".u_window.") || contains(gate, ".u_phase.");
    gates++;
  end

  // Report the first edge while the gate's unit has nothing to do
  always @(posedge gclk) begin
    if (!reported && test_enable === 1'b0 && stream_quiet >= STREAM_MARGIN
        && (!table_unit || table_quiet >= TABLE_MARGIN)) begin
      reported = 1'b1;
      failed_gates++;
      $display("CLOCK GATING FAIL at %0t: %s pulsed in core cycle %0d of an idle period",
               $realtime, gate, stream_quiet);
    end
  end

endmodule
