// IEEE 1149.1 test access port of the block.
//
// The controller, instruction register and data registers run on the rising edge of tck,
// and TDO with its enable leaves from flops on the falling edge. The flops have no reset,
// so five tck cycles with TMS high bring the controller to Test-Logic-Reset, which selects
// IDCODE and clears test_mode. All data registers share one 32-bit shift register, and
// TDI enters at the selected register's last bit.
module sgdma_tap
  import sgdma_pkg::*;
(
  input  logic       tck,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       tap_tdo_en,
  output logic       test_mode,

  // memory BIST, crossing in sgdma_mbist and here
  output logic       bist_request,
  input  logic [5:0] bist_status
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // The request stays high for three tck cycles, and the busy bit reads 1 over the same
  // cycles, until the status from clk has had time to come back.
  localparam logic [1:0] REQUEST_CYCLES = 2'd3;

  logic [31:0] dr_shift_q;

  // The constraints hold test_mode by case analysis on this flop, so it keeps its name.
  logic test_mode_q;

  // controller
  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      // Only an unknown state in simulation gets here, and TMS high takes it to reset
      // like every other state.
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    state_q <= state_next;
  end

  logic entering_reset;

  assign entering_reset = state_next == TEST_LOGIC_RESET;

  // instruction register
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction changes on entry to Test-Logic-Reset, so that five cycles with TMS
  // high are enough to select IDCODE.
  always_ff @(posedge tck) begin
    if (entering_reset) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  logic select_idcode;
  logic select_mbist;
  logic select_scan_ctrl;

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_mbist = ir_q == IR_MBIST;
  assign select_scan_ctrl = ir_q == IR_SCAN_CTRL;

  // status from clk
  logic [5:0] status_tck;

  sgdma_sync #(.WIDTH(6)) u_status_tck (
    .clk       (tck),
    .d         (bist_status),
    .force_idle(1'b0),
    .q         (status_tck)
  );

  // request to clk
  logic [1:0] request_count_q;
  logic       bist_request_q;
  logic       request_now;
  logic [1:0] request_count_next;

  assign request_now = state_q == UPDATE_DR && select_mbist && dr_shift_q[0];

  always_comb begin
    if (entering_reset) begin
      request_count_next = '0;
    end else if (request_now) begin
      request_count_next = REQUEST_CYCLES;
    end else if (request_count_q != 2'd0) begin
      request_count_next = request_count_q - 2'd1;
    end else begin
      request_count_next = '0;
    end
  end

  // Only an update can raise the request, so a random power-up count never does.
  always_ff @(posedge tck) begin
    request_count_q <= request_count_next;
    bist_request_q <= request_count_next != 2'd0 && (request_now || bist_request_q);
  end

  assign bist_request = bist_request_q;

  // data registers
  logic [7:0] mbist_capture;

  assign mbist_capture = {2'b00, status_tck[5:1], status_tck[0] || bist_request_q};

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_q <= IDCODE;
      end else if (select_mbist) begin
        dr_shift_q <= {24'd0, mbist_capture};
      end else if (select_scan_ctrl) begin
        dr_shift_q <= {31'd0, test_mode_q};
      end else begin
        dr_shift_q <= '0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift_q <= {tap_tdi, dr_shift_q[31:1]};
      end else if (select_mbist) begin
        dr_shift_q[7:0] <= {tap_tdi, dr_shift_q[7:1]};
      end else begin
        dr_shift_q[0] <= tap_tdi;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (entering_reset) begin
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_scan_ctrl) begin
      test_mode_q <= dr_shift_q[0];
    end
  end

  assign test_mode = test_mode_q;

  // TDO on the falling edge
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck) begin
    tdo_q <= state_q == SHIFT_IR ? ir_shift_q[0] : dr_shift_q[0];
    tdo_en_q <= state_q == SHIFT_IR || state_q == SHIFT_DR;
  end

  assign tap_tdo = tdo_q;
  assign tap_tdo_en = tdo_en_q;

endmodule
