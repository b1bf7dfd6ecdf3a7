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
  logic                    enabled;
  logic [TILES-1:0]        credit;
  logic [TILES-1:0]        completed;
  logic [TILES-1:0][1:0]   free_slots;
  logic [TILES-1:0][1:0]   free_slots_next;
  logic [TILES-1:0][3:0]   open_count;
  logic [TILES-1:0]        has_slot;
  logic                    any_slot;
  logic [TILES-1:0]        upper;
  logic [TILES-1:0]        upper_next;
  logic [TILES-1:0]        pick;
  logic [TILES-1:0]        grant;
  logic                    tiles_idle;
  logic                    fence_clear;

  assign staged = desc_t'(staging_data);

  // pulses from the tiles and the control register
  // CTRL and the tiles' credits and completions come from across the spine, so each
  // arrives in a register of its own here.
  always_ff @(posedge clk) begin
    if (reset) begin
      enabled <= 1'b1;
      credit <= '0;
      completed <= '0;
    end else begin
      enabled <= enable;
      credit <= disp_credit;
      completed <= done_taken;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    assign free_slots_next[tile] = free_slots[tile] - 2'(grant[tile]) + 2'(credit[tile]);
    assign tile_busy[tile] = open_count[tile] != 4'd0;
  end

  // The idle flag is a cycle old. A descriptor sent in that cycle shows in disp_valid,
  // and completions only make the flag late, so a fence never leaves early.
  assign fence_clear = ~staged.fence | tiles_idle & ~|disp_valid;

  // The queue's SRAM access waits on this, so it is formed from registers only.
  assign staging_leave = staging_valid & enabled & any_slot & fence_clear;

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
      has_slot <= '1;
      any_slot <= 1'b1;
      open_count <= '0;
      tiles_idle <= 1'b1;
    end else begin
      if (staging_leave) begin
        upper <= upper_next;
      end
      free_slots <= free_slots_next;
      for (int tile = 0; tile < TILES; tile++) begin
        has_slot[tile] <= free_slots_next[tile] != 2'd0;
        open_count[tile] <= open_count[tile] + 4'(grant[tile]) - 4'(completed[tile]);
      end
      any_slot <= |free_slots_next;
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
