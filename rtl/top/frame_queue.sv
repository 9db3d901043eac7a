// Four-entry queue of frame settings between the parser and the scheduler

module frame_queue #(
  parameter int WIDTH = 182
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_settings,
  output logic             full,

  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head_settings,

  input  logic             clear
);

  // Packed, so that synthesis keeps each flop under its RTL bit: as an
  // unpacked array it became a memory whose constant lanes were dropped and
  // the remaining bits renumbered.
  logic [3:0][WIDTH-1:0] entries;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [2:0]       count;
  logic             do_push;
  logic             do_pop;

  assign do_push = push & ~full;
  assign do_pop  = pop & valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index + {1'b0, do_push};
      read_index  <= read_index + {1'b0, do_pop};
      count       <= count + {2'd0, do_push} - {2'd0, do_pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (do_push && write_index == 2'(entry)) begin
        entries[entry] <= push_settings;
      end
    end
  end

  assign full          = (count == 3'd4);
  assign valid         = (count != 3'd0);
  assign head_settings = entries[read_index];

endmodule
