// Unit testbench of the tile's reset: descriptors offered in reset, and the first one after
`timescale 1ns/10ps
module tile_reset_tb;
  import sgdma_pkg::*;

  // minimum reset length of the specification
  localparam int RESET_CYCLES = 64;

  // cycles after the last completion in which an extra intake slot would still show
  localparam int SETTLE_CYCLES = 40;

  localparam int DRAIN_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [255:0] disp_data = '0;
  logic disp_credit;
  logic done_valid;
  logic done_ready = 1'b0;
  logic [22:0] done_info;
  logic [7:0] mem_rd_valid;
  logic [79:0] mem_rd_row;
  logic [255:0] mem_rd_data = '0;
  logic [7:0] mem_wr_valid;
  logic [79:0] mem_wr_row;
  logic [255:0] mem_wr_data;
  logic [31:0] mem_wr_strb;
  logic [7:0] mem_wr_credit = '0;
  logic [15:0] scan_out;

  sgdma_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_credit   (disp_credit),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_info     (done_info),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_row    (mem_rd_row),
    .mem_rd_data   (mem_rd_data),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_row    (mem_wr_row),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_strb   (mem_wr_strb),
    .mem_wr_credit (mem_wr_credit),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #1 clk = ~clk;

  // state of the bench
  longint cycle = 0;
  int errors = 0;
  desc_t send_queue [$];
  desc_t taken [$];
  int dispatch_credits = 2;
  longint credit_due [8][$];
  logic [255:0] read_return [3];
  bit in_reset = 1'b1;
  bit offer_in_reset = 1'b0;
  int offered_in_reset = 0;
  int completions = 0;
  int ready_percent = 100;
  logic [15:0] next_tag = 16'h0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  function automatic bit is_legal(input desc_t d);
    int e;
    if (d.elem_type == 2'd3) return 1'b0;
    e = 1 << d.elem_type;
    for (int k = 0; k < 4; k++) begin
      if (d.count[k] == 16'd0) return 1'b0;
      if ((int'(d.src_stride[k]) % e) != 0) return 1'b0;
      if ((int'(d.dst_stride[k]) % e) != 0) return 1'b0;
    end
    return (int'(d.src_base) % e) == 0 && (int'(d.dst_base) % e) == 0;
  endfunction

  // short copy of one or two rows, one in eight of them illegal
  function automatic desc_t small_desc();
    desc_t d;
    int t;
    int e;
    d = '0;
    t = $urandom_range(0, 2);
    e = 1 << t;
    d.tag = next_tag;
    next_tag++;
    d.sem = 6'($urandom);
    d.elem_type = $urandom_range(0, 7) == 0 ? 2'd3 : 2'(t);
    d.src_base = 15'(e * $urandom_range(0, 4095));
    d.dst_base = 15'(16384 + e * $urandom_range(0, 4095));
    d.count = {16'd1, 16'd1, 16'($urandom_range(1, 2)), 16'($urandom_range(1, 40))};
    d.src_stride = {16'd0, 16'd0, 16'(e * 64), 16'(e * $urandom_range(1, 9))};
    d.dst_stride = {16'd0, 16'd0, 16'(e * 96), 16'(e * $urandom_range(1, 9))};
    return d;
  endfunction

  // memory, credits, dispatch and completions at the falling edge
  always @(negedge clk) begin
    logic [7:0] credit_pulses;

    // each disp_credit pulse gives back one of the two intake slots
    if (disp_credit && !in_reset) begin
      dispatch_credits++;
      if (dispatch_credits > 2) fail("disp_credit beyond the two intake slots");
    end

    // completions, in dispatch order
    done_ready = $urandom_range(0, 99) < ready_percent;
    if (done_valid && done_ready && !in_reset) begin
      completions++;
      if (taken.size() == 0) begin
        fail($sformatf("completion %0h with no descriptor taken", done_info));
      end else begin
        desc_t d;
        d = taken.pop_front();
        if (done_info[15:0] != d.tag || done_info[21:16] != d.sem || done_info[22] != !is_legal(d)) begin
          fail($sformatf("completion %0h, expected tag %0h sem %0d error %0b", done_info, d.tag, d.sem,
                         !is_legal(d)));
        end
      end
    end

    // writes take a credit that comes back one to four cycles later, in order per bank
    for (int b = 0; b < 8; b++) begin
      if (mem_wr_valid[b] && !in_reset) begin
        longint due;
        due = cycle + 1 + $urandom_range(1, 4);
        if (credit_due[b].size() != 0 && due <= credit_due[b][$]) due = credit_due[b][$] + 1;
        credit_due[b].push_back(due);
      end
    end
    credit_pulses = '0;
    for (int b = 0; b < 8; b++) begin
      if (credit_due[b].size() != 0 && credit_due[b][0] == cycle) begin
        void'(credit_due[b].pop_front());
        credit_pulses[b] = 1'b1;
      end
    end
    mem_wr_credit = credit_pulses;

    // read data three cycles after the request, its content free
    read_return[2] = read_return[1];
    read_return[1] = read_return[0];
    read_return[0] = {8{$urandom}};
    mem_rd_data = read_return[2];

    // No port takes a transfer while the logic behind it is in reset, so descriptors
    // offered in reset are not counted against the intake. The tile registers rst_n
    // once and is still in reset in the cycle that rst_n rises, so one is always
    // offered there.
    disp_valid = 1'b0;
    if (offer_in_reset) begin
      if (rst_n || $urandom_range(0, 1) == 0) begin
        disp_valid = 1'b1;
        disp_data = 256'(small_desc());
        offered_in_reset++;
      end
    end else if (!in_reset && send_queue.size() != 0 && dispatch_credits != 0) begin
      desc_t d;
      d = send_queue.pop_front();
      taken.push_back(d);
      disp_valid = 1'b1;
      disp_data = 256'(d);
      dispatch_credits--;
    end
  end

  // Holds rst_n low for length cycles while descriptors are offered, and then one more
  // cycle for the tile's reset register. A new descriptor goes out in the first cycle
  // after that.
  task automatic apply_reset(input int length);
    @(posedge clk);
    #0.5;
    $display("reset at cycle %0d with %0d descriptors taken", cycle, taken.size());
    rst_n = 1'b0;
    in_reset = 1'b1;
    offer_in_reset = 1'b1;
    send_queue.delete();
    send_queue.push_back(small_desc());
    repeat (length) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    offer_in_reset = 1'b0;
    for (int b = 0; b < 8; b++) credit_due[b].delete();
    taken.delete();
    dispatch_credits = 2;
    in_reset = 1'b0;
  endtask

  // every descriptor taken completes, and every intake slot comes back
  task automatic drain_and_settle(input string phase);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || taken.size() != 0) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("%s: no drain after %0d cycles, %0d descriptors taken", phase, DRAIN_LIMIT, taken.size()));
        return;
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    #0.5;
    if (dispatch_credits != 2) fail($sformatf("%s: %0d intake slots free with the tile idle", phase, dispatch_credits));
  endtask

  initial begin
    int seed;
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 6;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // reset from a random start state
    apply_reset(RESET_CYCLES);
    drain_and_settle("first reset");
    $display("phase first reset: done at cycle %0d", cycle);

    // resets in the middle of traffic, each followed at once by a descriptor
    for (int round = 0; round < rounds; round++) begin
      ready_percent = $urandom_range(30, 100);
      for (int n = 0; n < 6; n++) send_queue.push_back(small_desc());
      repeat ($urandom_range(5, 200)) @(posedge clk);
      apply_reset(RESET_CYCLES + $urandom_range(0, 16));
      for (int n = 0; n < 3; n++) send_queue.push_back(small_desc());
      drain_and_settle($sformatf("reset %0d", round + 1));
    end
    $display("phase reset in traffic: %0d resets", rounds);

    $display("reset: %0d descriptors offered in reset, %0d completions", offered_in_reset, completions);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
