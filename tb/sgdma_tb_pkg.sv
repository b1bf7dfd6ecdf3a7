// Issoudun-SGDMA testbench types, constants and helpers
package sgdma_tb_pkg;

  // sizes seen at the ports
  localparam int TILES = 8;
  localparam int BANKS = 8;
  localparam int PORTS = TILES * BANKS;
  localparam int MEM_BYTES = 32768;
  localparam int SEMAPHORES = 64;
  localparam int LOG_ENTRIES = 256;
  localparam int WRITE_CREDITS = 24;
  localparam int WRITE_LATENCY = 5;

  // At most two descriptors in intake and two draining in each tile
  localparam int OPEN_PER_TILE = 4;

  // register offsets
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_COUNT = 12'h00C;
  localparam logic [11:0] REG_LOG_COUNT = 12'h010;
  localparam logic [11:0] REG_LOG_INDEX = 12'h014;
  localparam logic [11:0] REG_LOG_LO = 12'h018;
  localparam logic [11:0] REG_LOG_HI = 12'h01C;
  localparam logic [11:0] REG_SEM = 12'h100;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // TAP
  localparam logic [31:0] IDCODE_VALUE = 32'h15D4_A001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // element types
  localparam logic [1:0] FP8 = 2'd0;
  localparam logic [1:0] BF16 = 2'd1;
  localparam logic [1:0] FP32 = 2'd2;
  localparam logic [1:0] ILLEGAL_TYPE = 2'd3;

  // descriptor, in the bit order of the descriptor format
  typedef struct packed {
    logic [3:0][15:0] dst_stride;
    logic [3:0][15:0] src_stride;
    logic [3:0][15:0] count;
    logic             reserved_63;
    logic [14:0]      dst_base;
    logic             reserved_47;
    logic [14:0]      src_base;
    logic [5:0]       reserved_31_26;
    logic [1:0]       elem_type;
    logic             reserved_23;
    logic             fence;
    logic [5:0]       sem;
    logic [15:0]      tag;
  } descriptor_t;

  // completion record
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] count;
    logic [4:0]  reserved_31_27;
    logic [2:0]  tile;
    logic        reserved_23;
    logic        error;
    logic [5:0]  sem;
    logic [15:0] tag;
  } record_t;

  // errors, counted for the verdict
  int error_count = 0;
  string first_error = "";
  longint now_cycle = 0;
  localparam int PRINTED_ERRORS = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) begin
      first_error = $sformatf("cycle %0d: %s", now_cycle, text);
    end
    if (error_count <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", now_cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", now_cycle, text);
  endfunction

  // xorshift64* generator, so runs repeat whatever the simulator's own seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // 0 to limit-1
    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'({32'h0, next()} % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // descriptor fields
  function automatic int element_bytes(logic [1:0] elem_type);
    case (elem_type)
      FP8: return 1;
      BF16: return 2;
      FP32: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int stride_of(logic [15:0] stride);
    return int'($signed(stride));
  endfunction

  function automatic bit is_legal(descriptor_t d);
    int size;
    size = element_bytes(d.elem_type);
    if (size == 0) begin
      return 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      if (d.count[k] == 0) begin
        return 1'b0;
      end
      if ((d.src_stride[k] % size) != 0 || (d.dst_stride[k] % size) != 0) begin
        return 1'b0;
      end
    end
    if ((d.src_base % size) != 0 || (d.dst_base % size) != 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint element_count(descriptor_t d);
    return longint'(d.count[0]) * longint'(d.count[1]) * longint'(d.count[2]) * longint'(d.count[3]);
  endfunction

  function automatic longint byte_count(descriptor_t d);
    return is_legal(d) ? element_count(d) * element_bytes(d.elem_type) : 0;
  endfunction

  // Addresses of the element with index (i0, i1, i2, i3), modulo the memory size
  function automatic int source_address(descriptor_t d, int i0, int i1, int i2, int i3);
    int address;
    address = int'(d.src_base) + i0 * stride_of(d.src_stride[0]) + i1 * stride_of(d.src_stride[1])
              + i2 * stride_of(d.src_stride[2]) + i3 * stride_of(d.src_stride[3]);
    return address & (MEM_BYTES - 1);
  endfunction

  function automatic int destination_address(descriptor_t d, int i0, int i1, int i2, int i3);
    int address;
    address = int'(d.dst_base) + i0 * stride_of(d.dst_stride[0]) + i1 * stride_of(d.dst_stride[1])
              + i2 * stride_of(d.dst_stride[2]) + i3 * stride_of(d.dst_stride[3]);
    return address & (MEM_BYTES - 1);
  endfunction

  // A plain copy of bytes elements of one type, unit strides on both sides
  function automatic descriptor_t unit_copy(logic [1:0] elem_type, int source, int destination, int bytes);
    descriptor_t d;
    int size;
    d = '0;
    size = element_bytes(elem_type);
    d.elem_type = elem_type;
    d.src_base = 15'(source);
    d.dst_base = 15'(destination);
    d.count[0] = 16'(bytes / size);
    d.count[1] = 16'd1;
    d.count[2] = 16'd1;
    d.count[3] = 16'd1;
    d.src_stride[0] = 16'(size);
    d.dst_stride[0] = 16'(size);
    return d;
  endfunction

  function automatic string describe(descriptor_t d);
    return $sformatf("tag %04h sem %0d fence %0d type %0d src %04h dst %04h count %0d/%0d/%0d/%0d src_stride %0d/%0d/%0d/%0d dst_stride %0d/%0d/%0d/%0d",
                     d.tag, d.sem, d.fence, d.elem_type, d.src_base, d.dst_base,
                     d.count[0], d.count[1], d.count[2], d.count[3],
                     stride_of(d.src_stride[0]), stride_of(d.src_stride[1]), stride_of(d.src_stride[2]), stride_of(d.src_stride[3]),
                     stride_of(d.dst_stride[0]), stride_of(d.dst_stride[1]), stride_of(d.dst_stride[2]), stride_of(d.dst_stride[3]));
  endfunction

  function automatic string describe_record(record_t r);
    return $sformatf("tag %04h sem %0d error %0d tile %0d count %0d sequence %0d", r.tag, r.sem, r.error, r.tile, r.count,
                     r.sequence_number);
  endfunction

  // Expected image of the shared memory, as the set of values each byte may hold. Bit v of
  // allowed[a] is set when byte a may hold v.
  class expected_image;
    bit [255:0] allowed [MEM_BYTES];

    // One group is a set of descriptors that the block may run in any order and overlap in
    // time: those between two fences, or between two points where the bench waited for idle.
    bit [255:0] written [MEM_BYTES];
    bit         touched [MEM_BYTES];
    bit         certain [MEM_BYTES];
    int         touched_list [$];
    int         pair_source [$];
    int         pair_destination [$];

    // descriptors sent so far that write each byte, and that read each word
    int         writers [MEM_BYTES];
    int         readers [MEM_BYTES / 4];

    function new();
      for (int address = 0; address < MEM_BYTES; address++) begin
        allowed[address] = '0;
        written[address] = '0;
        touched[address] = 1'b0;
        certain[address] = 1'b0;
        writers[address] = 0;
        readers[address / 4] = 0;
      end
    endfunction

    function void set_byte(int address, logic [7:0] value);
      allowed[address] = '0;
      allowed[address][value] = 1'b1;
    endfunction

    function bit accepts(int address, logic [7:0] value);
      return allowed[address][value];
    endfunction

    function string expected(int address);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int value = 0; value < 256; value++) begin
        if (allowed[address][value]) begin
          if (shown < 4) begin
            text = {text, (shown == 0) ? "" : " or ", $sformatf("%02h", value)};
          end
          shown++;
        end
      end
      if (shown > 4) begin
        text = {text, $sformatf(" (%0d values)", shown)};
      end
      return text;
    endfunction

    function void count_access(descriptor_t d);
      bit words [int];
      int size;
      if (!is_legal(d)) begin
        return;
      end
      size = element_bytes(d.elem_type);
      for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
        for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
          for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
            for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
              int address;
              address = destination_address(d, i0, i1, i2, i3);
              for (int offset = 0; offset < size; offset++) begin
                writers[(address + offset) & (MEM_BYTES - 1)]++;
              end
              address = source_address(d, i0, i1, i2, i3);
              for (int offset = 0; offset < size; offset++) begin
                words[((address + offset) & (MEM_BYTES - 1)) / 4] = 1'b1;
              end
            end
          end
        end
      end
      foreach (words[word]) begin
        readers[word]++;
      end
    endfunction

    // Add every byte that the descriptor moves. A descriptor cut short by a reset may have
    // written any part of its destination, so its bytes may also keep their old values.
    function void add_descriptor(descriptor_t d, bit optional);
      int size;
      if (!is_legal(d)) begin
        return;
      end
      size = element_bytes(d.elem_type);
      for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
        for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
          for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
            for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
              int source;
              int destination;
              source = source_address(d, i0, i1, i2, i3);
              destination = destination_address(d, i0, i1, i2, i3);
              for (int offset = 0; offset < size; offset++) begin
                int to;
                to = (destination + offset) & (MEM_BYTES - 1);
                pair_source.push_back((source + offset) & (MEM_BYTES - 1));
                pair_destination.push_back(to);
                if (!touched[to]) begin
                  touched[to] = 1'b1;
                  written[to] = '0;
                  touched_list.push_back(to);
                end
                if (!optional) begin
                  certain[to] = 1'b1;
                end
              end
            end
          end
        end
      end
    endfunction

    // A read of a byte that the group also writes returns the old or any written value, and
    // a written byte ends as one of the values written to it. Both grow together, so iterate
    // to the fixed point.
    function void close_group();
      bit changed;
      changed = 1'b1;
      while (changed) begin
        changed = 1'b0;
        for (int pair = 0; pair < pair_source.size(); pair++) begin
          int source;
          int destination;
          bit [255:0] value;
          source = pair_source[pair];
          destination = pair_destination[pair];
          value = allowed[source];
          if (touched[source]) begin
            value = value | written[source];
          end
          value = value | written[destination];
          if (value != written[destination]) begin
            written[destination] = value;
            changed = 1'b1;
          end
        end
      end
      foreach (touched_list[index]) begin
        int address;
        address = touched_list[index];
        allowed[address] = certain[address] ? written[address] : (written[address] | allowed[address]);
        touched[address] = 1'b0;
        certain[address] = 1'b0;
        written[address] = '0;
      end
      touched_list.delete();
      pair_source.delete();
      pair_destination.delete();
    endfunction
  endclass

  // Random descriptors of every type, shape and stride. Within a group each one keeps clear
  // of the bytes that the others read and write, unless a conflict is asked for.
  class descriptor_maker;
    random_source random;
    bit reads [MEM_BYTES];
    bit writes [MEM_BYTES];
    int marked [$];

    function new(bit [63:0] seed);
      random = new(seed);
      for (int address = 0; address < MEM_BYTES; address++) begin
        reads[address] = 1'b0;
        writes[address] = 1'b0;
      end
    endfunction

    function void new_group();
      foreach (marked[index]) begin
        reads[marked[index]] = 1'b0;
        writes[marked[index]] = 1'b0;
      end
      marked.delete();
    endfunction

    function bit footprint(descriptor_t d, bit mark);
      int size;
      size = element_bytes(d.elem_type);
      for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
        for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
          for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
            for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
              int source;
              int destination;
              source = source_address(d, i0, i1, i2, i3);
              destination = destination_address(d, i0, i1, i2, i3);
              for (int offset = 0; offset < size; offset++) begin
                int from;
                int to;
                from = (source + offset) & (MEM_BYTES - 1);
                to = (destination + offset) & (MEM_BYTES - 1);
                if (mark) begin
                  reads[from] = 1'b1;
                  writes[to] = 1'b1;
                  marked.push_back(from);
                  marked.push_back(to);
                end else if (writes[from] || writes[to] || reads[to]) begin
                  return 1'b0;
                end
              end
            end
          end
        end
      end
      return 1'b1;
    endfunction

    // unit or contiguous with the dimension below, small, zero, or large
    function logic [15:0] pick_stride(int k, int size, logic [15:0] inner, logic [15:0] count, int zero_percent);
      int kind;
      int value;
      kind = random.below(100);
      if (kind < 40) begin
        value = (k == 0) ? size : stride_of(inner) * int'(count);
      end else if (kind < 75 - zero_percent) begin
        value = size * random.range(-40, 40);
      end else if (kind < 75) begin
        value = 0;
      end else begin
        value = size * random.range(-8192 / size, 8191 / size);
      end
      if (value > 32767 || value < -32768) begin
        value = size;
      end
      return 16'(value);
    endfunction

    function descriptor_t make(int max_bytes, int illegal_percent, int fence_percent, int conflict_percent, int sem_limit,
                               int zero_percent);
      descriptor_t d;
      int size;
      int limit;
      int product;
      int dims;
      bit placed;
      d = '0;
      d.reserved_23 = 1'(random.next());
      d.reserved_31_26 = 6'(random.next());
      d.reserved_47 = 1'(random.next());
      d.reserved_63 = 1'(random.next());
      d.sem = 6'(random.below(sem_limit));
      d.fence = random.chance(fence_percent);
      d.elem_type = 2'(random.below(3));
      size = element_bytes(d.elem_type);
      limit = max_bytes / size;
      if (limit < 1) begin
        limit = 1;
      end
      dims = random.range(1, 4);
      product = 1;
      for (int k = 0; k < 4; k++) begin
        int count;
        count = 1;
        if (k < dims) begin
          int most;
          most = limit / product;
          if (k == 0 && most > 48) begin
            most = 48;
          end else if (k > 0 && most > 6) begin
            most = 6;
          end
          count = random.range(1, most < 1 ? 1 : most);
        end
        d.count[k] = 16'(count);
        product = product * count;
      end
      for (int k = 0; k < 4; k++) begin
        d.src_stride[k] = pick_stride(k, size, (k == 0) ? 16'd0 : d.src_stride[k-1], (k == 0) ? 16'd1 : d.count[k-1], zero_percent);
        d.dst_stride[k] = pick_stride(k, size, (k == 0) ? 16'd0 : d.dst_stride[k-1], (k == 0) ? 16'd1 : d.count[k-1], zero_percent);
      end

      // Illegal ones break one rule and keep large counts elsewhere, so any data moved shows.
      if (random.chance(illegal_percent)) begin
        int flaw;
        int k;
        d.src_base = 15'(size * random.below(MEM_BYTES / size));
        d.dst_base = 15'(size * random.below(MEM_BYTES / size));
        flaw = random.below(size > 1 ? 5 : 2);
        k = random.below(4);
        case (flaw)
          0: d.elem_type = ILLEGAL_TYPE;
          1: begin
            d.count[k] = 16'd0;
            d.count[(k + 1) % 4] = 16'(random.range(1000, 65535));
          end
          2: d.src_base = d.src_base + 15'(random.range(1, size - 1));
          3: d.dst_base = d.dst_base + 15'(random.range(1, size - 1));
          default: begin
            if (random.chance(50)) begin
              d.src_stride[k] = d.src_stride[k] + 16'(random.range(1, size - 1));
            end else begin
              d.dst_stride[k] = d.dst_stride[k] + 16'(random.range(1, size - 1));
            end
          end
        endcase
        return d;
      end

      if (d.fence) begin
        new_group();
      end
      placed = 1'b0;
      for (int attempt = 0; attempt < 24 && !placed; attempt++) begin
        d.src_base = 15'(size * random.below(MEM_BYTES / size));
        d.dst_base = 15'(size * random.below(MEM_BYTES / size));
        placed = footprint(d, 1'b0) || random.chance(conflict_percent);
      end
      if (!placed) begin
        d.fence = 1'b1;
        new_group();
      end
      void'(footprint(d, 1'b1));
      return d;
    endfunction
  endclass

  // Issue to the write on the pins, from the pipeline table
  localparam int ISSUE_TO_WRITE = 9;

  // A credit reserved in cycle 0 can be reserved again in cycle 16 when the memory returns
  // it at the four-cycle maximum, and that many cycles later for each cycle of lateness.
  localparam int CREDIT_LOOP = 16;

  // A schedule whose words wait this long in a queue may meet an age hold, which it leaves
  // out, so it is not compared cycle by cycle.
  localparam int AGE_GUARD = 56;

  // Bursts of one descriptor by the burst rule, and the cycles that the projected queue
  // count gives them on a tile that starts idle. Lanes are the burst's distinct
  // destination words in element order, numbered across the descriptor, and the first
  // lane of each bank takes the fixed path.
  class burst_plan;
    int element_source [$];
    int element_destination [$];
    int element_lane [$];
    int lane_bank [$];
    int lane_burst [$];
    bit lane_queued [$];
    int burst_first_element [$];
    int burst_elements [$];
    int burst_first_lane [$];
    int burst_lanes [$];
    int size;
    bit merges;

    // schedule, in cycles after the first issue
    int burst_issue [$];
    int lane_write [$];
    int queue_peak [$];
    int wait_peak;
    int depth;

    function new(descriptor_t d);
      size = element_bytes(d.elem_type);
      merges = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (d.count[k + 1] > 1 && stride_of(d.src_stride[k + 1]) == int'(d.count[k]) * stride_of(d.src_stride[k])
            && stride_of(d.dst_stride[k + 1]) == int'(d.count[k]) * stride_of(d.dst_stride[k])) begin
          merges = 1'b1;
        end
      end
      for (int i3 = 0; i3 < int'(d.count[3]); i3++) begin
        for (int i2 = 0; i2 < int'(d.count[2]); i2++) begin
          for (int i1 = 0; i1 < int'(d.count[1]); i1++) begin
            int row_start;
            row_start = element_source.size();
            for (int i0 = 0; i0 < int'(d.count[0]); i0++) begin
              element_source.push_back(source_address(d, i0, i1, i2, i3));
              element_destination.push_back(destination_address(d, i0, i1, i2, i3));
            end
            form_row(row_start, int'(d.count[0]));
          end
        end
      end
    endfunction

    // Whether elements first to first+n-1 make a legal burst
    function bit fits(int first, int n);
      int source_words [$];
      int destination_words [$];
      int per_bank [BANKS];
      for (int b = 0; b < BANKS; b++) begin
        per_bank[b] = 0;
      end
      for (int e = first; e < first + n; e++) begin
        int word;
        bit seen;
        word = element_source[e] / 4;
        seen = 1'b0;
        foreach (source_words[k]) begin
          if (source_words[k] == word) begin
            seen = 1'b1;
          end else if (source_words[k] % BANKS == word % BANKS) begin
            return 1'b0;
          end
        end
        if (!seen) begin
          source_words.push_back(word);
        end
        word = element_destination[e] / 4;
        seen = 1'b0;
        foreach (destination_words[k]) begin
          if (destination_words[k] == word) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          destination_words.push_back(word);
          per_bank[word % BANKS]++;
          if (destination_words.size() > 8 || per_bank[word % BANKS] > 3) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function void form_row(int row_start, int length);
      int start;
      start = row_start;
      while (start < row_start + length) begin
        int n;
        int burst;
        int words [$];
        bit bank_used [BANKS];
        n = 1;
        while (n < row_start + length - start && n < 32 / size && fits(start, n + 1)) begin
          n++;
        end
        burst = burst_first_element.size();
        burst_first_element.push_back(start);
        burst_elements.push_back(n);
        burst_first_lane.push_back(lane_bank.size());
        for (int b = 0; b < BANKS; b++) begin
          bank_used[b] = 1'b0;
        end
        for (int e = start; e < start + n; e++) begin
          int word;
          int lane;
          word = element_destination[e] / 4;
          lane = -1;
          foreach (words[k]) begin
            if (words[k] == word) begin
              lane = burst_first_lane[burst] + k;
            end
          end
          if (lane < 0) begin
            lane = lane_bank.size();
            words.push_back(word);
            lane_bank.push_back(word % BANKS);
            lane_burst.push_back(burst);
            lane_queued.push_back(bank_used[word % BANKS]);
            bank_used[word % BANKS] = 1'b1;
          end
          element_lane.push_back(lane);
        end
        burst_lanes.push_back(words.size());
        start += n;
      end
    endfunction

    function int queued_lanes();
      int total;
      total = 0;
      foreach (lane_queued[l]) begin
        total += lane_queued[l];
      end
      return total;
    endfunction

    // The projected count of a bank is the words issued to its queue and not yet given a
    // pop. A burst issues when each bank that it writes has a credit and room for its
    // collided words, and each bank that it leaves free pops its oldest word when one is
    // projected and a credit is left. Credits come back late cycles after the window.
    int queue [BANKS][$];
    int entered [BANKS][$];

    function void schedule(int queue_depth, int late);
      int credits [BANKS];
      int returns [BANKS][$];
      int next;
      int t;
      depth = queue_depth;
      burst_issue.delete();
      lane_write.delete();
      queue_peak.delete();
      foreach (lane_bank[l]) begin
        lane_write.push_back(-1);
      end
      for (int b = 0; b < BANKS; b++) begin
        credits[b] = WRITE_CREDITS;
        queue[b].delete();
        entered[b].delete();
      end
      wait_peak = 0;
      next = 0;
      t = 0;
      while (next < burst_first_lane.size() || busy_queues()) begin
        bit writes [BANKS];
        int collided [BANKS];
        bit issue;
        int peak;
        for (int b = 0; b < BANKS; b++) begin
          while (returns[b].size() != 0 && returns[b][0] <= t) begin
            void'(returns[b].pop_front());
            credits[b]++;
          end
          writes[b] = 1'b0;
          collided[b] = 0;
        end
        issue = 1'b0;
        if (next < burst_first_lane.size()) begin
          issue = 1'b1;
          for (int l = burst_first_lane[next]; l < burst_first_lane[next] + burst_lanes[next]; l++) begin
            writes[lane_bank[l]] = 1'b1;
            collided[lane_bank[l]] += lane_queued[l];
          end
          for (int b = 0; b < BANKS; b++) begin
            if (writes[b] && (credits[b] == 0 || queue[b].size() + collided[b] > queue_depth)) begin
              issue = 1'b0;
            end
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (issue && writes[b]) begin
            credits[b]--;
            returns[b].push_back(t + CREDIT_LOOP + late);
          end else if (queue[b].size() != 0 && credits[b] != 0) begin
            lane_write[queue[b].pop_front()] = t + ISSUE_TO_WRITE;
            if (t - entered[b][0] > wait_peak) begin
              wait_peak = t - entered[b][0];
            end
            void'(entered[b].pop_front());
            credits[b]--;
            returns[b].push_back(t + CREDIT_LOOP + late);
          end
        end
        if (issue) begin
          for (int l = burst_first_lane[next]; l < burst_first_lane[next] + burst_lanes[next]; l++) begin
            if (lane_queued[l]) begin
              queue[lane_bank[l]].push_back(l);
              entered[lane_bank[l]].push_back(t);
            end else begin
              lane_write[l] = t + ISSUE_TO_WRITE;
            end
          end
          burst_issue.push_back(t);
          next++;
        end
        peak = 0;
        for (int b = 0; b < BANKS; b++) begin
          if (queue[b].size() > peak) begin
            peak = queue[b].size();
          end
        end
        queue_peak.push_back(peak);
        t++;
      end
    endfunction

    function bit busy_queues();
      for (int b = 0; b < BANKS; b++) begin
        if (queue[b].size() != 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int issue_cycles();
      return burst_issue.size() == 0 ? 0 : burst_issue[burst_issue.size() - 1] + 1;
    endfunction

    // The fullest projected count at the end of a cycle after the first issue
    function int peak_at(int t);
      return (t >= 0 && t < queue_peak.size()) ? queue_peak[t] : 0;
    endfunction
  endclass

endpackage
