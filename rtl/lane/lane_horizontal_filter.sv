// Horizontal polyphase filter of Cb and Cr. The window holds the filtered
// chroma positions K - c to K - c + T - 1 around K = x >> 1 and moves by one
// position every second pixel. At a line start it is loaded whole from the
// left seam, the held first positions and the newest output of the vertical
// filter. Near the line end it takes in the right neighbour's positions.

module lane_horizontal_filter #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        test_scan_en,

  input  logic        is_left_edge,
  input  logic        is_right_edge,
  input  logic [8:0]  last_position,
  input  logic [47:0] coef_h0,
  input  logic [47:0] coef_h1,

  input  logic        h_active,
  input  logic [9:0]  h_count,

  input  logic [19:0] chroma,
  input  logic [19:0] seam_left [(CHROMA_TAPS > 2) ? (CHROMA_TAPS - 1) / 2 : 1],
  input  logic [19:0] head [CHROMA_TAPS - 1 - (CHROMA_TAPS - 1) / 2],
  input  logic [19:0] right [CHROMA_TAPS - 1 - (CHROMA_TAPS - 1) / 2],

  output logic [19:0] filtered
);

  localparam int TAPS   = CHROMA_TAPS;
  localparam int CENTRE = (CHROMA_TAPS - 1) / 2;
  localparam int AHEAD  = CHROMA_TAPS - 1 - CENTRE;

  logic [19:0] window [TAPS];
  logic        load;
  logic        line_start;
  logic        own;
  logic [9:0]  right_offset;
  logic [19:0] entering;
  logic        window_clk;

  // Window
  // Loads come in even counts below the slice width, K = h_count / 2. The
  // entering position K + AHEAD is the lane's own up to Wc - 1 and one of
  // the right neighbour's after it.
  assign load         = h_active & ~h_count[0] & (h_count <= {last_position, 1'b0});
  assign line_start   = (h_count == 10'd0);
  assign own          = (h_count <= {last_position, 1'b0} - 10'(2 * AHEAD));
  assign right_offset = h_count - ({last_position, 1'b0} + 10'd2 - 10'(2 * AHEAD));

  always_comb begin
    entering = chroma;
    if (!own) begin
      entering = window[TAPS - 1];
      for (int k = 0; k < AHEAD; k++) begin
        if (!is_right_edge && right_offset[9:1] == 9'(k)) begin
          entering = right[k];
        end
      end
    end
  end

  napoli_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (line_start) begin
      for (int i = 0; i < CENTRE; i++) begin
        window[i] <= is_left_edge ? head[0] : seam_left[i];
      end
      for (int k = 0; k < AHEAD; k++) begin
        window[CENTRE + k] <= head[k];
      end
      window[TAPS - 1] <= chroma;
    end else begin
      for (int i = 0; i < TAPS - 1; i++) begin
        window[i] <= window[i + 1];
      end
      window[TAPS - 1] <= entering;
    end
  end

  // Products and sum
  // The product stage works on pixel x = h_count - 1, whose phase is x & 1.
  // Up to six products of ten by eight bits and 32 fit in 22 bits.
  logic                odd;
  logic signed [7:0]   weight [TAPS];
  logic signed [17:0]  product [TAPS][2];
  logic signed [21:0]  total [2];

  assign odd = ~h_count[0];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      weight[t] = odd ? coef_h1[8 * t +: 8] : coef_h0[8 * t +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product[t][0] <= $signed({1'b0, window[t][19:10]}) * weight[t];
      product[t][1] <= $signed({1'b0, window[t][9:0]}) * weight[t];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total[c] = 22'sd32;
      for (int t = 0; t < TAPS; t++) begin
        total[c] = total[c] + 22'(product[t][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    filtered <= {clamp_sample(total[0]), clamp_sample(total[1])};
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
