// Neighbour setup, a clock ahead of stage 1. The previous-line neighbours of
// the next group are picked from the line-buffer window, and everything that
// does not involve the left neighbour is worked out and registered: the
// comparisons and differences of b, c, d and e for each sample, and the left
// neighbour of group 0. Stage 1 then only adds the left neighbour (see
// slice_neighbour_terms). The registers follow the window in every clock;
// the readiness rule makes sure that the window of a group is complete one
// clock before its parse, and it does not change in that clock. The group's
// position is decoded into select lines a clock earlier still, which is safe
// because it stands still from one advance to the next.
//
// The window holds three line-buffer words, E0 at the lowest address, each
// {Y of the even pixel, Y of the odd pixel, Cb, Cr}. Slice edges are resolved
// here: group 0 takes U[-1] = U[0], and in the last group samples beyond the
// slice repeat the last pixel (w mod 3 = 2: e and the second chroma position;
// w mod 3 = 1: d, e and both chroma positions).

module slice_neighbours (
  input  logic         clk,
  input  logic [119:0] window,
  input  logic         first_line,
  input  logic         first_group,
  input  logic         odd_group,
  input  logic         clamp_e,
  input  logic         clamp_de,

  output logic         setup_first_line,
  output logic         setup_first_group,
  output logic [29:0]  line_start_left,
  output logic [31:0]  luma_first_setup,
  output logic [56:0]  luma_second_setup,
  output logic [56:0]  luma_third_setup,
  output logic [31:0]  cb_first_setup,
  output logic [56:0]  cb_second_setup,
  output logic [31:0]  cr_first_setup,
  output logic [56:0]  cr_second_setup
);

  localparam logic [9:0] MID = 10'd512;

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

  // Select lines, one-hot for each neighbour
  logic        c_low0;
  logic        b_low0;
  logic        b_high0;
  logic        b_low1;
  logic        d_high0;
  logic        d_low1;
  logic        d_high1;
  logic        e_low1;
  logic        e_high0;
  logic        e_high1;
  logic        e_low2;
  logic        chroma_b0;
  logic        chroma_d0;
  logic        chroma_d1;
  logic        chroma_d2;

  logic [56:0] luma_second_next;
  logic [56:0] luma_third_next;
  logic [56:0] cb_second_next;
  logic [56:0] cr_second_next;

  // First sample: b, c, b - c and b < c for the median of a, b and a + b - c
  function automatic logic [31:0] first_setup(input logic [9:0] above, input logic [9:0] corner);
    logic signed [10:0] difference;
    difference = $signed({1'b0, above}) - $signed({1'b0, corner});
    return {above, corner, difference, above < corner};
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_word
    assign low_luma[i]  = window[40*i+30 +: 10];
    assign high_luma[i] = window[40*i+20 +: 10];
    assign cb_word[i]   = window[40*i+10 +: 10];
    assign cr_word[i]   = window[40*i +: 10];
  end

  // Neighbour selection
  // Group 0 takes c = b = U[0]. In the last group, w mod 3 = 1 repeats the
  // last pixel for d, e and both chroma positions (clamp_de), and w mod 3 = 2
  // for e and the second chroma position (clamp_e).
  always_ff @(posedge clk) begin
    c_low0    <= first_group | odd_group;
    b_low0    <= first_group;
    b_high0   <= ~first_group & odd_group;
    b_low1    <= ~first_group & ~odd_group;
    d_high0   <= first_group | (odd_group & clamp_de);
    d_low1    <= ~first_group & odd_group & ~clamp_de;
    d_high1   <= ~first_group & ~odd_group;
    e_low1    <= first_group;
    e_high0   <= ~first_group & odd_group & clamp_de;
    e_high1   <= ~first_group & (odd_group ? ~clamp_de : clamp_e);
    e_low2    <= ~first_group & ~odd_group & ~clamp_e;
    chroma_b0 <= first_group | clamp_de;
    chroma_d0 <= ~first_group & clamp_de;
    chroma_d1 <= first_group | (~clamp_de & clamp_e);
    chroma_d2 <= ~first_group & ~clamp_de & ~clamp_e;
  end

  assign c    = c_low0 ? low_luma[0] : high_luma[0];
  assign b    = ({10{b_low0}} & low_luma[0]) | ({10{b_high0}} & high_luma[0]) | ({10{b_low1}} & low_luma[1]);
  assign d    = ({10{d_high0}} & high_luma[0]) | ({10{d_low1}} & low_luma[1]) | ({10{d_high1}} & high_luma[1]);
  assign e    = ({10{e_low1}} & low_luma[1]) | ({10{e_high0}} & high_luma[0]) | ({10{e_high1}} & high_luma[1])
              | ({10{e_low2}} & low_luma[2]);
  assign cb_c = cb_word[0];
  assign cr_c = cr_word[0];
  assign cb_b = chroma_b0 ? cb_word[0] : cb_word[1];
  assign cr_b = chroma_b0 ? cr_word[0] : cr_word[1];
  assign cb_d = ({10{chroma_d0}} & cb_word[0]) | ({10{chroma_d1}} & cb_word[1]) | ({10{chroma_d2}} & cb_word[2]);
  assign cr_d = ({10{chroma_d0}} & cr_word[0]) | ({10{chroma_d1}} & cr_word[1]) | ({10{chroma_d2}} & cr_word[2]);

  slice_median_setup #(.THIRD(0)) u_luma_second (
    .b (b), .c (c), .d (d), .e (d), .setup (luma_second_next)
  );

  slice_median_setup #(.THIRD(1)) u_luma_third (
    .b (b), .c (c), .d (d), .e (e), .setup (luma_third_next)
  );

  slice_median_setup #(.THIRD(0)) u_cb_second (
    .b (cb_b), .c (cb_c), .d (cb_d), .e (cb_d), .setup (cb_second_next)
  );

  slice_median_setup #(.THIRD(0)) u_cr_second (
    .b (cr_b), .c (cr_c), .d (cr_d), .e (cr_d), .setup (cr_second_next)
  );

  always_ff @(posedge clk) begin
    setup_first_line  <= first_line;
    setup_first_group <= first_group;
    line_start_left   <= first_line ? {MID, MID, MID} : {low_luma[0], cb_word[0], cr_word[0]};
    luma_first_setup  <= first_setup(b, c);
    luma_second_setup <= luma_second_next;
    luma_third_setup  <= luma_third_next;
    cb_first_setup    <= first_setup(cb_b, cb_c);
    cb_second_setup   <= cb_second_next;
    cr_first_setup    <= first_setup(cr_b, cr_c);
    cr_second_setup   <= cr_second_next;
  end

endmodule
