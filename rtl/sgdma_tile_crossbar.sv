// Byte crossbar, 32 read bytes to 32 lane bytes in two register stages
//
// Every output byte picks one of the 32 registered read bytes. The first stage picks
// within each half of the port (banks 0 to 3 and 4 to 7) by the low four select
// bits, and the second picks the half by the top bit. The muxes are one-hot AND-OR
// trees, which map to about half the cells of an indexed mux.
module sgdma_tile_crossbar (
  input  logic             clk,
  input  logic [255:0]     read_data,
  input  logic [31:0][3:0] select_low,
  input  logic [31:0]      select_high,
  output logic [255:0]     lane_data
);

  logic [1:0][15:0][7:0] read_bytes;
  logic [31:0][15:0]     low_hot;
  logic [31:0][1:0][7:0] half_pick;
  logic [31:0][1:0][7:0] half_pick_q;
  logic [31:0][7:0]      lane_pick;

  assign read_bytes = read_data;

  // stage 1: one byte of each half
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      low_hot[o] = 16'd1 << select_low[o];
      for (int h = 0; h < 2; h++) begin
        half_pick[o][h] = '0;
        for (int j = 0; j < 16; j++) begin
          half_pick[o][h] = half_pick[o][h] | ({8{low_hot[o][j]}} & read_bytes[h][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    half_pick_q <= half_pick;
  end

  // stage 2: the half
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      lane_pick[o] = select_high[o] ? half_pick_q[o][1] : half_pick_q[o][0];
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= lane_pick;
  end

endmodule
