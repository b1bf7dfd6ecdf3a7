// IDCODE and memory BIST through the TAP, on the layout's netlists
module netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sgdma_tb_pkg::*;

  localparam real CLK_PERIOD_NS = 0.6667;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // minimum length of rst_n
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;

  // BIST status
  localparam int MBIST_LENGTH = 8;
  localparam logic [7:0] STATUS_PASSED = 8'h02;
  localparam logic [7:0] STATUS_DESC0 = 8'h0E;
  localparam logic [7:0] STATUS_DESC1 = 8'h16;
  localparam logic [7:0] STATUS_LOG = 8'h26;

  // An idle block ends a run about 90 tck cycles after the request, some seven polls.
  localparam int POLL_LIMIT = 40;
  localparam realtime TIME_LIMIT = 40us;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit   clocks_running = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = clocks_running ? !clk : 1'b0;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = clocks_running ? !pclk : 1'b0;
  end

  initial begin
    #3.1;
    forever #(TCK_PERIOD_NS / 2.0) tck = !tck;
  end

  // Resets and the TAP. Every other input is held as in functional operation, with no
  // descriptor, no APB access and scan off.
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic tap_tms;
  logic tap_tdi;

  wire tap_tdo;
  wire tap_tdo_en;
  wire desc_ready;
  wire sem_valid;
  wire apb_pready;
  wire apb_pslverr;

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
    .desc_data     (256'b0),
    .sem_valid     (sem_valid),
    .sem_ready     (1'b1),
    .sem_data      (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'b0),
    .apb_pwdata    (32'b0),
    .apb_pstrb     (4'b0),
    .apb_pprot     (3'b0),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .mem_rd_valid  (),
    .mem_rd_row    (),
    .mem_rd_data   ({TILES * BANKS * 32{1'b0}}),
    .mem_wr_valid  (),
    .mem_wr_row    (),
    .mem_wr_data   (),
    .mem_wr_strb   (),
    .mem_wr_credit ({TILES * BANKS{1'b0}}),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (),
    .scan_tile_in  (16'b0),
    .scan_tile_out ()
  );

  sgdma_tb_tap tap (
    .tck   (tck),
    .tms   (tap_tms),
    .tdi   (tap_tdi),
    .tdo   (tap_tdo),
    .tdo_en(tap_tdo_en)
  );

  // The TAP's flops have no reset. In a four-state simulation its gates never leave an
  // unknown state through TMS, because the next state with TMS high depends on the present
  // one. The testbench therefore loads the controller with a known state on one tck edge,
  // as silicon powers up in some state, and the TMS reset must then reach Test-Logic-Reset.
  netlist_tap_state tap_state ();

  always @(posedge clk) begin
    now_cycle++;
  end

  // run description
  int          seed = 1;
  logic [3:0]  start_state;
  string       run_name = "clean";
  string       stuck_memory = "";
  int          stuck_address = 0;
  int          stuck_bit = 0;
  int          stuck_value = 1;
  logic [7:0]  expected_status = STATUS_PASSED;

  // The seed matches the SRAM wrapper's instance name, which the netlist keeps in the
  // flattened name of its macro (u_desc_sram0.u_macro).
  function automatic void seed_stuck_bit();
    int width;
    case (stuck_memory)
      "desc0": begin
        sgdma_sram_seed_pkg::stuck_instance = "u_desc_sram0";
        width = 128;
        expected_status = STATUS_DESC0;
      end
      "desc1": begin
        sgdma_sram_seed_pkg::stuck_instance = "u_desc_sram1";
        width = 128;
        expected_status = STATUS_DESC1;
      end
      "log": begin
        sgdma_sram_seed_pkg::stuck_instance = "u_log_sram";
        width = 64;
        expected_status = STATUS_LOG;
      end
      default: begin
        fail($sformatf("+stuck_memory=%s names no SRAM (desc0, desc1 or log)", stuck_memory));
        return;
      end
    endcase
    if (stuck_address < 0 || stuck_address > 255 || stuck_bit < 0 || stuck_bit >= width) begin
      fail($sformatf("stuck bit %0d at address %0d is outside the %s SRAM", stuck_bit, stuck_address,
                     stuck_memory));
      return;
    end
    sgdma_sram_seed_pkg::stuck_width = width;
    sgdma_sram_seed_pkg::stuck_address = stuck_address;
    sgdma_sram_seed_pkg::stuck_bit = stuck_bit;
    sgdma_sram_seed_pkg::stuck_value = stuck_value[0];
    sgdma_sram_seed_pkg::stuck_enable = 1'b1;
    run_name = $sformatf("stuck %s bit %0d at address %0d stuck at %0d", stuck_memory, stuck_bit,
                         stuck_address, stuck_value[0]);
  endfunction

  // The state is loaded on one rising edge of tck, and the TMS reset must start on the next.
  task automatic load_tap_state(input logic [3:0] value);
    tap_state.hold(value);
    @(posedge tck);
    #1;
    tap_state.free();
  endtask

  // verdict
  task automatic finish_run(string what);
    if (error_count == 0) begin
      $display("NETLIST PASS: %s, %s, at %0t", run_name, what, $realtime);
      $finish;
    end
    $display("NETLIST FAIL: %s, %0d errors, first %s", run_name, error_count, first_error);
    $fatal(1, "netlist check failed");
  endtask

  // A run that hangs fails.
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time limit of %0t reached", TIME_LIMIT));
    finish_run("time limit");
  end

  initial begin
    logic [63:0] captured;
    logic [31:0] idcode;
    logic [3:0]  instruction;
    logic [7:0]  status;
    int          clk_edges;
    int          pclk_edges;
    int          polls;
    int          wrong;
    realtime     request_time;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_state = 4'($urandom);
    if ($value$plusargs("stuck_memory=%s", stuck_memory)) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      seed_stuck_bit();
    end
    $display("run: %s, seed %0d, TAP start state %h, expecting MBIST status %h", run_name, seed, start_state,
             expected_status);

    load_tap_state(start_state);

    // The TAP is reset through TMS while rst_n is low. clk and pclk start only afterwards,
    // so that rst_n and presetn are held for exactly the minimum length of rst_n.
    tap.reset_tap();
    tap.idle(1);
    clocks_running = 1'b1;
    clk_edges = 0;
    pclk_edges = 0;
    fork
      while (clk_edges < RESET_CLK_CYCLES) begin
        @(posedge clk);
        clk_edges++;
      end
      while (pclk_edges < RESET_PCLK_CYCLES) begin
        @(posedge pclk);
        pclk_edges++;
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset released at %0t after %0d clk and %0d pclk edges", $realtime, clk_edges, pclk_edges);
    repeat (40) @(posedge clk);

    // IDCODE, selected by Test-Logic-Reset
    tap.scan_dr(32, 64'h0, captured);
    idcode = captured[31:0];
    $display("IDCODE after Test-Logic-Reset: %h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset read %h, expected %h", idcode, IDCODE_VALUE));
    end

    // IDCODE by its instruction
    tap.scan_ir(IR_IDCODE, instruction);
    if (instruction !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", instruction, IR_CAPTURE));
    end
    tap.scan_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE by instruction read %h, expected %h", captured[31:0], IDCODE_VALUE));
    end

    // TMS reset from every controller state, each followed by an IDCODE read
    wrong = 0;
    for (int value = 0; value < 16; value++) begin
      load_tap_state(4'(value));
      tap.reset_tap();
      tap.idle(1);
      tap.scan_dr(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE after a TMS reset from state %h read %h", 4'(value), captured[31:0]));
        wrong++;
      end
    end
    $display("IDCODE after a TMS reset from each of 16 controller states: %0d wrong", wrong);

    // Memory BIST: request, poll until busy reads 0, read the result
    tap.scan_ir(IR_MBIST, instruction);
    tap.scan_dr(MBIST_LENGTH, 64'h01, captured);
    request_time = $realtime;
    $display("MBIST status before the run: %h", captured[7:0]);
    polls = 0;
    do begin
      tap.scan_dr(MBIST_LENGTH, 64'h00, captured);
      status = captured[7:0];
      polls++;
    end while (status[0] !== 1'b0 && polls < POLL_LIMIT);
    $display("MBIST status %h after %0d polls, %0t after the request", status, polls, $realtime - request_time);
    if (status[0] !== 1'b0) begin
      fail($sformatf("MBIST still busy after %0d polls (status %h)", polls, status));
    end else if (status !== expected_status) begin
      fail($sformatf("MBIST status %h, expected %h", status, expected_status));
    end

    finish_run($sformatf("IDCODE %h, MBIST status %h", idcode, status));
  end

endmodule
