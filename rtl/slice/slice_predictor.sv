// Loop stage 2: prediction and dequantization of one group. Modified median,
// block and color-history predictions are all formed and the mode picks one.
// Stage 3 gets a prediction and a residual for each of the three luma samples
// and the one or two chroma positions. A history group takes its samples from
// the entries that were read in stage 1, chroma position k from the entry of
// pixel 2k, with zero residuals. Residuals are saturated to 11 bits, which is
// exact because the prediction lies in 0..1023.
//
// The neighbour setup and the stage 1 neighbour terms are instances here, so
// that placement keeps them in the loop's region, beside the recent pixels
// that give the left neighbour and the clamps that use the terms.

module slice_predictor (
  input  logic         clk,
  input  logic         test_scan_en,
  input  logic         parse,
  input  logic         capture,

  input  logic         block_group,
  input  logic         history_group,
  input  logic [2:0]   vector,
  input  logic [32:0]  luma_residuals,
  input  logic [21:0]  cb_residuals,
  input  logic [21:0]  cr_residuals,
  input  logic [3:0]   luma_level,
  input  logic [3:0]   chroma_level,
  input  logic         first_group,
  input  logic         odd_group,

  input  logic [119:0] window,
  input  logic         first_line,
  input  logic         next_first,
  input  logic         next_odd,
  input  logic         clamp_e,
  input  logic         clamp_de,

  input  logic [99:0]  luma_recent,
  input  logic [49:0]  cb_recent,
  input  logic [49:0]  cr_recent,
  input  logic [89:0]  history_entries,

  output logic [29:0]  luma_predicted,
  output logic [19:0]  cb_predicted,
  output logic [19:0]  cr_predicted,
  output logic [32:0]  luma_dequantized,
  output logic [21:0]  cb_dequantized,
  output logic [21:0]  cr_dequantized
);

  localparam logic [9:0] MID = 10'd512;

  logic               setup_first_line;
  logic               setup_first_group;
  logic [29:0]        line_start_left;
  logic [31:0]        luma_first_setup;
  logic [56:0]        luma_second_setup;
  logic [56:0]        luma_third_setup;
  logic [31:0]        cb_first_setup;
  logic [56:0]        cb_second_setup;
  logic [31:0]        cr_first_setup;
  logic [56:0]        cr_second_setup;
  logic [9:0]         luma_first;
  logic [66:0]        luma_second;
  logic [66:0]        luma_third;
  logic [9:0]         cb_first;
  logic [66:0]        cb_second;
  logic [9:0]         cr_first;
  logic [66:0]        cr_second;
  logic signed [10:0] luma_residual [3];
  logic signed [10:0] cb_residual [2];
  logic signed [10:0] cr_residual [2];
  logic [10:0]        luma_saturated [3];
  logic [10:0]        cb_saturated [2];
  logic [10:0]        cr_saturated [2];
  logic [9:0]         luma_median [3];
  logic [9:0]         cb_median [2];
  logic [9:0]         cr_median [2];
  logic [9:0]         luma_block [3];
  logic [9:0]         cb_block [2];
  logic [9:0]         cr_block [2];
  logic [9:0]         luma_prediction [3];
  logic [9:0]         cb_prediction [2];
  logic [9:0]         cr_prediction [2];
  logic [2:0]         chroma_block_first;
  logic [1:0]         chroma_block_second;
  logic               slot_clk;

  // Dequantized residual limited to 11 bits
  function automatic logic [10:0] saturate(input logic signed [10:0] residual, input logic [3:0] level);
    logic signed [21:0] value;
    value = 22'(residual) <<< level;
    if (value > 22'sd1023) begin
      return 11'h3ff;
    end
    if (value < -22'sd1024) begin
      return 11'h400;
    end
    return value[10:0];
  endfunction

  for (genvar j = 0; j < 3; j++) begin : g_luma_residual
    assign luma_residual[j]  = luma_residuals[11*j +: 11];
    assign luma_saturated[j] = saturate(luma_residual[j], luma_level);
  end

  for (genvar k = 0; k < 2; k++) begin : g_chroma_residual
    assign cb_residual[k]  = cb_residuals[11*k +: 11];
    assign cr_residual[k]  = cr_residuals[11*k +: 11];
    assign cb_saturated[k] = saturate(cb_residual[k], chroma_level);
    assign cr_saturated[k] = saturate(cr_residual[k], chroma_level);
  end

  // Neighbour setup, a clock ahead of the parse
  slice_neighbours u_neighbours (
    .clk               (clk),
    .window            (window),
    .first_line        (first_line),
    .first_group       (next_first),
    .odd_group         (next_odd),
    .clamp_e           (clamp_e),
    .clamp_de          (clamp_de),
    .setup_first_line  (setup_first_line),
    .setup_first_group (setup_first_group),
    .line_start_left   (line_start_left),
    .luma_first_setup  (luma_first_setup),
    .luma_second_setup (luma_second_setup),
    .luma_third_setup  (luma_third_setup),
    .cb_first_setup    (cb_first_setup),
    .cb_second_setup   (cb_second_setup),
    .cr_first_setup    (cr_first_setup),
    .cr_second_setup   (cr_second_setup)
  );

  // Stage 1 neighbour terms
  slice_neighbour_terms u_terms (
    .clk               (clk),
    .test_scan_en      (test_scan_en),
    .capture           (parse),
    .luma_recent       (luma_recent[9:0]),
    .cb_recent         (cb_recent[9:0]),
    .cr_recent         (cr_recent[9:0]),
    .first_line        (setup_first_line),
    .first_group       (setup_first_group),
    .line_start_left   (line_start_left),
    .luma_first_setup  (luma_first_setup),
    .luma_second_setup (luma_second_setup),
    .luma_third_setup  (luma_third_setup),
    .cb_first_setup    (cb_first_setup),
    .cb_second_setup   (cb_second_setup),
    .cr_first_setup    (cr_first_setup),
    .cr_second_setup   (cr_second_setup),
    .luma_first        (luma_first),
    .luma_second       (luma_second),
    .luma_third        (luma_third),
    .cb_first          (cb_first),
    .cb_second         (cb_second),
    .cr_first          (cr_first),
    .cr_second         (cr_second)
  );

  // Modified median
  assign luma_median[0] = luma_first;
  assign cb_median[0]   = cb_first;
  assign cr_median[0]   = cr_first;

  slice_median_predict #(.SECOND(0)) u_luma_second (
    .terms (luma_second), .residual_first (luma_residual[0]), .residual_second (11'sd0),
    .level (luma_level), .prediction (luma_median[1])
  );

  slice_median_predict #(.SECOND(1)) u_luma_third (
    .terms (luma_third), .residual_first (luma_residual[0]), .residual_second (luma_residual[1]),
    .level (luma_level), .prediction (luma_median[2])
  );

  slice_median_predict #(.SECOND(0)) u_cb_second (
    .terms (cb_second), .residual_first (cb_residual[0]), .residual_second (11'sd0),
    .level (chroma_level), .prediction (cb_median[1])
  );

  slice_median_predict #(.SECOND(0)) u_cr_second (
    .terms (cr_second), .residual_first (cr_residual[0]), .residual_second (11'sd0),
    .level (chroma_level), .prediction (cr_median[1])
  );

  // Block prediction
  // Recent entry n is the luma n+1 pixels left of x0, or the chroma n+1
  // positions left of k0. Group 0 reaches left of the slice only, which is 512.
  assign chroma_block_first  = {1'b0, vector[2:1]} + 3'd1;
  assign chroma_block_second = vector[2:1];

  for (genvar j = 0; j < 3; j++) begin : g_luma_block
    logic [3:0] source;

    assign source        = {1'b0, vector} + 4'(2 - j);
    assign luma_block[j] = first_group ? MID : luma_recent[10*source +: 10];
  end

  assign cb_block[0] = first_group ? MID : cb_recent[10*chroma_block_first +: 10];
  assign cb_block[1] = first_group ? MID : cb_recent[10*chroma_block_second +: 10];
  assign cr_block[0] = first_group ? MID : cr_recent[10*chroma_block_first +: 10];
  assign cr_block[1] = first_group ? MID : cr_recent[10*chroma_block_second +: 10];

  // Choice of predictor
  for (genvar j = 0; j < 3; j++) begin : g_luma_choice
    assign luma_prediction[j] = block_group ? luma_block[j] : luma_median[j];
  end

  for (genvar k = 0; k < 2; k++) begin : g_chroma_choice
    assign cb_prediction[k] = block_group ? cb_block[k] : cb_median[k];
    assign cr_prediction[k] = block_group ? cr_block[k] : cr_median[k];
  end

  napoli_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (history_group) begin
      for (int j = 0; j < 3; j++) begin
        luma_predicted[10*j +: 10] <= history_entries[30*j+20 +: 10];
      end
      if (odd_group) begin
        cb_predicted[9:0] <= history_entries[49:40];
        cr_predicted[9:0] <= history_entries[39:30];
      end else begin
        cb_predicted[9:0] <= history_entries[19:10];
        cr_predicted[9:0] <= history_entries[9:0];
      end
      cb_predicted[19:10] <= history_entries[79:70];
      cr_predicted[19:10] <= history_entries[69:60];
      luma_dequantized    <= '0;
      cb_dequantized      <= '0;
      cr_dequantized      <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        luma_predicted[10*j +: 10]   <= luma_prediction[j];
        luma_dequantized[11*j +: 11] <= luma_saturated[j];
      end
      for (int k = 0; k < 2; k++) begin
        cb_predicted[10*k +: 10]   <= cb_prediction[k];
        cr_predicted[10*k +: 10]   <= cr_prediction[k];
        cb_dequantized[11*k +: 11] <= cb_saturated[k];
        cr_dequantized[11*k +: 11] <= cr_saturated[k];
      end
    end
  end

endmodule
