// Napoli-DSC top level: link FIFO, parser, dealer, scheduler, four slice
// decoders, four upsampler lanes, BIST control and the TAP.

module napoli_dsc #(
  parameter int CHROMA_TAPS = 2
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         core_rst_n,
  input  logic         link_rst_n,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [63:0]  link_data,
  input  logic         link_last,

  output logic [3:0]   pix_valid,
  output logic [119:0] pix_data,
  output logic [3:0]   pix_line_start,
  output logic [3:0]   pix_frame_start,

  output logic         irq_stream_error,

  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // Frame settings: slice_width [9:0], pic_height [20:10], chroma_format [21],
  // coefficients V0 [53:22], V1 [85:54], H0 [133:86] and H1 [181:134]
  localparam int SETTINGS = 182;

  // Seam width fixed by upsampler_lane
  localparam int SEAM     = 20;

  // Resets
  logic core_rst_sync_n;
  logic link_rst_sync_n;
  logic fifo_rst_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;

  napoli_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // Core reset stages
  // Each partition's rst_n pin and each lane get a copy of the core reset
  // from a register placed beside them, so the recovery paths stay local
  // across the 4 mm block. All copies release one clock after the
  // synchronizer, in the same clock.
  logic [3:0] slice_rst_n;
  logic [3:0] lane_rst_n;

  for (genvar i = 0; i < 4; i++) begin : g_reset_stage
    napoli_reset_stage u_slice_stage (
      .clk       (clk_core),
      .rst_in_n  (core_rst_sync_n),
      .test_mode (test_mode),
      .rst_out_n (slice_rst_n[i])
    );

    napoli_reset_stage u_lane_stage (
      .clk       (clk_core),
      .rst_in_n  (core_rst_sync_n),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n[i])
    );
  end

  napoli_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_sync_n)
  );

  // Either reset clears both sides of the link FIFO
  assign fifo_rst_n = core_rst_n & link_rst_n;

  napoli_reset_sync u_fifo_write_reset (
    .clk       (clk_link),
    .rst_in_n  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_write_rst_n)
  );

  napoli_reset_sync u_fifo_read_reset (
    .clk       (clk_core),
    .rst_in_n  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_read_rst_n)
  );

  // Link FIFO
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_last;
  logic        link_abort;
  logic        traffic_stop;

  link_fifo u_link_fifo (
    .clk_link     (clk_link),
    .write_rst_n  (fifo_write_rst_n),
    .packet_rst_n (link_rst_sync_n),
    .clk_core     (clk_core),
    .read_rst_n   (fifo_read_rst_n),
    .core_rst_n   (core_rst_sync_n),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_last    (link_last),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_last    (word_last),
    .traffic_stop (traffic_stop),
    .link_abort   (link_abort)
  );

  // Parser and frame queue
  logic                deal_valid;
  logic                deal_ready;
  logic [31:0]         deal_data;
  logic [1:0]          deal_kind;
  logic [1:0]          deal_slice;
  logic                deal_last;
  logic                frame_push;
  logic                frame_full;
  logic                frame_wait;
  logic [SETTINGS-1:0] push_settings;
  logic                frame_pop;
  logic                frame_valid;
  logic [SETTINGS-1:0] head_settings;
  logic                timeout;
  logic                stream_abort;
  logic                malformed;

  assign stream_abort = timeout | link_abort;

  stream_parser #(.CHROMA_TAPS(CHROMA_TAPS)) u_parser (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last),
    .deal_valid     (deal_valid),
    .deal_ready     (deal_ready),
    .deal_data      (deal_data),
    .deal_kind      (deal_kind),
    .deal_slice     (deal_slice),
    .deal_last      (deal_last),
    .frame_push     (frame_push),
    .frame_full     (frame_full),
    .frame_wait     (frame_wait),
    .frame_settings (push_settings),
    .abort_timeout  (timeout),
    .abort_link     (link_abort),
    .malformed      (malformed)
  );

  frame_queue #(.WIDTH(SETTINGS)) u_frame_queue (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .push          (frame_push),
    .push_settings (push_settings),
    .full          (frame_full),
    .pop           (frame_pop),
    .valid         (frame_valid),
    .head_settings (head_settings),
    .clear         (stream_abort)
  );

  // Dealer
  logic [3:0]   chunk_valid;
  logic [3:0]   chunk_ready;
  logic [127:0] chunk_data;
  logic [7:0]   chunk_kind;
  logic [3:0]   chunk_last;
  logic [3:0]   flush_taken;
  logic         chunk_transfer;
  logic         sched_advance;
  logic         sched_resync;

  chunk_dealer u_dealer (
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .deal_valid  (deal_valid),
    .deal_ready  (deal_ready),
    .deal_data   (deal_data),
    .deal_kind   (deal_kind),
    .deal_slice  (deal_slice),
    .deal_last   (deal_last),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_data  (chunk_data),
    .chunk_kind  (chunk_kind),
    .chunk_last  (chunk_last),
    .frame_wait  (frame_wait),
    .resync      (sched_resync),
    .advance     (sched_advance),
    .hold        (traffic_stop),
    .link_abort  (link_abort),
    .timeout     (timeout),
    .flush_taken (flush_taken),
    .transfer    (chunk_transfer)
  );

  // Scheduler
  logic [3:0]          sched_ready;
  logic [3:0]          sched_first;
  logic                lane_step;
  logic                lane_frame_begin;
  logic                settings_valid;
  logic [15:0]         settings_data;
  logic [3:0]          west_empty;
  logic                sched_active;

  decode_scheduler #(.WIDTH(SETTINGS)) u_scheduler (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .sched_ready      (sched_ready),
    .sched_first      (sched_first),
    .sched_advance    (sched_advance),
    .lane_step        (lane_step),
    .lane_frame_begin (lane_frame_begin),
    .settings_valid   (settings_valid),
    .settings_data    (settings_data),
    .lane_empty       (west_empty),
    .frame_valid      (frame_valid),
    .frame_settings   (head_settings),
    .frame_pop        (frame_pop),
    .stream_abort     (stream_abort),
    .flush_taken      (flush_taken),
    .hold             (traffic_stop),
    .resync           (sched_resync),
    .active           (sched_active)
  );

  // Slices and lanes
  // The pixel ports come straight from each lane's output registers. A stage
  // here would put the pins a clock behind the lane's step count.
  logic [3:0]  dec_valid;
  logic [39:0] dec_luma;
  logic [39:0] dec_cb;
  logic [39:0] dec_cr;
  logic [3:0]  dec_chroma_valid;
  logic [3:0]  dec_line_start;
  logic [3:0]  dec_frame_start;
  logic [3:0]  slice_error;
  logic        bist_start;
  logic [3:0]  slice_bist_done;
  logic [7:0]  slice_bist_fail;

  logic [SEAM-1:0] seam_to_left  [4];
  logic [SEAM-1:0] seam_to_right [4];

  dsc_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[0]),
    .chunk_valid      (chunk_valid[0]),
    .chunk_ready      (chunk_ready[0]),
    .chunk_data       (chunk_data[31:0]),
    .chunk_kind       (chunk_kind[1:0]),
    .chunk_last       (chunk_last[0]),
    .sched_ready      (sched_ready[0]),
    .sched_first      (sched_first[0]),
    .sched_advance    (sched_advance),
    .dec_valid        (dec_valid[0]),
    .dec_luma         (dec_luma[9:0]),
    .dec_cb           (dec_cb[9:0]),
    .dec_cr           (dec_cr[9:0]),
    .dec_chroma_valid (dec_chroma_valid[0]),
    .dec_line_start   (dec_line_start[0]),
    .dec_frame_start  (dec_frame_start[0]),
    .slice_error      (slice_error[0]),
    .bist_start       (bist_start),
    .bist_done        (slice_bist_done[0]),
    .bist_fail        (slice_bist_fail[1:0]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  dsc_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[1]),
    .chunk_valid      (chunk_valid[1]),
    .chunk_ready      (chunk_ready[1]),
    .chunk_data       (chunk_data[63:32]),
    .chunk_kind       (chunk_kind[3:2]),
    .chunk_last       (chunk_last[1]),
    .sched_ready      (sched_ready[1]),
    .sched_first      (sched_first[1]),
    .sched_advance    (sched_advance),
    .dec_valid        (dec_valid[1]),
    .dec_luma         (dec_luma[19:10]),
    .dec_cb           (dec_cb[19:10]),
    .dec_cr           (dec_cr[19:10]),
    .dec_chroma_valid (dec_chroma_valid[1]),
    .dec_line_start   (dec_line_start[1]),
    .dec_frame_start  (dec_frame_start[1]),
    .slice_error      (slice_error[1]),
    .bist_start       (bist_start),
    .bist_done        (slice_bist_done[1]),
    .bist_fail        (slice_bist_fail[3:2]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  dsc_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[2]),
    .chunk_valid      (chunk_valid[2]),
    .chunk_ready      (chunk_ready[2]),
    .chunk_data       (chunk_data[95:64]),
    .chunk_kind       (chunk_kind[5:4]),
    .chunk_last       (chunk_last[2]),
    .sched_ready      (sched_ready[2]),
    .sched_first      (sched_first[2]),
    .sched_advance    (sched_advance),
    .dec_valid        (dec_valid[2]),
    .dec_luma         (dec_luma[29:20]),
    .dec_cb           (dec_cb[29:20]),
    .dec_cr           (dec_cr[29:20]),
    .dec_chroma_valid (dec_chroma_valid[2]),
    .dec_line_start   (dec_line_start[2]),
    .dec_frame_start  (dec_frame_start[2]),
    .slice_error      (slice_error[2]),
    .bist_start       (bist_start),
    .bist_done        (slice_bist_done[2]),
    .bist_fail        (slice_bist_fail[5:4]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  dsc_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[3]),
    .chunk_valid      (chunk_valid[3]),
    .chunk_ready      (chunk_ready[3]),
    .chunk_data       (chunk_data[127:96]),
    .chunk_kind       (chunk_kind[7:6]),
    .chunk_last       (chunk_last[3]),
    .sched_ready      (sched_ready[3]),
    .sched_first      (sched_first[3]),
    .sched_advance    (sched_advance),
    .dec_valid        (dec_valid[3]),
    .dec_luma         (dec_luma[39:30]),
    .dec_cb           (dec_cb[39:30]),
    .dec_cr           (dec_cr[39:30]),
    .dec_chroma_valid (dec_chroma_valid[3]),
    .dec_line_start   (dec_line_start[3]),
    .dec_frame_start  (dec_frame_start[3]),
    .slice_error      (slice_error[3]),
    .bist_start       (bist_start),
    .bist_done        (slice_bist_done[3]),
    .bist_fail        (slice_bist_fail[7:6]),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Lane control links
  // Every control between the west strip and the lanes passes two register
  // stages each way with no logic between them: the middle stages below,
  // which the placer is free to put near the memory column, and each lane's
  // own stage in u_lane<i>_link. The scheduler sends the step two clocks
  // early to make up for them.
  logic        east_step;
  logic        east_frame_begin;
  logic        east_settings_valid;
  logic [15:0] east_settings_data;
  logic        east_bist_start;
  logic [3:0]  west_bist_done;
  logic [7:0]  west_bist_fail;

  logic [3:0]  link_step;
  logic [3:0]  link_frame_begin;
  logic [3:0]  link_bist_start;
  logic [3:0]  link_chroma_format;
  logic [9:0]  link_slice_width [4];
  logic [10:0] link_pic_height [4];
  logic [31:0] link_coef_v0 [4];
  logic [31:0] link_coef_v1 [4];
  logic [47:0] link_coef_h0 [4];
  logic [47:0] link_coef_h1 [4];
  logic [3:0]  link_empty;
  logic [3:0]  link_bist_done;
  logic [7:0]  link_bist_fail;

  logic [3:0]  lane_empty;
  logic [3:0]  lane_bist_done;
  logic [7:0]  lane_bist_fail;

  control_stage #(.WIDTH(20)) u_east_stage (
    .clk   (clk_core),
    .rst_n (core_rst_sync_n),
    .d     ({bist_start, settings_data, settings_valid, lane_frame_begin, lane_step}),
    .q     ({east_bist_start, east_settings_data, east_settings_valid, east_frame_begin, east_step})
  );

  control_stage #(.WIDTH(16)) u_west_stage (
    .clk   (clk_core),
    .rst_n (core_rst_sync_n),
    .d     ({link_bist_fail, link_bist_done, link_empty}),
    .q     ({west_bist_fail, west_bist_done, west_empty})
  );

  lane_link u_lane0_link (
    .clk                 (clk_core),
    .rst_n               (lane_rst_n[0]),
    .test_scan_en        (test_scan_en),
    .west_step           (east_step),
    .west_frame_begin    (east_frame_begin),
    .west_settings_valid (east_settings_valid),
    .west_settings_data  (east_settings_data),
    .west_bist_start     (east_bist_start),
    .step                (link_step[0]),
    .frame_begin         (link_frame_begin[0]),
    .bist_start          (link_bist_start[0]),
    .chroma_format       (link_chroma_format[0]),
    .slice_width         (link_slice_width[0]),
    .pic_height          (link_pic_height[0]),
    .coef_v0             (link_coef_v0[0]),
    .coef_v1             (link_coef_v1[0]),
    .coef_h0             (link_coef_h0[0]),
    .coef_h1             (link_coef_h1[0]),
    .lane_empty          (lane_empty[0]),
    .lane_bist_done      (lane_bist_done[0]),
    .lane_bist_fail      (lane_bist_fail[1:0]),
    .empty               (link_empty[0]),
    .bist_done           (link_bist_done[0]),
    .bist_fail           (link_bist_fail[1:0])
  );

  lane_link u_lane1_link (
    .clk                 (clk_core),
    .rst_n               (lane_rst_n[1]),
    .test_scan_en        (test_scan_en),
    .west_step           (east_step),
    .west_frame_begin    (east_frame_begin),
    .west_settings_valid (east_settings_valid),
    .west_settings_data  (east_settings_data),
    .west_bist_start     (east_bist_start),
    .step                (link_step[1]),
    .frame_begin         (link_frame_begin[1]),
    .bist_start          (link_bist_start[1]),
    .chroma_format       (link_chroma_format[1]),
    .slice_width         (link_slice_width[1]),
    .pic_height          (link_pic_height[1]),
    .coef_v0             (link_coef_v0[1]),
    .coef_v1             (link_coef_v1[1]),
    .coef_h0             (link_coef_h0[1]),
    .coef_h1             (link_coef_h1[1]),
    .lane_empty          (lane_empty[1]),
    .lane_bist_done      (lane_bist_done[1]),
    .lane_bist_fail      (lane_bist_fail[3:2]),
    .empty               (link_empty[1]),
    .bist_done           (link_bist_done[1]),
    .bist_fail           (link_bist_fail[3:2])
  );

  lane_link u_lane2_link (
    .clk                 (clk_core),
    .rst_n               (lane_rst_n[2]),
    .test_scan_en        (test_scan_en),
    .west_step           (east_step),
    .west_frame_begin    (east_frame_begin),
    .west_settings_valid (east_settings_valid),
    .west_settings_data  (east_settings_data),
    .west_bist_start     (east_bist_start),
    .step                (link_step[2]),
    .frame_begin         (link_frame_begin[2]),
    .bist_start          (link_bist_start[2]),
    .chroma_format       (link_chroma_format[2]),
    .slice_width         (link_slice_width[2]),
    .pic_height          (link_pic_height[2]),
    .coef_v0             (link_coef_v0[2]),
    .coef_v1             (link_coef_v1[2]),
    .coef_h0             (link_coef_h0[2]),
    .coef_h1             (link_coef_h1[2]),
    .lane_empty          (lane_empty[2]),
    .lane_bist_done      (lane_bist_done[2]),
    .lane_bist_fail      (lane_bist_fail[5:4]),
    .empty               (link_empty[2]),
    .bist_done           (link_bist_done[2]),
    .bist_fail           (link_bist_fail[5:4])
  );

  lane_link u_lane3_link (
    .clk                 (clk_core),
    .rst_n               (lane_rst_n[3]),
    .test_scan_en        (test_scan_en),
    .west_step           (east_step),
    .west_frame_begin    (east_frame_begin),
    .west_settings_valid (east_settings_valid),
    .west_settings_data  (east_settings_data),
    .west_bist_start     (east_bist_start),
    .step                (link_step[3]),
    .frame_begin         (link_frame_begin[3]),
    .bist_start          (link_bist_start[3]),
    .chroma_format       (link_chroma_format[3]),
    .slice_width         (link_slice_width[3]),
    .pic_height          (link_pic_height[3]),
    .coef_v0             (link_coef_v0[3]),
    .coef_v1             (link_coef_v1[3]),
    .coef_h0             (link_coef_h0[3]),
    .coef_h1             (link_coef_h1[3]),
    .lane_empty          (lane_empty[3]),
    .lane_bist_done      (lane_bist_done[3]),
    .lane_bist_fail      (lane_bist_fail[7:6]),
    .empty               (link_empty[3]),
    .bist_done           (link_bist_done[3]),
    .bist_fail           (link_bist_fail[7:6])
  );

  upsampler_lane #(.CHROMA_TAPS(CHROMA_TAPS)) u_lane0 (
    .clk              (clk_core),
    .rst_n            (lane_rst_n[0]),
    .test_scan_en     (test_scan_en),
    .step             (link_step[0]),
    .frame_begin      (link_frame_begin[0]),
    .chroma_format    (link_chroma_format[0]),
    .slice_width      (link_slice_width[0]),
    .pic_height       (link_pic_height[0]),
    .coef_v0          (link_coef_v0[0]),
    .coef_v1          (link_coef_v1[0]),
    .coef_h0          (link_coef_h0[0]),
    .coef_h1          (link_coef_h1[0]),
    .dec_valid        (dec_valid[0]),
    .dec_luma         (dec_luma[9:0]),
    .dec_cb           (dec_cb[9:0]),
    .dec_cr           (dec_cr[9:0]),
    .dec_chroma_valid (dec_chroma_valid[0]),
    .dec_line_start   (dec_line_start[0]),
    .dec_frame_start  (dec_frame_start[0]),
    .seam_from_left   ('0),
    .seam_from_right  (seam_to_left[1]),
    .seam_to_left     (seam_to_left[0]),
    .seam_to_right    (seam_to_right[0]),
    .is_left_edge     (1'b1),
    .is_right_edge    (1'b0),
    .pix_valid        (pix_valid[0]),
    .pix_data         (pix_data[29:0]),
    .pix_line_start   (pix_line_start[0]),
    .pix_frame_start  (pix_frame_start[0]),
    .empty            (lane_empty[0]),
    .bist_start       (link_bist_start[0]),
    .bist_done        (lane_bist_done[0]),
    .bist_fail        (lane_bist_fail[1:0])
  );

  upsampler_lane #(.CHROMA_TAPS(CHROMA_TAPS)) u_lane1 (
    .clk              (clk_core),
    .rst_n            (lane_rst_n[1]),
    .test_scan_en     (test_scan_en),
    .step             (link_step[1]),
    .frame_begin      (link_frame_begin[1]),
    .chroma_format    (link_chroma_format[1]),
    .slice_width      (link_slice_width[1]),
    .pic_height       (link_pic_height[1]),
    .coef_v0          (link_coef_v0[1]),
    .coef_v1          (link_coef_v1[1]),
    .coef_h0          (link_coef_h0[1]),
    .coef_h1          (link_coef_h1[1]),
    .dec_valid        (dec_valid[1]),
    .dec_luma         (dec_luma[19:10]),
    .dec_cb           (dec_cb[19:10]),
    .dec_cr           (dec_cr[19:10]),
    .dec_chroma_valid (dec_chroma_valid[1]),
    .dec_line_start   (dec_line_start[1]),
    .dec_frame_start  (dec_frame_start[1]),
    .seam_from_left   (seam_to_right[0]),
    .seam_from_right  (seam_to_left[2]),
    .seam_to_left     (seam_to_left[1]),
    .seam_to_right    (seam_to_right[1]),
    .is_left_edge     (1'b0),
    .is_right_edge    (1'b0),
    .pix_valid        (pix_valid[1]),
    .pix_data         (pix_data[59:30]),
    .pix_line_start   (pix_line_start[1]),
    .pix_frame_start  (pix_frame_start[1]),
    .empty            (lane_empty[1]),
    .bist_start       (link_bist_start[1]),
    .bist_done        (lane_bist_done[1]),
    .bist_fail        (lane_bist_fail[3:2])
  );

  upsampler_lane #(.CHROMA_TAPS(CHROMA_TAPS)) u_lane2 (
    .clk              (clk_core),
    .rst_n            (lane_rst_n[2]),
    .test_scan_en     (test_scan_en),
    .step             (link_step[2]),
    .frame_begin      (link_frame_begin[2]),
    .chroma_format    (link_chroma_format[2]),
    .slice_width      (link_slice_width[2]),
    .pic_height       (link_pic_height[2]),
    .coef_v0          (link_coef_v0[2]),
    .coef_v1          (link_coef_v1[2]),
    .coef_h0          (link_coef_h0[2]),
    .coef_h1          (link_coef_h1[2]),
    .dec_valid        (dec_valid[2]),
    .dec_luma         (dec_luma[29:20]),
    .dec_cb           (dec_cb[29:20]),
    .dec_cr           (dec_cr[29:20]),
    .dec_chroma_valid (dec_chroma_valid[2]),
    .dec_line_start   (dec_line_start[2]),
    .dec_frame_start  (dec_frame_start[2]),
    .seam_from_left   (seam_to_right[1]),
    .seam_from_right  (seam_to_left[3]),
    .seam_to_left     (seam_to_left[2]),
    .seam_to_right    (seam_to_right[2]),
    .is_left_edge     (1'b0),
    .is_right_edge    (1'b0),
    .pix_valid        (pix_valid[2]),
    .pix_data         (pix_data[89:60]),
    .pix_line_start   (pix_line_start[2]),
    .pix_frame_start  (pix_frame_start[2]),
    .empty            (lane_empty[2]),
    .bist_start       (link_bist_start[2]),
    .bist_done        (lane_bist_done[2]),
    .bist_fail        (lane_bist_fail[5:4])
  );

  upsampler_lane #(.CHROMA_TAPS(CHROMA_TAPS)) u_lane3 (
    .clk              (clk_core),
    .rst_n            (lane_rst_n[3]),
    .test_scan_en     (test_scan_en),
    .step             (link_step[3]),
    .frame_begin      (link_frame_begin[3]),
    .chroma_format    (link_chroma_format[3]),
    .slice_width      (link_slice_width[3]),
    .pic_height       (link_pic_height[3]),
    .coef_v0          (link_coef_v0[3]),
    .coef_v1          (link_coef_v1[3]),
    .coef_h0          (link_coef_h0[3]),
    .coef_h1          (link_coef_h1[3]),
    .dec_valid        (dec_valid[3]),
    .dec_luma         (dec_luma[39:30]),
    .dec_cb           (dec_cb[39:30]),
    .dec_cr           (dec_cr[39:30]),
    .dec_chroma_valid (dec_chroma_valid[3]),
    .dec_line_start   (dec_line_start[3]),
    .dec_frame_start  (dec_frame_start[3]),
    .seam_from_left   (seam_to_right[2]),
    .seam_from_right  ('0),
    .seam_to_left     (seam_to_left[3]),
    .seam_to_right    (seam_to_right[3]),
    .is_left_edge     (1'b0),
    .is_right_edge    (1'b1),
    .pix_valid        (pix_valid[3]),
    .pix_data         (pix_data[119:90]),
    .pix_line_start   (pix_line_start[3]),
    .pix_frame_start  (pix_frame_start[3]),
    .empty            (lane_empty[3]),
    .bist_start       (link_bist_start[3]),
    .bist_done        (lane_bist_done[3]),
    .bist_fail        (lane_bist_fail[7:6])
  );

  // BIST
  logic        bist_request;
  logic        bist_ack;
  logic        bist_done;
  logic [15:0] bist_fail;

  bist_controller u_bist (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .start_request (bist_request),
    .start_ack     (bist_ack),
    .activity      (chunk_transfer | sched_active),
    .traffic_stop  (traffic_stop),
    .bist_start    (bist_start),
    .slice_done    (slice_bist_done),
    .slice_fail    (slice_bist_fail),
    .lane_done     (west_bist_done),
    .lane_fail     (west_bist_fail),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // Status and interrupt
  logic [7:0] malformed_gray;
  logic [7:0] slice_error_gray;

  status_registers u_status (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .malformed        (malformed),
    .timeout          (timeout),
    .slice_error      (slice_error),
    .irq_stream_error (irq_stream_error),
    .malformed_gray   (malformed_gray),
    .slice_error_gray (slice_error_gray)
  );

  // Test access port
  jtag_tap u_tap (
    .clk              (jtag_tck),
    .rst_n            (jtag_trst_n),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .bist_request     (bist_request),
    .bist_ack         (bist_ack),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .malformed_gray   (malformed_gray),
    .slice_error_gray (slice_error_gray),
    .traffic_stopped  (traffic_stop),
    .link_ready       (link_ready)
  );

  // Top chains are stitched by the flow
  assign scan_out[21:16] = '0;

endmodule
