// Register port and register file against the released copies

`timescale 1ns/1ps

module reg_port_tb;

  import grade_unit_pkg::*;

  localparam real PERIOD = 5.714;
  localparam real REG_PERIOD = 25.0;
  localparam real REG_PHASE = 1.3;
  localparam int SATURATE_CYCLES = 70000;
  localparam int QUIET_CYCLES = 250000;
  localparam int RESET_CYCLES = 1500000;
  localparam int DRAIN_CYCLES = 400;
  localparam int ACK_WAIT = 2000;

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
  localparam logic [7:0] ADDR_ROLLOFF_CURVE = 8'h40;

  localparam int COEFFICIENT_COUNT = 6;
  localparam logic [9:0] COEFFICIENT [COEFFICIENT_COUNT] = '{
    10'h200, 10'h1FF, 10'h000, 10'h001, 10'h3FF, 10'h100
  };

  typedef enum int {
    PHASE_POWER_UP,
    PHASE_SATURATE,
    PHASE_QUIET,
    PHASE_RESETS,
    PHASE_DRAIN
  } phase_t;

  typedef enum int {
    RESET_CORE,
    RESET_PORT,
    RESET_BOTH
  } reset_t;

  localparam string RESET_NAMES [3] = '{"core reset", "register-side reset", "both resets"};
  localparam string STEP_NAMES [4] = '{"before the request is taken", "before the core samples it",
                                       "before the core performs it", "before the register side sees ack"};

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic table_rst_n;

  // Follow the core reset one edge later on the table port, as the top does
  always_ff @(posedge clk) begin
    table_rst_n <= rst_n;
  end

  // Register port host
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // Core-side inputs of the register file
  logic [9:0]  coef_g = '0;
  logic [9:0]  coef_p = '0;
  logic        accept = 1'b0;
  logic        hole = 1'b0;
  logic        start_in_aline = 1'b0;
  logic        stray_beat = 1'b0;
  logic        idle = 1'b1;
  logic [1:0]  win_page_in_use = '0;
  logic [1:0]  phase_page_in_use = '0;
  logic        rolloff_busy = 1'b0;
  logic        win_tbl_grant = 1'b0;
  logic        win_tbl_rvalid = 1'b0;
  logic [63:0] win_tbl_rdata = '0;
  logic        phase_tbl_grant = 1'b0;
  logic        phase_tbl_rvalid = 1'b0;
  logic [63:0] phase_tbl_rdata = '0;

  // One set of outputs for each copy
  typedef struct {
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        acc_valid;
    logic        acc_write;
    logic [7:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic        acc_done;
    logic [31:0] acc_rdata;
    logic        ctrl_enable;
    logic        cal_enable;
    logic        win_page;
    logic        phase_page;
    logic [8:0]  fold_offset;
    logic        rolloff_enable;
    logic [15:0][31:0] rolloff_curve;
    logic        coef_load_g;
    logic        coef_load_p;
    logic [9:0]  coef_wdata;
    logic        win_tbl_req;
    logic        phase_tbl_req;
    logic        phase_tbl_sel;
    logic        tbl_write;
    logic [7:0]  tbl_addr;
    logic [63:0] tbl_wdata;
  } port_t;

  port_t grade;
  port_t released;

  reg_bridge u_grade_bridge (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (grade.reg_ack),
    .reg_rdata   (grade.reg_rdata),
    .clk         (clk),
    .table_rst_n (table_rst_n),
    .acc_valid   (grade.acc_valid),
    .acc_write   (grade.acc_write),
    .acc_addr    (grade.acc_addr),
    .acc_wdata   (grade.acc_wdata),
    .acc_done    (grade.acc_done),
    .acc_rdata   (grade.acc_rdata)
  );

  reg_file u_grade_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .table_rst_n       (table_rst_n),
    .acc_valid         (grade.acc_valid),
    .acc_write         (grade.acc_write),
    .acc_addr          (grade.acc_addr),
    .acc_wdata         (grade.acc_wdata),
    .acc_done          (grade.acc_done),
    .acc_rdata         (grade.acc_rdata),
    .ctrl_enable       (grade.ctrl_enable),
    .cal_enable        (grade.cal_enable),
    .win_page          (grade.win_page),
    .phase_page        (grade.phase_page),
    .fold_offset       (grade.fold_offset),
    .rolloff_enable    (grade.rolloff_enable),
    .rolloff_curve     (grade.rolloff_curve),
    .coef_load_g       (grade.coef_load_g),
    .coef_load_p       (grade.coef_load_p),
    .coef_wdata        (grade.coef_wdata),
    .coef_g            (coef_g),
    .coef_p            (coef_p),
    .accept            (accept),
    .hole              (hole),
    .start_in_aline    (start_in_aline),
    .stray_beat        (stray_beat),
    .idle              (idle),
    .win_page_in_use   (win_page_in_use),
    .phase_page_in_use (phase_page_in_use),
    .rolloff_busy      (rolloff_busy),
    .win_tbl_req       (grade.win_tbl_req),
    .win_tbl_grant     (win_tbl_grant),
    .win_tbl_rvalid    (win_tbl_rvalid),
    .win_tbl_rdata     (win_tbl_rdata),
    .phase_tbl_req     (grade.phase_tbl_req),
    .phase_tbl_sel     (grade.phase_tbl_sel),
    .phase_tbl_grant   (phase_tbl_grant),
    .phase_tbl_rvalid  (phase_tbl_rvalid),
    .phase_tbl_rdata   (phase_tbl_rdata),
    .tbl_write         (grade.tbl_write),
    .tbl_addr          (grade.tbl_addr),
    .tbl_wdata         (grade.tbl_wdata)
  );

  reg_bridge_released u_released_bridge (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (released.reg_ack),
    .reg_rdata   (released.reg_rdata),
    .clk         (clk),
    .table_rst_n (table_rst_n),
    .acc_valid   (released.acc_valid),
    .acc_write   (released.acc_write),
    .acc_addr    (released.acc_addr),
    .acc_wdata   (released.acc_wdata),
    .acc_done    (released.acc_done),
    .acc_rdata   (released.acc_rdata)
  );

  reg_file_released u_released_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .table_rst_n       (table_rst_n),
    .acc_valid         (released.acc_valid),
    .acc_write         (released.acc_write),
    .acc_addr          (released.acc_addr),
    .acc_wdata         (released.acc_wdata),
    .acc_done          (released.acc_done),
    .acc_rdata         (released.acc_rdata),
    .ctrl_enable       (released.ctrl_enable),
    .cal_enable        (released.cal_enable),
    .win_page          (released.win_page),
    .phase_page        (released.phase_page),
    .fold_offset       (released.fold_offset),
    .rolloff_enable    (released.rolloff_enable),
    .rolloff_curve     (released.rolloff_curve),
    .coef_load_g       (released.coef_load_g),
    .coef_load_p       (released.coef_load_p),
    .coef_wdata        (released.coef_wdata),
    .coef_g            (coef_g),
    .coef_p            (coef_p),
    .accept            (accept),
    .hole              (hole),
    .start_in_aline    (start_in_aline),
    .stray_beat        (stray_beat),
    .idle              (idle),
    .win_page_in_use   (win_page_in_use),
    .phase_page_in_use (phase_page_in_use),
    .rolloff_busy      (rolloff_busy),
    .win_tbl_req       (released.win_tbl_req),
    .win_tbl_grant     (win_tbl_grant),
    .win_tbl_rvalid    (win_tbl_rvalid),
    .win_tbl_rdata     (win_tbl_rdata),
    .phase_tbl_req     (released.phase_tbl_req),
    .phase_tbl_sel     (released.phase_tbl_sel),
    .phase_tbl_grant   (phase_tbl_grant),
    .phase_tbl_rvalid  (phase_tbl_rvalid),
    .phase_tbl_rdata   (phase_tbl_rdata),
    .tbl_write         (released.tbl_write),
    .tbl_addr          (released.tbl_addr),
    .tbl_wdata         (released.tbl_wdata)
  );

  unit_report report = new("reg_port");

  phase_t phase = PHASE_POWER_UP;
  bit slow_tables = 1'b0;
  bit sparse_events = 1'b0;
  bit port_in_reset = 1'b0;

  // The host's last transfer, kept after it drops the request
  logic transfer_write = 1'b0;
  logic [7:0] transfer_addr = '0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Sign-extended coefficient as CAL_G and CAL_P read
  function automatic logic [31:0] coefficient_word(logic [9:0] coefficient);
    return {{22{coefficient[9]}}, coefficient};
  endfunction

  function automatic bit cal_address(logic [7:0] addr);
    return addr == ADDR_CAL_G || addr == ADDR_CAL_P;
  endfunction

  // Core side

  // The coefficient read by an access: the grade's register file holds the
  // one present at the edge that presents the access, the released one
  // reads it in the cycle of the answer.
  logic [9:0]  previous_g = '0;
  logic [9:0]  previous_p = '0;
  logic [9:0]  access_start_g = '0;
  logic [9:0]  access_start_p = '0;
  logic        last_acc_valid = 1'b0;
  bit          cal_answer_differs = 1'b0;
  logic [31:0] cal_answer_grade;
  logic [31:0] cal_answer_released;
  int          idle_left = 0;

  // Compare the core-side outputs, which have settled before the next edge
  task automatic compare_core();
    `GRADE_COMPARE(report, "acc_valid", grade.acc_valid, released.acc_valid)
    `GRADE_COMPARE(report, "acc_write", grade.acc_write, released.acc_write)
    `GRADE_COMPARE(report, "acc_addr", grade.acc_addr, released.acc_addr)
    `GRADE_COMPARE(report, "acc_wdata", grade.acc_wdata, released.acc_wdata)
    `GRADE_COMPARE(report, "acc_done", grade.acc_done, released.acc_done)
    `GRADE_COMPARE(report, "ctrl_enable", grade.ctrl_enable, released.ctrl_enable)
    `GRADE_COMPARE(report, "cal_enable", grade.cal_enable, released.cal_enable)
    `GRADE_COMPARE(report, "win_page", grade.win_page, released.win_page)
    `GRADE_COMPARE(report, "phase_page", grade.phase_page, released.phase_page)
    `GRADE_COMPARE(report, "fold_offset", grade.fold_offset, released.fold_offset)
    `GRADE_COMPARE(report, "rolloff_enable", grade.rolloff_enable, released.rolloff_enable)
    `GRADE_COMPARE(report, "rolloff_curve", grade.rolloff_curve, released.rolloff_curve)
    `GRADE_COMPARE(report, "coef_load_g", grade.coef_load_g, released.coef_load_g)
    `GRADE_COMPARE(report, "coef_load_p", grade.coef_load_p, released.coef_load_p)
    `GRADE_COMPARE(report, "coef_wdata", grade.coef_wdata, released.coef_wdata)
    `GRADE_COMPARE(report, "win_tbl_req", grade.win_tbl_req, released.win_tbl_req)
    `GRADE_COMPARE(report, "phase_tbl_req", grade.phase_tbl_req, released.phase_tbl_req)
    `GRADE_COMPARE(report, "phase_tbl_sel", grade.phase_tbl_sel, released.phase_tbl_sel)
    `GRADE_COMPARE(report, "tbl_write", grade.tbl_write, released.tbl_write)
    `GRADE_COMPARE(report, "tbl_addr", grade.tbl_addr, released.tbl_addr)
    `GRADE_COMPARE(report, "tbl_wdata", grade.tbl_wdata, released.tbl_wdata)

    // The read data counts only with acc_done, and a read of CAL_G or
    // CAL_P may return the coefficient of the cycle before
    if (released.acc_valid === 1'b1 && last_acc_valid !== 1'b1) begin
      access_start_g = previous_g;
      access_start_p = previous_p;
    end
    last_acc_valid = released.acc_valid;
    if (released.acc_done === 1'b1) begin
      if (released.acc_valid === 1'b1 && released.acc_write === 1'b0 && cal_address(released.acc_addr)
          && !u_released_file.read_finish) begin
        `GRADE_COMPARE(report, "acc_rdata of a CAL read", grade.acc_rdata,
                       coefficient_word(released.acc_addr == ADDR_CAL_G ? access_start_g : access_start_p))
        `GRADE_COMPARE(report, "acc_rdata of a CAL read, released", released.acc_rdata,
                       coefficient_word(released.acc_addr == ADDR_CAL_G ? coef_g : coef_p))
        report.hit("CAL reads performed");
        if (grade.acc_rdata !== released.acc_rdata) begin
          report.hit("CAL reads of a coefficient that changed as the access started");
        end
      end else begin
        `GRADE_COMPARE(report, "acc_rdata", grade.acc_rdata, released.acc_rdata)
      end
      if (!u_released_bridge.abandoned) begin
        cal_answer_differs = (grade.acc_rdata !== released.acc_rdata);
        cal_answer_grade = grade.acc_rdata;
        cal_answer_released = released.acc_rdata;
      end
    end
  endtask

  // Count what the released register file does in this cycle
  task automatic count_core();
    if (u_released_file.read_finish) begin
      report.hit(u_released_file.read_window ? "table reads served from the window memory"
                                             : "table reads served from a phase memory");
    end
    if (u_released_file.table_read && !u_released_file.table_read_allowed) begin
      report.hit("table reads refused");
    end
    if (u_released_file.table_post) begin
      if (!u_released_file.buffer_valid) begin
        report.hit("table words posted");
      end else if (!u_released_file.buffer_commit) begin
        report.hit("table words dropped at a full buffer");
      end
    end
    if (u_released_file.buffer_commit) begin
      report.hit("table words committed");
      if (u_released_file.table_post) begin
        report.hit("table words dropped as the buffer commits");
      end
    end
    if (u_released_file.read_state == u_released_file.READ_DRAIN && u_released_file.buffer_valid) begin
      report.hit("cycles of a table read waiting for a pending word");
    end
    if (u_released_file.write_access && released.acc_addr == ADDR_ERROR
        && (u_released_file.error_set & released.acc_wdata[3:0]) != '0) begin
      report.hit("ERROR writes that meet a new error of a cleared bit");
    end
    if (u_released_file.write_access && released.acc_addr == ADDR_COUNTS && (hole || start_in_aline)) begin
      report.hit("COUNTS writes that meet a hole or misplaced start");
    end
    if (released.coef_load_g || released.coef_load_p) begin
      report.hit("CAL writes");
    end
    if (released.acc_valid && released.acc_addr[7:6] == 2'b01 && released.acc_addr[1:0] == 2'b00) begin
      report.hit(released.acc_write ? "ROLLOFF_CURVE writes" : "ROLLOFF_CURVE reads");
    end
    if (released.acc_valid && !listed_address(released.acc_addr)) begin
      report.hit("accesses to unlisted addresses");
    end
    if (u_released_bridge.busy && !u_released_bridge.req_sync && !u_released_bridge.abandoned) begin
      report.hit("granted table reads abandoned");
    end
  endtask

  // Draw a coefficient: either end, a small one or any
  function automatic logic [9:0] coefficient();
    return $urandom_range(0, 1) ? COEFFICIENT[$urandom_range(0, COEFFICIENT_COUNT - 1)] : 10'($urandom);
  endfunction

  // Drive the core-side inputs for the next edge
  task automatic drive_core();
    bit aimed;
    previous_g = coef_g;
    previous_p = coef_p;
    if ($urandom_range(0, 2) == 0) begin
      coef_g = coefficient();
    end
    if ($urandom_range(0, 2) == 0) begin
      coef_p = coefficient();
    end

    // Stream events, held on to saturate the counters
    // While events are sparse, they are aimed at writes to ERROR and COUNTS,
    // so that an event that such a write loses is still missing when the
    // register is read.
    if (phase == PHASE_SATURATE) begin
      hole = 1'b1;
      start_in_aline = 1'b1;
      stray_beat = ($urandom_range(0, 31) == 0);
    end else if (sparse_events) begin
      if (released.acc_valid === 1'b1 && released.acc_write === 1'b1
          && (released.acc_addr == ADDR_ERROR || released.acc_addr == ADDR_COUNTS)) begin
        hole = $urandom;
        start_in_aline = $urandom;
        stray_beat = $urandom;
      end else begin
        hole = ($urandom_range(0, 3999) == 0);
        start_in_aline = ($urandom_range(0, 3999) == 0);
        stray_beat = ($urandom_range(0, 3999) == 0);
      end
    end else begin
      hole = ($urandom_range(0, 15) == 0);
      start_in_aline = ($urandom_range(0, 15) == 0);
      stray_beat = ($urandom_range(0, 31) == 0);
    end
    accept = ($urandom_range(0, 31) == 0);

    // Occupancy, idle for stretches
    if (idle_left > 0) begin
      idle_left--;
      idle = (idle_left == 0);
    end else if ($urandom_range(0, 499) == 0) begin
      idle_left = $urandom_range(10, 300);
      idle = 1'b0;
    end
    if ($urandom_range(0, 49) == 0) begin
      win_page_in_use = $urandom;
      phase_page_in_use = $urandom;
    end
    if ($urandom_range(0, 99) == 0) begin
      rolloff_busy = $urandom;
    end

    // Memory grants and read data, slow for stretches
    // A slow stretch grants in half the cycles before a write to
    // TABLE_DATA_HI meets the full buffer, so that the buffer commits as the
    // write arrives.
    aimed = slow_tables && $urandom_range(0, 1) && u_released_file.buffer_valid && u_released_bridge.u_req_sync.stage1 === 1'b1
            && u_released_bridge.req_sync === 1'b0 && released.acc_write === 1'b1
            && released.acc_addr == ADDR_TABLE_DATA_HI;
    win_tbl_grant = aimed || (slow_tables ? ($urandom_range(0, 199) == 0) : $urandom_range(0, 1));
    phase_tbl_grant = aimed || (slow_tables ? ($urandom_range(0, 199) == 0) : $urandom_range(0, 1));
    win_tbl_rvalid = slow_tables ? ($urandom_range(0, 59) == 0) : ($urandom_range(0, 4) < 2);
    phase_tbl_rvalid = slow_tables ? ($urandom_range(0, 59) == 0) : ($urandom_range(0, 4) < 2);
    win_tbl_rdata = {$urandom, $urandom};
    phase_tbl_rdata = {$urandom, $urandom};
  endtask

  always begin
    @(negedge clk);
    drive_core();
    #(PERIOD / 4);
    compare_core();
    count_core();
    if (report.failed()) begin
      report.verdict();
      $finish;
    end
    report.cycle++;
  end

  // Register side

  // Compare the port outputs of the last register-side edge
  // Read data may differ only on the reg_ack of a CAL read, and only by the
  // values that the core side checked at the answer.
  always @(negedge reg_clk) begin
    `GRADE_COMPARE(report, "reg_ack", grade.reg_ack, released.reg_ack)
    if (grade.reg_rdata !== released.reg_rdata) begin
      if (released.reg_ack === 1'b1 && cal_answer_differs && grade.reg_rdata === cal_answer_grade
          && released.reg_rdata === cal_answer_released) begin
        report.hit("CAL reads answered with the coefficient one cycle earlier");
      end else begin
        report.mismatch("reg_rdata", $sformatf("%h", grade.reg_rdata), $sformatf("%h", released.reg_rdata));
      end
    end
    if (released.reg_ack === 1'b1) begin
      report.hit(transfer_write ? "writes acknowledged" : "reads acknowledged");
      if (!transfer_write && transfer_addr == ADDR_COUNTS && released.reg_rdata == 32'hFFFF_FFFF) begin
        report.hit("COUNTS read at saturation");
      end
    end
  end

  function automatic bit listed_address(logic [7:0] addr);
    case (addr)
      ADDR_ID, ADDR_CTRL, ADDR_FOLD, ADDR_STATUS, ADDR_ERROR, ADDR_COUNTS, ADDR_ALINE_COUNT, ADDR_CAL_G,
      ADDR_CAL_P, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO, ADDR_TABLE_DATA_HI: return 1'b1;
      default: return addr[7:6] == 2'b01 && addr[1:0] == 2'b00;
    endcase
  endfunction

  // Draw a transfer, weighted toward the reworked read path and the tables
  task automatic choose_transfer(output logic write, output logic [7:0] addr, output logic [31:0] wdata);
    int pick;
    logic [7:0] others [8];
    others = '{ADDR_ID, ADDR_CTRL, ADDR_FOLD, ADDR_STATUS, ADDR_ERROR, ADDR_COUNTS, ADDR_ALINE_COUNT, ADDR_TABLE_ADDR};
    pick = $urandom_range(0, 99);
    wdata = $urandom;
    write = 1'b1;
    if (phase == PHASE_SATURATE && pick < 20) begin
      write = 1'b0;
      addr = ADDR_COUNTS;
    end else if (pick < 14) begin
      write = 1'b0;
      addr = $urandom_range(0, 1) ? ADDR_CAL_G : ADDR_CAL_P;
    end else if (pick < 18) begin
      addr = $urandom_range(0, 1) ? ADDR_CAL_G : ADDR_CAL_P;
      wdata[9:0] = coefficient();
    end else if (pick < 25) begin
      addr = ADDR_CTRL;
      wdata[0] = ($urandom_range(0, 3) == 0);
    end else if (pick < 31) begin
      write = 1'b0;
      addr = others[$urandom_range(0, 7)];
    end else if (pick < 35) begin
      addr = others[$urandom_range(0, 7)];
      wdata[3:0] = $urandom_range(0, 3) == 0 ? 4'hF : wdata[3:0];
    end else if (pick < 42) begin
      addr = ADDR_TABLE_ADDR;
    end else if (pick < 49) begin
      addr = ADDR_TABLE_DATA_LO;
    end else if (pick < 60) begin
      write = 1'b0;
      addr = ADDR_TABLE_DATA_LO;
    end else if (pick < 70) begin
      addr = ADDR_TABLE_DATA_HI;
    end else if (pick < 74) begin
      write = 1'b0;
      addr = ADDR_TABLE_DATA_HI;
    end else if (pick < 82) begin
      addr = ADDR_ROLLOFF_CURVE + 8'(4 * $urandom_range(0, 15));
    end else if (pick < 88) begin
      write = 1'b0;
      addr = ADDR_ROLLOFF_CURVE + 8'(4 * $urandom_range(0, 15));
    end else begin
      write = $urandom;
      do begin
        addr = $urandom;
      end while (listed_address(addr));
    end
    if (phase == PHASE_SATURATE && write && addr == ADDR_COUNTS) begin
      write = 1'b0;
    end
  endtask

  // Run transfers as a host that keeps the handshake rules
  // After a register-side reset the host either drops its request or holds
  // it, so that it is taken again.
  initial begin
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
    int waited;
    bit cut_off;

    wait (phase != PHASE_POWER_UP);
    while (phase != PHASE_DRAIN) begin
      repeat ($urandom_range(1, 3)) begin
        @(negedge reg_clk);
      end
      choose_transfer(write, addr, wdata);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      transfer_write = write;
      transfer_addr = addr;
      waited = 0;
      cut_off = 1'b0;
      forever begin
        @(negedge reg_clk);
        if (released.reg_ack === 1'b1) begin
          break;
        end
        if (port_in_reset && !cut_off) begin
          cut_off = 1'b1;
          if ($urandom_range(0, 1)) begin
            report.hit("requests dropped after a register-side reset");
            break;
          end
          report.hit("requests held across a register-side reset");
        end
        waited++;
        if (waited == ACK_WAIT) begin
          report.progress($sformatf("no reg_ack for 0x%02h after %0d cycles, request dropped", addr, ACK_WAIT));
          break;
        end
      end
      if (released.reg_ack === 1'b1 && $urandom_range(0, 9) == 0) begin
        report.hit("requests held after reg_ack");
        repeat ($urandom_range(1, 3)) begin
          @(negedge reg_clk);
        end
      end
      reg_req = 1'b0;
      reg_write = $urandom;
      reg_addr = $urandom;
      reg_wdata = $urandom;
    end
  end

  // Resets

  // Name the step of the transfer in progress in the released bridge
  function automatic int transfer_step();
    if (u_released_bridge.ack === 1'b1 && u_released_bridge.req_hold === 1'b1) begin
      return 3;
    end else if (u_released_bridge.req_sync === 1'b1 && u_released_bridge.ack === 1'b0) begin
      return 2;
    end else if (u_released_bridge.req_hold === 1'b1 && u_released_bridge.req_sync === 1'b0) begin
      return 1;
    end else if (reg_req === 1'b1 && u_released_bridge.req_hold === 1'b0) begin
      return 0;
    end
    return -1;
  endfunction

  // Assert at once, release between edges of the own clock after at least
  // the minimum length: 3 clk cycles for the core, 3 reg_clk cycles for the
  // register side and for both
  task automatic reset_pulse(reset_t kind);
    int length;
    int step;
    step = transfer_step();
    if (step >= 0) begin
      report.hit({RESET_NAMES[kind], " ", STEP_NAMES[step]});
    end
    if (kind == RESET_CORE && u_released_bridge.busy) begin
      report.hit("core resets during a granted table read");
    end
    case (kind)
      RESET_CORE: begin
        case ($urandom_range(0, 3))
          0: length = 3;
          1: length = 40;
          default: length = $urandom_range(3, 10);
        endcase
        rst_n = 1'b0;
        repeat (length) begin
          @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
      RESET_PORT: begin
        port_in_reset = 1'b1;
        reg_rst_n = 1'b0;
        repeat ($urandom_range(3, 5)) begin
          @(posedge reg_clk);
        end
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        port_in_reset = 1'b0;
      end
      default: begin
        port_in_reset = 1'b1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat ($urandom_range(3, 5)) begin
          @(posedge reg_clk);
        end
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        port_in_reset = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    endcase
    report.hit(RESET_NAMES[kind]);
  endtask

  // Fire resets at random times off both clocks' edges
  initial begin
    wait (phase == PHASE_RESETS);
    while (phase == PHASE_RESETS) begin
      #($urandom_range(20000, 1500000) / 1000.0 + 0.0007);
      if (phase == PHASE_RESETS) begin
        reset_pulse(reset_t'($urandom_range(0, 2)));
      end
    end
  end

  initial begin
    report.corner("reads acknowledged", 5000);
    report.corner("writes acknowledged", 5000);
    report.corner("CAL reads performed", 1000);
    report.corner("CAL reads of a coefficient that changed as the access started", 100);
    report.corner("CAL reads answered with the coefficient one cycle earlier", 50);
    report.corner("CAL writes", 500);
    report.corner("table reads served from the window memory", 50);
    report.corner("table reads served from a phase memory", 50);
    report.corner("table reads refused", 200);
    report.corner("table words posted", 200);
    report.corner("table words committed", 200);
    report.corner("table words dropped at a full buffer", 20);
    report.corner("table words dropped as the buffer commits", 3);
    report.corner("cycles of a table read waiting for a pending word", 20);
    report.corner("ERROR writes that meet a new error of a cleared bit", 20);
    report.corner("COUNTS writes that meet a hole or misplaced start", 20);
    report.corner("ROLLOFF_CURVE writes", 200);
    report.corner("ROLLOFF_CURVE reads", 200);
    report.corner("accesses to unlisted addresses", 200);
    report.corner("COUNTS read at saturation", 5);
    report.corner("requests held after reg_ack", 200);
    report.corner("requests held across a register-side reset", 20);
    report.corner("requests dropped after a register-side reset", 20);
    report.corner("granted table reads abandoned", 3);
    report.corner("core resets during a granted table read", 3);
    foreach (RESET_NAMES[kind]) begin
      report.corner(RESET_NAMES[kind], 100);
      foreach (STEP_NAMES[step]) begin
        report.corner({RESET_NAMES[kind], " ", STEP_NAMES[step]}, 20);
      end
    end

    // Reset both sides at power-up, with both clocks running
    repeat (4) begin
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    phase = PHASE_SATURATE;
    repeat (SATURATE_CYCLES) begin
      @(posedge clk);
    end
    report.progress("counters saturated");

    phase = PHASE_QUIET;
    for (int stretch = 0; stretch < QUIET_CYCLES / 25000; stretch++) begin
      sparse_events = (stretch % 2 == 1);
      repeat (25000) begin
        @(posedge clk);
      end
    end
    report.progress("transfers without resets done");

    phase = PHASE_RESETS;
    for (int stretch = 0; stretch < RESET_CYCLES / 25000; stretch++) begin
      slow_tables = (stretch % 2 == 1);
      sparse_events = (stretch % 4 >= 2);
      repeat (25000) begin
        @(posedge clk);
      end
    end
    slow_tables = 1'b0;
    sparse_events = 1'b0;
    report.progress("transfers with resets done");

    // Let the last transfer and reset end
    phase = PHASE_DRAIN;
    repeat (DRAIN_CYCLES) begin
      @(posedge clk);
    end
    report.verdict();
    $finish;
  end

endmodule
