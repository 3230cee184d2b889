// Final drop revision settings

// Both revision files hold one package, so neither is named after it
// verilator lint_off DECLFILENAME
package coypu_revision_pkg;

  localparam bit ROLLOFF_PRESENT = 1'b1;

endpackage
