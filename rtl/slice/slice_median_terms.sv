// Stage 1 terms of one modified-median clamp that has earlier residuals of
// its unit in it: x = a + dx + R is clamped to [lo, hi] = [min(a, low),
// max(a, high)], with low and high the minimum and maximum of b, d (and e for
// the third luma sample). Stage 2 needs the signs of x - a = dx + R,
// x - low = klo + R and x - high = khi + R, and the low ten bits of x, so we
// hand it {dx, base, lo, hi, klo, khi} with base = a + dx. The candidates of
// klo and khi are summed in parallel with the comparisons that choose them.
// On the first line of a frame lo = hi = a and klo = khi = dx, which clamps
// every such sample to a.

module slice_median_terms #(
  parameter bit THIRD = 0
) (
  input  logic [9:0]  a,
  input  logic [9:0]  b,
  input  logic [9:0]  c,
  input  logic [9:0]  d,
  input  logic [9:0]  e,
  input  logic        first_line,
  output logic [66:0] terms
);

  logic signed [12:0] a_minus_c;
  logic signed [12:0] with_b;
  logic signed [10:0] dx;
  logic [9:0]         base;
  logic [9:0]         low;
  logic [9:0]         high;
  logic signed [12:0] klo;
  logic signed [12:0] khi;
  logic               b_below_d;

  assign a_minus_c = $signed({3'b000, a}) - $signed({3'b000, c});
  assign b_below_d = b <= d;

  if (THIRD) begin : g_three
    logic b_below_e;
    logic d_below_e;
    logic low_b;
    logic low_d;
    logic high_b;
    logic high_d;
    logic signed [12:0] with_d;

    // a + dx - b and a + dx - d
    assign with_b    = a_minus_c + $signed({3'b000, e}) - $signed({3'b000, b});
    assign with_d    = a_minus_c + $signed({3'b000, e}) - $signed({3'b000, d});
    assign dx        = $signed({1'b0, e}) - $signed({1'b0, c});
    assign base      = a + e - c;
    assign b_below_e = b <= e;
    assign d_below_e = d <= e;
    assign low_b     = b_below_d & b_below_e;
    assign low_d     = ~b_below_d & d_below_e;
    assign high_b    = ~b_below_d & ~b_below_e;
    assign high_d    = b_below_d & ~d_below_e;
    assign low       = low_b ? b : low_d ? d : e;
    assign high      = high_b ? b : high_d ? d : e;
    assign klo       = low_b ? with_b : low_d ? with_d : a_minus_c;
    assign khi       = high_b ? with_b : high_d ? with_d : a_minus_c;
  end else begin : g_two
    assign with_b = a_minus_c + $signed({3'b000, d}) - $signed({3'b000, b});
    assign dx     = $signed({1'b0, d}) - $signed({1'b0, c});
    assign base   = a + d - c;
    assign low    = b_below_d ? b : d;
    assign high   = b_below_d ? d : b;
    assign klo    = b_below_d ? with_b : a_minus_c;
    assign khi    = b_below_d ? a_minus_c : with_b;
  end

  always_comb begin
    if (first_line) begin
      terms = {dx, base, a, a, 13'(dx), 13'(dx)};
    end else begin
      terms = {dx, base, (a < low) ? a : low, (a > high) ? a : high, klo, khi};
    end
  end

endmodule
