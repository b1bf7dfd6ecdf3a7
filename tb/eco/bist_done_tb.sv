// Top-level testbench of the BIST result read by the poll that first sees busy low
module bist_done_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sgdma_tb_pkg::*;

  // clocks
  localparam real CLK_HALF_NS = 0.333;
  localparam real PCLK_HALF_NS = 5.0;
  real tck_period_ns = 21.186;  // 47.2 MHz

  // The phases place a tck edge from one clk period before the fall of busy to one after.
  // Only the first edge after the fall can split busy from done, so these cover every tck
  // phase that matters.
  int phases = 100;
  int alignments = 12;
  int done_delay_ps = 150;

  // The done bit is delayed against busy on its way into the TAP's status synchronizer.
  // Its source can be named at build time.
`ifndef DONE_FLAG
  `define DONE_FLAG dut.u_mbist.done_flag_q
`endif

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RECOVERY_CYCLES = 40;
  localparam int POLL_LIMIT = 40;
  localparam int BUSY_LIMIT = 200;
  localparam int FAILED_LIMIT = 40;
  localparam logic [7:0] PASSED = 8'h02;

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

  sgdma_tb_apb apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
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

  initial begin
    #1.37;
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  // tck parks low when a trial asks, and its first rising edge after a restart comes half a
  // period later
  bit tck_run = 1'b1;
  bit tck_parked = 1'b0;

  initial begin
    void'($value$plusargs("tck_period_ns=%f", tck_period_ns));
    #3.1;
    forever begin
      if (!tck_run) begin
        tck_parked = 1'b1;
        wait (tck_run);
        tck_parked = 1'b0;
      end
      #(tck_period_ns / 2.0);
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
    end
  end

  task automatic park_tck();
    tck_run = 1'b0;
    wait (tck_parked);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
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

  // done bit delayed against busy
  logic done_source;
  logic done_late = 1'b0;

  assign done_source = `DONE_FLAG;

  // The flag moves only on clk edges, so a copy taken the delay after each edge is the
  // flag delayed, for any delay below the clk period.
  always @(posedge clk) begin
    fork
      begin
        #(done_delay_ps / 1000.0);
        done_late = done_source;
      end
    join_none
  end

  // Fall of busy and the next rising edge of tck, which samples it first
  realtime busy_fell = 0;
  bit      busy_watch = 1'b0;
  real     busy_to_edge_ps = -1.0;

  logic busy_source;

  assign busy_source = dut.bist_status[0];

  always @(negedge busy_source) begin
    if (rst_n) begin
      busy_fell = $realtime;
      busy_watch = 1'b1;
    end
  end

  always @(posedge tck) begin
    if (busy_watch) begin
      busy_to_edge_ps = ($realtime - busy_fell) * 1000.0;
      busy_watch = 1'b0;
    end
  end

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

  // TAP steps of the BIST procedure
  task automatic load_mbist();
    logic [3:0] captured;
    tap.scan_ir(IR_MBIST, captured);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("IR captured %04b, expected %04b", captured, IR_CAPTURE));
    end
  endtask

  task automatic mbist_scan(input bit request, output logic [7:0] status);
    logic [63:0] captured;
    tap.scan_dr(8, {56'h0, 7'h00, request}, captured);
    status = captured[7:0];
  endtask

  // One trial is the first run after rst_n. Once busy has risen, tck is parked and then
  // restarted so that one of its rising edges lands at the trial's offset from the clk edge
  // on which busy falls. A poll is twelve tck cycles long, so the twelve alignments of the
  // polls put a Capture-DR on each edge around the fall.
  localparam int LEAD_TCK_CYCLES = 30;

  int  trials = 0;
  int  exposed = 0;
  int  failed_trials = 0;
  int  failed_exposed = 0;
  real nearest_ps = 1.0e9;
  int  busy_cycles = -1;

  task automatic trial(input int phase, input int alignment, input bit calibration);
    logic [7:0] status;
    logic [7:0] ignored;
    int polls;
    real offset_ns;
    realtime rose;
    realtime restart;
    bit near_edge;

    reset_block();
    busy_to_edge_ps = -1.0;
    load_mbist();
    mbist_scan(1'b1, ignored);
    fork
      wait (busy_source === 1'b1);
      wait_cycles(BUSY_LIMIT);
    join_any
    disable fork;
    rose = $realtime;
    if (busy_source !== 1'b1) begin
      fail($sformatf("phase %0d alignment %0d: busy did not rise within %0d clk cycles of the request", phase, alignment, BUSY_LIMIT));
      finish_run();
    end
    park_tck();

    // busy falls a whole number of clk cycles after it rises, measured once
    offset_ns = CLK_HALF_NS * 2.0 * (real'(2 * phase + 1) / real'(phases) - 1.0);
    if (!calibration) begin
      restart = rose + busy_cycles * CLK_HALF_NS * 2.0 - LEAD_TCK_CYCLES * tck_period_ns - tck_period_ns / 2.0 + offset_ns;
      if (restart > $realtime) begin
        #(restart - $realtime);
      end else begin
        fail($sformatf("phase %0d: tck restart %0.3f ns late", phase, $realtime - restart));
      end
    end
    tck_run = 1'b1;
    tap.idle(alignment);
    polls = 0;
    do begin
      mbist_scan(1'b0, status);
      polls++;
    end while (status[0] && polls < POLL_LIMIT);

    if (calibration) begin
      busy_cycles = int'((busy_fell - rose) / (CLK_HALF_NS * 2.0));
      $display("NOTE busy is high for %0d clk cycles of an idle run", busy_cycles);
    end else begin
      trials++;
      near_edge = busy_to_edge_ps >= 0.0 && busy_to_edge_ps < real'(done_delay_ps);
      exposed += near_edge;
      if (busy_to_edge_ps >= 0.0 && busy_to_edge_ps < nearest_ps) begin
        nearest_ps = busy_to_edge_ps;
      end
    end
    if (status[0]) begin
      fail($sformatf("phase %0d alignment %0d: MBIST still busy after %0d polls", phase, alignment, polls));
      failed_trials++;
    end else if (status != PASSED) begin
      fail($sformatf("phase %0d alignment %0d: poll %0d read busy 0 with status %02h, expected %02h (first tck edge %0.0f ps after busy fell)",
                     phase, alignment, polls, status, PASSED, busy_to_edge_ps));
      failed_trials++;
      failed_exposed += near_edge;
    end
  endtask

  task automatic finish_run();
    $display("NOTE done delay %0d ps, tck period %0.3f ns: %0d trials, %0d with the first tck edge less than %0d ps after busy fell (nearest %0.0f ps)",
             done_delay_ps, tck_period_ns, trials, exposed, done_delay_ps, nearest_ps);
    $display("NOTE %0d trials failed, %0d of them with that edge", failed_trials, failed_exposed);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("done_delay_ps=%d", done_delay_ps));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("alignments=%d", alignments));

    // bist_status feeds the TAP alone, so the force delays nothing else. With no delay the
    // done bit is left as the design drives it.
    if (done_delay_ps > 0) begin
      force dut.bist_status[1] = done_late;
    end

    start_up();
    trial(0, 0, 1'b1);
    for (int phase = 0; phase < phases && failed_trials < FAILED_LIMIT; phase++) begin
      for (int alignment = 0; alignment < alignments; alignment++) begin
        trial(phase, alignment, 1'b0);
      end
    end
    finish_run();
  end

  // A trial takes about 3 us.
  initial begin
    longint watchdog_ns;
    #1;
    watchdog_ns = longint'(phases) * alignments * 8000 + 10000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the sweep did not end within %0d ns", watchdog_ns));
    finish_run();
  end

endmodule
