// Window-only part of one modified-median clamp, worked out a clock before
// the parse. The clamp of x = a + dx + R is [min(a, low), max(a, high)] with
// low and high taken over b, d (and e for the third luma sample), and stage
// 2 needs klo = x - R - low and khi = x - R - high. Both are a plus a term
// of the window alone, so we hand over {dx, low, high, klo - a, khi - a} and
// the parse adds the left neighbour a once for each.

module slice_median_setup #(
  parameter bit THIRD = 0
) (
  input  logic [9:0]  b,
  input  logic [9:0]  c,
  input  logic [9:0]  d,
  input  logic [9:0]  e,
  output logic [56:0] setup
);

  logic signed [12:0] minus_c;
  logic signed [12:0] with_b;
  logic signed [10:0] dx;
  logic [9:0]         low;
  logic [9:0]         high;
  logic signed [12:0] low_add;
  logic signed [12:0] high_add;
  logic               b_below_d;

  assign minus_c   = -$signed({3'b000, c});
  assign b_below_d = b <= d;

  if (THIRD) begin : g_three
    logic b_below_e;
    logic d_below_e;
    logic low_b;
    logic low_d;
    logic high_b;
    logic high_d;
    logic signed [12:0] with_d;

    // dx - b + a and dx - d + a, less a
    assign with_b    = minus_c + $signed({3'b000, e}) - $signed({3'b000, b});
    assign with_d    = minus_c + $signed({3'b000, e}) - $signed({3'b000, d});
    assign dx        = $signed({1'b0, e}) - $signed({1'b0, c});
    assign b_below_e = b <= e;
    assign d_below_e = d <= e;
    assign low_b     = b_below_d & b_below_e;
    assign low_d     = ~b_below_d & d_below_e;
    assign high_b    = ~b_below_d & ~b_below_e;
    assign high_d    = b_below_d & ~d_below_e;
    assign low       = low_b ? b : low_d ? d : e;
    assign high      = high_b ? b : high_d ? d : e;
    assign low_add   = low_b ? with_b : low_d ? with_d : minus_c;
    assign high_add  = high_b ? with_b : high_d ? with_d : minus_c;
  end else begin : g_two
    assign with_b   = minus_c + $signed({3'b000, d}) - $signed({3'b000, b});
    assign dx       = $signed({1'b0, d}) - $signed({1'b0, c});
    assign low      = b_below_d ? b : d;
    assign high     = b_below_d ? d : b;
    assign low_add  = b_below_d ? with_b : minus_c;
    assign high_add = b_below_d ? minus_c : with_b;
  end

  assign setup = {dx, low, high, low_add, high_add};

endmodule
