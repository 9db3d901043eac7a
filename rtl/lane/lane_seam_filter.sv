// Vertical filter of the seam positions Wc - 1 - d for the right neighbour.
// They are needed at the start of the line, long before the own pipeline
// reaches them, so one multiplier per component works through their taps in
// fixed counts and keeps a running sum per position. Tap 3 comes last, in
// the count in which the newest line's sample can have just arrived.

module lane_seam_filter #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  input  logic        chroma_format,
  input  logic [31:0] coef_v0,
  input  logic [31:0] coef_v1,

  input  logic        v_active,
  input  logic        v_last,
  input  logic        v_near_wrap,
  input  logic        v_odd,

  input  logic [19:0] seam_sample [4][(CHROMA_TAPS - 1) / 2],
  input  logic [19:0] arrival [(CHROMA_TAPS - 1) / 2],
  input  logic        arrival_match,

  output logic        done,
  output logic [19:0] chroma
);

  localparam int CENTRE = (CHROMA_TAPS - 1) / 2;
  localparam int AHEAD  = CHROMA_TAPS - 1 - CENTRE;
  localparam int IDLE   = 2 * AHEAD + 4;

  // Count of each product, relative to count 0 of the line it serves. Tap 3
  // of position d is taken in count 2 * AHEAD + 2 - 2d, because the newest
  // line's last sample may only just have arrived. Taps 0 to 2, from the seam
  // reads of the line before, fill the counts from -1 upwards around those,
  // position CENTRE - 1 first. Up to six taps, at most one tap-3 count falls
  // among them.
  function automatic int product_count(input int d, input int t);
    int count;
    if (t == 3) begin
      return 2 * AHEAD + 2 - 2 * d;
    end
    count = 3 * (CENTRE - 1 - d) + t - 1;
    if (count >= 2 * AHEAD + 4 - 2 * CENTRE) begin
      count = count + 1;
    end
    return count;
  endfunction

  // Schedule
  // step is the count plus one. It starts with the near-wrap count of the
  // line before, which also fixes the phase of the coefficients. The product
  // to take and its weight are decoded a step ahead, so that the multiplier
  // inputs come almost straight from registers.
  logic              start;
  logic [3:0]        step;
  logic              phase;
  logic              phase_next;
  logic              fire_next [CENTRE][4];
  logic              fire [CENTRE][4];
  logic              taken [CENTRE][4];
  logic              from_arrival [CENTRE];
  logic signed [7:0] weight_next;
  logic signed [7:0] weight;

  assign start      = v_active & v_near_wrap & ~v_last;
  assign phase_next = start ? ~v_odd : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'(IDLE);
    end else if (start) begin
      step <= '0;
    end else if (step != 4'(IDLE)) begin
      step <= step + 4'd1;
    end
  end

  for (genvar d = 0; d < CENTRE; d++) begin : g_position
    for (genvar t = 0; t < 4; t++) begin : g_tap
      localparam int STEP = product_count(d, t) + 1;

      assign fire_next[d][t] = (STEP == 0) ? start : ~start & (step == 4'(STEP - 1));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fire[d][t]  <= 1'b0;
          taken[d][t] <= 1'b0;
        end else begin
          fire[d][t]  <= fire_next[d][t];
          taken[d][t] <= fire[d][t];
        end
      end
    end

    // The arrival match is sampled four counts before tap 3 of the position.
    always_ff @(posedge clk) begin
      if (step == 4'(2 * AHEAD - 1 - 2 * d)) begin
        from_arrival[d] <= arrival_match;
      end
    end
  end

  always_comb begin
    weight_next = '0;
    for (int d = 0; d < CENTRE; d++) begin
      for (int t = 0; t < 4; t++) begin
        if (fire_next[d][t]) begin
          if (chroma_format) begin
            weight_next = phase_next ? coef_v1[8 * t +: 8] : coef_v0[8 * t +: 8];
          end else begin
            weight_next = (t == 3) ? 8'sd64 : 8'sd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    phase  <= phase_next;
    weight <= weight_next;
  end

  // Multipliers, Cb in [0] and Cr in [1]
  logic [19:0]        selected;
  logic signed [17:0] product [2];

  always_comb begin
    selected = '0;
    for (int d = 0; d < CENTRE; d++) begin
      for (int t = 0; t < 4; t++) begin
        if (fire[d][t]) begin
          selected = seam_sample[t][d];
          if (t == 3 && from_arrival[d]) begin
            selected = arrival[d];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    product[0] <= $signed({1'b0, selected[19:10]}) * weight;
    product[1] <= $signed({1'b0, selected[9:0]}) * weight;
  end

  // Running sums
  logic               first;
  logic signed [19:0] base [2];
  logic signed [19:0] sum [2];
  logic signed [19:0] partial [CENTRE][2];

  always_comb begin
    first = 1'b0;
    done  = 1'b0;
    for (int d = 0; d < CENTRE; d++) begin
      first = first | taken[d][0];
      done  = done | taken[d][3];
    end
    for (int c = 0; c < 2; c++) begin
      base[c] = 20'sd32;
      for (int d = 0; d < CENTRE; d++) begin
        if (!first && (taken[d][1] || taken[d][2] || taken[d][3])) begin
          base[c] = partial[d][c];
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    lane_adder #(.WIDTH(20)) u_add (
      .a   (base[c]),
      .b   (20'(product[c])),
      .sum (sum[c])
    );
  end

  for (genvar d = 0; d < CENTRE; d++) begin : g_partial
    logic               partial_clk;
    logic signed [19:0] kept [2];

    napoli_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (taken[d][0] | taken[d][1] | taken[d][2]),
      .test_enable (test_scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      kept[0] <= sum[0];
      kept[1] <= sum[1];
    end

    assign partial[d][0] = kept[0];
    assign partial[d][1] = kept[1];
  end

  assign chroma = {clamp_sample(sum[0]), clamp_sample(sum[1])};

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
