// Idle block for the power runs: reset, then every clock running and no descriptor
module power_idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The clocks are the top-level bench's, so its tile recorder and replay apply here too.
  real clk_period_ns = 0.6667;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Reset for longer than the interface's minimum (64 clk and 4 pclk cycles) and long
  // enough for five TMS cycles, then wait for the reset to pass the synchronizer and the
  // tiles' registers before the measured window opens.
  localparam int RESET_CYCLES = 400;
  localparam int SETTLE_CYCLES = 200;
  int idle_cycles = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // The shared memory drives nothing new without a read, so its read data and credits
  // stay still.
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          tap_tdo;
  logic          tap_tdo_en;
  logic          desc_ready;
  logic          sem_valid;
  logic [63:0]   sem_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [63:0]   mem_rd_valid;
  logic [639:0]  mem_rd_row;
  logic [63:0]   mem_wr_valid;
  logic [639:0]  mem_wr_row;
  logic [2047:0] mem_wr_data;
  logic [255:0]  mem_wr_strb;
  logic [7:0]    scan_out;
  logic [15:0]   scan_tile_out;

  sgdma_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(256'b0),
    .sem_valid(sem_valid),
    .sem_ready(1'b1),
    .sem_data(sem_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_pstrb(4'b0),
    .apb_pprot(3'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_row(mem_rd_row),
    .mem_rd_data(2048'b0),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_row(mem_wr_row),
    .mem_wr_data(mem_wr_data),
    .mem_wr_strb(mem_wr_strb),
    .mem_wr_credit(64'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .scan_tile_in(16'b0),
    .scan_tile_out(scan_tile_out)
  );

  // A memory request or a completion while idle means the run is not idle.
  int requests = 0;

  always @(posedge clk) begin
    if (rst_n && (mem_rd_valid !== '0 || mem_wr_valid !== '0 || sem_valid !== 1'b0)) begin
      requests++;
    end
  end

  initial begin
    realtime window_start;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period_ns * 0.3);
    tap_tms = 1'b0;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    window_start = $realtime;
    repeat (idle_cycles) @(posedge clk);
    $display("FIGURE idle_start_ns %0.1f", window_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (requests != 0 || desc_ready !== 1'b1) begin
      $display("IDLE FAIL: %0d cycles with a memory request or a completion after reset, desc_ready %b", requests,
               desc_ready);
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
