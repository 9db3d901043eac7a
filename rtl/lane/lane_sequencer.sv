// Frame step count, line sizes and the two line timers of an upsampler lane.
// The frame count follows the pixel in the input register from the frame's
// first pixel on. The vertical timer starts on a priming line, so that word 0
// and the seam samples of line 0 are fetched before line 0 begins, and the
// horizontal timer starts with the window of line 0 and then runs free. The
// vertical timer counts the steps left in its line as well, so that the turns
// near the line end are fixed counts of that number.

module lane_sequencer #(
  parameter int CHROMA_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [9:0]  slice_width,
  input  logic [10:0] pic_height,
  input  logic        frame_start_load,

  output logic        framing,
  output logic        armed,
  output logic [2:0]  phase6,
  output logic [8:0]  word_count,

  output logic [6:0]  line_words,
  output logic [1:0]  last_slot,
  output logic [8:0]  last_position,

  output logic        v_begin,
  output logic        v_active,
  output logic        v_prime,
  output logic        v_last,
  output logic        v_odd,
  output logic        v_near_wrap,
  output logic        v_wrap,
  output logic [9:0]  v_count,
  output logic [9:0]  v_left,

  output logic        h_active,
  output logic [9:0]  h_count
);

  localparam int CENTRE = (CHROMA_TAPS - 1) / 2;
  localparam int AHEAD  = CHROMA_TAPS - 1 - CENTRE;

  // The vertical timer starts on the priming line with 83 steps left (count
  // P - 84), in the frame's step 2479 - 2 * AHEAD, and the horizontal one in
  // step 2568. The frame's first pixel leaves in step 2572.
  localparam logic [11:0] V_START     = 12'(2478 - 2 * AHEAD);
  localparam logic [11:0] H_START     = 12'd2567;
  localparam logic [11:0] FIRST_OUT   = 12'd2571;
  localparam logic [9:0]  PRIME_LEFT  = 10'd83;
  localparam logic [8:0]  DELAY_WORDS = 9'd428;

  logic [11:0] frame_count;
  logic [10:0] v_line;
  logic [9:0]  period_last;

  // Sizes of the frame
  // With Wc = 3q + r a line takes P = 6q + 3r steps and Lw = q + (r != 0)
  // chroma words. q and r come from a long division by 3, one bit of Wc at a
  // time. The settings hold still for the whole frame, so the two stages
  // below have settled by the frame's third step.
  logic [8:0]  chroma_width;
  logic [8:0]  quotient;
  logic [1:0]  rest;
  logic [6:0]  third;
  logic [1:0]  remainder;

  assign chroma_width = slice_width[9:1];

  always_comb begin
    logic [2:0] partial;
    rest = '0;
    for (int i = 8; i >= 0; i--) begin
      partial     = {rest, chroma_width[i]};
      quotient[i] = (partial >= 3'd3);
      rest        = quotient[i] ? 2'(partial - 3'd3) : partial[1:0];
    end
  end

  always_ff @(posedge clk) begin
    third         <= quotient[6:0];
    remainder     <= rest;
    period_last   <= 10'(third * 6) + 10'(remainder * 3) - 10'd1;
    line_words    <= third + 7'(remainder != 2'd0);
    last_slot     <= (remainder == 2'd0) ? 2'd2 : remainder - 2'd1;
    last_position <= chroma_width - 9'd1;
  end

  // Frame step count of the pixel in the input register
  // The delay buffer is a ring of 428 words, so the word read back in a
  // turn is the one that the same turn's write replaces.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing     <= 1'b0;
      frame_count <= '1;
      phase6      <= '0;
      word_count  <= '0;
    end else if (frame_start_load) begin
      framing     <= 1'b1;
      frame_count <= '0;
      phase6      <= '0;
      word_count  <= '0;
    end else if (restart) begin
      framing     <= 1'b0;
      frame_count <= '1;
    end else begin
      if (frame_count != '1) begin
        frame_count <= frame_count + 12'd1;
      end
      if (phase6 == 3'd5) begin
        phase6     <= '0;
        word_count <= (word_count == DELAY_WORDS - 9'd1) ? 9'd0 : word_count + 9'd1;
      end else begin
        phase6 <= phase6 + 3'd1;
      end
    end
  end

  assign armed = framing & (frame_count >= FIRST_OUT);

  // Vertical timer
  // The count of the priming line is not used, so it starts from 0.
  assign v_begin     = framing & (frame_count == V_START);
  assign v_wrap      = v_active & (v_left == 10'd0);
  assign v_near_wrap = v_active & (v_left == 10'd1);
  assign v_last      = ~v_prime & (v_line == pic_height - 11'd1);
  assign v_odd       = v_prime | v_line[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_active <= 1'b0;
      v_prime  <= 1'b0;
      v_count  <= '0;
      v_left   <= '0;
      v_line   <= '0;
    end else if (restart) begin
      v_active <= 1'b0;
    end else if (v_begin) begin
      v_active <= 1'b1;
      v_prime  <= 1'b1;
      v_count  <= '0;
      v_left   <= PRIME_LEFT;
      v_line   <= '0;
    end else if (v_wrap) begin
      v_count <= '0;
      v_left  <= period_last;
      if (v_prime) begin
        v_prime <= 1'b0;
      end else if (v_last) begin
        v_active <= 1'b0;
      end else begin
        v_line <= v_line + 11'd1;
      end
    end else if (v_active) begin
      v_count <= v_count + 10'd1;
      v_left  <= v_left - 10'd1;
    end
  end

  // Horizontal timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_active <= 1'b0;
      h_count  <= '0;
    end else if (restart) begin
      h_active <= 1'b0;
    end else if (framing && frame_count == H_START) begin
      h_active <= 1'b1;
      h_count  <= '0;
    end else if (h_active) begin
      h_count <= (h_count == period_last) ? 10'd0 : h_count + 10'd1;
    end
  end

endmodule
