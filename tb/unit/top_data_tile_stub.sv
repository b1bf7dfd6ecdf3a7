// Stand-in tile for the top's unit testbench, completing descriptors after a random delay
module sgdma_tile
  import sgdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   disp_valid,
  input  logic [255:0]           disp_data,
  output logic                   disp_credit,
  output logic                   done_valid,
  input  logic                   done_ready,
  output logic [22:0]            done_info,
  output logic [BANKS-1:0]       mem_rd_valid,
  output logic [BANKS*10-1:0]    mem_rd_row,
  input  logic [BANKS*32-1:0]    mem_rd_data,
  output logic [BANKS-1:0]       mem_wr_valid,
  output logic [BANKS*10-1:0]    mem_wr_row,
  output logic [BANKS*32-1:0]    mem_wr_data,
  output logic [BANKS*4-1:0]     mem_wr_strb,
  input  logic [BANKS-1:0]       mem_wr_credit,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // knobs the testbench sets
  int delay_min = 1;
  int delay_max = 30;
  bit freeze = 0;
  int overruns = 0;

  typedef struct {
    desc_t descriptor;
    longint due;
  } job_t;

  logic         input_valid;
  logic [255:0] input_data;
  desc_t        intake [$];
  job_t         running [$];
  longint       cycle;
  desc_t        finished;
  job_t         job;

  assign mem_rd_valid = '0;
  assign mem_rd_row = '0;
  assign mem_wr_valid = '0;
  assign mem_wr_row = '0;
  assign mem_wr_data = '0;
  assign mem_wr_strb = '0;
  assign scan_out = '0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      intake.delete();
      running.delete();
      input_valid <= 1'b0;
      disp_credit <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      input_valid <= disp_valid;
      input_data <= disp_data;

      // intake, two entries
      if (input_valid) begin
        if (intake.size() >= 2) begin
          overruns++;
          $error("%m: intake overrun");
        end
        intake.push_back(desc_t'(input_data));
      end

      // start one descriptor per cycle, at most two running
      disp_credit <= 1'b0;
      if (intake.size() > 0 && running.size() < 2) begin
        job.descriptor = intake.pop_front();
        job.due = cycle + longint'($urandom_range(delay_max, delay_min));
        running.push_back(job);
        disp_credit <= 1'b1;
      end

      // completions in dispatch order
      if (done_valid && done_ready) begin
        done_valid <= 1'b0;
      end
      if ((!done_valid || done_ready) && running.size() > 0 && !freeze) begin
        if (running[0].due <= cycle) begin
          finished = running[0].descriptor;
          void'(running.pop_front());
          done_info <= {finished.elem_type == 2'd3, finished.sem, finished.tag};
          done_valid <= 1'b1;
        end
      end
    end
  end

endmodule
