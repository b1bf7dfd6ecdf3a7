// 256x128 SRAM macro with the memory BIST mux
module sgdma_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // BIST side, registered by the macro
  // One controller drives all three macros, which lie up to 600 um apart, so each
  // wrapper takes the BIST inputs a cycle late and the controller allows for it. The
  // select follows bist_sel in every cycle, reset included, so it needs no reset.
  logic         bist_sel_q;
  logic         bist_ce_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic [127:0] bist_wdata_q;

  always_ff @(posedge clk) begin
    bist_sel_q <= bist_sel;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
  end

  assign macro_ce = bist_sel_q ? bist_ce_q : ce;
  assign macro_we = bist_sel_q ? bist_we_q : we;
  assign macro_addr = bist_sel_q ? bist_addr_q : addr;
  assign macro_wdata = bist_sel_q ? bist_wdata_q : wdata;

  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

endmodule
