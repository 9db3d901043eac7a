// East end of one lane's control link. The scheduler's step, frame_begin and
// settings beats and the BIST start pass this module's register stage on
// their way to the lane, and the beats are collected into the lane's own
// copy of the frame settings. The lane's empty and BIST flags leave through
// a register on their way back west.

module lane_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        west_step,
  input  logic        west_frame_begin,
  input  logic        west_settings_valid,
  input  logic [15:0] west_settings_data,
  input  logic        west_bist_start,

  output logic        step,
  output logic        frame_begin,
  output logic        bist_start,
  output logic        chroma_format,
  output logic [9:0]  slice_width,
  output logic [10:0] pic_height,
  output logic [31:0] coef_v0,
  output logic [31:0] coef_v1,
  output logic [47:0] coef_h0,
  output logic [47:0] coef_h1,

  input  logic        lane_empty,
  input  logic        lane_bist_done,
  input  logic [1:0]  lane_bist_fail,
  output logic        empty,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  // Frame settings: slice_width [9:0], pic_height [20:10], chroma_format [21],
  // coefficients V0 [53:22], V1 [85:54], H0 [133:86] and H1 [181:134]
  localparam int SETTINGS = 182;
  localparam int BEATS    = (SETTINGS + 15) / 16;

  logic                beat_valid;
  logic [15:0]         beat_data;
  logic [3:0]          beat_count;
  logic [15:0]         beat_word [BEATS];
  logic [16*BEATS-1:0] settings;

  // Stage towards the lane
  // The four lanes' stages see the same inputs, and synthesis would merge
  // them into one register that is far from three of the lanes, so they
  // are kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 1'b0;
      frame_begin <= 1'b0;
      bist_start  <= 1'b0;
      beat_valid  <= 1'b0;
      beat_data   <= '0;
    end else begin
      step        <= west_step;
      frame_begin <= west_frame_begin;
      bist_start  <= west_bist_start;
      beat_valid  <= west_settings_valid;
      beat_data   <= west_settings_data;
    end
  end

  // Settings of the next frame
  // Every load is whole, so the count wraps after the last beat and is at
  // beat 0 again for the next load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= (beat_count == 4'(BEATS - 1)) ? 4'd0 : beat_count + 4'd1;
    end
  end

  // Each beat's 16 bits load once a frame, so they have a clock gate of
  // their own instead of a hold multiplexer on every bit.
  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic        beat_clk;
    logic [15:0] word;

    napoli_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_valid & (beat_count == 4'(k))),
      .test_enable (test_scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word <= beat_data;
    end

    assign beat_word[k] = word;
  end

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      settings[16 * k +: 16] = beat_word[k];
    end
  end

  assign slice_width   = settings[9:0];
  assign pic_height    = settings[20:10];
  assign chroma_format = settings[21];
  assign coef_v0       = settings[53:22];
  assign coef_v1       = settings[85:54];
  assign coef_h0       = settings[133:86];
  assign coef_h1       = settings[181:134];

  // Stage towards the scheduler and the BIST controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty     <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      empty     <= lane_empty;
      bist_done <= lane_bist_done;
      bist_fail <= lane_bist_fail;
    end
  end

endmodule
