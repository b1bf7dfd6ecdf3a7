// Tile back: burst tracking, crossbar, bank queues, ledger and retirement
module sgdma_tile_back
  import sgdma_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        test_enable,
  input  logic                        reset_q,

  input  logic                        burst_valid,
  input  burst_t                      burst,
  input  logic                        desc_open_valid,
  input  logic [1:0]                  desc_open_id,
  input  done_info_t                  desc_open_info,
  input  logic                        desc_close_valid,
  input  logic [1:0]                  desc_close_id,

  output logic [BANKS-1:0]            credit_avail,
  output logic [BANKS-1:0][1:0]       slot_avail,
  output logic [BANKS-1:0]            bank_hold,
  output logic [DESC_IDS-1:0]         id_busy,

  output logic                        done_valid,
  input  logic                        done_ready,
  output done_info_t                  done_info,

  output logic [BANKS-1:0]            mem_rd_valid,
  output logic [BANKS*ROW_BITS-1:0]   mem_rd_row,
  input  logic [255:0]                mem_rd_data,
  output logic [BANKS-1:0]            mem_wr_valid,
  output logic [BANKS*ROW_BITS-1:0]   mem_wr_row,
  output logic [255:0]                mem_wr_data,
  output logic [31:0]                 mem_wr_strb,
  input  logic [BANKS-1:0]            mem_wr_credit,

  output logic                        back_busy
);

  // Stamps cover the longest wait of a word while its bank drains one word per hold.
  localparam int STAMP_BITS = $clog2(QUEUE_AGE_LIMIT + 9 * (QUEUE_DEPTH + 1));

  logic [255:0] read_data;
  logic [31:0][3:0] select_low;
  logic [31:0] select_high;
  logic [255:0] crossbar_data;
  logic [7:0][31:0] lane_data;

  logic [BANKS-1:0] pop_ahead;
  logic [BANKS-1:0] lane_fixed;
  logic [7:0][BANKS-1:0] lane_collided;
  logic [BANKS-1:0][1:0] lane_collided_count;
  logic [7:0][3:0] lane_strb;
  logic [7:0][ROW_BITS-1:0] lane_row;
  logic [1:0] lane_id;
  logic [BANKS-1:0][7:0] bank_collided;

  logic [STAMP_BITS-1:0] now;
  logic [BANKS-1:0] pop_issue;
  logic [BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] projected;
  logic [BANKS-1:0] credit_pulse;
  logic [BANKS-1:0][1:0] write_id;
  logic [BANKS-1:0] queue_busy;
  logic readpipe_busy;
  logic credits_busy;
  logic retire_busy;

  sgdma_tile_readpipe u_readpipe (
    .clk          (gated_clk),
    .reset_q      (reset_q),
    .burst_valid  (burst_valid),
    .burst        (burst),
    .pop_issue    (pop_issue),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_row   (mem_rd_row),
    .mem_rd_data  (mem_rd_data),
    .read_data    (read_data),
    .select_low   (select_low),
    .select_high  (select_high),
    .pop_ahead     (pop_ahead),
    .lane_fixed    (lane_fixed),
    .lane_collided (lane_collided),
    .lane_collided_count (lane_collided_count),
    .lane_strb     (lane_strb),
    .lane_row      (lane_row),
    .lane_id       (lane_id),
    .busy         (readpipe_busy)
  );

  sgdma_tile_crossbar u_crossbar (
    .clk         (gated_clk),
    .read_data   (read_data),
    .select_low  (select_low),
    .select_high (select_high),
    .lane_data   (crossbar_data)
  );

  // lane register
  always_ff @(posedge gated_clk) begin
    lane_data <= crossbar_data;
  end

  // queue timestamps
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // collided words by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < 8; w++) begin
        bank_collided[b][w] = lane_collided[w][b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sgdma_tile_queue #(
      .BANK       (b),
      .STAMP_BITS (STAMP_BITS)
    ) u_queue (
      .clk          (gated_clk),
      .test_enable  (test_enable),
      .reset_q      (reset_q),
      .now          (now),
      .lane_fixed    (lane_fixed[b]),
      .lane_collided (bank_collided[b]),
      .lane_collided_count (lane_collided_count[b]),
      .lane_data     (lane_data),
      .lane_strb     (lane_strb),
      .lane_row      (lane_row),
      .lane_id       (lane_id),
      .pop_ahead    (pop_ahead[b]),
      .projected    (projected[b]),
      .mem_wr_valid (mem_wr_valid[b]),
      .mem_wr_row   (mem_wr_row[ROW_BITS*b +: ROW_BITS]),
      .mem_wr_data  (mem_wr_data[32*b +: 32]),
      .mem_wr_strb  (mem_wr_strb[4*b +: 4]),
      .write_id     (write_id[b]),
      .bank_hold    (bank_hold[b]),
      .busy         (queue_busy[b])
    );
  end

  sgdma_tile_credits u_credits (
    .clk               (gated_clk),
    .reset_q           (reset_q),
    .burst_valid       (burst_valid),
    .burst_lane_valid  (burst.lane_valid),
    .burst_lane_bank   (burst.lane_bank),
    .burst_lane_queued (burst.lane_queued),
    .mem_wr_credit     (mem_wr_credit),
    .pop_issue         (pop_issue),
    .credit_pulse      (credit_pulse),
    .projected         (projected),
    .credit_avail      (credit_avail),
    .slot_avail        (slot_avail),
    .busy              (credits_busy)
  );

  sgdma_tile_retire u_retire (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset_q          (reset_q),
    .burst_valid      (burst_valid),
    .burst_id         (burst.desc_id),
    .burst_lane_valid (burst.lane_valid),
    .desc_open_valid  (desc_open_valid),
    .desc_open_id     (desc_open_id),
    .desc_open_info   (desc_open_info),
    .desc_close_valid (desc_close_valid),
    .desc_close_id    (desc_close_id),
    .write_valid      (mem_wr_valid),
    .write_id         (write_id),
    .credit_pulse     (credit_pulse),
    .id_busy          (id_busy),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_info        (done_info),
    .busy             (retire_busy)
  );

  assign back_busy = readpipe_busy || |queue_busy || credits_busy || retire_busy;

endmodule
