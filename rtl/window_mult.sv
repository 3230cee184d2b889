// Window multiply

module window_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic [47:0] y_i,
  input  logic [47:0] y_q,
  input  logic        y_start,
  input  logic        y_frame,
  input  logic [11:0] y_tag,
  output logic [63:0] z_i,
  output logic [63:0] z_q,
  output logic        z_start,
  output logic        z_frame,
  output logic [11:0] z_tag,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_grant,
  output logic        tbl_rvalid,
  output logic [63:0] tbl_rdata,
  output logic        done,
  output logic        done_page
);

  logic [6:0]         beat;
  logic [6:0]         beat_next;
  logic               last_read;
  logic               table_read;
  logic               read_pending;
  logic               mem_enable;
  logic               mem_write;
  logic               mem_read;
  logic [7:0]         mem_addr;
  logic [63:0]        mem_dout;
  logic [2:0]         frame_delay;
  logic [2:0]         start_delay;
  logic [11:0]        tag_delay [3];
  logic               gate_enable;
  logic               gclk;
  logic [47:0]        y_i_1;
  logic [47:0]        y_q_1;
  logic [47:0]        y_i_2;
  logic [47:0]        y_q_2;
  logic [63:0]        coef;
  logic signed [11:0] part_i_lo [4];
  logic signed [19:0] part_i_hi [4];
  logic signed [11:0] part_q_lo [4];
  logic signed [19:0] part_q_hi [4];

  // Saturate to 16 bits
  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value[17:15] != {3{value[15]}}) begin
      return value[17] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // Count the beats of the A-line
  // The count addresses the memory, so it takes the table port's reset.
  assign beat = y_start ? 7'd0 : beat_next;

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      beat_next <= '0;
    end else begin
      beat_next <= y_frame ? beat + 7'd1 : 7'd0;
    end
  end

  // Read the window in every beat and give the table port the other cycles
  assign last_read = y_frame & (beat == 7'd127);
  assign tbl_grant = tbl_req & ~y_frame;
  assign table_read = tbl_grant & ~tbl_write;

  assign mem_enable = y_frame | tbl_grant;
  assign mem_write = tbl_grant & tbl_write;
  assign mem_read = y_frame | table_read;
  assign mem_addr = y_frame ? {y_tag[0], beat} : tbl_addr;

  sram_sp_256x64 u_mem (
    .clk  (clk),
    .men  (mem_enable),
    .wen  (mem_write),
    .ren  (mem_read),
    .addr (mem_addr),
    .din  (tbl_wdata),
    .dout (mem_dout)
  );

  // Return table reads and report the last window read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      tbl_rvalid <= 1'b0;
      done <= 1'b0;
      done_page <= 1'b0;
    end else begin
      read_pending <= table_read;
      tbl_rvalid <= read_pending;
      done <= last_read;
      if (last_read) begin
        done_page <= y_tag[0];
      end
    end
  end

  // Return table words through the coefficient register
  // The gate clocks that register for a table read too, and the read data
  // never meets a window beat there, because a grant only comes in a cycle
  // without a window read.
  assign tbl_rdata = coef;

  // Delay frame, start and tag with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= '0;
      start_delay <= '0;
      tag_delay <= '{default: '0};
      z_frame <= 1'b0;
      z_start <= 1'b0;
      z_tag <= '0;
    end else begin
      frame_delay <= {frame_delay[1:0], y_frame};
      start_delay <= {start_delay[1:0], y_start};
      tag_delay <= '{y_tag, tag_delay[0], tag_delay[1]};
      z_frame <= frame_delay[2];
      z_start <= start_delay[2];
      z_tag <= tag_delay[2];
    end
  end

  // Clock the datapath while a beat or a table read is in flight
  assign gate_enable = y_frame | (|frame_delay) | read_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Capture the memory word with no logic before the flop
  // The macro's clock-to-output leaves only a few hundred picoseconds here.
  always_ff @(posedge gclk) begin
    y_i_1 <= y_i;
    y_q_1 <= y_q;
    y_i_2 <= y_i_1;
    y_q_2 <= y_q_1;
    coef <= mem_dout;
  end

  // Multiply by each coefficient byte, then add and saturate
  // The low byte of the low partial product never carries into the kept bits,
  // so only its upper twelve bits are registered.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [8:0]  coef_lo;
    logic signed [8:0]  coef_hi;
    logic signed [19:0] full_i_lo;
    logic signed [19:0] full_q_lo;
    logic signed [20:0] prod_i;
    logic signed [20:0] prod_q;

    assign sample_i = y_i_2[12*k+11:12*k];
    assign sample_q = y_q_2[12*k+11:12*k];
    assign coef_lo = {1'b0, coef[16*k+7:16*k]};
    assign coef_hi = {1'b0, coef[16*k+15:16*k+8]};
    assign full_i_lo = sample_i * coef_lo;
    assign full_q_lo = sample_q * coef_lo;

    always_ff @(posedge gclk) begin
      part_i_lo[k] <= 12'(full_i_lo >>> 8);
      part_i_hi[k] <= sample_i * coef_hi;
      part_q_lo[k] <= 12'(full_q_lo >>> 8);
      part_q_hi[k] <= sample_q * coef_hi;
    end

    assign prod_i = 21'(part_i_hi[k]) + 21'(part_i_lo[k]);
    assign prod_q = 21'(part_q_hi[k]) + 21'(part_q_lo[k]);

    always_ff @(posedge gclk) begin
      z_i[16*k+15:16*k] <= sat16(18'(prod_i >>> 3));
      z_q[16*k+15:16*k] <= sat16(18'(prod_q >>> 3));
    end
  end

endmodule
