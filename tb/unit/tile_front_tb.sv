// Unit testbench of the tile front: dispatch, ledger and descriptor-ID models around
// sgdma_tile_front, a reference walk that applies the burst rule by brute force, and
// a byte map of every descriptor that each issued byte is checked against.
module tile_front_tb;
  import sgdma_pkg::*;

  localparam int MEMORY_BYTES = 32768;

  // clocks and the root gate
  logic clk = 1'b0;
  logic gated_clk = 1'b0;
  logic reset_q = 1'b1;
  logic gate_open = 1'b1;
  logic back_busy = 1'b0;

  // design under test
  logic            disp_valid = 1'b0;
  logic [255:0]    disp_data = '0;
  logic            disp_credit;
  logic [7:0]      credit_avail = 8'hFF;
  logic [7:0][1:0] slot_avail = '1;
  logic [7:0]      bank_hold = 8'h00;
  logic [3:0]      id_busy = 4'h0;
  logic            burst_valid;
  burst_t          burst;
  logic            desc_open_valid;
  logic [1:0]      desc_open_id;
  done_info_t      desc_open_info;
  logic            desc_close_valid;
  logic [1:0]      desc_close_id;
  logic            front_busy;

  sgdma_tile_front dut (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset_q          (reset_q),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .disp_credit      (disp_credit),
    .credit_avail     (credit_avail),
    .slot_avail       (slot_avail),
    .bank_hold        (bank_hold),
    .id_busy          (id_busy),
    .burst_valid      (burst_valid),
    .burst            (burst),
    .desc_open_valid  (desc_open_valid),
    .desc_open_id     (desc_open_id),
    .desc_open_info   (desc_open_info),
    .desc_close_valid (desc_close_valid),
    .desc_close_id    (desc_close_id),
    .front_busy       (front_busy)
  );

  // The gate's enable is taken just before each rising edge, as the gate's latch does,
  // and both clocks rise in the same step.
  initial begin
    forever begin
      #1;
      gate_open = reset_q || front_busy || back_busy;
      clk = 1'b1;
      gated_clk = gate_open;
      #1;
      clk = 1'b0;
      gated_clk = 1'b0;
    end
  end

  // descriptors
  class Descriptor;
    int elem_type;
    int src_base;
    int dst_base;
    int count[4];
    int src_stride[4];
    int dst_stride[4];
    int tag;
    int sem;
    bit legal;

    function int elem_bytes();
      return (elem_type == 0) ? 1 : (elem_type == 1) ? 2 : 4;
    endfunction

    function void check_legal();
      int mask;
      legal = (elem_type != 3);
      mask = (elem_type == 3) ? 0 : elem_bytes() - 1;
      if ((src_base & mask) != 0 || (dst_base & mask) != 0) legal = 0;
      for (int k = 0; k < 4; k++) begin
        if (count[k] == 0) legal = 0;
        if ((src_stride[k] & mask) != 0 || (dst_stride[k] & mask) != 0) legal = 0;
      end
    endfunction

    function logic [255:0] pack();
      desc_t d;
      d = '0;
      d.tag = 16'(tag);
      d.sem = 6'(sem);
      d.fence = 1'b0;
      d.elem_type = 2'(elem_type);
      d.src_base = 15'(src_base);
      d.dst_base = 15'(dst_base);
      for (int k = 0; k < 4; k++) begin
        d.count[k] = 16'(count[k]);
        d.src_stride[k] = 16'(src_stride[k]);
        d.dst_stride[k] = 16'(dst_stride[k]);
      end
      return d;
    endfunction

    function longint elements();
      return longint'(count[0]) * count[1] * count[2] * count[3];
    endfunction

    function string show();
      return $sformatf("type %0d src %0d dst %0d count %0d %0d %0d %0d src_stride %0d %0d %0d %0d dst_stride %0d %0d %0d %0d",
                       elem_type, src_base, dst_base, count[0], count[1], count[2], count[3],
                       src_stride[0], src_stride[1], src_stride[2], src_stride[3],
                       dst_stride[0], dst_stride[1], dst_stride[2], dst_stride[3]);
    endfunction
  endclass

  // one expected burst
  class Expected;
    int   elements;
    bit   rd_valid[8];
    int   rd_row[8];
    int   lanes;
    int   lane_word[8];
    bit [3:0] lane_strb[8];
    bit   lane_queued[8];
    int   allowed[8][4][$];
  endclass

  function automatic int bytes_of(int elem_type);
    return (elem_type == 0) ? 1 : (elem_type == 1) ? 2 : 4;
  endfunction

  // addresses modulo the memory size
  function automatic int wrap(longint address);
    longint value;
    value = address % MEMORY_BYTES;
    if (value < 0) value = value + MEMORY_BYTES;
    return int'(value);
  endfunction

  function automatic int signed15(int value);
    int low;
    low = wrap(value);
    return (low >= MEMORY_BYTES / 2) ? low - MEMORY_BYTES : low;
  endfunction

  function automatic bit is_dense(int stride);
    int s;
    s = signed15(stride);
    return (s >= -3) && (s <= 3);
  endfunction

  // The burst rule, applied by brute force: take elements while every condition holds.
  function automatic int burst_length(int src_start, int dst_start, int src_stride, int dst_stride,
                                      int cap);
    int src_word[32];
    int dst_words[$];
    int per_bank[8];
    bit dense_src;
    bit dense_dst;
    int n;
    dense_src = is_dense(src_stride);
    dense_dst = is_dense(dst_stride);
    foreach (per_bank[b]) per_bank[b] = 0;
    n = 0;
    while (n < cap) begin
      int dst_word;
      bit seen;
      src_word[n] = wrap(src_start + longint'(n) * src_stride) >> 2;
      for (int i = 0; i < n; i++) begin
        if ((src_word[i] % 8) == (src_word[n] % 8) && (!dense_src || src_word[i] != src_word[n])) return n;
      end
      dst_word = wrap(dst_start + longint'(n) * dst_stride) >> 2;
      seen = 0;
      if (dense_dst) foreach (dst_words[w]) if (dst_words[w] == dst_word) seen = 1;
      if (!seen) begin
        if (dst_words.size() == 8 || per_bank[dst_word % 8] == 3) return n;
        dst_words.push_back(dst_word);
        per_bank[dst_word % 8]++;
      end
      n++;
    end
    return n;
  endfunction

  function automatic Expected make_burst(int src_start, int dst_start, int src_stride, int dst_stride,
                                         int bytes, int n);
    Expected burst_model;
    bit dense_dst;
    burst_model = new();
    burst_model.elements = n;
    dense_dst = is_dense(dst_stride);
    for (int b = 0; b < 8; b++) begin
      burst_model.rd_valid[b] = 0;
      burst_model.rd_row[b] = 0;
    end
    burst_model.lanes = 0;
    for (int j = 0; j < n; j++) begin
      int src;
      int dst;
      int word;
      int lane;
      src = wrap(src_start + longint'(j) * src_stride);
      dst = wrap(dst_start + longint'(j) * dst_stride);
      burst_model.rd_valid[(src >> 2) % 8] = 1;
      burst_model.rd_row[(src >> 2) % 8] = src >> 5;
      word = dst >> 2;
      lane = -1;
      if (dense_dst) begin
        for (int l = 0; l < burst_model.lanes; l++) begin
          if (burst_model.lane_word[l] == word) lane = l;
        end
      end
      if (lane < 0) begin
        lane = burst_model.lanes;
        burst_model.lanes++;
        burst_model.lane_word[lane] = word;
        burst_model.lane_strb[lane] = 4'b0000;
        burst_model.lane_queued[lane] = 0;
        for (int m = 0; m < lane; m++) begin
          if ((burst_model.lane_word[m] % 8) == (word % 8)) burst_model.lane_queued[lane] = 1;
        end
      end
      for (int e = 0; e < bytes; e++) begin
        int k;
        k = (dst + e) % 4;
        burst_model.lane_strb[lane][k] = 1'b1;
        burst_model.allowed[lane][k].push_back(wrap(src + e));
      end
    end
    return burst_model;
  endfunction

  // Reference walk: merge the row, then cut every row into the longest bursts.
  function automatic void reference_walk(Descriptor d, ref Expected bursts[$]);
    int  active[$];
    longint row_count;
    int  row_src_stride;
    int  row_dst_stride;
    int  outer[$];
    int  bytes;
    int  index[$];
    bit  more;

    bytes = bytes_of(d.elem_type);
    for (int k = 0; k < 4; k++) if (d.count[k] != 1) active.push_back(k);
    row_count = 1;
    row_src_stride = d.src_stride[0];
    row_dst_stride = d.dst_stride[0];
    if (active.size() > 0) begin
      int pos;
      row_count = d.count[active[0]];
      row_src_stride = d.src_stride[active[0]];
      row_dst_stride = d.dst_stride[active[0]];
      pos = 1;
      while (pos < active.size()) begin
        int k;
        k = active[pos];
        if (wrap(d.src_stride[k] - row_count * row_src_stride) == 0
            && wrap(d.dst_stride[k] - row_count * row_dst_stride) == 0
            && row_count * d.count[k] < 64'h1_0000_0000) begin
          row_count = row_count * d.count[k];
          pos++;
        end else begin
          break;
        end
      end
      for (int p = pos; p < active.size(); p++) outer.push_back(active[p]);
    end

    foreach (outer[o]) index.push_back(0);
    more = 1;
    while (more) begin
      longint row_src;
      longint row_dst;
      longint element;
      row_src = d.src_base;
      row_dst = d.dst_base;
      foreach (outer[o]) begin
        row_src = row_src + longint'(index[o]) * d.src_stride[outer[o]];
        row_dst = row_dst + longint'(index[o]) * d.dst_stride[outer[o]];
      end
      element = 0;
      while (element < row_count) begin
        int cap;
        int n;
        int src_start;
        int dst_start;
        src_start = wrap(row_src + element * row_src_stride);
        dst_start = wrap(row_dst + element * row_dst_stride);
        cap = 32 / bytes;
        if (row_count - element < cap) cap = int'(row_count - element);
        n = burst_length(src_start, dst_start, row_src_stride, row_dst_stride, cap);
        bursts.push_back(make_burst(src_start, dst_start, row_src_stride, row_dst_stride, bytes, n));
        element = element + n;
      end
      more = 0;
      foreach (outer[o]) begin
        if (!more) begin
          if (index[o] + 1 < d.count[outer[o]]) begin
            index[o]++;
            more = 1;
          end else begin
            index[o] = 0;
          end
        end
      end
    end
  endfunction

  // every element byte, straight from the descriptor
  function automatic void byte_map(Descriptor d, ref int map[int][$]);
    int bytes;
    bytes = bytes_of(d.elem_type);
    for (int i3 = 0; i3 < d.count[3]; i3++)
      for (int i2 = 0; i2 < d.count[2]; i2++)
        for (int i1 = 0; i1 < d.count[1]; i1++)
          for (int i0 = 0; i0 < d.count[0]; i0++) begin
            longint src;
            longint dst;
            src = longint'(d.src_base) + longint'(i0) * d.src_stride[0] + longint'(i1) * d.src_stride[1]
                + longint'(i2) * d.src_stride[2] + longint'(i3) * d.src_stride[3];
            dst = longint'(d.dst_base) + longint'(i0) * d.dst_stride[0] + longint'(i1) * d.dst_stride[1]
                + longint'(i2) * d.dst_stride[2] + longint'(i3) * d.dst_stride[3];
            for (int e = 0; e < bytes; e++) map[wrap(dst + e)].push_back(wrap(src + e));
          end
  endfunction

  // test state
  int errors = 0;
  int cycle = 0;
  Descriptor to_send[$];
  Descriptor sent[$];
  int dispatch_credits = 2;
  int dispatch_gap = 0;
  int ledger_mode = 0;
  int gate_mode = 0;

  Descriptor open_desc[4];
  bit        open_flag[4];
  Expected   open_bursts[4][$];
  int        open_map[4][int][$];
  int        open_writes[4][int];
  bit        open_mapped[4];
  bit        open_unchecked[4];
  int        next_open_id = 0;
  int        oldest_id = 0;
  int        completion_wait[4];
  bit        closed_flag[4];

  int        covered[string];
  int        bursts_seen = 0;
  int        descriptors_done = 0;
  int        first_burst_cycle = -1;
  int        last_burst_cycle = -1;
  longint    bytes_moved = 0;
  int        last_progress = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // dispatch, ledger and ID models
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (burst_valid || desc_open_valid || desc_close_valid || reset_q || (to_send.size() == 0 && sent.size() == 0 && !open_any()))
      last_progress = cycle;
    if (cycle - last_progress > 50000) begin
      fail("no progress for 50000 cycles");
      $fatal(1, "FAIL: %0d errors", errors);
    end

    if (disp_credit && !reset_q) dispatch_credits = dispatch_credits + 1;
    if (dispatch_credits > 2) fail("disp_credit beyond the two intake entries");

    disp_valid <= 1'b0;
    if (!reset_q && dispatch_credits > 0 && to_send.size() > 0) begin
      if (dispatch_gap > 0) begin
        dispatch_gap = dispatch_gap - 1;
      end else begin
        Descriptor d;
        d = to_send.pop_front();
        disp_valid <= 1'b1;
        disp_data <= d.pack();
        sent.push_back(d);
        dispatch_credits = dispatch_credits - 1;
        if (ledger_mode != 0) dispatch_gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
      end
    end

    case (ledger_mode)
      0: begin
        credit_avail <= 8'hFF;
        slot_avail <= '1;
        bank_hold <= 8'h00;
      end
      1: begin
        for (int b = 0; b < 8; b++) begin
          credit_avail[b] <= ($urandom_range(0, 9) != 0);
          slot_avail[b] <= 2'($urandom_range(0, 3));
          bank_hold[b] <= ($urandom_range(0, 49) == 0);
        end
      end
      default: begin
        for (int b = 0; b < 8; b++) begin
          credit_avail[b] <= ($urandom_range(0, 2) != 0);
          slot_avail[b] <= 2'($urandom_range(0, 2));
          bank_hold[b] <= ($urandom_range(0, 9) == 0);
        end
      end
    endcase

    case (gate_mode)
      0: back_busy <= 1'b0;
      1: back_busy <= ($urandom_range(0, 3) == 0);
      default: back_busy <= 1'b1;
    endcase

    for (int k = 0; k < 4; k++) begin
      if (completion_wait[k] > 0) begin
        completion_wait[k] = completion_wait[k] - 1;
        if (completion_wait[k] == 0) id_busy[k] <= 1'b0;
      end
    end
    if (closed_flag[oldest_id] && completion_wait[oldest_id] == 0 && id_busy[oldest_id]) begin
      completion_wait[oldest_id] = $urandom_range(1, 12);
      closed_flag[oldest_id] = 0;
      oldest_id = (oldest_id + 1) % 4;
    end
  end

  // checks on the front's outputs
  always @(posedge clk) begin
    if (!reset_q) begin
      if (dut.stall) note("cycles stalled by the ledger");
      if (dut.stall && (bank_hold != 8'd0)) note("stalls with a bank hold");
      if (!gate_open) note("cycles with the root gate closed");
      if (desc_open_valid) begin
        Descriptor d;
        int id;
        id = desc_open_id;
        if (id != next_open_id) fail($sformatf("opened ID %0d, expected %0d", id, next_open_id));
        if (id_busy[id]) fail($sformatf("opened ID %0d while it is busy", id));
        if (sent.size() == 0) begin
          fail("open without a dispatched descriptor");
        end else begin
          d = sent.pop_front();
          if (desc_open_info.tag != 16'(d.tag) || desc_open_info.sem != 6'(d.sem))
            fail($sformatf("open info tag %0h sem %0d, expected %0h %0d",
                           desc_open_info.tag, desc_open_info.sem, d.tag, d.sem));
          if (desc_open_info.error != !d.legal)
            fail($sformatf("open error %0b for %s", desc_open_info.error, d.show()));
          open_desc[id] = d;
          open_flag[id] = 1;
          open_bursts[id].delete();
          open_map[id].delete();
          open_writes[id].delete();
          open_mapped[id] = 0;
          open_unchecked[id] = d.legal && (d.elements() > 1000000);
          note_descriptor(d);
          if (d.legal && !open_unchecked[id]) begin
            reference_walk(d, open_bursts[id]);
            if (d.elements() <= 4096) begin
              byte_map(d, open_map[id]);
              open_mapped[id] = 1;
            end
          end
        end
        next_open_id = (next_open_id + 1) % 4;
        id_busy[id] <= 1'b1;
      end

      if (burst_valid) begin
        check_burst();
      end

      if (desc_close_valid) begin
        int id;
        id = desc_close_id;
        if (!open_flag[id]) begin
          fail($sformatf("close of ID %0d that is not open", id));
        end else begin
          if (open_bursts[id].size() != 0)
            fail($sformatf("close of ID %0d with %0d bursts still expected (%s)", id,
                           open_bursts[id].size(), open_desc[id].show()));
          if (open_mapped[id]) check_coverage(id);
          open_flag[id] = 0;
          closed_flag[id] = 1;
          descriptors_done++;
        end
      end

      if (!front_busy && !disp_valid) begin
        if (sent.size() != 0) fail("front idle with a dispatched descriptor not opened");
        foreach (open_flag[k]) if (open_flag[k]) fail($sformatf("front idle with ID %0d open", k));
      end
    end
  end

  task automatic check_burst();
    int id;
    Expected want;
    int lanes_per_bank[8];
    int queued_per_bank[8];
    id = burst.desc_id;
    bursts_seen++;
    if (first_burst_cycle < 0) first_burst_cycle = cycle;
    last_burst_cycle = cycle;

    if (burst.lane_queued != 8'd0) note("burst with queued lanes");
    if (burst.lane_queued[7:1] != 7'd0 && $countones(burst.lane_queued) >= 2) note("burst with two or more queued lanes");
    if (burst.lane_valid == 8'hFF) note("burst with eight lanes");

    // ledger rule
    foreach (lanes_per_bank[b]) begin
      lanes_per_bank[b] = 0;
      queued_per_bank[b] = 0;
    end
    for (int l = 0; l < 8; l++) begin
      if (burst.lane_valid[l]) begin
        int b;
        b = burst.lane_bank[l];
        if (burst.lane_queued[l] != (lanes_per_bank[b] != 0))
          fail($sformatf("lane %0d queued flag %0b is wrong", l, burst.lane_queued[l]));
        lanes_per_bank[b]++;
        if (burst.lane_queued[l]) queued_per_bank[b]++;
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (lanes_per_bank[b] > 3) fail($sformatf("%0d lanes in bank %0d", lanes_per_bank[b], b));
      if (lanes_per_bank[b] > 0) begin
        if (!credit_avail[b]) fail($sformatf("issued to bank %0d without a credit", b));
        if (bank_hold[b]) fail($sformatf("issued to bank %0d under hold", b));
        if (slot_avail[b] < 2'(queued_per_bank[b])) fail($sformatf("issued %0d queued lanes to bank %0d with %0d slots",
                                                        queued_per_bank[b], b, slot_avail[b]));
      end
    end

    if (open_flag[id] && open_unchecked[id]) return;
    if (!open_flag[id] || open_bursts[id].size() == 0) begin
      fail($sformatf("burst for ID %0d that expects none", id));
      return;
    end
    if (id != oldest_open()) fail($sformatf("burst for ID %0d ahead of an older descriptor", id));
    want = open_bursts[id].pop_front();

    // reads
    for (int b = 0; b < 8; b++) begin
      if (burst.rd_valid[b] != want.rd_valid[b])
        fail($sformatf("rd_valid[%0d] %0b, expected %0b (%s)", b, burst.rd_valid[b], want.rd_valid[b],
                       open_desc[id].show()));
      else if (want.rd_valid[b] && burst.rd_row[b] != 10'(want.rd_row[b]))
        fail($sformatf("rd_row[%0d] %0d, expected %0d", b, burst.rd_row[b], want.rd_row[b]));
    end

    // lanes and bytes
    for (int l = 0; l < 8; l++) begin
      bit lane_expected;
      lane_expected = (l < want.lanes);
      if (burst.lane_valid[l] != lane_expected) begin
        fail($sformatf("lane_valid[%0d] %0b, expected %0b (%0d elements, %s)", l, burst.lane_valid[l],
                       lane_expected, want.elements, open_desc[id].show()));
      end else if (lane_expected) begin
        int word;
        word = {burst.lane_row[l], burst.lane_bank[l]};
        if (word != want.lane_word[l])
          fail($sformatf("lane %0d word %0d, expected %0d (%s)", l, word, want.lane_word[l], open_desc[id].show()));
        if (burst.lane_strb[l] != want.lane_strb[l])
          fail($sformatf("lane %0d strobes %b, expected %b (%s)", l, burst.lane_strb[l], want.lane_strb[l],
                         open_desc[id].show()));
        if (burst.lane_queued[l] != want.lane_queued[l])
          fail($sformatf("lane %0d queued %0b, expected %0b", l, burst.lane_queued[l], want.lane_queued[l]));
        for (int k = 0; k < 4; k++) begin
          if (burst.lane_strb[l][k]) begin
            int select;
            int source;
            int dest;
            bit found;
            select = burst.byte_sel[4 * l + k];
            source = {burst.rd_row[select / 4], 5'(select)};
            dest = 4 * word + k;
            if (!burst.rd_valid[select / 4]) fail($sformatf("byte %0d selects bank %0d, which is not read", 4 * l + k, select / 4));
            found = 0;
            foreach (want.allowed[l][k][a]) if (want.allowed[l][k][a] == source) found = 1;
            if (!found) fail($sformatf("byte %0d of lane %0d takes source %0d (%s)", k, l, source, open_desc[id].show()));
            if (open_mapped[id]) begin
              int writers[$];
              found = 0;
              if (open_map[id].exists(dest)) writers = open_map[id][dest];
              foreach (writers[a]) if (writers[a] == source) found = 1;
              if (!found) fail($sformatf("destination byte %0d is not written from %0d by the descriptor", dest, source));
              if (open_writes[id].exists(dest)) open_writes[id][dest]++;
              else open_writes[id][dest] = 1;
            end
            bytes_moved++;
          end
        end
      end
    end
  endtask

  task automatic note(string name);
    if (covered.exists(name)) covered[name]++;
    else covered[name] = 1;
  endtask

  task automatic note_descriptor(Descriptor d);
    int active;
    int first;
    if (!d.legal) begin
      note("illegal descriptor");
      return;
    end
    note($sformatf("element bytes %0d", d.elem_bytes()));
    active = 0;
    first = -1;
    for (int k = 0; k < 4; k++) begin
      if (d.count[k] != 1) begin
        active++;
        if (first < 0) first = k;
      end
    end
    note($sformatf("dimensions moving %0d", active));
    if (first >= 0) begin
      note(is_dense(d.src_stride[first]) ? (signed15(d.src_stride[first]) < 0 ? "source dense backward" :
           signed15(d.src_stride[first]) == 0 ? "source zero stride" : "source dense forward") : "source sparse");
      note(is_dense(d.dst_stride[first]) ? (signed15(d.dst_stride[first]) < 0 ? "destination dense backward" :
           signed15(d.dst_stride[first]) == 0 ? "destination zero stride" : "destination dense forward") : "destination sparse");
      if ((d.src_base % 4) != (d.dst_base % 4)) note("source and destination misaligned in a word");
      for (int k = first + 1; k < 4; k++) begin
        if (d.count[k] != 1) begin
          if (wrap(d.src_stride[k] - longint'(d.count[first]) * d.src_stride[first]) == 0
              && wrap(d.dst_stride[k] - longint'(d.count[first]) * d.dst_stride[first]) == 0)
            note("row merged with the next dimension");
          else
            note("next dimension not merged");
          break;
        end
      end
    end
  endtask

  function automatic int oldest_open();
    for (int step = 0; step < 4; step++) begin
      int k;
      k = (next_open_id + step) % 4;
      if (open_flag[k] && open_bursts[k].size() > 0) return k;
    end
    return -1;
  endfunction

  task automatic check_coverage(int id);
    foreach (open_map[id][dest]) begin
      int writes;
      writes = open_writes[id].exists(dest) ? open_writes[id][dest] : 0;
      if (writes == 0) fail($sformatf("destination byte %0d never written (%s)", dest, open_desc[id].show()));
      if (writes > open_map[id][dest].size())
        fail($sformatf("destination byte %0d written %0d times for %0d element bytes", dest, writes,
                       open_map[id][dest].size()));
    end
  endtask

  // stimulus
  function automatic Descriptor unit_copy(int elem_type, int src_base, int dst_base, int count);
    Descriptor d;
    d = new();
    d.elem_type = elem_type;
    d.src_base = src_base;
    d.dst_base = dst_base;
    d.count[0] = count;
    d.count[1] = 1;
    d.count[2] = 1;
    d.count[3] = 1;
    d.src_stride[0] = d.elem_bytes();
    d.dst_stride[0] = d.elem_bytes();
    for (int k = 1; k < 4; k++) begin
      d.src_stride[k] = 0;
      d.dst_stride[k] = 0;
    end
    d.tag = $urandom_range(0, 65535);
    d.sem = $urandom_range(0, 63);
    d.check_legal();
    return d;
  endfunction

  function automatic int pick_stride(int bytes, int inner_count, int inner_stride);
    case ($urandom_range(0, 13))
      0, 1:    return bytes;
      2:       return -bytes;
      3:       return 2 * bytes;
      4:       return 3 * bytes;
      5:       return -3 * bytes;
      6:       return 0;
      7, 8:    return inner_count * inner_stride;
      9:       return bytes * $urandom_range(4, 40);
      10:      return -bytes * $urandom_range(4, 40);
      11:      return 32 * $urandom_range(1, 3);
      12:      return bytes * (($urandom_range(0, 1) == 0) ? 4096 : 8192);
      default: return bytes * ($urandom_range(0, 16383) - 8192);
    endcase
  endfunction

  function automatic Descriptor random_descriptor();
    Descriptor d;
    int bytes;
    int dims;
    int dim;
    d = new();
    d.elem_type = $urandom_range(0, 2);
    bytes = d.elem_bytes();
    dims = $urandom_range(1, 4);
    for (int k = 0; k < 4; k++) begin
      if (k >= dims) begin
        d.count[k] = 1;
      end else if (k == 0) begin
        d.count[k] = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : $urandom_range(1, 80);
      end else begin
        d.count[k] = ($urandom_range(0, 4) == 0) ? 1 : $urandom_range(2, 6);
      end
    end
    d.src_stride[0] = pick_stride(bytes, 1, bytes);
    d.dst_stride[0] = pick_stride(bytes, 1, bytes);
    for (int k = 1; k < 4; k++) begin
      if ($urandom_range(0, 2) == 0) begin
        d.src_stride[k] = d.count[k-1] * d.src_stride[k-1];
        d.dst_stride[k] = d.count[k-1] * d.dst_stride[k-1];
      end else begin
        d.src_stride[k] = pick_stride(bytes, d.count[k-1], d.src_stride[k-1]);
        d.dst_stride[k] = pick_stride(bytes, d.count[k-1], d.dst_stride[k-1]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      d.src_stride[k] = signed15(d.src_stride[k]);
      d.dst_stride[k] = signed15(d.dst_stride[k]);
    end
    d.src_base = $urandom_range(0, MEMORY_BYTES / bytes - 1) * bytes;
    d.dst_base = $urandom_range(0, MEMORY_BYTES / bytes - 1) * bytes;
    d.tag = $urandom_range(0, 65535);
    d.sem = $urandom_range(0, 63);

    dim = $urandom_range(0, 3);
    case ($urandom_range(0, 24))
      0: d.elem_type = 3;
      1: d.count[dim] = 0;
      2: if (bytes > 1) d.src_base = d.src_base + 1;
      3: if (bytes > 1) d.dst_stride[dim] = d.dst_stride[dim] + bytes / 2;
      default: ;
    endcase
    d.check_legal();
    return d;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((to_send.size() > 0 || sent.size() > 0 || front_busy || open_any()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("time-out waiting for the front to finish");
    repeat (4) @(posedge clk);
    if (dispatch_credits != 2) fail($sformatf("dispatch holds %0d credits with the front idle", dispatch_credits));
  endtask

  function automatic bit open_any();
    foreach (open_flag[k]) if (open_flag[k]) return 1;
    return 0;
  endfunction

  task automatic do_reset(int cycles);
    @(negedge clk);
    reset_q = 1'b1;
    repeat (cycles) @(negedge clk);
    to_send.delete();
    sent.delete();
    dispatch_credits = 2;
    dispatch_gap = 0;
    for (int k = 0; k < 4; k++) begin
      open_flag[k] = 0;
      closed_flag[k] = 0;
      completion_wait[k] = 0;
      open_bursts[k].delete();
    end
    id_busy = 4'h0;
    next_open_id = 0;
    oldest_id = 0;
    reset_q = 1'b0;
    @(posedge clk);
  endtask

  task automatic check_row_count(int count0, int count1, int count2, logic [31:0] row_count,
                                 logic [2:0] outer);
    Descriptor d;
    int waited;
    d = unit_copy(0, 0, 0, count0);
    d.src_stride[0] = 0;
    d.dst_stride[0] = 0;
    d.count[1] = count1;
    d.count[2] = count2;
    to_send.push_back(d);
    waited = 0;
    while (!(dut.u_agu.walk_busy && dut.u_agu.walk_first) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (dut.u_agu.row_count != row_count || dut.u_agu.outer != outer)
      fail($sformatf("row count %0d outer %b for %s, expected %0d %b", dut.u_agu.row_count, dut.u_agu.outer,
                     d.show(), row_count, outer));
    else
      note("row count checked near the 32-bit limit");
    repeat (20) @(posedge clk);
    do_reset(8);
  endtask

  task automatic throughput(string name, Descriptor list[$], int min_per_mille);
    int start_bursts;
    int cycles;
    longint start_bytes;
    int per_mille;
    ledger_mode = 0;
    first_burst_cycle = -1;
    start_bursts = bursts_seen;
    start_bytes = bytes_moved;
    foreach (list[i]) to_send.push_back(list[i]);
    wait_idle(200000);
    cycles = last_burst_cycle - first_burst_cycle + 1;
    per_mille = int'((bytes_moved - start_bytes) * 1000 / (32 * cycles));
    $display("FIGURE %s: %0d bursts in %0d cycles, %0d bytes, %0d.%03d of 32 bytes per cycle",
             name, bursts_seen - start_bursts, cycles, bytes_moved - start_bytes,
             per_mille / 1000, per_mille % 1000);
    if (per_mille < min_per_mille) fail($sformatf("%s below %0d per mille of 32 bytes per cycle", name, min_per_mille));
  endtask

  initial begin
    int seed;
    int random_count;
    Descriptor list[$];
    Descriptor d;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("descriptors=%d", random_count)) random_count = 3000;
    void'($urandom(seed));
    $display("tile front testbench, seed %0d", seed);
    for (int k = 0; k < 4; k++) completion_wait[k] = 0;

    repeat (4) @(posedge clk);
    do_reset(8);

    // aligned FP32 unit-stride copy, one burst per cycle
    list.delete();
    list.push_back(unit_copy(2, 0, 16384, 2048));
    throughput("fp32_aligned_8KiB", list, 1000);

    // a stream of 448-byte aligned FP32 copies
    list.delete();
    for (int i = 0; i < 40; i++) list.push_back(unit_copy(2, 448 * i, 20000 - (20000 % 32) + 448 * i, 112));
    throughput("fp32_aligned_448B_stream", list, 1000);

    // FP8 copy from byte 0 to byte 1
    list.delete();
    list.push_back(unit_copy(0, 0, 1, 8192));
    throughput("fp8_misaligned_8KiB", list, 930);

    // 2-D contiguous FP32 block with an inner count of 3, merged into one row
    d = unit_copy(2, 64, 8192, 3);
    d.count[1] = 600;
    d.src_stride[1] = 12;
    d.dst_stride[1] = 12;
    list.delete();
    list.push_back(d);
    throughput("fp32_inner3_merged", list, 1000);

    // a stream of 448-byte 2-D FP32 blocks (4 by 28) that merge into one row each
    list.delete();
    for (int i = 0; i < 40; i++) begin
      d = unit_copy(2, 448 * i, 24576 + 448 * i, 4);
      d.count[1] = 28;
      d.src_stride[1] = 16;
      d.dst_stride[1] = 16;
      list.push_back(d);
    end
    throughput("fp32_2d_merged_448B_stream", list, 1000);

    // directed cases
    d = unit_copy(1, 2, 6, 40);
    d.src_stride[0] = -2;
    d.dst_stride[0] = 2;
    to_send.push_back(d);
    d = unit_copy(0, 100, 5000, 50);
    d.src_stride[0] = 0;
    to_send.push_back(d);
    d = unit_copy(0, 7, 9, 33);
    d.dst_stride[0] = 0;
    to_send.push_back(d);
    d = unit_copy(2, 32000, 100, 30);
    d.src_stride[0] = 64;
    d.dst_stride[0] = -4;
    to_send.push_back(d);
    d = unit_copy(0, 3, 77, 60);
    d.src_stride[0] = 3;
    d.dst_stride[0] = -3;
    to_send.push_back(d);
    d = unit_copy(2, 0, 0, 4);
    d.elem_type = 3;
    d.check_legal();
    to_send.push_back(d);
    d = unit_copy(0, 0, 0, 0);
    to_send.push_back(d);
    d = unit_copy(0, 1, 2, 7);
    d.count[1] = 1;
    d.count[2] = 5;
    d.src_stride[2] = 7;
    d.dst_stride[2] = 7;
    to_send.push_back(d);
    d = unit_copy(2, 8, 4, 9);
    d.src_stride[0] = 16384;
    d.dst_stride[0] = 4096;
    to_send.push_back(d);
    wait_idle(20000);

    // Row counts near the 32-bit limit: the walk is looked at right after the load, and
    // a reset then drops the descriptor, which would run for billions of bursts.
    check_row_count(65535, 65535, 2, 32'd4294836225, 3'b010);
    check_row_count(65535, 2, 65535, 32'd131070, 3'b010);

    // random descriptors under a random ledger, the root gate closing when idle
    for (int i = 0; i < random_count; i++) begin
      if (i % 100 == 0) begin
        ledger_mode = (i / 100) % 3;
        gate_mode = (i / 300) % 3;
      end
      to_send.push_back(random_descriptor());
      if (to_send.size() > 6) begin
        while (to_send.size() > 2) @(posedge clk);
      end
      if ($urandom_range(0, 39) == 0) begin
        wait_idle(400000);
        repeat ($urandom_range(1, 20)) @(posedge clk);
      end
      if (i == random_count / 2) begin
        repeat ($urandom_range(3, 40)) @(posedge clk);
        do_reset(8);
      end
    end
    wait_idle(400000);

    foreach (covered[name]) $display("COVER %-45s %0d", name, covered[name]);
    $display("%0d descriptors closed, %0d bursts checked, %0d bytes", descriptors_done, bursts_seen, bytes_moved);
    if (errors == 0) begin
      $display("PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
