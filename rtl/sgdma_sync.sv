// Two-flop synchronizer with a test-mode override
module sgdma_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] IDLE = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  input  logic             force_idle,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  // The override follows the second flop, so a held force_idle makes q a constant that
  // case analysis can propagate.
  assign q = force_idle ? IDLE : stage2_q;

endmodule
