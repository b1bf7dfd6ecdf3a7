// Round-robin pick of the lowest request at or above the pointer, or else the lowest of
// all. The caller holds the pointer as a mask of the positions at or above it.
module sgdma_round_robin #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [WIDTH-1:0]         upper,
  output logic [WIDTH-1:0]         grant,
  output logic [INDEX_BITS-1:0]    index,
  output logic [WIDTH-1:0]         upper_next
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pool;

  assign masked = request & upper;
  assign pool = |masked ? masked : request;
  assign grant = pool & (~pool + 1'b1);

  // the next pointer is one above the grant
  assign upper_next = ~((grant << 1) - 1'b1);

  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (grant[position]) begin
        index = index | INDEX_BITS'(position);
      end
    end
  end

endmodule
