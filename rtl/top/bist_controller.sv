// Runs memory BIST on request from the TAP. It first stops traffic, waits
// until no chunk word, advance or lane step has moved for 128 clocks, and
// then starts the eight engines, the lanes' two clocks after the slices'
// through the lane links. Done and the 16 fail bits are kept, and traffic
// stays stopped, until the next core reset, so a request after the first one
// is ignored until then.

module bist_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_request,
  output logic        start_ack,

  input  logic        activity,
  output logic        traffic_stop,

  output logic        bist_start,
  input  logic [3:0]  slice_done,
  input  logic [7:0]  slice_fail,
  input  logic [3:0]  lane_done,
  input  logic [7:0]  lane_fail,

  output logic        done,
  output logic [15:0] fail
);

  typedef enum logic [1:0] {
    IDLE,
    STOP,
    RUN,
    FINISHED
  } state_t;

  state_t     state;
  logic       request;
  logic [6:0] quiet_count;
  logic       all_done;

  // Start request from jtag_tck, acknowledged by echoing it back
  napoli_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request)
  );

  assign all_done = (&slice_done) & (&lane_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      start_ack    <= 1'b0;
      quiet_count  <= '0;
      traffic_stop <= 1'b0;
      bist_start   <= 1'b0;
      done         <= 1'b0;
      fail         <= '0;
    end else begin
      start_ack  <= request;
      bist_start <= 1'b0;

      case (state)
        IDLE: begin
          if (request && !start_ack) begin
            state        <= STOP;
            traffic_stop <= 1'b1;
          end
        end

        // The slices' readers and the lanes finish their last accesses within a
        // few clocks of the last word or step, so 128 quiet clocks leave every
        // memory idle before its enable changes.
        STOP: begin
          if (activity) begin
            quiet_count <= '0;
          end else if (quiet_count == 7'd127) begin
            state      <= RUN;
            bist_start <= 1'b1;
          end else begin
            quiet_count <= quiet_count + 7'd1;
          end
        end

        RUN: begin
          if (all_done && !bist_start) begin
            state   <= FINISHED;
            done    <= 1'b1;
            for (int i = 0; i < 4; i++) begin
              fail[2 * i]     <= slice_fail[2 * i];
              fail[2 * i + 1] <= slice_fail[2 * i + 1];
              fail[8 + i]     <= lane_fail[2 * i];
              fail[12 + i]    <= lane_fail[2 * i + 1];
            end
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

endmodule
