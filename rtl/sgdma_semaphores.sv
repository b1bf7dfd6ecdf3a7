// The 64 semaphore counters and ERR_COUNT. A completion increments one counter per
// cycle through a read mux whose select is registered as two one-hot codes, and the
// value after the increment goes into the record. The counters share one write port
// with byte enables. An APB write that meets an increment of the same counter is merged
// into it, so the counter becomes the written value plus one, and a write that meets an
// increment of another counter waits for a free cycle.
module sgdma_semaphores
  import sgdma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  increment_valid,
  input  logic [5:0]            increment_index,
  input  logic [7:0]            increment_group,
  input  logic [7:0]            increment_member,
  input  logic                  increment_error,
  output logic [15:0]           increment_count,
  output logic [15:0]           read_data,

  input  logic                  write_valid,
  input  logic [5:0]            write_index,
  input  logic [15:0]           write_data,
  input  logic [1:0]            write_strobe,
  output logic                  write_accept,

  input  logic                  error_write_valid,
  input  logic [15:0]           error_write_data,
  input  logic [1:0]            error_write_strobe,
  output logic [15:0]           error_count
);

  logic [SEMAPHORES-1:0][15:0] counter;
  logic [SEMAPHORES-1:0]       increment_select;
  logic                        write_meets;
  logic [15:0]                 take_written;
  logic [15:0]                 base;
  logic [15:0]                 value;
  logic [SEMAPHORES-1:0][1:0]  byte_enable;
  logic [15:0]                 error_mask;
  logic [15:0]                 error_base;

  // read mux
  for (genvar number = 0; number < SEMAPHORES; number++) begin : gen_select
    assign increment_select[number] = increment_group[number / 8] & increment_member[number % 8];
  end

  always_comb begin
    read_data = '0;
    for (int number = 0; number < SEMAPHORES; number++) begin
      read_data = read_data | counter[number] & {16{increment_select[number]}};
    end
  end

  // shared write value
  // Without an increment the value is the APB data itself, and the byte enables keep the
  // bytes that were not written.
  assign write_meets = write_valid & write_index == increment_index;
  assign write_accept = write_valid & (~increment_valid | write_meets);
  assign take_written = {{8{~increment_valid | write_meets & write_strobe[1]}},
                         {8{~increment_valid | write_meets & write_strobe[0]}}};
  assign base = write_data & take_written | read_data & ~take_written;
  assign increment_count = base + 16'(increment_valid);
  assign value = reset ? 16'd0 : increment_count;

  // byte enables, all of them in reset
  always_comb begin
    for (int number = 0; number < SEMAPHORES; number++) begin
      for (int lane = 0; lane < 2; lane++) begin
        byte_enable[number][lane] = reset
                                  | increment_valid & increment_select[number]
                                  | write_accept & write_strobe[lane] & write_index == 6'(number);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int number = 0; number < SEMAPHORES; number++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (byte_enable[number][lane]) begin
          counter[number][8*lane +: 8] <= value[8*lane +: 8];
        end
      end
    end
  end

  // error count
  assign error_mask = {{8{error_write_valid & error_write_strobe[1]}},
                       {8{error_write_valid & error_write_strobe[0]}}};
  assign error_base = error_count & ~error_mask | error_write_data & error_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_count <= 16'd0;
    end else begin
      error_count <= error_base + 16'(increment_valid & increment_error);
    end
  end

endmodule
