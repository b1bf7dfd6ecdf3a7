// Unit testbench of the tile's root clock gate, with a shared-memory model
`timescale 1ns/10ps
module tile_gate_tb;
  import sgdma_pkg::*;

  localparam int SOURCE_BASE = 0;
  localparam int TARGET_BASE = 16384;
  localparam int REGION_BYTES = 16384;

  // A read request leaves the tile one cycle after issue and its fixed word is written
  // eight cycles later, so a read holds the pipeline for eight gated edges. Nine quiet
  // cycles also cover the one spare stage that the write latency may still gain.
  localparam int READ_FLIGHT = 8;
  localparam int QUIET_CYCLES = 9;

  // Once the bench sees the tile idle, the last credit pulse may still pass the port
  // register and the ledger, and the ledger's busy flag is registered once more. The
  // gated clock gives one more edge after the enable falls, and none after that.
  localparam int CLOSE_BOUND = 3;

  // minimum reset length of the specification
  localparam int RESET_CYCLES = 64;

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
  logic scan_en = 1'b0;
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
    .scan_en       (scan_en),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #1 clk = ~clk;

  typedef struct {
    desc_t desc;
    bit    legal;
  } record_t;

  // state of the bench
  longint cycle = 0;
  int errors = 0;
  logic [7:0] memory [32768];
  logic [7:0] baseline [32768];
  logic [7:0] expected [int][$];
  desc_t send_queue [$];
  record_t done_order [$];
  bit done_checked = 1'b0;
  int dispatch_credits = 2;
  int held = 0;
  longint credit_due [8][$];
  int memory_credits [8];
  logic [255:0] read_return [4];
  int ready_percent = 100;
  bit hold_completions = 1'b0;
  bit in_reset = 1'b1;
  bit reset_held = 1'b0;

  // gate monitor state
  longint gated_edges = 0;
  longint edges_seen = 0;
  bit enable_seen = 1'b0;
  bit scan_seen = 1'b0;
  int reset_run = 0;
  bit monitor_started = 1'b0;
  longint last_read = -100;
  longint last_write = -100;
  longint last_credit = -100;
  bit idle = 1'b0;
  longint idle_since = 0;
  bit close_noted = 1'b0;
  longint close_delay_max = 0;
  longint idle_stretches = 0;
  longint open_cycles = 0;
  longint collided_words = 0;
  longint credit_delays [6];

  always @(posedge u_tile.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_held <= !rst_n;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  function automatic int element_address(input logic [14:0] base, input logic [3:0][15:0] stride,
                                          input int i0, input int i1, input int i2, input int i3);
    return (int'(base) + i0 * int'($signed(stride[0])) + i1 * int'($signed(stride[1]))
            + i2 * int'($signed(stride[2])) + i3 * int'($signed(stride[3]))) & 32'h7fff;
  endfunction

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

  // every address of a descriptor stays inside its region
  function automatic bit fits(input desc_t d);
    int e;
    e = 1 << d.elem_type;
    for (int i3 = 0; i3 < int'(d.count[3]); i3++)
      for (int i2 = 0; i2 < int'(d.count[2]); i2++)
        for (int i1 = 0; i1 < int'(d.count[1]); i1++)
          for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
            int s;
            int t;
            s = int'(d.src_base) + i0 * int'($signed(d.src_stride[0])) + i1 * int'($signed(d.src_stride[1]))
                + i2 * int'($signed(d.src_stride[2])) + i3 * int'($signed(d.src_stride[3]));
            t = int'(d.dst_base) + i0 * int'($signed(d.dst_stride[0])) + i1 * int'($signed(d.dst_stride[1]))
                + i2 * int'($signed(d.dst_stride[2])) + i3 * int'($signed(d.dst_stride[3]));
            if (s < SOURCE_BASE || s + e > SOURCE_BASE + REGION_BYTES) return 1'b0;
            if (t < TARGET_BASE || t + e > TARGET_BASE + REGION_BYTES) return 1'b0;
          end
    return 1'b1;
  endfunction

  // reference copy: each target byte may end as any value written to it
  function automatic void reference_copy(input desc_t d);
    int e;
    e = 1 << d.elem_type;
    for (int i3 = 0; i3 < int'(d.count[3]); i3++)
      for (int i2 = 0; i2 < int'(d.count[2]); i2++)
        for (int i1 = 0; i1 < int'(d.count[1]); i1++)
          for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
            int s;
            int t;
            s = element_address(d.src_base, d.src_stride, i0, i1, i2, i3);
            t = element_address(d.dst_base, d.dst_stride, i0, i1, i2, i3);
            for (int j = 0; j < e; j++) begin
              expected[t + j].push_back(memory[s + j]);
            end
          end
  endfunction

  function automatic desc_t make_desc(input int elem_type, input int src, input int dst,
                                      input int c0, input int c1, input int c2, input int c3,
                                      input int s0, input int s1, input int s2, input int s3,
                                      input int d0, input int d1, input int d2, input int d3);
    desc_t d;
    d = '0;
    d.tag = 16'($urandom);
    d.sem = 6'($urandom);
    d.elem_type = 2'(elem_type);
    d.src_base = 15'(src);
    d.dst_base = 15'(dst);
    d.count = {16'(c3), 16'(c2), 16'(c1), 16'(c0)};
    d.src_stride = {16'(s3), 16'(s2), 16'(s1), 16'(s0)};
    d.dst_stride = {16'(d3), 16'(d2), 16'(d1), 16'(d0)};
    return d;
  endfunction

  function automatic int pick_stride(input int e);
    int menu [12];
    int s;
    menu = '{1, 1, 2, 3, 4, 8, 9, 16, 32, 33, 64, 0};
    s = menu[$urandom_range(0, 11)];
    if (s == 0) s = 32 / e;
    s = s * e;
    return $urandom_range(0, 3) == 0 ? -s : s;
  endfunction

  // short random copy of up to three dimensions
  function automatic desc_t random_desc();
    desc_t d;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int t;
      int e;
      int c1;
      t = $urandom_range(0, 2);
      e = 1 << t;
      c1 = $urandom_range(0, 1) == 0 ? 1 : $urandom_range(2, 4);
      d = make_desc(t, SOURCE_BASE + e * $urandom_range(0, REGION_BYTES / e - 1),
                    TARGET_BASE + e * $urandom_range(0, REGION_BYTES / e - 1),
                    $urandom_range(1, 48), c1, 1, 1,
                    pick_stride(e), pick_stride(e) * $urandom_range(1, 20), 0, 0,
                    pick_stride(e), pick_stride(e) * $urandom_range(1, 20), 0, 0);
      if (fits(d)) return d;
    end
    return make_desc(2, 0, TARGET_BASE, 8, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0);
  endfunction

  task automatic send(input desc_t d);
    send_queue.push_back(d);
  endtask

  // memory, credits, completions and the gate checks at the falling edge
  always @(negedge clk) begin
    bit enable;
    bit owed;
    bit pipeline_valid;
    bit idle_now;
    longint edges;
    string reasons;
    logic [7:0] credit_pulses;

    // sampled before the bench drives anything in this cycle
    enable = u_tile.gate_enable;
    edges = gated_edges;
    pipeline_valid = u_tile.u_back.u_readpipe.stage_valid != '0 || u_tile.u_back.u_readpipe.stage_pop != '0;
    if (u_tile.u_back.lane_collided != '0) begin
      for (int w = 0; w < 8; w++) collided_words += longint'(u_tile.u_back.lane_collided[w] != '0);
    end

    // The latch passes the enable of the low phase to the next rising edge.
    if (monitor_started && edges - edges_seen != longint'(enable_seen || scan_seen)) begin
      fail($sformatf("gated clock gave %0d edges with gate_enable %0b", edges - edges_seen, enable_seen));
    end
    monitor_started = 1'b1;
    edges_seen = edges;
    enable_seen = enable;
    scan_seen = scan_en;
    if (enable) open_cycles++;

    // open in reset
    if (reset_held && !enable) fail("gate closed while the tile is in reset");

    // open whenever the bench's own bookkeeping says the tile has work
    owed = 1'b0;
    for (int b = 0; b < 8; b++) begin
      if (memory_credits[b] != WRITE_CREDITS) owed = 1'b1;
    end
    reasons = "";
    if (!in_reset) begin
      if (held != 0) reasons = {reasons, ", descriptor held"};
      if (done_valid) reasons = {reasons, ", completion not taken"};
      if (cycle - last_read < READ_FLIGHT) reasons = {reasons, ", read in flight"};
      if (mem_wr_valid != '0) reasons = {reasons, ", write on the port"};
      if (owed || cycle - last_credit <= 1) reasons = {reasons, ", credits owed"};
      if (pipeline_valid) reasons = {reasons, ", read pipeline stage valid"};
    end
    if (reasons != "" && !enable) fail($sformatf("gate closed with %s", reasons.substr(2, reasons.len() - 1)));

    // Idle by the bench's count alone: nothing held or owed, nothing on the port
    // for QUIET_CYCLES. The gate must close within CLOSE_BOUND cycles and stay closed.
    idle_now = !in_reset && !reset_held && held == 0 && send_queue.size() == 0 && !owed
               && cycle - last_read >= QUIET_CYCLES && cycle - last_write >= QUIET_CYCLES;
    if (idle_now && !idle) begin
      idle_since = cycle;
      close_noted = 1'b0;
      idle_stretches++;
    end
    idle = idle_now;
    if (idle && !enable && !close_noted) begin
      close_noted = 1'b1;
      if (cycle - idle_since > close_delay_max) close_delay_max = cycle - idle_since;
    end
    if (idle && enable && cycle - idle_since >= CLOSE_BOUND) begin
      fail($sformatf("gate open %0d cycles into idle", cycle - idle_since));
    end

    // reads and writes on the port
    if (!in_reset) begin
      if (mem_rd_valid != '0) last_read = cycle;
      if (mem_wr_valid != '0) last_write = cycle;
    end
    reset_run = reset_held ? reset_run + 1 : 0;
    if (reset_run > 1 && (mem_rd_valid != '0 || mem_wr_valid != '0)) begin
      fail("memory request during reset");
    end

    for (int b = 0; b < 8; b++) begin
      if (mem_wr_valid[b] && !in_reset) begin
        longint due;
        if (mem_wr_row[10 * b + 9] == 1'b0) begin
          fail($sformatf("bank %0d write to source row %0h", b, mem_wr_row[10 * b +: 10]));
        end
        if (memory_credits[b] == 0) fail($sformatf("bank %0d written without a credit", b));
        memory_credits[b]--;
        due = cycle + 1 + $urandom_range(1, 4);
        if (credit_due[b].size() != 0 && due <= credit_due[b][$]) due = credit_due[b][$] + 1;
        if (due - cycle > 5) fail("credit model out of its window");
        else credit_delays[due - cycle]++;
        credit_due[b].push_back(due);
        for (int k = 0; k < 4; k++) begin
          if (mem_wr_strb[4 * b + k]) begin
            memory[{mem_wr_row[10 * b +: 10], 3'(b), 2'(k)}] = mem_wr_data[32 * b + 8 * k +: 8];
          end
        end
      end
    end

    // reads of this cycle see writes of earlier cycles
    for (int s = 3; s > 0; s--) begin
      read_return[s] = read_return[s - 1];
    end
    read_return[0] = {8{$urandom}};
    for (int b = 0; b < 8; b++) begin
      if (mem_rd_valid[b] && !in_reset) begin
        for (int k = 0; k < 4; k++) begin
          read_return[0][32 * b + 8 * k +: 8] = memory[{mem_rd_row[10 * b +: 10], 3'(b), 2'(k)}];
        end
      end
    end
    mem_rd_data = read_return[3];

    // credit returns, in write order per bank
    credit_pulses = '0;
    for (int b = 0; b < 8; b++) begin
      if (credit_due[b].size() != 0 && credit_due[b][0] == cycle) begin
        void'(credit_due[b].pop_front());
        credit_pulses[b] = 1'b1;
        memory_credits[b]++;
        if (!in_reset) last_credit = cycle;
      end
    end
    mem_wr_credit = credit_pulses;

    // completions, in dispatch order
    done_ready = !hold_completions && $urandom_range(0, 99) < ready_percent;
    if (done_valid && !in_reset) begin
      if (done_order.size() == 0) begin
        fail("completion with nothing dispatched");
      end else begin
        if (!done_checked) begin
          done_checked = 1'b1;
          if (done_info[15:0] != done_order[0].desc.tag || done_info[21:16] != done_order[0].desc.sem
              || done_info[22] != !done_order[0].legal) begin
            fail($sformatf("completion %0h out of order or wrong, expected tag %0h",
                           done_info, done_order[0].desc.tag));
          end
        end
        if (done_ready) begin
          void'(done_order.pop_front());
          done_checked = 1'b0;
          held--;
        end
      end
    end

    // dispatch under the intake credit count
    if (disp_credit) dispatch_credits++;
    disp_valid = 1'b0;
    if (!in_reset && send_queue.size() != 0 && dispatch_credits != 0 && $urandom_range(0, 3) != 0) begin
      record_t r;
      r.desc = send_queue.pop_front();
      r.legal = is_legal(r.desc);
      done_order.push_back(r);
      if (r.legal) reference_copy(r.desc);
      disp_valid = 1'b1;
      disp_data = 256'(r.desc);
      dispatch_credits--;
      held++;
    end
  end

  // wait until every descriptor sent has completed
  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || held != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d to send, %0d held", limit, send_queue.size(), held));
        return;
      end
    end
  endtask

  // idle must come, and the gated clock must then stay still
  task automatic check_idle_gate();
    longint start;
    longint edges;
    start = cycle;
    while (!idle && cycle - start < 2 * QUIET_CYCLES + 10) @(posedge clk);
    if (!idle) begin
      fail("tile never idle by the bench's count");
      return;
    end
    repeat (CLOSE_BOUND + 2) @(posedge clk);
    #0.5;
    edges = gated_edges;
    repeat (40) @(posedge clk);
    #0.5;
    if (gated_edges != edges) fail($sformatf("gated clock ran %0d edges while idle", gated_edges - edges));
  endtask

  // target region against the reference, source region unchanged
  task automatic check_memory();
    int wrong;
    wrong = 0;
    for (int a = TARGET_BASE; a < TARGET_BASE + REGION_BYTES; a++) begin
      bit ok;
      if (expected.exists(a)) begin
        ok = 1'b0;
        for (int v = 0; v < expected[a].size(); v++) begin
          if (expected[a][v] == memory[a]) ok = 1'b1;
        end
      end else begin
        ok = memory[a] == baseline[a];
      end
      if (!ok) begin
        wrong++;
        if (wrong < 5) fail($sformatf("byte %0h holds %02h", a, memory[a]));
      end
    end
    for (int a = SOURCE_BASE; a < SOURCE_BASE + REGION_BYTES; a++) begin
      if (memory[a] != baseline[a]) begin
        wrong++;
        if (wrong < 5) fail($sformatf("source byte %0h changed", a));
      end
    end
    $display("memory check: %0d wrong bytes", wrong);
  endtask

  // Holds rst_n low for length cycles and counts the gated edges meanwhile. The
  // tile's reset register lags rst_n by one cycle, so length - 1 edges are due.
  task automatic apply_reset(input int length);
    longint edges;
    @(posedge clk);
    #0.5;
    $display("reset at cycle %0d with %0d descriptors held", cycle, held);
    in_reset = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    #0.5;
    edges = gated_edges;
    repeat (length - 1) @(posedge clk);
    #0.5;
    if (gated_edges - edges < length - 1) begin
      fail($sformatf("%0d gated edges in %0d cycles of reset", gated_edges - edges, length - 1));
    end
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    for (int b = 0; b < 8; b++) begin
      credit_due[b].delete();
      memory_credits[b] = WRITE_CREDITS;
    end
    done_order.delete();
    send_queue.delete();
    done_checked = 1'b0;
    dispatch_credits = 2;
    held = 0;
    expected.delete();
    baseline = memory;
    in_reset = 1'b0;
    $display("reset of %0d cycles over at cycle %0d", length, cycle);
  endtask

  initial begin
    int random_count;
    int seed;
    longint edges;
    longint mark;
    if (!$value$plusargs("descriptors=%d", random_count)) random_count = 8;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (memory[a]) memory[a] = 8'($urandom);
    baseline = memory;
    for (int b = 0; b < 8; b++) memory_credits[b] = WRITE_CREDITS;

    // reset from a random start state
    apply_reset(RESET_CYCLES);
    check_idle_gate();

    // scan shift opens the gate through its test enable
    @(posedge clk);
    #0.5;
    scan_en = 1'b1;
    edges = gated_edges;
    repeat (10) @(posedge clk);
    #0.5;
    if (gated_edges - edges != 10) fail($sformatf("%0d gated edges in 10 cycles of scan shift", gated_edges - edges));
    if (u_tile.gate_enable) fail("gate_enable raised by scan shift");
    scan_en = 1'b0;
    check_idle_gate();
    $display("phase reset and scan: done");

    // unit stride, credits at random within their window
    send(make_desc(2, 0, TARGET_BASE, 512, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0));
    drain(5000);
    check_idle_gate();
    $display("phase unit stride: done at cycle %0d", cycle);

    // FP32 rows at a pitch of ten words queue a word in four banks with every burst
    mark = collided_words;
    ready_percent = 30;
    send(make_desc(2, 4096, TARGET_BASE + 4096, 64, 3, 1, 1, 4, 256, 0, 0, 40, 2560, 0, 0));
    drain(5000);
    check_idle_gate();
    if (collided_words == mark) fail("strided copy queued no word");
    $display("phase strided: %0d collided words", collided_words - mark);

    // scatter copies and an illegal one back to back, completions taken late
    ready_percent = 20;
    send(make_desc(1, 8194, TARGET_BASE + 12294, 24, 5, 1, 1, 2, 48, 0, 0, 66, 18, 0, 0));
    send(make_desc(0, 12000, TARGET_BASE + 14000, 40, 3, 1, 1, -3, 100, 0, 0, 7, -50, 0, 0));
    send(make_desc(3, 0, TARGET_BASE, 8, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0));
    send(make_desc(2, 2048, TARGET_BASE + 9000, 16, 4, 1, 1, 12, -96, 0, 0, 36, 4, 0, 0));
    drain(5000);
    check_idle_gate();
    $display("phase scatter: done at cycle %0d", cycle);

    // a completion left waiting long after its last credit
    ready_percent = 100;
    hold_completions = 1'b1;
    send(make_desc(1, 6000, TARGET_BASE + 6000, 100, 1, 1, 1, 2, 0, 0, 0, 2, 0, 0, 0));
    mark = cycle;
    while (!done_valid && cycle - mark < 1000) @(posedge clk);
    if (!done_valid) fail("no completion to hold back");
    repeat ($urandom_range(30, 80)) @(posedge clk);
    hold_completions = 1'b0;
    drain(1000);
    check_idle_gate();
    $display("phase late completion: done at cycle %0d", cycle);

    // short random copies
    for (int n = 0; n < random_count; n++) begin
      ready_percent = $urandom_range(20, 100);
      send(random_desc());
      if ($urandom_range(0, 2) == 0) begin
        drain(5000);
        check_idle_gate();
      end
    end
    drain(20000);
    check_idle_gate();
    check_memory();
    $display("phase random: %0d descriptors", random_count);

    // reset in the middle of traffic, then one more copy
    ready_percent = 60;
    send(make_desc(2, 0, TARGET_BASE, 1024, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0));
    for (int n = 0; n < 3; n++) send(random_desc());
    mark = cycle;
    while ((held == 0 || cycle - last_read > 1) && cycle - mark < 1000) @(posedge clk);
    repeat ($urandom_range(0, 100)) @(posedge clk);
    apply_reset(RESET_CYCLES);
    check_idle_gate();
    send(make_desc(2, 512, TARGET_BASE + 1024, 96, 2, 1, 1, 4, 512, 0, 0, 8, 1024, 0, 0));
    drain(5000);
    check_idle_gate();
    check_memory();
    $display("phase reset in traffic: done at cycle %0d", cycle);

    $display("gate: %0d idle stretches, closed at most %0d cycles into idle (bound %0d), open %0d of %0d cycles",
             idle_stretches, close_delay_max, CLOSE_BOUND, open_cycles, cycle);
    $display("credit delays after the write: 2:%0d 3:%0d 4:%0d 5:%0d", credit_delays[2], credit_delays[3],
             credit_delays[4], credit_delays[5]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
