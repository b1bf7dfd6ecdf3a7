// Reorder queue, arbiter and write register of one bank
//
// Collided words of this bank are written from the lane register into QUEUE_DEPTH
// slots, two per cycle at most. Those two land at the fill pointer and the slot after
// it, one even and one odd, so every even slot loads from one even word and every odd
// slot from one odd word, each slot on its own gated clock. The round-robin pointer
// walks the slots in the order they were filled, so the pick is always the slot at
// the pointer and the oldest word leaves first. Issue decided each pop eight cycles earlier, with its
// credit, for a cycle that the fixed path leaves free, and the pop bit arrives here
// one cycle ahead. The write register on the pins takes either the fixed word of the
// lane register or the popped word.
module sgdma_tile_queue
  import sgdma_pkg::*;
#(
  parameter int BANK = 0,
  parameter int STAMP_BITS = 8
) (
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        reset_q,
  input  logic [STAMP_BITS-1:0]       now,

  input  logic                        lane_fixed,
  input  logic [7:0]                  lane_collided,
  input  logic [1:0]                  lane_collided_count,
  input  logic [7:0][31:0]            lane_data,
  input  logic [7:0][3:0]             lane_strb,
  input  logic [7:0][ROW_BITS-1:0]    lane_row,
  input  logic [1:0]                  lane_id,

  input  logic                        pop_ahead,
  input  logic [$clog2(QUEUE_DEPTH+1)-1:0] projected,

  output logic                        mem_wr_valid,
  output logic [ROW_BITS-1:0]         mem_wr_row,
  output logic [31:0]                 mem_wr_data,
  output logic [3:0]                  mem_wr_strb,
  output logic [1:0]                  write_id,

  output logic                        bank_hold,
  output logic                        busy
);

  localparam int LANES = 8;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // A hold in cycle h frees the write register in h+9, and the pointer has moved
  // past the popped word in h+9, so the next hold is judged from then on.
  localparam int HOLD_SPACING = 9;

  typedef struct packed {
    logic [31:0]           data;
    logic [3:0]            strb;
    logic [ROW_BITS-1:0]   row;
    logic [1:0]            id;
    logic [STAMP_BITS-1:0] stamp;
  } entry_t;

  entry_t entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] tail_next_slot;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  logic pop;
  logic checks_armed = 1'b0;

  logic [LANES-1:0] first_pick;
  logic [LANES-1:0] second_pick;
  logic write_first;
  logic write_second;
  logic first_odd;
  logic [LANES-1:0] even_pick;
  logic [LANES-1:0] odd_pick;
  entry_t even_entry;
  entry_t odd_entry;
  logic [QUEUE_DEPTH-1:0] slot_load;
  entry_t head_entry;

  logic [QUEUE_DEPTH-1:0] head_next;
  logic [QUEUE_DEPTH-1:0] following_next;
  logic [COUNT_BITS-1:0] count_left;
  logic following_written;
  logic [STAMP_BITS-1:0] following_stamp_next;
  logic [STAMP_BITS-1:0] following_stamp;
  logic [STAMP_BITS-1:0] head_age;
  logic hold_next;
  logic [3:0] hold_gap;

  // collided words of this bank, lowest word first
  always_comb begin
    first_pick = lane_collided & ~(lane_collided - 8'd1);
    second_pick = lane_collided & ~first_pick;
    write_first = lane_collided_count != 2'd0;
    write_second = lane_collided_count == 2'd2;
  end

  // Words for the even and the odd slots. The first word goes to the odd slots when the
  // fill pointer is odd, or, at an odd depth, on the last slot, whose next slot 0 is even
  // too.
  always_comb begin
    first_odd = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (k % 2 == 1 || (QUEUE_DEPTH % 2 == 1 && k == QUEUE_DEPTH - 1)) begin
        first_odd = first_odd | tail[k];
      end
    end
    even_pick = first_odd ? second_pick : first_pick;
    odd_pick = first_odd ? first_pick : second_pick;
  end

  always_comb begin
    even_entry = '0;
    odd_entry = '0;
    for (int w = 0; w < LANES; w++) begin
      if (even_pick[w]) begin
        even_entry.data = even_entry.data | lane_data[w];
        even_entry.strb = even_entry.strb | lane_strb[w];
        even_entry.row = even_entry.row | lane_row[w];
      end
      if (odd_pick[w]) begin
        odd_entry.data = odd_entry.data | lane_data[w];
        odd_entry.strb = odd_entry.strb | lane_strb[w];
        odd_entry.row = odd_entry.row | lane_row[w];
      end
    end
    even_entry.id = lane_id;
    even_entry.stamp = now;
    odd_entry.id = lane_id;
    odd_entry.stamp = now;
  end

  // slot writes at the fill pointer, each slot on its own gated clock
  assign tail_next_slot = {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
  assign slot_load = ({QUEUE_DEPTH{write_first}} & tail) | ({QUEUE_DEPTH{write_second}} & tail_next_slot);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_slot
    logic slot_clk;
    entry_t stored;

    sgdma_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    if (QUEUE_DEPTH % 2 == 1 && k == QUEUE_DEPTH - 1) begin : g_last
      always_ff @(posedge slot_clk) begin
        stored <= tail[k] ? odd_entry : even_entry;
      end
    end else if (k % 2 == 0) begin : g_even
      always_ff @(posedge slot_clk) begin
        stored <= even_entry;
      end
    end else begin : g_odd
      always_ff @(posedge slot_clk) begin
        stored <= odd_entry;
      end
    end

    assign entries[k] = stored;
  end

  // pointers and occupancy
  assign head_next = pop ? {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]} : head;

  always_comb begin
    count_next = count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      head <= head_next;
      if (write_second) begin
        tail <= {tail[QUEUE_DEPTH-3:0], tail[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      end else if (write_first) begin
        tail <= tail_next_slot;
      end
      count <= count_next;
    end
  end

  // pop on the bit from issue
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_ahead;
    end
  end

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (head[k]) begin
        head_entry = head_entry | entries[k];
      end
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      mem_wr_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      mem_wr_valid <= pop || lane_fixed;
      busy <= count_next != '0 || pop || lane_fixed;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      mem_wr_data <= head_entry.data;
      mem_wr_strb <= head_entry.strb;
      mem_wr_row <= head_entry.row;
      write_id <= head_entry.id;
    end else begin
      mem_wr_data <= lane_data[BANK];
      mem_wr_strb <= lane_strb[BANK];
      mem_wr_row <= lane_row[BANK];
      write_id <= lane_id;
    end
  end

  // Age limit: hold issue to this bank once the oldest word has waited too long.
  // The oldest word's age counts up in a register and saturates, so a word that
  // waits very long never looks young again. After a pop it is loaded from the
  // stamp of the slot behind the old head, which is kept in a register one cycle
  // ahead (the clock count if that slot is written in the same cycle), or set to
  // 1 when the new head is written now.
  assign following_next = {head_next[QUEUE_DEPTH-2:0], head_next[QUEUE_DEPTH-1]};
  assign count_left = count - COUNT_BITS'(pop);
  assign following_written = (count_left == COUNT_BITS'(0) && write_second)
                          || (count_left == COUNT_BITS'(1) && write_first);

  always_comb begin
    following_stamp_next = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (following_next[k]) begin
        following_stamp_next = following_stamp_next | entries[k].stamp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (following_written) begin
      following_stamp <= now;
    end else begin
      following_stamp <= following_stamp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_first && count == COUNT_BITS'(pop)) begin
      head_age <= STAMP_BITS'(1);
    end else if (pop) begin
      head_age <= now + 1'b1 - following_stamp;
    end else if (head_age != '1) begin
      head_age <= head_age + 1'b1;
    end
  end

  assign hold_next = count != '0 && !pop && head_age >= STAMP_BITS'(QUEUE_AGE_LIMIT - 1) && hold_gap == '0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bank_hold <= 1'b0;
      hold_gap <= '0;
    end else begin
      bank_hold <= hold_next;
      if (hold_next) begin
        hold_gap <= 4'(HOLD_SPACING);
      end else if (hold_gap != '0) begin
        hold_gap <= hold_gap - 4'd1;
      end
    end
  end

  // Checks of the projected count. They start after the first reset, since a random
  // start state breaks them before the reset has acted.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q && checks_armed) begin
      assert (int'(count) + int'(write_first) + int'(write_second) <= QUEUE_DEPTH)
        else $error("bank %0d: collided word written into a full queue", BANK);
      assert (!pop || count != '0)
        else $error("bank %0d: pop bit on an empty queue", BANK);
      assert (!(pop && lane_fixed))
        else $error("bank %0d: pop and fixed-path word in one write cycle", BANK);
    end
  end

  assert property (@(posedge clk) disable iff (reset_q || !checks_armed)
                   $past(projected, 8) == count)
    else $error("bank %0d: queue holds %0d words, projected %0d", BANK, count, $past(projected, 8));

endmodule
