// Simulation model of the 256x64 SRAM macro: plain overwrite, read data held while idle
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import sgdma_sram_seed_pkg::*;

  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [256];
  string            path;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [WIDTH-1:0] read_word(logic [7:0] address);
    logic [WIDTH-1:0] word;
    word = memory[address];
    if (seeded(path, WIDTH, int'(address))) begin
      word[stuck_bit] = stuck_value;
    end
    return word;
  endfunction

  // An unknown control or address with ce_in not low leaves the read data and, if a write
  // may have happened, the whole array unknown.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int index = 0; index < 256; index++) begin
          memory[index] <= 'x;
        end
      end
    end else if (ce_in) begin
      // Like the macro, a write cycle also reads the old word.
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in);
    end
  end

endmodule
