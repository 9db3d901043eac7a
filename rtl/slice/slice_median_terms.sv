// Stage 1 terms of one modified-median clamp that has earlier residuals of
// its unit in it, from the left neighbour a and the window terms of
// slice_median_setup. Stage 2 needs the signs of x - a = dx + R,
// x - low = klo + R and x - high = khi + R, and the low ten bits of x, so we
// hand it {dx, base, lo, hi, klo, khi} with base = a + dx. Only one adder
// or comparator lies between a and each field. On the first line of a
// frame lo = hi = a and klo = khi = dx, which clamps every such sample to a.

module slice_median_terms (
  input  logic [9:0]  a,
  input  logic [56:0] setup,
  input  logic        first_line,
  output logic [66:0] terms
);

  logic signed [10:0] dx;
  logic [9:0]         low;
  logic [9:0]         high;
  logic signed [12:0] low_add;
  logic signed [12:0] high_add;
  logic [9:0]         base;
  logic signed [12:0] klo;
  logic signed [12:0] khi;

  assign {dx, low, high, low_add, high_add} = setup;

  assign base = a + 10'(dx);
  assign klo  = $signed({3'b000, a}) + low_add;
  assign khi  = $signed({3'b000, a}) + high_add;

  always_comb begin
    if (first_line) begin
      terms = {dx, base, a, a, 13'(dx), 13'(dx)};
    end else begin
      terms = {dx, base, (a < low) ? a : low, (a > high) ? a : high, klo, khi};
    end
  end

endmodule
