// Tile testbench of the queue age hold after a long wait for write credits
module queue_age_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 8;
  localparam int WRITE_CREDITS = 24;
  localparam int MEMORY_BYTES = 32768;
  localparam int AGE_LIMIT = 64;

  // minimum reset length, and the memory's own way out of reset
  localparam int RESET_CYCLES = 64;
  localparam int RESET_RECOVERY = 20;

  // A credit pulse in cycle r is counted into the ledger in r+1, so the first issue
  // that can reserve it is in r+2.
  localparam int CREDIT_TO_ISSUE = 2;

  // A hold takes one cycle and the next comes after nine more, so within any ten
  // cycles in which the oldest word stays over the limit there is one hold.
  localparam int HOLD_PERIOD = 10;
  localparam int ISSUE_TO_WRITE = 9;

  // Words over the limit when the credits come back: the first usable credit, a hold
  // within one period of it, one more period for each word ahead, then the write.
  localparam int OUT_FIRST = CREDIT_TO_ISSUE + HOLD_PERIOD - 1 + ISSUE_TO_WRITE;

  // copies on tile 0, all FP32, each collided target starting in the bank under test
  localparam int FILL_SOURCE = 0;
  localparam int FILL_TARGET = 16384;
  localparam int COLLIDED_SOURCE = 1024;
  localparam int COLLIDED_TARGET = 17408;
  localparam int YOUNG_SOURCE = 1056;
  localparam int YOUNG_TARGET = 17536;
  localparam int YOUNG_COUNT = 2;
  localparam int STREAM_SOURCE = 4096;
  localparam int STREAM_TARGET = 20480;
  localparam int STREAM_COUNT = 2048;
  localparam int BANK_STRIDE = 32;
  localparam int YOUNG_LEAD = 24;

  // A burst puts at most three words in one bank, the first on the fixed path, so
  // three or four queued words take two bursts and two fixed words.
  localparam int BURST_BANK_WORDS = 3;

  // mark sweep copies
  localparam int SWEEP_OLD_SOURCE = 2048;
  localparam int SWEEP_OLD_TARGET = 18432;
  localparam int SWEEP_OLD_COUNT = 5;
  localparam int SWEEP_YOUNG_SOURCE = 2304;
  localparam int SWEEP_YOUNG_TARGET = 18688;
  localparam int SWEEP_YOUNG_COUNT = 2;
  localparam int SWEEP_FILL_GAP = 48;
  localparam int SWEEP_STEP = 8;

  // Sweep schedule, in cycles after bank 0's first old fixed word (Q). Bank j's old
  // words are queued by Q+2j+1. Its young copy takes a credit at Q+39+j, before any old
  // word is over the limit, and its word is queued at Q+50+j. Its old words get credits
  // at Q+66+j to Q+68+j and pop ten cycles later, while the stream waits for every bank.
  // A mark in any of those pop cycles comes more than 64 cycles after the old words and
  // less than 64 after the young ones, so it counts exactly the old words. Every bank
  // gets its credits back from Q+87, after the last old pop has reached its queue.
  localparam int SWEEP_YOUNG_PULSE = 39;
  localparam int SWEEP_POP_PULSE = 66;
  localparam int SWEEP_RELEASE = 87;

  localparam int DRAIN_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int PRINT_LIMIT = 6;
  localparam int NEVER = 1 << 30;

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
  string only_case = "";
  int errors = 0;
  int case_errors = 0;
  int hold_errors = 0;
  int other_errors = 0;
  string scenario = "start";
  bit in_reset = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A hold error is a hold or a queued word out of its time. Every other error is a
  // fault of the copy itself or of the bench, and the run script tells the two apart.
  task automatic fail(input string kind, input string message);
    errors++;
    case_errors++;
    if (kind == "hold") hold_errors++;
    else other_errors++;
    if (case_errors <= PRINT_LIMIT) $display("ERROR cycle %0d, %s, %s: %s", cycle, scenario, kind, message);
  endtask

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
  } copy_t;

  copy_t send_queue [$];
  copy_t done_order [$];
  int dispatched = 0;
  int first_dispatch = -1;
  int open_bytes [4];
  int open_credits [4];
  bit head_checked = 1'b0;
  int intake_credits = 2;

  // memory model
  logic [255:0] read_stage [3];
  int credit_due [BANKS][$];
  int credit_owner [BANKS][$];
  int outstanding [BANKS];

  // A held bank keeps its credits from the start of a case until release_cycle, then
  // returns them one a cycle in write order. Before that it returns one in each cycle
  // of its early list, for a young copy or for a pop that the case times itself.
  bit held [BANKS];
  int early_pulses [BANKS][$];
  int credit_wait = 0;
  int release_cycle = NEVER;

  // one-bank cases and sweeps
  int test_bank = 0;
  int fixed_words = 1;
  bit young_case = 1'b0;
  bit sweep_case = 1'b0;
  int sweep_start = -1;

  // queued words in queue order
  typedef struct {
    int bank;
    int row;
    int fixed_row;
    bit young;
    int pulse;
    int queued;
    int written;
  } word_t;

  word_t words [$];
  int issue_cycles [int];
  int last_issue = -1;

  // case results
  int cases = 0;
  int cases_failed = 0;

  function automatic logic [255:0] make_copy(input int source, input int target, input int count,
                                             input int target_stride);
    logic [255:0] word;
    word = '0;
    word[25:24] = 2'd2;
    word[46:32] = 15'(source);
    word[62:48] = 15'(target);
    word[79:64] = 16'(count);
    word[95:80] = 16'd1;
    word[111:96] = 16'd1;
    word[127:112] = 16'd1;
    word[143:128] = 16'd4;
    word[207:192] = 16'(target_stride);
    return word;
  endfunction

  // One row for each bank, from a contiguous source. The target rows start one bank
  // apart, so the outer dimension never merges with the inner one.
  function automatic logic [255:0] make_bank_rows(input int source, input int target, input int count,
                                                  input int target_stride);
    logic [255:0] word;
    word = make_copy(source, target, count, target_stride);
    word[95:80] = 16'(BANKS);
    word[159:144] = 16'(4 * count);
    word[223:208] = 16'd4;
    return word;
  endfunction

  function automatic void trace(input logic [255:0] word);
    int source;
    int target;
    source_list.delete();
    target_list.delete();
    for (int i1 = 0; i1 < int'(word[95:80]); i1++) begin
      for (int i0 = 0; i0 < int'(word[79:64]); i0++) begin
        source = int'(word[46:32]) + int'(word[143:128]) * i0 + int'(word[159:144]) * i1;
        target = int'(word[62:48]) + int'(word[207:192]) * i0 + int'(word[223:208]) * i1;
        for (int j = 0; j < 4; j++) begin
          source_list.push_back((source + j) & (MEMORY_BYTES - 1));
          target_list.push_back((target + j) & (MEMORY_BYTES - 1));
        end
      end
    end
  endfunction

  task automatic send(input logic [255:0] word);
    copy_t copy;
    copy.number = 0;
    copy.word = word;
    send_queue.push_back(copy);
  endtask

  function automatic int row_of(input int address);
    return address >> 5;
  endfunction

  function automatic void add_word(input int bank, input int row, input int fixed_row, input bit young);
    word_t word;
    word.bank = bank;
    word.row = row;
    word.fixed_row = fixed_row;
    word.young = young;
    word.pulse = -1;
    word.queued = -1;
    word.written = -1;
    words.push_back(word);
  endfunction

  // sweep credits and release
  function automatic void plan_sweep(input int start);
    sweep_start = start;
    release_cycle = start + SWEEP_RELEASE;
    for (int b = 0; b < BANKS; b++) begin
      int pops;
      early_pulses[b].push_back(start + SWEEP_YOUNG_PULSE + b);
      pops = 0;
      foreach (words[w]) begin
        if (words[w].bank == b && !words[w].young) begin
          words[w].pulse = start + SWEEP_POP_PULSE + b + pops;
          early_pulses[b].push_back(words[w].pulse);
          pops++;
        end else if (words[w].bank == b) begin
          words[w].pulse = start + SWEEP_YOUNG_PULSE + b;
        end
      end
    end
  endfunction

  // one-bank case setup
  task automatic case_write(input int row, input int now);
    int first_fixed;
    int last_fixed;
    int early;
    first_fixed = row_of(COLLIDED_TARGET);
    last_fixed = first_fixed + BURST_BANK_WORDS * (fixed_words - 1);
    if (young_case && row == row_of(YOUNG_TARGET) && outstanding[test_bank] != WRITE_CREDITS) begin
      fail("setup", $sformatf("the young word's fixed sibling is write %0d of bank %0d, not %0d",
                              outstanding[test_bank], test_bank, WRITE_CREDITS));
    end
    if (row == first_fixed && row != last_fixed && outstanding[test_bank] != WRITE_CREDITS - 1) begin
      fail("setup", $sformatf("the collided copy's first fixed word is write %0d of bank %0d, not %0d",
                              outstanding[test_bank], test_bank, WRITE_CREDITS - 1));
    end
    if (row == last_fixed) begin
      if (outstanding[test_bank] != WRITE_CREDITS) begin
        fail("setup", $sformatf("the collided copy's last fixed word is write %0d of bank %0d, not %0d",
                                outstanding[test_bank], test_bank, WRITE_CREDITS));
      end
      release_cycle = now + credit_wait;

      // The early credit reaches issue midway between two holds of the old words, so
      // that the young copy takes it and not a pop. The holds keep the phase of the
      // head word, which reached the limit AGE_LIMIT - 1 cycles after its sibling.
      if (young_case) begin
        early = release_cycle - YOUNG_LEAD;
        early -= (early + CREDIT_TO_ISSUE - (words[0].queued + AGE_LIMIT - 1) + 5 * HOLD_PERIOD - 5)
                 % HOLD_PERIOD;
        early_pulses[test_bank].push_back(early);
      end
    end
  endtask

  // Port model, at the falling edge. Cycle c runs from the rising edge that ends cycle
  // c - 1 to the one that ends it, so what is driven here is sampled at the end of c.
  always @(negedge clk) begin
    logic [7:0] pulses;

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
      done_ready = 1'b1;
      if (done_valid) begin
        if (done_order.size() == 0) begin
          fail("copy", $sformatf("completion %06h with no descriptor open", done_info));
        end else begin
          copy_t head;
          int index;
          head = done_order[0];
          index = head.number % 4;
          if (!head_checked) begin
            head_checked = 1'b1;
            if (done_info != {1'b0, head.word[21:0]}) begin
              fail("copy", $sformatf("completion %06h, expected tag %04h", done_info, head.word[15:0]));
            end
            if (open_bytes[index] != 0) begin
              fail("copy", $sformatf("tag %04h completed with %0d bytes not yet written", head.word[15:0],
                                     open_bytes[index]));
            end
            if (open_credits[index] != 0) begin
              fail("copy", $sformatf("tag %04h completed with %0d credits not yet back", head.word[15:0],
                                     open_credits[index]));
            end
          end
          trace(head.word);
          foreach (target_list[i]) owner[target_list[i]] = -1;
          void'(done_order.pop_front());
          head_checked = 1'b0;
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

      // issue cycles after the release, one before each read request
      if (cycle > release_cycle && mem_rd_valid != '0) begin
        issue_cycles[cycle - 1] = 1;
        last_issue = cycle - 1;
      end

      // writes, checked byte by byte against the reference
      for (int b = 0; b < BANKS; b++) begin
        if (mem_wr_valid[b]) begin
          int due;
          int writer;
          int row;
          writer = -1;
          outstanding[b]++;
          if (outstanding[b] > WRITE_CREDITS) begin
            fail("credit", $sformatf("bank %0d has %0d writes without a credit back", b, outstanding[b]));
          end
          for (int k = 0; k < 4; k++) begin
            if (mem_wr_strb[4 * b + k]) begin
              int address;
              logic [7:0] value;
              address = int'({mem_wr_row[10 * b +: 10], 3'(b), 2'(k)});
              value = mem_wr_data[32 * b + 8 * k +: 8];
              if (owner[address] < 0) begin
                fail("copy", $sformatf("bank %0d writes byte %04h, which no open descriptor targets", b, address));
              end else begin
                if (writer < 0) writer = owner[address];
                if (written[address]) fail("copy", $sformatf("byte %04h written twice", address));
                if (value != expected[address]) begin
                  fail("copy", $sformatf("byte %04h written %02h, expected %02h", address, value,
                                         expected[address]));
                end
                if (!written[address]) open_bytes[owner[address] % 4]--;
                written[address] = 1'b1;
              end
              memory[address] = value;
            end
          end
          if (writer >= 0) open_credits[writer % 4]++;
          due = cycle + 1 + int'($urandom_range(1, 4));
          if (credit_due[b].size() != 0 && due <= credit_due[b][$]) due = credit_due[b][$] + 1;
          credit_due[b].push_back(due);
          credit_owner[b].push_back(writer);

          // queued words and their fixed siblings
          row = int'(mem_wr_row[10 * b +: 10]);
          foreach (words[w]) begin
            if (words[w].bank != b) continue;
            if (words[w].row == row) words[w].written = cycle;
            if (words[w].fixed_row == row) words[w].queued = cycle;
          end
          if (sweep_case && b == 0 && row == row_of(SWEEP_OLD_TARGET)) plan_sweep(cycle);
          if (!sweep_case && b == test_bank) case_write(row, cycle);
        end
      end

      // credits in write order, a held bank's only when released or early
      pulses = '0;
      for (int b = 0; b < BANKS; b++) begin
        bit early;
        early = early_pulses[b].size() != 0 && early_pulses[b][0] <= cycle;
        if (early) void'(early_pulses[b].pop_front());
        if ((!held[b] || cycle >= release_cycle || early) && credit_due[b].size() != 0
            && credit_due[b][0] <= cycle) begin
          int writer;
          void'(credit_due[b].pop_front());
          writer = credit_owner[b].pop_front();
          if (writer >= 0) open_credits[writer % 4]--;
          outstanding[b]--;
          pulses[b] = 1'b1;
        end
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
        copy.word[21:16] = 6'(dispatched);
        dispatched++;
        if (first_dispatch < 0) first_dispatch = cycle;
        index = copy.number % 4;
        trace(copy.word);
        open_bytes[index] = target_list.size();
        open_credits[index] = 0;
        foreach (target_list[i]) begin
          int address;
          address = target_list[i];
          if (owner[address] >= 0) fail("setup", $sformatf("byte %04h targeted by two open descriptors", address));
          owner[address] = copy.number;
          expected[address] = memory[source_list[i]];
          written[address] = 1'b0;
        end
        done_order.push_back(copy);
        disp_valid = 1'b1;
        disp_data = copy.word;
        intake_credits--;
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

  task automatic apply_reset();
    in_reset = 1'b1;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    for (int b = 0; b < BANKS; b++) begin
      credit_due[b].delete();
      credit_owner[b].delete();
      early_pulses[b].delete();
      outstanding[b] = 0;
      held[b] = 1'b0;
    end
    foreach (owner[a]) owner[a] = -1;
    send_queue.delete();
    done_order.delete();
    head_checked = 1'b0;
    intake_credits = 2;
    first_dispatch = -1;
    release_cycle = NEVER;
    sweep_case = 1'b0;
    sweep_start = -1;
    young_case = 1'b0;
    words.delete();
    issue_cycles.delete();
    last_issue = -1;
    rst_n = 1'b1;
    wait_cycles(RESET_RECOVERY);
    in_reset = 1'b0;
  endtask

  // every descriptor sent completes, under the watchdog
  task automatic drain();
    int start;
    start = cycle;
    while (send_queue.size() != 0 || done_order.size() != 0) begin
      next_cycle();
      if (cycle - start > DRAIN_LIMIT + credit_wait) begin
        if (done_order.size() == 0) begin
          fail("watchdog", $sformatf("%0d descriptors never taken", send_queue.size()));
        end else begin
          fail("watchdog", $sformatf("tag %04h open, %0d bytes unwritten, %0d credits out, %0d not sent",
                                     done_order[0].word[15:0], open_bytes[done_order[0].number % 4],
                                     open_credits[done_order[0].number % 4], send_queue.size()));
        end
        return;
      end
    end
  endtask

  function automatic string at(input int target);
    if (target >= release_cycle) return $sformatf("R+%0d", target - release_cycle);
    return $sformatf("R-%0d", release_cycle - target);
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Issue cycles without a burst, from the first cycle that can use a returned
  // credit to the stream's last burst. Every burst of the stream writes every bank and
  // credits are then never short, so each such cycle is a hold.
  function automatic void find_stalls(output int usable, ref int stalls [$]);
    usable = release_cycle + CREDIT_TO_ISSUE;
    for (int c = usable; c <= last_issue; c++) begin
      if (!issue_cycles.exists(c)) stalls.push_back(c);
    end
  endfunction

  task automatic judge();
    int usable;
    int stalls [$];
    int previous;
    string seen_holds;
    string due_holds;
    string seen_out;
    string due_out;

    find_stalls(usable, stalls);

    // a hold for each queued word, in queue order, each popping its word
    seen_holds = "";
    due_holds = "";
    seen_out = "";
    previous = -NEVER;
    foreach (words[w]) begin
      int over;
      int early;
      int late;
      string since;
      over = words[w].queued + AGE_LIMIT - 1;
      early = larger(usable, over);
      late = larger(early + HOLD_PERIOD - 1, previous + HOLD_PERIOD);
      since = "the limit and a usable credit";
      if (previous + HOLD_PERIOD > early + HOLD_PERIOD - 1) since = "the previous hold";
      due_holds = {due_holds, " ", at(early), "..", at(late)};
      if (words[w].written < 0) seen_out = {seen_out, " none"};
      else seen_out = {seen_out, " ", at(words[w].written)};
      if (words[w].queued < 0) begin
        fail("setup", $sformatf("queued word %0d never had its fixed sibling written", w));
        continue;
      end
      if (words[w].written >= 0 && words[w].written < release_cycle) begin
        fail("setup", $sformatf("queued word %0d written in %s, before the release", w, at(words[w].written)));
      end
      if (w >= stalls.size()) begin
        fail("hold", $sformatf("no hold for queued word %0d, limit reached in %s, hold due by %s", w,
                               at(over), at(late)));
        continue;
      end
      if (stalls[w] < early) begin
        fail("hold", $sformatf("hold in %s, before queued word %0d reached the limit in %s", at(stalls[w]), w,
                               at(over)));
      end
      if (stalls[w] > late) begin
        fail("hold", $sformatf("hold for queued word %0d in %s, %0d cycles after %s, due by %s", w,
                               at(stalls[w]), stalls[w] - larger(previous, early), since, at(late)));
      end
      if (words[w].written != stalls[w] + ISSUE_TO_WRITE) begin
        fail("hold", $sformatf("queued word %0d written in %s, not %0d cycles after its hold in %s", w,
                               at(words[w].written), ISSUE_TO_WRITE, at(stalls[w])));
      end
      previous = stalls[w];
    end
    foreach (stalls[s]) seen_holds = {seen_holds, " ", at(stalls[s])};
    if (stalls.size() > words.size()) begin
      fail("hold", $sformatf("%0d issue cycles without a burst for %0d queued words:%s", stalls.size(),
                             words.size(), seen_holds));
    end

    // each word over the limit at the release out within its bound
    due_out = "";
    foreach (words[w]) begin
      int bound;
      if (words[w].queued < 0 || words[w].queued + AGE_LIMIT - 1 > usable) continue;
      bound = release_cycle + OUT_FIRST + w * HOLD_PERIOD;
      due_out = {due_out, " ", at(bound)};
      if (words[w].written > bound) begin
        fail("hold", $sformatf("queued word %0d written in %s, due by %s", w, at(words[w].written), at(bound)));
      end
    end

    $display("  credits      back from cycle R = %0d, the words queued in %s", release_cycle, at(words[0].queued));
    $display("  limit        reached in %s, first usable credit in %s", at(words[0].queued + AGE_LIMIT - 1),
             at(usable));
    if (seen_holds == "") seen_holds = " none";
    $display("  holds seen  %s", seen_holds);
    $display("  holds due   %s", due_holds);
    $display("  words out   %s", seen_out);
    if (due_out != "") begin
      $display("  words due    by%s, and %0d cycles after each hold", due_out, ISSUE_TO_WRITE);
    end else begin
      $display("  words due    %0d cycles after each hold", ISSUE_TO_WRITE);
    end
    $display("  issue        %0d cycles from %s to %s, %0d without a burst", last_issue - usable + 1, at(usable),
             at(last_issue), stalls.size());
  endtask

  // Sweep results. The old words left on their own credits, so the stream meets only the
  // young words. None of them has waited two marks, so the first hold comes when the
  // oldest one reaches the limit, and that free cycle pops all eight. A popped word stays
  // in its queue until write select, one cycle before its write, so every bank whose young
  // word reaches the limit by then holds once more, in that very cycle. A hold before the
  // first young word's limit means that a count of old words was still above one when the
  // last old word left.
  task automatic judge_sweep();
    int usable;
    int stalls [$];
    int due_stalls [$];
    int young_over;
    int young_last;
    string seen_holds;
    string due_holds;

    find_stalls(usable, stalls);

    young_over = NEVER;
    young_last = -1;
    foreach (words[w]) begin
      int due;
      if (words[w].queued < 0) begin
        fail("setup", $sformatf("bank %0d row %0d never had its fixed sibling written", words[w].bank, words[w].row));
        continue;
      end
      due = words[w].pulse + CREDIT_TO_ISSUE + ISSUE_TO_WRITE;
      if (words[w].young) begin
        if (words[w].queued != due) begin
          fail("setup", $sformatf("bank %0d's young word queued in %s, not %s, on its early credit", words[w].bank,
                                  at(words[w].queued), at(due)));
        end
        if (words[w].queued + AGE_LIMIT - 1 < young_over) young_over = words[w].queued + AGE_LIMIT - 1;
        if (words[w].queued > young_last) young_last = words[w].queued;
      end else if (words[w].written != due) begin
        fail("pop", $sformatf("bank %0d's old word in row %0d written in %s, not %s, on its credit", words[w].bank,
                              words[w].row, at(words[w].written), at(due)));
      end
    end

    seen_holds = "";
    foreach (stalls[s]) seen_holds = {seen_holds, " ", at(stalls[s])};
    if (seen_holds == "") seen_holds = " none";
    due_holds = "";
    if (stalls.size() == 0) begin
      fail("hold", $sformatf("no hold for the young words, the first over the limit in %s", at(young_over)));
    end else begin
      if (stalls[0] < young_over) begin
        fail("hold", $sformatf("hold in %s, before any young word reached the limit in %s", at(stalls[0]),
                               at(young_over)));
      end
      if (stalls[0] > young_over + HOLD_PERIOD - 1) begin
        fail("hold", $sformatf("first hold in %s, due by %s", at(stalls[0]), at(young_over + HOLD_PERIOD - 1)));
      end
      foreach (words[w]) begin
        if (!words[w].young) continue;
        if (words[w].written != stalls[0] + ISSUE_TO_WRITE) begin
          fail("hold", $sformatf("bank %0d's young word written in %s, not %0d cycles after the hold in %s",
                                 words[w].bank, at(words[w].written), ISSUE_TO_WRITE, at(stalls[0])));
        end
        if (words[w].queued + AGE_LIMIT - 1 >= stalls[0]
            && words[w].queued + AGE_LIMIT - 1 < stalls[0] + ISSUE_TO_WRITE) begin
          due_stalls.push_back(words[w].queued + AGE_LIMIT - 1);
        end
      end
      if (due_stalls.size() == 0 || due_stalls[0] != stalls[0]) due_stalls.push_front(stalls[0]);
      due_stalls = due_stalls.unique();
      due_stalls.sort();
      foreach (due_stalls[s]) due_holds = {due_holds, " ", at(due_stalls[s])};
      if (stalls != due_stalls) begin
        fail("hold", $sformatf("issue cycles without a burst:%s, due:%s", seen_holds, due_holds));
      end
    end

    $display("  old words    queued %0d cycles after the first dispatch, written on credits from %s to %s",
             sweep_start - first_dispatch, at(sweep_start + SWEEP_POP_PULSE + CREDIT_TO_ISSUE + ISSUE_TO_WRITE),
             at(sweep_start + SWEEP_POP_PULSE + BANKS + 1 + CREDIT_TO_ISSUE + ISSUE_TO_WRITE));
    $display("  young words  queued up to %s, the first over the limit in %s", at(young_last), at(young_over));
    $display("  holds seen  %s", seen_holds);
    $display("  holds due   %s, the first by %s", due_holds, at(young_over + HOLD_PERIOD - 1));
    $display("  issue        %0d cycles from %s to %s, %0d without a burst", last_issue - usable + 1, at(usable),
             at(last_issue), stalls.size());
  endtask

  task automatic finish_case(input string name);
    cases++;
    if (case_errors != 0) begin
      cases_failed++;
      $display("FAIL case %s, %0d errors", name, case_errors);
    end else begin
      $display("PASS case %s", name);
    end
  endtask

  // Fill takes all but one or two of the bank's credits, the collided copy the rest for
  // its fixed words and queues two to four more, and the stream then writes every bank
  // in every burst. A young copy between them waits at issue, takes one credit returned
  // early, and queues a word behind the old ones while the tile still has no credit left
  // to pop with.
  task automatic run_case(input string name, input int bank, input int old_words, input int wait_after_queue,
                          input bit young);
    int start;
    int first_row;
    int collided_count;
    string extra;
    scenario = name;
    case_errors = 0;
    credit_wait = wait_after_queue;
    test_bank = bank;
    held[bank] = 1'b1;
    young_case = young;
    fixed_words = (old_words + BURST_BANK_WORDS - 2) / (BURST_BANK_WORDS - 1);
    collided_count = old_words + fixed_words;
    extra = "";
    if (young) extra = ", one young word queued behind them";
    $display("case %s: bank %0d's credits back %0d cycles after %0d words are queued%s", name, bank,
             wait_after_queue, old_words, extra);

    first_row = row_of(COLLIDED_TARGET);
    for (int k = 0; k < collided_count; k++) begin
      if (k % BURST_BANK_WORDS != 0) add_word(bank, first_row + k, first_row + k - k % BURST_BANK_WORDS, 1'b0);
    end
    send(make_copy(FILL_SOURCE, FILL_TARGET, BANKS * (WRITE_CREDITS - fixed_words), 4));
    send(make_copy(COLLIDED_SOURCE, COLLIDED_TARGET + 4 * bank, collided_count, BANK_STRIDE));
    if (young) begin
      add_word(bank, row_of(YOUNG_TARGET + BANK_STRIDE), row_of(YOUNG_TARGET), 1'b1);
      send(make_copy(YOUNG_SOURCE, YOUNG_TARGET + 4 * bank, YOUNG_COUNT, BANK_STRIDE));
    end
    send(make_copy(STREAM_SOURCE, STREAM_TARGET, STREAM_COUNT, 4));

    start = cycle;
    while (release_cycle == NEVER && cycle - start < DRAIN_LIMIT) next_cycle();
    if (release_cycle == NEVER) begin
      fail("setup", "the collided copy's last fixed word never left");
    end else begin
      drain();
      judge();
    end
    finish_case(name);
  endtask

  // Every bank holds its credits. The old copy queues three words in each bank, the
  // young copy one more behind them on an early credit, and the stream then waits at
  // issue for every bank. The marks keep a fixed phase to a case's first dispatch, so a
  // longer gap before the old copy moves the pop cycles along the marks. Each step puts a
  // pop of a first and of a second old word in eight cycles in a row, and eight steps of
  // eight cover all 64 phases.
  task automatic run_sweep(input string name, input int step);
    int start;
    scenario = name;
    case_errors = 0;
    credit_wait = SWEEP_RELEASE;
    sweep_case = 1'b1;
    for (int b = 0; b < BANKS; b++) held[b] = 1'b1;
    $display("case %s: every bank pops its three old words on credits, %0d cycles later than step 0",
             name, step * SWEEP_STEP);

    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < SWEEP_OLD_COUNT; k++) begin
        if (k % BURST_BANK_WORDS != 0) begin
          add_word(b, row_of(SWEEP_OLD_TARGET) + k, row_of(SWEEP_OLD_TARGET) + k - k % BURST_BANK_WORDS, 1'b0);
        end
      end
      add_word(b, row_of(SWEEP_YOUNG_TARGET) + 1, row_of(SWEEP_YOUNG_TARGET), 1'b1);
    end
    send(make_copy(FILL_SOURCE, FILL_TARGET, BANKS * (WRITE_CREDITS - 2), 4));
    wait_cycles(SWEEP_FILL_GAP + step * SWEEP_STEP);
    send(make_bank_rows(SWEEP_OLD_SOURCE, SWEEP_OLD_TARGET, SWEEP_OLD_COUNT, BANK_STRIDE));
    send(make_bank_rows(SWEEP_YOUNG_SOURCE, SWEEP_YOUNG_TARGET, SWEEP_YOUNG_COUNT, BANK_STRIDE));
    send(make_copy(STREAM_SOURCE, STREAM_TARGET, STREAM_COUNT, 4));

    start = cycle;
    while (release_cycle == NEVER && cycle - start < DRAIN_LIMIT) next_cycle();
    if (release_cycle == NEVER) begin
      fail("setup", "bank 0's first old fixed word never left");
    end else begin
      drain();
      judge_sweep();
    end
    finish_case(name);
  endtask

  task automatic report();
    $display("cases %0d, failed %0d, hold errors %0d, other errors %0d", cases, cases_failed, hold_errors,
             other_errors);
    $display("cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // under the limit when the credits return, then over it, then words of both ages
  int under_waits [2] = '{8, 40};
  int over_waits [11] = '{100, 150, 200, 258, 300, 520, 600, 1030, 1100, 2060, 4110};
  int mixed_waits [2] = '{258, 600};

  // Three and four words past the stamps' range in every bank. A stamp reads the wait
  // modulo 256, so these waits make the third and fourth word read young at the head.
  // If a count loses its low bit, a mark between the first two pops reloads the right
  // count for three words, and one between the second and third pops for four words, so
  // one of the two cases fails whatever the phase of the marks.
  int aged_waits [3] = '{258, 520, 1030};

  task automatic maybe_run(input string name, input int bank, input int old_words, input int wait_after_queue,
                           input bit young);
    if (only_case != "" && only_case != name) return;
    apply_reset();
    run_case(name, bank, old_words, wait_after_queue, young);
  endtask

  task automatic maybe_sweep(input string name, input int step);
    if (only_case != "" && only_case != name) return;
    apply_reset();
    run_sweep(name, step);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("case=%s", only_case));

    for (int a = 0; a < MEMORY_BYTES; a++) begin
      memory[a] = 8'($urandom);
      expected[a] = 8'h00;
      owner[a] = -1;
      written[a] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) outstanding[b] = 0;
    for (int s = 0; s < 3; s++) read_stage[s] = '0;

    foreach (under_waits[k]) maybe_run($sformatf("under_%0d", under_waits[k]), 0, 2, under_waits[k], 1'b0);
    foreach (over_waits[k]) maybe_run($sformatf("wait_%0d", over_waits[k]), 0, 2, over_waits[k], 1'b0);
    foreach (mixed_waits[k]) maybe_run($sformatf("young_after_%0d", mixed_waits[k]), 0, 2, mixed_waits[k], 1'b1);

    for (int b = 0; b < BANKS; b++) begin
      int wait_after_queue;
      wait_after_queue = aged_waits[b % 3];
      for (int old_words = 3; old_words <= 4; old_words++) begin
        maybe_run($sformatf("bank%0d_%0d_after_%0d", b, old_words, wait_after_queue), b, old_words,
                  wait_after_queue, 1'b0);
      end
    end
    for (int step = 0; step < AGE_LIMIT / SWEEP_STEP; step++) maybe_sweep($sformatf("mark_sweep_%0d", step), step);

    if (cases == 0) fail("setup", $sformatf("no case named %s", only_case));
    report();
  end

endmodule
