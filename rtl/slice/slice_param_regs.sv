// Pending and active parameter sets, loaded through clock gates only.
// The reader loads the pending set word by word once it has checked every
// field, and a chunk of line 0 copies it to the active set between lines.

module slice_param_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_scan_en,

  input  logic          load,
  input  logic [3:0]    load_index,
  input  logic [31:0]   load_data,
  input  logic          activate,

  output logic [7:0]    pending_chunk_words,
  output logic [10:0]   pending_pic_height,
  output logic [7:0]    active_chunk_words,

  output logic [9:0]    slice_width,
  output logic [10:0]   pic_height,
  output logic [6:0]    bpp16,
  output logic          chroma_format,
  output logic [3:0]    init_qp,
  output logic [3:0]    flat_qp,
  output logic [1:0]    chroma_qp_offset,
  output logic [7*12-1:0] rc_thresholds,
  output logic [8*4-1:0]  rc_min_qp,
  output logic [8*4-1:0]  rc_max_qp,
  output logic [8*3-1:0]  rc_step
);

  // Reset set
  localparam logic [9:0]     RESET_WIDTH      = 10'd640;
  localparam logic [10:0]    RESET_HEIGHT     = 11'd1600;
  localparam logic [6:0]     RESET_BPP16      = 7'd120;
  localparam logic           RESET_FORMAT     = 1'b1;
  localparam logic [3:0]     RESET_INIT_QP    = 4'd4;
  localparam logic [3:0]     RESET_FLAT_QP    = 4'd2;
  localparam logic [1:0]     RESET_QP_OFFSET  = 2'd1;
  localparam logic [83:0]    RESET_THRESHOLDS = {12'd96, 12'd48, 12'd16, 12'd0, -12'sd16, -12'sd48, -12'sd96};
  localparam logic [31:0]    RESET_MIN_QP     = {4'd4, 4'd3, 4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0};
  localparam logic [31:0]    RESET_MAX_QP     = {4'd11, 4'd10, 4'd10, 4'd9, 4'd8, 4'd6, 4'd5, 4'd4};
  localparam logic [23:0]    RESET_STEP       = {3'sd2, 3'sd1, 3'sd1, 3'sd0, 3'sd0, -3'sd1, -3'sd1, -3'sd2};
  localparam logic [7:0]     RESET_CHUNK_WORDS = 8'd150;

  wire  [9:0]     word_clk;
  logic           active_clk;

  logic [9:0]     pending_width;
  logic [6:0]     pending_bpp16;
  logic           pending_format;
  logic [3:0]     pending_init_qp;
  logic [3:0]     pending_flat_qp;
  logic [1:0]     pending_qp_offset;
  logic [83:0]    pending_thresholds;
  logic [31:0]    pending_min_qp;
  logic [31:0]    pending_max_qp;
  logic [23:0]    pending_step;

  logic [16:0]    chunk_product;

  // One gate for each word of the pending set, so a load needs no hold muxes
  for (genvar i = 0; i < 10; i++) begin : g_word_gate
    napoli_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (load_index == 4'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (word_clk[i])
    );
  end

  napoli_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (test_scan_en),
    .gated_clk   (active_clk)
  );

  // Pending set
  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      pending_width      <= RESET_WIDTH;
      pending_pic_height <= RESET_HEIGHT;
    end else begin
      pending_width      <= load_data[9:0];
      pending_pic_height <= load_data[26:16];
    end
  end

  always_ff @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      pending_bpp16     <= RESET_BPP16;
      pending_format    <= RESET_FORMAT;
      pending_init_qp   <= RESET_INIT_QP;
      pending_flat_qp   <= RESET_FLAT_QP;
      pending_qp_offset <= RESET_QP_OFFSET;
    end else begin
      pending_bpp16     <= load_data[6:0];
      pending_format    <= load_data[8];
      pending_init_qp   <= load_data[15:12];
      pending_flat_qp   <= load_data[19:16];
      pending_qp_offset <= load_data[21:20];
    end
  end

  // Thresholds, two a word, T6 alone in word 5
  for (genvar t = 0; t < 7; t++) begin : g_threshold
    logic [11:0] threshold;

    always_ff @(posedge word_clk[2 + t / 2] or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= RESET_THRESHOLDS[12*t +: 12];
      end else begin
        threshold <= (t % 2 == 1) ? load_data[27:16] : load_data[11:0];
      end
    end

    assign pending_thresholds[12*t +: 12] = threshold;
  end

  // QP ranges, two a word
  for (genvar r = 0; r < 8; r++) begin : g_range
    logic [10:0] range_field;

    always_ff @(posedge word_clk[6 + r / 2] or negedge rst_n) begin
      if (!rst_n) begin
        range_field <= {RESET_STEP[3*r +: 3], RESET_MAX_QP[4*r +: 4], RESET_MIN_QP[4*r +: 4]};
      end else begin
        range_field <= (r % 2 == 1) ? load_data[26:16] : load_data[10:0];
      end
    end

    assign pending_min_qp[4*r +: 4] = range_field[3:0];
    assign pending_max_qp[4*r +: 4] = range_field[7:4];
    assign pending_step[3*r +: 3]   = range_field[10:8];
  end

  // Chunk length of the pending set
  // This register follows the pending set a clock later. The reader never
  // looks at it in the clock right after a load, because it skips the set's
  // words first.
  assign chunk_product = pending_width * pending_bpp16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_chunk_words <= RESET_CHUNK_WORDS;
    end else begin
      pending_chunk_words <= chunk_product[16:9] + {7'd0, chunk_product[8:0] != 9'd0};
    end
  end

  // Active set
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_width        <= RESET_WIDTH;
      pic_height         <= RESET_HEIGHT;
      bpp16              <= RESET_BPP16;
      chroma_format      <= RESET_FORMAT;
      init_qp            <= RESET_INIT_QP;
      flat_qp            <= RESET_FLAT_QP;
      chroma_qp_offset   <= RESET_QP_OFFSET;
      rc_thresholds      <= RESET_THRESHOLDS;
      rc_min_qp          <= RESET_MIN_QP;
      rc_max_qp          <= RESET_MAX_QP;
      rc_step            <= RESET_STEP;
      active_chunk_words <= RESET_CHUNK_WORDS;
    end else begin
      slice_width        <= pending_width;
      pic_height         <= pending_pic_height;
      bpp16              <= pending_bpp16;
      chroma_format      <= pending_format;
      init_qp            <= pending_init_qp;
      flat_qp            <= pending_flat_qp;
      chroma_qp_offset   <= pending_qp_offset;
      rc_thresholds      <= pending_thresholds;
      rc_min_qp          <= pending_min_qp;
      rc_max_qp          <= pending_max_qp;
      rc_step            <= pending_step;
      active_chunk_words <= pending_chunk_words;
    end
  end

endmodule
