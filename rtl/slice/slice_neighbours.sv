// Stage 1 neighbour terms. The previous-line neighbours of the group are
// picked from the line-buffer window, and together with the left neighbour
// they give the first sample of each unit outright and the clamp terms of
// the others, which stage 2 finishes with the residuals.
//
// The window holds three line-buffer words, E0 at the lowest address, each
// {Y of the even pixel, Y of the odd pixel, Cb, Cr}. Slice edges are resolved
// here: group 0 takes U[-1] = U[0], and in the last group samples beyond the
// slice repeat the last pixel (w mod 3 = 2: e and the second chroma position;
// w mod 3 = 1: d, e and both chroma positions).

module slice_neighbours (
  input  logic         clk,
  input  logic         test_scan_en,
  input  logic         capture,
  input  logic [119:0] window,
  input  logic [9:0]   luma_left,
  input  logic [9:0]   cb_left,
  input  logic [9:0]   cr_left,
  input  logic         first_line,
  input  logic         first_group,
  input  logic         odd_group,
  input  logic         clamp_e,
  input  logic         clamp_de,

  output logic [9:0]   luma_first,
  output logic [66:0]  luma_second,
  output logic [66:0]  luma_third,
  output logic [9:0]   cb_first,
  output logic [66:0]  cb_second,
  output logic [9:0]   cr_first,
  output logic [66:0]  cr_second
);

  logic [9:0]  low_luma [3];
  logic [9:0]  high_luma [3];
  logic [9:0]  cb_word [3];
  logic [9:0]  cr_word [3];

  logic [9:0]  b;
  logic [9:0]  c;
  logic [9:0]  d;
  logic [9:0]  e;
  logic [9:0]  cb_b;
  logic [9:0]  cb_c;
  logic [9:0]  cb_d;
  logic [9:0]  cr_b;
  logic [9:0]  cr_c;
  logic [9:0]  cr_d;

  logic [66:0] luma_second_next;
  logic [66:0] luma_third_next;
  logic [66:0] cb_second_next;
  logic [66:0] cr_second_next;
  logic        capture_clk;

  // First sample: the median of a, b and a + b - c
  function automatic logic [9:0] median(input logic [9:0] left, input logic [9:0] above,
                                        input logic [9:0] corner, input logic top);
    logic signed [11:0] gradient;
    logic [9:0]         low;
    logic [9:0]         high;
    gradient = $signed({2'b00, left}) + $signed({2'b00, above}) - $signed({2'b00, corner});
    low      = (left < above) ? left : above;
    high     = (left < above) ? above : left;
    if (top) begin
      return left;
    end
    if (above < corner && left < corner) begin
      return low;
    end
    if (above >= corner && left >= corner) begin
      return high;
    end
    return gradient[9:0];
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_word
    assign low_luma[i]  = window[40*i+30 +: 10];
    assign high_luma[i] = window[40*i+20 +: 10];
    assign cb_word[i]   = window[40*i+10 +: 10];
    assign cr_word[i]   = window[40*i +: 10];
  end

  // Neighbour selection
  always_comb begin
    if (first_group) begin
      c = low_luma[0];
      b = low_luma[0];
      d = high_luma[0];
      e = low_luma[1];
    end else if (odd_group) begin
      c = low_luma[0];
      b = high_luma[0];
      d = clamp_de ? high_luma[0] : low_luma[1];
      e = clamp_de ? high_luma[0] : high_luma[1];
    end else begin
      c = high_luma[0];
      b = low_luma[1];
      d = high_luma[1];
      e = clamp_e ? high_luma[1] : low_luma[2];
    end
  end

  always_comb begin
    if (first_group) begin
      cb_c = cb_word[0];
      cb_b = cb_word[0];
      cb_d = cb_word[1];
      cr_c = cr_word[0];
      cr_b = cr_word[0];
      cr_d = cr_word[1];
    end else if (clamp_de) begin
      cb_c = cb_word[0];
      cb_b = cb_word[0];
      cb_d = cb_word[0];
      cr_c = cr_word[0];
      cr_b = cr_word[0];
      cr_d = cr_word[0];
    end else begin
      cb_c = cb_word[0];
      cb_b = cb_word[1];
      cb_d = clamp_e ? cb_word[1] : cb_word[2];
      cr_c = cr_word[0];
      cr_b = cr_word[1];
      cr_d = clamp_e ? cr_word[1] : cr_word[2];
    end
  end

  slice_median_terms #(.THIRD(0)) u_luma_second (
    .a (luma_left), .b (b), .c (c), .d (d), .e (d), .first_line (first_line),
    .terms (luma_second_next)
  );

  slice_median_terms #(.THIRD(1)) u_luma_third (
    .a (luma_left), .b (b), .c (c), .d (d), .e (e), .first_line (first_line),
    .terms (luma_third_next)
  );

  slice_median_terms #(.THIRD(0)) u_cb_second (
    .a (cb_left), .b (cb_b), .c (cb_c), .d (cb_d), .e (cb_d), .first_line (first_line),
    .terms (cb_second_next)
  );

  slice_median_terms #(.THIRD(0)) u_cr_second (
    .a (cr_left), .b (cr_b), .c (cr_c), .d (cr_d), .e (cr_d), .first_line (first_line),
    .terms (cr_second_next)
  );

  napoli_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    luma_first  <= median(luma_left, b, c, first_line);
    luma_second <= luma_second_next;
    luma_third  <= luma_third_next;
    cb_first    <= median(cb_left, cb_b, cb_c, first_line);
    cb_second   <= cb_second_next;
    cr_first    <= median(cr_left, cr_b, cr_c, first_line);
    cr_second   <= cr_second_next;
  end

endmodule
