// Slot clock gate checks, bound into every reorder queue
module sgdma_tb_queue_checks
  import sgdma_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic                   clk,
  input logic                   test_enable,
  input logic                   reset_q,
  input logic [1:0]             lane_collided_count,
  input logic [QUEUE_DEPTH-1:0] tail
);

  logic armed = 1'b0;
  logic counting = 1'b0;
  logic [QUEUE_DEPTH-1:0] tail_previous;
  logic [QUEUE_DEPTH-1:0] write_decode;
  logic [QUEUE_DEPTH-1:0] gate_enable;
  logic [QUEUE_DEPTH-1:0] enable_pairs;
  int slot_edges [QUEUE_DEPTH];
  longint words_written = 0;

  // The counts start at a falling edge in reset, where every slot gate's latch is
  // transparent. Words and edges of the reset and of scan shift are not counted. The
  // test enable is read at the edge itself, because scan shift can open the root gate
  // after a stretch without falling edges.
  always @(negedge clk) begin
    if (reset_q) begin
      armed <= 1'b1;
    end
    counting <= armed && !reset_q;
  end

  // the fill pointer slot, and the next one for a second word
  assign tail_previous = {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
  assign write_decode = ({QUEUE_DEPTH{lane_collided_count != 2'd0}} & tail)
                      | ({QUEUE_DEPTH{lane_collided_count == 2'd2}} & tail_previous);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_probe
    int due = 0;
    int edges = 0;
    int written_edges = 0;

    assign gate_enable[k] = g_slot[k].u_slot_gate.enable;

    always @(posedge clk) begin
      if (armed) begin
        due <= due + int'(test_enable || write_decode[k]);
      end
    end

    always @(posedge g_slot[k].slot_clk) begin
      if (armed) begin
        edges <= edges + 1;
        written_edges <= written_edges + int'(counting && !test_enable);
      end
    end

    assign slot_edges[k] = written_edges;

    always @(negedge clk) begin
      if (armed && edges != due) begin
        $error("bank %0d slot %0d: %0d clock edges since reset, %0d due", BANK, k, edges, due);
      end
    end
  end

  // enables against the write decode, at most two and adjacent
  assign enable_pairs = gate_enable & {gate_enable[QUEUE_DEPTH-2:0], gate_enable[QUEUE_DEPTH-1]};

  always @(posedge clk) begin
    if (armed && gate_enable != write_decode) begin
      $error("bank %0d: slot gate enables %b, write decode %b", BANK, gate_enable, write_decode);
    end
    if (counting && !test_enable && $countones(gate_enable) > 2) begin
      $error("bank %0d: %0d slot gates enabled in one cycle", BANK, $countones(gate_enable));
    end
    if (counting && !test_enable && $countones(gate_enable) == 2 && $countones(enable_pairs) != 1) begin
      $error("bank %0d: slot gates %b enabled together are not adjacent", BANK, gate_enable);
    end
    if (counting && !test_enable) begin
      words_written <= words_written + longint'(lane_collided_count);
    end
  end

  // slot clock edges against collided words written
  always @(negedge clk) begin
    longint total;
    total = 0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      total += longint'(slot_edges[k]);
    end
    if (armed && total != words_written) begin
      $error("bank %0d: %0d slot clock edges for %0d collided words", BANK, total, words_written);
    end
  end

endmodule

bind sgdma_tile_queue sgdma_tb_queue_checks #(
  .BANK (BANK)
) u_slot_checks (
  .clk                 (clk),
  .test_enable         (test_enable),
  .reset_q             (reset_q),
  .lane_collided_count (lane_collided_count),
  .tail                (tail)
);
