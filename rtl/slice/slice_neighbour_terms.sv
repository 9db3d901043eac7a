// Stage 1 neighbour terms: the left neighbour meets the window setup of
// slice_neighbours. The first sample of each unit comes out whole, and the
// clamp terms of the others go to stage 2. The left neighbour is the newest
// recent pixel, or in group 0 the setup's line-start value.

module slice_neighbour_terms (
  input  logic         clk,
  input  logic         test_scan_en,
  input  logic         capture,

  input  logic [9:0]   luma_recent,
  input  logic [9:0]   cb_recent,
  input  logic [9:0]   cr_recent,
  input  logic         first_line,
  input  logic         first_group,
  input  logic [29:0]  line_start_left,
  input  logic [31:0]  luma_first_setup,
  input  logic [56:0]  luma_second_setup,
  input  logic [56:0]  luma_third_setup,
  input  logic [31:0]  cb_first_setup,
  input  logic [56:0]  cb_second_setup,
  input  logic [31:0]  cr_first_setup,
  input  logic [56:0]  cr_second_setup,

  output logic [9:0]   luma_first,
  output logic [66:0]  luma_second,
  output logic [66:0]  luma_third,
  output logic [9:0]   cb_first,
  output logic [66:0]  cb_second,
  output logic [9:0]   cr_first,
  output logic [66:0]  cr_second
);

  logic [9:0]  luma_left;
  logic [9:0]  cb_left;
  logic [9:0]  cr_left;
  logic [66:0] luma_second_next;
  logic [66:0] luma_third_next;
  logic [66:0] cb_second_next;
  logic [66:0] cr_second_next;
  logic        capture_clk;

  // First sample: the median of a, b and a + b - c
  function automatic logic [9:0] median(input logic [9:0] left, input logic [31:0] setup,
                                        input logic top);
    logic [9:0]         above;
    logic [9:0]         corner;
    logic signed [10:0] difference;
    logic               above_below;
    logic               left_below;
    logic [9:0]         low;
    logic [9:0]         high;
    logic [9:0]         gradient;
    {above, corner, difference, above_below} = setup;
    left_below = left < corner;
    low        = (left < above) ? left : above;
    high       = (left < above) ? above : left;
    gradient   = left + 10'(difference);
    if (top) begin
      return left;
    end
    if (above_below && left_below) begin
      return low;
    end
    if (!above_below && !left_below) begin
      return high;
    end
    return gradient;
  endfunction

  assign luma_left = first_group ? line_start_left[29:20] : luma_recent;
  assign cb_left   = first_group ? line_start_left[19:10] : cb_recent;
  assign cr_left   = first_group ? line_start_left[9:0] : cr_recent;

  slice_median_terms u_luma_second (
    .a (luma_left), .setup (luma_second_setup), .first_line (first_line), .terms (luma_second_next)
  );

  slice_median_terms u_luma_third (
    .a (luma_left), .setup (luma_third_setup), .first_line (first_line), .terms (luma_third_next)
  );

  slice_median_terms u_cb_second (
    .a (cb_left), .setup (cb_second_setup), .first_line (first_line), .terms (cb_second_next)
  );

  slice_median_terms u_cr_second (
    .a (cr_left), .setup (cr_second_setup), .first_line (first_line), .terms (cr_second_next)
  );

  napoli_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    luma_first  <= median(luma_left, luma_first_setup, first_line);
    luma_second <= luma_second_next;
    luma_third  <= luma_third_next;
    cb_first    <= median(cb_left, cb_first_setup, first_line);
    cb_second   <= cb_second_next;
    cr_first    <= median(cr_left, cr_first_setup, first_line);
    cr_second   <= cr_second_next;
  end

endmodule
