// Unit testbench of the APB bridge and the reset block, with a register block model on clk
module apb_bridge_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time CLK_HALF = 333ps;
  localparam time CLK_PERIOD = 2 * CLK_HALF;
  localparam time PCLK_HALF = 5ns;
  localparam time PCLK_PERIOD = 2 * PCLK_HALF;
  localparam time DRIVE_DELAY = 100ps;

  // minimum reset lengths of the interface specification
  localparam time RST_N_MINIMUM = 64 * CLK_PERIOD > 4 * PCLK_PERIOD ? 64 * CLK_PERIOD : 4 * PCLK_PERIOD;
  localparam time PRESETN_MINIMUM = 16 * CLK_PERIOD > 4 * PCLK_PERIOD ? 16 * CLK_PERIOD : 4 * PCLK_PERIOD;

  // An access must complete within this many pclk cycles of the last reset's end.
  localparam int TIMEOUT_CYCLES = 40;

  localparam int KIND_RST_N = 0;
  localparam int KIND_PRESETN = 1;
  localparam int KIND_BOTH = 2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        clk_reset;
  logic        bridge_reset_clk;
  logic        bridge_reset_pclk;

  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic        reg_ack = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic        reg_error = 1'b0;

  int errors = 0;
  int seed = 1;
  time pclk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_phase = ($urandom % 10000) * 1ps;
  end

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(pclk_phase);
    forever begin
      #(PCLK_HALF) pclk = !pclk;
    end
  end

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

  sgdma_apb_bridge u_bridge (
    .rst_n            (rst_n),
    .presetn          (presetn),
    .pclk             (pclk),
    .bridge_reset_pclk(bridge_reset_pclk),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .bridge_reset_clk (bridge_reset_clk),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_strb         (reg_strb),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  task automatic fail(string message);
    errors++;
    $error("%t %s", $time, message);
  endtask

  // A run that hangs fails.
  initial begin
    #(500us);
    fail("the run did not finish in 500us");
    $display("FAIL apb_bridge_tb: time limit");
    $finish;
  end

  // The access the master is presenting, for the register model to compare with
  bit          access_open = 1'b0;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;

  // register block model: 1024 words, the top quarter of the map unmapped
  logic [31:0] registers [1024];
  int          executions = 0;
  time         last_execution = 0;
  logic [31:0] last_rdata;
  logic        last_error;

  function automatic bit unmapped(logic [11:2] address);
    return address[11:10] == 2'b11;
  endfunction

  initial begin
    foreach (registers[index]) begin
      registers[index] = $urandom;
    end
  end

  // One access at a time, answered 0 to 5 cycles after the cycle of reg_req. The model
  // drops an access when clk_reset comes, and answers it later when only the bridge was
  // reset.
  bit          pending = 1'b0;
  int          countdown;
  logic        pending_write;
  logic [11:2] pending_addr;
  logic [31:0] pending_wdata;
  logic [3:0]  pending_strb;
  logic        bridge_reset_clk_previous = 1'b1;
  bit          armed = 1'b0;

  // The random start state may show reg_req until the first reset reaches the clk half.
  always @(posedge clk) begin
    reg_ack <= 1'b0;
    reg_rdata <= $urandom;
    reg_error <= $urandom % 2;
    if (pending && clk_reset) begin
      pending = 1'b0;
    end
    if (reg_req === 1'b1 && armed) begin
      if (bridge_reset_clk_previous) begin
        fail("reg_req issued while the clk half was in reset");
      end
      if (pending) begin
        fail("reg_req before the previous access was acknowledged");
      end
      if (!access_open) begin
        fail("reg_req with no APB access open");
      end else if (reg_write !== access_write || reg_addr !== access_addr
                   || (reg_write && (reg_wdata !== access_wdata || reg_strb !== access_strb))) begin
        fail($sformatf("reg_req carries %b %h %h %h, the master sends %b %h %h %h", reg_write,
                       reg_addr, reg_wdata, reg_strb, access_write, access_addr, access_wdata,
                       access_strb));
      end
      pending = !clk_reset;
      countdown = $urandom % 6;
      pending_write = reg_write;
      pending_addr = reg_addr;
      pending_wdata = reg_wdata;
      pending_strb = reg_strb;
    end else if (pending) begin
      countdown--;
    end
    if (pending && countdown == 0) begin
      logic [31:0] rdata;
      logic        error;
      error = unmapped(pending_addr);
      rdata = error ? 32'd0 : registers[pending_addr];
      if (pending_write && !error) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (pending_strb[lane]) begin
            registers[pending_addr][8*lane +: 8] = pending_wdata[8*lane +: 8];
          end
        end
      end
      reg_ack <= 1'b1;
      reg_rdata <= rdata;
      reg_error <= error;
      executions++;
      last_execution = $time;
      last_rdata = rdata;
      last_error = error;
      pending = 1'b0;
    end
    bridge_reset_clk_previous = bridge_reset_clk;
    armed = armed || bridge_reset_clk === 1'b1;
  end

  // pclk monitors
  bit   pready_previous = 1'b0;
  int   pclk_edges = 0;
  time  pclk_half_reset_time = 0;
  bit   pclk_half_owed = 1'b1;

  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_pready === 1'b1) begin
      if (!(apb_psel && apb_penable)) begin
        fail("apb_pready outside an access phase");
      end
      if (!rst_n || !presetn) begin
        fail("apb_pready while a reset pin is low");
      end
      if (pready_previous) begin
        fail("apb_pready high for two cycles");
      end
    end

    // The first two edges only flush the random start out of the synchronizers.
    if (bridge_reset_pclk && pclk_edges > 2) begin
      if (pclk_half_owed) begin
        pclk_half_reset_time = $time;
      end
      pclk_half_owed = 1'b0;
    end
    pready_previous = apb_pready === 1'b1;
  end

  // Every reset must reach the pclk half before the clk half leaves reset.
  always @(negedge rst_n or negedge presetn) begin
    pclk_half_owed = 1'b1;
  end

  always @(negedge bridge_reset_clk) begin
    if (pclk_half_owed && !test_mode) begin
      fail("the clk half left reset before the pclk half was reset");
    end
  end

  // APB master
  logic [31:0] shadow [1024];
  int          transfers = 0;
  int          measured_transfers = 0;
  int          transfer_cycles = 0;
  bit          measuring = 1'b0;
  time         resets_end = 0;
  bit          short_resets = 1'b0;

  bit          shadow_valid [1024];

  // Setup and access phase, held until apb_pready. The task returns right after the
  // completing edge, with apb_psel still high, so a following call is back to back.
  task automatic apb_transfer(input logic write, input logic [11:2] address, input logic [31:0] wdata,
                              input logic [3:0] strb);
    int  cycles;
    int  executions_before;
    time start;
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {address, 2'($urandom)};
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'd0;
    access_write = write;
    access_addr = address;
    access_wdata = wdata;
    access_strb = strb;
    access_open = 1'b1;
    executions_before = executions;
    start = $time;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        break;
      end
      if ($time > resets_end + TIMEOUT_CYCLES * PCLK_PERIOD && $time > start + TIMEOUT_CYCLES * PCLK_PERIOD) begin
        fail($sformatf("access to %h did not complete", address));
        break;
      end
    end
    access_open = 1'b0;
    transfers++;
    if (measuring) begin
      measured_transfers++;
      transfer_cycles += cycles;
    end
    if (executions == executions_before) begin
      fail("access completed without reaching the register block");
    end else if (last_execution < resets_end && !short_resets) begin
      fail("access completed from a register access made before the resets ended");
    end
    if (apb_pslverr !== last_error || (!write && apb_prdata !== last_rdata)) begin
      fail($sformatf("response %h %b, register block gave %h %b", apb_prdata, apb_pslverr,
                     last_rdata, last_error));
    end
    if (apb_pslverr !== unmapped(address)) begin
      fail($sformatf("apb_pslverr %b for address %h", apb_pslverr, address));
    end
    if (!write && !unmapped(address) && shadow_valid[address]
        && apb_prdata !== shadow[address]) begin
      fail($sformatf("read %h from %h, expected %h", apb_prdata, address, shadow[address]));
    end
    if (write && !unmapped(address)) begin
      if (!shadow_valid[address]) begin
        shadow[address] = registers[address];
        shadow_valid[address] = 1'b1;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (strb[lane]) begin
            shadow[address][8*lane +: 8] = wdata[8*lane +: 8];
          end
        end
      end
    end
  endtask

  task automatic apb_idle();
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [11:2] random_address();
    // a small window of mapped registers, so reads hit earlier writes, and some unmapped
    return ($urandom % 8 == 0) ? 10'h300 + 10'($urandom % 16) : 10'($urandom % 32);
  endfunction

  task automatic random_transfer();
    logic write;
    write = $urandom % 2;
    apb_transfer(write, random_address(), $urandom, 4'($urandom));
  endtask

  task automatic random_traffic(input int count);
    measuring = 1'b1;
    for (int index = 0; index < count; index++) begin
      random_transfer();
      if ($urandom % 3 == 0) begin
        apb_idle();
        repeat ($urandom % 3) @(posedge pclk);
      end
    end
    apb_idle();
    measuring = 1'b0;
  endtask

  // Pull one reset pin low for its minimum length, or both with a random overlap.
  task automatic pulse_reset(input int kind);
    time offset;
    case (kind)
      KIND_RST_N: begin
        rst_n = 1'b0;
        #(RST_N_MINIMUM);
        rst_n = 1'b1;
      end
      KIND_PRESETN: begin
        presetn = 1'b0;
        #(PRESETN_MINIMUM);
        presetn = 1'b1;
      end
      default: begin
        offset = ($urandom % 40000) * 1ps;
        fork
          begin
            rst_n = 1'b0;
            #(RST_N_MINIMUM);
            rst_n = 1'b1;
          end
          begin
            #(offset);
            presetn = 1'b0;
            #(PRESETN_MINIMUM);
            presetn = 1'b1;
          end
        join
      end
    endcase
    resets_end = $time;
  endtask

  // Case: power-up from a random state with a minimum rst_n. The pclk half is reset too,
  // the clk half leaves reset only after it, and clk_reset ends 16 cycles after the
  // synchronized rst_n rises.
  task automatic check_power_up();
    time clk_half_release;
    int  edges;
    presetn = 1'b1;
    #(RST_N_MINIMUM);
    rst_n = 1'b1;
    resets_end = $time;
    edges = 0;
    while (clk_reset !== 1'b0 && edges < 40) begin
      @(posedge clk);
      #1ps;
      edges++;
    end
    if (edges < 18 || edges > 19) begin
      fail($sformatf("clk_reset fell %0d clk edges after rst_n rose, 18 or 19 expected", edges));
    end
    for (int wait_cycles = 0; wait_cycles < 400 && bridge_reset_clk !== 1'b0; wait_cycles++) begin
      @(posedge clk);
    end
    clk_half_release = $time;
    if (bridge_reset_clk !== 1'b0) begin
      fail("the clk half of the bridge stayed in reset");
    end
    if (pclk_half_owed) begin
      fail("the minimum rst_n did not reset the pclk half");
    end
    $display("power-up: clk_reset fell %0d clk edges after rst_n rose, the clk half left reset %0t ps after the pclk half took it",
             edges, clk_half_release - pclk_half_reset_time);
  endtask

  // Case: a reset of each kind at every point of an access, from its setup phase to its
  // completion, in steps that are prime to both clocks.
  task automatic check_reset_sweep(input int kind, input time step, input time span);
    int count;
    count = 0;
    for (time offset = 7ps; offset < span; offset += step) begin
      logic write;
      logic [11:2] address;
      write = $urandom % 2;
      address = random_address();
      @(posedge pclk);
      fork
        begin
          apb_transfer(write, address, $urandom, 4'($urandom));
          apb_idle();
        end
        begin
          #(offset);
          pulse_reset(kind);
        end
      join
      apb_idle();

      // The first access after the resets end, in its first pclk cycle
      @(posedge pclk);
      random_transfer();
      apb_idle();
      repeat ($urandom % 4) @(posedge pclk);
      count++;
    end
    $display("reset sweep, kind %0d: %0d resets in mid-access", kind, count);
  endtask

  // Case: a reset while idle, then an access in the first pclk cycle after it ends
  task automatic check_first_access(input int kind);
    for (int trial = 0; trial < 20; trial++) begin
      @(posedge pclk);
      #(($urandom % 10000) * 1ps);
      pulse_reset(kind);
      @(posedge pclk);
      random_transfer();
      random_transfer();
      apb_idle();
    end
  endtask

  // Margin case: a reset one pclk cycle short of its minimum, which is what the pclk
  // synchronizer sees of a minimum reset when its first stage resolves late. The pclk half
  // then takes the reset only after the pin has risen, and the clk half must wait for it.
  // An access answered just before such a reset may then complete right after it.
  task automatic check_short_reset(input int kind);
    short_resets = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge pclk);
      #(($urandom % 10000) * 1ps);
      fork
        begin
          random_transfer();
          apb_idle();
        end
        begin
          #(($urandom % 40000) * 1ps);
          if (kind == KIND_RST_N) begin
            rst_n = 1'b0;
          end else begin
            presetn = 1'b0;
          end
          #(3 * PCLK_PERIOD);
          rst_n = 1'b1;
          presetn = 1'b1;
          resets_end = $time;
        end
      join
      @(posedge pclk);
      random_transfer();
      apb_idle();
    end
    short_resets = 1'b0;
  endtask

  // test_mode holds the request synchronizer idle, so no access reaches clk.
  task automatic check_test_mode();
    int executions_before;
    @(posedge pclk);
    test_mode = 1'b1;
    executions_before = executions;
    fork
      apb_transfer(1'b0, 10'd3, 32'd0, 4'd0);
      begin
        repeat (20) @(posedge pclk);
        if (executions != executions_before || apb_pready) begin
          fail("an access went through in test mode");
        end
        presetn = 1'b0;
        repeat (100) @(posedge clk);
        if (bridge_reset_clk) begin
          fail("presetn reset the clk half in test mode");
        end
        presetn = 1'b1;
        resets_end = $time;
        test_mode = 1'b0;
      end
    join
    apb_idle();
  endtask

  initial begin
    @(posedge clk);
    #100ps;
    check_power_up();
    repeat (5) @(posedge pclk);
    random_traffic(300);
    check_first_access(KIND_RST_N);
    check_first_access(KIND_PRESETN);
    check_first_access(KIND_BOTH);
    check_reset_sweep(KIND_RST_N, 411ps, 90ns);
    check_reset_sweep(KIND_PRESETN, 411ps, 90ns);
    check_reset_sweep(KIND_BOTH, 1033ps, 90ns);
    check_short_reset(KIND_PRESETN);
    check_short_reset(KIND_RST_N);
    check_test_mode();
    random_traffic(100);
    $display("FIGURE apb_transfers %0d", transfers);
    $display("FIGURE apb_mean_pclk_cycles_per_access %.2f", real'(transfer_cycles) / measured_transfers);
    if (errors == 0) begin
      $display("PASS apb_bridge_tb seed %0d at %0t", seed, $time);
    end else begin
      $display("FAIL apb_bridge_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
