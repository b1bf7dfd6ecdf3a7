// Unit testbench of the memory BIST through the TAP, with the three SRAM wrappers
module mbist_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import sgdma_pkg::*;

  localparam time TCK_HALF = 10ns;
  localparam time CLK_HALF = 333ps;
  localparam time PCLK_HALF = 5ns;
  localparam int  MARCH_OPERATIONS = 10 * 256;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic bist_idle = 1'b0;

  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         test_mode;
  logic         bist_request;
  logic [5:0]   bist_status;
  logic         clk_reset;
  logic         bridge_reset_clk;
  logic         bridge_reset_pclk;
  logic         bist_hold;
  logic         bist_active;
  logic         bist_done;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;

  // datapath side of the wrappers, driven by the testbench
  logic         desc_ce = 1'b0;
  logic         desc_we = 1'b0;
  logic [7:0]   desc_addr = '0;
  logic [255:0] desc_wdata = '0;
  logic [255:0] desc_rdata;
  logic         log_ce = 1'b0;
  logic         log_we = 1'b0;
  logic [7:0]   log_addr = '0;
  logic [63:0]  log_wdata = '0;
  logic [63:0]  log_rdata;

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
    .desc0_rdata (desc_rdata[127:0]),
    .desc1_rdata (desc_rdata[255:128]),
    .log_rdata   (log_rdata)
  );

  sgdma_sram_256x128 u_sram_desc0 (
    .clk       (clk),
    .ce        (desc_ce),
    .we        (desc_we),
    .addr      (desc_addr),
    .wdata     (desc_wdata[127:0]),
    .rdata     (desc_rdata[127:0]),
    .bist_sel  (bist_active),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  sgdma_sram_256x128 u_sram_desc1 (
    .clk       (clk),
    .ce        (desc_ce),
    .we        (desc_we),
    .addr      (desc_addr),
    .wdata     (desc_wdata[255:128]),
    .rdata     (desc_rdata[255:128]),
    .bist_sel  (bist_active),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  sgdma_sram_256x64 u_sram_log (
    .clk       (clk),
    .ce        (log_ce),
    .we        (log_we),
    .addr      (log_addr),
    .wdata     (log_wdata),
    .rdata     (log_rdata),
    .bist_sel  (bist_active),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata[63:0])
  );

  task automatic fail(string message);
    errors++;
    $error("%t %s", $time, message);
  endtask

  // A run that hangs fails.
  initial begin
    #(60us);
    fail("the run did not finish in 60us");
    $display("FAIL mbist_tb: time limit");
    $finish;
  end

  // expected March C- operations
  typedef struct {
    bit write;
    int address;
    bit value;
  } operation_t;

  operation_t march [$];

  function automatic void build_march();
    bit read_value [6] = '{0, 0, 1, 0, 1, 0};
    bit element_down [6] = '{0, 0, 0, 1, 1, 0};
    march.delete();
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        int address;
        address = element_down[element] ? 255 - step : step;
        if (element == 0) begin
          march.push_back('{1'b1, address, 1'b0});
        end else begin
          march.push_back('{1'b0, address, read_value[element]});
          if (element != 5) begin
            march.push_back('{1'b1, address, !read_value[element]});
          end
        end
      end
    end
  endfunction

  // Run monitor: every operation in order, one per cycle, inside active and hold
  bit   watch = 1'b0;
  int   operation_index = 0;
  int   first_cycle = -1;
  int   last_cycle = -1;
  int   cycle = 0;
  int   hold_rises = 0;
  int   done_pulses = 0;
  int   hold_cycle = 0;
  int   done_cycle = 0;
  logic hold_previous = 1'b0;

  // The fault bits must be final two cycles before busy falls, because tck samples the
  // status bits through separate synchronizers.
  logic [5:0] status_history [3];
  logic [3:0] expected_faults;

  always @(posedge clk) begin
    status_history[2] <= status_history[1];
    status_history[1] <= status_history[0];
    status_history[0] <= bist_status;
  end

  always @(posedge clk) begin
    cycle++;
    if (watch && bist_done && status_history[1][5:2] !== expected_faults) begin
      fail($sformatf("fault bits %b two cycles before the end, expected %b", status_history[1][5:2],
                     expected_faults));
    end
    if (watch) begin
      if (bist_hold && !hold_previous) begin
        hold_rises++;
        hold_cycle = cycle;
      end
      if (bist_done) begin
        done_pulses++;
        done_cycle = cycle;
        if (bist_hold) begin
          fail("bist_hold still high in the done cycle");
        end
        if (operation_index != MARCH_OPERATIONS) begin
          fail($sformatf("run ended after %0d operations", operation_index));
        end
      end
      if (bist_active && !bist_hold) begin
        fail("bist_active without bist_hold");
      end
      if (bist_ce && bist_active) begin
        if (operation_index >= MARCH_OPERATIONS) begin
          fail("more operations than March C- has");
        end else begin
          operation_t expected;
          expected = march[operation_index];
          if (bist_we !== expected.write || bist_addr !== 8'(expected.address)
              || (expected.write && bist_wdata !== {128{expected.value}})) begin
            fail($sformatf("operation %0d: we %b addr %0d, expected we %b addr %0d value %b",
                           operation_index, bist_we, bist_addr, expected.write,
                           expected.address, expected.value));
          end
        end
        if (operation_index == 0) begin
          first_cycle = cycle;
        end
        last_cycle = cycle;
        operation_index++;
      end
    end
    hold_previous <= bist_hold;
  end

  // TAP driver
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tms_reset();
    logic tdo;
    repeat (5) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index], tdo);
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic shift_mbist(input logic [7:0] data, output logic [7:0] captured);
    logic tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < 8; index++) begin
      tck_cycle(index == 7, data[index], tdo);
      captured[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // datapath-side accesses
  task automatic desc_write(input int address, input logic [255:0] data);
    @(negedge clk);
    desc_ce = 1'b1;
    desc_we = 1'b1;
    desc_addr = 8'(address);
    desc_wdata = data;
    @(negedge clk);
    desc_ce = 1'b0;
    desc_we = 1'b0;
  endtask

  task automatic desc_read(input int address, output logic [255:0] data);
    @(negedge clk);
    desc_ce = 1'b1;
    desc_we = 1'b0;
    desc_addr = 8'(address);
    @(negedge clk);
    desc_ce = 1'b0;
    data = desc_rdata;
  endtask

  task automatic log_write(input int address, input logic [63:0] data);
    @(negedge clk);
    log_ce = 1'b1;
    log_we = 1'b1;
    log_addr = 8'(address);
    log_wdata = data;
    @(negedge clk);
    log_ce = 1'b0;
    log_we = 1'b0;
  endtask

  task automatic log_read(input int address, output logic [63:0] data);
    @(negedge clk);
    log_ce = 1'b1;
    log_we = 1'b0;
    log_addr = 8'(address);
    @(negedge clk);
    log_ce = 1'b0;
    data = log_rdata;
  endtask

  // The wrappers pass datapath accesses while bist_sel is low, with a plain overwrite and
  // the read data held while ce is low.
  task automatic check_wrappers();
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] read;
    logic [63:0]  log_first;
    logic [63:0]  log_read_data;
    first = {8{$urandom}};
    second = ~first;
    desc_write(7, first);
    desc_write(7, second);
    desc_read(7, read);
    if (read !== second) begin
      fail("descriptor SRAM did not overwrite");
    end
    clk_cycles(5);
    if (desc_rdata !== second) begin
      fail("descriptor read data not held while ce is low");
    end
    log_first = {$urandom, $urandom};
    log_write(200, log_first);
    log_write(200, ~log_first);
    log_read(200, log_read_data);
    if (log_read_data !== ~log_first) begin
      fail("log SRAM did not overwrite");
    end
  endtask

  // Datapath traffic on the functional ports, which the wrappers must ignore in a run
  bit noise = 1'b0;

  always @(negedge clk) begin
    if (noise) begin
      desc_ce = $urandom % 2;
      desc_we = $urandom % 2;
      desc_addr = 8'($urandom);
      desc_wdata = {8{$urandom}};
      log_ce = $urandom % 2;
      log_we = $urandom % 2;
      log_addr = 8'($urandom);
      log_wdata = {$urandom, $urandom};
    end
  end

  // One run through the TAP. The testbench holds bist_idle low for a while, then gives
  // it in pulses too short to count, then steadily. With already_idle it stays high.
  task automatic run_bist(input logic [5:0] expected_status, input bit already_idle = 1'b0);
    logic [7:0] captured;
    int request_cycle;
    operation_index = 0;
    expected_faults = expected_status[5:2];
    hold_rises = 0;
    done_pulses = 0;
    watch = 1'b1;
    bist_idle = already_idle;
    load_ir(IR_MBIST);
    shift_mbist(8'h01, captured);
    request_cycle = cycle;
    if (!bist_hold) begin
      fail("bist_hold did not follow the request");
    end
    noise = 1'b1;
    if (!already_idle) begin
      clk_cycles(300);
      for (int length = 1; length <= 3; length++) begin
        @(negedge clk);
        bist_idle = 1'b1;
        repeat (length) @(negedge clk);
        bist_idle = 1'b0;
        clk_cycles(10);
      end
      if (bist_active || operation_index != 0) begin
        fail("run started before bist_idle was steady");
      end
      if (!bist_hold) begin
        fail("bist_hold dropped while waiting for bist_idle");
      end
      @(negedge clk);
      bist_idle = 1'b1;
    end
    while (!bist_done && cycle < request_cycle + 10000) begin
      @(posedge clk);
      if (!bist_hold && !bist_done) begin
        fail("bist_hold low before the end of the run");
        break;
      end
    end
    @(negedge clk);
    noise = 1'b0;
    desc_ce = 1'b0;
    log_ce = 1'b0;
    bist_idle = 1'b0;
    if (done_pulses != 1 || hold_rises != 1) begin
      fail($sformatf("%0d requests and %0d ends of run seen, one expected", hold_rises, done_pulses));
    end
    if (last_cycle - first_cycle + 1 != MARCH_OPERATIONS) begin
      fail($sformatf("run took %0d cycles for %0d operations", last_cycle - first_cycle + 1,
                     MARCH_OPERATIONS));
    end
    $display("run: %0d operations in %0d cycles, %0d cycles from bist_hold to bist_done",
             operation_index, last_cycle - first_cycle + 1, done_cycle - hold_cycle);
    // Status reaches tck through a synchronizer, so poll until busy reads 0.
    captured = 8'h01;
    for (int poll = 0; poll < 4 && captured[0] !== 1'b0; poll++) begin
      shift_mbist(8'h00, captured);
    end
    if (captured !== {2'b00, expected_status}) begin
      fail($sformatf("MBIST status %b, expected %b", captured, {2'b00, expected_status}));
    end
    watch = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_march();

    // TAP reset while rst_n is low, as the chip does it
    clk_cycles(10);
    tms_reset();
    clk_cycles(80);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_cycles(40);

    check_wrappers();

    // fault-free models: done, no fault
    run_bist(6'b000010);

    // seeded stuck bits, one macro at a time
    sgdma_sram_seed_pkg::stuck_enable = 1'b1;
    sgdma_sram_seed_pkg::stuck_instance = "u_sram_desc1";
    sgdma_sram_seed_pkg::stuck_width = 0;
    sgdma_sram_seed_pkg::stuck_address = $urandom % 256;
    sgdma_sram_seed_pkg::stuck_bit = $urandom % 128;
    sgdma_sram_seed_pkg::stuck_value = 1'b1;
    run_bist(6'b010110);

    sgdma_sram_seed_pkg::stuck_instance = "u_sram_desc0";
    sgdma_sram_seed_pkg::stuck_address = $urandom % 256;
    sgdma_sram_seed_pkg::stuck_bit = $urandom % 128;
    sgdma_sram_seed_pkg::stuck_value = 1'b0;
    run_bist(6'b001110);

    sgdma_sram_seed_pkg::stuck_instance = "";
    sgdma_sram_seed_pkg::stuck_width = 64;
    sgdma_sram_seed_pkg::stuck_address = $urandom % 256;
    sgdma_sram_seed_pkg::stuck_bit = $urandom % 64;
    sgdma_sram_seed_pkg::stuck_value = $urandom % 2;
    run_bist(6'b100110);

    // A fault that only the last read of the run can see, in the macro farthest from the
    // controller. The fault bits must still settle before busy falls.
    sgdma_sram_seed_pkg::stuck_enable = 1'b0;
    sgdma_sram_seed_pkg::stuck_instance = "u_sram_log";
    sgdma_sram_seed_pkg::stuck_width = 0;
    sgdma_sram_seed_pkg::stuck_address = 255;
    sgdma_sram_seed_pkg::stuck_bit = $urandom % 64;
    sgdma_sram_seed_pkg::stuck_value = 1'b1;
    fork
      begin
        wait (operation_index == MARCH_OPERATIONS - 4);
        sgdma_sram_seed_pkg::stuck_enable = 1'b1;
      end
      run_bist(6'b100110);
    join

    // a clean run clears the fault bits, here with the block idle from the start
    sgdma_sram_seed_pkg::stuck_enable = 1'b0;
    run_bist(6'b000010, 1'b1);

    check_wrappers();

    if (errors == 0) begin
      $display("PASS mbist_tb seed %0d at %0t", seed, $time);
    end else begin
      $display("FAIL mbist_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
