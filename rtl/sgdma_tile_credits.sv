// Write credit ledger and projected queue counts of the eight banks
//
// Each bank counts its unreserved write credits and the occupancy that its queue will
// have eight cycles from now, when the bursts issued so far have reached write select.
// In the issue cycle a burst reserves a credit for each bank's first word and adds its
// collided words to the projected counts. Every bank that the burst leaves free gets
// a pop bit when its projected count is above zero and a credit is left, and the pop
// takes that credit at once. Credit pulses come back through the port register and are
// counted the cycle after.
module sgdma_tile_credits
  import sgdma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_q,

  input  logic                  burst_valid,
  input  logic [7:0]            burst_lane_valid,
  input  logic [7:0][2:0]       burst_lane_bank,
  input  logic [7:0]            burst_lane_queued,

  input  logic [BANKS-1:0]      mem_wr_credit,

  output logic [BANKS-1:0]      pop_issue,
  output logic [BANKS-1:0]      credit_pulse,
  output logic [BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] projected,

  output logic [BANKS-1:0]      credit_avail,
  output logic [BANKS-1:0][1:0] slot_avail,
  output logic                  busy
);

  localparam int LANES = 8;
  localparam int CREDIT_BITS = $clog2(WRITE_CREDITS + 1);
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0] issue_first;
  logic [BANKS-1:0][1:0] issue_collided;
  logic [BANKS-1:0] pop_free;
  logic [BANKS-1:0] take;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_returned;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_next;
  logic [BANKS-1:0][SLOT_BITS-1:0] projected_next;
  logic [BANKS-1:0][3:0][SLOT_BITS-1:0] projected_choice;
  logic [BANKS-1:0][3:0][1:0] slot_shown;
  logic [BANKS-1:0][1:0] shown_next;
  logic [BANKS-1:0] avail_next;
  logic [BANKS-1:0] owed;

  // reservations of the burst in its issue cycle
  always_comb begin
    issue_first = '0;
    issue_collided = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (burst_valid && burst_lane_valid[l] && burst_lane_bank[l] == 3'(b)) begin
          if (burst_lane_queued[l]) begin
            issue_collided[b] = issue_collided[b] + 2'd1;
          end else begin
            issue_first[b] = 1'b1;
          end
        end
      end
    end
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= mem_wr_credit;
    end
  end

  // Pops and credits. A bank takes at most one credit a cycle, for its first word or for
  // a pop, never both. The burst decode arrives late, so the pop is formed for a free
  // bank from registers alone and then masked.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop_free[b] = projected[b] != '0 && credit_avail[b];
      pop_issue[b] = pop_free[b] && !issue_first[b];
      take[b] = issue_first[b] || pop_free[b];
      credits_returned[b] = credits[b] + CREDIT_BITS'(credit_pulse[b]);
      credits_next[b] = take[b] ? credits_returned[b] - CREDIT_BITS'(1) : credits_returned[b];
      avail_next[b] = take[b] ? credits_returned[b] >= CREDIT_BITS'(2) : credits_returned[b] != '0;
      owed[b] = credits[b] != CREDIT_BITS'(WRITE_CREDITS);
    end
  end

  // Projected counts. A bank that the burst writes cannot pop, and a bank that it leaves
  // free has no collided word in it, so the count moves by -1, 0, +1 or +2.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 4; c++) begin
        projected_choice[b][c] = projected[b] + SLOT_BITS'(c) - SLOT_BITS'(1);
        slot_shown[b][c] = SLOT_BITS'(QUEUE_DEPTH) - projected_choice[b][c] >= SLOT_BITS'(3)
                         ? 2'd3 : 2'(SLOT_BITS'(QUEUE_DEPTH) - projected_choice[b][c]);
      end
      if (issue_first[b]) begin
        projected_next[b] = projected_choice[b][2'd1 + issue_collided[b]];
        shown_next[b] = slot_shown[b][2'd1 + issue_collided[b]];
      end else begin
        projected_next[b] = projected_choice[b][{1'b0, !pop_free[b]}];
        shown_next[b] = slot_shown[b][{1'b0, !pop_free[b]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_BITS'(WRITE_CREDITS);
        projected[b] <= '0;
        credit_avail[b] <= 1'b1;
        slot_avail[b] <= 2'd3;
      end
    end else begin
      // A credit taken in the cycle before shows up here one cycle late, while
      // its burst or pop still keeps the tile busy.
      busy <= |owed;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits_next[b];
        projected[b] <= projected_next[b];
        credit_avail[b] <= avail_next[b];
        slot_avail[b] <= shown_next[b];
      end
    end
  end

endmodule
