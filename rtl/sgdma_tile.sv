// Copy tile: front, back and the root clock gate
module sgdma_tile
  import sgdma_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        disp_valid,
  input  logic [255:0]                disp_data,
  output logic                        disp_credit,

  output logic                        done_valid,
  input  logic                        done_ready,
  output logic [22:0]                 done_info,

  output logic [BANKS-1:0]            mem_rd_valid,
  output logic [BANKS*ROW_BITS-1:0]   mem_rd_row,
  input  logic [255:0]                mem_rd_data,
  output logic [BANKS-1:0]            mem_wr_valid,
  output logic [BANKS*ROW_BITS-1:0]   mem_wr_row,
  output logic [255:0]                mem_wr_data,
  output logic [31:0]                 mem_wr_strb,
  input  logic [BANKS-1:0]            mem_wr_credit,

  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out
);

  logic reset_q;
  logic gated_clk;
  logic gate_enable;
  logic front_busy;
  logic back_busy;

  logic [BANKS-1:0] credit_avail;
  logic [BANKS-1:0][1:0] slot_avail;
  logic [BANKS-1:0] bank_hold;
  logic [DESC_IDS-1:0] id_busy;

  logic burst_valid;
  burst_t burst;
  logic desc_open_valid;
  logic [1:0] desc_open_id;
  done_info_t desc_open_info;
  logic desc_close_valid;
  logic [1:0] desc_close_id;
  done_info_t done_record;

  // reset register on the free clock
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // root clock gate, open in reset so gated control state sees its reset
  assign gate_enable = reset_q || front_busy || back_busy;

  sgdma_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  sgdma_tile_front u_front (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset_q          (reset_q),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .disp_credit      (disp_credit),
    .credit_avail     (credit_avail),
    .slot_avail       (slot_avail),
    .bank_hold        (bank_hold),
    .id_busy          (id_busy),
    .burst_valid      (burst_valid),
    .burst            (burst),
    .desc_open_valid  (desc_open_valid),
    .desc_open_id     (desc_open_id),
    .desc_open_info   (desc_open_info),
    .desc_close_valid (desc_close_valid),
    .desc_close_id    (desc_close_id),
    .front_busy       (front_busy)
  );

  sgdma_tile_back u_back (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .test_enable      (scan_en),
    .reset_q          (reset_q),
    .burst_valid      (burst_valid),
    .burst            (burst),
    .desc_open_valid  (desc_open_valid),
    .desc_open_id     (desc_open_id),
    .desc_open_info   (desc_open_info),
    .desc_close_valid (desc_close_valid),
    .desc_close_id    (desc_close_id),
    .credit_avail     (credit_avail),
    .slot_avail       (slot_avail),
    .bank_hold        (bank_hold),
    .id_busy          (id_busy),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_info        (done_record),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_row       (mem_rd_row),
    .mem_rd_data      (mem_rd_data),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_row       (mem_wr_row),
    .mem_wr_data      (mem_wr_data),
    .mem_wr_strb      (mem_wr_strb),
    .mem_wr_credit    (mem_wr_credit),
    .back_busy        (back_busy)
  );

  assign done_info = done_record;

  // Scan chains are stitched after placement; until then the outputs are tied low.
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
