// Unit testbench of the tile back, with a shared-memory model
`timescale 1ns/10ps
module tile_back_tb;
  import sgdma_pkg::*;

  localparam int SOURCE_BASE = 0;
  localparam int TARGET_BASE = 16384;
  localparam int REGION_BYTES = 16384;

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

  // bookkeeping types
  typedef struct {
    desc_t desc;
    int    words_issued;
    int    words_written;
    int    credits_back;
    longint last_credit;
    longint first_issue;
    longint last_issue;
    longint done_cycle;
    bit    closed;
    bit    done;
    bit    legal;
  } record_t;

  typedef struct {
    bit          valid;
    longint      cycle;
    logic [9:0]  row;
    logic [3:0]  strb;
    logic [31:0] data;
    int          seq;
  } fixed_t;

  typedef struct {
    int          bank;
    logic [9:0]  row;
    logic [3:0]  strb;
    logic [31:0] data;
    int          seq;
    longint      issued;
  } queued_t;

  typedef struct {
    longint due;
    int     seq;
  } credit_t;

  // state of the bench
  longint cycle = 0;
  int errors = 0;
  logic [7:0] memory [32768];
  logic [7:0] baseline [32768];
  logic [7:0] expected [int][$];
  record_t records [$];
  int open_seq [4];
  int next_open = 0;
  int done_order [$];
  bit done_checked = 1'b0;
  fixed_t fixed_due [16][8];
  queued_t pending [$];
  credit_t credit_due [8][$];
  int memory_credits [8];
  longint last_credit_due [8];
  logic [255:0] read_return [4];
  logic [7:0] read_return_valid [4];
  desc_t send_queue [$];
  int dispatch_credits = 2;
  int ready_percent = 80;
  int credit_delay_max = 4;
  longint gated_edges = 0;
  longint holds = 0;
  longint credit_empty_cycles = 0;
  longint max_queued_wait = 0;
  longint queued_words = 0;
  longint fixed_words = 0;
  bit in_reset = 1'b1;
  int reset_cycles = 0;

  always @(posedge u_tile.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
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

  // every address of a legal descriptor stays inside its region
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

  function automatic desc_t random_desc();
    desc_t d;
    int e;
    int t;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int c [4];
      int s [4];
      int u [4];
      t = $urandom_range(0, 2);
      e = 1 << t;
      for (int k = 0; k < 4; k++) begin
        c[k] = 1;
        s[k] = 0;
        u[k] = 0;
      end
      c[0] = $urandom_range(1, 96);
      s[0] = pick_stride(e);
      u[0] = pick_stride(e);
      for (int k = 1; k < 4; k++) begin
        if ($urandom_range(0, 2) == 0) begin
          c[k] = $urandom_range(1, 6);
          s[k] = pick_stride(e) * $urandom_range(1, 40);
          u[k] = pick_stride(e) * $urandom_range(1, 40);
        end
      end
      d = make_desc(t, SOURCE_BASE + e * $urandom_range(0, REGION_BYTES / e - 1),
                    TARGET_BASE + e * $urandom_range(0, REGION_BYTES / e - 1),
                    c[0], c[1], c[2], c[3], s[0], s[1], s[2], s[3], u[0], u[1], u[2], u[3]);
      if (fits(d)) return d;
    end
    return make_desc(2, 0, TARGET_BASE, 8, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0);
  endfunction

  function automatic desc_t illegal_desc();
    desc_t d;
    d = make_desc(2, 0, TARGET_BASE, 8, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0);
    case ($urandom_range(0, 2))
      0: d.elem_type = 2'd3;
      1: d.count[$urandom_range(0, 3)] = 16'd0;
      default: d.dst_base = 15'(TARGET_BASE + 2);
    endcase
    return d;
  endfunction

  // queue a descriptor and return the record index it will get
  function automatic int send(input desc_t d);
    int index;
    index = records.size() + send_queue.size();
    send_queue.push_back(d);
    return index;
  endfunction

  // Stream descriptors set reserved bit 26, which the interface ignores. A
  // stand-in front that pauses at random reads it as a request not to pause.
  function automatic desc_t steady(input desc_t d);
    desc_t marked;
    marked = d;
    marked.reserved[0] = 1'b1;
    return marked;
  endfunction

  // memory, credits, monitors and checks at the falling edge
  always @(negedge clk) begin
    logic [7:0] credit_pulses;

    // no request leaves the tile once the reset has reached it
    if (u_tile.reset_q) begin
      reset_cycles++;
      if (reset_cycles > 1 && (mem_rd_valid != '0 || mem_wr_valid != '0)) begin
        fail("memory request during reset");
      end
      if (reset_cycles > 1 && done_valid) begin
        fail("completion during reset");
      end
    end else begin
      reset_cycles = 0;
    end

    // every age hold must have a word behind it that entered the queue
    // (eight cycles after issue) at least QUEUE_AGE_LIMIT cycles ago
    for (int b = 0; b < 8; b++) begin
      if (!in_reset && u_tile.u_back.bank_hold[b]) begin
        bit justified;
        holds++;
        justified = 1'b0;
        foreach (pending[p]) begin
          if (pending[p].bank == b && cycle - pending[p].issued - 8 >= QUEUE_AGE_LIMIT) justified = 1'b1;
        end
        if (!justified) fail($sformatf("bank %0d held with no word that old", b));
      end
    end
    if (!in_reset && u_tile.u_back.credit_avail != 8'hff) credit_empty_cycles++;

    // no control output is unknown once the reset has reached the tile
    if (!in_reset || reset_cycles > 1) begin
      if ($isunknown({mem_rd_valid, mem_wr_valid, done_valid, disp_credit, scan_out})) begin
        fail("unknown control output");
      end
      if ($isunknown({u_tile.u_back.credit_avail, u_tile.u_back.slot_avail, u_tile.u_back.bank_hold,
                      u_tile.u_back.id_busy, u_tile.u_back.back_busy, u_tile.gate_enable})) begin
        fail("unknown ledger or gate enable");
      end
      for (int b = 0; b < 8; b++) begin
        if (mem_rd_valid[b] && $isunknown(mem_rd_row[10 * b +: 10])) fail("unknown read row");
        if (mem_wr_valid[b] && $isunknown({mem_wr_row[10 * b +: 10], mem_wr_strb[4 * b +: 4]})) begin
          fail("unknown write row or strobe");
        end
        for (int k = 0; k < 4; k++) begin
          if (mem_wr_valid[b] && mem_wr_strb[4 * b + k] && $isunknown(mem_wr_data[32 * b + 8 * k +: 8])) begin
            fail("unknown write data");
          end
        end
      end
    end

    // internal ledger range
    for (int b = 0; b < 8 && !in_reset; b++) begin
      if (int'(u_tile.u_back.u_credits.credits[b]) > WRITE_CREDITS) begin
        fail($sformatf("bank %0d ledger credits out of range: %0d", b, u_tile.u_back.u_credits.credits[b]));
      end
      if (int'(u_tile.u_back.u_credits.slots[b]) > QUEUE_DEPTH) begin
        fail($sformatf("bank %0d ledger slots out of range", b));
      end
    end

    // descriptor opens and closes seen at the back
    if (!in_reset && u_tile.u_back.desc_open_valid) begin
      open_seq[u_tile.u_back.desc_open_id] = next_open;
      if (next_open >= records.size() || u_tile.u_back.desc_open_info.tag != records[next_open].desc.tag) begin
        fail("open does not follow dispatch order");
      end else if (u_tile.u_back.desc_open_info.error != !records[next_open].legal) begin
        fail("open error flag wrong");
      end
      next_open++;
    end

    // Each burst's fixed words are expected on the pins 9 cycles after issue, and its
    // collided words go to the pending list.
    if (!in_reset && u_tile.u_back.burst_valid) begin
      burst_t b;
      int seq;
      logic [7:0] used;
      b = u_tile.u_back.burst;
      seq = open_seq[b.desc_id];
      if (records[seq].closed || records[seq].done) begin
        fail("burst after close");
      end
      if (records[seq].words_issued == 0) records[seq].first_issue = cycle;
      records[seq].last_issue = cycle;
      used = '0;
      for (int l = 0; l < 8; l++) begin
        if (b.lane_valid[l]) begin
          logic [31:0] data;
          data = '0;
          records[seq].words_issued++;
          for (int k = 0; k < 4; k++) begin
            if (b.lane_strb[l][k]) begin
              logic [4:0] sel;
              int address;
              sel = b.byte_sel[4 * l + k];
              if (!b.rd_valid[sel[4:2]]) fail("byte select of an unread bank");
              address = {b.rd_row[sel[4:2]], sel[4:2], sel[1:0]};
              data[8 * k +: 8] = memory[address];
            end
          end
          if (!b.lane_queued[l]) begin
            fixed_t f;
            if (used[b.lane_bank[l]]) fail("two fixed lanes in one bank");
            used[b.lane_bank[l]] = 1'b1;
            f.valid = 1'b1;
            f.cycle = cycle + 9;
            f.row = b.lane_row[l];
            f.strb = b.lane_strb[l];
            f.data = data;
            f.seq = seq;
            if (fixed_due[(cycle + 9) % 16][b.lane_bank[l]].valid) fail("fixed slot taken twice");
            fixed_due[(cycle + 9) % 16][b.lane_bank[l]] = f;
            fixed_words++;
          end else begin
            queued_t q;
            q.bank = b.lane_bank[l];
            q.row = b.lane_row[l];
            q.strb = b.lane_strb[l];
            q.data = data;
            q.seq = seq;
            q.issued = cycle;
            pending.push_back(q);
            queued_words++;
          end
        end
      end
    end

    // a close may come in the cycle of its last burst
    if (!in_reset && u_tile.u_back.desc_close_valid) begin
      records[open_seq[u_tile.u_back.desc_close_id]].closed = 1'b1;
    end

    // writes leaving the tile
    for (int b = 0; b < 8; b++) begin
      fixed_t f;
      int seq;
      logic [31:0] mask;
      f = fixed_due[cycle % 16][b];
      seq = -1;
      mask = {{8{mem_wr_strb[4 * b + 3]}}, {8{mem_wr_strb[4 * b + 2]}}, {8{mem_wr_strb[4 * b + 1]}}, {8{mem_wr_strb[4 * b]}}};
      if (f.valid && f.cycle == cycle) begin
        fixed_due[cycle % 16][b].valid = 1'b0;
        if (in_reset) begin
          f.seq = -1;
        end else if (!mem_wr_valid[b]) begin
          fail($sformatf("bank %0d fixed word missing 5 cycles after its read data", b));
        end else if (mem_wr_row[10 * b +: 10] != f.row || mem_wr_strb[4 * b +: 4] != f.strb
                     || (mem_wr_data[32 * b +: 32] & mask) != (f.data & mask)) begin
          fail($sformatf("bank %0d fixed word wrong: row %0h strb %0h data %08h, expected row %0h strb %0h data %08h",
                         b, mem_wr_row[10 * b +: 10], mem_wr_strb[4 * b +: 4], mem_wr_data[32 * b +: 32],
                         f.row, f.strb, f.data));
        end
        seq = f.seq;
      end else if (f.valid && f.cycle < cycle) begin
        fail("stale fixed expectation");
      end else if (mem_wr_valid[b] && !in_reset) begin
        for (int p = 0; p < pending.size(); p++) begin
          if (pending[p].bank == b && pending[p].row == mem_wr_row[10 * b +: 10]
              && pending[p].strb == mem_wr_strb[4 * b +: 4]
              && (pending[p].data & mask) == (mem_wr_data[32 * b +: 32] & mask)) begin
            seq = pending[p].seq;
            if (cycle - pending[p].issued > max_queued_wait) max_queued_wait = cycle - pending[p].issued;
            pending.delete(p);
            break;
          end
        end
        if (seq < 0) begin
          fail($sformatf("bank %0d unexpected write row %0h strb %0h data %08h", b,
                         mem_wr_row[10 * b +: 10], mem_wr_strb[4 * b +: 4], mem_wr_data[32 * b +: 32]));
        end
      end

      if (mem_wr_valid[b]) begin
        credit_t c;
        if (memory_credits[b] == 0) begin
          fail($sformatf("bank %0d written without a credit", b));
        end
        memory_credits[b]--;
        if (seq >= 0) records[seq].words_written++;
        if (!in_reset) begin
          c.due = cycle + 1 + $urandom_range(1, credit_delay_max);
          if (c.due <= last_credit_due[b]) c.due = last_credit_due[b] + 1;
          if (c.due > cycle + 1 + credit_delay_max) fail("credit model out of window");
          last_credit_due[b] = c.due;
          c.seq = seq;
          credit_due[b].push_back(c);
        end
      end
    end

    // memory: reads of this cycle see writes of earlier cycles
    for (int s = 3; s > 0; s--) begin
      read_return[s] = read_return[s - 1];
      read_return_valid[s] = read_return_valid[s - 1];
    end
    read_return[0] = {8{$urandom}};
    read_return_valid[0] = in_reset ? '0 : mem_rd_valid;
    for (int b = 0; b < 8; b++) begin
      if (mem_rd_valid[b] && !in_reset) begin
        for (int k = 0; k < 4; k++) begin
          read_return[0][32 * b + 8 * k +: 8] = memory[{mem_rd_row[10 * b +: 10], 3'(b), 2'(k)}];
        end
      end
    end
    mem_rd_data = read_return[3];

    for (int b = 0; b < 8; b++) begin
      if (mem_wr_valid[b] && !in_reset && mem_wr_row[10 * b + 9] == 1'b0) begin
        fail($sformatf("bank %0d write to source row %0h", b, mem_wr_row[10 * b +: 10]));
      end
      if (mem_wr_valid[b]) begin
        for (int k = 0; k < 4; k++) begin
          if (mem_wr_strb[4 * b + k]) begin
            memory[{mem_wr_row[10 * b +: 10], 3'(b), 2'(k)}] = mem_wr_data[32 * b + 8 * k +: 8];
          end
        end
      end
    end

    // credit returns, in write order per bank
    credit_pulses = '0;
    for (int b = 0; b < 8; b++) begin
      if (credit_due[b].size() != 0 && credit_due[b][0].due == cycle) begin
        credit_t c;
        c = credit_due[b].pop_front();
        credit_pulses[b] = 1'b1;
        memory_credits[b]++;
        if (memory_credits[b] > WRITE_CREDITS) fail("more credits returned than written");
        if (c.seq >= 0) begin
          records[c.seq].credits_back++;
          records[c.seq].last_credit = cycle;
        end
      end
    end
    mem_wr_credit = credit_pulses;

    // completions, in dispatch order and only after the last credit
    done_ready = $urandom_range(0, 99) < ready_percent;
    if (done_valid && !in_reset) begin
      if (done_order.size() == 0) begin
        fail("completion with nothing dispatched");
      end else begin
        int seq;
        seq = done_order[0];
        if (!done_checked) begin
          done_checked = 1'b1;
          if (done_info[15:0] != records[seq].desc.tag || done_info[21:16] != records[seq].desc.sem
              || done_info[22] != !records[seq].legal) begin
            fail($sformatf("completion %0h out of order or wrong, expected tag %0h", done_info, records[seq].desc.tag));
          end
          if (!records[seq].closed) fail("completion before close");
          if (records[seq].words_written != records[seq].words_issued) fail("completion before every word left");
          if (records[seq].credits_back != records[seq].words_issued) fail("completion before the last credit");
          if (records[seq].words_issued != 0 && records[seq].last_credit >= cycle) fail("completion in the cycle of its last credit");
        end
        if (done_ready) begin
          records[seq].done = 1'b1;
          records[seq].done_cycle = cycle;
          void'(done_order.pop_front());
          done_checked = 1'b0;
        end
      end
    end

    // dispatch under the intake credit count
    if (disp_credit) dispatch_credits++;
    disp_valid = 1'b0;
    if (!in_reset && send_queue.size() != 0 && dispatch_credits != 0 && $urandom_range(0, 3) != 0) begin
      record_t r;
      desc_t d;
      d = send_queue.pop_front();
      r = '{desc: d, legal: is_legal(d), last_credit: -1, first_issue: -1, last_issue: -1, done_cycle: -1, default: 0};
      records.push_back(r);
      done_order.push_back(records.size() - 1);
      if (r.legal) reference_copy(d);
      disp_valid = 1'b1;
      disp_data = 256'(d);
      dispatch_credits--;
    end
  end

  // wait until every dispatched descriptor is done and the tile has settled
  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || done_order.size() != 0 || u_tile.u_back.back_busy || u_tile.front_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d to send, %0d to complete, %0d words queued",
                       limit, send_queue.size(), done_order.size(), pending.size()));
        return;
      end
    end
  endtask

  // the root gate must stay shut while the tile is idle
  task automatic check_idle_gate();
    longint edges;
    repeat (4) @(posedge clk);
    edges = gated_edges;
    repeat (40) @(posedge clk);
    if (gated_edges != edges) begin
      fail($sformatf("clock gate open while idle: %0d edges", gated_edges - edges));
    end
    if (pending.size() != 0) fail($sformatf("%0d collided words never left", pending.size()));
    for (int b = 0; b < 8; b++) begin
      if (u_tile.u_back.u_credits.credits[b] != WRITE_CREDITS || u_tile.u_back.u_credits.slots[b] != QUEUE_DEPTH) begin
        fail($sformatf("bank %0d ledger not back to full when idle", b));
      end
    end
  endtask

  // target region against the reference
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

  task automatic apply_reset(input int length);
    $display("reset at cycle %0d", cycle);
    in_reset = 1'b1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    // one cycle for the reset register, then the tile is live
    @(posedge clk);
    @(negedge clk);
    for (int b = 0; b < 8; b++) begin
      credit_due[b].delete();
      memory_credits[b] = WRITE_CREDITS;
      last_credit_due[b] = 0;
    end
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 8; b++) fixed_due[s][b].valid = 1'b0;
    end
    pending.delete();
    foreach (records[r]) records[r].done = 1'b1;
    done_order.delete();
    send_queue.delete();
    done_checked = 1'b0;
    dispatch_credits = 2;
    next_open = records.size();
    expected.delete();
    baseline = memory;
    in_reset = 1'b0;
    $display("reset over at cycle %0d", cycle);
  endtask

  // bytes per cycle of one descriptor, in hundredths
  function automatic longint rate_percent(input int seq);
    longint cycles;
    longint bytes;
    cycles = records[seq].last_issue - records[seq].first_issue + 1;
    bytes = longint'(records[seq].desc.count[0]) * records[seq].desc.count[1]
            * records[seq].desc.count[2] * records[seq].desc.count[3] * (1 << records[seq].desc.elem_type);
    return bytes * 100 / cycles;
  endfunction

  initial begin
    int random_count;
    int first;
    int stream;
    int colliding;
    longint edges;
    if (!$value$plusargs("descriptors=%d", random_count)) random_count = 300;
    foreach (memory[a]) memory[a] = 8'($urandom);
    baseline = memory;
    for (int b = 0; b < 8; b++) memory_credits[b] = WRITE_CREDITS;

    // reset: the gate must run while reset is held
    edges = gated_edges;
    apply_reset(8);
    if (gated_edges - edges < 6) fail($sformatf("gate closed during reset: %0d edges", gated_edges - edges));
    check_idle_gate();
    $display("phase reset: done");

    // collision-free unit-stride stream, all banks every cycle
    first = send(steady(make_desc(2, 0, TARGET_BASE, 2048, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0)));
    ready_percent = 100;
    drain(20000);
    $display("phase stream: %0d.%02d bytes per cycle", rate_percent(first) / 100, rate_percent(first) % 100);
    if (rate_percent(first) < 3000) fail("collision-free stream below 30 bytes per cycle");
    check_idle_gate();

    // collisions left in the queue, drained by the age limit under a long stream
    max_queued_wait = 0;
    holds = 0;
    colliding = send(steady(make_desc(2, 4096, TARGET_BASE + 4, 96, 1, 1, 1, 4, 0, 0, 0, 32, 0, 0, 0)));
    stream = send(steady(make_desc(2, 4096, TARGET_BASE + 4096, 3072, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0)));
    drain(40000);
    $display("phase age: colliding descriptor done at %0d, stream issued %0d to %0d at %0d.%02d bytes per cycle, %0d holds, longest queued wait %0d",
             records[colliding].done_cycle, records[stream].first_issue, records[stream].last_issue,
             rate_percent(stream) / 100, rate_percent(stream) % 100, holds, max_queued_wait);
    if (holds == 0) fail("no age hold during the stream");
    if (records[colliding].done_cycle >= records[stream].last_issue) begin
      fail("collided words waited for the end of the stream");
    end
    if (max_queued_wait > 9 + QUEUE_AGE_LIMIT + 10 * (QUEUE_DEPTH + 2) + 64) fail("queued word waited too long");
    check_idle_gate();

    // random descriptors with back-pressure on completions
    ready_percent = 60;
    max_queued_wait = 0;
    for (int n = 0; n < random_count; n++) begin
      if ($urandom_range(0, 19) == 0) void'(send(illegal_desc()));
      else void'(send(random_desc()));
    end
    drain(2000000);
    check_idle_gate();
    $display("phase random: %0d descriptors, %0d fixed words, %0d collided words, longest queued wait %0d",
             random_count, fixed_words, queued_words, max_queued_wait);
    check_memory();

    // single-element and two-element copies, often closed with their only burst
    for (int n = 0; n < 40; n++) begin
      void'(send(make_desc(2, 4 * $urandom_range(0, 4095), TARGET_BASE + 4 * $urandom_range(0, 4095),
                           $urandom_range(1, 2), 1, 1, 1, 4, 0, 0, 0, 32, 0, 0, 0)));
    end
    drain(100000);
    check_idle_gate();

    // Credits returned up to 24 cycles late, past the memory's window, so the ledger
    // runs dry and issue and pops must wait for credits.
    credit_delay_max = 24;
    credit_empty_cycles = 0;
    ready_percent = 80;
    void'(send(steady(make_desc(2, 0, TARGET_BASE + 8192, 1024, 1, 1, 1, 4, 0, 0, 0, 4, 0, 0, 0))));
    for (int n = 0; n < 60; n++) void'(send(random_desc()));
    drain(400000);
    check_idle_gate();
    $display("phase slow credits: %0d cycles with a bank out of credits", credit_empty_cycles);
    if (credit_empty_cycles == 0) fail("ledger never ran out of credits");
    credit_delay_max = 4;
    check_memory();

    // completions held back until every ID is busy
    ready_percent = 0;
    for (int n = 0; n < 8; n++) void'(send(random_desc()));
    begin
      longint start;
      start = cycle;
      while (u_tile.u_back.id_busy != 4'hf && cycle - start < 200000) @(posedge clk);
      if (u_tile.u_back.id_busy != 4'hf) fail("IDs not all busy while completions are held");
      repeat (200) @(posedge clk);
      if (u_tile.u_back.id_busy != 4'hf || !done_valid) fail("held completion lost");
    end
    ready_percent = 50;
    drain(200000);
    check_idle_gate();

    // reset in the middle of traffic, then a stream that needs every credit back
    for (int n = 0; n < 20; n++) void'(send(random_desc()));
    repeat ($urandom_range(200, 600)) @(posedge clk);
    apply_reset(8);
    check_idle_gate();
    first = send(steady(make_desc(0, 2, TARGET_BASE + 2, 4000, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 0)));
    for (int n = 0; n < 20; n++) void'(send(random_desc()));
    ready_percent = 80;
    drain(400000);
    check_idle_gate();
    check_memory();

    $display("fixed words %0d, collided words %0d, gated edges %0d of %0d cycles", fixed_words, queued_words,
             gated_edges, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
