// Four-entry queue of rate-buffer item descriptors (kind, length)

module slice_item_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       push,
  input  logic [1:0] push_kind,
  input  logic [7:0] push_length,

  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_kind,
  output logic [7:0] head_length,
  output logic [2:0] count
);

  logic [1:0] kind   [4];
  logic [7:0] length [4];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic       do_pop;

  assign do_pop      = pop & head_valid;
  assign head_valid  = count != 3'd0;
  assign head_kind   = kind[read_index];
  assign head_length = length[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      kind[write_index]   <= push_kind;
      length[write_index] <= push_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
    end else if (clear) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (do_pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, do_pop};
    end
  end

endmodule
