// Unit testbench of sgdma_tap with the reset and memory BIST blocks behind it
module tap_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import sgdma_pkg::*;

  localparam time TCK_HALF = 10ns;
  localparam time CLK_HALF = 333ps;
  localparam time PCLK_HALF = 5ns;

  localparam logic [5:0] STATUS_FAILED_RUN = 6'b111110;

  // TAP states as the reference model numbers them
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } model_state_t;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic bist_idle = 1'b1;

  logic       tap_tdo;
  logic       tap_tdo_en;
  logic       test_mode;
  logic       bist_request;
  logic [5:0] bist_status;
  logic       clk_reset;
  logic       bridge_reset_clk;
  logic       bridge_reset_pclk;
  logic       bist_hold;
  logic       bist_active;
  logic       bist_done;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic [127:0] bist_wdata;

  int errors = 0;
  int seed = 1;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  sgdma_tap u_tap (
    .tck         (tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .test_mode   (test_mode),
    .bist_request(bist_request),
    .bist_status (bist_status)
  );

  sgdma_reset u_reset (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .clk_reset        (clk_reset),
    .bridge_reset_clk (bridge_reset_clk),
    .bridge_reset_pclk(bridge_reset_pclk)
  );

  // Read data tied to 0, so every run reads ones back as zeros and fails in all macros.
  sgdma_mbist u_mbist (
    .clk         (clk),
    .clk_reset   (clk_reset),
    .test_mode   (test_mode),
    .bist_request(bist_request),
    .bist_status (bist_status),
    .bist_idle   (bist_idle),
    .bist_hold   (bist_hold),
    .bist_active (bist_active),
    .bist_done   (bist_done),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .desc0_rdata ('0),
    .desc1_rdata ('0),
    .log_rdata   ('0)
  );

  task automatic fail(string message);
    errors++;
    $error("%t %s", $time, message);
  endtask

  // A run that hangs fails.
  initial begin
    #(300us);
    fail("the run did not finish in 300us");
    $display("FAIL tap_tb: time limit");
    $finish;
  end

  // TDO and its enable change on the falling edge only
  always @(tap_tdo or tap_tdo_en) begin
    if ($time > 0 && tck !== 1'b0) begin
      fail("TDO or its enable changed while TCK was high");
    end
  end

  // BIST runs
  bit watch_runs = 1'b0;
  int hold_rises = 0;
  int done_pulses = 0;
  logic hold_previous = 1'b0;

  always @(posedge clk) begin
    if (watch_runs) begin
      if (bist_hold && !hold_previous) begin
        hold_rises++;
      end
      if (bist_done) begin
        done_pulses++;
      end
    end
    hold_previous <= bist_hold;
  end

  // reference model of the TAP
  model_state_t model_state = TLR;
  logic [3:0]  model_ir_shift;
  logic [3:0]  model_ir = IR_IDCODE;
  logic [31:0] model_dr;
  logic        model_test_mode = 1'b0;
  bit          model_valid = 1'b0;

  function automatic model_state_t model_next(model_state_t state, logic tms);
    case (state)
      TLR:      return tms ? TLR : RTI;
      RTI:      return tms ? SEL_DR : RTI;
      SEL_DR:   return tms ? SEL_IR : CAP_DR;
      CAP_DR:   return tms ? EX1_DR : SH_DR;
      SH_DR:    return tms ? EX1_DR : SH_DR;
      EX1_DR:   return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EX2_DR : PAUSE_DR;
      EX2_DR:   return tms ? UPD_DR : SH_DR;
      UPD_DR:   return tms ? SEL_DR : RTI;
      SEL_IR:   return tms ? TLR : CAP_IR;
      CAP_IR:   return tms ? EX1_IR : SH_IR;
      SH_IR:    return tms ? EX1_IR : SH_IR;
      EX1_IR:   return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EX2_IR : PAUSE_IR;
      EX2_IR:   return tms ? UPD_IR : SH_IR;
      default:  return tms ? SEL_DR : RTI;
    endcase
  endfunction

  function automatic int model_length(logic [3:0] ir);
    case (ir)
      IR_IDCODE: return 32;
      IR_MBIST:  return 8;
      default:   return 1;
    endcase
  endfunction

  function automatic void model_edge(logic tms, logic tdi);
    model_state_t next;
    int length;
    next = model_next(model_state, tms);
    length = model_length(model_ir);
    case (model_state)
      CAP_IR: model_ir_shift = 4'b0101;
      SH_IR:  model_ir_shift = {tdi, model_ir_shift[3:1]};
      UPD_IR: model_ir = model_ir_shift;
      CAP_DR: begin
        if (model_ir == IR_IDCODE) begin
          model_dr = IDCODE;
        end else if (model_ir == IR_SCAN_CTRL) begin
          model_dr = {31'd0, model_test_mode};
        end else begin
          model_dr = '0;
        end
      end
      SH_DR: begin
        model_dr = model_dr >> 1;
        model_dr[length-1] = tdi;
      end
      UPD_DR: begin
        if (model_ir == IR_SCAN_CTRL) begin
          model_test_mode = model_dr[0];
        end
      end
      default: begin
      end
    endcase
    if (next == TLR) begin
      model_ir = IR_IDCODE;
      model_test_mode = 1'b0;
    end
    model_state = next;
  endfunction

  // One TCK cycle. TMS and TDI change while TCK is low, and the returned TDO is the value
  // that the falling edge before this rising edge put out.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    logic expect_en;
    logic expect_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    if (model_valid) begin
      expect_en = model_state == SH_DR || model_state == SH_IR;
      expect_tdo = model_state == SH_IR ? model_ir_shift[0] : model_dr[0];
      if (tap_tdo_en !== expect_en) begin
        fail($sformatf("tdo_en %b, expected %b in state %s", tap_tdo_en, expect_en, model_state.name()));
      end
      if (expect_en && model_ir != IR_MBIST && tap_tdo !== expect_tdo) begin
        fail($sformatf("tdo %b, expected %b in state %s", tap_tdo, expect_tdo, model_state.name()));
      end
    end
    tck = 1'b1;
    model_edge(tms, tdi);
    #1ps;
    if (model_valid && test_mode !== model_test_mode) begin
      fail($sformatf("test_mode %b, expected %b", test_mode, model_test_mode));
    end
    #(TCK_HALF - 1ps);
    tck = 1'b0;
  endtask

  task automatic tms_reset();
    logic tdo;
    repeat (5) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
  endtask

  // From Run-Test/Idle, shift an instruction and return to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle or Update-DR, shift a data register of the given length and stop
  // in Update-DR, or go on to Run-Test/Idle.
  task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured,
                          input bit to_idle = 1'b1);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    if (to_idle) begin
      tck_cycle(1'b0, 1'b0, tdo);
    end
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b", captured));
    end
  endtask

  task automatic read_mbist(output logic [7:0] status);
    logic [63:0] captured;
    load_ir(IR_MBIST);
    shift_dr(8, 64'd0, captured);
    status = captured[7:0];
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles(80);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Random power-up state with TCK parked: rst_n must not start a run.
  task automatic check_parked_tck();
    $display("random start: test_mode=%b bist_request=%b", test_mode, bist_request);
    clk_cycles(80);
    rst_n = 1'b1;
    presetn = 1'b1;
    watch_runs = 1'b1;
    clk_cycles(4000);
    if (hold_rises != 0 || bist_active || bist_hold) begin
      fail("a run started after rst_n with TCK parked");
    end
    watch_runs = 1'b0;
    hold_rises = 0;
    done_pulses = 0;
  endtask

  // Five cycles with TMS high, taken while rst_n is low as the chip must do it.
  task automatic check_tms_reset();
    logic [63:0] captured;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles(10);
    tms_reset();
    if (test_mode !== 1'b0) begin
      fail($sformatf("test_mode %b after five cycles with TMS high", test_mode));
    end
    model_state = TLR;
    model_ir = IR_IDCODE;
    model_test_mode = 1'b0;
    model_valid = 1'b1;
    clk_cycles(80);
    rst_n = 1'b1;
    presetn = 1'b1;
    watch_runs = 1'b1;
    begin
      logic tdo;
      tck_cycle(1'b0, 1'b0, tdo);
    end
    shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE read %h after Test-Logic-Reset", captured[31:0]));
    end
    clk_cycles(200);
    if (hold_rises != 0) begin
      fail("a run started after the TAP reset");
    end
  endtask

  task automatic check_bypass();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0]  codes [6] = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};
    foreach (codes[index]) begin
      load_ir(codes[index]);
      pattern = {$urandom, $urandom};
      shift_dr(33, pattern, captured);
      if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0]) begin
        fail($sformatf("code %b: bypass returned %h for %h", codes[index], captured[32:0], pattern[31:0]));
      end
    end
  endtask

  task automatic check_scan_ctrl();
    logic [63:0] captured;
    load_ir(IR_SCAN_CTRL);
    shift_dr(1, 64'd1, captured);
    if (captured[0] !== 1'b0 || test_mode !== 1'b1) begin
      fail("SCAN_CTRL did not set test_mode");
    end
    shift_dr(1, 64'd1, captured);
    if (captured[0] !== 1'b1) begin
      fail("SCAN_CTRL did not capture test_mode");
    end

    // A request in test mode never reaches clk.
    load_ir(IR_MBIST);
    shift_dr(8, 64'd1, captured);
    clk_cycles(200);
    load_ir(IR_SCAN_CTRL);
    shift_dr(1, 64'd0, captured);
    if (test_mode !== 1'b0) begin
      fail("SCAN_CTRL did not clear test_mode");
    end
    clk_cycles(200);
    if (hold_rises != 0) begin
      fail("a request made in test mode started a run");
    end

    // Test-Logic-Reset clears test_mode.
    load_ir(IR_SCAN_CTRL);
    shift_dr(1, 64'd1, captured);
    tms_reset();
    if (test_mode !== 1'b0) begin
      fail("Test-Logic-Reset left test_mode set");
    end
    begin
      logic tdo;
      tck_cycle(1'b0, 1'b0, tdo);
    end
  endtask

  task automatic check_mbist();
    logic [7:0]  status;
    logic [63:0] captured;
    read_mbist(status);
    if (status !== 8'h00) begin
      fail($sformatf("MBIST status %h after reset", status));
    end

    // Bit 0 low requests nothing.
    shift_dr(8, 64'hFE, captured);
    clk_cycles(100);
    if (hold_rises != 0) begin
      fail("MBIST update with bit 0 low started a run");
    end

    // The capture two cycles after the request, from Update-DR straight to Capture-DR,
    // must already read busy.
    shift_dr(8, 64'h01, captured, 1'b0);
    shift_dr(8, 64'h00, captured);
    if (captured[0] !== 1'b1) begin
      fail($sformatf("MBIST status %h right after the request, busy expected", captured[7:0]));
    end

    // A second request during the run is ignored.
    shift_dr(8, 64'h01, captured);
    status = 8'h01;
    for (int poll = 0; poll < 40 && status[0]; poll++) begin
      clk_cycles(200);
      shift_dr(8, 64'h00, captured);
      status = captured[7:0];
    end
    if (status !== {2'b00, STATUS_FAILED_RUN}) begin
      fail($sformatf("MBIST status %h after the run, expected %h", status, STATUS_FAILED_RUN));
    end
    if (hold_rises != 1 || done_pulses != 1) begin
      fail($sformatf("%0d runs started and %0d ended, one expected", hold_rises, done_pulses));
    end
  endtask

  // Random TMS and TDI against the reference model
  task automatic random_walk(input int cycles);
    logic tdo;
    for (int index = 0; index < cycles; index++) begin
      tck_cycle(($urandom % 10) < 3, $urandom % 2, tdo);
    end
    tms_reset();
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    check_parked_tck();
    check_tms_reset();
    check_bypass();
    check_scan_ctrl();
    check_mbist();
    random_walk(3000);
    check_bypass();
    if (errors == 0) begin
      $display("PASS tap_tb seed %0d at %0t", seed, $time);
    end else begin
      $display("FAIL tap_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
