// Rate-control model, spread over two loop clocks. In stage 2 the group's
// bit count gives the new fullness and margin, the range and a candidate QP
// for each of the eight ranges. In stage 3 the range and the guard pick the
// next QP, and the quantizer levels and predicted unit sizes of the next group
// follow, so the parser finds them in registers.
//
// The guard is kept as one margin, chunk_bits - 354 - 6R - used, which grows
// by 6 - bits each group. The next QP is 11 when it goes negative.

module slice_rate_control (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_scan_en,

  input  logic [3:0]     init_qp,
  input  logic [3:0]     flat_qp,
  input  logic [1:0]     chroma_qp_offset,
  input  logic [7*12-1:0] rc_thresholds,
  input  logic [8*4-1:0] rc_min_qp,
  input  logic [8*4-1:0] rc_max_qp,
  input  logic [8*3-1:0] rc_step,
  input  logic [8:0]     group_target,
  input  logic [15:0]    initial_margin,

  input  logic           line_start,
  input  logic           update,
  input  logic           step_qp,
  input  logic [6:0]     group_bits,
  input  logic           flat,
  input  logic           history,
  input  logic           chroma_line,
  input  logic [3:0]     luma_size,
  input  logic [3:0]     cb_size,
  input  logic [3:0]     cr_size,

  output logic [3:0]     luma_level,
  output logic [3:0]     chroma_level,
  output logic [3:0]     luma_predicted,
  output logic [3:0]     cb_predicted,
  output logic [3:0]     cr_predicted
);

  localparam logic [3:0] MAX_QP = 4'd11;

  logic signed [15:0] fullness;
  logic signed [15:0] margin;
  logic [3:0]         qp;
  logic [2:0]         rate_range;
  logic               guard;
  logic [3:0]         candidate [8];
  logic [3:0]         luma_prev_size;
  logic [3:0]         cb_prev_size;
  logic [3:0]         cr_prev_size;
  logic [3:0]         luma_prev_level;
  logic [3:0]         chroma_prev_level;

  logic signed [17:0] fullness_sum;
  logic signed [15:0] fullness_next;
  logic signed [15:0] margin_next;
  logic signed [12:0] level_base;
  logic signed [12:0] level_after;
  logic [6:0]         reached;
  logic [2:0]         range_next;
  logic [3:0]         qp_next;
  logic [3:0]         chroma_next;
  logic [3:0]         init_chroma;
  logic [3:0]         start_qp;
  logic [3:0]         start_chroma;
  logic               group_clk;
  logic               step_clk;

  // Limit a QP plus offset to 11
  function automatic logic [3:0] chroma_of(input logic [3:0] level, input logic [1:0] offset);
    logic [4:0] sum;
    sum = {1'b0, level} + {3'd0, offset};
    return (sum > 5'd11) ? MAX_QP : sum[3:0];
  endfunction

  // Predicted unit size
  function automatic logic [3:0] predict(input logic [3:0] prev_size, input logic [3:0] prev_level,
                                         input logic [3:0] level);
    logic signed [5:0] sum;
    sum = $signed({2'b00, prev_size}) + $signed({2'b00, prev_level}) - $signed({2'b00, level});
    if (level == MAX_QP || sum < 0) begin
      return 4'd0;
    end
    if (sum > 6'sd11) begin
      return 4'd11;
    end
    return sum[3:0];
  endfunction

  // Fullness and margin after the group
  assign fullness_sum  = 18'(fullness) + $signed({7'd0, group_bits, 4'd0}) - $signed({9'd0, group_target});
  assign fullness_next = (fullness_sum > 18'sd32767) ? 16'sh7fff
                       : (fullness_sum < -18'sd32768) ? 16'sh8000
                       : fullness_sum[15:0];
  assign margin_next   = margin + 16'sd6 - $signed({9'd0, group_bits});

  // Range of the next group
  // The fullness after a group, in bits, is bits + ((F - 3 bpp16) >>> 4), and
  // the second term is registered a clock after F changes. A threshold of
  // -2048 is always reached, because the fullness saturates there.
  always_ff @(posedge clk) begin
    level_base <= 13'((18'(fullness) - $signed({9'd0, group_target})) >>> 4);
  end

  assign level_after = level_base + $signed({6'd0, group_bits});

  for (genvar i = 0; i < 7; i++) begin : g_threshold
    logic signed [11:0] threshold;

    assign threshold  = rc_thresholds[12*i +: 12];
    assign reached[i] = (threshold == 12'sh800) | (level_after >= 13'(threshold));
  end

  always_comb begin
    range_next = 3'd0;
    for (int i = 0; i < 7; i++) begin
      range_next = range_next + {2'd0, reached[i]};
    end
  end

  // Candidate QP for each range
  for (genvar r = 0; r < 8; r++) begin : g_range
    logic signed [4:0] stepped;
    logic [3:0]        low;
    logic [3:0]        high;
    logic [3:0]        limited;

    assign low     = rc_min_qp[4*r +: 4];
    assign high    = rc_max_qp[4*r +: 4];
    assign stepped = $signed({1'b0, qp}) + 5'($signed(rc_step[3*r +: 3]));
    assign limited = (stepped < $signed({1'b0, low})) ? low
                   : (stepped > $signed({1'b0, high})) ? high
                   : stepped[3:0];

    always_ff @(posedge group_clk) begin
      candidate[r] <= (flat && limited > flat_qp) ? flat_qp : limited;
    end
  end

  // Next QP
  assign qp_next      = guard ? MAX_QP : candidate[rate_range];
  assign chroma_next  = chroma_of(qp_next, chroma_qp_offset);
  assign init_chroma  = chroma_of(init_qp, chroma_qp_offset);
  assign start_qp     = initial_margin[15] ? MAX_QP : init_qp;
  assign start_chroma = chroma_of(start_qp, chroma_qp_offset);

  napoli_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (update | line_start),
    .test_enable (test_scan_en),
    .gated_clk   (group_clk)
  );

  napoli_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_qp | line_start),
    .test_enable (test_scan_en),
    .gated_clk   (step_clk)
  );

  // Group results
  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      fullness          <= '0;
      margin            <= '0;
      rate_range        <= 3'd0;
      guard             <= 1'b0;
      luma_prev_size    <= 4'd0;
      cb_prev_size      <= 4'd0;
      cr_prev_size      <= 4'd0;
      luma_prev_level   <= 4'd0;
      chroma_prev_level <= 4'd0;
    end else if (line_start) begin
      fullness          <= '0;
      margin            <= initial_margin;
      luma_prev_size    <= 4'd0;
      cb_prev_size      <= 4'd0;
      cr_prev_size      <= 4'd0;
      luma_prev_level   <= init_qp;
      chroma_prev_level <= init_chroma;
    end else begin
      fullness   <= fullness_next;
      margin     <= margin_next;
      rate_range <= range_next;
      guard      <= margin_next[15];
      if (!history) begin
        luma_prev_size  <= luma_size;
        luma_prev_level <= luma_level;
      end
      if (!history && chroma_line) begin
        cb_prev_size      <= cb_size;
        cr_prev_size      <= cr_size;
        chroma_prev_level <= chroma_level;
      end
    end
  end

  // Next group's levels and predicted sizes
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      qp             <= 4'd0;
      luma_level     <= 4'd0;
      chroma_level   <= 4'd0;
      luma_predicted <= 4'd0;
      cb_predicted   <= 4'd0;
      cr_predicted   <= 4'd0;
    end else if (line_start) begin
      qp             <= start_qp;
      luma_level     <= start_qp;
      chroma_level   <= start_chroma;
      luma_predicted <= 4'd0;
      cb_predicted   <= 4'd0;
      cr_predicted   <= 4'd0;
    end else begin
      qp             <= qp_next;
      luma_level     <= qp_next;
      chroma_level   <= chroma_next;
      luma_predicted <= predict(luma_prev_size, luma_prev_level, qp_next);
      cb_predicted   <= predict(cb_prev_size, chroma_prev_level, chroma_next);
      cr_predicted   <= predict(cr_prev_size, chroma_prev_level, chroma_next);
    end
  end

endmodule
