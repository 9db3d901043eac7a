// Filtered chroma at the slice seams. Each lane's vertical filter output is
// sent to both neighbours. A lane keeps the left neighbour's last positions
// for the start of its line, and the right neighbour's first positions, which
// arrive about a line before they are needed, for the end of it.

module lane_seam_exchange #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        test_scan_en,

  input  logic        v_active,
  input  logic        v_prime,
  input  logic [9:0]  v_count,

  input  logic [19:0] chroma,
  input  logic [19:0] seam_from_left,
  input  logic [19:0] seam_from_right,

  output logic [19:0] seam_left [(CHROMA_TAPS > 2) ? (CHROMA_TAPS - 1) / 2 : 1],
  output logic [19:0] head [CHROMA_TAPS - 1 - (CHROMA_TAPS - 1) / 2],
  output logic [19:0] right [CHROMA_TAPS - 1 - (CHROMA_TAPS - 1) / 2]
);

  localparam int CENTRE = (CHROMA_TAPS - 1) / 2;
  localparam int AHEAD  = CHROMA_TAPS - 1 - CENTRE;

  logic capture;

  assign capture = v_active & ~v_prime;

  // The own and the right neighbour's position k are both in the vertical
  // filter's output register in count 2k + 5 of the line.
  for (genvar k = 0; k < AHEAD; k++) begin : g_head
    logic        head_clk;
    logic [19:0] own;
    logic [19:0] next;

    napoli_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (capture & (v_count == 10'(2 * k + 5))),
      .test_enable (test_scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      own  <= chroma;
      next <= seam_from_right;
    end

    assign head[k]  = own;
    assign right[k] = next;
  end

  // The left neighbour's seam position Wc-1-d is in its output register in
  // count 2 * AHEAD + 4 - 2d.
  for (genvar d = 0; d < CENTRE; d++) begin : g_left
    logic        left_clk;
    logic [19:0] kept;

    napoli_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (capture & (v_count == 10'(2 * AHEAD + 4 - 2 * d))),
      .test_enable (test_scan_en),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge left_clk) begin
      kept <= seam_from_left;
    end

    assign seam_left[CENTRE - 1 - d] = kept;
  end

  if (CENTRE == 0) begin : g_no_left
    assign seam_left[0] = '0;
  end

endmodule
