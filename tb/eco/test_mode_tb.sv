// Top-level testbench of APB accesses and BIST requests against test_mode
module test_mode_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sgdma_tb_pkg::*;

  // clocks
  localparam real CLK_HALF_NS = 0.333;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real TCK_HALF_NS = 10.0;

  // Every clk and pclk phase repeats after 3,330 ns (5,000 and 333 periods), so each trial
  // starts on such a boundary and sees the same phases, with only tck moved. The offset
  // +pclk_offset_ps=N delays pclk's first edge by whole picoseconds, so the period holds,
  // and each run sees its own set of pclk phases against clk.
  localparam real SLOT_NS = 3330.0;

  // From its restart, tck rises after half a period, and a one-bit DR scan from
  // Run-Test/Idle leaves Update-DR on the sixth rising edge after the first falling one.
  localparam real UPDATE_LAG_NS = 130.0;

  localparam real APB_START_NS = 200.0;
  localparam real SWEEP_STEP_NS = 1.0;
  localparam int TEST_MODE_CLK_CYCLES = 300;
  localparam int HOLD_CHECK_CYCLES = 1500;
  localparam int ACCESS_LIMIT = 400;

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RECOVERY_CYCLES = 40;
  localparam int RECORD_LIMIT = 5000;
  localparam int BIST_WATCH_CYCLES = 3500;
  localparam int LOG_RECORDS = 4;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          tck = 1'b0;
  logic          tap_tms;
  logic          tap_tdi;
  logic          tap_tdo;
  logic          tap_tdo_en;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [255:0]  desc_data = '0;
  logic          sem_valid;
  logic          sem_ready = 1'b1;
  logic [63:0]   sem_data;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [2:0]    apb_pprot;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [63:0]   mem_rd_valid;
  logic [639:0]  mem_rd_row;
  logic [2047:0] mem_rd_data;
  logic [63:0]   mem_wr_valid;
  logic [639:0]  mem_wr_row;
  logic [2047:0] mem_wr_data;
  logic [255:0]  mem_wr_strb;
  logic [63:0]   mem_wr_credit;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [15:0]   scan_tile_in = '0;
  logic [15:0]   scan_tile_out;

  sgdma_top dut (.*);

  sgdma_tb_memory memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (mem_rd_valid),
    .rd_row    (mem_rd_row),
    .rd_data   (mem_rd_data),
    .wr_valid  (mem_wr_valid),
    .wr_row    (mem_wr_row),
    .wr_data   (mem_wr_data),
    .wr_strb   (mem_wr_strb),
    .wr_credit (mem_wr_credit)
  );

  // The requester changes its outputs and samples apb_pready on the same pclk edge, so the
  // bus is delayed both ways. The block then sees each phase from the edge after the one
  // that starts it, and the requester sees apb_pready as it was before the edge, as on a
  // real bus.
  localparam real REQUEST_DELAY_NS = 1.0;
  localparam real RESPONSE_DELAY_NS = 0.1;

  logic        request_psel;
  logic        request_penable;
  logic        request_pwrite;
  logic [11:0] request_paddr;
  logic [31:0] request_pwdata;
  logic [3:0]  request_pstrb;
  logic [2:0]  request_pprot;
  logic [31:0] response_prdata;
  logic        response_pready;
  logic        response_pslverr;

  // The bench's own back-to-back requester takes the bus while burst_drive is 1. It is
  // switched only while both requesters are idle.
  bit          burst_drive = 1'b0;
  logic        burst_psel = 1'b0;
  logic        burst_penable = 1'b0;
  logic        burst_pwrite = 1'b0;
  logic [11:0] burst_paddr = '0;
  logic [31:0] burst_pwdata = '0;
  logic [3:0]  burst_pstrb = '0;

  assign #(REQUEST_DELAY_NS) apb_psel = burst_drive ? burst_psel : request_psel;
  assign #(REQUEST_DELAY_NS) apb_penable = burst_drive ? burst_penable : request_penable;
  assign #(REQUEST_DELAY_NS) apb_pwrite = burst_drive ? burst_pwrite : request_pwrite;
  assign #(REQUEST_DELAY_NS) apb_paddr = burst_drive ? burst_paddr : request_paddr;
  assign #(REQUEST_DELAY_NS) apb_pwdata = burst_drive ? burst_pwdata : request_pwdata;
  assign #(REQUEST_DELAY_NS) apb_pstrb = burst_drive ? burst_pstrb : request_pstrb;
  assign #(REQUEST_DELAY_NS) apb_pprot = request_pprot;
  assign #(RESPONSE_DELAY_NS) response_prdata = apb_prdata;
  assign #(RESPONSE_DELAY_NS) response_pready = apb_pready;
  assign #(RESPONSE_DELAY_NS) response_pslverr = apb_pslverr;

  sgdma_tb_apb apb (
    .pclk    (pclk),
    .psel    (request_psel),
    .penable (request_penable),
    .pwrite  (request_pwrite),
    .paddr   (request_paddr),
    .pwdata  (request_pwdata),
    .pstrb   (request_pstrb),
    .pprot   (request_pprot),
    .prdata  (response_prdata),
    .pready  (response_pready),
    .pslverr (response_pslverr)
  );

  sgdma_tb_tap tap (
    .tck    (tck),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo),
    .tdo_en (tap_tdo_en)
  );

  initial begin
    #0.25;
    forever begin
      #(CLK_HALF_NS);
      clk = ~clk;
    end
  end

  int pclk_offset_ps = 0;

  initial begin
    void'($value$plusargs("pclk_offset_ps=%d", pclk_offset_ps));
    #(1.37 + pclk_offset_ps / 1000.0);
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  // tck parks low between trials and restarts when a trial asks
  bit tck_run = 1'b1;
  bit tck_parked = 1'b0;

  initial begin
    #3.1;
    forever begin
      if (!tck_run) begin
        tck_parked = 1'b1;
        wait (tck_run);
        tck_parked = 1'b0;
      end
      #(TCK_HALF_NS);
      tck = 1'b1;
      #(TCK_HALF_NS);
      tck = 1'b0;
    end
  end

  task automatic park_tck();
    tck_run = 1'b0;
    wait (tck_parked);
  endtask

  // cycle count and reset lengths
  longint cycle = 0;
  int rst_low_clk = 0;
  int rst_low_pclk = 0;

  always @(negedge clk) begin
    now_cycle = cycle;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_clk <= rst_n ? 0 : rst_low_clk + 1;
  end

  always @(posedge pclk) begin
    rst_low_pclk <= rst_n ? 0 : rst_low_pclk + 1;
  end

  // pclk edges that sample a setup phase
  realtime setup_edges [$];

  always @(posedge pclk) begin
    if (apb_psel && !apb_penable) begin
      setup_edges.push_back($realtime);
    end
  end

  // pclk cycles with apb_pready high, sampled away from the edges
  int ready_cycles = 0;

  always @(negedge pclk) begin
    if (apb_pready) begin
      ready_cycles++;
    end
  end

  // last rise of apb_pready
  realtime ready_rise = 0;

  always @(posedge apb_pready) begin
    ready_rise = $realtime;
  end

  // The edge that leaves Update-DR is the one that loads test_mode.
  realtime update_edge = 0;

  always @(posedge tck) begin
    if (tap.in_update_dr()) begin
      update_edge = $realtime;
    end
  end

  // descriptor link
  descriptor_t send_queue [$];
  bit          link_busy = 1'b0;
  descriptor_t link_word;

  always @(posedge clk) begin
    if (link_busy && desc_ready) begin
      link_busy = 1'b0;
    end
    if (!link_busy && send_queue.size() != 0) begin
      link_word = send_queue.pop_front();
      link_busy = 1'b1;
    end
    desc_valid <= link_busy;
    desc_data <= link_busy ? 256'(link_word) : '0;
  end

  // semaphore link
  record_t records [$];

  always @(posedge clk) begin
    if (rst_n && sem_valid && sem_ready) begin
      records.push_back(record_t'(sem_data));
    end
  end

  // desc_ready low cycles while a watch is on
  bit watch_ready = 1'b0;
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    if (watch_ready && !desc_ready) begin
      ready_low_cycles++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Start-up: both resets low, the TAP reset through TMS while rst_n is low
  task automatic start_up();
    rst_n <= 1'b0;
    presetn <= 1'b0;
    wait_cycles(RESET_CLK_CYCLES + 16);
    tap.reset_tap();
    tap.idle(1);
    @(posedge pclk);
    #(PCLK_HALF_NS * 0.6);
    presetn <= 1'b1;
    @(posedge clk);
    #(CLK_HALF_NS * 0.6);
    rst_n <= 1'b1;
    wait_cycles(RECOVERY_CYCLES);
  endtask

  // rst_n pulse at its minimum length, with the TAP reset through TMS while it is low
  task automatic reset_block();
    tck_run = 1'b1;
    @(posedge clk);
    #(CLK_HALF_NS * 0.6);
    rst_n <= 1'b0;
    tap.reset_tap();
    tap.idle(1);
    wait (rst_low_clk >= RESET_CLK_CYCLES && rst_low_pclk >= RESET_PCLK_CYCLES);
    @(posedge clk);
    #(CLK_HALF_NS * 0.6);
    rst_n <= 1'b1;
    wait_cycles(RECOVERY_CYCLES);
  endtask

  // TAP helpers
  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.scan_ir(code, captured);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("IR captured %04b loading %04b, expected %04b", captured, code, IR_CAPTURE));
    end
  endtask

  task automatic set_test_mode(input bit value);
    logic [63:0] captured;
    tap.scan_dr(1, 64'(value), captured);
  endtask

  function automatic logic [11:0] sem_address(int n);
    return REG_SEM + 12'(4 * n);
  endfunction

  function automatic int result_slot(int ticket);
    return ticket % $size(apb.result_data);
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb.read(address, data, error);
  endtask

  // An access posted while test_mode is 1 must wait with apb_pready low, and complete once
  // test_mode is cleared.
  task automatic hold_check();
    int ticket;
    int ready_before;
    logic [31:0] data;
    bit error;

    load_instruction(IR_SCAN_CTRL);
    set_test_mode(1'b1);
    ready_before = ready_cycles;
    ticket = apb.post(1'b1, sem_address(7), 32'h0000_5A5A, 4'h3);
    wait_cycles(HOLD_CHECK_CYCLES);
    if (apb.completed >= ticket || ready_cycles != ready_before) begin
      fail("an APB write posted while test_mode is 1 completed before test_mode was cleared");
    end
    set_test_mode(1'b0);
    wait (apb.completed >= ticket);
    if (apb.result_error[result_slot(ticket)]) begin
      fail("APB write of SEM[7] held by test_mode completed with pslverr");
    end
    read_register(sem_address(7), data, error);
    if (error || data != 32'h0000_5A5A) begin
      fail($sformatf("SEM[7] reads %08h (pslverr %0d) after a write held by test_mode, expected 00005a5a", data, error));
    end
  endtask

  // Slot boundaries
  task automatic wait_slot(output realtime start);
    start = SLOT_NS * ($floor($realtime / SLOT_NS) + 1.0);
    #(start - $realtime);
  endtask

  // Called at the slot's start. An Update-DR sets test_mode at update_ns into the slot and
  // another clears it TEST_MODE_CLK_CYCLES later, unless update_ns is 0.
  realtime update_seen = 0;
  realtime clear_seen = 0;

  task automatic test_mode_pulse(input realtime start, input real update_ns);
    if (update_ns > 0.0) begin
      #(update_ns - UPDATE_LAG_NS);
      tck_run = 1'b1;
      set_test_mode(1'b1);
      wait_cycles(TEST_MODE_CLK_CYCLES);
      update_seen = update_edge - start;
      set_test_mode(1'b0);
      park_tck();
      clear_seen = update_edge - start;
    end
  endtask

  // Two writes of SEM[n] from APB_START_NS into a slot, with test_mode set at update_ns.
  // Returns when both have completed and test_mode is 0 again.
  realtime second_setup = 0;
  realtime second_ready = 0;

  task automatic write_pair(input int n, input logic [15:0] first, input logic [15:0] second, input real update_ns);
    realtime start;
    int setups;
    int ticket_first;
    int ticket_second;

    wait_slot(start);
    setups = setup_edges.size();
    fork
      begin
        #(APB_START_NS);
        ticket_first = apb.post(1'b1, sem_address(n), {16'hFFFF, first}, 4'h3);
        ticket_second = apb.post(1'b1, sem_address(n), {16'hFFFF, second}, 4'h3);
      end
      begin
        test_mode_pulse(start, update_ns);
      end
    join
    wait (apb.completed >= ticket_second);
    second_setup = setup_edges[setups + 1] - start;
    second_ready = apb.last_end - start;
    if (apb.result_error[result_slot(ticket_first)] || apb.result_error[result_slot(ticket_second)]) begin
      fail($sformatf("test_mode set %0.1f ns after the write of b began: a write of SEM[%0d] completed with pslverr",
                     update_seen - second_setup, n));
    end
  endtask

  // Sweep of test_mode's rise across the second write, followed by a read and a write, or
  // by a write and a read
  int trials = 0;
  int failed_trials = 0;
  string failed_offsets = "";

  task automatic sweep();
    real first_ns;
    real last_ns;
    int steps;

    load_instruction(IR_SCAN_CTRL);
    park_tck();
    write_pair(0, 16'h0A00, 16'h0B00, 0.0);
    first_ns = second_setup - 20.0;
    last_ns = second_ready + 10.0;
    steps = int'($floor((last_ns - first_ns) / SWEEP_STEP_NS)) + 1;
    $display("NOTE the second write takes the setup phase at %0.2f ns into a slot and apb_pready at %0.2f ns; test_mode rises at %0d phases from %0.2f ns",
             second_setup, second_ready, steps, first_ns);

    for (int step = 0; step < steps; step++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int n;
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        logic [31:0] data;
        bit error;
        int errors_before;
        string when;

        n = (2 * step + variant) % SEMAPHORES;
        a = {4'hA, 12'(2 * step + variant)};
        b = {4'hB, 12'(2 * step + variant)};
        c = {4'hC, 12'(2 * step + variant)};
        errors_before = error_count;
        write_pair(n, a, b, first_ns + step * SWEEP_STEP_NS);
        if (step == 0 && variant == 0 && (update_seen < first_ns - 0.002 || update_seen > first_ns + 0.002)) begin
          fail($sformatf("the bench's Update-DR came at %0.3f ns into the slot, planned for %0.3f ns", update_seen, first_ns));
        end
        when = $sformatf("test_mode set %0.1f ns after the setup phase of the write of b (apb_pready of b at %0.1f ns, test_mode cleared at %0.1f ns)",
                         update_seen - second_setup, second_ready - second_setup, clear_seen - second_setup);

        if (variant == 0) begin
          read_register(sem_address(n), data, error);
          if (error || data != {16'h0, b}) begin
            fail($sformatf("%s: the read of SEM[%0d] that follows returned %08h (pslverr %0d), expected %08h", when, n, data, error, {16'h0, b}));
          end
          apb.write(sem_address(n), {16'hFFFF, c}, 4'h3, error);
          read_register(sem_address(n), data, error);
          if (error || data != {16'h0, c}) begin
            fail($sformatf("%s: after a read and a write of %04h, SEM[%0d] reads %08h (pslverr %0d)", when, c, n, data, error));
          end
        end else begin
          apb.write(sem_address(n), {16'hFFFF, c}, 4'h3, error);
          if (error) begin
            fail($sformatf("%s: the write of %04h to SEM[%0d] that follows completed with pslverr", when, c, n));
          end
          read_register(sem_address(n), data, error);
          if (error || data != {16'h0, c}) begin
            fail($sformatf("%s: the write of %04h to SEM[%0d] that follows did not take effect, SEM[%0d] reads %08h (pslverr %0d)",
                           when, c, n, n, data, error));
          end
        end
        trials++;
        if (error_count != errors_before) begin
          failed_trials++;
          failed_offsets = {failed_offsets, $sformatf(" %0.1f%s", update_seen - second_setup, variant == 0 ? "r" : "w")};
        end
      end
    end
    $display("NOTE %0d trials of the sweep, %0d failed", trials, failed_trials);
    if (failed_trials != 0) begin
      $display("NOTE failed at test_mode offsets from the setup phase of b, in ns, followed by a read (r) or a write (w):%s", failed_offsets);
    end
  endtask

  // Back-to-back requester, with times from the slot's start. Each setup phase is driven on
  // the edge that sees apb_pready of the access before it, so the block samples it on the
  // next edge with no idle cycle.
  localparam int BURST_LENGTH = 5;

  bit          burst_write [BURST_LENGTH];
  logic [11:0] burst_address [BURST_LENGTH];
  logic [31:0] burst_data [BURST_LENGTH];
  logic [31:0] burst_rdata [BURST_LENGTH];
  bit          burst_error [BURST_LENGTH];
  bit          burst_ready [BURST_LENGTH];
  realtime     burst_setup [BURST_LENGTH];
  realtime     burst_rise [BURST_LENGTH];
  realtime     burst_end [BURST_LENGTH];

  task automatic run_burst(input realtime start);
    int waited;

    @(posedge pclk);
    burst_drive = 1'b1;
    for (int index = 0; index < BURST_LENGTH; index++) begin
      burst_psel <= 1'b1;
      burst_penable <= 1'b0;
      burst_pwrite <= burst_write[index];
      burst_paddr <= burst_address[index];
      burst_pwdata <= burst_data[index];
      burst_pstrb <= burst_write[index] ? 4'h3 : 4'h0;
      @(posedge pclk);
      burst_setup[index] = $realtime - start;
      burst_penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!response_pready && waited < ACCESS_LIMIT);
      burst_ready[index] = response_pready;
      burst_rdata[index] = response_prdata;
      burst_error[index] = response_pslverr;
      burst_rise[index] = ready_rise - start;
      burst_end[index] = $realtime - start;
    end
    burst_psel <= 1'b0;
    burst_penable <= 1'b0;
    @(posedge pclk);
    burst_drive = 1'b0;
  endtask

  // Write a to SEM[n], read it, write b to SEM[m], write c to SEM[n] and read it, back to
  // back from APB_START_NS into a slot with test_mode set at update_ns, then read SEM[m]
  // with the shared requester. Each access is followed by one that shows it lost or
  // answered with a stale response. Every access completes without pslverr, the reads
  // return a, c and b, and an access whose setup phase the block samples while test_mode
  // is 1 gets apb_pready only after test_mode is 0.
  realtime burst_first_setup = 0;
  realtime burst_last_end = 0;
  int held_accesses = 0;

  task automatic burst_trial(input int n, input int m, input logic [15:0] a, input logic [15:0] b, input logic [15:0] c,
                             input real update_ns);
    realtime start;
    logic [31:0] data;
    bit error;
    string when;

    burst_write = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    burst_data = '{{16'hFFFF, a}, 32'h0, {16'hFFFF, b}, {16'hFFFF, c}, 32'h0};

    // The simulator gets function calls inside an assignment pattern wrong (all but the
    // first address came out 0), so the addresses are set one by one.
    for (int index = 0; index < BURST_LENGTH; index++) begin
      burst_address[index] = sem_address(index == 2 ? m : n);
    end
    wait_slot(start);
    fork
      begin
        #(APB_START_NS);
        run_burst(start);
      end
      begin
        test_mode_pulse(start, update_ns);
      end
    join
    burst_first_setup = burst_setup[0];
    burst_last_end = burst_end[BURST_LENGTH - 2];
    when = $sformatf("test_mode set %0.1f ns after the burst's first setup phase (cleared at %0.1f ns, setup phases at",
                     update_seen - burst_first_setup, clear_seen - burst_first_setup);
    for (int index = 0; index < BURST_LENGTH; index++) begin
      when = {when, $sformatf(" %0.1f", burst_setup[index] - burst_first_setup)};
    end
    when = {when, " ns)"};

    for (int index = 0; index < BURST_LENGTH; index++) begin
      string access;
      access = $sformatf("access %0d, the %s of SEM[%0d],", index, burst_write[index] ? "write" : "read", index == 2 ? m : n);
      if (!burst_ready[index]) begin
        fail($sformatf("%s: %s got no apb_pready in %0d pclk cycles", when, access, ACCESS_LIMIT));
        continue;
      end
      if (burst_error[index]) begin
        fail($sformatf("%s: %s completed with pslverr", when, access));
      end
      if (update_ns > 0.0 && burst_setup[index] > update_seen && burst_setup[index] < clear_seen) begin
        held_accesses++;
        if (burst_rise[index] <= clear_seen) begin
          fail($sformatf("%s: %s took its setup phase at %0.1f ns with test_mode 1 and got apb_pready at %0.1f ns, before test_mode was cleared",
                         when, access, burst_setup[index] - burst_first_setup, burst_rise[index] - burst_first_setup));
        end
      end
    end
    if (burst_ready[1] && burst_rdata[1] !== {16'h0, a}) begin
      fail($sformatf("%s: the read of SEM[%0d] right after the write of %04h returned %08h", when, n, a, burst_rdata[1]));
    end
    if (burst_ready[4] && burst_rdata[4] !== {16'h0, c}) begin
      fail($sformatf("%s: the read of SEM[%0d] right after the write of %04h returned %08h", when, n, c, burst_rdata[4]));
    end
    read_register(sem_address(m), data, error);
    if (error || data != {16'h0, b}) begin
      fail($sformatf("%s: SEM[%0d] reads %08h (pslverr %0d) after the write of %04h between the reads", when, m, data, error, b));
    end
  endtask

  // Sweep of test_mode's rise from before the burst's first setup phase to the end of its
  // fourth access, which covers each change to an access back to back
  int burst_trials = 0;
  int burst_failed_trials = 0;
  string burst_failed_offsets = "";

  task automatic burst_sweep();
    real first_ns;
    real last_ns;
    int steps;
    string phases;

    tck_run = 1'b1;
    load_instruction(IR_SCAN_CTRL);
    park_tck();
    burst_trial(0, SEMAPHORES / 2, 16'hD000, 16'hE000, 16'hF000, 0.0);
    first_ns = burst_first_setup - 20.0;
    last_ns = burst_last_end + 10.0;
    steps = int'($floor((last_ns - first_ns) / SWEEP_STEP_NS)) + 1;
    phases = "";
    for (int index = 0; index < BURST_LENGTH; index++) begin
      phases = {phases, $sformatf(" %0.2f", burst_setup[index])};
    end
    $display("NOTE the burst takes its setup phases at%s ns into a slot; test_mode rises at %0d phases from %0.2f ns", phases, steps,
             first_ns);

    for (int step = 0; step < steps; step++) begin
      int errors_before;
      errors_before = error_count;
      burst_trial(step % SEMAPHORES, (step + SEMAPHORES / 2) % SEMAPHORES, {4'hD, 12'(step)}, {4'hE, 12'(step)}, {4'hF, 12'(step)},
                  first_ns + step * SWEEP_STEP_NS);
      if (step == 0 && (update_seen < first_ns - 0.002 || update_seen > first_ns + 0.002)) begin
        fail($sformatf("the bench's Update-DR came at %0.3f ns into the slot, planned for %0.3f ns", update_seen, first_ns));
      end
      burst_trials++;
      if (error_count != errors_before) begin
        burst_failed_trials++;
        burst_failed_offsets = {burst_failed_offsets, $sformatf(" %0.1f", update_seen - burst_first_setup)};
      end
    end
    $display("NOTE %0d trials back to back, %0d failed; %0d accesses took their setup phase with test_mode 1", burst_trials,
             burst_failed_trials, held_accesses);
    if (burst_failed_trials != 0) begin
      $display("NOTE back to back, failed at test_mode offsets from the first setup phase, in ns:%s", burst_failed_offsets);
    end
  endtask

  // A BIST request voided by test_mode, then Test-Logic-Reset after some Run-Test/Idle
  // cycles. Nothing may start: no run, no hold of desc_ready, the log and LOG_COUNT kept.
  logic [127:0] walk_modes;
  logic [127:0] walk_inputs;
  int           walk_length;

  function automatic void walk_add(input bit mode, input bit data = 1'b0);
    walk_modes[walk_length] = mode;
    walk_inputs[walk_length] = data;
    walk_length++;
  endfunction

  task automatic voided_request(input int idle_cycles);
    logic [127:0] outputs;
    logic [63:0] captured;
    logic [31:0] data;
    bit error;
    record_t kept [$];
    string what;

    what = $sformatf("BIST request under test_mode, Test-Logic-Reset after %0d Run-Test/Idle cycles", idle_cycles);
    reset_block();
    records.delete();
    for (int index = 0; index < LOG_RECORDS; index++) begin
      descriptor_t d;
      d = unit_copy(FP32, 1024 * index, 16384 + 1024 * index, 64);
      d.tag = 16'(16'h7100 + 16 * idle_cycles + index);
      d.sem = 6'(index);
      send_queue.push_back(d);
    end
    for (int waited = 0; waited < RECORD_LIMIT && records.size() < LOG_RECORDS; waited++) begin
      @(posedge clk);
    end
    if (records.size() != LOG_RECORDS) begin
      fail($sformatf("%s: %0d records before the request, expected %0d", what, records.size(), LOG_RECORDS));
    end
    kept = records;
    apb.expect_read(REG_LOG_COUNT, 32'(LOG_RECORDS), 32'hFFFF_FFFF, "LOG_COUNT before the request");

    load_instruction(IR_SCAN_CTRL);
    set_test_mode(1'b1);
    ready_low_cycles = 0;
    watch_ready = 1'b1;
    load_instruction(IR_MBIST);

    // MBIST scan of 0x01 ending in Update-DR, the idle cycles, then TMS high to
    // Test-Logic-Reset and back to Run-Test/Idle
    walk_modes = '0;
    walk_inputs = '0;
    walk_length = 0;
    walk_add(1'b1);
    walk_add(1'b0);
    walk_add(1'b0);
    for (int position = 0; position < 8; position++) begin
      walk_add(position == 7, position == 0);
    end
    walk_add(1'b1);
    repeat (idle_cycles) begin
      walk_add(1'b0);
    end
    repeat (5) begin
      walk_add(1'b1);
    end
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);

    wait_cycles(BIST_WATCH_CYCLES);
    watch_ready = 1'b0;
    $display("NOTE %s: desc_ready low for %0d cycles", what, ready_low_cycles);
    if (ready_low_cycles != 0) begin
      fail($sformatf("%s: desc_ready was low for %0d cycles, expected no hold", what, ready_low_cycles));
    end
    load_instruction(IR_MBIST);
    tap.scan_dr(8, 64'h0, captured);
    $display("NOTE %s: MBIST register %02h", what, captured[7:0]);
    if (captured[7:0] != 8'h00) begin
      fail($sformatf("%s: the MBIST register reads %02h, expected 00 (no run since rst_n)", what, captured[7:0]));
    end
    read_register(REG_LOG_COUNT, data, error);
    if (error || data != 32'(LOG_RECORDS)) begin
      fail($sformatf("%s: LOG_COUNT reads %08h (pslverr %0d), expected %08h", what, data, error, 32'(LOG_RECORDS)));
    end
    for (int entry = 0; entry < LOG_RECORDS; entry++) begin
      logic [31:0] low;
      logic [31:0] high;
      apb.expect_write(REG_LOG_INDEX, 32'(entry), 4'hF, "LOG_INDEX");
      read_register(REG_LOG_LO, low, error);
      read_register(REG_LOG_HI, high, error);
      if ({high, low} != 64'(kept[entry])) begin
        fail($sformatf("%s: log entry %0d reads %016h, expected the record %016h", what, entry, {high, low}, 64'(kept[entry])));
      end
    end
    apb.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the voided request");
    if (records.size() != LOG_RECORDS) begin
      fail($sformatf("%s: %0d records in all, expected %0d", what, records.size(), LOG_RECORDS));
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    start_up();
    hold_check();
    sweep();
    burst_sweep();
    for (int idle_cycles = 0; idle_cycles <= 2; idle_cycles++) begin
      voided_request(idle_cycles);
    end
    finish_run();
  end

  initial begin
    #2000000;
    fail("watchdog: the run did not end within 2 ms");
    finish_run();
  end

endmodule
