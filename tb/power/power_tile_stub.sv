// Stands in for a tile in the top's netlist replay, driving the tile's recorded outputs
module power_tile_stub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  input  logic [255:0] disp_data,
  output logic         disp_credit,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [22:0]  done_info,
  output logic [7:0]   mem_rd_valid,
  output logic [79:0]  mem_rd_row,
  input  logic [255:0] mem_rd_data,
  output logic [7:0]   mem_wr_valid,
  output logic [79:0]  mem_wr_row,
  output logic [255:0] mem_wr_data,
  output logic [31:0]  mem_wr_strb,
  input  logic [7:0]   mem_wr_credit,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int file = 0;
  string path;

  assign scan_out = '0;

  // The trace is named after the tile's instance in the RTL run (u_tile0 and so on).
  initial begin
    string prefix;
    string hierarchy;
    int start;
    hierarchy = $sformatf("%m");
    start = 0;
    for (int index = 0; index < hierarchy.len(); index++) begin
      if (hierarchy[index] == ".") begin
        start = index + 1;
      end
    end
    if (!$value$plusargs("tile_trace_prefix=%s", prefix)) begin
      $error("STUB needs +tile_trace_prefix");
      $finish;
    end
    path = {prefix, hierarchy.substr(start, hierarchy.len() - 1), ".power_trace.trace"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("STUB cannot read %s", path);
      $finish;
    end
    {disp_credit, done_valid, done_info, mem_rd_valid, mem_rd_row, mem_wr_valid, mem_wr_row, mem_wr_data,
     mem_wr_strb} = '0;
  end

  // A line holds the outputs that the RTL tile set on the rising edge before its falling
  // edge, so they are set on that rising edge here too, after the top's flops have sampled.
  always @(posedge clk) begin
    longint time_ps;
    logic [3:0] controls;
    logic [15:0] scan_bits;
    logic [7:0] credits;
    logic [255:0] descriptor;
    logic [255:0] read_data;
    logic [1:0] handshakes;
    logic [22:0] info;
    logic [7:0] read_valid;
    logic [79:0] read_row;
    logic [7:0] write_valid;
    logic [79:0] write_row;
    logic [255:0] write_data;
    logic [31:0] write_strobes;
    longint half_ps;
    int fields;

    fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h\n", time_ps, controls, scan_bits, credits,
                     descriptor, read_data, handshakes, info, read_valid, read_row, write_valid, write_row,
                     write_data, write_strobes);
    if (fields != 14) begin
      $error("STUB %s ends or breaks", path);
      $finish;
    end
    half_ps = time_ps - longint'($realtime * 1000.0);
    if (half_ps < 300 || half_ps > 360) begin
      $error("STUB %s has a line for %0d ps after the rising edge of %0.0f ps", path, time_ps, $realtime * 1000.0);
      $finish;
    end
    {disp_credit, done_valid} <= handshakes;
    done_info <= info;
    mem_rd_valid <= read_valid;
    mem_rd_row <= read_row;
    mem_wr_valid <= write_valid;
    mem_wr_row <= write_row;
    mem_wr_data <= write_data;
    mem_wr_strb <= write_strobes;
  end

endmodule
