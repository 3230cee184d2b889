// Fold offset unwrap

module fold_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] f_i,
  input  logic [63:0] f_q,
  input  logic        f_start,
  input  logic        f_frame,
  input  logic [11:0] f_tag,
  output logic [63:0] u_i,
  output logic [63:0] u_q,
  output logic        u_start,
  output logic        u_frame,
  output logic [11:0] u_tag
);

  localparam logic [1:0] FROM_PREVIOUS = 2'd0;
  localparam logic [1:0] FROM_CURRENT = 2'd1;
  localparam logic [1:0] FROM_FIRST = 2'd2;

  logic [6:0]       write_count;
  logic [6:0]       write_beat;
  logic [6:0]       write_bin;
  logic             write_page;
  logic             next_page;
  logic             page_now;
  logic [11:0]      write_tag;
  logic             read_start;
  logic             read_active;
  logic [6:0]       read_count;
  logic [6:0]       read_group;
  logic             read_page;
  logic [11:0]      read_tag;
  logic             stage1_active;
  logic             stage1_first;
  logic             stage1_last;
  logic [6:0]       stage1_group;
  logic [1:0]       stage1_shift;
  logic             stage2_active;
  logic             stage2_first;
  logic             stage2_last;
  logic [6:0]       stage2_group;
  logic [1:0]       stage2_shift;
  logic [1:0]       next_segment;
  logic             stage3_active;
  logic             stage3_first;
  logic [3:0][31:0] bank_rd_data;
  logic [3:0][31:0] captured;
  logic [3:0][31:0] previous;
  logic [3:0][31:0] first_group;
  logic             gate_enable;
  logic             gclk;

  // Count the beats written and the page of each A-line
  assign write_beat = f_start ? 7'd0 : write_count;
  assign page_now = f_start ? next_page : write_page;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      write_bin[b] = write_beat[6-b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_page <= 1'b0;
      next_page <= 1'b0;
      write_tag <= '0;
    end else begin
      if (f_frame) begin
        write_count <= write_beat + 7'd1;
      end
      if (f_start) begin
        write_page <= next_page;
        next_page <= ~next_page;
        write_tag <= f_tag;
      end
    end
  end

  // Write bin 128m + k to bank (k + m) mod 4 at word {page, m, k >> 2}. The
  // transform's output flops and the macro inputs register this crossing. No
  // flop is added here, because the reads start 128 cycles after the first
  // write and one more stage would not fit the unit latency.
  for (genvar n = 0; n < 4; n++) begin : u_bank
    logic [1:0]  lane;
    logic [7:0]  wr_addr;
    logic [31:0] wr_data;

    assign lane = 2'(n) - write_bin[1:0];
    assign wr_addr = {page_now, lane, write_bin[6:2]};
    assign wr_data = {f_q[16*lane +: 16], f_i[16*lane +: 16]};

    sram_tp_256x32 u_sram (
      .clk     (clk),
      .wr_en   (f_frame),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (read_active),
      .rd_addr ({read_page, read_group}),
      .rd_data (bank_rd_data[n])
    );
  end

  // Start the reads right after the last write of the A-line
  assign read_start = f_frame & ~f_start & (write_count == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      read_group <= '0;
      read_page <= 1'b0;
      read_tag <= '0;
    end else begin
      if (read_start) begin
        read_active <= 1'b1;
        read_count <= '0;
        read_group <= write_tag[10:4];
        read_page <= write_page;
        read_tag <= write_tag;
      end else if (read_active) begin
        read_count <= read_count + 7'd1;
        read_group <= read_group + 7'd1;
        if (read_count == 7'd127) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // Follow each read to the capture and merge stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_active <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_group <= '0;
      stage1_shift <= '0;
      stage2_active <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_group <= '0;
      stage2_shift <= '0;
      stage3_active <= 1'b0;
      stage3_first <= 1'b0;
    end else begin
      stage1_active <= read_active;
      stage1_first <= read_active & (read_count == 7'd0);
      stage1_last <= read_active & (read_count == 7'd127);
      stage1_group <= read_group;
      stage1_shift <= read_tag[3:2];
      stage2_active <= stage1_active;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_group <= stage1_group;
      stage2_shift <= stage1_shift;
      stage3_active <= stage2_active;
      stage3_first <= stage2_first;
    end
  end

  // Clock the datapath while an A-line is inside the unit
  assign gate_enable = f_frame | read_active | stage1_active | stage2_active | stage3_active;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Capture the bank words straight from the macros
  always_ff @(posedge gclk) begin
    captured <= bank_rd_data;
    previous <= captured;
    if (stage2_first) begin
      first_group <= captured;
    end
  end

  // Rotate the two groups into depth order. With fold offset F = 4G + r, lane
  // l of beat j is bin l + r of group G + j, or bin l + r - 4 of the next group
  // when l + r passes 3, and the last beat wraps to the first group read. Group
  // g keeps bin 4g + i in bank (i + g / 32) mod 4. The source and bank of each
  // lane are registered one cycle ahead of the merge.
  assign next_segment = stage2_group[6:5] + 2'(stage2_group[4:0] == 5'h1f);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [2:0]  index;
    logic [1:0]  source;
    logic [1:0]  bank;
    logic [31:0] word;

    assign index = 3'(l) + {1'b0, stage2_shift};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source <= FROM_PREVIOUS;
        bank <= '0;
      end else if (!index[2]) begin
        source <= FROM_PREVIOUS;
        bank <= index[1:0] + stage2_group[6:5];
      end else begin
        source <= stage2_last ? FROM_FIRST : FROM_CURRENT;
        bank <= index[1:0] + next_segment;
      end
    end

    always_comb begin
      case (source)
        FROM_CURRENT: word = captured[bank];
        FROM_FIRST: word = first_group[bank];
        default: word = previous[bank];
      endcase
    end

    always_ff @(posedge gclk) begin
      u_i[16*l +: 16] <= word[15:0];
      u_q[16*l +: 16] <= word[31:16];
    end
  end

  // Frame the output beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_frame <= 1'b0;
      u_start <= 1'b0;
      u_tag <= '0;
    end else begin
      u_frame <= stage3_active;
      u_start <= stage3_first;
      if (stage3_first) begin
        u_tag <= read_tag;
      end
    end
  end

endmodule
