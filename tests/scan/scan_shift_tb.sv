// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 20.0;
  localparam int SIGNATURE_BITS = 8;
  localparam int TAIL_BITS = 48;

  // One shift clock on both clock pins
  logic shift_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  wire         out_valid;
  wire         out_start;
  wire  [63:0] out_i;
  wire  [63:0] out_q;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [CHAINS-1:0] scan_out;

  coypu_demod dut (
    .clk       (shift_clk),
    .rst_n     (rst_n),
    .reg_clk   (shift_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (1'b0),
    .in_start  (1'b0),
    .in_i      (48'd0),
    .in_q      (48'd0),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_i     (out_i),
    .out_q     (out_q),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // Chain lengths and inversions from the netlist trace
  logic [31:0] chain_table [2*CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // Pattern bit of a chain: a marker, the chain number, then alternating
  function automatic bit pattern(int chain, int position);
    if (position < 0) return 1'b0;
    if (position == 0) return 1'b1;
    if (position <= SIGNATURE_BITS) return chain[SIGNATURE_BITS - position];
    if (position == SIGNATURE_BITS + 1) return 1'b1;
    return position[0];
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  int failures = 0;
  int flush_cycles;
  int pattern_cycles;
  string table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE with the chain lengths");
      $error("no chain table");
      $finish;
    end
    for (int k = 0; k < 2 * CHAINS; k++) chain_table[k] = 'x;
    $readmemh(table_file, chain_table);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_table[k]) || chain_table[k] == 0) begin
        $display("SCAN SHIFT FAIL: %s gives no length for chain %0d", table_file, k);
        $error("bad chain table");
        $finish;
      end
      length[k] = chain_table[k];
      invert[k] = chain_table[CHAINS + k][0];
      if (length[k] > longest) longest = length[k];
      errors[k] = 0;
      first_error[k] = -1;
    end
    flush_cycles = longest + 2;
    pattern_cycles = longest + SIGNATURE_BITS + TAIL_BITS;
    $display("scan shift: %0d chains, longest %0d flops, read from %s", CHAINS, longest, table_file);

    // Flush every chain with zeros so that every flop holds a known value
    $display("scan shift: flushing for %0d cycles", flush_cycles);
    for (int cycle = 0; cycle < flush_cycles; cycle++) begin
      @(negedge shift_clk);
      scan_in = '0;
    end
    @(negedge shift_clk);
    for (int k = 0; k < CHAINS; k++) begin
      if (scan_out[k] !== invert[k]) begin
        $display("scan shift: chain %0d shows %b after the flush, %b expected", k, scan_out[k], invert[k]);
        errors[k]++;
      end
    end

    // Shift the pattern and compare each output with its input one chain length earlier
    $display("scan shift: shifting the pattern for %0d cycles", pattern_cycles);
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, cycle);
      end
      @(negedge shift_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (scan_out[k] !== (pattern(k, cycle + 1 - length[k]) ^ invert[k])) begin
          errors[k]++;
          if (first_error[k] < 0) first_error[k] = cycle;
        end
      end
      if (cycle % 500 == 499) $display("scan shift: %0d cycles shifted", cycle + 1);
    end

    // Judge each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("scan shift: chain %2d passes, marker out after %0d cycles", k, length[k]);
      end else begin
        $display("scan shift: chain %2d FAILS, %0d wrong bits, first at cycle %0d (length %0d)",
                 k, errors[k], first_error[k], length[k]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shift with their traced lengths", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
