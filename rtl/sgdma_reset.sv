// Reset synchronization for clk and for both halves of the APB bridge.
//
// rst_n reaches clk through a synchronizer and is stretched by 16 cycles into clk_reset.
// Either reset input resets both halves of the APB bridge. The pclk half follows its own
// synchronizers, and reports back into clk once its flops have taken the reset. The clk
// half is held in reset until that report arrives, so it never serves a request that the
// pclk half issued before the reset.
module sgdma_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic clk_reset,
  output logic bridge_reset_clk,
  output logic bridge_reset_pclk
);

  localparam logic [3:0] STRETCH_LAST = 4'd15;

  // pclk side
  logic rst_n_pclk;
  logic presetn_pclk;

  sgdma_sync #(.IDLE(1'b1)) u_rst_n_pclk (
    .clk       (pclk),
    .d         (rst_n),
    .force_idle(1'b0),
    .q         (rst_n_pclk)
  );

  sgdma_sync #(.IDLE(1'b1)) u_presetn_pclk (
    .clk       (pclk),
    .d         (presetn),
    .force_idle(1'b0),
    .q         (presetn_pclk)
  );

  logic bridge_reset_pclk_q;
  logic pclk_half_reset_q;

  // pclk_half_reset_q rises on the same edge at which the bridge's pclk flops take the
  // reset, so a 1 seen in clk means that the pclk half holds no request.
  always_ff @(posedge pclk) begin
    bridge_reset_pclk_q <= !(rst_n_pclk && presetn_pclk);
    pclk_half_reset_q <= bridge_reset_pclk_q;
  end

  // clk side
  logic rst_n_clk;
  logic presetn_clk;
  logic pclk_half_reset_clk;

  sgdma_sync #(.IDLE(1'b1)) u_rst_n_clk (
    .clk       (clk),
    .d         (rst_n),
    .force_idle(1'b0),
    .q         (rst_n_clk)
  );

  // In test mode the pclk inputs read as idle, so the bridge's clk half follows rst_n alone.
  sgdma_sync #(.IDLE(1'b1)) u_presetn_clk (
    .clk       (clk),
    .d         (presetn),
    .force_idle(test_mode),
    .q         (presetn_clk)
  );

  sgdma_sync #(.IDLE(1'b1)) u_pclk_half_reset_clk (
    .clk       (clk),
    .d         (pclk_half_reset_q),
    .force_idle(test_mode),
    .q         (pclk_half_reset_clk)
  );

  // stretch after rst_n
  logic [3:0] stretch_q;
  logic       clk_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n_clk) begin
      stretch_q <= '0;
    end else if (stretch_q != STRETCH_LAST) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  logic clk_reset_next;

  assign clk_reset_next = !rst_n_clk || stretch_q != STRETCH_LAST;

  always_ff @(posedge clk) begin
    clk_reset_q <= clk_reset_next;
  end

  // bridge, clk half
  logic bridge_source_clk;
  logic pclk_half_done_q;
  logic bridge_reset_clk_q;

  assign bridge_source_clk = !rst_n_clk || !presetn_clk;

  // A report that is already present when a reset starts counts, because the pclk half
  // is then still in reset and holds no request.
  always_ff @(posedge clk) begin
    if (pclk_half_reset_clk) begin
      pclk_half_done_q <= 1'b1;
    end else if (bridge_source_clk) begin
      pclk_half_done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bridge_reset_clk_q <= clk_reset_next || !presetn_clk || !pclk_half_done_q;
  end

  assign clk_reset = clk_reset_q;
  assign bridge_reset_clk = bridge_reset_clk_q;
  assign bridge_reset_pclk = bridge_reset_pclk_q;

endmodule
