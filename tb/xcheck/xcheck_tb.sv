// Four-state start-up check of sgdma_top
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sgdma_pkg::*;

  localparam real CLK_PERIOD_NS = 0.6667;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Minimum reset lengths and the TMS reset, from the interface's reset table
  int reset_clk_cycles = 64;
  int reset_pclk_cycles = 4;
  int tms_cycles = 5;
  int after_cycles = 600;

  // VERSION register, read once after reset
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Reset pins are unknown until the start-up sequence drives them, and data inputs stay
  // unknown throughout.
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic tap_tms = 1'bx;
  logic tap_tdi = 1'bx;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;

  wire tap_tdo;
  wire tap_tdo_en;
  wire desc_ready;
  wire sem_valid;
  wire [63:0] sem_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [TILES*BANKS-1:0] mem_rd_valid;
  wire [TILES*BANKS-1:0] mem_wr_valid;
  wire [7:0] scan_out;
  wire [15:0] scan_tile_out;

  sgdma_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     ({256{1'bx}}),
    .sem_valid     (sem_valid),
    .sem_ready     (1'b1),
    .sem_data      (sem_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (3'bx),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_row    (),
    .mem_rd_data   ({TILES*BANKS*32{1'bx}}),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_row    (),
    .mem_wr_data   (),
    .mem_wr_strb   (),
    .mem_wr_credit ({TILES*BANKS{1'b0}}),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out),
    .scan_tile_in  (16'b0),
    .scan_tile_out (scan_tile_out)
  );

  // unknown samples per output
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"desc_ready", "sem_valid", "mem_rd_valid", "mem_wr_valid", "apb_pready",
                             "apb_pslverr", "tap_tdo_en"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;

  task automatic sample(int index, logic [63:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // Each output is read half a period after the edge that moves it.
  always @(negedge clk) begin
    if (checking) begin
      sample(0, desc_ready);
      sample(1, sem_valid);
      sample(2, mem_rd_valid);
      sample(3, mem_wr_valid);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(4, apb_pready);
      sample(5, apb_pslverr);
    end
  end

  always @(posedge tck) begin
    if (checking) sample(6, tap_tdo_en);
  end

  // One register read after reset, so that the bridge's handshake runs once
  logic [31:0] version;
  bit read_done = 1'b0;

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        version = apb_prdata;
        read_done = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
  endtask

  initial begin
    int clk_edges;
    int pclk_edges;
    int failed;

    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("reset_clk_cycles=%d", reset_clk_cycles));
    void'($value$plusargs("reset_pclk_cycles=%d", reset_pclk_cycles));
    void'($value$plusargs("tms_cycles=%d", tms_cycles));

    // TAP reset through TMS, then Run-Test/Idle
    repeat (2) @(negedge tck);
    tap_tms = 1'b1;
    repeat (tms_cycles) @(negedge tck);
    tap_tms = 1'b0;
    @(negedge tck);

    // Both resets for exactly the minimum length of rst_n, counted in edges of both clocks.
    // They stay unknown through the TMS reset, which is stricter than holding them low from
    // the start, because the TMS reset alone is longer than 64 clk cycles.
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_edges = 0;
    pclk_edges = 0;
    fork
      while (clk_edges < reset_clk_cycles) begin
        @(posedge clk);
        clk_edges++;
      end
      while (pclk_edges < reset_pclk_cycles) begin
        @(posedge pclk);
        pclk_edges++;
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("reset released at %0t after %0d clk and %0d pclk edges", $realtime, clk_edges, pclk_edges);

    repeat (40) @(posedge clk);
    apb_read(12'h000);
    repeat (after_cycles) @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("XCHECK %s: %0d samples, %0d unknown, first at %0t", names[index], samples[index],
                 unknown[index], first_unknown[index]);
        failed++;
      end else begin
        $display("XCHECK %s: %0d samples, none unknown", names[index], samples[index]);
      end
    end
    if (!read_done || version !== VERSION_VALUE) begin
      $display("XCHECK VERSION read %s, %h", read_done ? "done" : "not done", version);
      failed++;
    end
    if (failed != 0) $fatal(1, "XCHECK FAIL: %0d of %0d checks", failed, OUTPUTS + 1);
    $display("XCHECK PASS: %0d outputs known after reset, VERSION read %h", OUTPUTS, version);
    $finish;
  end

endmodule
