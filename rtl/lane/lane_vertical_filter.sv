// Vertical 4-tap filter of Cb and Cr. The taps are taken one step apart,
// tap 0 first, and the sum is carried from stage to stage, so that the four
// tap words of the chroma line buffer are needed at different steps and the
// newest line enters last. Output positions start at even counts of the
// vertical timer, the seam positions for the right neighbour at odd counts.
// In 4:2:2 the filter passes tap 3 through with the weight 64.

module lane_vertical_filter #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chroma_format,
  input  logic [31:0] coef_v0,
  input  logic [31:0] coef_v1,
  input  logic [8:0]  last_position,

  input  logic        v_active,
  input  logic        v_prime,
  input  logic        v_last,
  input  logic        v_wrap,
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

  // Evaluations starting in the next step
  logic       main_next;
  logic [1:0] main_slot;
  logic [1:0] slot_count;
  logic       seam_next;
  logic       seam_index;

  assign main_next = v_active & (v_wrap ? ~v_last : (~v_prime & v_count[0] & (v_count < {last_position, 1'b0})));
  assign main_slot = v_wrap ? 2'd0 : slot_count;

  always_comb begin
    seam_next  = 1'b0;
    seam_index = 1'b0;
    for (int d = 0; d < CENTRE; d++) begin
      if (v_active && !v_prime && !v_wrap && v_count == 10'(2 * AHEAD - 2 - 2 * d)) begin
        seam_next  = 1'b1;
        seam_index = 1'(d);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (main_next) begin
      slot_count <= (main_slot == 2'd2) ? 2'd0 : main_slot + 2'd1;
    end
  end

  // Stage control
  logic       stage_valid [5];
  logic       stage_seam [4];
  logic [1:0] stage_select [4];
  logic       stage_phase [4];
  logic       stage_arrival [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= main_next | seam_next;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_seam[0]    <= ~main_next;
    stage_select[0]  <= main_next ? main_slot : {1'b0, seam_index};
    stage_phase[0]   <= main_next ? (v_wrap ? ~v_odd : v_odd) : v_odd;
    stage_arrival[0] <= arrival_match;
    for (int s = 1; s < 4; s++) begin
      stage_seam[s]    <= stage_seam[s - 1];
      stage_select[s]  <= stage_select[s - 1];
      stage_phase[s]   <= stage_phase[s - 1];
      stage_arrival[s] <= stage_arrival[s - 1];
    end
  end

  // Samples and weights of each stage
  logic [19:0]       sample [4];
  logic signed [7:0] weight [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sample[t] = tap_word[t][20 * stage_select[t] +: 20];
      if (CENTRE > 0 && stage_seam[t]) begin
        sample[t] = seam_sample[t][stage_select[t][0]];
        if (t == 3 && stage_arrival[t]) begin
          sample[t] = arrival[stage_select[t][0]];
        end
      end
      if (chroma_format) begin
        weight[t] = stage_phase[t] ? coef_v1[8 * t +: 8] : coef_v0[8 * t +: 8];
      end else begin
        weight[t] = (t == 3) ? 8'sd64 : 8'sd0;
      end
    end
  end

  // Products and running sums, Cb in [0] and Cr in [1]
  logic signed [17:0] product [4][2];
  logic signed [18:0] sum1 [2];
  logic signed [19:0] sum2 [2];
  logic signed [20:0] sum3 [2];
  logic signed [21:0] total [2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      product[t][0] <= $signed({1'b0, sample[t][19:10]}) * weight[t];
      product[t][1] <= $signed({1'b0, sample[t][9:0]}) * weight[t];
    end
    for (int c = 0; c < 2; c++) begin
      sum1[c] <= 19'(product[0][c]) + 19'sd32;
      sum2[c] <= sum1[c] + 20'(product[1][c]);
      sum3[c] <= sum2[c] + 21'(product[2][c]);
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = sum3[c] + 22'(product[3][c]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      chroma <= {clamp_sample(total[0]), clamp_sample(total[1])};
    end
  end

  function automatic logic [9:0] clamp_sample(input logic signed [21:0] value);
    logic signed [15:0] scaled;
    scaled = 16'(value >>> 6);
    if (scaled < 0) begin
      return 10'd0;
    end
    if (scaled > 16'sd1023) begin
      return 10'd1023;
    end
    return scaled[9:0];
  endfunction

endmodule
