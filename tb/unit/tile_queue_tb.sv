// Unit testbench of the tile's reorder-queue slots, with a shared-memory model
`timescale 1ns/10ps
module tile_queue_tb;
  import sgdma_pkg::*;

  localparam int SOURCE_BASE = 0;
  localparam int TARGET_BASE = 16384;
  localparam int REGION_BYTES = 16384;
  localparam int DEPTH = QUEUE_DEPTH;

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

  typedef struct {
    logic [31:0] data;
    logic [3:0]  strb;
    logic [9:0]  row;
    logic [1:0]  id;
    int          stamp;
  } word_t;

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
  bit in_reset = 1'b1;
  bit shift_over_words = 1'b0;

  // probes inside the queues
  logic [BANKS-1:0][DEPTH-1:0] queue_head;
  logic [BANKS-1:0][DEPTH-1:0] queue_tail;
  int queue_count [BANKS];
  logic [BANKS-1:0] queue_pop;
  logic [BANKS-1:0][7:0] queue_collided;
  logic [BANKS-1:0][1:0] queue_collided_count;
  longint slot_edges [BANKS][DEPTH];
  logic [31:0] slot_data [BANKS][DEPTH];
  logic [3:0] slot_strb [BANKS][DEPTH];
  logic [9:0] slot_row [BANKS][DEPTH];
  logic [1:0] slot_id [BANKS][DEPTH];
  int slot_stamp [BANKS][DEPTH];
  longint gated_edges = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign queue_head[b] = u_tile.u_back.g_bank[b].u_queue.head;
    assign queue_tail[b] = u_tile.u_back.g_bank[b].u_queue.tail;
    assign queue_count[b] = int'(u_tile.u_back.g_bank[b].u_queue.count);
    assign queue_pop[b] = u_tile.u_back.g_bank[b].u_queue.pop;
    assign queue_collided[b] = u_tile.u_back.g_bank[b].u_queue.lane_collided;
    assign queue_collided_count[b] = u_tile.u_back.g_bank[b].u_queue.lane_collided_count;

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      longint edges = 0;

      always @(posedge u_tile.u_back.g_bank[b].u_queue.g_slot[k].slot_clk) begin
        edges <= edges + 1;
      end

      assign slot_edges[b][k] = edges;
      assign slot_data[b][k] = u_tile.u_back.g_bank[b].u_queue.g_slot[k].stored.data;
      assign slot_strb[b][k] = u_tile.u_back.g_bank[b].u_queue.g_slot[k].stored.strb;
      assign slot_row[b][k] = u_tile.u_back.g_bank[b].u_queue.g_slot[k].stored.row;
      assign slot_id[b][k] = u_tile.u_back.g_bank[b].u_queue.g_slot[k].stored.id;
      assign slot_stamp[b][k] = int'(u_tile.u_back.g_bank[b].u_queue.g_slot[k].stored.stamp);
    end
  end

  always @(posedge u_tile.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference queues and what the monitor saw in the cycle before
  word_t model [BANKS][$];
  int model_head [BANKS];
  int model_tail [BANKS];
  bit contents_valid [BANKS];
  bit written [BANKS][DEPTH];
  longint slot_seen [BANKS][DEPTH];
  longint gated_seen = 0;
  bit monitor_started = 1'b0;
  bit scan_before = 1'b0;
  bit reset_before = 1'b1;
  bit due_before [BANKS][DEPTH];
  word_t words_before [BANKS][$];
  bit pop_before [BANKS];

  // counts
  longint words_written = 0;
  longint slot_edges_written = 0;
  longint scan_cycles = 0;
  longint pair_even = 0;
  longint pair_odd = 0;
  longint pair_wrap = 0;
  longint single_last = 0;
  longint head_wrap = 0;
  longint full_seen = 0;
  longint pops_checked = 0;
  int count_max = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  function automatic int one_hot_index(input logic [DEPTH-1:0] value);
    if ($countones(value) != 1) return -1;
    for (int k = 0; k < DEPTH; k++) begin
      if (value[k]) return k;
    end
    return -1;
  endfunction

  function automatic bit same_word(input word_t a, input word_t b);
    return a.data == b.data && a.strb == b.strb && a.row == b.row && a.id == b.id && a.stamp == b.stamp;
  endfunction

  function automatic string word_text(input word_t w);
    return $sformatf("data %08h strb %h row %0h id %0d stamp %0d", w.data, w.strb, w.row, w.id, w.stamp);
  endfunction

  function automatic word_t slot_word(input int b, input int k);
    word_t w;
    w.data = slot_data[b][k];
    w.strb = slot_strb[b][k];
    w.row = slot_row[b][k];
    w.id = slot_id[b][k];
    w.stamp = slot_stamp[b][k];
    return w;
  endfunction

  // Slot clocks against the write decode, then the reference queues, at the falling edge
  always @(negedge clk) begin
    bit root_edge;
    int stamp_now;

    root_edge = gated_edges != gated_seen;
    if (gated_edges - gated_seen > 1) fail("root-gated clock gave two edges in one cycle");
    gated_seen = gated_edges;
    stamp_now = int'(u_tile.u_back.now);
    if (root_edge && scan_before) scan_cycles++;

    for (int b = 0; b < BANKS; b++) begin
      int edged [$];
      int survivors;
      int head_index;
      int tail_index;
      int words;

      // slot clock edges of the cycle just ended
      edged.delete();
      for (int k = 0; k < DEPTH; k++) begin
        longint edges;
        bit due;
        edges = slot_edges[b][k] - slot_seen[b][k];
        slot_seen[b][k] = slot_edges[b][k];
        due = root_edge && (scan_before || due_before[b][k]);
        if (monitor_started && edges != longint'(due)) begin
          fail($sformatf("bank %0d slot %0d: %0d clock edges, %0d due (scan_en %0b, written %0b, root edge %0b)",
                         b, k, edges, due, scan_before, due_before[b][k], root_edge));
        end
        if (edges != 0) begin
          if (scan_before) begin
            written[b][k] = 1'b0;
          end else begin
            edged.push_back(k);
            if (!reset_before) begin
              written[b][k] = 1'b1;
              slot_edges_written += edges;
            end
          end
        end
      end
      if (monitor_started && !scan_before && !reset_before) begin
        if (edged.size() > 2) begin
          fail($sformatf("bank %0d: %0d slot clocks in one cycle", b, edged.size()));
        end else if (edged.size() == 2 && edged[1] != edged[0] + 1 && !(edged[0] == 0 && edged[1] == DEPTH - 1)) begin
          fail($sformatf("bank %0d: slot clocks %0d and %0d in one cycle are not adjacent", b, edged[0], edged[1]));
        end
      end

      // reference queue update on the root-gated edge
      if (root_edge && reset_before) begin
        model[b].delete();
        model_head[b] = 0;
        model_tail[b] = 0;
        contents_valid[b] = 1'b1;
      end else if (root_edge) begin
        survivors = model[b].size();
        if (pop_before[b]) begin
          word_t popped;
          if (model[b].size() == 0) begin
            fail($sformatf("bank %0d: pop of an empty queue", b));
          end else begin
            popped = model[b].pop_front();
            survivors--;
            if (model_head[b] == DEPTH - 1) head_wrap++;
            model_head[b] = (model_head[b] + 1) % DEPTH;
            if (contents_valid[b]) begin
              word_t port;
              port.data = mem_wr_data[32 * b +: 32];
              port.strb = mem_wr_strb[4 * b +: 4];
              port.row = mem_wr_row[10 * b +: 10];
              port.id = u_tile.u_back.write_id[b];
              port.stamp = popped.stamp;
              pops_checked++;
              if (!mem_wr_valid[b] || !same_word(port, popped)) begin
                fail($sformatf("bank %0d: pop wrote %s (valid %0b), expected %s", b, word_text(port),
                               mem_wr_valid[b], word_text(popped)));
              end
            end
          end
        end
        if (scan_before && survivors > 0) begin
          contents_valid[b] = 1'b0;
          shift_over_words = 1'b1;
        end
        foreach (words_before[b][n]) begin
          model[b].push_back(words_before[b][n]);
          model_tail[b] = (model_tail[b] + 1) % DEPTH;
          if (!scan_before) words_written++;
        end
        if (model[b].size() > DEPTH) fail($sformatf("bank %0d: reference queue over %0d words", b, DEPTH));
      end

      // no slot counts as written while the queue is in reset
      if (reset_before || u_tile.reset_q) begin
        for (int k = 0; k < DEPTH; k++) written[b][k] = 1'b0;
      end

      // pointers, count and every held word against the reference
      if (monitor_started && !u_tile.reset_q && !reset_before) begin
        if (queue_count[b] != model[b].size()) begin
          fail($sformatf("bank %0d: queue holds %0d words, reference %0d", b, queue_count[b], model[b].size()));
        end
        head_index = one_hot_index(queue_head[b]);
        tail_index = one_hot_index(queue_tail[b]);
        if (head_index != model_head[b] || tail_index != model_tail[b]) begin
          fail($sformatf("bank %0d: head %b tail %b, reference slots %0d and %0d", b, queue_head[b],
                         queue_tail[b], model_head[b], model_tail[b]));
        end
        if (contents_valid[b]) begin
          foreach (model[b][n]) begin
            int k;
            word_t held_word;
            k = (model_head[b] + n) % DEPTH;
            held_word = slot_word(b, k);
            if (!same_word(held_word, model[b][n])) begin
              string place;
              place = n == 0 ? "head" : $sformatf("head + %0d", n);
              fail($sformatf("bank %0d slot %0d (%s): %s, expected %s", b, k, place, word_text(held_word),
                             word_text(model[b][n])));
              break;
            end
          end
        end

        // every slot inside the count written since reset
        if (head_index >= 0 && contents_valid[b]) begin
          for (int n = 0; n < queue_count[b] && n < DEPTH; n++) begin
            int k;
            k = (head_index + n) % DEPTH;
            if (!written[b][k]) begin
              fail($sformatf("bank %0d: slot %0d is inside the count (head %0d, count %0d) but not written since reset",
                             b, k, head_index, queue_count[b]));
              break;
            end
          end
        end
        if (queue_count[b] > count_max) count_max = queue_count[b];
        if (queue_count[b] == DEPTH) full_seen++;
      end

      // words and pop of the coming edge
      words_before[b].delete();
      words = $countones(queue_collided[b]);
      if (monitor_started && !u_tile.reset_q && int'(queue_collided_count[b]) != words) begin
        fail($sformatf("bank %0d: collided count %0d with lanes %b", b, queue_collided_count[b], queue_collided[b]));
      end
      for (int w = 0; w < 8; w++) begin
        if (queue_collided[b][w]) begin
          word_t lane;
          lane.data = u_tile.u_back.lane_data[w];
          lane.strb = u_tile.u_back.lane_strb[w];
          lane.row = u_tile.u_back.lane_row[w];
          lane.id = u_tile.u_back.lane_id;
          lane.stamp = stamp_now;
          words_before[b].push_back(lane);
        end
      end
      pop_before[b] = queue_pop[b];

      // write decode: the fill pointer slot, and the next one for a second word
      for (int k = 0; k < DEPTH; k++) begin
        if (u_tile.reset_q) begin
          int count;
          count = int'(queue_collided_count[b]);
          due_before[b][k] = (count != 0 && queue_tail[b][k]) || (count == 2 && queue_tail[b][(k + DEPTH - 1) % DEPTH]);
        end else begin
          due_before[b][k] = (words >= 1 && k == model_tail[b]) || (words == 2 && k == (model_tail[b] + 1) % DEPTH);
        end
      end
      if (!u_tile.reset_q && words == 2) begin
        if (model_tail[b] % 2 == 0) pair_even++;
        else pair_odd++;
        if (model_tail[b] == DEPTH - 1) pair_wrap++;
      end
      if (!u_tile.reset_q && words == 1 && model_tail[b] == DEPTH - 1) single_last++;
    end

    scan_before = scan_en;
    reset_before = u_tile.reset_q;
    if (u_tile.reset_q) monitor_started = 1'b1;
  end

  // watchdog
  initial begin
    #1000000;
    fail("watchdog");
    $fatal(1, "FAIL: %0d errors", errors);
  end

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

  // Destination strides that put two or three words of a burst into one bank: a bank
  // repeats every 32 bytes, so 32, 16 and 8 byte steps collide, and 33 or 36 byte steps
  // collide only for the narrow types, off the word grid.
  function automatic int colliding_stride(input int e);
    int menu [8];
    int s;
    menu = '{32, 32, 16, 8, 40, 33, 36, 64};
    for (int attempt = 0; attempt < 100; attempt++) begin
      s = menu[$urandom_range(0, 7)];
      if (s % e == 0) return $urandom_range(0, 4) == 0 ? -s : s;
    end
    return 32;
  endfunction

  // short copy of two dimensions whose bursts collide on destination banks
  function automatic desc_t colliding_desc();
    desc_t d;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int t;
      int e;
      int s0;
      int d0;
      t = $urandom_range(0, 2);
      e = 1 << t;
      s0 = $urandom_range(0, 2) == 0 ? e * $urandom_range(1, 3) : e;
      d0 = colliding_stride(e);
      d = make_desc(t, SOURCE_BASE + e * $urandom_range(0, REGION_BYTES / e - 1),
                    TARGET_BASE + e * $urandom_range(0, REGION_BYTES / e - 1),
                    $urandom_range(1, 40), $urandom_range(1, 4), 1, 1,
                    s0, e * $urandom_range(40, 200), 0, 0,
                    d0, e * $urandom_range(1, 60), 0, 0);
      if (fits(d)) return d;
    end
    return make_desc(2, 0, TARGET_BASE, 24, 1, 1, 1, 4, 0, 0, 0, 32, 0, 0, 0);
  endfunction

  task automatic send(input desc_t d);
    send_queue.push_back(d);
  endtask

  // memory, credits and completions at the falling edge
  always @(negedge clk) begin
    logic [7:0] credit_pulses;

    for (int b = 0; b < 8; b++) begin
      if (mem_wr_valid[b] && !in_reset) begin
        longint due;
        if (mem_wr_row[10 * b + 9] == 1'b0 && !shift_over_words) begin
          fail($sformatf("bank %0d write to source row %0h", b, mem_wr_row[10 * b +: 10]));
        end
        if (memory_credits[b] == 0) fail($sformatf("bank %0d written without a credit", b));
        memory_credits[b]--;
        due = cycle + 1 + $urandom_range(1, 4);
        if (credit_due[b].size() != 0 && due <= credit_due[b][$]) due = credit_due[b][$] + 1;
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
      end
    end
    mem_wr_credit = credit_pulses;

    // completions, in dispatch order
    done_ready = $urandom_range(0, 99) < ready_percent;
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

  task automatic apply_reset(input int length);
    @(posedge clk);
    #0.5;
    in_reset = 1'b1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.5;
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
    shift_over_words = 1'b0;
    in_reset = 1'b0;
    $display("reset of %0d cycles over at cycle %0d", length, cycle);
  endtask

  // Scan shift for some cycles. The root gate opens on its test enable, and the
  // monitor then wants an edge on every slot clock in every cycle.
  task automatic scan_shift(input int length);
    longint start;
    start = scan_cycles;
    @(posedge clk);
    #0.5;
    scan_en = 1'b1;
    repeat (length) @(posedge clk);
    #0.5;
    scan_en = 1'b0;
    repeat (2) @(posedge clk);
    if (scan_cycles - start != length) fail($sformatf("%0d root-gated edges in %0d cycles of scan shift",
                                                       scan_cycles - start, length));
  endtask

  // longest queue of any bank
  function automatic int longest_queue();
    int longest;
    longest = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_count[b] > longest) longest = queue_count[b];
    end
    return longest;
  endfunction

  initial begin
    int random_count;
    int seed;
    longint mark;
    if (!$value$plusargs("descriptors=%d", random_count)) random_count = 40;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (memory[a]) memory[a] = 8'($urandom);
    baseline = memory;
    for (int b = 0; b < 8; b++) memory_credits[b] = WRITE_CREDITS;

    // reset from a random start state, then scan shift on the idle tile
    apply_reset(RESET_CYCLES);
    repeat (20) @(posedge clk);
    scan_shift(12);
    repeat (20) @(posedge clk);
    $display("phase reset and scan: done at cycle %0d", cycle);

    // FP32 at a pitch of eight words: three words a burst in one bank, two of them queued
    send(make_desc(2, 0, TARGET_BASE, 48, 3, 1, 1, 4, 256, 0, 0, 32, 4, 0, 0));
    drain(5000);

    // pitch of ten words queues one word, so pairs then start at odd slots
    send(make_desc(2, 1024, TARGET_BASE + 2048, 7, 5, 1, 1, 4, 64, 0, 0, 32, 1540, 0, 0));
    send(make_desc(2, 2048, TARGET_BASE + 4096, 33, 2, 1, 1, 4, 256, 0, 0, 40, 1320, 0, 0));
    send(make_desc(2, 3072, TARGET_BASE + 1024, 17, 4, 1, 1, 4, 128, 0, 0, -32, 12, 0, 0));
    drain(5000);

    // narrow elements off the word grid
    ready_percent = 40;
    send(make_desc(0, 4097, TARGET_BASE + 8193, 40, 3, 1, 1, 1, 100, 0, 0, 33, 3, 0, 0));
    send(make_desc(1, 6002, TARGET_BASE + 9002, 30, 2, 1, 1, 2, 90, 0, 0, 36, 1098, 0, 0));
    send(make_desc(0, 7003, TARGET_BASE + 11005, 24, 4, 1, 1, 3, 80, 0, 0, 8, 301, 0, 0));
    drain(5000);
    check_memory();
    $display("phase directed: done at cycle %0d, longest queue %0d", cycle, count_max);

    // short colliding copies, some drained one at a time
    for (int n = 0; n < random_count; n++) begin
      ready_percent = $urandom_range(20, 100);
      send(colliding_desc());
      if ($urandom_range(0, 3) == 0) drain(5000);
    end
    drain(20000);
    check_memory();
    $display("phase random: %0d descriptors", random_count);

    // scan shift over queued words, then a reset, since the shift overwrites them
    ready_percent = 100;
    send(make_desc(2, 0, TARGET_BASE, 64, 2, 1, 1, 4, 256, 0, 0, 32, 4, 0, 0));
    mark = cycle;
    while (longest_queue() < 2 && cycle - mark < 1000) @(posedge clk);
    if (longest_queue() < 2) fail("no queue reached two words before the shift");
    scan_shift(6);
    if (!shift_over_words) fail("scan shift met no queued word");
    apply_reset(RESET_CYCLES);

    // one more copy after the reset
    send(make_desc(2, 512, TARGET_BASE + 1024, 40, 2, 1, 1, 4, 512, 0, 0, 32, 1024, 0, 0));
    drain(5000);
    check_memory();
    $display("phase scan in traffic: done at cycle %0d", cycle);

    // cases that the checks above must have met
    if (pair_even == 0) fail("no two words written at an even fill pointer");
    if (pair_odd == 0) fail("no two words written at an odd fill pointer");
    if (pair_wrap == 0) fail("no two words written at the last slot");
    if (single_last == 0) fail("no single word written at the last slot");
    if (head_wrap == 0) fail("no pop at the last slot");
    if (full_seen == 0) fail("no queue ever full");
    if (pops_checked == 0) fail("no pop checked on the port");
    if (slot_edges_written != words_written) begin
      fail($sformatf("%0d slot clock edges for %0d collided words", slot_edges_written, words_written));
    end

    $display("queue: depth %0d, %0d words, %0d slot edges, pairs at even %0d odd %0d last %0d, single at last %0d, head wraps %0d, full %0d, pops %0d",
             DEPTH, words_written, slot_edges_written, pair_even, pair_odd, pair_wrap, single_last, head_wrap,
             full_seen, pops_checked);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
