// Control and status registers

module reg_file
  import coypu_revision_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,

  // Access from the bridge
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // Settings
  output logic        ctrl_enable,
  output logic        cal_enable,
  output logic        win_page,
  output logic        phase_page,
  output logic [8:0]  fold_offset,
  output logic        rolloff_enable,
  output logic [15:0][31:0] rolloff_curve,

  // Calibration coefficients
  output logic        coef_load_g,
  output logic        coef_load_p,
  output logic [9:0]  coef_wdata,
  input  logic [9:0]  coef_g,
  input  logic [9:0]  coef_p,

  // Stream events
  input  logic        accept,
  input  logic        hole,
  input  logic        start_in_aline,
  input  logic        stray_beat,

  // Occupancy
  input  logic        idle,
  input  logic [1:0]  win_page_in_use,
  input  logic [1:0]  phase_page_in_use,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rolloff_busy,
  // verilator lint_on UNUSEDSIGNAL

  // Table ports
  output logic        win_tbl_req,
  input  logic        win_tbl_grant,
  input  logic        win_tbl_rvalid,
  input  logic [63:0] win_tbl_rdata,
  output logic        phase_tbl_req,
  output logic        phase_tbl_sel,
  input  logic        phase_tbl_grant,
  input  logic        phase_tbl_rvalid,
  input  logic [63:0] phase_tbl_rdata,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FOLD = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_ERROR = 8'h10;
  localparam logic [7:0] ADDR_COUNTS = 8'h14;
  localparam logic [7:0] ADDR_ALINE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_CAL_G = 8'h20;
  localparam logic [7:0] ADDR_CAL_P = 8'h24;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h28;
  localparam logic [7:0] ADDR_TABLE_DATA_LO = 8'h2C;
  localparam logic [7:0] ADDR_TABLE_DATA_HI = 8'h30;
  localparam logic [1:0] ADDR_ROLLOFF_CURVE = 2'b01;

  localparam logic [31:0] ID_VALUE = 32'h434F_4400 | 32'(ROLLOFF_PRESENT);
  localparam logic [31:0] BUSY_CODE = 32'hBAD0_BAD0;

  localparam logic [1:0] TABLE_WINDOW = 2'd0;
  localparam logic [1:0] TABLE_PHASE1 = 2'd2;
  localparam logic [1:0] TABLE_NONE = 2'd3;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DRAIN,
    READ_REQUEST,
    READ_WAIT
  } read_state_t;

  logic        write_access;
  logic        read_access;
  logic        table_read;
  logic        table_read_allowed;
  logic        table_post;
  logic        read_finish;
  logic        read_window;
  logic [63:0] read_word;
  logic [31:0] read_mux;

  logic [3:0]  error;
  logic [3:0]  error_set;
  logic [15:0] hole_count;
  logic [15:0] start_count;
  logic [31:0] aline_count;
  logic [7:0]  table_word;
  logic [1:0]  table_select;
  logic        read_busy;
  logic [31:0] data_low;
  logic [31:0] read_high;
  read_state_t read_state;

  logic        buffer_valid;
  logic [1:0]  buffer_table;
  logic [7:0]  buffer_word;
  logic [63:0] buffer_data;
  logic        buffer_commit;
  logic        buffer_free;
  logic        buffer_load;
  logic        table_busy;
  logic        port_request;
  logic        win_grant_seen;
  logic        phase_grant_seen;

  logic        rolloff_in_use;
  logic [31:0] curve_read;

  // Decode the access
  assign write_access = acc_valid && acc_write;
  assign read_access = acc_valid && !acc_write;
  assign table_read = read_access && (acc_addr == ADDR_TABLE_DATA_LO);
  assign table_read_allowed = !ctrl_enable && idle && (table_select != TABLE_NONE);
  assign table_post = write_access && (acc_addr == ADDR_TABLE_DATA_HI) && (table_select != TABLE_NONE);

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      cal_enable <= 1'b0;
      win_page <= 1'b0;
      phase_page <= 1'b0;
      fold_offset <= '0;
    end else if (write_access) begin
      if (acc_addr == ADDR_CTRL) begin
        ctrl_enable <= acc_wdata[0];
        cal_enable <= acc_wdata[1];
        win_page <= acc_wdata[2];
        phase_page <= acc_wdata[3];
      end
      if (acc_addr == ADDR_FOLD) begin
        fold_offset <= acc_wdata[8:0];
      end
    end
  end

  // Roll-off enable and curve, built in the final drop only
  if (ROLLOFF_PRESENT) begin : g_rolloff
    logic curve_access;

    assign curve_access = (acc_addr[7:6] == ADDR_ROLLOFF_CURVE) && (acc_addr[1:0] == 2'b00);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rolloff_enable <= 1'b0;
      end else if (write_access && (acc_addr == ADDR_CTRL)) begin
        rolloff_enable <= acc_wdata[4];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rolloff_curve <= '0;
      end else if (write_access && curve_access) begin
        rolloff_curve[acc_addr[5:2]] <= acc_wdata;
      end
    end

    assign rolloff_in_use = rolloff_enable || rolloff_busy;
    assign curve_read = curve_access ? rolloff_curve[acc_addr[5:2]] : '0;
  end else begin : g_no_rolloff
    assign rolloff_enable = 1'b0;
    assign rolloff_curve = '0;
    assign rolloff_in_use = 1'b0;
    assign curve_read = '0;
  end

  // Register the coefficient loads for the calibration loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load_g <= 1'b0;
      coef_load_p <= 1'b0;
      coef_wdata <= '0;
    end else begin
      coef_load_g <= write_access && (acc_addr == ADDR_CAL_G);
      coef_load_p <= write_access && (acc_addr == ADDR_CAL_P);
      if (write_access && ((acc_addr == ADDR_CAL_G) || (acc_addr == ADDR_CAL_P))) begin
        coef_wdata <= acc_wdata[9:0];
      end
    end
  end

  // Sticky errors, cleared by writing 1
  assign error_set[0] = start_in_aline;
  assign error_set[1] = hole;
  assign error_set[2] = table_post && !buffer_free;
  assign error_set[3] = stray_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (write_access && (acc_addr == ADDR_ERROR)) begin
      error <= (error & ~acc_wdata[3:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // Event counters; an event in the clearing cycle is still counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hole_count <= '0;
      start_count <= '0;
      aline_count <= '0;
    end else begin
      if (write_access && (acc_addr == ADDR_COUNTS)) begin
        hole_count <= {15'd0, hole};
        start_count <= {15'd0, start_in_aline};
      end else begin
        if (hole && (hole_count != 16'hFFFF)) begin
          hole_count <= hole_count + 16'd1;
        end
        if (start_in_aline && (start_count != 16'hFFFF)) begin
          start_count <= start_count + 16'd1;
        end
      end
      if (accept) begin
        aline_count <= aline_count + 32'd1;
      end
    end
  end

  // Table address and write holding register
  // The posted buffer loads from these flops, so they take the table port's
  // reset on clock edges as the buffer does. An asynchronous clear reaching
  // them just before the edge of a post would load a mixed word.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      table_word <= '0;
      table_select <= '0;
      data_low <= '0;
    end else begin
      if (write_access && (acc_addr == ADDR_TABLE_ADDR)) begin
        table_word <= acc_wdata[7:0];
        table_select <= acc_wdata[9:8];
      end
      if (write_access && (acc_addr == ADDR_TABLE_DATA_LO)) begin
        data_low <= acc_wdata;
      end
      if (acc_valid && (acc_addr == ADDR_TABLE_DATA_HI)) begin
        table_word <= table_word + 8'd1;
      end
    end
  end

  // Read latch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_high <= '0;
    end else begin
      if (table_read && !table_read_allowed) begin
        read_busy <= 1'b1;
      end
      if (read_finish) begin
        read_busy <= 1'b0;
        read_high <= read_word[63:32];
      end
    end
  end

  // Posted write buffer
  // The grants come registered, so a word leaves the buffer in the cycle
  // after its memory write, and a post in that cycle finds it free.
  assign buffer_commit = buffer_valid && ((buffer_table == TABLE_WINDOW) ? win_grant_seen : phase_grant_seen);
  assign buffer_free = !buffer_valid || buffer_commit;
  assign buffer_load = table_post && buffer_free;
  assign table_busy = buffer_valid && !buffer_commit;

  // Reset the table port on clock edges
  // These flops drive the memories' enables, write enables and addresses.
  // An asynchronous clear reaches them at different times, and a macro edge
  // inside that spread could write a half-cleared word.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (buffer_commit) begin
      buffer_valid <= 1'b0;
    end
  end

  // Hold the port address and memory, also for a granted read once the
  // buffer is empty, so that the table ports leave straight from flops
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      buffer_table <= TABLE_WINDOW;
      buffer_word <= '0;
    end else if (buffer_load || ((read_state == READ_DRAIN) && !buffer_valid)) begin
      buffer_table <= table_select;
      buffer_word <= table_word;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_data <= {acc_wdata, data_low};
    end
  end

  // Granted table read
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (table_read && table_read_allowed) begin
            read_state <= READ_DRAIN;
          end
        end
        READ_DRAIN: begin
          if (!buffer_valid) begin
            read_state <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (read_window ? win_grant_seen : phase_grant_seen) begin
            read_state <= READ_WAIT;
          end
        end
        default: begin
          if (read_finish) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  assign read_window = (buffer_table == TABLE_WINDOW);
  assign read_word = read_window ? win_tbl_rdata : phase_tbl_rdata;
  assign read_finish = (read_state == READ_WAIT) && (read_window ? win_tbl_rvalid : phase_tbl_rvalid);

  // Drive the table ports
  // The requests drop from the first edge of a core reset, so a word that
  // is still waiting then is lost.
  assign port_request = (buffer_valid || (read_state == READ_REQUEST)) && table_rst_n;
  assign tbl_write = buffer_valid;
  assign tbl_addr = buffer_word;
  assign tbl_wdata = buffer_data;
  assign win_tbl_req = port_request && (buffer_table == TABLE_WINDOW);
  assign phase_tbl_req = port_request && (buffer_table != TABLE_WINDOW);
  assign phase_tbl_sel = (buffer_table == TABLE_PHASE1);

  // The grants are registered because the phase memories sit at the far
  // end of the block. The request then stays up one cycle longer, and the
  // second grant in that cycle only repeats the same access, so it is not
  // counted again.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      win_grant_seen <= 1'b0;
      phase_grant_seen <= 1'b0;
    end else begin
      win_grant_seen <= win_tbl_req && win_tbl_grant && !win_grant_seen;
      phase_grant_seen <= phase_tbl_req && phase_tbl_grant && !phase_grant_seen;
    end
  end

  // Read multiplexer
  always_comb begin
    case (acc_addr)
      ADDR_ID: read_mux = ID_VALUE;
      ADDR_CTRL: read_mux = {27'd0, rolloff_enable, phase_page, win_page, cal_enable, ctrl_enable};
      ADDR_FOLD: read_mux = {23'd0, fold_offset};
      ADDR_STATUS: read_mux = {25'd0, rolloff_in_use, phase_page_in_use, win_page_in_use, idle, table_busy};
      ADDR_ERROR: read_mux = {28'd0, error};
      ADDR_COUNTS: read_mux = {start_count, hole_count};
      ADDR_ALINE_COUNT: read_mux = aline_count;
      ADDR_CAL_G: read_mux = {{22{coef_g[9]}}, coef_g};
      ADDR_CAL_P: read_mux = {{22{coef_p[9]}}, coef_p};
      ADDR_TABLE_ADDR: read_mux = {read_busy, 21'd0, table_select, table_word};
      ADDR_TABLE_DATA_LO: read_mux = BUSY_CODE;
      ADDR_TABLE_DATA_HI: read_mux = read_high;
      default: read_mux = curve_read;
    endcase
  end

  // Answer at once, except for a granted table read
  assign acc_done = (acc_valid && !(table_read && table_read_allowed)) || read_finish;

  always_comb begin
    if (read_finish) begin
      acc_rdata = read_word[31:0];
    end else if (read_access) begin
      acc_rdata = read_mux;
    end else begin
      acc_rdata = '0;
    end
  end

endmodule
