// Unit testbench of the top's own datapath, with stand-in tiles
`timescale 1ps / 1ps

module top_data_tb;
  import sgdma_pkg::*;

  localparam int CLK_HALF = 333;
  localparam int PCLK_HALF = 5000;
  localparam int TCK_HALF = 10000;
  localparam int RESET_ENTRY = 4;

  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_LOG_COUNT = 12'h010;
  localparam logic [11:0] ADDR_LOG_INDEX = 12'h014;
  localparam logic [11:0] ADDR_LOG_LO = 12'h018;
  localparam logic [11:0] ADDR_LOG_HI = 12'h01C;
  localparam logic [11:0] ADDR_SEM = 12'h100;

  // ports
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          pclk = 1'b0;
  logic                          presetn = 1'b0;
  logic                          tck = 1'b0;
  logic                          tap_tms = 1'b1;
  logic                          tap_tdi = 1'b0;
  logic                          tap_tdo;
  logic                          tap_tdo_en;
  logic                          desc_valid = 1'b0;
  logic                          desc_ready;
  logic [255:0]                  desc_data = '0;
  logic                          sem_valid;
  logic                          sem_ready = 1'b0;
  logic [63:0]                   sem_data;
  logic                          apb_psel = 1'b0;
  logic                          apb_penable = 1'b0;
  logic                          apb_pwrite = 1'b0;
  logic [11:0]                   apb_paddr = '0;
  logic [31:0]                   apb_pwdata = '0;
  logic [3:0]                    apb_pstrb = '0;
  logic [2:0]                    apb_pprot = '0;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic [TILES*BANKS-1:0]        mem_rd_valid;
  logic [TILES*BANKS*10-1:0]     mem_rd_row;
  logic [TILES*BANKS*32-1:0]     mem_rd_data = '0;
  logic [TILES*BANKS-1:0]        mem_wr_valid;
  logic [TILES*BANKS*10-1:0]     mem_wr_row;
  logic [TILES*BANKS*32-1:0]     mem_wr_data;
  logic [TILES*BANKS*4-1:0]      mem_wr_strb;
  logic [TILES*BANKS-1:0]        mem_wr_credit = '0;
  logic                          scan_en = 1'b0;
  logic [7:0]                    scan_in = '0;
  logic [7:0]                    scan_out;
  logic [15:0]                   scan_tile_in = '0;
  logic [15:0]                   scan_tile_out;

  sgdma_top dut (.*);

  always #CLK_HALF clk = ~clk;
  always #PCLK_HALF pclk = ~pclk;
  always #TCK_HALF tck = ~tck;

  // knobs
  int link_idle_percent = 30;
  int sem_ready_percent = 70;

  // scoreboard
  typedef struct {
    logic [5:0]  sem;
    logic [15:0] count;
  } increment_t;

  int          errors = 0;
  longint      cycle = 0;
  desc_t       to_send [$];
  desc_t       sent [$];
  int          dispatched = 0;
  int          completions = 0;
  int          records = 0;
  done_info_t  tile_done [TILES][$];
  int          tile_open [TILES];
  int          tile_dispatches [TILES];
  logic [15:0] sem_model [SEMAPHORES];
  logic [15:0] error_model;
  logic [15:0] sequence_model;
  logic [15:0] log_count_model;
  logic [63:0] log_model [LOG_ENTRIES];
  bit          log_known [LOG_ENTRIES];
  logic [63:0] logged [$];
  increment_t  increments [$];
  logic [63:0] log_snapshot;
  bit          log_snapshot_known;
  int          log_reads = 0;
  int          sem_meets = 0;
  int          error_meets = 0;
  int          log_meets = 0;
  bit          link_took = 1'b0;
  bit          hold_seen = 1'b0;
  bit          active_seen = 1'b0;
  int          bist_runs = 0;
  int          released_cycles = 0;
  int          reset_cycles = 0;
  int          first_taken = -1;
  bit          reset_seen = 1'b0;
  int          ready_after_release = -1;
  longint      last_dispatch = 0;
  longint      last_taken = 0;
  int          largest_gap = 0;
  int          gap_dispatches = 0;
  bit          measuring = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [15:0] merge16(input logic [15:0] old, input logic [31:0] data, input logic [3:0] strobe);
    merge16 = old;
    if (strobe[0]) merge16[7:0] = data[7:0];
    if (strobe[1]) merge16[15:8] = data[15:8];
  endfunction

  task automatic clear_models();
    sent.delete();
    dispatched = 0;
    completions = 0;
    records = 0;
    increments.delete();
    logged.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_done[tile].delete();
      tile_open[tile] = 0;
    end
    for (int number = 0; number < SEMAPHORES; number++) sem_model[number] = '0;
    for (int index = 0; index < LOG_ENTRIES; index++) log_known[index] = 1'b0;
    error_model = '0;
    sequence_model = '0;
    log_count_model = '0;
  endtask

  // monitors, sampling just before each rising edge
  always @(posedge clk) begin
    sem_record_t record;
    desc_t       descriptor;
    increment_t  expected;
    done_info_t  info;
    cycle++;
    link_took = desc_valid && desc_ready;

    // reset behaviour at the pins
    // rst_n is synchronized into clk, so the ports follow it after RESET_ENTRY cycles.
    if (!rst_n) begin
      released_cycles = 0;
      reset_cycles++;
      if (desc_ready && reset_cycles > RESET_ENTRY) fail("desc_ready high while rst_n is low");
      if (sem_valid && reset_cycles > RESET_ENTRY) fail("sem_valid high while rst_n is low");
    end else begin
      reset_cycles = 0;
      released_cycles++;
      if (desc_ready && ready_after_release < 0) ready_after_release = released_cycles - 1;
      if (desc_ready && released_cycles <= 16) fail("desc_ready high within 16 cycles of reset release");
      if (sem_valid && released_cycles <= 16) fail("sem_valid high within 16 cycles of reset release");
    end

    // nothing is checked before the first synchronous reset has taken effect
    if (reset_seen && $isunknown({desc_ready, sem_valid, dut.disp_valid, dut.done_ready, dut.staging_valid,
                                  dut.increment_valid, dut.record_valid, dut.bist_idle, dut.tile_rst_n})) begin
      fail("a control signal is unknown after reset");
    end

    if (dut.clk_reset === 1'b1) begin
      reset_seen = 1'b1;
      clear_models();
      hold_seen = 1'b0;
      active_seen = 1'b0;
    end else if (reset_seen) begin
      // the SRAMs are read whenever staging will be free and no read is under way
      if (dut.u_desc_queue.stored != 0 && !dut.u_desc_queue.read_pending
          && (!dut.staging_valid || dut.staging_leave) && !(dut.queue_sram_ce && !dut.queue_sram_we)) begin
        fail("staging was free but the descriptor SRAMs were not read");
      end

      if (desc_ready && dut.u_desc_link.input_valid && dut.u_desc_link.hold_valid && !dut.head_take) begin
        fail("the link offered ready with both of its registers held");
      end

      // link
      if (desc_valid && desc_ready) begin
        if (sent.size() == 0) first_taken = released_cycles - 1;
        sent.push_back(desc_t'(desc_data));
        last_taken = cycle;
      end

      // dispatch
      if (|dut.disp_valid) begin
        descriptor = desc_t'(dut.disp_data);
        if ($countones(dut.disp_valid) != 1) fail("more than one tile dispatched in a cycle");
        if (dispatched >= sent.size()) begin
          fail("dispatch of a descriptor never taken");
        end else if (dut.disp_data != sent[dispatched]) begin
          fail($sformatf("dispatch %0d out of link order: tag %h, expected %h", dispatched, descriptor.tag,
                         sent[dispatched].tag));
        end
        if (descriptor.fence && completions != dispatched) begin
          fail($sformatf("fence tag %h dispatched with %0d earlier descriptors open", descriptor.tag,
                         dispatched - completions));
        end
        for (int tile = 0; tile < TILES; tile++) begin
          if (dut.disp_valid[tile]) begin
            tile_open[tile]++;
            tile_dispatches[tile]++;
          end
        end
        if (measuring) begin
          if (gap_dispatches > 0 && int'(cycle - last_dispatch) > largest_gap) largest_gap = int'(cycle - last_dispatch);
          gap_dispatches++;
        end
        last_dispatch = cycle;
        dispatched++;
      end

      // completion handshakes
      for (int tile = 0; tile < TILES; tile++) begin
        if (dut.done_valid[tile] && dut.done_ready[tile]) begin
          tile_done[tile].push_back(dut.done_info[tile]);
          tile_open[tile]--;
          completions++;
        end
      end

      // counters, with an APB write applied before the increment of the same cycle
      if (dut.sem_write_accept) begin
        sem_model[dut.sem_write_index] = merge16(sem_model[dut.sem_write_index], {16'd0, dut.sem_write_data},
                                                 {2'b00, dut.sem_write_strobe});
      end
      if (dut.error_write_valid) begin
        error_model = merge16(error_model, {16'd0, dut.error_write_data}, {2'b00, dut.error_write_strobe});
      end
      if (dut.increment_valid) begin
        if (dut.sem_write_accept && dut.sem_write_index == dut.increment_index) sem_meets++;
        if (dut.error_write_valid && dut.increment_error) error_meets++;
        sem_model[dut.increment_index]++;
        if (dut.increment_error) error_model++;
        expected.sem = dut.increment_index;
        expected.count = sem_model[dut.increment_index];
        increments.push_back(expected);
      end

      // log
      if (dut.log_read_request && dut.record_valid) log_meets++;
      if (dut.u_log.read) begin
        log_snapshot = log_model[dut.log_read_index];
        log_snapshot_known = log_known[dut.log_read_index];
        log_reads++;
      end
      if (dut.record_valid) begin
        log_model[log_count_model[7:0]] = dut.record_data;
        log_known[log_count_model[7:0]] = 1'b1;
        log_count_model++;
        logged.push_back(dut.record_data);
      end
      if (dut.bist_done) begin
        log_count_model = '0;
        for (int index = 0; index < LOG_ENTRIES; index++) log_known[index] = 1'b0;
      end

      // records on the semaphore link
      if (sem_valid && sem_ready) begin
        record = sem_record_t'(sem_data);
        records++;
        if (record.sequence_number != sequence_model) begin
          fail($sformatf("record sequence %0d, expected %0d", record.sequence_number, sequence_model));
        end
        sequence_model++;
        if (record.reserved_low != 1'b0 || record.reserved_high != '0) fail("record reserved bits set");
        if (increments.size() == 0) begin
          fail("record without an increment");
        end else begin
          expected = increments.pop_front();
          if (record.sem != expected.sem || record.count != expected.count) begin
            fail($sformatf("record sem %0d count %0d, expected sem %0d count %0d", record.sem, record.count,
                           expected.sem, expected.count));
          end
        end
        if (tile_done[record.tile].size() == 0) begin
          fail($sformatf("record from tile %0d, which completed nothing", record.tile));
        end else begin
          info = tile_done[record.tile].pop_front();
          if (info.tag != record.tag || info.sem != record.sem || info.error != record.error) begin
            fail($sformatf("record tag %h sem %0d error %0d from tile %0d, completion was tag %h sem %0d error %0d",
                           record.tag, record.sem, record.error, record.tile, info.tag, info.sem, info.error));
          end
        end
        if (logged.size() == 0) begin
          fail("record never written to the log");
        end else if (logged.pop_front() != sem_data) begin
          fail("log entry differs from the record sent");
        end
      end

      // memory BIST holds ready low and starts only when idle
      if (hold_seen && desc_ready) fail("desc_ready high during a memory BIST hold");
      if (dut.bist_active && !active_seen) begin
        bist_runs++;
        if (dispatched != sent.size()) fail("memory BIST started with descriptors queued");
        if (completions != dispatched) fail("memory BIST started with descriptors open in tiles");
        if (records != completions || sem_valid) fail("memory BIST started with records not sent");
        if (desc_valid && desc_ready) fail("memory BIST started while a descriptor was taken");
      end
      hold_seen = dut.bist_hold;
      active_seen = dut.bist_active;
    end
  end

  // watchdog
  initial begin
    #(64'd3_000_000_000);
    fail("watchdog expired");
    $finish;
  end

  // descriptor link driver, changing on the falling edge
  initial begin
    forever begin
      @(negedge clk);
      if (!desc_valid || link_took) begin
        desc_valid = 1'b0;
        if (to_send.size() > 0 && $urandom_range(99) >= link_idle_percent) begin
          desc_data = to_send.pop_front();
          desc_valid = 1'b1;
        end
      end
    end
  end

  // semaphore link receiver
  initial begin
    forever begin
      @(negedge clk);
      sem_ready = $urandom_range(99) < sem_ready_percent;
    end
  end

  // descriptors
  logic [15:0] next_tag = 16'h0;

  function automatic desc_t make_descriptor(input int fence_percent, input int error_percent, input int sem_choice);
    desc_t descriptor;
    descriptor = desc_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    descriptor.tag = next_tag;
    next_tag++;
    descriptor.sem = sem_choice < 0 ? 6'($urandom_range(63)) : 6'(sem_choice);
    descriptor.fence = $urandom_range(99) < fence_percent;
    if ($urandom_range(99) < error_percent) begin
      descriptor.elem_type = 2'd3;
    end else begin
      descriptor.elem_type = 2'($urandom_range(2));
    end
    return descriptor;
  endfunction

  task automatic queue_descriptors(input int number, input int fence_percent, input int error_percent,
                                   input int sem_choice = -1);
    for (int index = 0; index < number; index++) begin
      to_send.push_back(make_descriptor(fence_percent, error_percent, sem_choice));
    end
  endtask

  task automatic set_tiles(input int delay_min, input int delay_max, input bit freeze);
    dut.u_tile0.delay_min = delay_min;
    dut.u_tile1.delay_min = delay_min;
    dut.u_tile2.delay_min = delay_min;
    dut.u_tile3.delay_min = delay_min;
    dut.u_tile4.delay_min = delay_min;
    dut.u_tile5.delay_min = delay_min;
    dut.u_tile6.delay_min = delay_min;
    dut.u_tile7.delay_min = delay_min;
    dut.u_tile0.delay_max = delay_max;
    dut.u_tile1.delay_max = delay_max;
    dut.u_tile2.delay_max = delay_max;
    dut.u_tile3.delay_max = delay_max;
    dut.u_tile4.delay_max = delay_max;
    dut.u_tile5.delay_max = delay_max;
    dut.u_tile6.delay_max = delay_max;
    dut.u_tile7.delay_max = delay_max;
    dut.u_tile0.freeze = freeze;
    dut.u_tile1.freeze = freeze;
    dut.u_tile2.freeze = freeze;
    dut.u_tile3.freeze = freeze;
    dut.u_tile4.freeze = freeze;
    dut.u_tile5.freeze = freeze;
    dut.u_tile6.freeze = freeze;
    dut.u_tile7.freeze = freeze;
  endtask

  function automatic int overruns();
    return dut.u_tile0.overruns + dut.u_tile1.overruns + dut.u_tile2.overruns + dut.u_tile3.overruns
         + dut.u_tile4.overruns + dut.u_tile5.overruns + dut.u_tile6.overruns + dut.u_tile7.overruns;
  endfunction

  task automatic wait_quiet(input string phase);
    int waited;
    waited = 0;
    while (to_send.size() > 0 || desc_valid || dispatched != sent.size() || completions != dispatched
           || records != completions || sem_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("%s: traffic never drained (%0d to send, %0d taken, %0d dispatched, %0d completed, %0d records)",
                       phase, to_send.size(), sent.size(), dispatched, completions, records));
        return;
      end
    end
    repeat (10) @(posedge clk);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'd0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit expect_error = 1'b0);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, strobe, ignored, error);
    if (error != expect_error) fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'd0, data, error);
    if (error != expect_error) fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic check_log_entry(input logic [7:0] index);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] first_snapshot;
    bit          first_known;
    apb_write(ADDR_LOG_INDEX, {24'd0, index});
    apb_read(ADDR_LOG_LO, low);
    first_snapshot = log_snapshot;
    first_known = log_snapshot_known;
    apb_read(ADDR_LOG_HI, high);
    if (first_known && low !== first_snapshot[31:0]) fail($sformatf("LOG_LO[%0d] reads %h, expected %h", index, low,
                                                                   first_snapshot[31:0]));
    if (log_snapshot_known && high !== log_snapshot[63:32]) fail($sformatf("LOG_HI[%0d] reads %h, expected %h", index,
                                                                           high, log_snapshot[63:32]));
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] data;
    for (int number = 0; number < SEMAPHORES; number++) begin
      apb_read(ADDR_SEM + 12'(4 * number), data);
      if (data !== {16'd0, sem_model[number]}) fail($sformatf("%s: SEM[%0d] reads %h, expected %h", phase, number, data,
                                                              sem_model[number]));
    end
    apb_expect(ADDR_ERR_COUNT, {16'd0, error_model}, "ERR_COUNT");
    apb_expect(ADDR_LOG_COUNT, {16'd0, log_count_model}, "LOG_COUNT");
  endtask

  // TAP
  task automatic tap_step(input bit tms, input bit tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) tap_step(bit_index == 3, code[bit_index]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      @(negedge tck);
      tap_tms = bit_index == length - 1;
      tap_tdi = data_in[bit_index];
      @(posedge tck);
      data_out[bit_index] = tap_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // tests
  task automatic test_reset_release();
    logic [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    tap_reset();
    repeat (64) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    ready_after_release = -1;
    repeat (60) @(posedge clk);
    if (ready_after_release < 16) fail($sformatf("desc_ready rose %0d cycles after reset release", ready_after_release));
    $display("FIGURE desc_ready_cycles_after_reset %0d", ready_after_release);
    apb_expect(ADDR_VERSION, 32'h0001_0000, "VERSION");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS");
    tap_data(32, 32'd0, data);
    if (data !== IDCODE) fail($sformatf("IDCODE reads %h", data));
  endtask

  task automatic test_random_traffic();
    logic [31:0] data;
    set_tiles(1, 40, 1'b0);
    link_idle_percent = 30;
    sem_ready_percent = 70;
    queue_descriptors(700, 5, 10);
    wait_quiet("random traffic");
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_dispatches[tile] == 0) fail($sformatf("tile %0d never received a descriptor", tile));
    end
    check_counters("random traffic");
    for (int index = 0; index < 12; index++) check_log_entry(8'($urandom_range(255)));
    check_log_entry(8'(log_count_model - 1));
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    apb_read(12'h020, data, 1'b1);
    if (data !== 32'd0) fail("unmapped read returned data");
    apb_read(12'h0FC, data, 1'b1);
    apb_read(12'h200, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h024, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_VERSION, 32'h1234_5678);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_LOG_COUNT, 32'hFFFF_FFFF);
    apb_expect(ADDR_VERSION, 32'h0001_0000, "VERSION after write");
    apb_write(ADDR_CTRL, 32'h0, 4'h2);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after write without its byte");
    apb_write(ADDR_SEM + 12'd12, 32'hFFFF_ABCD, 4'h1);
    apb_write(ADDR_SEM + 12'd16, 32'hFFFF_ABCD, 4'h2);
    apb_write(ADDR_SEM + 12'd252, 32'hFFFF_1234, 4'hF);
    apb_write(ADDR_ERR_COUNT, 32'h0000_0777, 4'h3);
    apb_write(ADDR_LOG_INDEX, 32'h0000_01A5, 4'h1);
    apb_expect(ADDR_LOG_INDEX, 32'h0000_00A5, "LOG_INDEX");
    check_counters("register map");
  endtask

  task automatic test_capacity();
    logic [31:0] data;
    int          low_cycles;
    apb_write(ADDR_CTRL, 32'h0);
    link_idle_percent = 0;
    queue_descriptors(300, 0, 0);
    low_cycles = 0;
    while (low_cycles < 300) begin
      @(posedge clk);
      low_cycles = desc_ready ? 0 : low_cycles + 1;
    end
    if (sent.size() - dispatched != 257) fail($sformatf("queue took %0d descriptors with dispatch off, expected 257",
                                                       sent.size() - dispatched));
    $display("FIGURE queue_capacity %0d", sent.size() - dispatched);
    apb_read(ADDR_STATUS, data);
    if (data[8:0] != 9'd257) fail($sformatf("STATUS queue count %0d, expected 257", data[8:0]));
    apb_write(ADDR_CTRL, 32'h1);
    wait_quiet("capacity");
  endtask

  task automatic test_dispatch_floor();
    int taken;
    set_tiles(1, 3, 1'b0);
    sem_ready_percent = 100;
    link_idle_percent = 0;
    apb_write(ADDR_CTRL, 32'h0);
    queue_descriptors(200, 0, 0);
    while (to_send.size() > 0) @(negedge clk);
    queue_descriptors(600, 0, 0);
    apb_write(ADDR_CTRL, 32'h1);
    @(negedge clk);
    largest_gap = 0;
    gap_dispatches = 0;
    measuring = 1'b1;
    taken = sent.size();
    repeat (400) @(negedge clk);
    measuring = 1'b0;
    if (dut.u_desc_queue.stored == 0) fail("floor run emptied the SRAMs, so it did not measure the floor");
    $display("FIGURE dispatch_per_cycle_full_link %0.3f", real'(gap_dispatches) / 400.0);
    $display("FIGURE enqueue_per_cycle_full_link %0.3f", real'(sent.size() - taken) / 400.0);
    $display("FIGURE largest_dispatch_gap %0d", largest_gap);
    if (largest_gap > 2 || gap_dispatches < 199) fail($sformatf("dispatch under a full link: %0d in 400 cycles, gap %0d",
                                                               gap_dispatches, largest_gap));
    wait_quiet("floor");
  endtask

  task automatic test_bypass_latency();
    int previous;
    int latency;
    set_tiles(1, 3, 1'b0);
    link_idle_percent = 0;
    for (int round = 0; round < 4; round++) begin
      previous = dispatched;
      queue_descriptors(1, 0, 0);
      while (dispatched == previous) @(negedge clk);
      latency = int'(last_dispatch - last_taken);
      if (latency != 3) fail($sformatf("empty queue: dispatch %0d cycles after the link, expected 3", latency));
      repeat (20) @(negedge clk);
    end
    $display("FIGURE empty_queue_link_to_dispatch_cycles %0d", latency);
    queue_descriptors(400, 0, 0);
    largest_gap = 0;
    gap_dispatches = 0;
    measuring = 1'b1;
    repeat (300) @(negedge clk);
    measuring = 1'b0;
    $display("FIGURE dispatch_per_cycle_empty_queue %0.3f", real'(gap_dispatches) / 300.0);
    wait_quiet("bypass");
  endtask

  task automatic test_stalling_tiles();
    set_tiles(10, 80, 1'b0);
    link_idle_percent = 0;
    sem_ready_percent = 50;
    queue_descriptors(1200, 2, 10);
    wait_quiet("stalling tiles");
  endtask

  // Every tile finishes four descriptors at once, and the arbiter must take one completion
  // in every cycle until all are in.
  task automatic test_completion_rate();
    int     previous;
    int     taken;
    int     waited;
    longint first;
    longint last;
    set_tiles(1, 1, 1'b1);
    link_idle_percent = 0;
    sem_ready_percent = 100;
    previous = dispatched;
    queue_descriptors(4 * TILES, 0, 0);
    while (to_send.size() > 0 || desc_valid || dispatched - previous < 4 * TILES) @(negedge clk);
    repeat (20) @(negedge clk);
    set_tiles(1, 1, 1'b0);
    taken = 0;
    waited = 0;
    first = 0;
    last = 0;
    while (taken < 4 * TILES && waited < 1000) begin
      @(negedge clk);
      waited++;
      if (dut.increment_valid) begin
        if (taken == 0) first = cycle;
        last = cycle;
        taken++;
      end
    end
    $display("FIGURE completions_per_cycle_all_tiles %0.3f", real'(taken) / real'(last - first + 1));
    if (taken != 4 * TILES || last - first + 1 != taken) begin
      fail($sformatf("%0d completions from all tiles took %0d cycles", taken, last - first + 1));
    end
    wait_quiet("completion rate");
  endtask

  task automatic test_fence_behind_bypass();
    set_tiles(8, 20, 1'b0);
    link_idle_percent = 0;
    for (int round = 0; round < 6; round++) begin
      queue_descriptors(1 + round % 3, 0, 0);
      queue_descriptors(1, 0, 0);
      to_send[to_send.size() - 1].fence = 1'b1;
      wait_quiet("fence behind a bypass");
    end
  endtask

  task automatic test_status_and_fence();
    logic [31:0] data;
    logic [7:0]  busy;
    int          previous;
    set_tiles(1, 3, 1'b1);
    link_idle_percent = 0;
    queue_descriptors(5, 0, 0);
    wait_dispatched(5);
    busy = '0;
    for (int tile = 0; tile < TILES; tile++) busy[tile] = tile_open[tile] != 0;
    apb_read(ADDR_STATUS, data);
    if (data !== {7'd0, 1'b0, busy, 7'd0, 9'd0}) fail($sformatf("STATUS %h with tiles %b busy", data, busy));

    // a fence waits for the five frozen descriptors, and the one behind it waits too
    queue_descriptors(1, 0, 0);
    to_send[to_send.size() - 1].fence = 1'b1;
    queue_descriptors(2, 0, 0);
    previous = dispatched;
    repeat (300) @(negedge clk);
    if (dispatched != previous) fail("a fence descriptor was dispatched past open descriptors");
    apb_read(ADDR_STATUS, data);
    if (data[8:0] != 9'd3) fail($sformatf("STATUS queue count %0d behind a fence, expected 3", data[8:0]));
    set_tiles(1, 3, 1'b0);
    wait_quiet("fence");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS when idle");

    // Frozen stand-in tiles run two descriptors and hold two in intake, so dispatch
    // must stop at four a tile.
    set_tiles(1, 3, 1'b1);
    previous = dispatched;
    queue_descriptors(40, 0, 0);
    while (to_send.size() > 0 || desc_valid) @(negedge clk);
    repeat (300) @(negedge clk);
    if (dispatched - previous != 4 * TILES) fail($sformatf("%0d descriptors dispatched to frozen tiles, expected %0d",
                                                           dispatched - previous, 4 * TILES));
    apb_read(ADDR_STATUS, data);
    if (data !== {7'd0, 1'b0, 8'hFF, 7'd0, 9'd8}) fail($sformatf("STATUS %h with all tiles full", data));
    set_tiles(1, 3, 1'b0);
    wait_quiet("full tiles");
  endtask

  task automatic wait_dispatched(input int number);
    int target;
    target = sent.size() + number;
    while (to_send.size() > 0 || desc_valid || dispatched < target) @(negedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic test_meeting_points();
    logic [31:0] data;
    set_tiles(1, 2, 1'b0);
    link_idle_percent = 0;
    sem_ready_percent = 100;

    // semaphore write against its increment
    queue_descriptors(1500, 0, 0, 5);
    for (int index = 0; index < 60 && to_send.size() > 0; index++) begin
      apb_write(ADDR_SEM + 12'd20, $urandom, 4'($urandom_range(1, 3)));
    end
    wait_quiet("semaphore meeting");
    if (sem_meets == 0) fail("no APB semaphore write met an increment of the same semaphore");
    $display("FIGURE semaphore_write_meets_increment %0d", sem_meets);

    // ERR_COUNT write against an error completion
    queue_descriptors(1500, 0, 100);
    for (int index = 0; index < 60 && to_send.size() > 0; index++) begin
      apb_write(ADDR_ERR_COUNT, $urandom, 4'($urandom_range(1, 3)));
    end
    wait_quiet("error meeting");
    if (error_meets == 0) fail("no ERR_COUNT write met an error completion");
    $display("FIGURE err_count_write_meets_error %0d", error_meets);
    check_counters("meeting points");

    // log reads against log writes, aimed at the entry about to be written
    queue_descriptors(600, 0, 20);
    for (int index = 0; index < 25 && to_send.size() > 0; index++) begin
      apb_read(ADDR_LOG_COUNT, data);
      check_log_entry(8'(data[7:0] + 8'($urandom_range(3))));
    end
    wait_quiet("log meeting");
    if (log_meets == 0) fail("no log read met a log write");
    $display("FIGURE log_read_meets_write %0d", log_meets);
  endtask

  task automatic test_memory_bist();
    logic [31:0] data;
    int          runs_before;

    // descriptors held in frozen tiles, with the queue empty
    set_tiles(1, 3, 1'b1);
    link_idle_percent = 0;
    queue_descriptors(10, 0, 10);
    wait_dispatched(10);
    runs_before = bist_runs;
    tap_instruction(IR_MBIST);
    tap_data(8, 32'h1, data);
    repeat (100) @(negedge clk);
    if (!dut.bist_hold) fail("memory BIST request did not hold the queue");
    apb_read(ADDR_STATUS, data);
    if (!data[24]) fail("STATUS bit 24 clear while memory BIST is pending");
    apb_read(ADDR_LOG_LO, data, 1'b1);
    if (data !== 32'd0) fail("log read refused during memory BIST returned data");
    repeat (300) @(negedge clk);
    if (bist_runs != runs_before) fail("memory BIST started while tiles were busy");

    // completions done but their records held back by sem_ready
    sem_ready_percent = 0;
    set_tiles(1, 3, 1'b0);
    repeat (300) @(negedge clk);
    if (completions != dispatched) fail("tiles did not complete while the semaphore link was stalled");
    if (bist_runs != runs_before) fail("memory BIST started with records not sent");
    sem_ready_percent = 70;
    while (!dut.bist_done) @(posedge clk);
    @(posedge clk);
    if (bist_runs != runs_before + 1) fail("memory BIST did not run once");
    apb_expect(ADDR_LOG_COUNT, 32'd0, "LOG_COUNT after memory BIST");
    tap_data(8, 32'h0, data);
    if (data[2:0] !== 3'b010) fail($sformatf("MBIST status %b after a run", data[7:0]));

    // traffic after the run, where the sequence goes on and the log restarts at entry 0
    queue_descriptors(30, 5, 10);
    wait_quiet("memory BIST");
    check_counters("after memory BIST");
    check_log_entry(8'd0);
  endtask

  task automatic test_reset_in_traffic();
    set_tiles(5, 60, 1'b0);
    link_idle_percent = 20;
    sem_ready_percent = 60;
    queue_descriptors(300, 5, 10);
    repeat (200) @(negedge clk);
    rst_n = 1'b0;
    repeat (64) @(negedge clk);

    // the driver keeps a descriptor offered, so one is taken in the first ready cycle
    link_idle_percent = 0;
    queue_descriptors(100, 5, 10);
    rst_n = 1'b1;
    ready_after_release = -1;
    repeat (40) @(negedge clk);
    if (ready_after_release < 16) fail($sformatf("desc_ready rose %0d cycles after a reset in traffic", ready_after_release));
    if (sent.size() == 0 || first_taken != ready_after_release) begin
      fail("the first descriptor after reset was not taken in the first ready cycle");
    end
    wait_quiet("reset in traffic");
    check_counters("after reset in traffic");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after reset");
  endtask

  initial begin
    clear_models();
    for (int tile = 0; tile < TILES; tile++) tile_dispatches[tile] = 0;
    test_reset_release();
    test_random_traffic();
    test_register_map();
    test_capacity();
    test_dispatch_floor();
    test_bypass_latency();
    test_status_and_fence();
    test_completion_rate();
    test_fence_behind_bypass();
    test_stalling_tiles();
    test_meeting_points();
    test_memory_bist();
    test_reset_in_traffic();
    if (overruns() != 0) fail($sformatf("%0d intake overruns", overruns()));
    $display("FIGURE descriptors_dispatched_since_last_reset %0d", dispatched);
    $display("FIGURE records_since_last_reset %0d", records);
    $display("FIGURE log_reads %0d", log_reads);
    if (errors == 0) begin
      $display("top_data_tb PASS");
    end else begin
      $display("top_data_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
