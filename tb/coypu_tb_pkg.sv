// Testbench constants and reporting

package coypu_tb_pkg;

  // Register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h04;
  localparam logic [7:0] ADDR_FOLD          = 8'h08;
  localparam logic [7:0] ADDR_STATUS        = 8'h0C;
  localparam logic [7:0] ADDR_ERROR         = 8'h10;
  localparam logic [7:0] ADDR_COUNTS        = 8'h14;
  localparam logic [7:0] ADDR_ALINE_COUNT   = 8'h18;
  localparam logic [7:0] ADDR_CAL_G         = 8'h20;
  localparam logic [7:0] ADDR_CAL_P         = 8'h24;
  localparam logic [7:0] ADDR_TABLE_ADDR    = 8'h28;
  localparam logic [7:0] ADDR_TABLE_DATA_LO = 8'h2C;
  localparam logic [7:0] ADDR_TABLE_DATA_HI = 8'h30;
  localparam logic [7:0] ADDR_ROLLOFF_CURVE = 8'h40;

  // Register fields
  localparam logic [31:0] CTRL_ENABLE         = 32'h01;
  localparam logic [31:0] CTRL_CAL_ENABLE     = 32'h02;
  localparam logic [31:0] CTRL_WIN_PAGE       = 32'h04;
  localparam logic [31:0] CTRL_PHASE_PAGE     = 32'h08;
  localparam logic [31:0] CTRL_ROLLOFF_ENABLE = 32'h10;

  localparam logic [31:0] STATUS_TABLE_BUSY  = 32'h01;
  localparam logic [31:0] STATUS_IDLE        = 32'h02;
  localparam logic [31:0] STATUS_WIN_PAGE0   = 32'h04;
  localparam logic [31:0] STATUS_WIN_PAGE1   = 32'h08;
  localparam logic [31:0] STATUS_PHASE_PAGE0 = 32'h10;
  localparam logic [31:0] STATUS_PHASE_PAGE1 = 32'h20;
  localparam logic [31:0] STATUS_ROLLOFF     = 32'h40;

  localparam logic [3:0] ERROR_START_IN_ALINE = 4'h1;
  localparam logic [3:0] ERROR_HOLE           = 4'h2;
  localparam logic [3:0] ERROR_TABLE_DROP     = 4'h4;
  localparam logic [3:0] ERROR_STRAY_BEAT     = 4'h8;

  localparam logic [31:0] TABLE_READ_BUSY = 32'h8000_0000;
  localparam logic [31:0] BUSY_CODE       = 32'hBAD0_BAD0;

  localparam int TABLE_WINDOW = 0;
  localparam int TABLE_PHASE0 = 1;
  localparam int TABLE_PHASE1 = 2;
  localparam int TABLE_NONE   = 3;

  // ID of the base revision, bit 0 is set in the final drop
  localparam logic [31:0] ID_BASE = 32'h434F_4400;

  // Stream figures
  localparam int SPEC_LATENCY = 302;
  localparam int BEATS        = 128;

  // Special A-line descriptors
  localparam int ALINE_FRAME_ONLY = -1;
  localparam int ALINE_CAL        = -2;
  localparam int ALINE_ZERO       = -3;

  // Limit case n is announced as LIMIT_BLOCK + n, roll-off case n is judged as ROLLOFF_BLOCK + n
  localparam int LIMIT_BLOCK   = 1 << 20;
  localparam int ROLLOFF_BLOCK = 1 << 19;

  int errors = 0;

  // Report a mismatch and keep counting
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t: %s", $realtime, text);
    end
    if (errors == 41) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // Check one value
  function automatic void check_equal(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, got, expected));
    end
  endfunction

endpackage
