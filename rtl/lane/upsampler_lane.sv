// Upsampler lane. It takes one slice's dec_ pixels and gives them back in
// 4:4:4 exactly 2,573 steps later. Luma and the line marks wait in the delay
// buffer, chroma waits in the chroma line buffer, and both filters run as
// the output line leaves, with seam samples from the neighbouring lanes.
// The lane moves only in clocks with step high, so stalls stretch it alike.

module upsampler_lane #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_scan_en,

  input  logic           step,
  input  logic           frame_begin,

  input  logic           chroma_format,
  input  logic [9:0]     slice_width,
  input  logic [10:0]    pic_height,
  input  logic [4*8-1:0] coef_v0,
  input  logic [4*8-1:0] coef_v1,
  input  logic [6*8-1:0] coef_h0,
  input  logic [6*8-1:0] coef_h1,

  input  logic           dec_valid,
  input  logic [9:0]     dec_luma,
  input  logic [9:0]     dec_cb,
  input  logic [9:0]     dec_cr,
  input  logic           dec_chroma_valid,
  input  logic           dec_line_start,
  input  logic           dec_frame_start,

  input  logic [19:0]    seam_from_left,
  input  logic [19:0]    seam_from_right,
  output logic [19:0]    seam_to_left,
  output logic [19:0]    seam_to_right,
  input  logic           is_left_edge,
  input  logic           is_right_edge,

  output logic           pix_valid,
  output logic [29:0]    pix_data,
  output logic           pix_line_start,
  output logic           pix_frame_start,

  output logic           empty,

  input  logic           bist_start,
  output logic           bist_done,
  output logic [1:0]     bist_fail
);

  localparam int CENTRE = (CHROMA_TAPS - 1) / 2;
  localparam int AHEAD  = CHROMA_TAPS - 1 - CENTRE;
  localparam int SEAMS  = (CENTRE > 0) ? CENTRE : 1;

  // Lane clock
  // The lane clock ticks in step clocks only. The few registers that act
  // between steps run on the core clock: the step flag of the last clock,
  // the landing register for read data, the output registers and the note
  // of a frame_begin, which clears the lane's frame state at the next step.
  logic lane_clk;
  logic last_step;
  logic restart;

  napoli_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_step <= 1'b0;
      restart   <= 1'b0;
    end else begin
      last_step <= step;
      if (frame_begin) begin
        restart <= 1'b1;
      end else if (step) begin
        restart <= 1'b0;
      end
    end
  end

  // Input register
  logic        in_valid;
  logic        in_line_start;
  logic        in_frame_start;
  logic        in_chroma_valid;
  logic [9:0]  in_luma;
  logic [19:0] in_chroma;
  logic        frame_start_load;

  assign frame_start_load = step & dec_valid & dec_frame_start;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid        <= 1'b0;
      in_line_start   <= 1'b0;
      in_frame_start  <= 1'b0;
      in_chroma_valid <= 1'b0;
    end else begin
      in_valid        <= dec_valid;
      in_line_start   <= dec_valid & dec_line_start;
      in_frame_start  <= dec_valid & dec_frame_start;
      in_chroma_valid <= dec_valid & dec_chroma_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    in_luma   <= dec_luma;
    in_chroma <= {dec_cb, dec_cr};
  end

  // Timing
  logic        framing;
  logic        armed;
  logic [2:0]  phase6;
  logic [8:0]  word_count;
  logic [6:0]  line_words;
  logic [1:0]  last_slot;
  logic [8:0]  last_position;
  logic        v_begin;
  logic        v_active;
  logic        v_prime;
  logic        v_last;
  logic        v_odd;
  logic        v_near_wrap;
  logic        v_wrap;
  logic [9:0]  v_count;
  logic [9:0]  v_left;
  logic        h_active;
  logic [9:0]  h_count;

  lane_sequencer #(.CHROMA_TAPS(CHROMA_TAPS)) u_sequencer (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .restart          (restart),
    .slice_width      (slice_width),
    .pic_height       (pic_height),
    .frame_start_load (frame_start_load),
    .framing          (framing),
    .armed            (armed),
    .phase6           (phase6),
    .word_count       (word_count),
    .line_words       (line_words),
    .last_slot        (last_slot),
    .last_position    (last_position),
    .v_begin          (v_begin),
    .v_active         (v_active),
    .v_prime          (v_prime),
    .v_last           (v_last),
    .v_odd            (v_odd),
    .v_near_wrap      (v_near_wrap),
    .v_wrap           (v_wrap),
    .v_count          (v_count),
    .v_left           (v_left),
    .h_active         (h_active),
    .h_count          (h_count)
  );

  // Chroma line buffer
  logic        chroma_req;
  logic        chroma_write;
  logic [8:0]  chroma_addr;
  logic [63:0] chroma_wdata;
  logic [63:0] chroma_rdata;
  logic [59:0] tap_word [4];
  logic [19:0] seam_sample [4][SEAMS];
  logic [19:0] arrival [SEAMS];
  logic        arrival_match;

  lane_chroma_buffer_ctrl #(.CHROMA_TAPS(CHROMA_TAPS)) u_chroma_ctrl (
    .clk             (lane_clk),
    .core_clk        (clk),
    .rst_n           (rst_n),
    .test_scan_en    (test_scan_en),
    .step            (step),
    .last_step       (last_step),
    .restart         (restart),
    .chroma_format   (chroma_format),
    .pic_height      (pic_height),
    .line_words      (line_words),
    .last_slot       (last_slot),
    .last_position   (last_position),
    .v_begin         (v_begin),
    .v_active        (v_active),
    .v_prime         (v_prime),
    .v_last          (v_last),
    .v_wrap          (v_wrap),
    .v_count         (v_count),
    .v_left          (v_left),
    .in_chroma_valid (in_chroma_valid),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .in_chroma       (in_chroma),
    .mem_req         (chroma_req),
    .mem_write       (chroma_write),
    .mem_addr        (chroma_addr),
    .mem_wdata       (chroma_wdata),
    .mem_rdata       (chroma_rdata),
    .tap_word        (tap_word),
    .seam_sample     (seam_sample),
    .arrival         (arrival),
    .arrival_match   (arrival_match)
  );

  // Delay buffer
  logic        delay_req;
  logic        delay_write;
  logic [8:0]  delay_addr;
  logic [63:0] delay_wdata;
  logic [63:0] delay_rdata;
  logic [9:0]  out_luma;
  logic [1:0]  out_mark;
  logic        out_first;

  lane_delay_buffer_ctrl u_delay_ctrl (
    .clk            (lane_clk),
    .test_scan_en   (test_scan_en),
    .step           (step),
    .framing        (framing),
    .phase6         (phase6),
    .word_count     (word_count),
    .in_valid       (in_valid),
    .in_line_start  (in_line_start),
    .in_frame_start (in_frame_start),
    .in_luma        (in_luma),
    .mem_req        (delay_req),
    .mem_write      (delay_write),
    .mem_addr       (delay_addr),
    .mem_wdata      (delay_wdata),
    .mem_rdata      (delay_rdata),
    .out_luma       (out_luma),
    .out_mark       (out_mark),
    .out_first      (out_first)
  );

  // Filters and seams
  logic [19:0]        vertical;
  logic [19:0]        seam_left [SEAMS];
  logic [19:0]        head [AHEAD];
  logic [19:0]        right [AHEAD];
  logic [19:0]        horizontal;

  lane_vertical_filter #(.CHROMA_TAPS(CHROMA_TAPS)) u_vertical (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .test_scan_en  (test_scan_en),
    .chroma_format (chroma_format),
    .coef_v0       (coef_v0),
    .coef_v1       (coef_v1),
    .last_position (last_position),
    .v_active      (v_active),
    .v_prime       (v_prime),
    .v_last        (v_last),
    .v_near_wrap   (v_near_wrap),
    .v_odd         (v_odd),
    .v_count       (v_count),
    .tap_word      (tap_word),
    .seam_sample   (seam_sample),
    .arrival       (arrival),
    .arrival_match (arrival_match),
    .chroma        (vertical)
  );

  assign seam_to_left  = vertical;
  assign seam_to_right = vertical;

  lane_seam_exchange #(.CHROMA_TAPS(CHROMA_TAPS)) u_seams (
    .clk             (lane_clk),
    .test_scan_en    (test_scan_en),
    .v_active        (v_active),
    .v_prime         (v_prime),
    .v_count         (v_count),
    .chroma          (vertical),
    .seam_from_left  (seam_from_left),
    .seam_from_right (seam_from_right),
    .seam_left       (seam_left),
    .head            (head),
    .right           (right)
  );

  lane_horizontal_filter #(.CHROMA_TAPS(CHROMA_TAPS)) u_horizontal (
    .clk           (lane_clk),
    .test_scan_en  (test_scan_en),
    .is_left_edge  (is_left_edge),
    .is_right_edge (is_right_edge),
    .last_position (last_position),
    .coef_h0       (coef_h0),
    .coef_h1       (coef_h1),
    .h_active      (h_active),
    .h_count       (h_count),
    .chroma        (vertical),
    .seam_left     (seam_left),
    .head          (head),
    .right         (right),
    .filtered      (horizontal)
  );

  lane_output_regs u_output (
    .clk             (lane_clk),
    .core_clk        (clk),
    .rst_n           (rst_n),
    .step            (step),
    .armed           (armed),
    .last_position   (last_position),
    .out_luma        (out_luma),
    .out_mark        (out_mark),
    .out_first       (out_first),
    .chroma          (horizontal),
    .in_valid        (in_valid),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .empty           (empty)
  );

  // Memories and their BIST engines
  logic        chroma_bist_en;
  logic        chroma_bist_write;
  logic        chroma_bist_read;
  logic [8:0]  chroma_bist_addr;
  logic [63:0] chroma_bist_wdata;
  logic [63:0] chroma_bist_wmask;
  logic        chroma_bist_done;
  logic        delay_bist_en;
  logic        delay_bist_write;
  logic        delay_bist_read;
  logic [8:0]  delay_bist_addr;
  logic [63:0] delay_bist_wdata;
  logic [63:0] delay_bist_wmask;
  logic        delay_bist_done;

  napoli_sram_1p_512x64 u_chroma_buffer (
    .clk        (clk),
    .req        (chroma_req),
    .write      (chroma_write),
    .addr       (chroma_addr),
    .wdata      (chroma_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (chroma_rdata),
    .bist_en    (chroma_bist_en),
    .bist_req   (chroma_bist_write | chroma_bist_read),
    .bist_write (chroma_bist_write),
    .bist_addr  (chroma_bist_addr),
    .bist_wdata (chroma_bist_wdata),
    .bist_wmask (chroma_bist_wmask)
  );

  napoli_march_engine #(.WIDTH(64), .TWO_PORT(0)) u_chroma_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_scan_en   (test_scan_en),
    .start          (bist_start),
    .busy           (),
    .done           (chroma_bist_done),
    .fail           (bist_fail[0]),
    .bist_en        (chroma_bist_en),
    .bist_req_write (chroma_bist_write),
    .bist_req_read  (chroma_bist_read),
    .bist_addr      (chroma_bist_addr),
    .bist_wdata     (chroma_bist_wdata),
    .bist_wmask     (chroma_bist_wmask),
    .rdata          (chroma_rdata)
  );

  napoli_sram_1p_512x64 u_delay_buffer (
    .clk        (clk),
    .req        (delay_req),
    .write      (delay_write),
    .addr       (delay_addr),
    .wdata      (delay_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (delay_rdata),
    .bist_en    (delay_bist_en),
    .bist_req   (delay_bist_write | delay_bist_read),
    .bist_write (delay_bist_write),
    .bist_addr  (delay_bist_addr),
    .bist_wdata (delay_bist_wdata),
    .bist_wmask (delay_bist_wmask)
  );

  napoli_march_engine #(.WIDTH(64), .TWO_PORT(0)) u_delay_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_scan_en   (test_scan_en),
    .start          (bist_start),
    .busy           (),
    .done           (delay_bist_done),
    .fail           (bist_fail[1]),
    .bist_en        (delay_bist_en),
    .bist_req_write (delay_bist_write),
    .bist_req_read  (delay_bist_read),
    .bist_addr      (delay_bist_addr),
    .bist_wdata     (delay_bist_wdata),
    .bist_wmask     (delay_bist_wmask),
    .rdata          (delay_rdata)
  );

  assign bist_done = chroma_bist_done & delay_bist_done;

endmodule
