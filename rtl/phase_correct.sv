// Dispersion phase correction

module phase_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic [63:0] u_i,
  input  logic [63:0] u_q,
  input  logic        u_start,
  input  logic        u_frame,
  input  logic [11:0] u_tag,
  output logic [63:0] p_i,
  output logic [63:0] p_q,
  output logic        p_start,
  output logic        p_frame,
  output logic [11:0] p_tag,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_grant,
  output logic        tbl_rvalid,
  output logic [63:0] tbl_rdata,
  output logic        done,
  output logic        done_page
);

  logic [6:0]       beat_count;
  logic [6:0]       beat;
  logic             read_enable;
  logic [7:0]       read_addr;
  logic             read_last;
  logic             table_read;
  logic             read_pending;
  logic             pending_sel;
  logic             rvalid_sel;
  logic [3:0]       frame_delay;
  logic [3:0]       start_delay;
  logic [11:0]      line_tag;
  logic             gate_enable;
  logic             gclk;
  logic [1:0][63:0] mem_dout;
  logic [1:0][63:0] coef;
  logic [2:0][63:0] data_i;
  logic [2:0][63:0] data_q;

  // Address the coefficient word of each beat one cycle ahead
  assign beat = u_start ? 7'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      read_last <= 1'b0;
      done <= 1'b0;
      done_page <= 1'b0;
    end else begin
      if (u_frame) begin
        beat_count <= beat + 7'd1;
      end
      read_last <= u_frame & (beat == 7'd127);
      done <= read_enable & read_last;
      if (read_enable & read_last) begin
        done_page <= read_addr[7];
      end
    end
  end

  // Drive the macros' read enable and address from flops on the table
  // port's reset, which acts on clock edges only
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      read_enable <= 1'b0;
      read_addr <= '0;
    end else begin
      read_enable <= u_frame;
      read_addr <= {u_tag[1], beat};
    end
  end

  // Give the table port every cycle in which the datapath does not read
  assign tbl_grant = tbl_req & ~read_enable;
  assign table_read = tbl_grant & ~tbl_write;

  for (genvar m = 0; m < 2; m++) begin : u_mem
    logic selected;

    assign selected = tbl_grant & (tbl_sel == 1'(m));

    sram_sp_256x64 u_sram (
      .clk  (clk),
      .men  (read_enable | selected),
      .wen  (selected & tbl_write),
      .ren  (read_enable | (selected & ~tbl_write)),
      .addr (read_enable ? read_addr : tbl_addr),
      .din  (tbl_wdata),
      .dout (mem_dout[m])
    );
  end

  // Return table reads two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_sel <= 1'b0;
      tbl_rvalid <= 1'b0;
      rvalid_sel <= 1'b0;
    end else begin
      read_pending <= table_read;
      pending_sel <= tbl_sel;
      tbl_rvalid <= read_pending;
      rvalid_sel <= pending_sel;
    end
  end

  assign tbl_rdata = rvalid_sel ? coef[1] : coef[0];

  // Delay frame, start and tag with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= '0;
      start_delay <= '0;
      line_tag <= '0;
      p_frame <= 1'b0;
      p_start <= 1'b0;
      p_tag <= '0;
    end else begin
      frame_delay <= {frame_delay[2:0], u_frame};
      start_delay <= {start_delay[2:0], u_start};
      if (u_start) begin
        line_tag <= u_tag;
      end
      p_frame <= frame_delay[3];
      p_start <= start_delay[3];
      if (start_delay[3]) begin
        p_tag <= line_tag;
      end
    end
  end

  // Clock the datapath while a beat or a table read is in flight
  assign gate_enable = u_frame | (|frame_delay) | read_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Capture the coefficients straight from the macros
  always_ff @(posedge gclk) begin
    coef <= mem_dout;
  end

  // Delay the samples to meet their coefficients
  always_ff @(posedge gclk) begin
    data_i <= {data_i[1:0], u_i};
    data_q <= {data_q[1:0], u_q};
  end

  // Multiply each lane by its coefficient
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [31:0] word;

    assign word = coef[l/2][32*(l%2) +: 32];

    cmul16 u_cmul (
      .clk  (gclk),
      .a_re (data_i[2][16*l +: 16]),
      .a_im (data_q[2][16*l +: 16]),
      .w_re (word[15:0]),
      .w_im (word[31:16]),
      .y_re (p_i[16*l +: 16]),
      .y_im (p_q[16*l +: 16])
    );
  end

endmodule
