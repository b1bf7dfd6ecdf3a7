// Tile testbench of write credits that no write of their bank waits for
module stray_credit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 8;
  localparam int WRITE_CREDITS = 24;
  localparam int MEMORY_BYTES = 32768;
  localparam int SOURCE_BYTES = 16384;
  localparam int TARGET_BASE = 16384;
  localparam int SLOT_BYTES = 1024;
  localparam int SLOTS = 16;
  localparam int OPEN_LIMIT = 64;

  // minimum reset length, and the memory's own way out of reset
  localparam int RESET_CYCLES = 64;
  localparam int RESET_RECOVERY = 20;

  // The last completion taken is the gate's last reason to stay open, so its handshake
  // edge should be the last gated edge. Two more are allowed for a registered enable.
  localparam int CLOSE_BOUND = 2;
  localparam int QUIET_CYCLES = 16;

  // Credits of the long copy on the stray's bank are held back until the bank has had
  // 24 writes outstanding for this long, so that a ledger one credit ahead shows as a
  // 25th write. The interface allows late credits. They only slow the tile.
  localparam int HOLD_DWELL = 8;
  localparam int HOLD_LIMIT = 150;

  localparam int DRAIN_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 300000;
  localparam int PRINT_LIMIT = 4;

  localparam int AT_REST = 0;
  localparam int BEFORE_CLOSE = 1;
  localparam int CLOSED_GATE = 2;
  localparam int AFTER_ISSUE = 3;
  localparam int ISSUE_DELAYS = 10;
  localparam int CLOSE_OFFSETS = 9;

  // clock
  real period_ns = 0.6667;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design ports
  logic          rst_n = 1'b0;
  logic          disp_valid = 1'b0;
  logic [255:0]  disp_data = '0;
  logic          disp_credit;
  logic          done_valid;
  logic          done_ready = 1'b0;
  logic [22:0]   done_info;
  logic [7:0]    mem_rd_valid;
  logic [79:0]   mem_rd_row;
  logic [255:0]  mem_rd_data = '0;
  logic [7:0]    mem_wr_valid;
  logic [79:0]   mem_wr_row;
  logic [255:0]  mem_wr_data;
  logic [31:0]   mem_wr_strb;
  logic [7:0]    mem_wr_credit = '0;
  logic [15:0]   scan_out;

  sgdma_tile dut (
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

  // bench state
  int cycle = 0;
  int seed = 1;
  bit keep_going = 1'b0;
  bit no_stray = 1'b0;
  string only_window = "";
  int errors = 0;
  int scenario_errors = 0;
  string scenario = "start";
  bit in_reset = 1'b1;

  // Whether the root gate closes, and which of its edges loaded a stray, shows at no
  // port. So with ROOT_GATE_PROBE the bench counts the edges of the gate output that
  // ROOT_GATE names (gated_clk of the wrapper in RTL, the gate cell's GCLK pin in a
  // netlist). Without it, or with +ports_only, only the ports are judged.
  bit probe_on = 1'b0;
  int gated_edges = 0;
  int edges_seen = 0;
  int last_gated_edge = -1;

`ifdef ROOT_GATE_PROBE
  initial probe_on = !$test$plusargs("ports_only");

  always @(posedge `ROOT_GATE) begin
    gated_edges++;
  end
`endif

  // reference memory and byte owners
  logic [7:0] memory [MEMORY_BYTES];
  logic [7:0] expected [MEMORY_BYTES];
  int owner [MEMORY_BYTES];
  bit written [MEMORY_BYTES];
  int source_list [$];
  int target_list [$];

  // descriptors sent and open
  typedef struct {
    int           number;
    logic [255:0] word;
    bit           legal;
    int           slot;
  } copy_t;

  copy_t send_queue [$];
  copy_t done_order [$];
  int dispatched = 0;
  int open_bytes [OPEN_LIMIT];
  int open_credits [OPEN_LIMIT];
  int dispatch_cycle [OPEN_LIMIT];
  bit head_checked = 1'b0;
  int intake_credits = 2;
  int next_slot = 0;
  int last_dispatch = -1;
  int last_handshake = -1;
  bit completion_waiting = 1'b0;
  int release_cycle = 0;
  int ready_percent = 100;

  // memory model
  logic [255:0] read_stage [3];
  int credit_due [BANKS][$];
  int credit_owner [BANKS][$];
  int outstanding [BANKS];
  int outstanding_max = 0;
  int last_credit = -1;
  int last_write = -1;
  int first_read = -1;
  bit watch_read = 1'b0;
  int hold_bank = -1;
  int hold_start = 0;
  int hold_full_since = -1;
  int holds_full = 0;

  // stray pulse
  int stray_cycle = -1;
  int stray_bank = 0;
  bit stray_sampled = 1'b0;
  logic [7:0] stray_writes = '0;
  int strays [4];
  int strays_sampled [4];
  int windows_failed [4];
  int scenarios [4];
  int closed_gap_max = 0;
  int close_delay_max = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    scenario_errors++;
    if (scenario_errors <= PRINT_LIMIT) $display("ERROR cycle %0d, %s: %s", cycle, scenario, message);
  endtask

  // Descriptors, laid out as the interface gives them

  function automatic logic [255:0] make_copy(input int elem_type, input int source, input int target,
                                             input int count0, input int count1,
                                             input int source_stride0, input int source_stride1,
                                             input int target_stride0, input int target_stride1);
    logic [255:0] word;
    word = '0;
    word[21:16] = 6'($urandom);
    word[25:24] = 2'(elem_type);
    word[46:32] = 15'(source);
    word[62:48] = 15'(target);
    word[79:64] = 16'(count0);
    word[95:80] = 16'(count1);
    word[111:96] = 16'd1;
    word[127:112] = 16'd1;
    word[143:128] = 16'(source_stride0);
    word[159:144] = 16'(source_stride1);
    word[207:192] = 16'(target_stride0);
    word[223:208] = 16'(target_stride1);
    return word;
  endfunction

  function automatic bit is_legal(input logic [255:0] word);
    int size;
    if (word[25:24] == 2'd3) return 1'b0;
    size = 1 << word[25:24];
    if (int'(word[46:32]) % size != 0 || int'(word[62:48]) % size != 0) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (word[64 + 16 * k +: 16] == 16'd0) return 1'b0;
      if (int'(word[128 + 16 * k +: 16]) % size != 0) return 1'b0;
      if (int'(word[192 + 16 * k +: 16]) % size != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every byte read and written, in element order
  function automatic void trace(input logic [255:0] word);
    int size;
    int count [4];
    source_list.delete();
    target_list.delete();
    size = 1 << word[25:24];
    for (int k = 0; k < 4; k++) count[k] = int'(word[64 + 16 * k +: 16]);
    for (int i3 = 0; i3 < count[3]; i3++)
      for (int i2 = 0; i2 < count[2]; i2++)
        for (int i1 = 0; i1 < count[1]; i1++)
          for (int i0 = 0; i0 < count[0]; i0++) begin
            int index [4];
            int source;
            int target;
            index = '{i0, i1, i2, i3};
            source = int'(word[46:32]);
            target = int'(word[62:48]);
            for (int k = 0; k < 4; k++) begin
              source += index[k] * int'($signed(word[128 + 16 * k +: 16]));
              target += index[k] * int'($signed(word[192 + 16 * k +: 16]));
            end
            for (int j = 0; j < size; j++) begin
              source_list.push_back((source + j) & (MEMORY_BYTES - 1));
              target_list.push_back((target + j) & (MEMORY_BYTES - 1));
            end
          end
  endfunction

  // reads stay in the source half, writes in the slot, and no byte is written twice
  function automatic bit fits(input logic [255:0] word, input int slot);
    bit seen [int];
    int base;
    if (!is_legal(word)) return 1'b1;
    trace(word);
    base = TARGET_BASE + slot * SLOT_BYTES;
    foreach (source_list[i]) begin
      if (source_list[i] >= SOURCE_BYTES) return 1'b0;
    end
    foreach (target_list[i]) begin
      if (target_list[i] < base || target_list[i] >= base + SLOT_BYTES) return 1'b0;
      if (seen.exists(target_list[i])) return 1'b0;
      seen[target_list[i]] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic int take_slot();
    int slot;
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    return slot;
  endfunction

  function automatic int slot_base(input int slot);
    return TARGET_BASE + slot * SLOT_BYTES;
  endfunction

  // short copy of assorted shape over every bank
  function automatic copy_t random_copy(input bit legal_only);
    copy_t copy;
    copy.slot = take_slot();
    for (int attempt = 0; attempt < 200; attempt++) begin
      int kind;
      int elem_type;
      int size;
      int base;
      int count;
      base = slot_base(copy.slot);
      kind = $urandom_range(0, legal_only ? 4 : 5);
      case (kind)
        0: begin
          elem_type = $urandom_range(0, 2);
          size = 1 << elem_type;
          count = $urandom_range(8, 192 / size);
          copy.word = make_copy(elem_type, size * $urandom_range(0, (SOURCE_BYTES - 256) / size),
                                base + size * $urandom_range(0, 255 / size), count, 1, size, 0, size, 0);
        end
        1: begin
          copy.word = make_copy(2, 4 * $urandom_range(0, 3000), base + 4 * $urandom_range(0, 100),
                                8, $urandom_range(2, 4), 4, 256, 40, 4);
        end
        2: begin
          count = $urandom_range(8, 40);
          copy.word = make_copy(1, 2 * $urandom_range(0, 7000), base + 2 * $urandom_range(0, 200),
                                count, 1, 2, 0, 6, 0);
        end
        3: begin
          count = $urandom_range(16, 64);
          copy.word = make_copy(0, $urandom_range(200, 15000), base + $urandom_range(0, 500),
                                count, 1, -3, 0, 1, 0);
        end
        4: begin
          copy.word = make_copy(0, $urandom_range(0, 12000), base + $urandom_range(0, 400),
                                $urandom_range(5, 40), $urandom_range(2, 4), 1, 64, 1, 48);
        end
        default: begin
          copy.word = make_copy($urandom_range(0, 1) == 0 ? 3 : 2, 4 * $urandom_range(0, 1000),
                                base + 2, 8, 1, 4, 0, 4, 0);
        end
      endcase
      if (fits(copy.word, copy.slot)) return copy;
    end
    copy.word = make_copy(2, 0, slot_base(copy.slot), 8, 1, 4, 0, 4, 0);
    return copy;
  endfunction

  // 30 FP32 words into one bank, three to a burst, so that 24 credits run out
  function automatic copy_t long_copy(input int bank);
    copy_t copy;
    copy.slot = take_slot();
    copy.word = make_copy(2, 4 * $urandom_range(0, 3000), slot_base(copy.slot) + 4 * bank,
                          30, 1, 4, 0, 32, 0);
    return copy;
  endfunction

  // 24 rows of seven FP32 words that leave one bank out
  function automatic copy_t bypass_copy(input int bank);
    copy_t copy;
    copy.slot = take_slot();
    copy.word = make_copy(2, 4 * $urandom_range(0, 3000), slot_base(copy.slot) + 4 * (bank + 1),
                          7, 24, 4, 28, 4, 32);
    return copy;
  endfunction

  // two bursts over all eight banks, the first word in the given bank
  function automatic copy_t issue_copy(input int bank);
    copy_t copy;
    copy.slot = take_slot();
    copy.word = make_copy(2, 1024 + 64 * bank, slot_base(copy.slot) + 4 * bank, 16, 1, 4, 0, 4, 0);
    return copy;
  endfunction

  task automatic send(input copy_t copy);
    send_queue.push_back(copy);
  endtask

  // Port model, at the falling edge. Cycle c runs from the rising edge that ends cycle
  // c - 1 to the one that ends it, so what is driven here is sampled at the end of c.
  always @(negedge clk) begin
    logic [7:0] pulses;
    bit edge_gated;

    // gate probe
    edge_gated = gated_edges != edges_seen;
    edges_seen = gated_edges;
    if (edge_gated) last_gated_edge = cycle - 1;
    if (stray_cycle == cycle - 1) stray_sampled = edge_gated;

    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle %0d: watchdog, the run is over its %0d cycles", cycle, CYCLE_LIMIT);
      $display("BENCH FAIL: %0d errors", errors + 1);
      $finish;
    end

    if (in_reset) begin
      mem_wr_credit = '0;
      disp_valid = 1'b0;
      done_ready = 1'b0;
      mem_rd_data = {8{$urandom}};
    end else begin
      // completions, in dispatch order
      done_ready = cycle >= release_cycle && $urandom_range(0, 99) < ready_percent;
      completion_waiting = done_valid;
      if (done_valid) begin
        if (done_order.size() == 0) begin
          fail($sformatf("completion %06h with no descriptor open", done_info));
        end else begin
          copy_t head;
          int index;
          head = done_order[0];
          index = head.number % OPEN_LIMIT;
          if (!head_checked) begin
            head_checked = 1'b1;
            if (done_info[15:0] != head.word[15:0] || done_info[21:16] != head.word[21:16]
                || done_info[22] != !head.legal) begin
              fail($sformatf("completion %06h, expected tag %04h sem %0d error %0b", done_info,
                             head.word[15:0], head.word[21:16], !head.legal));
            end
            if (open_bytes[index] != 0) begin
              fail($sformatf("tag %04h completed with %0d bytes not yet written", head.word[15:0],
                             open_bytes[index]));
            end
            if (open_credits[index] != 0) begin
              fail($sformatf("tag %04h completed with %0d credits not yet back", head.word[15:0],
                             open_credits[index]));
            end
          end
          if (done_ready) begin
            for (int a = slot_base(head.slot); a < slot_base(head.slot) + SLOT_BYTES; a++) begin
              if (owner[a] == head.number) owner[a] = -1;
            end
            void'(done_order.pop_front());
            head_checked = 1'b0;
            last_handshake = cycle;
          end
        end
      end

      // reads of this cycle see writes of earlier cycles
      mem_rd_data = read_stage[2];
      read_stage[2] = read_stage[1];
      read_stage[1] = read_stage[0];
      read_stage[0] = {8{$urandom}};
      for (int b = 0; b < BANKS; b++) begin
        if (mem_rd_valid[b]) begin
          for (int k = 0; k < 4; k++) begin
            read_stage[0][32 * b + 8 * k +: 8] = memory[{mem_rd_row[10 * b +: 10], 3'(b), 2'(k)}];
          end
        end
      end
      if (watch_read && mem_rd_valid != '0) begin
        first_read = cycle;
        watch_read = 1'b0;
      end

      // writes, checked byte by byte against the reference
      for (int b = 0; b < BANKS; b++) begin
        if (mem_wr_valid[b]) begin
          int due;
          int writer;
          writer = -1;
          outstanding[b]++;
          last_write = cycle;
          if (outstanding[b] > outstanding_max) outstanding_max = outstanding[b];
          if (outstanding[b] > WRITE_CREDITS) begin
            fail($sformatf("bank %0d has %0d writes without a credit back", b, outstanding[b]));
          end
          for (int k = 0; k < 4; k++) begin
            if (mem_wr_strb[4 * b + k]) begin
              int address;
              logic [7:0] value;
              address = int'({mem_wr_row[10 * b +: 10], 3'(b), 2'(k)});
              value = mem_wr_data[32 * b + 8 * k +: 8];
              if (owner[address] < 0) begin
                fail($sformatf("bank %0d writes byte %04h, which no open descriptor targets", b, address));
              end else begin
                if (writer < 0) writer = owner[address];
                if (written[address]) fail($sformatf("byte %04h written twice", address));
                if (value != expected[address]) begin
                  fail($sformatf("byte %04h written %02h, expected %02h", address, value, expected[address]));
                end
                if (!written[address]) open_bytes[owner[address] % OPEN_LIMIT]--;
                written[address] = 1'b1;
              end
              memory[address] = value;
            end
          end
          if (writer >= 0) open_credits[writer % OPEN_LIMIT]++;
          due = cycle + 1 + int'($urandom_range(1, 4));
          if (credit_due[b].size() != 0 && due <= credit_due[b][$]) due = credit_due[b][$] + 1;
          credit_due[b].push_back(due);
          credit_owner[b].push_back(writer);
        end
      end

      // credit hold on one bank, released once the tile has stalled at 24
      if (hold_bank >= 0) begin
        if (outstanding[hold_bank] >= WRITE_CREDITS) begin
          if (hold_full_since < 0) begin
            hold_full_since = cycle;
            holds_full++;
          end
        end
        if ((hold_full_since >= 0 && cycle - hold_full_since >= HOLD_DWELL) || cycle - hold_start >= HOLD_LIMIT) begin
          hold_bank = -1;
        end
      end

      // credits in write order per bank, and the stray
      pulses = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (b != hold_bank && credit_due[b].size() != 0 && credit_due[b][0] <= cycle) begin
          int writer;
          void'(credit_due[b].pop_front());
          writer = credit_owner[b].pop_front();
          if (writer >= 0) open_credits[writer % OPEN_LIMIT]--;
          outstanding[b]--;
          pulses[b] = 1'b1;
          last_credit = cycle;
        end
      end
      if (cycle == stray_cycle) begin
        if (outstanding[stray_bank] != 0 || pulses[stray_bank]) begin
          fail($sformatf("bank %0d has %0d writes waiting at the stray", stray_bank, outstanding[stray_bank]));
        end
        if (!no_stray) pulses[stray_bank] = 1'b1;
        stray_writes = mem_wr_valid;
      end
      mem_wr_credit = pulses;

      // dispatch under the intake's credit count
      if (disp_credit) intake_credits++;
      disp_valid = 1'b0;
      if (send_queue.size() != 0 && intake_credits != 0) begin
        copy_t copy;
        int index;
        copy = send_queue.pop_front();
        copy.number = dispatched;
        copy.word[15:0] = 16'(dispatched);
        dispatched++;
        copy.legal = is_legal(copy.word);
        index = copy.number % OPEN_LIMIT;
        open_bytes[index] = 0;
        open_credits[index] = 0;
        dispatch_cycle[index] = cycle;
        if (copy.legal) begin
          trace(copy.word);
          foreach (target_list[i]) begin
            int address;
            address = target_list[i];
            if (owner[address] >= 0) fail($sformatf("byte %04h targeted by two open descriptors", address));
            owner[address] = copy.number;
            expected[address] = memory[source_list[i]];
            written[address] = 1'b0;
          end
          open_bytes[index] = target_list.size();
        end
        done_order.push_back(copy);
        disp_valid = 1'b1;
        disp_data = copy.word;
        intake_credits--;
        last_dispatch = cycle;
      end
    end
  end

  // Sequencer steps a quarter cycle after each rising edge, so that the port model reads
  // what it sets at the falling edge of the same cycle.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) next_cycle();
  endtask

  task automatic apply_reset();
    in_reset = 1'b1;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    for (int b = 0; b < BANKS; b++) begin
      credit_due[b].delete();
      credit_owner[b].delete();
      outstanding[b] = 0;
    end
    foreach (owner[a]) owner[a] = -1;
    send_queue.delete();
    done_order.delete();
    head_checked = 1'b0;
    intake_credits = 2;
    hold_bank = -1;
    stray_cycle = -1;
    release_cycle = 0;
    ready_percent = 100;
    watch_read = 1'b0;
    rst_n = 1'b1;
    last_handshake = cycle;
    wait_cycles(RESET_RECOVERY);
    in_reset = 1'b0;
  endtask

  // every descriptor sent completes, under the watchdog
  task automatic drain();
    int start;
    start = cycle;
    while (send_queue.size() != 0 || done_order.size() != 0) begin
      next_cycle();
      if (cycle - start > DRAIN_LIMIT) begin
        copy_t head;
        head = done_order[0];
        fail($sformatf("watchdog: tag %04h open for %0d cycles, %0d bytes unwritten, %0d credits out, %0d queued",
                       head.word[15:0], cycle - dispatch_cycle[head.number % OPEN_LIMIT],
                       open_bytes[head.number % OPEN_LIMIT], open_credits[head.number % OPEN_LIMIT],
                       send_queue.size()));
        return;
      end
    end
  endtask

  // the root gate stops once the last completion is taken, and stays stopped
  task automatic check_gate_closes();
    int delay;
    wait_cycles(CLOSE_BOUND + QUIET_CYCLES);
    if (!probe_on) return;
    delay = last_gated_edge - last_handshake;
    if (delay > close_delay_max) close_delay_max = delay;
    if (delay > CLOSE_BOUND) begin
      fail($sformatf("root gate still running %0d cycles after the last completion was taken",
                     cycle - last_handshake));
    end
  endtask

  // the copy on the stray's bank under a credit hold, then short copies with data
  task automatic traffic(input int bank);
    ready_percent = $urandom_range(40, 100);
    release_cycle = 0;
    send(random_copy(1'b0));
    wait_cycles($urandom_range(0, 20));
    hold_full_since = -1;
    hold_start = cycle;
    hold_bank = bank;
    send(long_copy(bank));
    send(random_copy(1'b0));
    if ($urandom_range(0, 1) == 0) send(random_copy(1'b0));
    drain();
    if (hold_full_since < 0) fail($sformatf("credit hold let go before bank %0d had 24 writes outstanding", bank));
    check_gate_closes();
  endtask

  task automatic stray_at(input int bank, input int target);
    stray_bank = bank;
    stray_cycle = target;
    stray_sampled = 1'b0;
  endtask

  task automatic note_stray(input int window);
    wait_until(stray_cycle + 2);
    strays[window]++;
    if (probe_on && stray_sampled) strays_sampled[window]++;
    if (probe_on && !stray_sampled) fail("stray missed: no gated edge sampled it");
  endtask

  // the bank at rest while the tile writes the other seven
  task automatic at_rest(input int bank);
    int start;
    send(bypass_copy(bank));
    start = cycle;
    while (last_write < start && cycle - start < DRAIN_LIMIT) next_cycle();
    stray_at(bank, cycle + $urandom_range(1, 12));
    note_stray(AT_REST);
    if (stray_writes == '0) fail("no other bank was writing at the stray");
    traffic(bank);
  endtask

  // every credit back and the completion held, so the gate is open for it alone
  task automatic before_close(input int bank, input int offset);
    int start;
    int index;
    ready_percent = 100;
    release_cycle = CYCLE_LIMIT;
    send(random_copy(1'b1));
    next_cycle();
    index = (dispatched - 1) % OPEN_LIMIT;
    start = cycle;
    while ((open_bytes[index] != 0 || open_credits[index] != 0) && cycle - start < DRAIN_LIMIT) next_cycle();
    stray_at(bank, last_credit + offset);
    release_cycle = stray_cycle + $urandom_range(1, 6);
    note_stray(BEFORE_CLOSE);
    drain();
    check_gate_closes();
    traffic(bank);
  endtask

  // The completion is taken in the stray's own cycle, so the handshake edge that lets the
  // gate close is also the edge that loads the stray. The pulse then waits in the input
  // register until the next descriptor opens the gate.
  task automatic closed_gate(input int bank);
    int start;
    int gap;
    ready_percent = 100;
    release_cycle = CYCLE_LIMIT;
    send(random_copy(1'b1));
    start = cycle;
    while (!completion_waiting && cycle - start < DRAIN_LIMIT) next_cycle();
    wait_cycles($urandom_range(2, 6));
    stray_at(bank, cycle + 1);
    release_cycle = stray_cycle;
    gap = $urandom_range(20, 40);
    note_stray(CLOSED_GATE);
    wait_cycles(gap);
    if (done_order.size() != 0) fail("completion not taken at the stray");
    if (probe_on) begin
      if (last_gated_edge != stray_cycle) begin
        fail($sformatf("the last gated edge was at cycle %0d, not at the stray's %0d",
                       last_gated_edge, stray_cycle));
      end else begin
        closed_gap_max = gap > closed_gap_max ? gap : closed_gap_max;
      end
    end
    traffic(bank);
  endtask

  // A burst issues one cycle before its read request is on the pins, and its write leaves
  // nine cycles after the issue. A stray driven at issue + delay - 1 sits in the credit
  // register delay cycles after the issue, so delays 0 to 9 reach every cycle from the
  // issue to the write's own cycle on mem_wr_valid. The issue cycle is measured once per
  // bank with the same copy from an idle tile.
  int issue_latency [BANKS];

  task automatic calibrate(input int bank);
    int start;
    watch_read = 1'b1;
    first_read = -1;
    send(issue_copy(bank));
    next_cycle();
    start = last_dispatch;
    drain();
    check_gate_closes();
    issue_latency[bank] = first_read - start - 1;
    if (first_read < 0) fail($sformatf("no read request after the dispatch of cycle %0d", start));
  endtask

  task automatic after_issue(input int bank, input int delay);
    int sent;
    int measured;
    watch_read = 1'b1;
    first_read = -1;
    send(issue_copy(bank));
    next_cycle();
    sent = last_dispatch;
    stray_at(bank, sent + issue_latency[bank] + delay - 1);
    note_stray(AFTER_ISSUE);
    while (first_read < 0 && cycle - sent < DRAIN_LIMIT) next_cycle();
    measured = stray_cycle - first_read + 2;
    if (first_read < 0 || measured != delay) begin
      fail($sformatf("stray %0d cycles after the issue instead of %0d", measured, delay));
    end
    traffic(bank);
  endtask

  string names [4] = '{"at rest", "before close", "across a closed gate", "after issue"};
  string keys [4] = '{"at_rest", "before_close", "closed_gate", "after_issue"};

  task automatic report();
    for (int w = 0; w < 4; w++) begin
      $display("window %-20s %3d strays, %3d seen by a gated edge, %3d of %3d scenarios failed",
               names[w], strays[w], strays_sampled[w], windows_failed[w], scenarios[w]);
    end
    $display("descriptors %0d, most writes outstanding in one bank %0d, credit holds that reached 24: %0d",
             dispatched, outstanding_max, holds_full);
    if (probe_on) begin
      $display("root gate: last gated edge at most %0d cycles after the last completion, closed gaps up to %0d cycles",
               close_delay_max, closed_gap_max);
    end else begin
      $display("root gate: not probed");
    end
    if (no_stray) $display("control run, no stray pulse driven");
    $display("cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // A failed scenario ends the run, unless +keep_going asks for the rest after a reset.
  task automatic finish_scenario(input int window);
    if (window >= 0) scenarios[window]++;
    if (scenario_errors != 0) begin
      if (window >= 0) windows_failed[window]++;
      $display("scenario failed: %s, %0d errors", scenario, scenario_errors);
      if (!keep_going) report();
      apply_reset();
    end
    scenario_errors = 0;
  endtask

  function automatic bit chosen(input int window);
    return only_window == "" || only_window == keys[window];
  endfunction

  initial begin
    int latency_low;
    int latency_high;

    // run options
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    keep_going = $test$plusargs("keep_going");
    no_stray = $test$plusargs("no_stray");
    void'($value$plusargs("window=%s", only_window));

    // reference memory and counters
    for (int a = 0; a < MEMORY_BYTES; a++) begin
      memory[a] = 8'($urandom);
      expected[a] = 8'h00;
      owner[a] = -1;
      written[a] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) outstanding[b] = 0;
    for (int s = 0; s < 3; s++) read_stage[s] = '0;
    for (int w = 0; w < 4; w++) begin
      strays[w] = 0;
      strays_sampled[w] = 0;
      windows_failed[w] = 0;
      scenarios[w] = 0;
    end

    // reset, then the issue timing of each bank from an idle tile
    apply_reset();
    scenario = "reset";
    check_gate_closes();
    for (int b = 0; b < BANKS; b++) begin
      scenario = $sformatf("calibration bank %0d", b);
      calibrate(b);
    end
    finish_scenario(-1);
    latency_low = issue_latency[0];
    latency_high = issue_latency[0];
    for (int b = 1; b < BANKS; b++) begin
      if (issue_latency[b] < latency_low) latency_low = issue_latency[b];
      if (issue_latency[b] > latency_high) latency_high = issue_latency[b];
    end
    $display("issue %0d to %0d cycles after dispatch", latency_low, latency_high);

    for (int b = 0; b < BANKS && chosen(AT_REST); b++) begin
      scenario = $sformatf("%s, bank %0d", names[AT_REST], b);
      at_rest(b);
      finish_scenario(AT_REST);
    end
    for (int b = 0; b < BANKS && chosen(BEFORE_CLOSE); b++) begin
      for (int offset = 1; offset <= CLOSE_OFFSETS; offset++) begin
        scenario = $sformatf("%s, bank %0d, %0d cycles after the last credit", names[BEFORE_CLOSE], b, offset);
        before_close(b, offset);
        finish_scenario(BEFORE_CLOSE);
      end
    end
    for (int b = 0; b < BANKS && chosen(CLOSED_GATE); b++) begin
      scenario = $sformatf("%s, bank %0d", names[CLOSED_GATE], b);
      closed_gate(b);
      finish_scenario(CLOSED_GATE);
    end
    for (int d = 0; d < ISSUE_DELAYS && chosen(AFTER_ISSUE); d++) begin
      for (int b = 0; b < BANKS; b++) begin
        scenario = $sformatf("%s, bank %0d, delay %0d", names[AFTER_ISSUE], b, d);
        after_issue(b, d);
        finish_scenario(AFTER_ISSUE);
      end
    end

    report();
  end

endmodule
