// Stage 2 clamp of one modified-median sample, from its stage 1 terms and the
// quantized residuals r of the unit's earlier samples. With K an integer,
// K + r * 2^q >= 0 exactly when (K >>> q) + r >= 0, so the three clamp signs
// need only adders of the width of K instead of the dequantized residuals.

module slice_median_predict #(
  parameter bit SECOND = 0
) (
  input  logic [66:0]        terms,
  input  logic signed [10:0] residual_first,
  input  logic signed [10:0] residual_second,
  input  logic [3:0]         level,
  output logic [9:0]         prediction
);

  logic signed [10:0] dx;
  logic [9:0]         base;
  logic [9:0]         low;
  logic [9:0]         high;
  logic signed [12:0] klo;
  logic signed [12:0] khi;

  logic signed [13:0] residual_sum;
  logic signed [14:0] above_left;
  logic signed [14:0] above_low;
  logic signed [14:0] above_high;
  logic [9:0]         value;
  logic               clamp_low;
  logic               clamp_high;

  assign {dx, base, low, high, klo, khi} = terms;

  assign residual_sum = SECOND ? 14'(residual_first) + 14'(residual_second) : 14'(residual_first);
  assign above_left   = 15'(dx >>> level) + 15'(residual_sum);
  assign above_low    = 15'(klo >>> level) + 15'(residual_sum);
  assign above_high   = 15'(khi >>> level) + 15'(residual_sum);
  assign value        = base + 10'(residual_first <<< level)
                      + (SECOND ? 10'(residual_second <<< level) : 10'd0);

  assign clamp_low  = above_left[14] & above_low[14];
  assign clamp_high = ~above_left[14] & ~above_high[14];
  assign prediction = clamp_low ? low : clamp_high ? high : value;

endmodule
