// Records the top's pins in every clk cycle, for the netlist replay of the power runs
module power_top_trace (
  input logic          clk,
  input logic          rst_n,
  input logic          presetn,
  input logic          tap_tms,
  input logic          tap_tdi,
  input logic          tap_tdo,
  input logic          tap_tdo_en,
  input logic          desc_valid,
  input logic          desc_ready,
  input logic [255:0]  desc_data,
  input logic          sem_valid,
  input logic          sem_ready,
  input logic [63:0]   sem_data,
  input logic          apb_psel,
  input logic          apb_penable,
  input logic          apb_pwrite,
  input logic [11:0]   apb_paddr,
  input logic [31:0]   apb_pwdata,
  input logic [3:0]    apb_pstrb,
  input logic [2:0]    apb_pprot,
  input logic [31:0]   apb_prdata,
  input logic          apb_pready,
  input logic          apb_pslverr,
  input logic [63:0]   mem_rd_valid,
  input logic [639:0]  mem_rd_row,
  input logic [2047:0] mem_rd_data,
  input logic [63:0]   mem_wr_valid,
  input logic [639:0]  mem_wr_row,
  input logic [2047:0] mem_wr_data,
  input logic [255:0]  mem_wr_strb,
  input logic [63:0]   mem_wr_credit,
  input logic          scan_en,
  input logic [7:0]    scan_in,
  input logic [15:0]   scan_tile_in
);
  timeunit 1ns;
  timeprecision 1ps;

  int file = 0;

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

  // Inputs first, then the outputs. The APB and TAP inputs move well away from their own
  // clocks' edges, so sampling them on the falling edge of clk keeps their order.
  always @(negedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              longint'($realtime * 1000.0),
              {rst_n, presetn, tap_tms, tap_tdi, desc_valid, sem_ready, apb_psel, apb_penable, apb_pwrite, scan_en},
              desc_data, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot, mem_rd_data, mem_wr_credit, scan_in,
              scan_tile_in,
              {tap_tdo, tap_tdo_en, desc_ready, sem_valid, apb_pready, apb_pslverr}, sem_data, apb_prdata,
              mem_rd_valid, mem_rd_row, mem_wr_valid, mem_wr_row, mem_wr_data, mem_wr_strb);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule
