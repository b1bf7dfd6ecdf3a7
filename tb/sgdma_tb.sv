// Issoudun-SGDMA top-level testbench
module sgdma_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sgdma_tb_pkg::*;

  // run settings
  string test_name = "random";
  string mixed_file = "tests/cases/mixed_stride.hex";
  string stall_mode = "light";
  int seed = 1;
  bit verbose = 1'b0;
  real clk_period_ns = 0.6667;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Minimum reset lengths, from the interface
  localparam int RST_N_CLK_CYCLES = 64;
  localparam int RST_N_PCLK_CYCLES = 4;
  localparam int PRESETN_PCLK_CYCLES = 4;
  localparam int PRESETN_CLK_CYCLES = 16;

  // The ports may still move for this many clk cycles after rst_n falls, and desc_ready may
  // stay low this long after it rises.
  localparam int RESET_ENTRY_CYCLES = 4;
  localparam int RESET_RECOVERY_CYCLES = 20;

  // The BIST request crosses from tck, so desc_ready gets a few clk cycles to fall. March
  // C- makes ten passes over 256 words, so a run holds the link at least that long.
  localparam int BIST_REQUEST_CYCLES = 12;
  localparam int MARCH_CYCLES = 2560;

  // Descriptors ahead of a completing one are all in tiles or in the completion path.
  localparam int OPEN_BOUND = TILES * OPEN_PER_TILE + 4;

  // completion of a colliding descriptor behind a long copy
  localparam int R5_BOUND = 300;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_run = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // tck parks low when tck_run is clear
  initial begin
    #3.1;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  // design ports
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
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

  sgdma_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sem_valid(sem_valid),
    .sem_ready(sem_ready),
    .sem_data(sem_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_row(mem_rd_row),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_row(mem_wr_row),
    .mem_wr_data(mem_wr_data),
    .mem_wr_strb(mem_wr_strb),
    .mem_wr_credit(mem_wr_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_tile_in(scan_tile_in),
    .scan_tile_out(scan_tile_out)
  );

  sgdma_tb_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .rd_valid(mem_rd_valid),
    .rd_row(mem_rd_row),
    .rd_data(mem_rd_data),
    .wr_valid(mem_wr_valid),
    .wr_row(mem_wr_row),
    .wr_data(mem_wr_data),
    .wr_strb(mem_wr_strb),
    .wr_credit(mem_wr_credit)
  );

  sgdma_tb_apb apb (
    .pclk(pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  sgdma_tb_tap tap (
    .tck(tck),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .tdo_en(tap_tdo_en)
  );

  random_source random;
  expected_image reference;
  descriptor_maker maker;
  random_source link_random;
  random_source sem_random;

  // cycle count and reset state
  longint cycle = 0;
  int rst_low_clk = 0;
  int rst_low_pclk = 0;
  int presetn_low_clk = 0;
  int presetn_low_pclk = 0;
  // The start state may be random, so outputs are judged once the first reset has had its
  // minimum length to act. Later resets are judged from their first cycle.
  bit armed = 1'b0;
  longint rst_rise_cycle = -1;
  longint ready_after_reset = -1;

  // Messages carry the number of the cycle that the next rising edge ends.
  always @(negedge clk) begin
    now_cycle = cycle;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_clk <= rst_n ? 0 : rst_low_clk + 1;
    presetn_low_clk <= presetn ? 0 : presetn_low_clk + 1;
    if (!rst_n && rst_low_clk >= RST_N_CLK_CYCLES) begin
      armed <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    rst_low_pclk <= rst_n ? 0 : rst_low_pclk + 1;
    presetn_low_pclk <= presetn ? 0 : presetn_low_pclk + 1;
  end

  // No port takes a transfer while the logic behind it is in reset.
  always @(posedge clk) begin
    if (armed && !rst_n && rst_low_clk >= RESET_ENTRY_CYCLES) begin
      if (desc_ready) begin
        fail($sformatf("desc_ready is high %0d cycles after rst_n fell", rst_low_clk + 1));
      end
      if (sem_valid) begin
        fail($sformatf("sem_valid is high %0d cycles after rst_n fell", rst_low_clk + 1));
      end
    end
  end

  always @(posedge pclk) begin
    if (armed && !rst_n && rst_low_clk >= RESET_ENTRY_CYCLES && apb_pready) begin
      fail("apb_pready is high while rst_n is low");
    end
    if (armed && !presetn && apb_pready) begin
      fail("apb_pready is high while presetn is low");
    end
  end

  // Descriptors, by the order in which the bench queues them for the link. That is also
  // link order, since the link is a queue.
  localparam byte QUEUED = 0;
  localparam byte ACCEPTED = 1;
  localparam byte COMPLETED = 2;
  localparam byte LOST = 3;

  descriptor_t sent [$];
  byte         sent_state [$];
  int          sent_group [$];
  longint      sent_accept [$];
  longint      sent_record [$];
  int          sent_tile [$];
  int          send_queue [$];
  int          outstanding [$];
  logic [15:0] tag_base = 16'h0;
  longint      accepted_total = 0;

  // A group is folded into the reference once all of its descriptors are resolved.
  int group_id = 0;
  bit group_break = 1'b0;
  int folded = 0;

  // descriptor link
  bit     link_busy = 1'b0;
  int     link_index = 0;
  int     desc_gap_percent = 0;
  longint link_stall_cycles = 0;

  // a BIST request holds the link
  bit     bist_watch = 1'b0;
  longint bist_request_cycle = 0;
  bit     bist_restart_pending = 1'b0;
  bit     memory_watch = 1'b0;
  longint update_dr_cycle = 0;

  // The request is made by the end of Update-DR, at the rising edge that leaves it.
  always @(posedge tck) begin
    if (tap.in_update_dr()) begin
      update_dr_cycle = cycle;
    end
  end

  function automatic int send(descriptor_t d, bit keep_tag = 1'b0);
    int index;
    index = sent.size();
    if (!keep_tag) begin
      d.tag = tag_base + 16'(index);
    end
    sent.push_back(d);
    sent_state.push_back(QUEUED);
    sent_group.push_back(-1);
    sent_accept.push_back(-1);
    sent_record.push_back(-1);
    sent_tile.push_back(-1);
    reference.count_access(d);
    send_queue.push_back(index);
    return index;
  endfunction

  function automatic void accept(int index);
    if (sent[index].fence || group_break) begin
      group_id++;
      group_break = 1'b0;
    end
    sent_group[index] = group_id;
    sent_state[index] = ACCEPTED;
    sent_accept[index] = cycle;
    accepted_total++;

    // Taken while rst_n is low, it is lost with the rest; the fault is reported elsewhere.
    if (armed && !rst_n) begin
      sent_state[index] = LOST;
      group_break = 1'b1;
      return;
    end
    outstanding.push_back(index);
    memory_watch = 1'b0;
    if (verbose) begin
      note($sformatf("took descriptor %0d: %s", index, describe(sent[index])));
    end
  endfunction

  always @(posedge clk) begin
    if (link_busy && desc_ready) begin
      accept(link_index);
      link_busy = 1'b0;
    end else if (link_busy) begin
      link_stall_cycles++;
    end
    if (!link_busy && send_queue.size() != 0 && !link_random.chance(desc_gap_percent)) begin
      link_index = send_queue.pop_front();
      link_busy = 1'b1;
    end
    desc_valid <= link_busy;
    desc_data <= link_busy ? 256'(sent[link_index]) : {8{link_random.next()}};

    if (rst_n && rst_rise_cycle >= 0 && ready_after_reset < 0 && desc_ready) begin
      ready_after_reset = cycle - rst_rise_cycle;
      if (ready_after_reset > RESET_RECOVERY_CYCLES) begin
        fail($sformatf("desc_ready rose %0d cycles after rst_n, over %0d", ready_after_reset, RESET_RECOVERY_CYCLES));
      end
    end

    if (bist_watch && cycle > bist_request_cycle + BIST_REQUEST_CYCLES && cycle < bist_request_cycle + MARCH_CYCLES && desc_ready) begin
      fail($sformatf("desc_ready is high %0d cycles after the BIST request", cycle - bist_request_cycle));
      bist_watch = 1'b0;
    end
    if (memory_watch && (mem_rd_valid != 0 || mem_wr_valid != 0)) begin
      fail("memory request while the block is idle for memory BIST");
      memory_watch = 1'b0;
    end
  end

  // Anything seen moving on the links or the memory ports counts as progress.
  localparam int HANG_CYCLES = 3000;
  longint last_progress = 0;
  longint requests_seen = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready || sem_valid && sem_ready || memory.requests_total != requests_seen) begin
      last_progress = cycle;
    end
    requests_seen = memory.requests_total;
  end

  // Semaphore link and the expected records
  int          sem_ready_percent = 100;
  bit          sem_hold = 1'b0;
  bit          sem_waiting = 1'b0;
  logic [63:0] sem_waiting_data = '0;
  longint      sem_valid_since = 0;
  bit          scoreboard_reset = 1'b0;

  logic [15:0] sem_model [SEMAPHORES];
  bit          sem_pending [SEMAPHORES];
  logic [15:0] sem_pending_value [SEMAPHORES];
  int          err_low = 0;
  int          err_high = 0;
  bit          err_pending = 1'b0;
  int          err_window = 0;
  int          expected_sequence = 0;
  int          log_count_model = 0;
  record_t     log_model [LOG_ENTRIES];
  bit          log_valid [LOG_ENTRIES];
  int          last_index_of_tile [TILES];
  longint      records_total = 0;
  int          open_seen_max = 0;

  initial begin
    for (int n = 0; n < SEMAPHORES; n++) begin
      sem_model[n] = '0;
      sem_pending[n] = 1'b0;
      sem_pending_value[n] = '0;
    end
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      log_model[entry] = '0;
      log_valid[entry] = 1'b0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      last_index_of_tile[tile] = -1;
    end
  end

  // A memory BIST run loses the log and restarts LOG_COUNT, while the record sequence keeps
  // counting from rst_n. Entries then follow LOG_COUNT.
  function automatic void restart_log();
    log_count_model = 0;
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      log_valid[entry] = 1'b0;
    end
  endfunction

  // rst_n drops everything the block held
  function automatic void reset_scoreboard();
    foreach (outstanding[position]) begin
      sent_state[outstanding[position]] = LOST;
    end
    outstanding.delete();
    restart_log();
    expected_sequence = 0;
    for (int n = 0; n < SEMAPHORES; n++) begin
      sem_model[n] = '0;
      sem_pending[n] = 1'b0;
    end
    err_low = 0;
    err_high = 0;
    err_pending = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      last_index_of_tile[tile] = -1;
    end
    group_break = 1'b1;
    bist_restart_pending = 1'b0;
  endfunction

  // Each destination byte that no other descriptor writes must have been written by the
  // completing tile, and the credit of its last write must be back before the record.
  function automatic void check_writes_landed(int index, int tile, longint seen);
    descriptor_t d;
    int size;
    d = sent[index];
    if (!is_legal(d)) begin
      return;
    end
    size = element_bytes(d.elem_type);
    for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
      for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
        for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
          for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
            int base;
            base = destination_address(d, i0, i1, i2, i3);
            for (int offset = 0; offset < size; offset++) begin
              int address;
              longint credit;
              address = (base + offset) & (MEM_BYTES - 1);
              if (reference.writers[address] != 1) begin
                continue;
              end
              if (memory.byte_tile[address] != tile || memory.byte_cycle[address] < sent_accept[index]) begin
                fail($sformatf("descriptor %0d (tag %04h) completed on tile %0d before writing byte %04h", index, d.tag, tile, address));
                return;
              end
              credit = memory.last_credit(address);
              if (credit == -1 || (credit >= 0 && credit >= seen)) begin
                fail($sformatf("descriptor %0d (tag %04h) completed in cycle %0d before the credit of its write to byte %04h (written in cycle %0d, credit %s)",
                               index, d.tag, seen, address, memory.byte_cycle[address],
                               credit < 0 ? "still owed" : $sformatf("in cycle %0d", credit)));
                return;
              end
            end
          end
        end
      end
    end
  endfunction

  // A fenced descriptor runs only after every descriptor taken before it has completed, so
  // each byte that those alone write must have been written, with its credit back, before
  // the first read of the fenced one on its tile. Only source words that no other descriptor
  // reads mark that first read. Records of different tiles may still come out in either order.
  localparam int FENCE_LOOKBACK = 64;

  function automatic void check_fence(int index, int tile);
    descriptor_t d;
    bit source_words [int];
    longint first_read;
    int size;
    d = sent[index];
    if (!is_legal(d)) begin
      return;
    end
    size = element_bytes(d.elem_type);
    for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
      for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
        for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
          for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
            int address;
            address = source_address(d, i0, i1, i2, i3);
            for (int offset = 0; offset < size; offset++) begin
              int word;
              word = ((address + offset) & (MEM_BYTES - 1)) / 4;
              if (reference.readers[word] == 1) begin
                source_words[word] = 1'b1;
              end
            end
          end
        end
      end
    end
    first_read = -1;
    for (int event_index = memory.first_read_index(sent_accept[index]); event_index < memory.read_log.size(); event_index++) begin
      if (memory.read_log[event_index].tile == tile && source_words.exists(memory.read_log[event_index].word)) begin
        first_read = memory.read_log[event_index].cycle;
        break;
      end
    end
    if (first_read < 0) begin
      if (source_words.size() != 0) begin
        fail($sformatf("fenced descriptor %0d (tag %04h) completed on tile %0d without reading its source", index, d.tag, tile));
      end
      return;
    end
    for (int earlier = (index > FENCE_LOOKBACK) ? index - FENCE_LOOKBACK : 0; earlier < index; earlier++) begin
      descriptor_t e;
      int e_size;
      e = sent[earlier];
      if (sent_state[earlier] == LOST || !is_legal(e)) begin
        continue;
      end
      e_size = element_bytes(e.elem_type);
      for (int i3 = 0; i3 < int'(e.count[3]); i3++) begin
        for (int i2 = 0; i2 < int'(e.count[2]); i2++) begin
          for (int i1 = 0; i1 < int'(e.count[1]); i1++) begin
            for (int i0 = 0; i0 < int'(e.count[0]); i0++) begin
              int base;
              base = destination_address(e, i0, i1, i2, i3);
              for (int offset = 0; offset < e_size; offset++) begin
                int address;
                longint credit;
                address = (base + offset) & (MEM_BYTES - 1);
                if (reference.writers[address] != 1) begin
                  continue;
                end
                credit = memory.last_credit(address);
                if (memory.byte_cycle[address] < sent_accept[earlier] || credit == -1 || credit >= first_read) begin
                  fail($sformatf("fenced descriptor %0d (tag %04h) read on tile %0d in cycle %0d before descriptor %0d (tag %04h), taken ahead of it, had completed: its byte %04h was %s",
                                 index, d.tag, tile, first_read, earlier, e.tag, address,
                                 memory.byte_cycle[address] < sent_accept[earlier] ? "not yet written"
                                 : credit == -1 ? $sformatf("written in cycle %0d with its credit still owed", memory.byte_cycle[address])
                                 : $sformatf("written in cycle %0d with its credit back in cycle %0d", memory.byte_cycle[address], credit)));
                  return;
                end
              end
            end
          end
        end
      end
    end
  endfunction

  // Age limit. A queued word that is its bank's oldest and has waited QUEUE_AGE_LIMIT
  // cycles gets an issue hold, and leaves when the hold frees the write port nine cycles
  // later. Under a stream the holds come every ten cycles. On each tile and bank the k-th
  // queued word to leave therefore does so by the age limit of the k-th oldest plus those
  // nine cycles, or ten cycles after the word before it, whichever is later. A word enters
  // its queue at most seven cycles after its read request, and the slack covers where the
  // counts start.
  localparam int QUEUE_AGE_LIMIT = 64;
  localparam int HOLD_TO_WRITE = 9;
  localparam int HOLD_INTERVAL = 10;
  localparam int READ_TO_QUEUE = 7;
  localparam int AGE_SLACK = 3;
  longint age_margin_worst = 0;

  function automatic longint last_read_of(int index);
    descriptor_t d;
    bit source_words [int];
    longint last;
    d = sent[index];
    for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
      for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
        for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
          for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
            source_words[source_address(d, i0, i1, i2, i3) / 4] = 1'b1;
          end
        end
      end
    end
    last = -1;
    for (int event_index = memory.first_read_index(sent_accept[index]); event_index < memory.read_log.size(); event_index++) begin
      if (memory.read_log[event_index].tile == sent_tile[index] && source_words.exists(memory.read_log[event_index].word)) begin
        last = memory.read_log[event_index].cycle;
      end
    end
    return last;
  endfunction

  // For FP32 descriptors whose bursts all take the same number of elements from the start
  // of a row, with the first words of the banks they write in the leading lanes, such as
  // rows in one bank (destination stride 32, bursts of up to three elements).
  function automatic void check_age_limit(int indices [$], int burst, int first_lanes, string what);
    longint last_reads [int];
    for (int tile = 0; tile < TILES; tile++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        longint entered [$];
        longint left [$];
        longint previous;
        foreach (indices[position]) begin
          int index;
          descriptor_t d;
          longint last_read;
          index = indices[position];
          d = sent[index];
          if (sent_tile[index] != tile) begin
            continue;
          end
          if (!last_reads.exists(index)) begin
            last_reads[index] = last_read_of(index);
          end
          last_read = last_reads[index];
          for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
            for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
              for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
                for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
                  int address;
                  address = destination_address(d, i0, i1, i2, i3);
                  if (i0 % burst >= first_lanes && (address / 4) % BANKS == bank) begin
                    entered.push_back(last_read + READ_TO_QUEUE);
                    left.push_back(memory.byte_cycle[address]);
                  end
                end
              end
            end
          end
        end
        entered.sort();
        left.sort();
        previous = -1;
        foreach (left[k]) begin
          longint limit;
          limit = entered[k] + QUEUE_AGE_LIMIT + HOLD_TO_WRITE + AGE_SLACK;
          if (previous >= 0 && previous + HOLD_INTERVAL > limit) begin
            limit = previous + HOLD_INTERVAL;
          end
          if (left[k] > limit) begin
            fail($sformatf("%s: queued word %0d of %0d on tile %0d bank %0d left in cycle %0d, after the age limit allows (cycle %0d)",
                           what, k + 1, left.size(), tile, bank, left[k], limit));
            return;
          end
          if (left[k] - limit > age_margin_worst) begin
            age_margin_worst = left[k] - limit;
          end
          previous = left[k];
        end
      end
    end
  endfunction

  function automatic void on_record(record_t r, longint seen);
    int position;
    int index;
    descriptor_t d;
    logic [15:0] expected_count;
    position = -1;
    records_total++;
    if (r.reserved_23 != 0 || r.reserved_31_27 != 0) begin
      fail($sformatf("record %s has reserved bits set (%016h)", describe_record(r), r));
    end
    foreach (outstanding[k]) begin
      if (sent[outstanding[k]].tag == r.tag) begin
        position = k;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("record %s matches no outstanding descriptor", describe_record(r)));
      expected_sequence = int'(r.sequence_number) + 1;
      return;
    end
    index = outstanding[position];
    d = sent[index];
    if (verbose) begin
      note($sformatf("record for descriptor %0d: %s", index, describe_record(r)));
    end

    // BIST restarts the log; descriptors taken after the request run after it.
    if (bist_restart_pending && sent_accept[index] > bist_request_cycle + BIST_REQUEST_CYCLES) begin
      restart_log();
      bist_restart_pending = 1'b0;
    end

    if (r.sem != d.sem || r.error != !is_legal(d)) begin
      fail($sformatf("record %s for descriptor %0d, expected sem %0d error %0d", describe_record(r), index, d.sem, !is_legal(d)));
    end
    if (r.sequence_number != 16'(expected_sequence)) begin
      fail($sformatf("record %s has sequence %0d, expected %0d", describe_record(r), r.sequence_number, 16'(expected_sequence)));
    end
    expected_sequence = int'(r.sequence_number) + 1;

    expected_count = sem_model[r.sem] + 16'd1;
    if (sem_pending[r.sem] && r.count == sem_pending_value[r.sem] + 16'd1) begin
      sem_pending[r.sem] = 1'b0;
    end else if (r.count != expected_count) begin
      fail($sformatf("record %s carries count %0d, expected %0d", describe_record(r), r.count, expected_count));
    end
    sem_model[r.sem] = r.count;

    if (last_index_of_tile[r.tile] > index) begin
      fail($sformatf("tile %0d completed descriptor %0d after descriptor %0d, against dispatch order", r.tile, index,
                     last_index_of_tile[r.tile]));
    end
    last_index_of_tile[r.tile] = index;

    if (d.fence) begin
      check_fence(index, int'(r.tile));
    end
    if (position > open_seen_max) begin
      open_seen_max = position;
    end
    if (position > OPEN_BOUND) begin
      fail($sformatf("descriptor %0d completed with %0d earlier descriptors still open, over %0d", index, position, OPEN_BOUND));
    end

    check_writes_landed(index, int'(r.tile), seen);

    if (r.error) begin
      err_low++;
      err_high++;
      if (err_pending) begin
        err_window++;
      end
    end
    log_model[log_count_model % LOG_ENTRIES] = r;
    log_valid[log_count_model % LOG_ENTRIES] = 1'b1;
    log_count_model++;
    outstanding.delete(position);
    sent_state[index] = COMPLETED;
    sent_record[index] = seen;
    sent_tile[index] = int'(r.tile);
  endfunction

  always @(posedge clk) begin
    if (armed && !rst_n) begin
      if (!scoreboard_reset) begin
        reset_scoreboard();
        scoreboard_reset = 1'b1;
      end
      sem_waiting = 1'b0;
    end else if (armed) begin
      scoreboard_reset = 1'b0;
      if (sem_waiting && (!sem_valid || sem_data !== sem_waiting_data)) begin
        fail($sformatf("sem_valid withdrawn or sem_data changed (%016h to %016h) before the record was taken", sem_waiting_data, sem_data));
      end
      if (sem_valid && !sem_waiting) begin
        sem_valid_since = cycle;
      end
      if (sem_valid && sem_ready) begin
        on_record(record_t'(sem_data), sem_valid_since);
        sem_waiting = 1'b0;
      end else begin
        sem_waiting = sem_valid;
        sem_waiting_data = sem_data;
      end
    end
    sem_ready <= !sem_hold && sem_random.chance(sem_ready_percent);
  end

  // Resets. Each edge is placed between clk edges, so no process samples it in the cycle
  // in which it moves.
  task automatic assert_rst_n();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n <= 1'b0;
  endtask

  task automatic release_rst_n();
    wait (rst_low_clk >= RST_N_CLK_CYCLES && rst_low_pclk >= RST_N_PCLK_CYCLES);
    #(clk_period_ns * 0.3);
    rst_n <= 1'b1;
    rst_rise_cycle = cycle;
    ready_after_reset = -1;
  endtask

  task automatic assert_presetn();
    @(posedge clk);
    #(clk_period_ns * 0.4);
    presetn <= 1'b0;
  endtask

  task automatic release_presetn();
    wait (presetn_low_pclk >= PRESETN_PCLK_CYCLES && presetn_low_clk >= PRESETN_CLK_CYCLES);
    #(clk_period_ns * 0.4);
    presetn <= 1'b1;
  endtask

  task automatic pulse_rst_n();
    assert_rst_n();
    release_rst_n();
  endtask

  task automatic pulse_presetn();
    assert_presetn();
    release_presetn();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Start-up: both resets low from time zero, the TAP reset through TMS while rst_n is low
  task automatic start_up(input bit park_tck);
    rst_n <= 1'b0;
    presetn <= 1'b0;
    tck_run = !park_tck;
    wait_cycles(RST_N_CLK_CYCLES + 16);
    tck_run = 1'b1;
    tap.reset_tap();
    tap.idle(1);
    tck_run = !park_tck;
    wait (rst_low_pclk >= RST_N_PCLK_CYCLES && presetn_low_pclk >= PRESETN_PCLK_CYCLES);
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.3);
    presetn <= 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n <= 1'b1;
    rst_rise_cycle = cycle;
    ready_after_reset = -1;
    wait_cycles(40);
  endtask

  // Wait until every queued descriptor has been taken and has completed. A block that stops
  // moving ends the run, since every later check would wait on it too.
  task automatic wait_idle(input longint limit, input string what);
    longint start;
    start = cycle;
    last_progress = cycle;
    while ((send_queue.size() != 0 || link_busy || outstanding.size() != 0) && cycle - start < limit
           && cycle - last_progress < HANG_CYCLES) begin
      @(posedge clk);
    end
    if (send_queue.size() != 0 || link_busy || outstanding.size() != 0) begin
      if (outstanding.size() != 0) begin
        fail($sformatf("%s: %0d descriptors still open, nothing moved for %0d cycles; the oldest %0d (%s) was taken in cycle %0d", what,
                       outstanding.size(), cycle - last_progress, outstanding[0], describe(sent[outstanding[0]]), sent_accept[outstanding[0]]));
      end else begin
        fail($sformatf("%s: the link took no descriptor for %0d cycles (%0d waiting)", what, cycle - last_progress,
                       send_queue.size() + link_busy));
      end
      finish_run();
    end
    start = cycle;
    while (!memory.ports_idle() && cycle - start < 200) begin
      @(posedge clk);
    end
    wait_cycles(8);

    // whatever is sent from here on runs after all that came before
    group_break = 1'b1;
    maker.new_group();
  endtask

  // Fold every resolved group into the reference
  function automatic void fold_groups();
    group_break = 1'b1;
    while (folded < sent.size() && sent_state[folded] != QUEUED && sent_state[folded] != ACCEPTED) begin
      int group;
      int last;
      bit resolved;
      group = sent_group[folded];
      last = folded;
      resolved = 1'b1;
      while (last + 1 < sent.size() && sent_group[last + 1] == group) begin
        last++;
      end
      for (int index = folded; index <= last; index++) begin
        if (sent_state[index] == QUEUED || sent_state[index] == ACCEPTED) begin
          resolved = 1'b0;
        end
      end
      if (!resolved) begin
        break;
      end
      for (int index = folded; index <= last; index++) begin
        reference.add_descriptor(sent[index], sent_state[index] == LOST);
      end
      reference.close_group();
      folded = last + 1;
    end
  endfunction

  task automatic check_memory(input string what);
    int mismatches;
    fold_groups();
    mismatches = 0;
    for (int address = 0; address < MEM_BYTES; address++) begin
      logic [7:0] value;
      value = memory.peek(address);
      if (!reference.accepts(address, value)) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: byte %04h holds %02h, expected %s (last written by tile %0d in cycle %0d)", what, address, value,
                         reference.expected(address), memory.byte_tile[address], memory.byte_cycle[address]));
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%s: %0d bytes differ from the expected image in all", what, mismatches));
    end
  endtask

  function automatic void fill_memory(bit [63:0] fill_seed);
    random_source fill;
    fold_groups();
    if (folded != sent.size()) begin
      fail("memory refilled while descriptors are still open");
    end
    fill = new(fill_seed);
    for (int address = 0; address < MEM_BYTES; address += 4) begin
      logic [31:0] word;
      word = fill.next();
      for (int lane = 0; lane < 4; lane++) begin
        memory.poke(address + lane, word[8*lane +: 8]);
        reference.set_byte(address + lane, word[8*lane +: 8]);
      end
    end
  endfunction

  // register checks
  task automatic check_semaphores(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      apb.expect_read(REG_SEM + 12'(4 * n), {16'h0, sem_model[n]}, 32'hFFFF_FFFF, $sformatf("SEM[%0d]", n));
    end
  endtask

  task automatic write_semaphore(input int n, input logic [15:0] value);
    sem_pending[n] = 1'b1;
    sem_pending_value[n] = value;
    apb.expect_write(REG_SEM + 12'(4 * n), {16'h0, value}, 4'hF, $sformatf("SEM[%0d]", n));
    if (sem_pending[n]) begin
      sem_model[n] = value;
      sem_pending[n] = 1'b0;
    end
  endtask

  task automatic write_err_count(input logic [15:0] value);
    err_pending = 1'b1;
    err_window = 0;
    apb.expect_write(REG_ERR_COUNT, {16'h0, value}, 4'hF, "ERR_COUNT");
    err_low = int'(value);
    err_high = int'(value) + err_window;
    err_pending = 1'b0;
  endtask

  task automatic check_err_count();
    logic [31:0] data;
    bit error;
    apb.read(REG_ERR_COUNT, data, error);
    if (error || data[31:16] != 0 || int'(data[15:0]) < (err_low & 16'hFFFF) || int'(data[15:0]) > (err_high & 16'hFFFF)) begin
      fail($sformatf("ERR_COUNT reads %08h (pslverr %0d), expected %0d%s", data, error, err_low & 16'hFFFF,
                     err_high != err_low ? $sformatf(" to %0d", err_high & 16'hFFFF) : ""));
    end else begin
      err_low = int'(data[15:0]);
      err_high = err_low;
    end
  endtask

  task automatic check_status(input logic [31:0] value, input logic [31:0] mask, input string what);
    apb.expect_read(REG_STATUS, value, mask, what);
  endtask

  task automatic check_log(input int samples);
    int available;
    available = log_count_model < LOG_ENTRIES ? log_count_model : LOG_ENTRIES;
    apb.expect_read(REG_LOG_COUNT, 32'(16'(log_count_model)), 32'hFFFF_FFFF, "LOG_COUNT");
    for (int sample = 0; sample < samples && sample < available; sample++) begin
      int entry;
      if (sample < 3) begin
        entry = (log_count_model - 1 - sample) & (LOG_ENTRIES - 1);
      end else if (sample == 3) begin
        entry = (log_count_model - available) & (LOG_ENTRIES - 1);
      end else begin
        entry = (log_count_model - 1 - random.below(available)) & (LOG_ENTRIES - 1);
      end
      if (!log_valid[entry]) begin
        continue;
      end
      apb.expect_write(REG_LOG_INDEX, 32'(entry), 4'hF, "LOG_INDEX");
      apb.expect_read(REG_LOG_LO, log_model[entry][31:0], 32'hFFFF_FFFF, $sformatf("LOG_LO of entry %0d", entry));
      apb.expect_read(REG_LOG_HI, log_model[entry][63:32], 32'hFFFF_FFFF, $sformatf("LOG_HI of entry %0d", entry));
    end
  endtask

  // Final checks of a phase: memory image, semaphores, counters, log and idle status
  task automatic check_everything(input string what, input int sem_first, input int sem_last, input int log_samples);
    wait_idle(20000, what);
    check_memory(what);
    check_semaphores(sem_first, sem_last);
    check_err_count();
    check_log(log_samples);
    check_status(32'h0, 32'hFFFF_FFFF, $sformatf("STATUS when idle after %s", what));
  endtask

  // Throughput of one tile from the memory port: bytes over the cycles from its first read
  // request to its last write, and over its writing cycles alone.
  function automatic real tile_rate(int tile);
    longint span;
    span = memory.tile_last_write[tile] - memory.tile_first_read[tile] + 1;
    if (memory.tile_first_read[tile] < 0 || memory.tile_last_write[tile] < 0 || span <= 0) begin
      return 0.0;
    end
    return real'(memory.tile_bytes[tile]) / real'(span);
  endfunction

  function automatic real tile_write_rate(int tile);
    longint span;
    span = memory.tile_last_write[tile] - memory.tile_first_write[tile] + 1;
    if (memory.tile_first_write[tile] < 0 || span <= 0) begin
      return 0.0;
    end
    return real'(memory.tile_bytes[tile]) / real'(span);
  endfunction

  // TAP helpers
  task automatic expect_ir(input logic [3:0] code, input string what);
    logic [3:0] captured;
    tap.scan_ir(code, captured);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("IR captured %04b loading %s, expected %04b", captured, what, IR_CAPTURE));
    end
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] captured;
    logic [63:0] pattern;
    pattern = {random.next(), random.next()};
    tap.scan_dr(40, pattern, captured);
    if (captured[31:0] != IDCODE_VALUE || captured[39:32] != pattern[7:0]) begin
      fail($sformatf("%s: IDCODE shifted out %010h, expected %02h%08h", what, captured[39:0], pattern[7:0], IDCODE_VALUE));
    end
  endtask

  task automatic expect_bypass(input string what);
    logic [63:0] captured;
    logic [63:0] pattern;
    pattern = {random.next(), random.next()};
    tap.scan_dr(17, pattern, captured);
    if (captured[0] != 1'b0 || captured[16:1] != pattern[15:0]) begin
      fail($sformatf("%s: bypass shifted out %05h for %04h in, expected a 0 then the input", what, captured[16:0], pattern[15:0]));
    end
  endtask

  // MBIST status; bit 0 of what is shifted in requests a run
  task automatic mbist_scan(input bit request, output logic [7:0] status);
    logic [63:0] captured;
    tap.scan_dr(8, {56'h0, 7'(random.next()) & 7'h7E, request}, captured);
    status = captured[7:0];
  endtask

  task automatic mbist_run(input string what, output logic [7:0] status, output longint cycles);
    logic [7:0] ignored;
    longint start;
    int polls;
    expect_ir(IR_MBIST, "MBIST");
    mbist_scan(1'b1, ignored);
    bist_request_cycle = update_dr_cycle;
    bist_restart_pending = 1'b1;
    start = cycle;
    polls = 0;
    do begin
      mbist_scan(1'b0, status);
      polls++;
    end while (status[0] && polls < 40);
    cycles = cycle - start;
    if (status[0]) begin
      fail($sformatf("%s: memory BIST still busy after %0d polls", what, polls));
      finish_run();
    end
    if (bist_restart_pending) begin
      restart_log();
      bist_restart_pending = 1'b0;
    end
    if (!status[1] || status[7:6] != 0) begin
      fail($sformatf("%s: MBIST status %08b after a run, expected done set and bits 7:6 clear", what, status));
    end
  endtask

  // TAP paths that the plain scans leave out: the pause states, Exit2 back to Shift and on
  // to Update, Capture straight to Exit1, and Update straight to Select-DR-Scan. A walk is
  // built as TMS and TDI per rising edge, from Run-Test/Idle back to it.
  logic [127:0] walk_modes;
  logic [127:0] walk_inputs;
  int           walk_length;

  function automatic void walk_clear();
    walk_modes = '0;
    walk_inputs = '0;
    walk_length = 0;
  endfunction

  function automatic void walk_add(input bit mode, input int count = 1);
    repeat (count) begin
      walk_modes[walk_length] = mode;
      walk_length++;
    end
  endfunction

  // Edges in Shift-xR, the last one leaving for Exit1-xR. Returns the first edge's position.
  function automatic int walk_shift(input int count, input logic [63:0] data);
    int first;
    first = walk_length;
    for (int position = 0; position < count; position++) begin
      walk_modes[walk_length] = (position == count - 1);
      walk_inputs[walk_length] = data[position];
      walk_length++;
    end
    return first;
  endfunction

  function automatic logic [63:0] walk_bits(input logic [127:0] outputs, input int first, input int count);
    logic [63:0] bits;
    bits = '0;
    for (int position = 0; position < count; position++) begin
      bits[position] = outputs[first + position];
    end
    return bits;
  endfunction

  // Read test_mode through SCAN_CTRL and write it back unchanged
  task automatic expect_test_mode(input bit value, input string what);
    logic [63:0] captured;
    expect_ir(IR_SCAN_CTRL, "SCAN_CTRL");
    tap.scan_dr(1, 64'(value), captured);
    if (captured[0] != value) begin
      fail($sformatf("%s: SCAN_CTRL captured test_mode %0b, expected %0b", what, captured[0], value));
    end
  endtask

  task automatic test_tap_paths();
    logic [127:0] outputs;
    logic [63:0] pattern;
    logic [63:0] bits;
    int first;
    int second;
    int third;

    // IDCODE shifted in three pieces with pauses of different lengths between them
    expect_ir(IR_IDCODE, "IDCODE");
    pattern = {random.next(), random.next()};
    walk_clear();
    walk_add(1'b1);
    walk_add(1'b0, 2);
    first = walk_shift(9, pattern);
    walk_add(1'b0, 4);
    walk_add(1'b1);
    walk_add(1'b0);
    second = walk_shift(20, pattern >> 9);
    walk_add(1'b0);
    walk_add(1'b1);
    walk_add(1'b0);
    third = walk_shift(19, pattern >> 29);
    walk_add(1'b1);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    bits = walk_bits(outputs, first, 9) | (walk_bits(outputs, second, 20) << 9) | (walk_bits(outputs, third, 19) << 29);
    if (bits[31:0] != IDCODE_VALUE || bits[47:32] != pattern[15:0]) begin
      fail($sformatf("IDCODE through Pause-DR and Exit2-DR shifted out %012h, expected %04h%08h", bits[47:0], pattern[15:0],
                     IDCODE_VALUE));
    end

    // Capture-DR straight to Exit1-DR, a pause, then the whole register from Exit2-DR
    pattern = {random.next(), random.next()};
    walk_clear();
    walk_add(1'b1);
    walk_add(1'b0);
    walk_add(1'b1);
    walk_add(1'b0, 3);
    walk_add(1'b1);
    walk_add(1'b0);
    first = walk_shift(36, pattern);
    walk_add(1'b1);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    bits = walk_bits(outputs, first, 36);
    if (bits[31:0] != IDCODE_VALUE || bits[35:32] != pattern[3:0]) begin
      fail($sformatf("IDCODE shifted from Exit2-DR after Capture-DR, Exit1-DR and Pause-DR gave %09h, expected %01h%08h", bits[35:0],
                     pattern[3:0], IDCODE_VALUE));
    end

    // Instruction shifted in two halves around Pause-IR, the captured 0101 coming out
    walk_clear();
    walk_add(1'b1, 2);
    walk_add(1'b0, 2);
    first = walk_shift(2, 64'(IR_BYPASS));
    walk_add(1'b0, 3);
    walk_add(1'b1);
    walk_add(1'b0);
    second = walk_shift(2, 64'(IR_BYPASS >> 2));
    walk_add(1'b1);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    bits = walk_bits(outputs, first, 2) | (walk_bits(outputs, second, 2) << 2);
    if (bits[3:0] != IR_CAPTURE) begin
      fail($sformatf("IR shifted through Pause-IR and Exit2-IR captured %04b, expected %04b", bits[3:0], IR_CAPTURE));
    end
    expect_bypass("BYPASS loaded through Pause-IR");

    // Eight bits through the IR with a pause, leaving by Exit2-IR straight to Update-IR.
    // The last four bits in are the instruction.
    pattern = 64'({IR_IDCODE, 4'b1010});
    walk_clear();
    walk_add(1'b1, 2);
    walk_add(1'b0, 2);
    first = walk_shift(5, pattern);
    walk_add(1'b0);
    walk_add(1'b1);
    walk_add(1'b0);
    second = walk_shift(3, pattern >> 5);
    walk_add(1'b0, 2);
    walk_add(1'b1, 2);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    bits = walk_bits(outputs, first, 5) | (walk_bits(outputs, second, 3) << 5);
    if (bits[3:0] != IR_CAPTURE || bits[7:4] != pattern[3:0]) begin
      fail($sformatf("eight bits through the IR shifted out %02h, expected %01h then %04b", bits[7:0], pattern[3:0], IR_CAPTURE));
    end
    expect_idcode("IDCODE loaded by Exit2-IR to Update-IR");

    // test_mode set by Exit2-DR straight to Update-DR, then cleared by a scan that starts
    // from Update-DR through Select-DR-Scan without going back to Run-Test/Idle
    expect_ir(IR_SCAN_CTRL, "SCAN_CTRL");
    walk_clear();
    walk_add(1'b1);
    walk_add(1'b0, 2);
    first = walk_shift(1, 64'h1);
    walk_add(1'b0, 2);
    walk_add(1'b1, 2);
    walk_add(1'b1);
    walk_add(1'b0, 2);
    second = walk_shift(1, 64'h0);
    walk_add(1'b1);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    if (outputs[first] != 1'b0 || outputs[second] != 1'b1) begin
      fail($sformatf("SCAN_CTRL through Exit2-DR to Update-DR captured test_mode %0b then %0b, expected 0 then 1", outputs[first],
                     outputs[second]));
    end
    expect_test_mode(1'b0, "after clearing test_mode from Update-DR");

    // A pause and Exit2-DR back to Shift-DR change nothing until Update-DR
    walk_clear();
    walk_add(1'b1);
    walk_add(1'b0, 2);
    first = walk_shift(1, 64'h1);
    walk_add(1'b0, 2);
    walk_add(1'b1);
    walk_add(1'b0);
    second = walk_shift(1, 64'h0);
    walk_add(1'b1);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    if (outputs[first] != 1'b0 || outputs[second] != 1'b1) begin
      fail($sformatf("SCAN_CTRL shifted %0b then %0b around Pause-DR, expected the captured 0 then the 1 shifted in", outputs[first],
                     outputs[second]));
    end
    expect_test_mode(1'b0, "after a scan that shifted 1 then 0 around Pause-DR");

    // Update-IR straight to Select-DR-Scan, then Test-Logic-Reset from Select-IR-Scan
    walk_clear();
    walk_add(1'b1, 2);
    walk_add(1'b0, 2);
    first = walk_shift(4, 64'(IR_BYPASS));
    walk_add(1'b1);
    walk_add(1'b1);
    walk_add(1'b0, 2);
    second = walk_shift(2, 64'h2);
    walk_add(1'b1);
    walk_add(1'b1);
    walk_add(1'b1, 2);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    if (walk_bits(outputs, first, 4) != 64'(IR_CAPTURE) || outputs[second] != 1'b0 || outputs[second + 1] != 1'b0) begin
      fail($sformatf("BYPASS scanned from Update-IR through Select-DR-Scan shifted out %02b after IR capture %04b, expected 00 after %04b",
                     walk_bits(outputs, second, 2), walk_bits(outputs, first, 4), IR_CAPTURE));
    end
    expect_idcode("after Test-Logic-Reset from Select-IR-Scan");

    // Capture-IR straight to Exit1-IR and Update-IR loads the captured 0101, which is not an
    // instruction code and so selects BYPASS
    walk_clear();
    walk_add(1'b1, 2);
    walk_add(1'b0);
    walk_add(1'b1, 2);
    walk_add(1'b0);
    tap.walk(walk_length, walk_modes, walk_inputs, outputs);
    expect_bypass("after Update-IR loaded the captured instruction");
    expect_ir(IR_IDCODE, "IDCODE");
  endtask

  //--------------------------------------------------------------------------------------
  // Tests

  // Unit-stride copies of random data on all eight tiles. Every copy takes a 2 KiB block of
  // the lower half to the same offset in the upper half, so copies that overlap write equal
  // values and the image is exact whatever the order.
  task automatic test_workload();
    int count;
    longint first_read;
    longint last_write;
    longint total;
    real worst;
    realtime idle_start;
    memory.configure(1'b1, 64'(seed) + 64'h31);
    fill_memory(64'(seed) + 64'h77);
    memory.latency_check = 1'b1;
    memory.clear_figures();
    count = 160;
    for (int index = 0; index < count; index++) begin
      descriptor_t d;
      int offset;
      logic [1:0] elem_type;
      offset = 32 * random.below((16384 - 2048) / 32 + 1);
      elem_type = (index % 5 == 4) ? BF16 : ((index % 7 == 6) ? FP8 : FP32);
      d = unit_copy(elem_type, offset, 16384 + offset, 2048);
      if (index % 3 == 1) begin
        d.count[0] = 16'(256 / element_bytes(elem_type));
        d.count[1] = 16'd8;
        d.src_stride[1] = 16'd256;
        d.dst_stride[1] = 16'd256;
      end
      d.sem = 6'(index % SEMAPHORES);
      void'(send(d));
    end
    wait_cycles(600);
    check_status(32'h00FF_0000, 32'h00FF_0000, "STATUS busy bits under the workload");
    wait_idle(40000, "workload");
    idle_start = $realtime;
    first_read = -1;
    last_write = -1;
    total = 0;
    worst = 1.0e9;
    for (int tile = 0; tile < TILES; tile++) begin
      real rate;
      rate = tile_rate(tile);
      $display("FIGURE tile%0d_bytes_per_cycle %0.3f", tile, rate);
      if (rate < worst) begin
        worst = rate;
      end
      total += memory.tile_bytes[tile];
      if (first_read < 0 || memory.tile_first_read[tile] < first_read) begin
        first_read = memory.tile_first_read[tile];
      end
      if (memory.tile_last_write[tile] > last_write) begin
        last_write = memory.tile_last_write[tile];
      end
    end
    $display("FIGURE workload_bytes_per_cycle %0.3f", real'(total) / real'(last_write - first_read + 1));
    $display("FIGURE workload_worst_tile_bytes_per_cycle %0.3f", worst);
    $display("FIGURE cycles %0d", last_write - first_read + 1);
    $display("FIGURE read_to_write_cycles %0d", memory.latency_max);
    $display("FIGURE words_matched %0d", memory.latency_matched);
    $display("FIGURE workload_start_ns %0.1f", memory.first_read_time);
    $display("FIGURE workload_end_ns %0.1f", memory.last_write_time);
    if (memory.latency_matched < total / 8) begin
      fail($sformatf("only %0d of %0d written words were matched to their reads", memory.latency_matched, total / 4));
    end
    memory.latency_check = 1'b0;

    // Conflict-free copies move 32 bytes per cycle, so from its first write to its last a
    // tile writes in every cycle, one descriptor straight after another.
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_write_rate(tile) < 31.9) begin
        fail($sformatf("tile %0d wrote its conflict-free copies at %0.3f B/cycle from its first write to its last, below 31.9", tile,
                       tile_write_rate(tile)));
      end
    end

    // idle with clocks running
    wait_cycles(600);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_everything("workload", 0, SEMAPHORES - 1, 6);
  endtask

  // The mixed-stride workload, in file order, with every credit at the four-cycle maximum
  logic [255:0] mixed_image [0:4095];

  task automatic test_mixed_stride();
    int file;
    int count;
    real worst;
    int worst_tile;
    longint first_read;
    longint last_write;
    longint total;
    void'($value$plusargs("mixed_file=%s", mixed_file));
    file = $fopen(mixed_file, "r");
    if (file == 0) begin
      fail($sformatf("the mixed-stride workload %s cannot be read", mixed_file));
      return;
    end
    $fclose(file);
    for (int line = 0; line < 4096; line++) begin
      mixed_image[line] = '0;
    end
    $readmemh(mixed_file, mixed_image);
    count = int'(mixed_image[0]);
    if (count <= 0 || count > 4095) begin
      fail($sformatf("the mixed-stride workload %s gives %0d descriptors", mixed_file, count));
      return;
    end
    memory.configure(1'b1, 64'(seed) + 64'h41);
    fill_memory(64'h5EED_0001);
    memory.clear_figures();
    for (int index = 1; index <= count; index++) begin
      void'(send(descriptor_t'(mixed_image[index]), 1'b1));
    end
    wait_idle(60000, "mixed-stride workload");
    worst = 1.0e9;
    worst_tile = 0;
    first_read = -1;
    last_write = -1;
    total = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      real rate;
      rate = tile_rate(tile);
      $display("FIGURE tile%0d_bytes_per_cycle %0.3f", tile, rate);
      if (rate < worst) begin
        worst = rate;
        worst_tile = tile;
      end
      total += memory.tile_bytes[tile];
      if (first_read < 0 || memory.tile_first_read[tile] < first_read) begin
        first_read = memory.tile_first_read[tile];
      end
      if (memory.tile_last_write[tile] > last_write) begin
        last_write = memory.tile_last_write[tile];
      end
    end
    $display("FIGURE worst_tile_bytes_per_cycle %0.3f", worst);
    $display("FIGURE worst_tile %0d", worst_tile);
    $display("FIGURE mixed_stride_bytes %0d", total);
    $display("FIGURE mixed_stride_cycles %0d", last_write - first_read + 1);
    check_everything("mixed-stride workload", 0, SEMAPHORES - 1, 4);
  endtask

  // Random descriptors of every type, shape and stride, with illegal ones, fences, and
  // back-pressure on both links
  bit stalling = 1'b0;

  task automatic test_random();
    int count;
    int max_bytes;
    int zero_percent;
    memory.configure(1'b0, 64'(seed) + 64'h51);
    fill_memory(64'(seed) + 64'h99);
    if (stall_mode == "heavy") begin
      desc_gap_percent = 60;
      sem_ready_percent = 25;
      count = 180;
      max_bytes = 160;
      zero_percent = 15;
    end else begin
      desc_gap_percent = 30;
      sem_ready_percent = 70;
      count = 240;
      max_bytes = 320;
      zero_percent = 6;
    end
    for (int index = 0; index < count; index++) begin
      void'(send(maker.make(max_bytes, 10, 6, 4, SEMAPHORES, zero_percent)));
    end

    // the semaphore link also stops for a while now and then
    stalling = 1'b1;
    fork
      while (stalling) begin
        wait_cycles(random.range(50, 300));
        sem_hold = stalling;
        wait_cycles(random.range(20, 200));
        sem_hold = 1'b0;
      end
    join_none
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION under traffic");
    wait_idle(60000, "random descriptors");
    stalling = 1'b0;
    sem_hold = 1'b0;
    desc_gap_percent = 0;
    sem_ready_percent = 100;
    check_everything("random descriptors", 0, SEMAPHORES - 1, 8);
    $display("FIGURE random_descriptors %0d", count);
    $display("FIGURE most_open_ahead %0d", open_seen_max);
  endtask

  // Every register, byte strobes, unmapped addresses, counters against completions, the
  // races that the interface defines, and the TAP registers
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    int index;
    memory.configure(1'b0, 64'(seed) + 64'h61);
    fill_memory(64'(seed) + 64'h13);

    // reset values
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION");
    apb.expect_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after reset");
    apb.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    apb.expect_read(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERR_COUNT after reset");
    apb.expect_read(REG_LOG_COUNT, 32'h0, 32'hFFFF_FFFF, "LOG_COUNT after reset");
    apb.expect_read(REG_LOG_INDEX, 32'h0, 32'hFFFF_FFFF, "LOG_INDEX after reset");
    apb.expect_read(12'h001, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION at byte address 001");
    apb.expect_read(12'h103, 32'h0, 32'hFFFF_FFFF, "SEM[0] at byte address 103");

    // read-only registers ignore writes without an error
    apb.expect_write(REG_VERSION, 32'hFFFF_FFFF, 4'hF, "VERSION");
    apb.expect_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, "STATUS");
    apb.expect_write(REG_LOG_COUNT, 32'hFFFF_FFFF, 4'hF, "LOG_COUNT");
    apb.expect_write(REG_LOG_LO, 32'hFFFF_FFFF, 4'hF, "LOG_LO");
    apb.expect_write(REG_LOG_HI, 32'hFFFF_FFFF, 4'hF, "LOG_HI");
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION after a write");
    apb.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    apb.expect_read(REG_LOG_COUNT, 32'h0, 32'hFFFF_FFFF, "LOG_COUNT after a write");

    // CTRL and byte strobes
    apb.expect_write(REG_CTRL, 32'hFFFF_FFFE, 4'hF, "CTRL");
    apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
    apb.expect_write(REG_CTRL, 32'h0000_0001, 4'h0, "CTRL without strobes");
    apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a write without strobes");
    apb.expect_write(REG_CTRL, 32'h0000_0001, 4'hE, "CTRL with the low strobe clear");
    apb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a write with the low strobe clear");
    apb.expect_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1, "CTRL");
    apb.expect_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing 1");

    // ERR_COUNT, LOG_INDEX
    write_err_count(16'h1234);
    apb.expect_write(REG_ERR_COUNT, 32'hFFFF_FFFF, 4'h1, "ERR_COUNT low byte");
    err_low = 16'h12FF;
    err_high = err_low;
    check_err_count();
    apb.expect_write(REG_ERR_COUNT, 32'hFFFF_ABFF, 4'h2, "ERR_COUNT high byte");
    err_low = 16'hABFF;
    err_high = err_low;
    check_err_count();
    apb.expect_write(REG_LOG_INDEX, 32'h0000_01A5, 4'hF, "LOG_INDEX");
    apb.expect_read(REG_LOG_INDEX, 32'h0000_00A5, 32'hFFFF_FFFF, "LOG_INDEX after writing 1A5");
    apb.expect_write(REG_LOG_INDEX, 32'h0000_003C, 4'h2, "LOG_INDEX upper byte only");
    apb.expect_read(REG_LOG_INDEX, 32'h0000_00A5, 32'hFFFF_FFFF, "LOG_INDEX after a write of its upper byte");
    apb.expect_write(REG_LOG_INDEX, 32'h0, 4'hF, "LOG_INDEX");
    write_err_count(16'h0);

    // semaphores, each with its own value, then byte strobes
    for (int n = 0; n < SEMAPHORES; n++) begin
      sem_model[n] = 16'(n * 16'h0101 ^ 16'h5A5A);
      apb.expect_write(REG_SEM + 12'(4 * n), {16'hFFFF, sem_model[n]}, 4'hF, $sformatf("SEM[%0d]", n));
    end
    check_semaphores(0, SEMAPHORES - 1);
    apb.expect_write(REG_SEM + 12'd8, 32'h0000_00EE, 4'h1, "SEM[2] low byte");
    sem_model[2][7:0] = 8'hEE;
    apb.expect_write(REG_SEM + 12'd12, 32'h0000_DD00, 4'h2, "SEM[3] high byte");
    sem_model[3][15:8] = 8'hDD;
    apb.expect_write(REG_SEM + 12'd16, 32'h0000_7777, 4'hC, "SEM[4] upper bytes");
    check_semaphores(2, 4);

    // unmapped addresses
    for (int address = 12'h020; address < 12'h100; address += (address < 12'h040 || address >= 12'h0E0) ? 4 : 12) begin
      apb.read(12'(address), data, error);
      if (!error || data != 0) begin
        fail($sformatf("read of unmapped %03h gave %08h with pslverr %0d, expected 0 with pslverr", address, data, error));
      end
    end
    for (int sample = 0; sample < 24; sample++) begin
      int address;
      address = (sample < 4) ? ((sample == 0) ? 12'h200 : (sample == 1) ? 12'h7FC : (sample == 2) ? 12'h800 : 12'hFFC)
                             : 12'h200 + 4 * random.below(896);
      apb.read(12'(address), data, error);
      if (!error || data != 0) begin
        fail($sformatf("read of unmapped %03h gave %08h with pslverr %0d, expected 0 with pslverr", address, data, error));
      end
      apb.write(12'(address), random.next(), 4'hF, error);
      if (!error) begin
        fail($sformatf("write of unmapped %03h completed without pslverr", address));
      end
    end
    for (int address = 12'h020; address < 12'h100; address += 28) begin
      apb.write(12'(address), random.next(), 4'hF, error);
      if (!error) begin
        fail($sformatf("write of unmapped %03h completed without pslverr", address));
      end
    end
    check_semaphores(0, 7);
    apb.expect_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after unmapped writes");

    // completions: counters wrap, illegal descriptors count errors and still increment
    write_semaphore(9, 16'hFFFE);
    write_err_count(16'hFFFF);
    for (int n = 0; n < 3; n++) begin
      descriptor_t d;
      d = unit_copy(FP32, 32 * n, 16384 + 32 * n, 32);
      d.sem = 6'd9;
      if (n == 1) begin
        d.elem_type = ILLEGAL_TYPE;
      end
      void'(send(d));
    end
    wait_idle(4000, "semaphore wrap");
    check_semaphores(9, 9);
    check_err_count();

    // queued but not dispatched while DISPATCH_EN is clear
    apb.expect_write(REG_CTRL, 32'h0, 4'hF, "CTRL");
    begin
      longint requests;
      longint records;
      requests = memory.requests_total;
      records = records_total;
      for (int n = 0; n < 5; n++) begin
        descriptor_t d;
        d = unit_copy(BF16, 1024 + 64 * n, 20480 + 64 * n, 64);
        d.sem = 6'(20 + n);
        void'(send(d));
      end
      wait_cycles(200);
      check_status(32'h0000_0005, 32'h0000_01FF, "STATUS queue count with dispatch disabled");
      if (memory.requests_total != requests || records_total != records) begin
        fail("descriptors ran while DISPATCH_EN was clear");
      end
    end
    apb.expect_write(REG_CTRL, 32'h1, 4'hF, "CTRL");
    wait_idle(4000, "dispatch enabled again");
    check_semaphores(20, 24);

    // APB write of a semaphore or of ERR_COUNT against its completion: either order
    for (int round = 0; round < 6; round++) begin
      descriptor_t d;
      d = unit_copy(FP8, 0, 0, 4);
      d.elem_type = ILLEGAL_TYPE;
      d.sem = 6'd40;
      void'(send(d));
      wait_cycles(round * 7);
      fork
        write_semaphore(40, 16'(16'h0100 * round + 16'h10));
        write_err_count(16'(16'h0200 + round));
      join
      wait_idle(4000, "register race");
      check_semaphores(40, 40);
      check_err_count();
    end

    // Writes of one semaphore while a stream of completions increments another. Only a
    // write that meets an increment of its own counter is merged, so the written counter
    // keeps the written value and the other one counts every completion.
    begin
      longint records;
      int overlapped;
      records = records_total;
      for (int index = 0; index < 600; index++) begin
        descriptor_t d;
        d = unit_copy(FP8, 0, 0, 4);
        d.elem_type = ILLEGAL_TYPE;
        d.sem = 6'd41;
        void'(send(d));
      end
      wait (records_total > records);
      overlapped = 0;
      for (int round = 0; round < 8 && outstanding.size() != 0; round++) begin
        write_semaphore(42, 16'(16'h3000 + round));
        overlapped += (outstanding.size() != 0);
      end
      $display("FIGURE sem_writes_against_stream %0d", overlapped);
      if (overlapped < 4) begin
        fail($sformatf("only %0d writes of SEM[42] ended while the completion stream was running", overlapped));
      end
      wait_idle(4000, "semaphore writes against completions of another semaphore");
      check_semaphores(41, 42);
      check_err_count();
    end

    // the log after these completions
    check_log(8);
    check_status(32'h0, 32'hFFFF_FFFF, "STATUS when idle");
    wait_idle(1000, "registers");
    check_memory("register test copies");

    // TAP: IDCODE after Test-Logic-Reset, IR capture, BYPASS for every other code
    expect_idcode("after Test-Logic-Reset");
    expect_ir(IR_BYPASS, "BYPASS");
    expect_bypass("BYPASS");
    expect_ir(IR_IDCODE, "IDCODE");
    expect_idcode("IDCODE instruction");
    index = 0;
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST || code == IR_SCAN_CTRL || code == IR_BYPASS) begin
        continue;
      end
      index++;
      if (index % 3 != 1) begin
        continue;
      end
      expect_ir(4'(code), $sformatf("code %04b", code));
      expect_bypass($sformatf("code %04b", code));
    end

    // SCAN_CTRL: captures test_mode, sets it in Update-DR, cleared by Test-Logic-Reset
    begin
      logic [63:0] captured;
      expect_ir(IR_SCAN_CTRL, "SCAN_CTRL");
      tap.scan_dr(9, 64'h0AC, captured);
      if (captured[0] != 1'b0 || captured[8:1] != 8'hAC) begin
        fail($sformatf("SCAN_CTRL shifted out %03h, expected test_mode 0 then the input", captured[8:0]));
      end
      tap.scan_dr(1, 64'h1, captured);
      tap.scan_dr(1, 64'h0, captured);
      if (captured[0] != 1'b1) begin
        fail("SCAN_CTRL did not capture test_mode 1 after setting it");
      end
      tap.scan_dr(1, 64'h1, captured);
      tap.reset_tap();
      tap.idle(1);
      expect_idcode("after Test-Logic-Reset from SCAN_CTRL");
      expect_ir(IR_SCAN_CTRL, "SCAN_CTRL");
      tap.scan_dr(1, 64'h0, captured);
      if (captured[0] != 1'b0) begin
        fail("test_mode still set after Test-Logic-Reset");
      end
    end

    // MBIST register: nothing run since rst_n, and 8 bits long
    begin
      logic [63:0] captured;
      expect_ir(IR_MBIST, "MBIST");
      tap.scan_dr(16, 64'h5AA4, captured);
      if (captured[7:0] != 8'h00 || captured[15:8] != 8'hA4) begin
        fail($sformatf("MBIST shifted out %04h with no run since rst_n, expected status 00 then the input", captured[15:0]));
      end
      tap.scan_dr(8, 64'h0, captured);
      if (captured[7:0] != 8'h00) begin
        fail($sformatf("MBIST status %02h after shifting a request bit of 0, expected 00", captured[7:0]));
      end
    end
    test_tap_paths();
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION after the TAP tests");
    check_status(32'h0, 32'hFFFF_FFFF, "STATUS after the TAP tests");
  endtask

  // Queue, dispatch and completion limits: more than 256 descriptors and log records, short
  // descriptors under a streaming link, all tiles busy, and a stalled semaphore link
  task automatic test_queue();
    longint start;
    longint requests;
    longint records;
    int first;
    int count;
    logic [31:0] data;
    bit error;
    memory.configure(1'b0, 64'(seed) + 64'h71);
    fill_memory(64'(seed) + 64'h21);

    // R11: fill the queue with dispatch disabled, then drain it
    apb.expect_write(REG_CTRL, 32'h0, 4'hF, "CTRL");
    requests = memory.requests_total;
    records = records_total;
    maker.new_group();
    for (int index = 0; index < 300; index++) begin
      descriptor_t d;
      if (index % 9 == 4) begin
        d = unit_copy(FP32, 0, 0, 4);
        d.count[2] = 16'd0;
      end else begin
        d = unit_copy(2'(index % 3), 64 * (index % 128), 8192 + 32 * index, 32);
      end
      d.sem = 6'(index % 48);
      void'(send(d));
    end
    start = cycle;
    while (link_stall_cycles < 200 && cycle - start < 4000) begin
      @(posedge clk);
    end
    link_stall_cycles = 0;
    wait_cycles(100);
    if (link_stall_cycles < 90) begin
      fail("the link kept taking descriptors with dispatch disabled and 300 sent");
    end
    apb.read(REG_STATUS, data, error);
    $display("FIGURE queue_accepted_when_full %0d", accepted_total);
    $display("FIGURE queue_status_when_full %0d", data[8:0]);
    if (accepted_total != 257 || error || longint'(data[8:0]) != accepted_total) begin
      fail($sformatf("with the queue full, %0d descriptors were taken and STATUS reads %08h", accepted_total, data));
    end
    if (memory.requests_total != requests || records_total != records) begin
      fail("descriptors ran while DISPATCH_EN was clear");
    end
    apb.expect_write(REG_CTRL, 32'h1, 4'hF, "CTRL");
    wait_idle(20000, "300 queued descriptors");
    check_memory("300 queued descriptors");
    check_log(10);
    check_semaphores(0, 47);
    check_err_count();

    // R6: short descriptors back to back under a streaming link
    maker.new_group();
    count = 96;
    first = sent.size();
    for (int index = 0; index < count; index++) begin
      descriptor_t d;
      d = unit_copy(FP32, 32 * index, 16384 + 32 * index, 32);
      d.sem = 6'(48 + index % 16);
      void'(send(d));
    end
    wait_idle(10000, "short descriptors");
    begin
      longint span;
      span = sent_record[first + count - 1] - sent_accept[first] + 1;
      $display("FIGURE short_descriptor_cycles %0d", span);
      $display("FIGURE short_descriptors_per_cycle %0.3f", real'(count) / real'(span));
      if (span > 2 * count + 64) begin
        fail($sformatf("%0d short descriptors took %0d cycles from the first taken to the last record, over %0d", count, span, 2 * count + 64));
      end
    end

    // R7: all tiles busy with short descriptors, the semaphore link stalling at random
    sem_ready_percent = 50;
    for (int index = 0; index < 160; index++) begin
      descriptor_t d;
      int bytes;
      bytes = (index % 2 == 0) ? 64 : 128;
      d = unit_copy(2'(index % 3), 128 * (index % 64), 8192 + 128 * index, bytes);
      d.sem = 6'(index % 64);
      void'(send(d));
    end
    wait_idle(20000, "all tiles busy");
    sem_ready_percent = 100;
    $display("FIGURE most_open_ahead %0d", open_seen_max);

    // R9: the semaphore link held low while all eight tiles finish
    sem_hold = 1'b1;
    first = sent.size();
    for (int index = 0; index < 16; index++) begin
      descriptor_t d;
      d = unit_copy(FP32, 4096 + 64 * index, 28672 + 64 * index, 64);
      d.sem = 6'(56 + index % 8);
      void'(send(d));
    end
    wait_cycles(600);
    if (!sem_valid) begin
      fail("no record waiting on the semaphore link after its descriptors finished");
    end
    if (outstanding.size() != 16) begin
      fail($sformatf("%0d of 16 descriptors are open with sem_ready low, expected all", outstanding.size()));
    end
    sem_hold = 1'b0;
    wait_idle(4000, "stalled semaphore link");
    wait_cycles(100);
    check_everything("queue tests", 0, SEMAPHORES - 1, 8);
  endtask

  // Directed cases from the design review
  task automatic test_directed();
    int index;
    descriptor_t d;
    memory.configure(1'b1, 64'(seed) + 64'h81);
    fill_memory(64'(seed) + 64'h45);

    // R3: a contiguous 2-D FP32 copy with an inner count of 3 runs at 32 B/cycle
    memory.clear_figures();
    memory.latency_check = 1'b1;
    d = unit_copy(FP32, 0, 16384, 12 * 512);
    d.count[0] = 16'd3;
    d.count[1] = 16'd512;
    d.src_stride[1] = 16'd12;
    d.dst_stride[1] = 16'd12;
    index = send(d);
    wait_idle(4000, "R3");
    memory.latency_check = 1'b0;
    begin
      real rate;
      rate = tile_write_rate(sent_tile[index]);
      $display("FIGURE r3_bytes_per_cycle %0.3f", rate);
      if (rate < 31.0) begin
        fail($sformatf("R3: the 2-D copy with inner count 3 ran at %0.2f B/cycle, below 31", rate));
      end
    end
    check_memory("R3");

    // R4: an FP8 copy from byte 0 to byte 1 runs at about 30 B/cycle
    memory.clear_figures();
    d = unit_copy(FP8, 0, 16384 + 4096 + 1, 4096);
    index = send(d);
    wait_idle(4000, "R4");
    begin
      real rate;
      rate = tile_write_rate(sent_tile[index]);
      $display("FIGURE r4_bytes_per_cycle %0.3f", rate);
      if (rate < 29.0) begin
        fail($sformatf("R4: the FP8 copy from byte 0 to byte 1 ran at %0.2f B/cycle, below 29", rate));
      end
    end
    check_memory("R4");

    // R5: a colliding descriptor ahead of a 16 KiB copy on each tile. The long copies run in
    // place, so the words they write equal the words they read, and the colliding ones write
    // their own bank of the upper half. A long copy streams for at least 512 cycles, so a
    // colliding descriptor that waited for it to end would take far over the bound.
    // Every burst of a colliding descriptor writes three words to one bank, the first on the
    // fixed path. Pops must never take the slot of a fixed-path word, so every word but
    // the two queued ones of each burst is checked at WRITE_LATENCY (age_hold_round_robin,
    // pop_against_fixed_path).
    begin
      int colliding [TILES];
      int long_copy [TILES];
      int shared;
      longint worst;
      memory.clear_figures();
      memory.clear_exemptions();
      for (int n = 0; n < TILES; n++) begin
        d = unit_copy(FP32, 16384 + 1024 * n, 24576 + 4 * n, 96);
        d.dst_stride[0] = 16'd32;
        d.sem = 6'(n);
        colliding[n] = send(d);
        for (int i0 = 0; i0 < 24; i0++) begin
          if (i0 % 3 != 0) begin
            memory.latency_exempt[(24576 + 4 * n + 32 * i0) / 4] = 1'b1;
          end
        end
      end
      for (int n = 0; n < TILES; n++) begin
        d = unit_copy(FP32, 0, 0, 16384);
        d.sem = 6'(8 + n);
        long_copy[n] = send(d);
      end
      memory.latency_check = 1'b1;
      wait_idle(8000, "R5");
      memory.latency_check = 1'b0;
      memory.clear_exemptions();
      $display("FIGURE r5_words_at_write_latency %0d", memory.latency_matched);
      if (memory.latency_matched < TILES * 4096 * 9 / 10) begin
        fail($sformatf("R5: only %0d written words were matched to their reads, of the %0d that the long copies write",
                       memory.latency_matched, TILES * 4096));
      end
      worst = 0;
      shared = 0;
      for (int n = 0; n < TILES; n++) begin
        longint taken;
        taken = sent_record[colliding[n]] - sent_accept[colliding[n]];
        begin
          longint first_write;
          longint last_write;
          first_write = -1;
          last_write = -1;
          for (int word = 0; word < 24; word++) begin
            longint written;
            written = memory.byte_cycle[24576 + 4 * n + 32 * word];
            if (first_write < 0 || written < first_write) begin
              first_write = written;
            end
            if (written > last_write) begin
              last_write = written;
            end
          end
          note($sformatf("R5: colliding descriptor %0d ran on tile %0d, wrote from %0d to %0d cycles and completed %0d cycles after it was taken",
                         n, sent_tile[colliding[n]], first_write - sent_accept[colliding[n]], last_write - sent_accept[colliding[n]], taken));
        end
        if (taken > worst) begin
          worst = taken;
        end
        for (int m = 0; m < TILES; m++) begin
          if (sent_tile[colliding[n]] == sent_tile[long_copy[m]]) begin
            shared++;
            break;
          end
        end
      end
      $display("FIGURE r5_colliding_completion_cycles %0d", worst);
      $display("FIGURE r5_tiles_with_both %0d", shared);
      if (worst > R5_BOUND) begin
        fail($sformatf("R5: a colliding descriptor took %0d cycles to complete behind a 16 KiB copy, over %0d", worst, R5_BOUND));
      end
      begin
        int aged [$];
        for (int n = 0; n < TILES; n++) begin
          aged.push_back(colliding[n]);
        end
        age_margin_worst = -1000;
        check_age_limit(aged, 3, 1, "R5");
        $display("FIGURE r5_age_limit_margin_cycles %0d", age_margin_worst);
      end
      check_memory("R5");
    end

    // an overlapping copy, destination 256 bytes above its source: each byte old or new
    d = unit_copy(FP32, 28672, 28672 + 256, 1024);
    void'(send(d));
    wait_idle(2000, "overlapping copy");
    check_memory("overlapping copy");

    // a fence orders a copy after the copy that writes its source
    d = unit_copy(FP32, 4096, 8192, 4096);
    void'(send(d));
    d = unit_copy(BF16, 8192, 12288, 4096);
    d.fence = 1'b1;
    void'(send(d));
    d = unit_copy(FP8, 20480, 20480 + 64, 64);
    void'(send(d));
    wait_idle(4000, "fenced copy");
    check_memory("fenced copy");
    for (int address = 0; address < 4096; address++) begin
      if (memory.peek(12288 + address) != memory.peek(4096 + address)) begin
        fail($sformatf("fenced copy: byte %04h holds %02h, not the %02h that the earlier copy wrote to its source", 12288 + address,
                       memory.peek(12288 + address), memory.peek(4096 + address)));
        break;
      end
    end

    // A fenced copy that reads what the copy just ahead of it writes, taken 0 to 12 cycles
    // after it. The first copy is strided FP8, so it runs for a while.
    for (int gap = 0; gap <= 12; gap++) begin
      int first;
      first = sent.size();
      d = unit_copy(FP8, 512 * gap, 8192 + 512 * gap, 48);
      d.dst_stride[0] = 16'd5;
      d.sem = 6'd14;
      void'(send(d));
      wait (sent_state[first] != QUEUED);
      wait_cycles(gap);
      d = unit_copy(FP8, 8192 + 512 * gap, 16384 + 512 * gap, 240);
      d.fence = 1'b1;
      d.sem = 6'd15;
      void'(send(d));
      wait_idle(4000, $sformatf("fenced copy %0d cycles behind", gap));
    end
    check_memory("fenced copies");

    // A fenced copy whose first read is the word that the copy ahead of it wrote last,
    // taken 0 to 6 cycles after it. It walks the first copy's destination backwards
    // (read_after_write_word).
    begin
      longint closest;
      closest = -1;
      for (int gap = 0; gap <= 6; gap++) begin
        int first;
        int fenced;
        int last_byte;
        longint first_read;
        first = sent.size();
        last_byte = 21504 + 256 * gap + 235;
        d = unit_copy(FP8, 16384 + 1024 * gap + 128, 21504 + 256 * gap, 48);
        d.dst_stride[0] = 16'd5;
        d.sem = 6'd14;
        void'(send(d));
        wait (sent_state[first] != QUEUED);
        wait_cycles(gap);
        d = unit_copy(FP8, last_byte, 30720 + 256 * gap, 48);
        d.src_stride[0] = -16'sd5;
        d.fence = 1'b1;
        d.sem = 6'd15;
        fenced = send(d);
        wait_idle(4000, $sformatf("fenced copy reading the last write first, %0d cycles behind", gap));
        first_read = -1;
        for (int event_index = memory.first_read_index(sent_accept[fenced]); event_index < memory.read_log.size(); event_index++) begin
          if (memory.read_log[event_index].tile == sent_tile[fenced] && memory.read_log[event_index].word == last_byte / 4) begin
            first_read = memory.read_log[event_index].cycle;
            break;
          end
        end
        if (first_read < 0) begin
          fail($sformatf("the fenced copy %0d cycles behind never read the word that the copy ahead of it wrote last", gap));
        end else if (closest < 0 || first_read - memory.byte_cycle[last_byte] < closest) begin
          closest = first_read - memory.byte_cycle[last_byte];
        end
      end
      $display("FIGURE fenced_read_after_write_cycles %0d", closest);
      check_memory("fenced copies reading the last write first");
    end

    // A colliding descriptor and then an illegal one on each tile, with an in-place copy
    // behind them. The colliding one waits for its queued words and their credits while the
    // illegal one has nothing to wait for, and must still complete second
    // (colliding_then_illegal).
    begin
      int colliding [TILES];
      int illegal [TILES];
      int pairs;
      for (int n = 0; n < TILES; n++) begin
        d = unit_copy(FP32, 16384 + 1024 * n + 512, 26624 + 4 * n, 96);
        d.dst_stride[0] = 16'd32;
        d.sem = 6'(n);
        colliding[n] = send(d);
      end
      for (int n = 0; n < TILES; n++) begin
        d = unit_copy(FP32, 8192 + 2, 12288, 1024);
        d.sem = 6'(8 + n);
        illegal[n] = send(d);
      end
      for (int n = 0; n < TILES; n++) begin
        d = unit_copy(FP32, 0, 0, 4096);
        d.sem = 6'(n);
        void'(send(d));
      end
      wait_idle(8000, "colliding descriptors then illegal ones");
      pairs = 0;
      for (int n = 0; n < TILES; n++) begin
        if (sent_tile[colliding[n]] != sent_tile[illegal[n]]) begin
          continue;
        end
        pairs++;
        if (sent_record[illegal[n]] <= sent_record[colliding[n]]) begin
          fail($sformatf("tile %0d completed the illegal descriptor %0d before the colliding descriptor %0d dispatched ahead of it",
                         sent_tile[illegal[n]], illegal[n], colliding[n]));
        end
      end
      $display("FIGURE colliding_then_illegal_tiles %0d", pairs);
      if (pairs == 0) begin
        fail("no tile ran a colliding descriptor followed by an illegal one");
      end
      check_memory("colliding descriptors then illegal ones");
    end

    // Bunched credits: after a pause in a bank's writes its first credit comes back at the
    // four-cycle maximum, and the ones behind it in the cycles right after. Copies run as
    // fast as with every credit at the maximum, and scatters complete with every credit
    // accounted for (credit_order_bunched).
    for (int bunched = 0; bunched < 2; bunched++) begin
      real worst;
      string mode;
      mode = bunched ? "bunched_credit" : "late_credit";
      memory.credit_at_max = !bunched;
      memory.credit_bunched = bunched;
      memory.clear_figures();
      for (int n = 0; n < TILES; n++) begin
        d = unit_copy(FP32, 0, 0, 8192);
        d.sem = 6'(n);
        void'(send(d));
      end
      wait_idle(4000, bunched ? "copies with bunched credits" : "copies with credits at the maximum");
      worst = 1.0e9;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_write_rate(tile) < worst) begin
          worst = tile_write_rate(tile);
        end
      end
      $display("FIGURE %s_worst_tile_bytes_per_cycle %0.3f", mode, worst);
      if (worst < 31.0) begin
        fail($sformatf("a tile copied at %0.2f B/cycle with %s, below 31", worst, bunched ? "bunched credits" : "credits at the maximum"));
      end
    end
    for (int n = 0; n < TILES; n++) begin
      d = pair_scatter(1536 * n, 16384 + 1600 * n + 4 * (n % 2), 16);
      d.sem = 6'(n);
      void'(send(d));
    end
    wait_idle(20000, "two-bank scatters with bunched credits");
    for (int n = 0; n < TILES; n++) begin
      d = bank_scatter((n % 2 == 0) ? FP32 : BF16, 16384 + 960 * n, 1920 * n + 28 * (n % 2), 10, n % 2);
      d.sem = 6'(8 + n);
      void'(send(d));
    end
    wait_idle(20000, "one-bank scatters with bunched credits");
    check_memory("scatters with bunched credits");
    memory.credit_bunched = 1'b0;
    memory.credit_at_max = 1'b1;
    test_protocol_cases();
    check_everything("directed cases", 0, 15, 4);
  endtask

  // Queue-filling scatters. In the first kind every FP32 burst puts three words on each of
  // two banks, and in the second three words on one bank, so each bank gets two collided
  // words per burst while its write port drains one a cycle. Queues fill and the slot
  // ledger runs at its limit (issue_back_to_back_collided). Each descriptor walks all eight
  // banks, and each round sends one per tile.
  function automatic descriptor_t pair_scatter(int source, int destination, int rows);
    descriptor_t d;
    d = unit_copy(FP32, source, destination, 4);
    d.count[0] = 16'd6;
    d.count[1] = 16'(rows);
    d.count[2] = 16'd4;
    d.src_stride[1] = 16'd24;
    d.src_stride[2] = 16'(24 * rows);
    d.dst_stride[0] = 16'd16;
    d.dst_stride[1] = 16'd96;
    d.dst_stride[2] = 16'd4;
    return d;
  endfunction

  function automatic descriptor_t bank_scatter(logic [1:0] elem_type, int source, int destination, int rows, bit downward);
    descriptor_t d;
    int size;
    size = element_bytes(elem_type);
    d = unit_copy(elem_type, source, destination, size);
    d.count[0] = 16'd3;
    d.count[1] = 16'(rows);
    d.count[2] = 16'd8;
    d.src_stride[1] = 16'(3 * size);
    d.src_stride[2] = 16'(3 * size * rows);
    d.dst_stride[0] = 16'd32;
    d.dst_stride[1] = 16'd96;
    d.dst_stride[2] = downward ? -16'sd4 : 16'd4;
    return d;
  endfunction

  // Rows of two FP32 words 32 bytes apart, both in one bank
  function automatic descriptor_t bank_rows(int source, int destination, int rows);
    descriptor_t d;
    d = unit_copy(FP32, source, destination, 8);
    d.count[1] = 16'(rows);
    d.src_stride[1] = 16'd8;
    d.dst_stride[0] = 16'd32;
    d.dst_stride[1] = 16'd256;
    return d;
  endfunction

  task automatic test_collisions();
    int first;
    memory.configure(1'b0, 64'(seed) + 64'hD1);
    fill_memory(64'(seed) + 64'h3B);

    // Conflict-free FP32 copies of exactly eight full bursts, with the destination starting
    // at each word of a row in turn, so that every lane carries the first word of every
    // bank. Each round needs the credits of the round before it back.
    for (int offset = 0; offset < BANKS; offset++) begin
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        d = unit_copy(FP32, 1024 * n + 4 * ((n + 3 * offset) % BANKS), 16384 + 1024 * n + 4 * offset, 256);
        d.sem = 6'(16 + n);
        void'(send(d));
      end
      wait_idle(4000, $sformatf("copies starting at word %0d of a row", offset));
    end
    check_memory("copies starting at each word of a row");

    // Age limit, one bank at a time. Rows of two FP32 words 32 bytes apart put two words on
    // the bank, one of them queued, and in-place copies stream between and behind them, so
    // the bank's write port is never left free and only its age holds drain the queue.
    // The first five rows move the queue's fill point on, and the thirteen that come some
    // 200 cycles later wrap round the slots, so the later words sit in slots whose previous
    // words were queued about 256 cycles before. An age count that wraps there, or one
    // taken from the wrong slot, would make them look young. The later copies start on the
    // bank under test, so the hold must stop bursts whose first lane alone writes that bank.
    age_margin_worst = -1000;
    for (int bank = 0; bank < BANKS; bank++) begin
      int colliding [$];
      for (int n = 0; n < TILES; n++) begin
        colliding.push_back(send(bank_rows(29696 + 64 * n, 24576 + 2048 * (n / 4) + 64 * (n % 4) + 4 * bank, 5)));
      end
      for (int n = 0; n < TILES; n++) begin
        void'(send(unit_copy(FP32, 0, 0, 6336)));
      end
      for (int n = 0; n < TILES; n++) begin
        colliding.push_back(send(bank_rows(28672 + 128 * n, 16384 + 4096 * (n / 4) + 64 * (n % 4) + 4 * bank, 13)));
      end
      for (int n = 0; n < TILES; n++) begin
        void'(send(unit_copy(FP32, 8192 + 4 * bank, 8192 + 4 * bank, 8192)));
      end
      wait_idle(6000, $sformatf("collisions on bank %0d between in-place copies", bank));
      check_age_limit(colliding, 2, 1, $sformatf("collisions on bank %0d between in-place copies", bank));
    end
    $display("FIGURE age_limit_margin_cycles %0d", age_margin_worst);
    check_memory("collisions between in-place copies");

    for (int round = 0; round < 2; round++) begin
      first = sent.size();
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        d = pair_scatter(round * 16384 + 1536 * n, (1 - round) * 16384 + 1600 * n + 4 * (n % 2), 16);
        d.sem = 6'(n);
        void'(send(d));
      end
      wait_idle(20000, $sformatf("two-bank scatters, round %0d", round));
      check_memory($sformatf("two-bank scatters, round %0d", round));
      begin
        string tiles;
        tiles = "";
        for (int n = first; n < sent.size(); n++) begin
          tiles = {tiles, $sformatf(" %0d", sent_tile[n])};
        end
        note($sformatf("two-bank scatters of round %0d ran on tiles%s", round, tiles));
      end
    end

    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        logic [1:0] elem_type;
        elem_type = (n % 2 == 0) ? FP32 : BF16;
        d = bank_scatter(elem_type, round * 16384 + 960 * n, (1 - round) * 16384 + 1920 * n + 28 * (n % 2), 10, n % 2);
        d.sem = 6'(8 + n);
        void'(send(d));
      end
      wait_idle(20000, $sformatf("one-bank scatters, round %0d", round));
      check_memory($sformatf("one-bank scatters, round %0d", round));
    end

    // Credit pressure with every credit at the four-cycle maximum: the one-bank scatters
    // again, then on each tile a burst with two collided words in one bank followed by a
    // run of single-word bursts to that bank, one a cycle. Pops and issue of the bank
    // compete for its credits, and no write may leave without one (issue_last_credits).
    memory.configure(1'b1, 64'(seed) + 64'hD3);
    for (int n = 0; n < TILES; n++) begin
      descriptor_t d;
      d = bank_scatter((n % 2 == 0) ? BF16 : FP32, 960 * n, 16384 + 1920 * n + 28 * (n % 2), 10, n % 2);
      d.sem = 6'(8 + n);
      void'(send(d));
    end
    wait_idle(20000, "one-bank scatters with credits at the maximum");
    for (int n = 0; n < TILES; n++) begin
      descriptor_t d;
      d = unit_copy(FP32, 24576 + 256 * n, 8192 + 4 * n, 12);
      d.dst_stride[0] = 16'd32;
      d.sem = 6'(16 + n);
      void'(send(d));
    end
    for (int n = 0; n < TILES; n++) begin
      descriptor_t d;
      d = unit_copy(FP32, 12288 + 4 * n, 8192 + 96 + 4 * n, 384);
      d.src_stride[0] = 16'd32;
      d.dst_stride[0] = 16'd32;
      d.sem = 6'(16 + n);
      void'(send(d));
    end
    wait_idle(20000, "single-word bursts behind collided words, credits at the maximum");
    check_memory("credit pressure at the four-cycle maximum");
    check_everything("queue-filling scatters", 0, 23, 8);
  endtask

  // Schedules of the projected queue count. Each descriptor here runs alone on its tile,
  // which starts idle, so the cycle of every read and write follows from the burst rule,
  // the pipeline table and the count's update rule.
  int queue_depth = 16;
  burst_plan plans [int];
  int plans_compared = 0;
  int plans_alone = 0;

  localparam int SOURCE_TOP = 4096;

  // Each source row is written down one column of the destination, the next row one
  // element along. At a 2 mod 4 pitch the eight words of a burst fall in four banks, two
  // in each, so every burst queues one word in each of them.
  function automatic descriptor_t column_scatter(logic [1:0] elem_type, int length, int rows, int pitch);
    descriptor_t d;
    int size;
    size = element_bytes(elem_type);
    d = unit_copy(elem_type, 0, 0, size * length);
    d.count[1] = 16'(rows);
    d.src_stride[1] = 16'(size * length);
    d.dst_stride[0] = 16'(4 * pitch);
    d.dst_stride[1] = 16'(size);
    return d;
  endfunction

  // Sources go below SOURCE_TOP, where they may share words, and destinations above it,
  // clear of every other descriptor of the round. Strided destinations are sparse but
  // long, so a random base nearly always meets another one, and the first free word from
  // a random start is taken instead.
  function automatic bit place(ref descriptor_t d);
    int size;
    int bytes;
    int span;
    int word_offset;
    int candidates;
    int start;
    size = element_bytes(d.elem_type);
    bytes = int'(element_count(d)) * size;
    span = 0;
    for (int k = 0; k < 4; k++) begin
      span += (int'(d.count[k]) - 1) * stride_of(d.dst_stride[k]);
    end
    span += size;
    if (bytes > SOURCE_TOP || span > MEM_BYTES - SOURCE_TOP) begin
      return 1'b0;
    end
    d.src_base = 15'(32 * random.below((SOURCE_TOP - bytes) / 32 + 1));
    word_offset = size * random.below(4 / size);
    candidates = (MEM_BYTES - SOURCE_TOP - span - word_offset) / 4 + 1;
    start = random.below(candidates);
    for (int attempt = 0; attempt < candidates; attempt++) begin
      d.dst_base = 15'(SOURCE_TOP + 4 * ((start + attempt) % candidates) + word_offset);
      if (maker.footprint(d, 1'b0)) begin
        void'(maker.footprint(d, 1'b1));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int span_of(descriptor_t d);
    return int'(d.count[0]) * stride_of(d.dst_stride[0]);
  endfunction

  // Place a round's descriptors, those of the longest destination span first, and send
  // them in their own order with their plans
  function automatic void send_round(descriptor_t shapes [$], int late, string what);
    int order [$];
    bit placed [$];
    memory.clear_figures();
    foreach (shapes[k]) begin
      order.push_back(k);
      placed.push_back(1'b0);
    end
    for (int i = 1; i < order.size(); i++) begin
      for (int j = i; j > 0 && span_of(shapes[order[j]]) > span_of(shapes[order[j - 1]]); j--) begin
        int swap;
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    end
    maker.new_group();
    foreach (order[position]) begin
      descriptor_t d;
      d = shapes[order[position]];
      placed[order[position]] = place(d);
      shapes[order[position]] = d;
      if (!placed[order[position]]) begin
        fail($sformatf("%s: no room for %s", what, describe(d)));
      end
    end
    foreach (shapes[k]) begin
      if (placed[k]) begin
        send_planned(shapes[k], late);
      end
    end
  endfunction

  // One of nine shapes: FP32, BF16 or FP8 rows of 32, 64 or 128 elements. BF16 and FP8
  // rows share their words with the next one or three rows, so they keep the same four
  // banks loaded for two or four rows.
  function automatic descriptor_t scatter_shape(int shape, int pitch);
    logic [1:0] elem_type;
    int length;
    int rows;
    elem_type = (shape / 3 == 0) ? FP32 : ((shape / 3 == 1) ? BF16 : FP8);
    length = 32 << (shape % 3);
    case (elem_type)
      FP32: rows = random.range(1, 4);
      BF16: rows = 2 * random.range(1, 2);
      default: rows = 4 * random.range(1, 2);
    endcase
    return column_scatter(elem_type, length, rows, pitch);
  endfunction

  // Compare a descriptor's reads and writes with its plan: each burst's source words read
  // in one cycle, each fixed-path word written WRITE_LATENCY cycles after its read data,
  // each queued word later than that, and each bank's queued words in queue order. An
  // exact plan also gives the cycle of every read and write. Otherwise credits came back
  // at random beyond the window, and the plan, made for the earliest of them, only bounds
  // the issue cycles from below.
  function automatic void check_plan(int index, bit exact, string what);
    burst_plan plan;
    descriptor_t d;
    int tile;
    longint cycles [$];
    int words [$][$];
    longint start;
    int last_lane [BANKS];
    longint last_write [BANKS];
    longint lane_written [$];
    plan = plans[index];
    d = sent[index];
    tile = sent_tile[index];
    exact = exact && plan.wait_peak < AGE_GUARD && !plan.merges;

    // read requests of the tile, grouped by cycle
    for (int event_index = memory.first_read_index(sent_accept[index]); event_index < memory.read_log.size(); event_index++) begin
      if (memory.read_log[event_index].cycle > sent_record[index]) begin
        break;
      end
      if (memory.read_log[event_index].tile != tile) begin
        continue;
      end
      if (cycles.size() == 0 || cycles[cycles.size() - 1] != memory.read_log[event_index].cycle) begin
        int none [$];
        cycles.push_back(memory.read_log[event_index].cycle);
        words.push_back(none);
      end
      words[words.size() - 1].push_back(memory.read_log[event_index].word);
    end
    if (cycles.size() != plan.burst_first_element.size()) begin
      fail($sformatf("%s: descriptor %0d (%s) read in %0d cycles on tile %0d, against %0d bursts", what, index, describe(d),
                     cycles.size(), tile, plan.burst_first_element.size()));
      return;
    end
    start = cycles[0] - 1;

    // reads, burst by burst
    foreach (cycles[k]) begin
      int expected [$];
      for (int e = plan.burst_first_element[k]; e < plan.burst_first_element[k] + plan.burst_elements[k]; e++) begin
        bit seen;
        seen = 1'b0;
        foreach (expected[w]) begin
          if (expected[w] == plan.element_source[e] / 4) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          expected.push_back(plan.element_source[e] / 4);
        end
      end
      expected.sort();
      words[k].sort();
      if (!same_words(expected, words[k])) begin
        fail($sformatf("%s: descriptor %0d (%s) on tile %0d read %0d words in cycle %0d for burst %0d of %0d elements, which reads %0d",
                       what, index, describe(d), tile, words[k].size(), cycles[k], k, plan.burst_elements[k], expected.size()));
        return;
      end
      if (exact && cycles[k] - cycles[0] != plan.burst_issue[k]) begin
        fail($sformatf("%s: descriptor %0d (%s) on tile %0d issued burst %0d of %0d %0d cycles after its first, expected %0d at QUEUE_DEPTH %0d",
                       what, index, describe(d), tile, k, cycles.size(), cycles[k] - cycles[0], plan.burst_issue[k] - plan.burst_issue[0],
                       queue_depth));
        return;
      end
    end
    if (!exact && cycles[cycles.size() - 1] - cycles[0] + 1 < plan.issue_cycles()) begin
      fail($sformatf("%s: descriptor %0d (%s) on tile %0d issued its %0d bursts in %0d cycles, under the %0d that its credits and queues allow",
                     what, index, describe(d), tile, cycles.size(), cycles[cycles.size() - 1] - cycles[0] + 1, plan.issue_cycles()));
      return;
    end

    // writes, lane by lane, and then against the plan
    for (int b = 0; b < BANKS; b++) begin
      last_lane[b] = -1;
      last_write[b] = -1;
    end
    foreach (plan.lane_bank[l]) begin
      longint written;
      longint data_cycle;
      int burst;
      written = -1;
      burst = plan.lane_burst[l];
      data_cycle = cycles[burst] + 3;
      for (int e = plan.burst_first_element[burst]; e < plan.burst_first_element[burst] + plan.burst_elements[burst]; e++) begin
        if (plan.element_lane[e] != l) begin
          continue;
        end
        for (int offset = 0; offset < plan.size; offset++) begin
          int address;
          address = (plan.element_destination[e] + offset) & (MEM_BYTES - 1);
          if (memory.byte_tile[address] != tile || memory.byte_cycle[address] < cycles[0]
              || written >= 0 && memory.byte_cycle[address] != written) begin
            string outcome;
            outcome = (memory.byte_cycle[address] < cycles[0]) ? "was not written" : "was written apart from its word";
            fail($sformatf("%s: descriptor %0d (%s) on tile %0d: byte %04h of lane %0d of burst %0d (bank %0d) %s, last by tile %0d in cycle %0d",
                           what, index, describe(d), tile, address, l, burst, plan.lane_bank[l], outcome,
                           memory.byte_tile[address], memory.byte_cycle[address]));
            return;
          end
          written = memory.byte_cycle[address];
        end
      end
      if (!plan.lane_queued[l] && written - data_cycle != WRITE_LATENCY) begin
        fail($sformatf("%s: descriptor %0d (%s) on tile %0d: the fixed-path word of bank %0d in burst %0d left %0d cycles after its read data, not %0d",
                       what, index, describe(d), tile, plan.lane_bank[l], burst, written - data_cycle, WRITE_LATENCY));
        return;
      end
      if (plan.lane_queued[l] && written - data_cycle <= WRITE_LATENCY) begin
        fail($sformatf("%s: descriptor %0d (%s) on tile %0d: a queued word of bank %0d in burst %0d left %0d cycles after its read data, no later than the fixed path",
                       what, index, describe(d), tile, plan.lane_bank[l], burst, written - data_cycle));
        return;
      end
      if (plan.lane_queued[l]) begin
        int bank;
        bank = plan.lane_bank[l];
        if (last_write[bank] >= written) begin
          fail($sformatf("%s: descriptor %0d (%s) on tile %0d: bank %0d wrote queued word %0d in cycle %0d, not after word %0d queued ahead of it (cycle %0d)",
                         what, index, describe(d), tile, bank, l, written, last_lane[bank], last_write[bank]));
          return;
        end
        last_lane[bank] = l;
        last_write[bank] = written;
      end
      lane_written.push_back(written);
    end
    foreach (lane_written[l]) begin
      if (exact && lane_written[l] - start != plan.lane_write[l]) begin
        fail($sformatf("%s: descriptor %0d (%s) on tile %0d: %s word of bank %0d in burst %0d written %0d cycles after the first issue, expected %0d at QUEUE_DEPTH %0d",
                       what, index, describe(d), tile, plan.lane_queued[l] ? "queued" : "fixed-path", plan.lane_bank[l],
                       plan.lane_burst[l], lane_written[l] - start, plan.lane_write[l], queue_depth));
        return;
      end
    end
    plans_compared += exact;
  endfunction

  function automatic bit same_words(int first [$], int second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[k]) begin
      if (first[k] != second[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The first read of a descriptor that has started, or -1. Sources of one round may
  // share words, so the read must also be its tile's first since the figures were cleared.
  function automatic longint first_read_of(int index, output int tile);
    int word;
    tile = -1;
    if (sent_accept[index] < 0) begin
      return -1;
    end
    word = plans[index].element_source[0] / 4;
    for (int event_index = memory.first_read_index(sent_accept[index]); event_index < memory.read_log.size(); event_index++) begin
      if (memory.read_log[event_index].word == word) begin
        tile = memory.read_log[event_index].tile;
        if (memory.tile_first_read[tile] != memory.read_log[event_index].cycle) begin
          tile = -1;
          return -1;
        end
        return memory.read_log[event_index].cycle;
      end
    end
    return -1;
  endfunction

  // Each byte written exactly as many times as the descriptors from first write it
  function automatic void check_write_counts(int first, string what);
    int expected [MEM_BYTES];
    int mismatches;
    for (int address = 0; address < MEM_BYTES; address++) begin
      expected[address] = 0;
    end
    for (int index = first; index < sent.size(); index++) begin
      descriptor_t d;
      d = sent[index];
      if (!is_legal(d) || sent_state[index] == LOST) begin
        continue;
      end
      for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
        for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
          for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
            for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
              for (int offset = 0; offset < element_bytes(d.elem_type); offset++) begin
                expected[(destination_address(d, i0, i1, i2, i3) + offset) & (MEM_BYTES - 1)]++;
              end
            end
          end
        end
      end
    end
    mismatches = 0;
    for (int address = 0; address < MEM_BYTES; address++) begin
      if (memory.byte_writes[address] != expected[address]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: byte %04h was written %0d times, expected %0d (last by tile %0d in cycle %0d)", what, address,
                         memory.byte_writes[address], expected[address], memory.byte_tile[address], memory.byte_cycle[address]));
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d bytes were written a wrong number of times in all", what, mismatches));
    end
  endfunction

  // Send one round, at most one descriptor per tile, each with its plan. Nothing else is
  // in flight, so dispatch gives each a tile of its own.
  function automatic void send_planned(descriptor_t d, int late);
    burst_plan plan;
    int index;
    plan = new(d);
    foreach (plan.element_destination[e]) begin
      for (int offset = 0; offset < plan.size; offset++) begin
        memory.write_budget[(plan.element_destination[e] + offset) & (MEM_BYTES - 1)]++;
      end
    end
    plan.schedule(queue_depth, late);
    index = send(d);
    plans[index] = plan;
  endfunction

  task automatic finish_round(int first, bit exact, string what);
    bit shared [int];

    // A round that stops is compared with its plans before the run ends, since they tell
    // which word went missing.
    last_progress = cycle;
    while ((send_queue.size() != 0 || link_busy || outstanding.size() != 0) && cycle - last_progress < HANG_CYCLES) begin
      @(posedge clk);
    end
    if (outstanding.size() != 0) begin
      for (int index = first; index < sent.size(); index++) begin
        int tile;
        if (sent_state[index] != ACCEPTED || !plans.exists(index) || first_read_of(index, tile) < 0) begin
          continue;
        end
        sent_tile[index] = tile;
        sent_record[index] = cycle;
        check_plan(index, exact, $sformatf("%s, stopped", what));
      end
    end
    wait_idle(20000, what);
    for (int index = first; index < sent.size(); index++) begin
      for (int other = first; other < sent.size(); other++) begin
        if (other != index && sent_tile[other] == sent_tile[index]) begin
          shared[index] = 1'b1;
        end
      end
    end
    for (int index = first; index < sent.size(); index++) begin
      if (!plans.exists(index) || shared.exists(index) || sent_state[index] != COMPLETED) begin
        continue;
      end
      plans_alone++;
      check_plan(index, exact, what);
    end
    check_write_counts(first, what);
    memory.clear_write_counts();
  endtask

  // A round shares one 2 mod 4 pitch, from 6 to 22 words, so that its destinations can
  // interleave. Patterns of two pitches meet wherever their spans overlap.
  function automatic int round_pitch();
    return 4 * random.range(1, 5) + 2;
  endfunction

  task automatic scatter_round(int shape_base, int late, bit exact, string what);
    int first;
    int pitch;
    descriptor_t shapes [$];
    first = sent.size();
    pitch = round_pitch();
    for (int n = 0; n < TILES; n++) begin
      descriptor_t d;
      d = scatter_shape((shape_base + n) % 9, pitch);
      d.sem = 6'(n);
      shapes.push_back(d);
    end
    send_round(shapes, late, what);
    finish_round(first, exact, what);
  endtask

  // The pipeline model's counterexamples for the projected count, as bench cases: a
  // decrement in a bank that the burst writes, a decrement at zero, and the pop bit a
  // stage early or late. Each descriptor runs on an idle tile against its plan, with
  // credits at the four-cycle maximum and then at random in the window.
  task automatic test_protocol_cases();
    memory.clear_write_counts();
    memory.budget_armed = 1'b1;
    plans_compared = 0;
    plans_alone = 0;
    for (int mode = 0; mode < 2; mode++) begin
      int first;
      descriptor_t d;
      string credits;
      credits = (mode == 0) ? "credits at the maximum" : "random credits";
      memory.credit_at_max = (mode == 0);

      // decrement in a written bank
      memory.clear_figures();
      first = sent.size();
      d = unit_copy(FP32, 16'h0000, 16'h4000, 256);
      d.dst_stride[0] = 16'd32;
      send_planned(d, 0);
      d = unit_copy(FP32, 16'h1000, 16'h5000, 512);
      d.dst_stride[0] = 16'd40;
      send_planned(d, 0);
      finish_round(first, 1'b1, $sformatf("one-bank scatter and a row at a pitch of 10 words, %s", credits));

      // pop bit a stage off
      memory.clear_figures();
      first = sent.size();
      d = unit_copy(FP32, 16'h0000, 16'h4000, 8);
      d.count[1] = 16'd8;
      d.src_stride[1] = 16'd8;
      d.dst_stride[0] = 16'd32;
      d.dst_stride[1] = 16'd80;
      send_planned(d, 0);
      finish_round(first, 1'b1, $sformatf("rows alternating between banks 0 and 4, %s", credits));

      // decrement at zero, with the block idle before and after
      for (int pass = 0; pass < 2; pass++) begin
        longint requests;
        requests = memory.requests_total;
        wait_cycles(100);
        if (memory.requests_total != requests) begin
          fail($sformatf("%0d memory requests in 100 cycles with no descriptor in the block (%s)", memory.requests_total - requests,
                         credits));
        end
        if (pass == 0) begin
          memory.clear_figures();
          first = sent.size();
          send_planned(unit_copy(FP32, 16'h0000, 16'h4000, 256), 0);
          d = unit_copy(FP32, 16'h1000, 16'h6000, 256);
          d.dst_stride[0] = 16'd32;
          send_planned(d, 0);
          finish_round(first, 1'b1, $sformatf("a copy and a one-bank scatter after 100 idle cycles, %s", credits));
        end
      end
    end
    memory.budget_armed = 1'b0;
    memory.credit_at_max = 1'b1;
    $display("FIGURE protocol_cases_compared %0d", plans_compared);
    if (plans_compared != plans_alone || plans_alone != 10) begin
      fail($sformatf("%0d of %0d protocol-model cases were compared cycle by cycle with their plans", plans_compared, plans_alone));
    end
    check_memory("protocol-model cases");
  endtask

  // Queue-filling scatters at 2 mod 4 pitches, with credits at the four-cycle maximum, at
  // random within the window and bunched
  task automatic test_queue_fill();
    int first;
    memory.configure(1'b1, 64'(seed) + 64'hE1);
    memory.budget_armed = 1'b1;
    plans_compared = 0;
    plans_alone = 0;
    fill_memory(64'(seed) + 64'h4D);
    memory.clear_write_counts();
    for (int mode = 0; mode < 3; mode++) begin
      string name;
      name = (mode == 0) ? "credits at the maximum" : ((mode == 1) ? "random credits" : "bunched credits");
      memory.credit_at_max = (mode == 0);
      memory.credit_bunched = (mode == 2);
      for (int round = 0; round < 3; round++) begin
        scatter_round(8 * round + mode, 0, 1'b1, $sformatf("queue-filling scatters with %s, round %0d", name, round));
      end
      check_memory($sformatf("queue-filling scatters with %s", name));
    end

    // The rows of the specification's example: FP32 at a pitch of 10 words, rows of 128,
    // 64 and 32 elements alone, the 8 x 128 tile of the mixed-stride workload, and BF16 and
    // FP8 rows of 128 on the same four banks for two and four rows. At a pitch of 12 words
    // a burst is cut to six elements, three in each of two banks, so both write ports of
    // a queue are used in every burst.
    memory.credit_at_max = 1'b1;
    memory.credit_bunched = 1'b0;
    first = sent.size();
    begin
      descriptor_t shapes [$];
      shapes.push_back(column_scatter(FP32, 128, 1, 10));
      shapes.push_back(column_scatter(FP32, 64, 1, 10));
      shapes.push_back(column_scatter(FP32, 32, 1, 10));
      shapes.push_back(column_scatter(FP32, 128, 8, 10));
      shapes.push_back(column_scatter(BF16, 128, 2, 10));
      shapes.push_back(column_scatter(FP8, 128, 4, 10));
      shapes.push_back(column_scatter(FP32, 96, 1, 12));
      shapes.push_back(column_scatter(BF16, 96, 2, 12));
      foreach (shapes[k]) begin
        shapes[k].sem = 6'(8 + k);
      end
      send_round(shapes, 0, "rows at pitches of 10 and 12 words");
    end
    finish_round(first, 1'b1, "rows at pitches of 10 and 12 words");
    for (int k = 0; k < 8; k++) begin
      int index;
      longint first_read;
      longint last_read;
      string type_name;
      index = first + k;
      first_read = -1;
      last_read = -1;
      for (int event_index = memory.first_read_index(sent_accept[index]); event_index < memory.read_log.size(); event_index++) begin
        if (memory.read_log[event_index].cycle > sent_record[index]) begin
          break;
        end
        if (memory.read_log[event_index].tile == sent_tile[index]) begin
          if (first_read < 0) begin
            first_read = memory.read_log[event_index].cycle;
          end
          last_read = memory.read_log[event_index].cycle;
        end
      end
      type_name = (sent[index].elem_type == FP32) ? "fp32" : ((sent[index].elem_type == BF16) ? "bf16" : "fp8");
      $display("FIGURE pitch%0d_%s_%0dx%0d_issue_cycles %0d", stride_of(sent[index].dst_stride[0]) / 4, type_name,
               sent[index].count[1], sent[index].count[0], last_read - first_read + 1);
      $display("FIGURE pitch%0d_%s_%0dx%0d_bytes_per_issue_cycle %0.2f", stride_of(sent[index].dst_stride[0]) / 4, type_name,
               sent[index].count[1], sent[index].count[0], real'(byte_count(sent[index])) / real'(last_read - first_read + 1));
    end
    check_memory("rows at pitches of 10 and 12 words");

    $display("FIGURE queue_fill_plans_compared %0d", plans_compared);
    if (plans_compared < plans_alone || plans_alone < 60) begin
      fail($sformatf("only %0d of %0d descriptors were compared cycle by cycle with their plans", plans_compared, plans_alone));
    end
    memory.budget_armed = 1'b0;
    check_everything("queue-filling scatters", 0, 15, 6);
  endtask

  // Credits later than the interface's window. Issue stalls and pops wait, so copies and
  // scatters slow down as the credit loop grows, and every word is still written once.
  task automatic test_late_credit();
    int lates [4] = '{8, 9, 12, 20};
    int open_peak;
    memory.configure(1'b1, 64'(seed) + 64'hF1);
    memory.budget_armed = 1'b1;
    plans_compared = 0;
    plans_alone = 0;
    fill_memory(64'(seed) + 64'h5B);
    memory.clear_write_counts();

    // Copies: 24 credits against a loop of 16 cycles plus the delay
    foreach (lates[k]) begin
      int first;
      real worst;
      real bound;
      memory.credit_late_low = lates[k];
      memory.credit_late_high = lates[k];
      memory.clear_figures();
      maker.new_group();
      first = sent.size();
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        d = unit_copy(FP32, 256 * n, SOURCE_TOP + 2048 * n, 2048);
        d.sem = 6'(n);
        send_planned(d, lates[k]);
      end
      finish_round(first, 1'b1, $sformatf("copies with credits %0d cycles late", lates[k]));
      worst = 1.0e9;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_write_rate(tile) < worst) begin
          worst = tile_write_rate(tile);
        end
      end
      bound = 32.0 * real'(WRITE_CREDITS) / real'(CREDIT_LOOP + lates[k]);
      bound = bound > 32.0 ? 32.0 : bound;
      $display("FIGURE late%0d_copy_worst_tile_bytes_per_cycle %0.3f", lates[k], worst);
      $display("FIGURE late%0d_copy_steady_bytes_per_cycle %0.3f", lates[k], bound);
    end
    check_memory("copies with late credits");

    // Queue-filling scatters, with a fixed delay and with delays drawn from 1 to 20
    for (int k = 1; k < 4; k++) begin
      memory.credit_late_low = lates[k];
      memory.credit_late_high = lates[k];
      scatter_round(3 * k, lates[k], 1'b1, $sformatf("queue-filling scatters with credits %0d cycles late", lates[k]));
    end
    memory.credit_late_low = 1;
    memory.credit_late_high = 20;
    for (int round = 0; round < 2; round++) begin
      scatter_round(4 * round + 1, 1, 1'b0, $sformatf("queue-filling scatters with credits 1 to 20 cycles late, round %0d", round));
    end
    check_memory("queue-filling scatters with late credits");

    // Rows of eight FP32 elements at a 2 mod 4 pitch, each starting an odd number of words
    // after the last, alternate between the even and odd banks, so each bank writes in
    // every cycle, half of it from its queue. With credits 20 cycles late all eight banks
    // run out of credits together, and bursts and pops take each credit as it comes back.
    begin
      int first;
      descriptor_t shapes [$];
      memory.credit_late_low = 20;
      memory.credit_late_high = 20;
      memory.clear_figures();
      first = sent.size();
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        d = column_scatter(FP32, 8, 32, 6);
        d.dst_stride[1] = 16'(4 * (8 * int'(d.dst_stride[0]) / 4 + 1));
        d.sem = 6'(n);
        shapes.push_back(d);
      end
      send_round(shapes, 20, "alternating rows with credits 20 cycles late");
      finish_round(first, 1'b1, "alternating rows with credits 20 cycles late");
      open_peak = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (memory.tile_open_peak[tile] > open_peak) begin
          open_peak = memory.tile_open_peak[tile];
        end
      end
      $display("FIGURE open_words_peak %0d", open_peak);
      check_memory("alternating rows with late credits");
    end
    $display("FIGURE late_credit_plans_compared %0d", plans_compared);
    memory.budget_armed = 1'b0;
    check_everything("late credits", 0, 15, 6);
  endtask

  // rst_n in mid-traffic while queues are full, then the same kind of traffic again. A
  // tile that kept a projected count, a queued word or a pop bit across the reset would
  // run the new descriptors off their plans or write a stale word.
  task automatic test_reset_full();
    memory.configure(1'b0, 64'(seed) + 64'hC7);
    memory.budget_armed = 1'b1;
    plans_compared = 0;
    plans_alone = 0;
    fill_memory(64'(seed) + 64'h6F);
    memory.clear_write_counts();
    for (int variant = 0; variant < 3; variant++) begin
      int first;
      int late;
      int full_tiles;
      longint waited;
      int pitch;
      descriptor_t shapes [$];
      string what;
      what = (variant == 0) ? "rst_n with full queues"
           : (variant == 1) ? "rst_n with full queues and credits 20 cycles late" : "rst_n while queues drain after the last issue";
      late = (variant == 1) ? 20 : 0;
      memory.credit_late_low = late;
      memory.credit_late_high = late;
      memory.clear_figures();
      first = sent.size();
      shapes.delete();
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        d = (n % 2 == 0) ? column_scatter(FP8, 128, 4, 10) : column_scatter(BF16, 128, 2, 10);
        d.sem = 6'(n);
        shapes.push_back(d);
      end
      send_round(shapes, late, what);

      // Wait for a cycle in which the plans put most tiles at a full queue, or past their
      // last issue with words still queued, for the whole of the reset's entry.
      waited = 0;
      full_tiles = 0;
      while (waited < 2000) begin
        full_tiles = 0;
        for (int index = first; index < sent.size(); index++) begin
          int tile;
          burst_plan plan;
          longint started;
          int offset;
          bit hit;
          plan = plans[index];
          started = first_read_of(index, tile);
          if (started < 0) begin
            continue;
          end
          offset = int'(memory.cycle - started + 1);
          hit = 1'b1;
          if (variant < 2) begin
            for (int k = 0; k <= RESET_ENTRY_CYCLES + 4; k++) begin
              hit = hit && plan.peak_at(offset + k) >= queue_depth - 1;
            end
          end else begin
            hit = offset + RESET_ENTRY_CYCLES >= plan.issue_cycles() - 2 && offset + RESET_ENTRY_CYCLES <= plan.issue_cycles() + 2;
          end
          full_tiles += hit;
        end
        if (full_tiles >= ((variant < 2) ? TILES / 2 : 2)) begin
          break;
        end
        @(posedge clk);
        waited++;
      end
      $display("FIGURE reset_full_%0d_tiles %0d", variant, full_tiles);
      if (full_tiles < ((variant < 2) ? TILES / 2 : 2)) begin
        fail($sformatf("%s: too few tiles were at the planned point when rst_n fell (%0d)", what, full_tiles));
      end

      // The memory may leave reset up to 20 cycles after rst_n, and credits restart on
      // both sides. The next round waits on the link through the reset.
      memory.release_delay = (variant == 1) ? RESET_RECOVERY_CYCLES : 0;
      assert_rst_n();
      wait_cycles(RESET_ENTRY_CYCLES + 2);
      memory.clear_write_counts();
      memory.credit_late_low = 0;
      memory.credit_late_high = 0;
      memory.clear_figures();
      first = sent.size();
      shapes.delete();
      pitch = round_pitch();
      for (int n = 0; n < TILES; n++) begin
        descriptor_t d;
        d = scatter_shape((3 * variant + n) % 9, pitch);
        d.sem = 6'(n);
        shapes.push_back(d);
      end
      send_round(shapes, 0, $sformatf("traffic after %s", what));
      release_rst_n();
      finish_round(first, 1'b1, $sformatf("traffic after %s", what));
      memory.release_delay = 0;
      check_memory(what);
      check_semaphores(0, 7);
      check_log(4);
    end
    $display("FIGURE reset_full_plans_compared %0d", plans_compared);
    if (plans_compared < 3 * TILES * 3 / 4) begin
      fail($sformatf("only %0d descriptors after the resets were compared with their plans", plans_compared));
    end
    memory.budget_armed = 1'b0;
    check_everything("resets with full queues", 0, 15, 4);
  endtask

  // Memory BIST: a clean run, a run under traffic, runs against APB accesses, and seeded
  // stuck bits
  task automatic test_bist();
    logic [7:0] status;
    int race_answered;
    int race_refused;
    longint cycles;
    logic [31:0] data;
    bit error;
    memory.configure(1'b0, 64'(seed) + 64'h91);
    fill_memory(64'(seed) + 64'h57);

    for (int index = 0; index < 20; index++) begin
      void'(send(maker.make(256, 10, 0, 0, 16, 5)));
    end
    wait_idle(8000, "traffic before BIST");

    // a run on an idle block, with the log unreadable meanwhile
    fork
      mbist_run("idle BIST", status, cycles);
      begin
        wait (bist_restart_pending);
        wait_cycles(30);
        apb.expect_read(REG_STATUS, 32'h0100_0000, 32'h0100_0000, "STATUS BIST bit during a run");
        apb.read(REG_LOG_LO, data, error);
        if (!error) begin
          fail("LOG_LO read completed without pslverr during memory BIST");
        end
        apb.read(REG_LOG_HI, data, error);
        if (!error) begin
          fail("LOG_HI read completed without pslverr during memory BIST");
        end
      end
    join
    $display("FIGURE bist_cycles %0d", cycles);
    if (status != 8'b0000_0010) begin
      fail($sformatf("idle BIST ended with status %08b, expected done alone", status));
    end
    apb.expect_read(REG_LOG_COUNT, 32'h0, 32'hFFFF_FFFF, "LOG_COUNT after BIST");
    check_status(32'h0, 32'hFFFF_FFFF, "STATUS after BIST");
    check_semaphores(0, 15);
    check_err_count();
    for (int index = 0; index < 10; index++) begin
      void'(send(maker.make(256, 10, 0, 0, 16, 5)));
    end
    wait_idle(8000, "traffic after BIST");
    check_log(6);

    // a run requested under live traffic loses no descriptor and moves no data of its own
    fill_memory(64'(seed) + 64'h59);
    maker.new_group();
    group_break = 1'b1;
    desc_gap_percent = 20;
    for (int index = 0; index < 70; index++) begin
      void'(send(maker.make(512, 8, 3, 0, 16, 5)));
    end
    wait_cycles(150);
    fork
      mbist_run("BIST under traffic", status, cycles);
      begin
        wait (bist_restart_pending);
        bist_watch = 1'b1;
        wait (outstanding.size() == 0);
        wait_cycles(2);
        memory_watch = bist_restart_pending;
        wait (!bist_restart_pending);
        memory_watch = 1'b0;
        bist_watch = 1'b0;
      end
    join
    if (status != 8'b0000_0010) begin
      fail($sformatf("BIST under traffic ended with status %08b, expected done alone", status));
    end
    desc_gap_percent = 0;
    check_everything("BIST under traffic", 0, 15, 6);

    // A request raised while a log read or a semaphore write is in flight, its Update-DR
    // swept across the access. A log read that the request overtakes completes with
    // pslverr, and one that completes without it returns the entry as it was before the run.
    race_answered = 0;
    race_refused = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] read_data;
      bit read_error;
      int entry;
      for (int index = 0; index < 3; index++) begin
        void'(send(maker.make(128, 0, 0, 0, 16, 5)));
      end
      wait_idle(8000, "traffic before a BIST request against an APB access");
      entry = (log_count_model - 2) & (LOG_ENTRIES - 1);
      apb.expect_write(REG_LOG_INDEX, 32'(entry), 4'hF, "LOG_INDEX");
      fork
        mbist_run($sformatf("BIST requested against APB access %0d", trial), status, cycles);
        begin
          do begin
            @(posedge tck);
          end while (!tap.in_shift_dr());
          #(160.0 + 10.0 * trial);
          if (trial % 4 == 3) begin
            write_semaphore(trial, 16'(16'hB000 + trial));
          end else begin
            apb.read(REG_LOG_LO, read_data, read_error);
            if (read_error) begin
              race_refused++;
            end else begin
              race_answered++;
            end
            if (!read_error && read_data != log_model[entry][31:0]) begin
              fail($sformatf("LOG_LO read against BIST request %0d returned %08h without pslverr, expected %08h", trial, read_data,
                             log_model[entry][31:0]));
            end
          end
        end
      join
      if (status != 8'b0000_0010) begin
        fail($sformatf("BIST requested against APB access %0d ended with status %08b, expected done alone", trial, status));
      end
    end
    $display("FIGURE bist_race_reads_answered %0d", race_answered);
    $display("FIGURE bist_race_reads_refused %0d", race_refused);
    check_semaphores(0, 15);

    // seeded stuck bits: the log SRAM, then both descriptor SRAMs at one address
    sgdma_sram_seed_pkg::stuck_instance = "";
    sgdma_sram_seed_pkg::stuck_width = 64;
    sgdma_sram_seed_pkg::stuck_address = 37;
    sgdma_sram_seed_pkg::stuck_bit = 13;
    sgdma_sram_seed_pkg::stuck_value = 1'b1;
    sgdma_sram_seed_pkg::stuck_enable = 1'b1;
    mbist_run("BIST with a stuck bit in the log SRAM", status, cycles);
    if (status != 8'b0010_0110) begin
      fail($sformatf("BIST with a stuck bit in the log SRAM ended with status %08b, expected done, fail and the log SRAM", status));
    end
    sgdma_sram_seed_pkg::stuck_width = 128;
    sgdma_sram_seed_pkg::stuck_address = 200;
    sgdma_sram_seed_pkg::stuck_bit = 100;
    sgdma_sram_seed_pkg::stuck_value = 1'b0;
    mbist_run("BIST with a stuck bit in both descriptor SRAMs", status, cycles);
    if (status != 8'b0001_1110) begin
      fail($sformatf("BIST with a stuck bit in both descriptor SRAMs ended with status %08b, expected done, fail and both", status));
    end
    sgdma_sram_seed_pkg::stuck_enable = 1'b0;
    mbist_run("BIST after the stuck bit is removed", status, cycles);
    if (status != 8'b0000_0010) begin
      fail($sformatf("BIST after removing the stuck bit ended with status %08b, expected done alone", status));
    end
    for (int index = 0; index < 10; index++) begin
      void'(send(maker.make(256, 10, 0, 0, 16, 5)));
    end
    check_everything("traffic after the stuck-bit runs", 0, 15, 6);
  endtask

  // An APB access across a reset completes once both resets have ended.
  task automatic access_across(input bit write, input logic [11:0] address, input logic [31:0] value, output logic [31:0] data,
                               output bit error, output realtime ended);
    if (write) begin
      apb.write(address, value, 4'hF, error);
      data = value;
    end else begin
      apb.read(address, data, error);
    end
    ended = $realtime;
  endtask

  // Each reset alone in mid-traffic at its minimum length, then both together, and a TMS
  // reset under traffic, each followed by an access in the first cycle after it ends
  task automatic test_reset();
    logic [31:0] data;
    bit error;
    realtime ended;
    realtime released;
    memory.configure(1'b0, 64'(seed) + 64'hA1);
    fill_memory(64'(seed) + 64'h33);
    desc_gap_percent = 10;

    // rst_n alone, with an APB read in flight and descriptors waiting on the link
    for (int index = 0; index < 60; index++) begin
      void'(send(maker.make(256, 8, 3, 0, 48, 5)));
    end
    wait_cycles(300);
    fork
      access_across(1'b0, REG_VERSION, 0, data, error, ended);
      begin
        wait (apb_psel);
        wait_cycles(random.range(2, 20));
        assert_rst_n();
        for (int index = 0; index < 4; index++) begin
          void'(send(maker.make(256, 8, 0, 0, 48, 5)));
        end
        release_rst_n();
        released = $realtime;
        if (!link_busy) begin
          fail("no descriptor waiting on the link when rst_n rose");
        end
      end
    join
    if (error || data != VERSION_VALUE || ended < released) begin
      fail($sformatf("APB read across rst_n returned %08h with pslverr %0d, ending %0.1f ns after the reset ended", data, error,
                     ended - released));
    end
    $display("FIGURE reset_to_ready_cycles %0d", ready_after_reset);
    apb.expect_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after rst_n");
    wait_idle(20000, "traffic after rst_n");
    check_memory("rst_n in mid-traffic");
    check_semaphores(0, 63);
    check_err_count();
    check_log(4);

    // rst_n alone again, with an APB access started in the first pclk cycle after it
    for (int index = 0; index < 30; index++) begin
      void'(send(maker.make(256, 8, 3, 0, 48, 5)));
    end
    wait_cycles(120);
    pulse_rst_n();
    apb.expect_read(REG_SEM + 12'd4 * 12'd50, 32'h0, 32'hFFFF_FFFF, "SEM[50] in the first pclk cycle after rst_n");
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION after rst_n");
    wait_idle(20000, "traffic after the second rst_n");
    check_memory("second rst_n in mid-traffic");

    // presetn alone: the clk side keeps running, and a write in flight takes effect
    for (int index = 0; index < 40; index++) begin
      void'(send(maker.make(256, 8, 3, 0, 48, 5)));
    end
    wait_cycles(200);
    fork
      begin
        access_across(1'b1, REG_SEM + 12'd4 * 12'd60, 32'h0000_6A6A, data, error, ended);
        sem_model[60] = 16'h6A6A;
      end
      begin
        wait (apb_psel);
        wait_cycles(random.range(2, 20));
        pulse_presetn();
        released = $realtime;
      end
    join
    if (error || ended < released) begin
      fail($sformatf("APB write across presetn ended with pslverr %0d, %0.1f ns after the reset ended", error, ended - released));
    end
    apb.expect_read(REG_SEM + 12'd4 * 12'd60, 32'h0000_6A6A, 32'hFFFF_FFFF, "SEM[60] written across presetn");
    wait_idle(20000, "traffic across presetn");
    check_everything("presetn in mid-traffic", 0, 63, 4);

    // presetn alone with an access started in the first pclk cycle after it ends
    pulse_presetn();
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION in the first pclk cycle after presetn");

    // both together, each at its minimum length
    for (int index = 0; index < 40; index++) begin
      void'(send(maker.make(256, 8, 3, 0, 48, 5)));
    end
    wait_cycles(250);
    fork
      access_across(1'b1, REG_SEM + 12'd4 * 12'd61, 32'h0000_1111, data, error, ended);
      begin
        wait (apb_psel);
        wait_cycles(3);
        fork
          pulse_rst_n();
          pulse_presetn();
        join
        released = $realtime;
      end
    join
    if (error || ended < released) begin
      fail($sformatf("APB write across both resets ended with pslverr %0d, %0.1f ns after the resets ended", error, ended - released));
    end
    apb.read(REG_SEM + 12'd4 * 12'd61, data, error);
    if (error || (data != 32'h0 && data != 32'h1111)) begin
      fail($sformatf("SEM[61] written across rst_n reads %08h with pslverr %0d, expected 0 or 1111", data, error));
    end
    sem_model[61] = data[15:0];
    wait_idle(20000, "traffic after both resets");
    check_everything("both resets in mid-traffic", 0, 63, 4);

    // rst_n with credits owed, and the memory leaving reset RESET_RECOVERY_CYCLES after
    // rst_n rises, as late as the tiles' own reset path allows. No request may reach it
    // before then. Copies waiting on the link start as soon as the block is ready, and at
    // the four-cycle credit maximum a tile only keeps full rate with 16 or more credits per
    // bank, so credits lost or kept across the reset show as a slower copy
    // (reset_memory_last).
    begin
      real worst;
      memory.configure(1'b1, 64'(seed) + 64'hA3);
      for (int n = 0; n < TILES; n++) begin
        void'(send(unit_copy(FP32, 0, 0, 16384)));
      end
      wait_cycles(300);
      if (memory.ports_idle()) begin
        fail("no credit owed and no read in flight when rst_n fell for the late memory");
      end
      memory.release_delay = RESET_RECOVERY_CYCLES;
      assert_rst_n();
      wait_cycles(RESET_ENTRY_CYCLES + 2);
      for (int n = 0; n < TILES; n++) begin
        void'(send(unit_copy(FP32, 0, 0, 16384)));
      end
      memory.clear_figures();
      release_rst_n();
      wait (memory.requests_total != 0);
      $display("FIGURE late_memory_first_request_cycles %0d", cycle - rst_rise_cycle);
      wait_idle(20000, "copies after rst_n with the memory leaving reset late");
      memory.release_delay = 0;
      worst = 1.0e9;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_write_rate(tile) < 31.0) begin
          fail($sformatf("after rst_n with credits owed, tile %0d wrote %0d bytes at %0.2f B/cycle with credits at the maximum, below 31",
                         tile, memory.tile_bytes[tile], tile_write_rate(tile)));
        end
        if (tile_write_rate(tile) < worst) begin
          worst = tile_write_rate(tile);
        end
      end
      $display("FIGURE late_memory_worst_tile_bytes_per_cycle %0.3f", worst);
      check_memory("rst_n with credits owed and the memory leaving reset late");
      memory.configure(1'b0, 64'(seed) + 64'hA5);
    end

    // TMS reset under traffic, then IDCODE in the first tck cycle after it
    for (int index = 0; index < 30; index++) begin
      void'(send(maker.make(256, 8, 3, 0, 48, 5)));
    end
    wait_cycles(200);
    expect_ir(IR_BYPASS, "BYPASS");
    tap.reset_tap();
    tap.idle(1);
    expect_idcode("right after a TMS reset under traffic");
    desc_gap_percent = 0;
    check_everything("TMS reset in mid-traffic", 0, 63, 4);
  endtask

  // Sweep the start of each reset across an APB access, one clk cycle at a time
  task automatic test_reset_sweep();
    logic [31:0] data;
    bit error;
    realtime ended;
    realtime released;
    realtime asserted;
    int span;
    memory.configure(1'b0, 64'(seed) + 64'hB1);
    fill_memory(64'(seed) + 64'h35);

    // length of an undisturbed access in clk cycles
    apb.expect_read(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION");
    span = int'((apb.last_end - apb.last_start) / clk_period_ns) + 4;
    $display("FIGURE apb_access_cycles %0d", span - 4);

    for (int offset = 0; offset <= span; offset++) begin
      fork
        access_across(1'b0, REG_VERSION, 0, data, error, ended);
        begin
          wait (apb_psel);
          wait_cycles(offset);
          assert_rst_n();
          asserted = $realtime;
          release_rst_n();
          released = $realtime;
        end
      join
      if (error || data != VERSION_VALUE || (ended > asserted + RESET_ENTRY_CYCLES * clk_period_ns && ended < released)) begin
        fail($sformatf("rst_n %0d cycles into an APB read: read %08h, pslverr %0d, ended %0.1f ns after the reset", offset, data, error,
                       ended - released));
      end
    end
    write_semaphore(5, 16'h1234);
    for (int offset = 0; offset <= span; offset++) begin
      bit write;
      write = offset % 2;
      fork
        access_across(write, REG_SEM + 12'd20, 32'(16'h4000 + offset), data, error, ended);
        begin
          wait (apb_psel);
          wait_cycles(offset);
          assert_presetn();
          asserted = $realtime;
          release_presetn();
          released = $realtime;
        end
      join
      if (write) begin
        sem_model[5] = 16'h4000 + 16'(offset);
      end
      if (error || (!write && data != {16'h0, sem_model[5]}) || (ended > asserted && ended < released)) begin
        fail($sformatf("presetn %0d cycles into an APB %s: data %08h, pslverr %0d, ended %0.1f ns after the reset", offset,
                       write ? "write" : "read", data, error, ended - released));
      end
      if (write) begin
        check_semaphores(5, 5);
      end
    end
    for (int index = 0; index < 16; index++) begin
      void'(send(maker.make(256, 8, 3, 0, 16, 5)));
    end
    check_everything("reset sweep", 0, 15, 4);
  endtask

  // Random start state with tck parked until the TMS reset: no BIST may start, and normal
  // operation works
  task automatic test_random_start();
    logic [7:0] status;
    memory.configure(1'b0, 64'(seed) + 64'hC1);
    fill_memory(64'(seed) + 64'h37);
    check_status(32'h0, 32'hFFFF_FFFF, "STATUS after a random start");
    for (int index = 0; index < 50; index++) begin
      void'(send(maker.make(256, 10, 5, 2, SEMAPHORES, 5)));
    end
    wait_cycles(300);
    check_status(32'h0, 32'h0100_0000, "STATUS BIST bit under traffic after a random start");
    check_everything("random start", 0, SEMAPHORES - 1, 4);
    tck_run = 1'b1;
    expect_idcode("after a random start");
    expect_ir(IR_MBIST, "MBIST");
    mbist_scan(1'b0, status);
    if (status != 8'h00) begin
      fail($sformatf("MBIST status %08b after a random start with tck parked, expected no run", status));
    end
  endtask

  //--------------------------------------------------------------------------------------
  // Run

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at %s", error_count, first_error);
    end
    $finish;
  endtask

  // One simulation may run several tests, named with commas between them
  task automatic run_test(input string name);
    $display("NOTE test %s seed %0d clk period %0.4f ns queue depth %0d", name, seed, clk_period_ns, queue_depth);
    case (name)
      "workload": test_workload();
      "mixed_stride": test_mixed_stride();
      "random": test_random();
      "registers": test_registers();
      "queue": test_queue();
      "directed": test_directed();
      "bist": test_bist();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "random_start": test_random_start();
      "collisions": test_collisions();
      "queue_fill": test_queue_fill();
      "late_credit": test_late_credit();
      "reset_full": test_reset_full();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    longint watchdog_ns;
    string names [$];
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%s", stall_mode));
    void'($value$plusargs("queue_depth=%d", queue_depth));
    verbose = $test$plusargs("verbose");
    random = new(64'(seed));
    reference = new();
    maker = new(64'(seed) + 64'h3000);
    link_random = new(64'(seed) + 64'h1000);
    sem_random = new(64'(seed) + 64'h2000);
    tag_base = 16'(random.next());
    from = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        names.push_back(test_name.substr(from, position - 1));
        from = position + 1;
      end
    end

    // about three times what each test takes on a sound design
    watchdog_ns = 0;
    foreach (names[k]) begin
      case (names[k])
        "registers", "bist", "reset", "reset_sweep": watchdog_ns += 150000;
        default: watchdog_ns += 80000;
      endcase
    end
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: the test %s did not end within %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    start_up(names[0] == "random_start");
    foreach (names[k]) begin
      run_test(names[k]);
    end
    finish_run();
  end

endmodule
