// Burst issue of the tile front.
//
// The formed burst waits in the output register until the ledger of the current cycle
// lets every bank it writes take it, and the earlier stages stall meanwhile. The
// ledger of a cycle counts only the reservations of earlier cycles, so the check must
// fall in the issue cycle itself: the burst record is registered, and burst_valid is
// the register's valid gated by the check. Descriptor closes queue here, one leaving
// per cycle.
module sgdma_tile_issue import sgdma_pkg::*; (
  input  logic            clk,
  input  logic            reset_q,
  input  logic            form_valid,
  input  logic            form_last,
  input  burst_t          formed,
  input  logic [7:0]      formed_bank_used,
  input  logic [7:0][1:0] formed_bank_queued,
  input  logic [7:0]      credit_avail,
  input  logic [7:0][1:0] slot_avail,
  input  logic [7:0]      bank_hold,
  input  logic            close_request,
  input  logic [1:0]      close_request_id,
  output logic            burst_valid,
  output burst_t          burst,
  output logic            stall,
  output logic            desc_close_valid,
  output logic [1:0]      desc_close_id,
  output logic            issue_busy
);

  logic            issue_valid;
  logic            issue_last;
  logic [7:0]      bank_used;
  logic [7:0][1:0] bank_queued;
  logic [7:0]      bank_ok;
  logic [3:0]      close_pending;
  logic [3:0]      close_pick;
  logic [3:0]      close_new;

  // ledger check
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ok[b] = !bank_used[b] || (credit_avail[b] && !bank_hold[b]
                                     && (bank_queued[b] == 2'd0 || slot_avail[b] != 2'd0)
                                     && (!bank_queued[b][1] || slot_avail[b][1]));
    end
  end

  assign burst_valid = issue_valid && (bank_ok == 8'hFF);
  assign stall = issue_valid && (bank_ok != 8'hFF);

  // output register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_valid <= 1'b0;
    end else if (!stall) begin
      issue_valid <= form_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      burst <= formed;
      bank_used <= formed_bank_used;
      bank_queued <= formed_bank_queued;
      issue_last <= form_last;
    end
  end

  // descriptor closes
  always_comb begin
    close_new = 4'd0;
    if (burst_valid && issue_last) begin
      close_new[burst.desc_id] = 1'b1;
    end
    if (close_request) begin
      close_new[close_request_id] = 1'b1;
    end
    close_pick = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (close_pending[k]) begin
        close_pick = 4'd1 << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      close_pending <= 4'd0;
      desc_close_valid <= 1'b0;
    end else begin
      close_pending <= (close_pending & ~close_pick) | close_new;
      desc_close_valid <= (close_pending != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    case (close_pick)
      4'b0010: desc_close_id <= 2'd1;
      4'b0100: desc_close_id <= 2'd2;
      4'b1000: desc_close_id <= 2'd3;
      default: desc_close_id <= 2'd0;
    endcase
  end

  assign issue_busy = issue_valid || (close_pending != 4'd0) || desc_close_valid;

endmodule
