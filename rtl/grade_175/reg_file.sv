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

  // ECO 1 of the final drop: bit 1 of the ID shows that the roll-off curve
  // resets to unity gain
  localparam logic [31:0] ID_VALUE = ROLLOFF_PRESENT ? 32'h434F_4403 : 32'h434F_4400;
  // Each ROLLOFF_CURVE register resets to BASE = 16384 (1.0) and SLOPE = 0
  localparam logic [31:0] CURVE_RESET = 32'h0000_4000;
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
  logic        wait_window;
  logic        wait_phase;
  logic        finish_window;
  logic        finish_phase;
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
  logic        read_enable;

  logic        access_write;
  logic [31:0] access_wdata;
  logic [9:0]  access_coef;
  logic        select_id;
  logic        select_ctrl;
  logic        select_fold;
  logic        select_status;
  logic        select_error;
  logic        select_counts;
  logic        select_aline_count;
  logic        select_cal_g;
  logic        select_cal_p;
  logic        select_cal;
  logic        select_table_addr;
  logic        select_data_low;
  logic        select_data_high;

  // Register the access
  // These flops follow the payload while no access is presented and hold
  // while one is. Their last load is on the edge that raises acc_valid, at
  // least one clk period after the first synchronizer stage saw req_hold, and
  // the payload's one-period bound covers that. The coefficient is taken here
  // because the calibration loop sits at the west end.
  always_ff @(posedge clk) begin
    if (!acc_valid) begin
      access_write <= acc_write;
      access_wdata <= acc_wdata;
      access_coef <= acc_addr[2] ? coef_p : coef_g;
      select_id <= (acc_addr == ADDR_ID);
      select_ctrl <= (acc_addr == ADDR_CTRL);
      select_fold <= (acc_addr == ADDR_FOLD);
      select_status <= (acc_addr == ADDR_STATUS);
      select_error <= (acc_addr == ADDR_ERROR);
      select_counts <= (acc_addr == ADDR_COUNTS);
      select_aline_count <= (acc_addr == ADDR_ALINE_COUNT);
      select_cal_g <= (acc_addr == ADDR_CAL_G);
      select_cal_p <= (acc_addr == ADDR_CAL_P);
      select_cal <= (acc_addr == ADDR_CAL_G) || (acc_addr == ADDR_CAL_P);
      select_table_addr <= (acc_addr == ADDR_TABLE_ADDR);
      select_data_low <= (acc_addr == ADDR_TABLE_DATA_LO);
      select_data_high <= (acc_addr == ADDR_TABLE_DATA_HI);
    end
  end

  // Qualify the access
  assign write_access = acc_valid && access_write;
  assign read_access = acc_valid && !access_write;
  assign table_read = read_access && select_data_low;
  assign table_read_allowed = !ctrl_enable && idle && (table_select != TABLE_NONE);
  assign table_post = write_access && select_data_high && (table_select != TABLE_NONE);

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      cal_enable <= 1'b0;
      win_page <= 1'b0;
      phase_page <= 1'b0;
      fold_offset <= '0;
    end else if (write_access) begin
      if (select_ctrl) begin
        ctrl_enable <= access_wdata[0];
        cal_enable <= access_wdata[1];
        win_page <= access_wdata[2];
        phase_page <= access_wdata[3];
      end
      if (select_fold) begin
        fold_offset <= access_wdata[8:0];
      end
    end
  end

  // Roll-off enable and curve, built in the final drop only
  if (ROLLOFF_PRESENT) begin : g_rolloff
    logic        curve_access;
    logic [15:0] select_curve;

    // Register the curve decode with the rest of the access
    assign curve_access = (acc_addr[7:6] == ADDR_ROLLOFF_CURVE) && (acc_addr[1:0] == 2'b00);

    always_ff @(posedge clk) begin
      if (!acc_valid) begin
        select_curve <= '0;
        select_curve[acc_addr[5:2]] <= curve_access;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rolloff_enable <= 1'b0;
      end else if (write_access && select_ctrl) begin
        rolloff_enable <= access_wdata[4];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rolloff_curve <= {16{CURVE_RESET}};
      end else begin
        for (int index = 0; index < 16; index++) begin
          if (write_access && select_curve[index]) begin
            rolloff_curve[index] <= access_wdata;
          end
        end
      end
    end

    assign rolloff_in_use = rolloff_enable || rolloff_busy;

    // Select the curve register by its one-hot decode
    always_comb begin
      curve_read = '0;
      for (int index = 0; index < 16; index++) begin
        curve_read = curve_read | ({32{select_curve[index]}} & rolloff_curve[index]);
      end
    end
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
      coef_load_g <= write_access && select_cal_g;
      coef_load_p <= write_access && select_cal_p;
      if (write_access && (select_cal_g || select_cal_p)) begin
        coef_wdata <= access_wdata[9:0];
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
    end else if (write_access && select_error) begin
      error <= (error & ~access_wdata[3:0]) | error_set;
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
      if (write_access && select_counts) begin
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
      if (write_access && select_table_addr) begin
        table_word <= access_wdata[7:0];
        table_select <= access_wdata[9:8];
      end
      if (write_access && select_data_low) begin
        data_low <= access_wdata;
      end
      if (acc_valid && select_data_high) begin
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
        read_high <= wait_window ? win_tbl_rdata[63:32] : phase_tbl_rdata[63:32];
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
      buffer_data <= {access_wdata, data_low};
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

  // Mark the memory that a granted read waits on, on the table port's reset
  // as the granted read's state is
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      wait_window <= 1'b0;
      wait_phase <= 1'b0;
    end else if (read_finish) begin
      wait_window <= 1'b0;
      wait_phase <= 1'b0;
    end else if ((read_state == READ_REQUEST) && (read_window ? win_grant_seen : phase_grant_seen)) begin
      wait_window <= read_window;
      wait_phase <= !read_window;
    end
  end

  assign finish_window = wait_window && win_tbl_rvalid;
  assign finish_phase = wait_phase && phase_tbl_rvalid;
  assign read_finish = finish_window || finish_phase;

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

  // Select the read data by the registered decode
  assign read_mux = ({32{select_id}} & ID_VALUE)
                  | ({32{select_ctrl}} & {27'd0, rolloff_enable, phase_page, win_page, cal_enable, ctrl_enable})
                  | ({32{select_fold}} & {23'd0, fold_offset})
                  | ({32{select_status}} & {25'd0, rolloff_in_use, phase_page_in_use, win_page_in_use, idle, table_busy})
                  | ({32{select_error}} & {28'd0, error})
                  | ({32{select_counts}} & {start_count, hole_count})
                  | ({32{select_aline_count}} & aline_count)
                  | ({32{select_cal}} & {{22{access_coef[9]}}, access_coef})
                  | ({32{select_table_addr}} & {read_busy, 21'd0, table_select, table_word})
                  | ({32{select_data_low}} & BUSY_CODE)
                  | ({32{select_data_high}} & read_high)
                  | curve_read;

  // Answer at once, except for a granted table read
  assign acc_done = (acc_valid && !(table_read && table_read_allowed)) || read_finish;

  // Return the read data
  // The bridge keeps acc_rdata only from a cycle with acc_done, so the
  // multiplexer is gated by flops alone and acc_valid stays off the data
  // path. A granted read finishes only while the bridge is busy with it, so
  // no access is presented in that cycle.
  assign read_enable = !access_write && !wait_window && !wait_phase;

  assign acc_rdata = ({32{finish_window}} & win_tbl_rdata[31:0])
                   | ({32{finish_phase}} & phase_tbl_rdata[31:0])
                   | ({32{read_enable}} & read_mux);

endmodule
