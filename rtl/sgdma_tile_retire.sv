// Descriptor retirement and the completion handshake
//
// Each bank keeps the descriptor ID of every write in the order the writes left the
// tile, and retires the oldest one on each credit pulse, since the memory returns a
// bank's credits in write order. Each ID counts its words issued and not yet
// retired. The next ID in dispatch order completes once it is closed and its count
// is zero, and moves into the output register, which with its handshake runs on the
// free clock. The ID stays busy until the top has taken its completion.
module sgdma_tile_retire
  import sgdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset_q,

  input  logic                   burst_valid,
  input  logic [1:0]             burst_id,
  input  logic [7:0]             burst_lane_valid,

  input  logic                   desc_open_valid,
  input  logic [1:0]             desc_open_id,
  input  done_info_t             desc_open_info,
  input  logic                   desc_close_valid,
  input  logic [1:0]             desc_close_id,

  input  logic [BANKS-1:0]       write_valid,
  input  logic [BANKS-1:0][1:0]  write_id,
  input  logic [BANKS-1:0]       credit_pulse,

  output logic [DESC_IDS-1:0]    id_busy,
  output logic                   done_valid,
  input  logic                   done_ready,
  output done_info_t             done_info,

  output logic                   busy
);

  localparam int LANES = 8;
  localparam int ORDER_BITS = $clog2(WRITE_CREDITS);
  // Per bank, a word not yet retired holds a credit or waits unpopped in its queue or
  // the read pipeline, and the unpopped ones reach QUEUE_DEPTH + 5 with the pops that
  // issue has already decided.
  localparam int WORD_LIMIT = BANKS * (WRITE_CREDITS + QUEUE_DEPTH + 5);
  localparam int WORD_BITS = $clog2(WORD_LIMIT + 1);

  logic [BANKS-1:0][WRITE_CREDITS-1:0][1:0] order_id;
  logic [BANKS-1:0][ORDER_BITS-1:0] order_write;
  logic [BANKS-1:0][ORDER_BITS-1:0] order_read;
  logic [BANKS-1:0][1:0] oldest_id;
  logic [BANKS-1:0][DESC_IDS-1:0] retire_hot;
  logic [DESC_IDS-1:0][3:0] retired_words;
  logic [DESC_IDS-1:0][3:0] retired_count;

  logic [3:0] issued_words;
  logic [DESC_IDS-1:0][3:0] issued_count;
  logic [DESC_IDS-1:0][4:0] word_change;
  logic [1:0] close_valid_q;
  logic [1:0][1:0] close_id_q;
  logic [DESC_IDS-1:0][WORD_BITS-1:0] outstanding;
  logic [DESC_IDS-1:0] closed;
  done_info_t info [DESC_IDS];
  logic [1:0] next_done;
  logic complete;
  logic [1:0] done_id;
  logic checks_armed = 1'b0;

  // write order per bank
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_valid[b]) begin
        order_id[b][order_write[b]] <= write_id[b];
      end
    end
  end

  always_comb begin
    oldest_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < WRITE_CREDITS; e++) begin
        if (order_read[b] == ORDER_BITS'(e)) begin
          oldest_id[b] = order_id[b][e];
        end
      end
    end
  end

  // Retirements are counted over two registered steps, by bank and then by ID.
  // The delay only holds a completion back, so it is safe.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      order_write <= '0;
      order_read <= '0;
      retire_hot <= '0;
      retired_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_valid[b]) begin
          order_write[b] <= order_write[b] == ORDER_BITS'(WRITE_CREDITS - 1) ? '0 : order_write[b] + 1'b1;
        end
        if (credit_pulse[b]) begin
          order_read[b] <= order_read[b] == ORDER_BITS'(WRITE_CREDITS - 1) ? '0 : order_read[b] + 1'b1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < DESC_IDS; k++) begin
          retire_hot[b][k] <= credit_pulse[b] && oldest_id[b] == 2'(k);
        end
      end
      retired_count <= retired_words;
    end
  end

  // words outstanding per ID
  always_comb begin
    issued_words = '0;
    for (int l = 0; l < LANES; l++) begin
      issued_words = issued_words + {3'b000, burst_lane_valid[l]};
    end

    retired_words = '0;
    for (int k = 0; k < DESC_IDS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        retired_words[k] = retired_words[k] + {3'b000, retire_hot[b][k]};
      end
    end
  end

  // Issued and retired words meet in a registered difference, and closes are
  // delayed as much, so a close is never seen before the words of a burst in
  // the same cycle are counted.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      issued_count <= '0;
      word_change <= '0;
      close_valid_q <= '0;
      outstanding <= '0;
    end else begin
      for (int k = 0; k < DESC_IDS; k++) begin
        issued_count[k] <= burst_valid && burst_id == 2'(k) ? issued_words : 4'd0;
        word_change[k] <= {1'b0, issued_count[k]} - {1'b0, retired_count[k]};
        outstanding[k] <= outstanding[k] + {{(WORD_BITS - 5){word_change[k][4]}}, word_change[k]};
      end
      close_valid_q <= {close_valid_q[0], desc_close_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    close_id_q <= {close_id_q[0], desc_close_id};
  end

  // Counter range check. It starts after the first reset, since a random start state
  // breaks it before the reset has acted.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_q && checks_armed) begin
      for (int k = 0; k < DESC_IDS; k++) begin
        assert (int'(outstanding[k]) + int'($signed(word_change[k])) >= 0
                && int'(outstanding[k]) + int'($signed(word_change[k])) <= WORD_LIMIT)
          else $error("descriptor ID %0d: outstanding words out of range", k);
      end
    end
  end

  // descriptor state
  assign complete = id_busy[next_done] && closed[next_done] && outstanding[next_done] == '0
                 && (!done_valid || done_ready);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      id_busy <= '0;
      closed <= '0;
      next_done <= '0;
    end else begin
      for (int k = 0; k < DESC_IDS; k++) begin
        if (desc_open_valid && desc_open_id == 2'(k)) begin
          id_busy[k] <= 1'b1;
        end else if (done_valid && done_ready && done_id == 2'(k)) begin
          id_busy[k] <= 1'b0;
        end
        if (close_valid_q[1] && close_id_q[1] == 2'(k)) begin
          closed[k] <= 1'b1;
        end else if (desc_open_valid && desc_open_id == 2'(k)) begin
          closed[k] <= 1'b0;
        end
      end
      if (complete) begin
        next_done <= next_done + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (desc_open_valid) begin
      info[desc_open_id] <= desc_open_info;
    end
  end

  // completion output on the free clock
  always_ff @(posedge clk) begin
    if (reset_q) begin
      done_valid <= 1'b0;
    end else if (complete) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_info <= info[next_done];
      done_id <= next_done;
    end
  end

  // A retirement always belongs to an open ID, so the ID covers it here.
  assign busy = |id_busy || done_valid;

endmodule
