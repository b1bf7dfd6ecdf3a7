// TAP driver on tck, with a model of the controller to check tdo_en
module sgdma_tb_tap
  import sgdma_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  bit tracking = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo_en follows the state entered on the previous rising edge
  always @(posedge tck) begin
    if (tracking) begin
      if (tdo_en !== (state == SHIFT_DR || state == SHIFT_IR)) begin
        fail($sformatf("tap_tdo_en is %0b in TAP state %s", tdo_en, state.name()));
      end
      state <= next_state(state, tms);
    end
  end

  // Callers post scans and wait for their ticket, so that each sequence exists once.
  localparam int RESET = 0;
  localparam int IDLE = 1;
  localparam int SCAN_IR = 2;
  localparam int SCAN_DR = 3;
  localparam int WALK = 4;
  localparam int WALK_STEPS = 128;

  typedef struct {
    int                      kind;
    int                      length;
    logic [63:0]             data;
    logic [WALK_STEPS-1:0]   modes;
    logic [WALK_STEPS-1:0]   inputs;
  } request_t;

  request_t               requests [$];
  int                     posted = 0;
  int                     completed = 0;
  logic [63:0]            result;
  logic [WALK_STEPS-1:0]  walk_result;

  function automatic int post(int kind, int length, logic [63:0] data);
    request_t request;
    request.kind = kind;
    request.length = length;
    request.data = data;
    request.modes = '0;
    request.inputs = '0;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  // One tck cycle: TMS and TDI change on the falling edge, TDO is read on the rising edge.
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    out = tdo;
  endtask

  // Scans start and end in Run-Test/Idle. Five rising edges with TMS high reach
  // Test-Logic-Reset from any state.
  initial begin
    forever begin
      request_t request;
      bit out;
      logic [63:0] captured;
      wait (requests.size() != 0);
      request = requests.pop_front();
      captured = '0;
      case (request.kind)
        RESET: begin
          tracking = 1'b0;
          repeat (5) begin
            step(1'b1, 1'b0, out);
          end

          // Judge tdo_en from the next rising edge, once it has had a falling edge to settle.
          @(negedge tck);
          state = TEST_LOGIC_RESET;
          tracking = 1'b1;
        end
        IDLE: begin
          repeat (request.length) begin
            step(1'b0, 1'b0, out);
          end
        end
        WALK: begin
          walk_result = '0;
          for (int position = 0; position < request.length; position++) begin
            step(request.modes[position], request.inputs[position], out);
            walk_result[position] = out;
          end
        end
        default: begin
          step(1'b1, 1'b0, out);
          if (request.kind == SCAN_IR) begin
            step(1'b1, 1'b0, out);
          end
          step(1'b0, 1'b0, out);
          step(1'b0, 1'b0, out);
          for (int position = 0; position < request.length; position++) begin
            step(position == request.length - 1, request.data[position], out);
            captured[position] = out;
          end
          step(1'b1, 1'b0, out);
          step(1'b0, 1'b0, out);
        end
      endcase
      result = captured;
      completed++;
    end
  end

  task automatic reset_tap();
    int ticket;
    ticket = post(RESET, 0, '0);
    wait (completed >= ticket);
  endtask

  task automatic idle(input int cycles);
    int ticket;
    ticket = post(IDLE, cycles, '0);
    wait (completed >= ticket);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    int ticket;
    ticket = post(SCAN_IR, 4, 64'(code));
    wait (completed >= ticket);
    captured = result[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    int ticket;
    ticket = post(SCAN_DR, length, data);
    wait (completed >= ticket);
    captured = result;
  endtask

  // Any path through the controller: TMS and TDI for each rising edge, and TDO as it was
  // sampled on that edge. The caller ends it where it began.
  task automatic walk(input int steps, input logic [WALK_STEPS-1:0] modes, input logic [WALK_STEPS-1:0] inputs,
                      output logic [WALK_STEPS-1:0] outputs);
    request_t request;
    int ticket;
    request.kind = WALK;
    request.length = steps;
    request.data = '0;
    request.modes = modes;
    request.inputs = inputs;
    requests.push_back(request);
    posted++;
    ticket = posted;
    wait (completed >= ticket);
    outputs = walk_result;
  endtask

  function automatic bit in_update_dr();
    return tracking && state == UPDATE_DR;
  endfunction

  function automatic bit in_shift_dr();
    return tracking && state == SHIFT_DR;
  endfunction

endmodule
