// Completion log in the 256x64 SRAM. Each record is written at LOG_COUNT modulo 256,
// and an APB read takes the first cycle without a write, so the write wins.
module sgdma_log (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_done,

  input  logic        record_valid,
  input  logic [63:0] record_data,

  input  logic        read_request,
  input  logic [7:0]  read_index,
  output logic        read_done,
  output logic [63:0] read_data,

  output logic [15:0] log_count,

  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  logic read;

  assign read = read_request & ~record_valid & ~read_done;

  assign sram_ce = record_valid | read;
  assign sram_we = record_valid;
  assign sram_addr = record_valid ? log_count[7:0] : read_index;
  assign sram_wdata = record_data;
  assign read_data = sram_rdata;

  // The count restarts after a memory BIST run, which has overwritten the log.
  always_ff @(posedge clk) begin
    if (reset) begin
      log_count <= 16'd0;
      read_done <= 1'b0;
    end else begin
      if (bist_done) begin
        log_count <= 16'd0;
      end else begin
        log_count <= log_count + 16'(record_valid);
      end
      read_done <= read;
    end
  end

endmodule
