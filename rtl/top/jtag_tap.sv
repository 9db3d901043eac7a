// IEEE 1149.1 TAP with a 4-bit instruction register and the IDCODE, BYPASS,
// BIST_CTRL, BIST_STATUS and STATUS data registers. It runs on jtag_tck and is
// reset directly by jtag_trst_n. Status from the other domains comes through
// synchronizers. The instruction and BIST_CTRL take effect on the rising edge
// that leaves Update-IR or Update-DR.

module jtag_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  input  logic [7:0]  malformed_gray,
  input  logic [7:0]  slice_error_gray,
  input  logic        traffic_stopped,
  input  logic        link_ready
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1D5C0001;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] BIST_CTRL   = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] STATUS      = 4'b1010;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;

  // Controller
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR;
        SELECT_DR:        state_next = SELECT_IR;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR;
        SELECT_IR:        state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        UPDATE_IR:        state_next = SELECT_DR;
        default:          state_next = TEST_LOGIC_RESET;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR:        state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR:        state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        UPDATE_IR:        state_next = RUN_TEST_IDLE;
        default:          state_next = TEST_LOGIC_RESET;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction       <= IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0101;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          instruction       <= instruction;
      endcase
    end
  end

  // Status crossings
  logic        done_synced;
  logic        done_settled;
  logic [15:0] fail_synced;
  logic [7:0]  malformed_synced;
  logic [7:0]  slice_error_synced;
  logic        stopped_synced;
  logic        link_ready_synced;
  logic        ack_synced;
  logic [7:0]  malformed_binary;
  logic [7:0]  slice_error_binary;

  napoli_sync #(.WIDTH(19)) u_core_bits_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bist_ack, traffic_stopped, bist_done, bist_fail}),
    .q     ({ack_synced, stopped_synced, done_synced, fail_synced})
  );

  napoli_sync #(.WIDTH(16)) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({slice_error_gray, malformed_gray}),
    .q     ({slice_error_synced, malformed_synced})
  );

  napoli_sync u_link_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_ready),
    .q     (link_ready_synced)
  );

  // The fail bits change in the same core clock as done, but each bit's
  // synchronizer may resolve one TCK later than done's. done is therefore
  // shown one TCK late, and the fail bits are read only behind it. Running is
  // derived from traffic_stopped, which rises at the start and never in the
  // same core clock as done, so the two status bits never disagree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_settled <= 1'b0;
    end else begin
      done_settled <= done_synced;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      malformed_binary[b]   = ^(malformed_synced >> b);
      slice_error_binary[b] = ^(slice_error_synced >> b);
    end
  end

  // Data registers
  always_comb begin
    case (instruction)
      IDCODE:      data_capture = IDCODE_VALUE;
      BIST_STATUS: data_capture = {14'd0, stopped_synced & ~done_settled, done_settled, fail_synced & {16{done_settled}}};
      STATUS:      data_capture = {14'd0, stopped_synced, link_ready_synced, slice_error_binary, malformed_binary};
      default:     data_capture = '0;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE:              data_shifted = {tdi, data_shift[31:1]};
      BIST_STATUS, STATUS: data_shifted = {14'd0, tdi, data_shift[17:1]};
      default:             data_shifted = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: data_shift <= data_capture;
        SHIFT_DR:   data_shift <= data_shifted;
        default:    data_shift <= data_shift;
      endcase
    end
  end

  // BIST start request
  // The start is a level held until the core echoes it, not a toggle. A
  // toggle would be cleared by jtag_trst_n, and the core would take that
  // change for a new start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (ack_synced) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == BIST_CTRL) && data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // Test data out, changed on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= instruction_shift[0];
        SHIFT_DR: tdo <= data_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
