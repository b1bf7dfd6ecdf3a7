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

  // Two words over the limit when the credits come back: the first usable credit, a
  // hold within one period of it, the next hold one period later, then its write.
  localparam int OUT_BOUND = CREDIT_TO_ISSUE + HOLD_PERIOD - 1 + HOLD_PERIOD + ISSUE_TO_WRITE;

  // copies on tile 0, all FP32, each target starting in bank 0
  localparam int FILL_SOURCE = 0;
  localparam int FILL_TARGET = 16384;
  localparam int FILL_COUNT = 184;
  localparam int COLLIDED_SOURCE = 1024;
  localparam int COLLIDED_TARGET = 17408;
  localparam int COLLIDED_COUNT = 3;
  localparam int YOUNG_SOURCE = 1056;
  localparam int YOUNG_TARGET = 17536;
  localparam int YOUNG_COUNT = 2;
  localparam int STREAM_SOURCE = 4096;
  localparam int STREAM_TARGET = 20480;
  localparam int STREAM_COUNT = 2048;
  localparam int BANK_STRIDE = 32;
  localparam int YOUNG_LEAD = 24;

  localparam int DRAIN_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 100000;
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
  int open_bytes [4];
  int open_credits [4];
  bit head_checked = 1'b0;
  int intake_credits = 2;

  // memory model
  logic [255:0] read_stage [3];
  int credit_due [BANKS][$];
  int credit_owner [BANKS][$];
  int outstanding [BANKS];

  // Bank 0 keeps its credits from the start of a case until release_cycle, then
  // returns them one a cycle in write order. A case with a young word gets one of
  // them back early, in cycle early_credit.
  int credit_wait = 0;
  int release_cycle = NEVER;
  bit young_case = 1'b0;
  int early_credit = NEVER;

  // queued words of bank 0 in queue order, found by their rows
  typedef struct {
    int row;
    int fixed_row;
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

  function automatic void trace(input logic [255:0] word);
    source_list.delete();
    target_list.delete();
    for (int i = 0; i < int'(word[79:64]); i++) begin
      for (int j = 0; j < 4; j++) begin
        source_list.push_back((int'(word[46:32]) + 4 * i + j) & (MEMORY_BYTES - 1));
        target_list.push_back((int'(word[62:48]) + int'(word[207:192]) * i + j) & (MEMORY_BYTES - 1));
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

      // issue cycles once bank 0 has its credits back, one before each read request
      if (cycle > release_cycle && mem_rd_valid != '0) begin
        issue_cycles[cycle - 1] = 1;
        last_issue = cycle - 1;
      end

      // writes, checked byte by byte against the reference
      for (int b = 0; b < BANKS; b++) begin
        if (mem_wr_valid[b]) begin
          int due;
          int writer;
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

          // queued words and their fixed siblings in bank 0
          if (b == 0) begin
            int row;
            row = int'(mem_wr_row[9:0]);
            foreach (words[w]) begin
              if (words[w].row == row) words[w].written = cycle;
              if (words[w].fixed_row == row) words[w].queued = cycle;
            end
            if (row == row_of(YOUNG_TARGET) && outstanding[0] != WRITE_CREDITS) begin
              fail("setup", $sformatf("the young word's fixed sibling is write %0d of bank 0, not %0d",
                                      outstanding[0], WRITE_CREDITS));
            end
            if (row == row_of(COLLIDED_TARGET)) begin
              if (outstanding[0] != WRITE_CREDITS) begin
                fail("setup", $sformatf("the collided copy's fixed word is write %0d of bank 0, not %0d",
                                        outstanding[0], WRITE_CREDITS));
              end
              release_cycle = cycle + credit_wait;

              // The early credit reaches issue midway between two holds of the old
              // words, so that the young copy takes it and not a pop.
              if (young_case) begin
                early_credit = release_cycle - YOUNG_LEAD;
                early_credit -= (early_credit + CREDIT_TO_ISSUE - (cycle + AGE_LIMIT - 1) + 5 * HOLD_PERIOD - 5)
                                % HOLD_PERIOD;
              end
            end
          end
        end
      end

      // credits in write order per bank, bank 0 held until its release but for one
      pulses = '0;
      for (int b = 0; b < BANKS; b++) begin
        if ((b != 0 || cycle >= release_cycle || cycle == early_credit) && credit_due[b].size() != 0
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
      outstanding[b] = 0;
    end
    foreach (owner[a]) owner[a] = -1;
    send_queue.delete();
    done_order.delete();
    head_checked = 1'b0;
    intake_credits = 2;
    release_cycle = NEVER;
    early_credit = NEVER;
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
  // credit to the stream's last burst. Every burst of the stream writes bank 0 and
  // credits are then never short, so each such cycle is a hold.
  task automatic judge();
    int usable;
    int stalls [$];
    int previous;
    bit old_at_release;
    string seen_holds;
    string due_holds;
    string seen_out;

    usable = release_cycle + CREDIT_TO_ISSUE;
    for (int c = usable; c <= last_issue; c++) begin
      if (!issue_cycles.exists(c)) stalls.push_back(c);
    end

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

    // the two old words out within the bound when over the limit at the release
    old_at_release = words[0].queued + AGE_LIMIT - 1 <= usable;
    if (old_at_release) begin
      for (int w = 0; w < 2; w++) begin
        if (words[w].written > release_cycle + OUT_BOUND) begin
          fail("hold", $sformatf("queued word %0d written in %s, due by R+%0d", w, at(words[w].written), OUT_BOUND));
        end
      end
    end

    $display("  credits      back from cycle R = %0d, the words queued in %s", release_cycle, at(words[0].queued));
    $display("  limit        reached in %s, first usable credit in %s", at(words[0].queued + AGE_LIMIT - 1),
             at(usable));
    if (seen_holds == "") seen_holds = " none";
    $display("  holds seen  %s", seen_holds);
    $display("  holds due   %s", due_holds);
    $display("  words out   %s", seen_out);
    if (old_at_release) begin
      $display("  words due    by R+%0d", OUT_BOUND);
    end else begin
      $display("  words due    %0d cycles after each hold", ISSUE_TO_WRITE);
    end
    $display("  issue        %0d cycles from %s to %s, %0d without a burst", last_issue - usable + 1, at(usable),
             at(last_issue), stalls.size());
  endtask

  // Fill takes 23 of bank 0's credits, the collided copy the 24th for its fixed word
  // and queues two more, and the stream then writes bank 0 in every burst. A young
  // copy between them waits at issue, takes one credit returned early, and queues a
  // word behind the old two while the tile still has no credit left to pop with.
  task automatic run_case(input string name, input int wait_after_queue, input bit young);
    int start;
    string extra;
    scenario = name;
    case_errors = 0;
    credit_wait = wait_after_queue;
    young_case = young;
    extra = "";
    if (young) extra = ", one young word queued behind them";
    $display("case %s: bank 0's credits back %0d cycles after two words are queued%s", name, wait_after_queue,
             extra);
    words.push_back('{row_of(COLLIDED_TARGET + BANK_STRIDE), row_of(COLLIDED_TARGET), -1, -1});
    words.push_back('{row_of(COLLIDED_TARGET + 2 * BANK_STRIDE), row_of(COLLIDED_TARGET), -1, -1});
    send(make_copy(FILL_SOURCE, FILL_TARGET, FILL_COUNT, 4));
    send(make_copy(COLLIDED_SOURCE, COLLIDED_TARGET, COLLIDED_COUNT, BANK_STRIDE));
    if (young) begin
      words.push_back('{row_of(YOUNG_TARGET + BANK_STRIDE), row_of(YOUNG_TARGET), -1, -1});
      send(make_copy(YOUNG_SOURCE, YOUNG_TARGET, YOUNG_COUNT, BANK_STRIDE));
    end
    send(make_copy(STREAM_SOURCE, STREAM_TARGET, STREAM_COUNT, 4));

    start = cycle;
    while (release_cycle == NEVER && cycle - start < DRAIN_LIMIT) next_cycle();
    if (release_cycle == NEVER) begin
      fail("setup", "the collided copy's fixed word never left");
    end else begin
      drain();
      judge();
    end

    cases++;
    if (case_errors != 0) begin
      cases_failed++;
      $display("FAIL case %s, %0d errors", name, case_errors);
    end else begin
      $display("PASS case %s", name);
    end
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

  task automatic maybe_run(input string name, input int wait_after_queue, input bit young);
    if (only_case != "" && only_case != name) return;
    apply_reset();
    run_case(name, wait_after_queue, young);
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

    foreach (under_waits[k]) maybe_run($sformatf("under_%0d", under_waits[k]), under_waits[k], 1'b0);
    foreach (over_waits[k]) maybe_run($sformatf("wait_%0d", over_waits[k]), over_waits[k], 1'b0);
    foreach (mixed_waits[k]) maybe_run($sformatf("young_after_%0d", mixed_waits[k]), mixed_waits[k], 1'b1);

    if (cases == 0) fail("setup", $sformatf("no case named %s", only_case));
    report();
  end

endmodule
