// Completions from the eight tiles land in one register per tile, and move on to a
// two-place queue per tile at the round-robin arbiter, which takes one of them per
// cycle. The next cycle increments the semaphore and forms the record, which goes to the
// completion log and, through a small queue, to the semaphore link. The arbiter counts
// records not yet sent, so the queue never fills while sem_ready is low, and only the
// output register sees sem_ready itself.
module sgdma_completion
  import sgdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [TILES-1:0]       done_valid,
  output logic [TILES-1:0]       done_ready,
  input  done_info_t [TILES-1:0] done_info,
  output logic [TILES-1:0]       done_taken,

  input  logic                   hold,
  input  logic                   read_select,
  input  logic [5:0]             read_index,

  output logic                   increment_valid,
  output logic [5:0]             increment_index,
  output logic [7:0]             increment_group,
  output logic [7:0]             increment_member,
  output logic                   increment_error,
  input  logic [15:0]            increment_count,

  output logic                   record_valid,
  output logic [63:0]            record_data,

  output logic                   sem_valid,
  input  logic                   sem_ready,
  output logic [63:0]            sem_data,

  output logic                   idle
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);

  // Records in flight from the arbiter to the output register, counting the output
  // register until one cycle after it is taken. Five keeps one record per cycle with
  // sem_ready high, and four queue entries then always have room.
  localparam int IN_FLIGHT_LIMIT = 5;

  logic [TILES-1:0]             landing_valid;
  done_info_t [TILES-1:0]       landing_info;
  logic [TILES-1:0][1:0]        places;
  logic [TILES-1:0][1:0]        places_next;
  logic [TILES-1:0]             place_freed;
  logic [TILES-1:0]             head_valid;
  done_info_t [TILES-1:0]       head_info;
  logic [TILES-1:0]             head_load;
  logic [TILES-1:0]             spare_valid;
  done_info_t [TILES-1:0]       spare_info;
  logic [TILES-1:0]             taken;
  logic [TILES-1:0]             upper;
  logic [TILES-1:0]             upper_next;
  logic [TILES-1:0]             pick;
  logic [TILE_BITS-1:0]         choice;
  logic                         fire;
  done_info_t                   chosen;

  logic [TILE_BITS-1:0]         increment_tile;
  logic [15:0]                  increment_tag;
  logic [15:0]                  sequence_number;
  sem_record_t                  next_record;

  logic [FIFO_DEPTH-1:0][63:0]  fifo;
  logic [FIFO_BITS-1:0]         fifo_write;
  logic [FIFO_BITS-1:0]         fifo_read;
  logic [FIFO_BITS:0]           fifo_count;
  logic [2:0]                   in_flight;
  logic                         sent;
  logic                         fifo_filled;
  logic                         load_push;
  logic                         output_load;
  logic [63:0]                  output_next;
  logic [63:0]                  output_kept;
  logic                         idle_now;

  // landing register of each tile
  // The arbiter can be 550 um from a tile, so the handshake ends in a register of its own
  // and the completion crosses to the arbiter from there. Each tile may have two
  // completions on the way or waiting at the arbiter. done_ready is high while one of
  // those places is free, and a place comes back a cycle after the arbiter takes from it.
  always_ff @(posedge clk) begin
    landing_info <= done_info;
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      places_next[tile] = places[tile] - 2'(done_valid[tile] & done_ready[tile]) + 2'(place_freed[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_valid <= '0;
      places <= {TILES{2'd2}};
      done_ready <= '0;
    end else begin
      landing_valid <= done_valid & done_ready;
      places <= places_next;
      for (int tile = 0; tile < TILES; tile++) begin
        done_ready[tile] <= places_next[tile] != 2'd0;
      end
    end
  end

  assign done_taken = landing_valid;

  // two places per tile at the arbiter
  // The head is what the arbiter sees. A completion that lands while the head is held
  // waits in the spare place.
  assign head_load = ~head_valid | taken;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (head_load[tile]) begin
        head_info[tile] <= spare_valid[tile] ? spare_info[tile] : landing_info[tile];
      end
      if (landing_valid[tile]) begin
        spare_info[tile] <= landing_info[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      spare_valid <= '0;
      place_freed <= '0;
    end else begin
      head_valid <= ~head_load | spare_valid | landing_valid;
      spare_valid <= head_load & spare_valid & landing_valid | ~head_load & (spare_valid | landing_valid);
      place_freed <= taken;
    end
  end

  // round-robin arbiter
  sgdma_round_robin #(.WIDTH(TILES)) u_pick (
    .request    (head_valid),
    .upper      (upper),
    .grant      (pick),
    .index      (choice),
    .upper_next (upper_next)
  );

  assign fire = |head_valid & ~hold & (in_flight < 3'(IN_FLIGHT_LIMIT));
  assign taken = pick & {TILES{fire}};

  always_comb begin
    chosen = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      chosen = chosen | head_info[tile] & {$bits(done_info_t){pick[tile]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper <= '1;
      increment_valid <= 1'b0;
    end else begin
      if (fire) begin
        upper <= upper_next;
      end
      increment_valid <= fire;
    end
  end

  // The semaphore select doubles as the APB read select while no completion is taken.
  // Two one-hot copies, of bits 5:3 and 2:0, drive the counters' read mux and enables,
  // which saves most of the decode in the increment cycle.
  always_ff @(posedge clk) begin
    increment_tile <= choice;
    increment_tag <= chosen.tag;
    increment_error <= chosen.error;
    if (fire) begin
      increment_index <= chosen.sem;
      increment_group <= 8'(1) << chosen.sem[5:3];
      increment_member <= 8'(1) << chosen.sem[2:0];
    end else if (read_select) begin
      increment_index <= read_index;
      increment_group <= 8'(1) << read_index[5:3];
      increment_member <= 8'(1) << read_index[2:0];
    end
  end

  // record
  always_comb begin
    next_record = '0;
    next_record.tag = increment_tag;
    next_record.sem = increment_index;
    next_record.error = increment_error;
    next_record.tile = increment_tile;
    next_record.count = increment_count;
    next_record.sequence_number = sequence_number;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      sequence_number <= 16'd0;
    end else begin
      record_valid <= increment_valid;
      sequence_number <= sequence_number + 16'(increment_valid);
    end
  end

  always_ff @(posedge clk) begin
    record_data <= next_record;
  end

  // output queue and semaphore link register
  // sem_ready arrives late from its pin, so every next state here is formed from
  // registers both for a loading and for a holding output register, and the pin only
  // picks one.
  assign fifo_filled = fifo_count != '0;
  assign load_push = record_valid & fifo_filled;
  assign output_load = ~sem_valid | sem_ready;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      fifo[fifo_write] <= record_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      sem_valid <= 1'b0;
      sent <= 1'b0;
      in_flight <= '0;
    end else begin
      if (output_load) begin
        fifo_write <= fifo_write + FIFO_BITS'(load_push);
        fifo_read <= fifo_read + FIFO_BITS'(fifo_filled);
        fifo_count <= fifo_count + (FIFO_BITS + 1)'(load_push) - (FIFO_BITS + 1)'(fifo_filled);
        sem_valid <= fifo_filled | record_valid;
      end else begin
        fifo_write <= fifo_write + FIFO_BITS'(record_valid);
        fifo_count <= fifo_count + (FIFO_BITS + 1)'(record_valid);
      end
      sent <= sem_valid & sem_ready;
      in_flight <= in_flight + 3'(fire) - 3'(sent);
    end
  end

  assign output_next = fifo_filled ? fifo[fifo_read] : record_data;
  assign output_kept = sem_valid ? sem_data : output_next;

  always_ff @(posedge clk) begin
    sem_data <= sem_ready ? output_next : output_kept;
  end

  // idle, a cycle late
  // Dispatch counts a completion as open for two more cycles after it lands, and by then
  // it shows in idle_now, so the late flag never hides one.
  assign idle_now = ~|landing_valid & ~|head_valid & ~increment_valid & ~record_valid & fifo_count == '0
                  & ~sem_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

endmodule
