// Top-level testbench of completions held at the semaphore link, against fences and STATUS
module completion_taken_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sgdma_tb_pkg::*;

  // clocks
  localparam real CLK_HALF_NS = 0.333;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real TCK_HALF_NS = 10.0;

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RECOVERY_CYCLES = 40;
  localparam int RECORD_LIMIT = 20000;

  // Link stalls, in cycles from the first descriptor offered. Without a stall the fence
  // case's records leave between cycles 46 and 112 and the fence's at 154, so the shortest
  // fence stall opens the link while three completions wait and the fence has not yet
  // completed.
  localparam int FENCE_STALLS [3] = '{130, 500, 1500};
  localparam int STATUS_STALLS [3] = '{1200, 4000, 8000};

  // The STATUS case's ten reads take about 900 cycles, so they start this long before the
  // link opens.
  localparam int STATUS_READ_CYCLES = 1000;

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
  logic          sem_ready = 1'b0;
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
  // bus is delayed both ways, as on a real bus.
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

  assign #(REQUEST_DELAY_NS) apb_psel = request_psel;
  assign #(REQUEST_DELAY_NS) apb_penable = request_penable;
  assign #(REQUEST_DELAY_NS) apb_pwrite = request_pwrite;
  assign #(REQUEST_DELAY_NS) apb_paddr = request_paddr;
  assign #(REQUEST_DELAY_NS) apb_pwdata = request_pwdata;
  assign #(REQUEST_DELAY_NS) apb_pstrb = request_pstrb;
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

  initial begin
    #1.37;
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(TCK_HALF_NS);
      tck = ~tck;
    end
  end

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

  // Semaphore link, held until the release cycle. A record once offered must stay.
  longint      release_cycle = 0;
  record_t     records [$];
  longint      record_cycles [$];
  bit          offered = 1'b0;
  logic [63:0] offered_data = '0;

  always @(posedge clk) begin
    if (rst_n && sem_valid && sem_ready) begin
      records.push_back(record_t'(sem_data));
      record_cycles.push_back(cycle);
    end
    if (rst_n && offered && (!sem_valid || sem_data !== offered_data)) begin
      fail($sformatf("sem_valid withdrawn or sem_data changed (%016h to %016h) before the record was taken", offered_data, sem_data));
    end
    offered = rst_n && sem_valid && !sem_ready;
    offered_data = sem_data;
    sem_ready <= rst_n && cycle + 1 >= release_cycle;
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

  // Shared memory filled with random bytes, kept as the image before the copies
  logic [7:0] image [MEM_BYTES];

  task automatic fill_memory(input bit [63:0] seed);
    random_source fill;
    fill = new(seed);
    for (int address = 0; address < MEM_BYTES; address++) begin
      image[address] = 8'(fill.next());
      memory.poke(address, image[address]);
    end
  endtask

  // copies of the present case
  descriptor_t copies [$];
  int          copy_source [$];

  function automatic void add_copy(int source, int destination, int bytes, int sem, bit fence, int data_from);
    descriptor_t d;
    d = unit_copy(FP32, source, destination, bytes);
    d.tag = 16'(16'h3A00 + 16 * copies.size() + sem);
    d.sem = 6'(sem);
    d.fence = fence;
    copies.push_back(d);
    copy_source.push_back(data_from);
  endfunction

  longint offer_cycle = 0;

  task automatic send_copies(input int stall);
    records.delete();
    record_cycles.delete();
    offer_cycle = cycle;
    release_cycle = cycle + stall;
    foreach (copies[index]) begin
      send_queue.push_back(copies[index]);
    end
  endtask

  task automatic wait_records(input string what);
    longint start;
    start = cycle;
    while (records.size() < copies.size() && cycle - start < RECORD_LIMIT) begin
      @(posedge clk);
    end
    if (records.size() != copies.size()) begin
      fail($sformatf("%s: %0d records in %0d cycles, expected %0d", what, records.size(), RECORD_LIMIT, copies.size()));
    end
    wait_cycles(100);
    if (records.size() > copies.size()) begin
      fail($sformatf("%s: %0d records, expected %0d", what, records.size(), copies.size()));
    end
  endtask

  // Position of each copy in record order, and the common record checks: fields, sequence
  // numbers, counts and the order within each tile
  int position [$];
  int tile_of [$];

  function automatic void match_records(string what);
    int count [SEMAPHORES];
    int last_of_tile [TILES];
    string order;
    for (int n = 0; n < SEMAPHORES; n++) begin
      count[n] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      last_of_tile[tile] = -1;
    end
    position.delete();
    tile_of.delete();
    foreach (copies[index]) begin
      position.push_back(-1);
      tile_of.push_back(-1);
    end
    order = "";
    foreach (records[k]) begin
      record_t r;
      int index;
      r = records[k];
      index = -1;
      foreach (copies[c]) begin
        if (copies[c].tag == r.tag) begin
          index = c;
        end
      end
      order = {order, $sformatf(" %0d:t%0d@%0d", index, r.tile, record_cycles[k] - offer_cycle)};
      if (index < 0 || position[index] >= 0) begin
        fail($sformatf("%s: record %s matches no copy still open", what, describe_record(r)));
        continue;
      end
      position[index] = k;
      tile_of[index] = int'(r.tile);
      count[r.sem]++;
      if (r.sem != copies[index].sem || r.error || r.reserved_23 || r.reserved_31_27 != 0) begin
        fail($sformatf("%s: record %s for copy %0d on semaphore %0d", what, describe_record(r), index, copies[index].sem));
      end
      if (r.sequence_number != 16'(k)) begin
        fail($sformatf("%s: record %s is number %0d since rst_n", what, describe_record(r), k));
      end
      if (r.count != 16'(count[r.sem])) begin
        fail($sformatf("%s: record %s carries count %0d, expected %0d", what, describe_record(r), r.count, count[r.sem]));
      end
      if (last_of_tile[r.tile] > index) begin
        fail($sformatf("%s: tile %0d completed copy %0d after copy %0d, against dispatch order", what, r.tile, index,
                       last_of_tile[r.tile]));
      end
      last_of_tile[r.tile] = index;
    end
    $display("NOTE %s: records in sequence order, as copy:tile@cycle,%s", what, order);
  endfunction

  task automatic check_memory(input string what);
    int mismatches;
    mismatches = 0;
    foreach (copies[index]) begin
      for (int offset = 0; offset < 4 * int'(copies[index].count[0]); offset++) begin
        logic [7:0] value;
        logic [7:0] expected;
        value = memory.peek(int'(copies[index].dst_base) + offset);
        expected = image[copy_source[index] + offset];
        if (value != expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: byte %04h written by copy %0d holds %02h, expected %02h", what, int'(copies[index].dst_base) + offset,
                           index, value, expected));
          end
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d bytes differ in all", what, mismatches));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb.read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h completed with pslverr", address));
    end
  endtask

  // An FP32 copy of 8 elements, three of 512 and four of 64, then a fenced copy of 8 that
  // reads what the third long copy wrote, with the semaphore link held at first. The fence
  // may only be dispatched once all eight completions have been taken, so its record comes
  // last whatever the tiles' order.
  task automatic fence_case(input int stall);
    string what;
    string ahead;
    int fence;
    logic [31:0] data;

    what = $sformatf("fence behind completions held at the semaphore link for %0d cycles", stall);
    copies.delete();
    copy_source.delete();
    add_copy(16'h1800, 16'h5800, 32, 1, 1'b0, 16'h1800);
    add_copy(16'h0000, 16'h4000, 2048, 1, 1'b0, 16'h0000);
    add_copy(16'h0800, 16'h4800, 2048, 1, 1'b0, 16'h0800);
    add_copy(16'h1000, 16'h5000, 2048, 1, 1'b0, 16'h1000);
    for (int index = 0; index < 4; index++) begin
      add_copy(16'h1900 + 16'h100 * index, 16'h5900 + 16'h100 * index, 256, 1, 1'b0, 16'h1900 + 16'h100 * index);
    end
    add_copy(16'h5000, 16'h7000, 32, 2, 1'b1, 16'h1000);
    fence = copies.size() - 1;

    send_copies(stall);
    wait_records(what);
    match_records(what);
    ahead = "";
    for (int index = 0; index < fence; index++) begin
      if (position[index] > position[fence]) begin
        ahead = {ahead, $sformatf(" %0d (tile %0d, sequence %0d)", index, tile_of[index], position[index])};
      end
    end
    $display("NOTE %s: the fence's record has sequence %0d", what, position[fence]);
    if (position[fence] >= 0 && ahead != "") begin
      fail($sformatf("%s: the fence's record (tile %0d) has sequence %0d, ahead of copies taken before it:%s; expected sequence %0d, after all of them",
                     what, tile_of[fence], position[fence], ahead, fence));
    end
    check_memory(what);
    read_register(REG_SEM + 12'(4 * 1), data);
    if (data != 32'd8) begin
      fail($sformatf("%s: SEM[1] reads %08h, expected 00000008", what, data));
    end
    read_register(REG_SEM + 12'(4 * 2), data);
    if (data != 32'd1) begin
      fail($sformatf("%s: SEM[2] reads %08h, expected 00000001", what, data));
    end
    apb.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("STATUS after the %s", what));
  endtask

  // Eight FP32 copies of 16 elements, copy t on semaphore t, with the semaphore link held.
  // While it is held, a tile reads busy in STATUS exactly when the copy that it ran has not
  // yet incremented its semaphore, that is, its completion has not been taken.
  task automatic status_case(input int stall);
    string what;
    logic [31:0] status_first;
    logic [31:0] status_second;
    logic [31:0] counters [TILES];
    logic [TILES-1:0] expected_busy;
    string seen;
    longint sample_cycle;
    longint sample_end;

    what = $sformatf("STATUS with completions held at the semaphore link for %0d cycles", stall);
    copies.delete();
    copy_source.delete();
    for (int index = 0; index < TILES; index++) begin
      add_copy(16'h2000 + 16'h100 * index, 16'h6000 + 16'h100 * index, 64, index, 1'b0, 16'h2000 + 16'h100 * index);
    end
    send_copies(stall);
    wait_cycles(stall - STATUS_READ_CYCLES);
    sample_cycle = cycle;
    read_register(REG_STATUS, status_first);
    for (int n = 0; n < TILES; n++) begin
      read_register(REG_SEM + 12'(4 * n), counters[n]);
    end
    read_register(REG_STATUS, status_second);
    sample_end = cycle;
    if (records.size() != 0 || cycle >= release_cycle) begin
      fail($sformatf("%s: the link was released before the registers were read", what));
    end
    seen = "";
    for (int n = 0; n < TILES; n++) begin
      seen = {seen, $sformatf(" %0d", counters[n])};
    end
    $display("NOTE %s: STATUS %08h and %08h, SEM[0] to SEM[7]%s, read in cycles %0d to %0d", what, status_first, status_second, seen,
             sample_cycle - offer_cycle, sample_end - offer_cycle);

    wait_records(what);
    match_records(what);
    expected_busy = '0;
    foreach (copies[index]) begin
      if (tile_of[index] >= 0 && counters[copies[index].sem] == 32'd0) begin
        expected_busy[tile_of[index]] = 1'b1;
      end
      if (counters[copies[index].sem] > 32'd1) begin
        fail($sformatf("%s: SEM[%0d] read %08h during the stall, expected 0 or 1", what, copies[index].sem, counters[copies[index].sem]));
      end
    end
    if (status_first != status_second) begin
      fail($sformatf("%s: STATUS read %08h before the semaphores and %08h after, with nothing moving", what, status_first,
                     status_second));
    end
    if (status_first != {8'h00, expected_busy, 16'h0000}) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h: tiles busy exactly where SEM of the copy they ran reads 0%s", what,
                     status_first, {8'h00, expected_busy, 16'h0000}, seen == "" ? "" : $sformatf(" (SEM[0] to SEM[7]%s)", seen)));
    end
    check_memory(what);
    for (int n = 0; n < TILES; n++) begin
      apb.expect_read(REG_SEM + 12'(4 * n), 32'd1, 32'hFFFF_FFFF, $sformatf("SEM[%0d] after the %s", n, what));
    end
    apb.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("STATUS after the %s", what));
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at %s", error_count, first_error);
    end
    $finish;
  endtask

  // outcome of each case and stall
  int case_errors;

  task automatic report_case(input string name, input int stall);
    int errors;
    string outcome;

    errors = error_count - case_errors;
    if (errors == 0) begin
      outcome = "pass";
    end else if (errors == 1) begin
      outcome = "fail (1 error)";
    end else begin
      outcome = $sformatf("fail (%0d errors)", errors);
    end
    $display("NOTE case %s, stall %0d cycles: %s", name, stall, outcome);
  endtask

  // Each case starts from rst_n and fresh memory contents, so that no copy passes on what
  // an earlier case wrote.
  initial begin
    start_up();
    foreach (FENCE_STALLS[k]) begin
      if (k != 0) begin
        reset_block();
      end
      fill_memory(64'h5EED_0003 + 64'(k));
      case_errors = error_count;
      fence_case(FENCE_STALLS[k]);
      report_case("fence", FENCE_STALLS[k]);
    end
    foreach (STATUS_STALLS[k]) begin
      reset_block();
      fill_memory(64'h5EED_0013 + 64'(k));
      case_errors = error_count;
      status_case(STATUS_STALLS[k]);
      report_case("STATUS", STATUS_STALLS[k]);
    end
    finish_run();
  end

  initial begin
    #200000;
    fail("watchdog: the run did not end within 200 us");
    finish_run();
  end

endmodule
