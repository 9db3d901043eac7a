// Runs the four slices and four lanes in lockstep. A frame starts when the
// frame queue has an entry, every slice is ready and every lane is empty, and
// then one advance goes to all slices whenever all four are ready, at most one
// in three clocks. The lanes step in the three clocks starting four clocks
// after each advance, and after the frame's last group (or an abort) in every
// clock until they are empty.

module decode_scheduler #(
  parameter int WIDTH = 182
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       sched_ready,
  output logic             sched_advance,

  output logic             lane_step,
  output logic             lane_frame_begin,
  output logic [WIDTH-1:0] lane_settings,
  input  logic [3:0]       lane_empty,

  input  logic             frame_valid,
  input  logic [WIDTH-1:0] frame_settings,
  output logic             frame_pop,

  input  logic             stream_abort,
  input  logic [3:0]       flush_taken,
  input  logic             hold,
  output logic             active
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TAIL,
    DRAIN
  } state_t;

  // After an abort a slice may still show the ready of its old frame until
  // it has taken its flush. We wait for the flush to go in and for the ready
  // to drop once before that slice counts for a frame start again. After a
  // time-out the flush can go in with the abort itself.
  typedef enum logic [1:0] {
    CURRENT,
    FLUSH_WAIT,
    READY_WAIT
  } stale_t;

  state_t      state;
  stale_t      stale [4];
  logic [5:1]  advance_age;
  logic [9:0]  group_x;
  logic [10:0] group_line;

  logic        all_ready;
  logic        all_empty;
  logic        any_stale;
  logic        start;
  logic        advance_next;
  logic        tail_done;
  logic        drain_step;
  logic        line_end;
  logic        frame_end;

  logic [9:0]  slice_width;
  logic [10:0] pic_height;

  assign slice_width = lane_settings[9:0];
  assign pic_height  = lane_settings[20:10];

  assign all_ready = &sched_ready;
  assign all_empty = &lane_empty;

  always_comb begin
    any_stale = 1'b0;
    for (int i = 0; i < 4; i++) begin
      any_stale = any_stale | (stale[i] != CURRENT);
    end
  end

  // Decisions
  assign start        = (state == IDLE) & ~hold & ~stream_abort & frame_valid & all_ready & all_empty & ~any_stale;
  assign advance_next = (state == RUN) & ~hold & ~stream_abort & all_ready & ~sched_advance & ~advance_age[1];
  // The drain starts six clocks after the last advance, so its first step
  // directly follows the last slot's third step.
  assign tail_done    = ~sched_advance & ~(|advance_age);
  assign drain_step   = ~hold & ~all_empty & (((state == TAIL) & tail_done) | (state == DRAIN));
  assign line_end     = ({1'b0, group_x} + 11'd3 >= {1'b0, slice_width});
  assign frame_end    = line_end & (group_line + 11'd1 == pic_height);

  assign frame_pop = start;
  assign active    = sched_advance | lane_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      sched_advance    <= 1'b0;
      advance_age      <= '0;
      lane_step        <= 1'b0;
      lane_frame_begin <= 1'b0;
      group_x          <= '0;
      group_line       <= '0;
    end else begin
      sched_advance    <= advance_next;
      advance_age      <= {advance_age[4:1], sched_advance};
      lane_step        <= advance_age[3] | advance_age[4] | advance_age[5] | drain_step;
      lane_frame_begin <= start;

      case (state)
        IDLE: begin
          group_x    <= '0;
          group_line <= '0;
          if (start) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (stream_abort) begin
            state <= TAIL;
          end else if (advance_next) begin
            if (line_end) begin
              group_x    <= '0;
              group_line <= group_line + 11'd1;
            end else begin
              group_x <= group_x + 10'd3;
            end
            if (frame_end) begin
              state <= TAIL;
            end
          end
        end

        TAIL: begin
          if (tail_done && !hold && all_empty) begin
            state <= IDLE;
          end else if (tail_done && !hold) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (all_empty) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Settings of the frame in the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_settings <= '0;
    end else if (start) begin
      lane_settings <= frame_settings;
    end
  end

  // Slices left over from an aborted frame
  for (genvar i = 0; i < 4; i++) begin : g_stale
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[i] <= CURRENT;
      end else if (stream_abort && flush_taken[i]) begin
        stale[i] <= READY_WAIT;
      end else if (stream_abort) begin
        stale[i] <= FLUSH_WAIT;
      end else begin
        case (stale[i])
          FLUSH_WAIT: begin
            if (flush_taken[i]) begin
              stale[i] <= READY_WAIT;
            end
          end
          READY_WAIT: begin
            if (!sched_ready[i]) begin
              stale[i] <= CURRENT;
            end
          end
          default: begin
            stale[i] <= CURRENT;
          end
        endcase
      end
    end
  end

endmodule
