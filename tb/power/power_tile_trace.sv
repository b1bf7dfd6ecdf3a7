// Records one tile's pins in every cycle, for the netlist replay of the power runs
module power_tile_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         disp_valid,
  input logic [255:0] disp_data,
  input logic         done_ready,
  input logic [255:0] mem_rd_data,
  input logic [7:0]   mem_wr_credit,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic         disp_credit,
  input logic         done_valid,
  input logic [22:0]  done_info,
  input logic [7:0]   mem_rd_valid,
  input logic [79:0]  mem_rd_row,
  input logic [7:0]   mem_wr_valid,
  input logic [79:0]  mem_wr_row,
  input logic [255:0] mem_wr_data,
  input logic [31:0]  mem_wr_strb
);
  timeunit 1ns;
  timeprecision 1ps;

  int file = 0;

  // one file per tile, named by the instance path
  initial begin
    string folder;
    string path;
    folder = ".";
    void'($value$plusargs("trace_dir=%s", folder));
    path = $sformatf("%s/%m.trace", folder);
    file = $fopen(path, "w");
    if (file == 0) begin
      $error("cannot write %s", path);
      $finish;
    end
  end

  // The tile samples its inputs on the rising edge, so the falling edge sees the values
  // that the next rising edge takes, and the outputs of the last one.
  always @(negedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h\n", longint'($realtime * 1000.0),
              {rst_n, disp_valid, done_ready, scan_en}, scan_in, mem_wr_credit, disp_data, mem_rd_data,
              {disp_credit, done_valid}, done_info, mem_rd_valid, mem_rd_row, mem_wr_valid, mem_wr_row,
              mem_wr_data, mem_wr_strb);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule
