// Vertical 4-tap filter of Cb and Cr. Own positions start every second step
// and go through four multiplier stages, one per tap, with Cb one step ahead
// of Cr, so Cb and Cr share the multipliers and the running sum. A separate
// seam stage with one multiplier per component filters the last positions
// of the line early for the right neighbour. In 4:2:2 the filter passes
// tap 3 through with the weight 64.

module lane_vertical_filter #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        chroma_format,
  input  logic [31:0] coef_v0,
  input  logic [31:0] coef_v1,
  input  logic [8:0]  last_position,

  input  logic        v_active,
  input  logic        v_prime,
  input  logic        v_last,
  input  logic        v_near_wrap,
  input  logic        v_odd,
  input  logic [9:0]  v_count,

  input  logic [59:0] tap_word [4],
  input  logic [19:0] seam_sample [4][(CHROMA_TAPS > 2) ? (CHROMA_TAPS - 1) / 2 : 1],
  input  logic [19:0] arrival [(CHROMA_TAPS > 2) ? (CHROMA_TAPS - 1) / 2 : 1],
  input  logic        arrival_match,

  output logic [19:0] chroma
);

  localparam int CENTRE = (CHROMA_TAPS - 1) / 2;
  localparam int AHEAD  = CHROMA_TAPS - 1 - CENTRE;

  // Own positions
  // Position k starts in count 2k with its Cr item, and its Cb item enters
  // stage 0 one step earlier. The plan is made one step before the Cb item,
  // in count 2k - 2, or in count P - 2 of the line before for position 0.
  logic       plan;
  logic [1:0] plan_slot;
  logic       plan_phase;
  logic [1:0] slot_count;

  assign plan       = v_active & (v_near_wrap ? ~v_last : (~v_prime & ~v_count[0] & (v_count < {last_position, 1'b0})));
  assign plan_slot  = v_near_wrap ? 2'd0 : slot_count;
  assign plan_phase = v_near_wrap ? ~v_odd : v_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (plan) begin
      slot_count <= (plan_slot == 2'd2) ? 2'd0 : plan_slot + 2'd1;
    end
  end

  // Stage control, one item a step
  logic       stage_valid [5];
  logic       stage_cb [5];
  logic [1:0] stage_select [4];
  logic       stage_phase [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= plan | (stage_valid[0] & stage_cb[0]);
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_cb[0]     <= plan;
    stage_select[0] <= plan ? plan_slot : stage_select[0];
    stage_phase[0]  <= plan ? plan_phase : stage_phase[0];
    for (int s = 1; s < 4; s++) begin
      stage_select[s] <= stage_select[s - 1];
      stage_phase[s]  <= stage_phase[s - 1];
    end
    for (int s = 1; s < 5; s++) begin
      stage_cb[s] <= stage_cb[s - 1];
    end
  end

  // Samples and weights of each stage
  logic [19:0]       position [4];
  logic [9:0]        sample [4];
  logic signed [7:0] weight [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      position[t] = tap_word[t][20 * stage_select[t] +: 20];
      sample[t]   = stage_cb[t] ? position[t][19:10] : position[t][9:0];
      if (chroma_format) begin
        weight[t] = stage_phase[t] ? coef_v1[8 * t +: 8] : coef_v0[8 * t +: 8];
      end else begin
        weight[t] = (t == 3) ? 8'sd64 : 8'sd0;
      end
    end
  end

  // Products and running sum
  // Four products of ten by eight bits and 32 fit in 20 bits. The adders
  // ripple, because a sum has most of a clock to itself.
  logic signed [17:0] product [4];
  logic signed [18:0] sum1;
  logic signed [19:0] sum2;
  logic signed [19:0] sum3;
  logic signed [19:0] sum2_next;
  logic signed [19:0] sum3_next;
  logic signed [19:0] total;

  lane_adder #(.WIDTH(20)) u_add1 (
    .a   (20'(sum1)),
    .b   (20'(product[1])),
    .sum (sum2_next)
  );

  lane_adder #(.WIDTH(20)) u_add2 (
    .a   (sum2),
    .b   (20'(product[2])),
    .sum (sum3_next)
  );

  lane_adder #(.WIDTH(20)) u_add3 (
    .a   (sum3),
    .b   (20'(product[3])),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      product[t] <= $signed({1'b0, sample[t]}) * weight[t];
    end
    sum1 <= 19'(product[0]) + 19'sd32;
    sum2 <= sum2_next;
    sum3 <= sum3_next;
  end

  // Cb waits one step for its Cr
  logic       cb_done;
  logic       cb_clk;
  logic [9:0] cb_held;

  assign cb_done = stage_valid[4] & stage_cb[4];

  napoli_clock_gate u_cb_gate (
    .clk         (clk),
    .enable      (cb_done),
    .test_enable (test_scan_en),
    .gated_clk   (cb_clk)
  );

  always_ff @(posedge cb_clk) begin
    cb_held <= clamp_sample(total);
  end

  // Seam positions
  logic        seam_done;
  logic [19:0] seam_chroma;

  if (CENTRE > 0) begin : g_seam
    lane_seam_filter #(.CHROMA_TAPS(CHROMA_TAPS)) u_seam_filter (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_scan_en  (test_scan_en),
      .chroma_format (chroma_format),
      .coef_v0       (coef_v0),
      .coef_v1       (coef_v1),
      .v_active      (v_active),
      .v_last        (v_last),
      .v_near_wrap   (v_near_wrap),
      .v_odd         (v_odd),
      .seam_sample   (seam_sample),
      .arrival       (arrival),
      .arrival_match (arrival_match),
      .done          (seam_done),
      .chroma        (seam_chroma)
    );
  end else begin : g_no_seam
    assign seam_done   = 1'b0;
    assign seam_chroma = '0;
  end

  // Output register
  // Own positions finish in even counts, apart from the last one of a line
  // with P odd, which finishes in count 1 of the next line. Seam positions
  // finish in odd counts from 5 on, so the two never meet.
  logic own_done;
  logic out_clk;

  assign own_done = stage_valid[4] & ~stage_cb[4];

  napoli_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (own_done | seam_done),
    .test_enable (test_scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    chroma <= seam_done ? seam_chroma : {cb_held, clamp_sample(total)};
  end

  // Own and seam sums never finish in one clock. The check starts at the
  // first reset, because gate-level runs begin with random register values.
`ifndef SYNTHESIS
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(own_done && seam_done));
    end
  end
`endif

  function automatic logic [9:0] clamp_sample(input logic signed [19:0] value);
    logic signed [13:0] scaled;
    scaled = 14'(value >>> 6);
    if (scaled < 0) begin
      return 10'd0;
    end
    if (scaled > 14'sd1023) begin
      return 10'd1023;
    end
    return scaled[9:0];
  endfunction

endmodule
