// Write credit and queue slot ledger of the eight banks
//
// Each bank counts its unreserved write credits and unreserved queue slots. Issue
// reserves a credit for each bank's first word and a slot for each collided word
// in the burst's issue cycle. A pop reserves its credit in the cycle before it
// happens, when the queue decides it, so credit_avail already leaves that credit
// out. Credit pulses come back through the port register and are counted the
// cycle after.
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

  input  logic [BANKS-1:0]      pop_next,
  input  logic [BANKS-1:0]      pop,
  output logic [BANKS-1:0]      pop_credit,
  output logic [BANKS-1:0]      credit_pulse,

  output logic [BANKS-1:0]      credit_avail,
  output logic [BANKS-1:0][1:0] slot_avail,
  output logic                  busy
);

  localparam int LANES = 8;
  localparam int CREDIT_BITS = $clog2(WRITE_CREDITS + 1);
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BANKS-1:0] issue_first;
  logic [BANKS-1:0][1:0] issue_collided;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_returned;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits_next;
  logic [BANKS-1:0][SLOT_BITS-1:0] slots;
  logic [BANKS-1:0][SLOT_BITS-1:0] slots_next;
  logic [BANKS-1:0][4:0][SLOT_BITS-1:0] slot_choice;
  logic [BANKS-1:0][4:0][1:0] slot_shown;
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

  // Credits: a pop needs one left over after this cycle's issue. The burst decode
  // arrives late, so every count is formed for each outcome of it and then picked.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_returned[b] = credits[b] + CREDIT_BITS'(credit_pulse[b]);
      pop_credit[b] = issue_first[b] ? credits_returned[b] >= CREDIT_BITS'(2) : credits_returned[b] != '0;
      case ({issue_first[b], pop_next[b]})
        2'b00: credits_next[b] = credits_returned[b];
        2'b11: credits_next[b] = credits_returned[b] - CREDIT_BITS'(2);
        default: credits_next[b] = credits_returned[b] - CREDIT_BITS'(1);
      endcase
      case ({issue_first[b], pop_next[b]})
        2'b00: avail_next[b] = credits_returned[b] != '0;
        2'b11: avail_next[b] = credits_returned[b] >= CREDIT_BITS'(3);
        default: avail_next[b] = credits_returned[b] >= CREDIT_BITS'(2);
      endcase
      owed[b] = credits[b] != CREDIT_BITS'(WRITE_CREDITS);
    end
  end

  // slots: a pop frees one, each collided word of the burst reserves one
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 5; c++) begin
        slot_choice[b][c] = slots[b] + SLOT_BITS'(1) - SLOT_BITS'(c);
        slot_shown[b][c] = slot_choice[b][c] >= SLOT_BITS'(3) ? 2'd3 : slot_choice[b][c][1:0];
      end
      slots_next[b] = slot_choice[b][3'(issue_collided[b]) + 3'(!pop[b])];
      shown_next[b] = slot_shown[b][3'(issue_collided[b]) + 3'(!pop[b])];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_BITS'(WRITE_CREDITS);
        slots[b] <= SLOT_BITS'(QUEUE_DEPTH);
        credit_avail[b] <= 1'b1;
        slot_avail[b] <= 2'd3;
      end
    end else begin
      // A credit taken in the cycle before shows up here one cycle late, while
      // its burst or pop still keeps the tile busy.
      busy <= |owed;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits_next[b];
        slots[b] <= slots_next[b];
        credit_avail[b] <= avail_next[b];
        slot_avail[b] <= shown_next[b];
      end
    end
  end

endmodule
