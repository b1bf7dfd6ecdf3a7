// Shared memory of the cluster: one 32 KiB memory behind the eight tile ports
module sgdma_tb_memory
  import sgdma_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [63:0]   rd_valid,
  input  logic [639:0]  rd_row,
  output logic [2047:0] rd_data,
  input  logic [63:0]   wr_valid,
  input  logic [639:0]  wr_row,
  input  logic [2047:0] wr_data,
  input  logic [255:0]  wr_strb,
  output logic [63:0]   wr_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  // settings from the test
  bit credit_at_max = 1'b0;
  bit latency_check = 1'b0;
  random_source random;

  // Bunched credits: the first credit of a run of writes to a bank comes back at the
  // four-cycle maximum and the rest as early as write order allows.
  bit credit_bunched = 1'b0;

  // Credits later than the interface's window, by a number of cycles drawn from this range
  int credit_late_low = 0;
  int credit_late_high = 0;

  // The memory may leave reset this many cycles after rst_n rises, and ignores every
  // request until then.
  int release_delay = 0;
  int high_cycles = 0;

  // Words expected to leave from a reorder queue, which the latency check passes over
  bit latency_exempt [MEM_BYTES / 4];

  // Nothing is judged until the first reset has been low for its minimum length, since the
  // start state may be random. Later resets are judged from the ninth cycle after rst_n
  // falls, since the tiles may still drive requests for eight cycles. Those requests are
  // dropped, as the memory is in reset.
  localparam int ARM_CYCLES = 64;
  localparam int RESET_ENTRY_CYCLES = 8;
  bit armed = 1'b0;
  int low_cycles = 0;

  logic [7:0] contents [MEM_BYTES];
  longint cycle = 0;

  // read pipeline, three cycles from request to data on the pins
  logic [63:0]   stage1_valid = '0;
  logic [63:0]   stage2_valid = '0;
  logic [63:0]   data_valid = '0;
  logic [2047:0] stage1_data = '0;
  logic [2047:0] stage2_data = '0;

  // write credits per port (tile * 8 + bank)
  int     credits [PORTS];
  longint return_cycle [PORTS][$];
  int     return_write [PORTS][$];
  longint last_return [PORTS];

  // Every write gets an id. Each byte remembers its last write, and each write the cycle of
  // its credit, so that a completion can be checked against the credits of its writes.
  localparam int WRITE_RING = 1 << 17;
  int     write_total = 0;
  int     byte_write [MEM_BYTES];
  int     byte_tile [MEM_BYTES];
  longint byte_cycle [MEM_BYTES];
  int     ring_write [WRITE_RING];
  longint ring_credit [WRITE_RING];

  // every read request, in cycle order
  typedef struct {
    longint cycle;
    int     tile;
    int     word;
  } read_event_t;
  read_event_t read_log [$];

  // per-tile figures
  longint tile_bytes [TILES];
  longint tile_first_read [TILES];
  longint tile_first_write [TILES];
  longint tile_last_write [TILES];
  longint requests_total = 0;

  // Strobed writes to each byte since the counts were last cleared, and while the budget
  // is armed, the writes still due to each byte from the descriptors sent since then
  int byte_writes [MEM_BYTES];
  int write_budget [MEM_BYTES];
  bit budget_armed = 1'b0;

  // Words read and not yet given their credit back, per tile, from the last clearing of
  // the figures on an idle port. Where every element is a word of its own on both sides,
  // this counts the words that the tile has open.
  int tile_open_words [TILES];
  int tile_open_peak [TILES];
  realtime first_read_time = 0;
  realtime last_write_time = 0;

  // read data seen on the pins, for matching written words back to their reads
  localparam int HISTORY = 32;
  localparam int LOOKBACK = 24;
  logic [255:0] history_data [TILES][HISTORY];
  logic [7:0]   history_valid [TILES][HISTORY];
  int latency_max = 0;
  longint latency_matched = 0;
  longint latency_ambiguous = 0;
  longint latency_unmatched = 0;

  initial begin
    random = new(64'd1);
    rd_data = '0;
    wr_credit = '0;
    for (int address = 0; address < MEM_BYTES; address++) begin
      contents[address] = '0;
      byte_write[address] = -1;
      byte_tile[address] = -1;
      byte_cycle[address] = -1;
      byte_writes[address] = 0;
      write_budget[address] = 0;
    end
    for (int index = 0; index < WRITE_RING; index++) begin
      ring_write[index] = -1;
      ring_credit[index] = -1;
    end
    for (int word = 0; word < MEM_BYTES / 4; word++) begin
      latency_exempt[word] = 1'b0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        history_data[tile][slot] = '0;
        history_valid[tile][slot] = '0;
      end
    end
    restart_credits();
    clear_figures();
  end

  function automatic void configure(bit at_max, bit [63:0] seed);
    credit_at_max = at_max;
    credit_bunched = 1'b0;
    credit_late_low = 0;
    credit_late_high = 0;
    random = new(seed);
  endfunction

  function automatic void clear_write_counts();
    for (int address = 0; address < MEM_BYTES; address++) begin
      byte_writes[address] = 0;
      write_budget[address] = 0;
    end
  endfunction

  function automatic void restart_credits();
    for (int port = 0; port < PORTS; port++) begin
      credits[port] = WRITE_CREDITS;
      return_cycle[port].delete();
      return_write[port].delete();
      last_return[port] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_open_words[tile] = 0;
    end
  endfunction

  function automatic void clear_figures();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_bytes[tile] = 0;
      tile_first_read[tile] = -1;
      tile_first_write[tile] = -1;
      tile_last_write[tile] = -1;
      tile_open_words[tile] = 0;
      tile_open_peak[tile] = 0;
    end
    requests_total = 0;
    first_read_time = 0;
    last_write_time = 0;
    latency_max = 0;
    latency_matched = 0;
    latency_ambiguous = 0;
    latency_unmatched = 0;
  endfunction

  // backdoor, for the bench alone
  function automatic logic [7:0] peek(int address);
    return contents[address & (MEM_BYTES - 1)];
  endfunction

  function automatic void poke(int address, logic [7:0] value);
    contents[address & (MEM_BYTES - 1)] = value;
  endfunction

  // The credit of the last write to a byte: the cycle in which it came back, -1 while it is
  // owed, -2 when the byte has never been written, -3 when the write has left the ring.
  function automatic longint last_credit(int address);
    int id;
    id = byte_write[address];
    if (id < 0) begin
      return -2;
    end
    if (ring_write[id % WRITE_RING] != id) begin
      return -3;
    end
    return ring_credit[id % WRITE_RING];
  endfunction

  // index of the first read request in or after a cycle
  function automatic int first_read_index(longint from);
    int low;
    int high;
    low = 0;
    high = read_log.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (read_log[middle].cycle < from) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic bit ports_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (return_cycle[port].size() != 0) begin
        return 1'b0;
      end
    end
    return stage1_valid == 0 && stage2_valid == 0 && data_valid == 0;
  endfunction

  function automatic logic [2047:0] noise();
    logic [2047:0] value;
    for (int word = 0; word < 64; word++) begin
      value[32*word +: 32] = random.next();
    end
    return value;
  endfunction

  function automatic logic [31:0] bank_word(int bank, int row);
    int base;
    base = row * 32 + bank * 4;
    return {contents[base + 3], contents[base + 2], contents[base + 1], contents[base]};
  endfunction

  function automatic void clear_exemptions();
    for (int word = 0; word < MEM_BYTES / 4; word++) begin
      latency_exempt[word] = 1'b0;
    end
  endfunction

  // Match a written word against read data of the same tile in earlier cycles
  function automatic void match_latency(int tile, int bank, int row, logic [31:0] word);
    int hits;
    longint found;
    hits = 0;
    found = -1;
    for (int back = 1; back <= LOOKBACK && back <= cycle; back++) begin
      int slot;
      slot = int'((cycle - back) % HISTORY);
      for (int read_bank = 0; read_bank < BANKS; read_bank++) begin
        if (history_valid[tile][slot][read_bank] && history_data[tile][slot][32*read_bank +: 32] == word) begin
          hits++;
          if (found < 0) begin
            found = cycle - back;
          end
        end
      end
    end
    if (hits == 0) begin
      latency_unmatched++;
    end else if (hits > 1) begin
      latency_ambiguous++;
    end else begin
      latency_matched++;
      if (int'(cycle - found) > latency_max) begin
        latency_max = int'(cycle - found);
      end
      if (latency_check && !latency_exempt[row * BANKS + bank] && cycle - found != WRITE_LATENCY) begin
        fail($sformatf("tile %0d bank %0d wrote word %08h %0d cycles after its read data was on mem_rd_data (cycle %0d), not %0d",
                       tile, bank, word, cycle - found, found, WRITE_LATENCY));
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [2047:0] read_now;
    logic [63:0] credit_next;

    high_cycles = rst_n ? high_cycles + 1 : 0;
    if (!rst_n || armed && high_cycles <= release_delay) begin
      if (armed && !rst_n && low_cycles >= RESET_ENTRY_CYCLES && (rd_valid != 0 || wr_valid != 0)) begin
        fail($sformatf("memory request %0d cycles after rst_n fell (read %016h write %016h)", low_cycles + 1, rd_valid, wr_valid));
      end
      if (rst_n && (rd_valid != 0 || wr_valid != 0)) begin
        fail($sformatf("memory request %0d cycles after rst_n rose, with the memory in reset for %0d (read %016h write %016h)",
                       high_cycles, release_delay, rd_valid, wr_valid));
      end
      low_cycles = rst_n ? 0 : low_cycles + 1;
      if (low_cycles >= ARM_CYCLES) begin
        armed = 1'b1;
      end
      restart_credits();
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < HISTORY; slot++) begin
          history_valid[tile][slot] = '0;
        end
      end
      stage1_valid <= '0;
      stage2_valid <= '0;
      data_valid <= '0;
      rd_data <= noise();
      wr_credit <= '0;
    end else if (!armed) begin
      low_cycles = 0;
      rd_data <= noise();
      wr_credit <= '0;
    end else begin
      low_cycles = 0;

      // read data on the pins in this cycle
      for (int tile = 0; tile < TILES; tile++) begin
        history_data[tile][cycle % HISTORY] = rd_data[256*tile +: 256];
        history_valid[tile][cycle % HISTORY] = data_valid[8*tile +: 8];
      end

      // reads see every write of earlier cycles and none of this one
      read_now = noise();
      for (int port = 0; port < PORTS; port++) begin
        if (rd_valid[port]) begin
          read_now[32*port +: 32] = bank_word(port % BANKS, int'(rd_row[10*port +: 10]));
          requests_total++;
          tile_open_words[port / BANKS]++;
          read_log.push_back('{cycle, port / BANKS, int'(rd_row[10*port +: 10]) * BANKS + port % BANKS});
          if (tile_first_read[port / BANKS] < 0) begin
            tile_first_read[port / BANKS] = cycle;
          end
          if (first_read_time == 0) begin
            first_read_time = $realtime;
          end
        end
      end

      // writes, each against a credit
      for (int port = 0; port < PORTS; port++) begin
        if (wr_credit[port]) begin
          credits[port]++;
          tile_open_words[port / BANKS]--;
          if (credits[port] > WRITE_CREDITS) begin
            fail($sformatf("memory model returned more than %0d credits on tile %0d bank %0d", WRITE_CREDITS, port / BANKS, port % BANKS));
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (wr_valid[port]) begin
          int tile;
          int bank;
          int row;
          int delay;
          longint due;
          tile = port / BANKS;
          bank = port % BANKS;
          row = int'(wr_row[10*port +: 10]);
          requests_total++;
          if (credits[port] <= 0) begin
            fail($sformatf("tile %0d wrote bank %0d row %0d without a credit", tile, bank, row));
          end else begin
            credits[port]--;
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (wr_strb[4*port + lane]) begin
              int address;
              address = row * 32 + bank * 4 + lane;
              contents[address] = wr_data[32*port + 8*lane +: 8];
              byte_write[address] = write_total;
              byte_tile[address] = tile;
              byte_cycle[address] = cycle;
              byte_writes[address]++;
              write_budget[address]--;
              if (budget_armed && write_budget[address] == -1) begin
                fail($sformatf("tile %0d wrote byte %04h (bank %0d row %0d) once more than the descriptors sent write it", tile,
                               address, bank, row));
              end
              tile_bytes[tile]++;
            end
          end
          if (wr_strb[4*port +: 4] == 4'hF) begin
            match_latency(tile, bank, row, wr_data[32*port +: 32]);
          end
          if (tile_first_write[tile] < 0) begin
            tile_first_write[tile] = cycle;
          end
          tile_last_write[tile] = cycle;
          last_write_time = $realtime;

          // credit back one to four cycles after the write is taken, in write order
          if (credit_at_max) begin
            delay = 5;
          end else if (credit_bunched) begin
            delay = (return_cycle[port].size() == 0) ? 5 : 2;
          end else begin
            delay = random.range(2, 5);
          end
          delay += random.range(credit_late_low, credit_late_high);
          due = cycle + delay;
          if (due <= last_return[port]) begin
            due = last_return[port] + 1;
          end
          last_return[port] = due;
          return_cycle[port].push_back(due);
          return_write[port].push_back(write_total);
          ring_write[write_total % WRITE_RING] = write_total;
          ring_credit[write_total % WRITE_RING] = -1;
          write_total++;
        end
      end

      // credit pulses for the next cycle
      credit_next = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (return_cycle[port].size() != 0 && return_cycle[port][0] == cycle + 1) begin
          int id;
          credit_next[port] = 1'b1;
          id = return_write[port][0];
          ring_credit[id % WRITE_RING] = cycle + 1;
          void'(return_cycle[port].pop_front());
          void'(return_write[port].pop_front());
        end
      end
      wr_credit <= credit_next;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_open_words[tile] > tile_open_peak[tile]) begin
          tile_open_peak[tile] = tile_open_words[tile];
        end
      end

      stage1_valid <= rd_valid;
      stage1_data <= read_now;
      stage2_valid <= stage1_valid;
      stage2_data <= stage1_data;
      data_valid <= stage2_valid;
      rd_data <= stage2_data;
    end
    cycle <= cycle + 1;
  end

endmodule
