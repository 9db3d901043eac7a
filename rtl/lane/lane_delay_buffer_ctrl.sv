// Delay buffer control. Six luma samples and the marks of two slots make a
// word, written when the sixth sample is in the input register and read back
// 428 words later, so that each sample reaches the output registers 2,571
// steps after it was taken in. The ring is 428 words long, so a turn reads
// the word at its own write address just before writing it.

module lane_delay_buffer_ctrl (
  input  logic        clk,
  input  logic        test_scan_en,
  input  logic        step,
  input  logic        framing,
  input  logic [2:0]  phase6,
  input  logic [8:0]  word_count,

  input  logic        in_valid,
  input  logic        in_line_start,
  input  logic        in_frame_start,
  input  logic [9:0]  in_luma,

  output logic        mem_req,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic [9:0]  out_luma,
  output logic [1:0]  out_mark,
  output logic        out_first
);

  // Slot marks: 0 no group, 1 group, 2 group starting a line, 3 group
  // starting the frame.
  logic [49:0] luma;
  logic [1:0]  mark [2];
  logic [1:0]  in_mark;
  logic [63:0] word;
  logic [2:0]  slot;

  assign in_mark = ~in_valid ? 2'd0 : (in_frame_start ? 2'd3 : (in_line_start ? 2'd2 : 2'd1));

  // Samples of the word
  for (genvar j = 0; j < 5; j++) begin : g_sample
    logic        sample_clk;
    logic [9:0]  sample;

    napoli_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (phase6 == 3'(j)),
      .test_enable (test_scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample <= in_luma;
    end

    assign luma[10 * j +: 10] = sample;

    // The slot marks are taken with the first sample of each slot.
    if (j == 0 || j == 3) begin : g_mark
      logic [1:0] slot_mark;

      always_ff @(posedge sample_clk) begin
        slot_mark <= in_mark;
      end

      assign mark[j / 3] = slot_mark;
    end
  end

  assign mem_req   = step & framing & ((phase6 == 3'd5) | (phase6 == 3'd0));
  assign mem_write = (phase6 == 3'd5);
  assign mem_addr  = word_count;
  assign mem_wdata = {mark[1], mark[0], in_luma, luma};

  logic word_clk;

  napoli_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (phase6 == 3'd2),
    .test_enable (test_scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= mem_rdata;
  end

  // Sample of this step's output
  always_comb begin
    slot = (phase6 >= 3'd3) ? phase6 - 3'd3 : phase6 + 3'd3;
  end

  assign out_luma  = word[10 * slot +: 10];
  assign out_mark  = (slot < 3'd3) ? word[61:60] : word[63:62];
  assign out_first = (slot == 3'd0) | (slot == 3'd3);

endmodule
