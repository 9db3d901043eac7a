// Loop stage 1: parse one group from the tops of the three substream funnels.
// The mode sits at a fixed place, so both possible starts of the luma unit
// are decoded from the funnel bits through one two-way select. Everything is
// registered for stage 2 and for the funnel shift in the next clock.

module slice_residual_decoder (
  input  logic        clk,
  input  logic        test_scan_en,
  input  logic        parse,
  input  logic [49:0] luma_top,
  input  logic [33:0] cb_top,
  input  logic [33:0] cr_top,
  input  logic [3:0]  luma_predicted,
  input  logic [3:0]  cb_predicted,
  input  logic [3:0]  cr_predicted,
  input  logic        chroma_line,
  input  logic        even_group,

  output logic        flat_group,
  output logic        block_group,
  output logic        history_group,
  output logic [2:0]  vector,
  output logic [32:0] luma_residuals,
  output logic [21:0] cb_residuals,
  output logic [21:0] cr_residuals,
  output logic [3:0]  luma_size,
  output logic [3:0]  cb_size,
  output logic [3:0]  cr_size,
  output logic [5:0]  luma_used,
  output logic [5:0]  cb_used,
  output logic [5:0]  cr_used,
  output logic [6:0]  group_bits,
  output logic        group_error
);

  localparam logic [1:0] MODE_BLOCK   = 2'b10;
  localparam logic [1:0] MODE_HISTORY = 2'b11;

  logic [1:0]  mode_bits;
  logic        history;
  logic        block;
  logic        chroma_units;
  logic [44:0] luma_unit;

  logic [3:0]  luma_size_next;
  logic [5:0]  luma_unit_bits;
  logic        luma_error;
  logic [32:0] luma_samples;
  logic [3:0]  cb_size_next;
  logic [5:0]  cb_unit_bits;
  logic        cb_error;
  logic [21:0] cb_samples;
  logic [3:0]  cr_size_next;
  logic [5:0]  cr_unit_bits;
  logic        cr_error;
  logic [21:0] cr_samples;

  logic        chroma_held;
  logic        even_held;
  logic [5:0]  luma_used_next;
  logic [5:0]  cb_used_next;
  logic [5:0]  cr_used_next;
  logic        parse_clk;

  // Line and group flags, copied a clock ahead
  // They stand still in the clock before a parse, since advances come at
  // least three clocks apart and a line opens at least two clocks before its
  // first advance. The copies keep the core's group position off the bit
  // count.
  always_ff @(posedge clk) begin
    chroma_held <= chroma_line;
    even_held   <= even_group;
  end

  assign mode_bits    = luma_top[49:48];
  assign history      = mode_bits == MODE_HISTORY;
  assign block        = mode_bits == MODE_BLOCK;
  assign chroma_units = chroma_held & ~history;
  assign luma_unit    = block ? luma_top[44:0] : luma_top[47:3];

  slice_unit_decoder #(.SAMPLES(3)) u_luma_unit (
    .unit_bits      (luma_unit),
    .predicted_size (luma_predicted),
    .two_samples    (1'b1),
    .size           (luma_size_next),
    .bit_count      (luma_unit_bits),
    .error          (luma_error),
    .samples        (luma_samples)
  );

  slice_unit_decoder #(.SAMPLES(2)) u_cb_unit (
    .unit_bits      (cb_top),
    .predicted_size (cb_predicted),
    .two_samples    (even_held),
    .size           (cb_size_next),
    .bit_count      (cb_unit_bits),
    .error          (cb_error),
    .samples        (cb_samples)
  );

  slice_unit_decoder #(.SAMPLES(2)) u_cr_unit (
    .unit_bits      (cr_top),
    .predicted_size (cr_predicted),
    .two_samples    (even_held),
    .size           (cr_size_next),
    .bit_count      (cr_unit_bits),
    .error          (cr_error),
    .samples        (cr_samples)
  );

  // Bits taken from each substream
  always_comb begin
    if (history) begin
      luma_used_next = 6'd17;
    end else if (block) begin
      luma_used_next = luma_unit_bits + 6'd5;
    end else begin
      luma_used_next = luma_unit_bits + 6'd2;
    end
  end

  assign cb_used_next = chroma_units ? cb_unit_bits : 6'd0;
  assign cr_used_next = chroma_units ? cr_unit_bits : 6'd0;

  napoli_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (parse),
    .test_enable (test_scan_en),
    .gated_clk   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    flat_group     <= mode_bits == 2'b01;
    block_group    <= block;
    history_group  <= history;
    vector         <= luma_top[47:45];
    luma_residuals <= luma_samples;
    cb_residuals   <= cb_samples;
    cr_residuals   <= cr_samples;
    luma_size      <= luma_size_next;
    cb_size        <= cb_size_next;
    cr_size        <= cr_size_next;
    luma_used      <= luma_used_next;
    cb_used        <= cb_used_next;
    cr_used        <= cr_used_next;
    group_bits     <= {1'b0, luma_used_next} + {1'b0, cb_used_next} + {1'b0, cr_used_next};
    group_error    <= ~history & (luma_error | (chroma_held & (cb_error | cr_error)));
  end

endmodule
