// Speed grade unit comparison

package grade_unit_pkg;

  // Mismatches printed before the verdict
  localparam int SHOWN_MISMATCHES = 8;

  // Inverse of an odd value modulo 2^16, for operands that put a product's
  // fraction bits on a rounding boundary
  function automatic logic [15:0] odd_inverse(input logic [15:0] value);
    logic [15:0] inverse;
    inverse = value;
    repeat (4) begin
      inverse = 16'(inverse * (16'd2 - 16'(value * inverse)));
    end
    return inverse;
  endfunction

  // Fraction bits just below, on and just above the rounding step of a
  // product with 14 fraction bits, and both ends of the fraction
  localparam int BOUNDARY_COUNT = 5;
  localparam logic [13:0] BOUNDARY [BOUNDARY_COUNT] = '{14'h1FFF, 14'h2000, 14'h2001, 14'h3FFF, 14'h0000};

  class unit_report;
    string unit;
    longint unsigned cycle;
    int unsigned mismatches;
    string first_mismatch;
    string corners[$];
    longint unsigned needed [string];
    longint unsigned reached [string];

    function new(string unit);
      this.unit = unit;
      cycle = 0;
      mismatches = 0;
      first_mismatch = "";
    endfunction

    // Name a corner case and the count that the run must reach
    function void corner(string name, longint unsigned need);
      corners.push_back(name);
      needed[name] = need;
      reached[name] = 0;
    endfunction

    function void hit(string name, longint unsigned amount = 1);
      if (!reached.exists(name)) begin
        $fatal(1, "%s: no corner case named %s", unit, name);
      end
      reached[name] += amount;
    endfunction

    function void mismatch(string signal, string grade, string released);
      string line;
      line = $sformatf("cycle %0d: %s is %s in the grade and %s released", cycle, signal, grade, released);
      if (mismatches == 0) begin
        first_mismatch = line;
      end
      if (mismatches < SHOWN_MISMATCHES) begin
        $display("%s: mismatch at %s", unit, line);
      end
      mismatches++;
    endfunction

    function bit failed();
      return mismatches > 0;
    endfunction

    function void progress(string step);
      $display("%s: cycle %0d, %s", unit, cycle, step);
    endfunction

    // Print the counts, then one verdict line
    function void verdict();
      string short;
      int unsigned reached_count;
      short = "";
      reached_count = 0;
      foreach (corners[index]) begin
        string name;
        name = corners[index];
        $display("%s: corner %s: %0d, at least %0d", unit, name, reached[name], needed[name]);
        if (reached[name] >= needed[name]) begin
          reached_count++;
        end else if (short == "") begin
          short = $sformatf("corner %s reached %0d of %0d", name, reached[name], needed[name]);
        end
      end
      if (mismatches > 0) begin
        $display("GRADE UNIT FAIL: %s: first mismatch at %s (%0d in all)", unit, first_mismatch, mismatches);
        $fatal(1, "%s differs from the released module", unit);
      end else if (short != "") begin
        $display("GRADE UNIT FAIL: %s: %s", unit, short);
        $fatal(1, "%s stimulus fell short", unit);
      end else begin
        $display("GRADE UNIT PASS: %s: %0d cycles matched, %0d corner cases reached", unit, cycle,
                 reached_count);
      end
    endfunction
  endclass

endpackage

// Compare one output of the grade's copy with the released copy
`define GRADE_COMPARE(report, signal, grade, released) \
  if ((grade) !== (released)) begin \
    report.mismatch(signal, $sformatf("%h", grade), $sformatf("%h", released)); \
  end
