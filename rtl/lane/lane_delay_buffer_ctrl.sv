// Delay buffer control. Six luma samples and the marks of two slots make a
// word, written when the sixth sample is in the input register and read back
// 428 words later, so that each sample reaches the output registers 2,571
// steps after it was taken in.

module lane_delay_buffer_ctrl (
  input  logic        clk,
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

  localparam logic [8:0] DELAY_WORDS = 9'd428;

  // Slot marks: 0 no group, 1 group, 2 group starting a line, 3 group
  // starting the frame.
  logic [49:0] luma;
  logic [1:0]  mark [2];
  logic [1:0]  in_mark;
  logic [63:0] word;
  logic [2:0]  slot;

  assign in_mark = ~in_valid ? 2'd0 : (in_frame_start ? 2'd3 : (in_line_start ? 2'd2 : 2'd1));

  always_ff @(posedge clk) begin
    if (phase6 != 3'd5) begin
      luma[10 * phase6 +: 10] <= in_luma;
    end
    if (phase6 == 3'd0) begin
      mark[0] <= in_mark;
    end
    if (phase6 == 3'd3) begin
      mark[1] <= in_mark;
    end
  end

  assign mem_req   = step & framing & ((phase6 == 3'd5) | (phase6 == 3'd0));
  assign mem_write = (phase6 == 3'd5);
  assign mem_addr  = (phase6 == 3'd5) ? word_count : word_count - DELAY_WORDS;
  assign mem_wdata = {mark[1], mark[0], in_luma, luma};

  always_ff @(posedge clk) begin
    if (phase6 == 3'd2) begin
      word <= mem_rdata;
    end
  end

  // Sample of this step's output
  always_comb begin
    slot = (phase6 >= 3'd3) ? phase6 - 3'd3 : phase6 + 3'd3;
  end

  assign out_luma  = word[10 * slot +: 10];
  assign out_mark  = (slot < 3'd3) ? word[61:60] : word[63:62];
  assign out_first = (slot == 3'd0) | (slot == 3'd3);

endmodule
