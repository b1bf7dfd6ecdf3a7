// March C- memory BIST over the two descriptor SRAMs and the log SRAM at once.
//
// A request from the TAP raises bist_hold, and the run starts once bist_idle has been
// high for four cycles in a row. The sequencer then issues one operation per cycle from
// registers to all three macros: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.
// Each wrapper registers the operation once more beside its macro, and each macro's read
// data is registered and compared in a stage of its own next to it. The three fault flags
// are kept until the next run, and the fail flag joins them a cycle later.
module sgdma_mbist (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         test_mode,

  // TAP side
  input  logic         bist_request,
  output logic [5:0]   bist_status,

  // datapath side
  input  logic         bist_idle,
  output logic         bist_hold,
  output logic         bist_active,
  output logic         bist_done,

  // SRAM wrappers
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [127:0] desc0_rdata,
  input  logic [127:0] desc1_rdata,
  input  logic [63:0]  log_rdata
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    WAIT_IDLE = 2'd1,
    RUN       = 2'd2,
    DRAIN     = 2'd3
  } bist_state_t;

  localparam logic [1:0] IDLE_CYCLES_LAST = 2'd3;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // The drain covers the six stages from an operation to the fail flag and then two more
  // cycles, so that the fault bits settle before busy falls in the status sent to tck.
  localparam logic [3:0] DRAIN_LAST = 4'd8;

  // request from tck
  logic request_clk;
  logic request_previous_q;
  logic request_rise;

  sgdma_sync u_request_clk (
    .clk       (clk),
    .d         (bist_request),
    .force_idle(test_mode),
    .q         (request_clk)
  );

  // The reference register loads in every cycle, reset included, so a request level that
  // was already high at power-up never starts a run.
  always_ff @(posedge clk) begin
    request_previous_q <= request_clk;
  end

  assign request_rise = request_clk && !request_previous_q;

  // control
  bist_state_t state_q;
  logic [1:0]  idle_count_q;
  logic [3:0]  drain_count_q;
  logic        hold_q;
  logic        active_q;
  logic        done_pulse_q;
  logic        done_flag_q;

  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;

  logic        two_operations;
  logic        descending;
  logic        operation_write;
  logic        write_value;
  logic        expect_value;
  logic        last_address;
  logic        last_operation;
  logic        start_run;

  assign two_operations = element_q != 3'd0 && element_q != ELEMENT_LAST;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign operation_write = element_q == 3'd0 || second_q;
  assign write_value = element_q == 3'd1 || element_q == 3'd3;
  assign expect_value = element_q == 3'd2 || element_q == 3'd4;
  assign last_address = descending ? address_q == 8'd0 : address_q == 8'd255;
  assign last_operation = element_q == ELEMENT_LAST && last_address;
  assign start_run = state_q == WAIT_IDLE && idle_count_q == IDLE_CYCLES_LAST && bist_idle;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state_q <= IDLE;
      idle_count_q <= '0;
      drain_count_q <= '0;
      hold_q <= 1'b0;
      active_q <= 1'b0;
      done_pulse_q <= 1'b0;
      done_flag_q <= 1'b0;
    end else begin
      done_pulse_q <= 1'b0;
      case (state_q)
        IDLE: begin
          idle_count_q <= '0;
          if (request_rise) begin
            state_q <= WAIT_IDLE;
            hold_q <= 1'b1;
          end
        end
        WAIT_IDLE: begin
          if (!bist_idle) begin
            idle_count_q <= '0;
          end else if (idle_count_q != IDLE_CYCLES_LAST) begin
            idle_count_q <= idle_count_q + 2'd1;
          end
          if (start_run) begin
            state_q <= RUN;
            active_q <= 1'b1;
          end
        end
        RUN: begin
          drain_count_q <= '0;
          if (last_operation) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count_q <= drain_count_q + 4'd1;
          if (drain_count_q == DRAIN_LAST) begin
            state_q <= IDLE;
            hold_q <= 1'b0;
            active_q <= 1'b0;
            done_pulse_q <= 1'b1;
            done_flag_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (state_q != RUN) begin
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
    end else if (two_operations && !second_q) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (last_address) begin
        element_q <= element_q + 3'd1;
        address_q <= element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
      end else if (descending) begin
        address_q <= address_q - 8'd1;
      end else begin
        address_q <= address_q + 8'd1;
      end
    end
  end

  // operation registers
  // Every bit of a March C- write has the same value, so one flop carries the data.
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         write_value_q;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= state_q == RUN;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= operation_write;
    addr_q <= address_q;
    write_value_q <= write_value;
  end

  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_wdata = {128{write_value_q}};

  // read check: issue, wrapper register, macro, then one copy per macro
  logic [2:0] check_q;
  logic [2:0] expect_q;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[1:0], state_q == RUN && !operation_write};
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= {expect_q[1:0], expect_value};
  end

  // one compare per macro
  // Each macro gets its own copy of the check and the expected value, so that the wire to
  // the far log SRAM runs from register to register and the compare sits by its macro.
  logic         desc0_check_q;
  logic         desc1_check_q;
  logic         log_check_q;
  logic         desc0_expect_q;
  logic         desc1_expect_q;
  logic         log_expect_q;
  logic [127:0] desc0_data_q;
  logic [127:0] desc1_data_q;
  logic [63:0]  log_data_q;
  logic         desc0_mismatch_q;
  logic         desc1_mismatch_q;
  logic         log_mismatch_q;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      desc0_check_q <= 1'b0;
      desc1_check_q <= 1'b0;
      log_check_q <= 1'b0;
      desc0_mismatch_q <= 1'b0;
      desc1_mismatch_q <= 1'b0;
      log_mismatch_q <= 1'b0;
    end else begin
      desc0_check_q <= check_q[2];
      desc1_check_q <= check_q[2];
      log_check_q <= check_q[2];
      desc0_mismatch_q <= desc0_check_q && desc0_data_q != {128{desc0_expect_q}};
      desc1_mismatch_q <= desc1_check_q && desc1_data_q != {128{desc1_expect_q}};
      log_mismatch_q <= log_check_q && log_data_q != {64{log_expect_q}};
    end
  end

  always_ff @(posedge clk) begin
    desc0_expect_q <= expect_q[2];
    desc1_expect_q <= expect_q[2];
    log_expect_q <= expect_q[2];
    desc0_data_q <= desc0_rdata;
    desc1_data_q <= desc1_rdata;
    log_data_q <= log_rdata;
  end

  // results
  // The flags clear in the cycle after the start, long before the first read is checked.
  logic starting_q;
  logic fault_desc0_q;
  logic fault_desc1_q;
  logic fault_log_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      starting_q <= 1'b0;
    end else begin
      starting_q <= start_run;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset || starting_q) begin
      fault_desc0_q <= 1'b0;
      fault_desc1_q <= 1'b0;
      fault_log_q <= 1'b0;
    end else begin
      fault_desc0_q <= fault_desc0_q || desc0_mismatch_q;
      fault_desc1_q <= fault_desc1_q || desc1_mismatch_q;
      fault_log_q <= fault_log_q || log_mismatch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= fault_desc0_q || fault_desc1_q || fault_log_q;
    end
  end

  assign bist_status = {fault_log_q, fault_desc1_q, fault_desc0_q, fail_q, done_flag_q, hold_q};
  assign bist_hold = hold_q;
  assign bist_active = active_q;
  assign bist_done = done_pulse_q;

endmodule
