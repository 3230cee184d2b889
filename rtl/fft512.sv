// 512-point streaming transform, four lanes

module fft512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] z_i,
  input  logic [63:0] z_q,
  input  logic        z_start,
  input  logic        z_frame,
  input  logic [11:0] z_tag,
  output logic [63:0] f_i,
  output logic [63:0] f_q,
  output logic        f_start,
  output logic        f_frame,
  output logic [11:0] f_tag
);

  localparam int LATENCY = 153;
  localparam int PAD_STAGES = 2;

  logic [8:0]  tail_count;
  logic        active;
  logic        input_clk;
  logic        output_clk;
  logic        in_start;
  logic [63:0] in_i;
  logic [63:0] in_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  lane_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] lane_re;
  logic [63:0] lane_im;
  logic [6:0]  position;
  logic        output_start;
  logic [63:0] exchange_re;
  logic [63:0] exchange_im;
  logic [PAD_STAGES-1:0][63:0] pad_re;
  logic [PAD_STAGES-1:0][63:0] pad_im;
  logic [6:0]  frame_count;
  logic [1:0][11:0] tag_slot;
  logic        tag_write;
  logic        tag_read;

  // Keep the datapath clocked from the first beat at the input until the
  // last beat, LATENCY + 127 cycles after the start, is in the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else if (z_start) begin
      tail_count <= 9'(LATENCY + 126);
    end else if (tail_count != 9'd0) begin
      tail_count <= tail_count - 9'd1;
    end
  end

  assign active = z_frame | (tail_count != 9'd0);

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  // Input register
  always_ff @(posedge input_clk) begin
    in_i <= z_i;
    in_q <= z_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_start <= 1'b0;
    end else begin
      in_start <= z_start;
    end
  end

  // Lane k transforms samples 4n + k
  for (genvar k = 0; k < 4; k++) begin : u_lane
    logic        mem_wr_en;
    logic [7:0]  mem_wr_addr;
    logic [31:0] mem_wr_data;
    logic        mem_rd_en;
    logic [7:0]  mem_rd_addr;
    logic [31:0] mem_rd_data;

    fft_lane128 u_stages (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .enable      (active),
      .x_start     (in_start),
      .x_re        (in_i[16*k +: 16]),
      .x_im        (in_q[16*k +: 16]),
      .y_start     (lane_start[k]),
      .y_re        (lane_re[16*k +: 16]),
      .y_im        (lane_im[16*k +: 16]),
      .mem_wr_en   (mem_wr_en),
      .mem_wr_addr (mem_wr_addr),
      .mem_wr_data (mem_wr_data),
      .mem_rd_en   (mem_rd_en),
      .mem_rd_addr (mem_rd_addr),
      .mem_rd_data (mem_rd_data)
    );

    sram_tp_256x32 u_delay (
      .clk     (clk),
      .wr_en   (mem_wr_en),
      .wr_addr (mem_wr_addr),
      .wr_data (mem_wr_data),
      .rd_en   (mem_rd_en),
      .rd_addr (mem_rd_addr),
      .rd_data (mem_rd_data)
    );
  end

  // Lanes run in step, so lane 0 times the exchange and the output
  fft_phase_counter #(.NEXT(8)) u_exchange_phase (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (lane_start[0]),
    .count      (position),
    .next_start (output_start)
  );

  fft_exchange u_exchange (
    .clk      (output_clk),
    .position (position),
    .y_re     (lane_re),
    .y_im     (lane_im),
    .x_re     (exchange_re),
    .x_im     (exchange_im)
  );

  // Pad to the unit latency
  always_ff @(posedge output_clk) begin
    pad_re[0] <= exchange_re;
    pad_im[0] <= exchange_im;
    for (int i = 1; i < PAD_STAGES; i++) begin
      pad_re[i] <= pad_re[i-1];
      pad_im[i] <= pad_im[i-1];
    end
    f_i <= pad_re[PAD_STAGES-1];
    f_q <= pad_im[PAD_STAGES-1];
  end

  // Output framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_start <= 1'b0;
      f_frame <= 1'b0;
      frame_count <= '0;
    end else begin
      f_start <= output_start;
      if (output_start) begin
        f_frame <= 1'b1;
        frame_count <= '0;
      end else if (f_frame) begin
        f_frame <= (frame_count != 7'd127);
        frame_count <= frame_count + 7'd1;
      end
    end
  end

  // Carry the tag. At most two A-lines are inside the unit, so two slots
  // written and read in turn are enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_slot <= '0;
      tag_write <= 1'b0;
      tag_read <= 1'b0;
      f_tag <= '0;
    end else begin
      if (z_start) begin
        tag_slot[tag_write] <= z_tag;
        tag_write <= ~tag_write;
      end
      if (output_start) begin
        f_tag <= tag_slot[tag_read];
        tag_read <= ~tag_read;
      end
    end
  end

endmodule
