// Unit testbench of the memory BIST start against APB accesses, with stand-in tiles
`timescale 1ps / 1ps

module top_bist_tb;
  import sgdma_pkg::*;

  localparam int CLK_HALF = 333;
  localparam int PCLK_HALF = 5000;
  localparam int TCK_HALF = 10000;
  localparam logic [11:0] ADDR_SEM = 12'h100;
  localparam int SEMAPHORE = 5;

  // The idle flag is registered, so the four idle cycles before a run are the ones before
  // the cycle that decides the start, and the first operation comes a cycle later.
  localparam int IDLE_CYCLES = 4;
  localparam int START_LAG = 2;

  // ports
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      pclk = 1'b0;
  logic                      presetn = 1'b0;
  logic                      tck = 1'b0;
  logic                      tap_tms = 1'b1;
  logic                      tap_tdi = 1'b0;
  logic                      tap_tdo;
  logic                      tap_tdo_en;
  logic                      desc_valid = 1'b0;
  logic                      desc_ready;
  logic [255:0]              desc_data = '0;
  logic                      sem_valid;
  logic                      sem_ready = 1'b1;
  logic [63:0]               sem_data;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [3:0]                apb_pstrb = '0;
  logic [2:0]                apb_pprot = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic [TILES*BANKS-1:0]    mem_rd_valid;
  logic [TILES*BANKS*10-1:0] mem_rd_row;
  logic [TILES*BANKS*32-1:0] mem_rd_data = '0;
  logic [TILES*BANKS-1:0]    mem_wr_valid;
  logic [TILES*BANKS*10-1:0] mem_wr_row;
  logic [TILES*BANKS*32-1:0] mem_wr_data;
  logic [TILES*BANKS*4-1:0]  mem_wr_strb;
  logic [TILES*BANKS-1:0]    mem_wr_credit = '0;
  logic                      scan_en = 1'b0;
  logic [7:0]                scan_in = '0;
  logic [7:0]                scan_out;
  logic [15:0]               scan_tile_in = '0;
  logic [15:0]               scan_tile_out;

  sgdma_top dut (.*);

  // The APB clock starts at a phase set by the seed, so the seeds cross accesses into
  // clk at different points.
  int seed = 1;
  int pclk_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pclk_phase = (seed * 1237) % (2 * PCLK_HALF);
    #(pclk_phase);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  // state of the bench
  int      errors = 0;
  longint  cycle = 0;
  logic [7:0] busy_history = '0;
  bit      reset_seen = 1'b0;
  bit      active_seen = 1'b0;
  bit      pending_met = 1'b0;
  int      runs = 0;
  int      runs_met = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  // A pending run starts only once the block has been idle for four cycles in a row, and
  // an APB access being served on clk keeps it busy. Sampled just before each rising edge.
  always @(posedge clk) begin
    bit block_idle;
    cycle++;
    busy_history = {busy_history[6:0], dut.regs_busy};
    if (dut.clk_reset) reset_seen = 1'b1;

    // every other part of the block idle, so an access is all that holds a pending run
    block_idle = dut.queue_empty && !dut.desc_ready && dut.tile_busy == '0 && dut.completion_idle;
    if (dut.bist_hold && !dut.bist_active && dut.regs_busy && block_idle) pending_met = 1'b1;

    if (reset_seen && !dut.clk_reset && dut.bist_active && !active_seen) begin
      runs++;
      if (pending_met) runs_met++;
      for (int back = START_LAG; back < START_LAG + IDLE_CYCLES; back++) begin
        if (busy_history[back]) begin
          fail($sformatf("memory BIST started %0d cycles after an APB access was served on clk", back));
        end
      end
      pending_met = 1'b0;
    end
    active_seen = dut.bist_active;
  end

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    fail("watchdog expired");
    $finish;
  end

  // APB master, from a rising edge of pclk
  task automatic apb_access_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
    int waited;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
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

  // one descriptor over the link
  task automatic send_descriptor(input logic [15:0] tag);
    desc_t descriptor;
    int waited;
    descriptor = desc_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    descriptor.tag = tag;
    descriptor.sem = 6'(SEMAPHORE);
    descriptor.fence = 1'b0;
    descriptor.elem_type = 2'($urandom_range(2));
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = descriptor;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!desc_ready && waited < 1000);
    if (!desc_ready) fail("descriptor link never ready");
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  // Each trial holds a record on the semaphore link, so that the block is not idle,
  // requests a run and reads a semaphore over APB. The record is let go at a delay that
  // the trials sweep against the APB access, so some accesses reach clk just as the rest
  // of the block turns idle.
  task automatic trial(input int number, input int delay);
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    int          waited;

    sem_ready = 1'b0;
    send_descriptor(16'(number));
    waited = 0;
    while (!sem_valid && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!sem_valid) fail($sformatf("trial %0d: no record on the semaphore link", number));

    tap_data(8, 32'h1, status);
    waited = 0;
    while (!dut.bist_hold && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!dut.bist_hold) fail($sformatf("trial %0d: memory BIST request never held the block", number));
    repeat (8) @(negedge clk);

    @(posedge pclk);
    fork
      apb_access_now(1'b0, ADDR_SEM + 12'(4 * SEMAPHORE), 32'd0, data, error);
      begin
        repeat (delay) @(negedge clk);
        sem_ready = 1'b1;
      end
    join

    waited = 0;
    while (dut.bist_hold && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (dut.bist_hold) fail($sformatf("trial %0d: memory BIST never finished", number));
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int trials;
    if (!$value$plusargs("trials=%d", trials)) trials = 48;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // resets, the TAP through TMS while rst_n is low
    tap_reset();
    repeat (64) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (60) @(posedge clk);
    tap_instruction(IR_MBIST);

    for (int number = 0; number < trials; number++) begin
      trial(number, number);
    end

    $display("bist: %0d runs, %0d with an APB access while the rest of the block was idle", runs, runs_met);
    if (runs != trials) fail($sformatf("%0d runs for %0d requests", runs, trials));
    if (runs_met == 0) fail("no APB access was served while a run waited on it alone");
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
