// Output registers of an upsampler lane and the empty flag

module lane_output_regs (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        armed,
  input  logic [8:0]  last_position,

  input  logic [9:0]  out_luma,
  input  logic [1:0]  out_mark,
  input  logic        out_first,
  input  logic [19:0] chroma,
  input  logic        in_valid,

  output logic        pix_valid,
  output logic [29:0] pix_data,
  output logic        pix_line_start,
  output logic        pix_frame_start,
  output logic        empty
);

  // idle counts the steps since a pixel was last in the input register and
  // reaches 2,572 in the step that loads that pixel into the output registers.
  localparam logic [11:0] IN_FLIGHT = 12'd2572;

  logic [9:0]  column;
  logic [9:0]  this_column;
  logic        line_start;
  logic        valid;
  logic [11:0] idle;

  assign line_start  = out_first & out_mark[1];
  assign this_column = line_start ? 10'd0 : column;
  assign valid       = step & armed & (out_mark != 2'd0) & (this_column <= {last_position, 1'b1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else begin
      column <= this_column + 10'd1;
    end
  end

  // The output registers run on the core clock, so that a pixel is on the
  // pins for one clock even when no step follows.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid       <= 1'b0;
      pix_data        <= '0;
      pix_line_start  <= 1'b0;
      pix_frame_start <= 1'b0;
    end else begin
      pix_valid       <= valid;
      pix_data        <= valid ? {out_luma, chroma} : 30'd0;
      pix_line_start  <= valid & line_start;
      pix_frame_start <= valid & line_start & (out_mark == 2'd3);
    end
  end

  // Empty once the last pixel taken in has left the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= IN_FLIGHT;
    end else if (in_valid) begin
      idle <= 12'd1;
    end else if (idle != IN_FLIGHT) begin
      idle <= idle + 12'd1;
    end
  end

  assign empty = (idle == IN_FLIGHT) & ~pix_valid;

endmodule
