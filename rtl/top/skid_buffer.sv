// Two-entry skid buffer with in_ready straight from a register

module skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             pop;
  logic             head_load;
  logic             spare_load;

  assign in_ready = ~spare_valid;
  assign take     = in_valid & in_ready;
  assign pop      = out_valid & out_ready;

  // The head takes the spare word, or the incoming one when the spare is
  // empty, whenever it is free or leaving. An incoming word that finds the
  // head held waits in the spare.
  assign head_load  = (~out_valid | pop) & (spare_valid | take);
  assign spare_load = take & out_valid & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end

      if (spare_valid) begin
        spare_valid <= ~pop;
      end else begin
        spare_valid <= spare_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
