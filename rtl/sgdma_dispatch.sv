// Dispatch sends the staged descriptor to the next tile, in round-robin order, that
// has a free intake slot. Each tile's free slots start at two, are spent per descriptor
// and come back with disp_credit, so the tile's two-entry intake is never overrun. A
// fence descriptor waits until no tile has a dispatched descriptor still open.
module sgdma_dispatch
  import sgdma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,

  input  logic                  staging_valid,
  input  logic [255:0]          staging_data,
  output logic                  staging_leave,

  output logic [TILES-1:0]      disp_valid,
  output logic [255:0]          disp_data,
  input  logic [TILES-1:0]      disp_credit,
  input  logic [TILES-1:0]      done_taken,

  output logic [TILES-1:0]      tile_busy
);

  desc_t                   staged;
  logic [TILES-1:0]        credit;
  logic [TILES-1:0][1:0]   free_slots;
  logic [TILES-1:0][3:0]   open_count;
  logic [TILES-1:0]        has_slot;
  logic [TILES-1:0]        upper;
  logic [TILES-1:0]        upper_next;
  logic [TILES-1:0]        pick;
  logic [TILES-1:0]        grant;
  logic                    tiles_idle;
  logic                    fence_clear;

  assign staged = desc_t'(staging_data);

  // credit pulses from the tiles
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= disp_credit;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    assign has_slot[tile] = free_slots[tile] != 2'd0;
    assign tile_busy[tile] = open_count[tile] != 4'd0;
  end

  // The idle flag is a cycle old. A descriptor sent in that cycle shows in disp_valid,
  // and completions only make the flag late, so a fence never leaves early.
  assign fence_clear = ~staged.fence | tiles_idle & ~|disp_valid;
  assign staging_leave = staging_valid & enable & |has_slot & fence_clear;

  sgdma_round_robin #(.WIDTH(TILES)) u_pick (
    .request    (has_slot),
    .upper      (upper),
    .grant      (pick),
    .index      (),
    .upper_next (upper_next)
  );

  assign grant = pick & {TILES{staging_leave}};

  // slot and open-descriptor counters
  always_ff @(posedge clk) begin
    if (reset) begin
      upper <= '1;
      free_slots <= {TILES{2'd2}};
      open_count <= '0;
      tiles_idle <= 1'b1;
    end else begin
      if (staging_leave) begin
        upper <= upper_next;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        free_slots[tile] <= free_slots[tile] - 2'(grant[tile]) + 2'(credit[tile]);
        open_count[tile] <= open_count[tile] + 4'(grant[tile]) - 4'(done_taken[tile]);
      end
      tiles_idle <= ~|tile_busy;
    end
  end

  // dispatch bus, registered at the source
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    disp_data <= staging_data;
  end

endmodule
