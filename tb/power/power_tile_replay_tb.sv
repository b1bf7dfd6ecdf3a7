// Replays one tile's recorded pins on its netlist and dumps the activity of a window
module power_tile_replay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The clock is the top-level bench's, so the falling edges fall on the recorded times.
  real clk_period_ns = 0.6667;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // tile inputs
  logic         rst_n;
  logic         disp_valid;
  logic [255:0] disp_data;
  logic         done_ready;
  logic [255:0] mem_rd_data;
  logic [7:0]   mem_wr_credit;
  logic         scan_en;
  logic [15:0]  scan_in;

  // tile outputs
  logic         disp_credit;
  logic         done_valid;
  logic [22:0]  done_info;
  logic [7:0]   mem_rd_valid;
  logic [79:0]  mem_rd_row;
  logic [7:0]   mem_wr_valid;
  logic [79:0]  mem_wr_row;
  logic [255:0] mem_wr_data;
  logic [31:0]  mem_wr_strb;
  logic [15:0]  scan_out;

  sgdma_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_credit   (disp_credit),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_info     (done_info),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_row    (mem_rd_row),
    .mem_rd_data   (mem_rd_data),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_row    (mem_wr_row),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_strb   (mem_wr_strb),
    .mem_wr_credit (mem_wr_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // recorded outputs, compared where the RTL knew them
  typedef struct packed {
    logic [1:0]   handshakes;
    logic [22:0]  done_info;
    logic [7:0]   mem_rd_valid;
    logic [79:0]  mem_rd_row;
    logic [7:0]   mem_wr_valid;
    logic [79:0]  mem_wr_row;
    logic [255:0] mem_wr_data;
    logic [31:0]  mem_wr_strb;
  } outputs_t;

  // A netlist bit that is unknown where the RTL had a value comes from flops without reset
  // that the RTL run settles optimistically. A known bit of the other value is a real
  // difference.
  function automatic void compare(input outputs_t expected, input outputs_t seen, output int conflicts,
                                  output int unknowns);
    conflicts = 0;
    unknowns = 0;
    for (int bit_index = 0; bit_index < $bits(outputs_t); bit_index++) begin
      if (!$isunknown(expected[bit_index]) && seen[bit_index] !== expected[bit_index]) begin
        if ($isunknown(seen[bit_index])) begin
          unknowns++;
        end else begin
          conflicts++;
        end
      end
    end
  endfunction

  string trace_name;
  string vcd_name;
  longint dump_from_ps;
  longint dump_to_ps;
  int file;
  longint lines = 0;
  longint conflict_cycles = 0;
  longint unknown_cycles = 0;
  longint unknown_in_window = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name) || !$value$plusargs("vcd=%s", vcd_name)
        || !$value$plusargs("dump_from_ps=%d", dump_from_ps) || !$value$plusargs("dump_to_ps=%d", dump_to_ps)) begin
      $error("REPLAY needs +trace, +vcd, +dump_from_ps and +dump_to_ps");
      $finish;
    end
    file = $fopen(trace_name, "r");
    if (file == 0) begin
      $error("REPLAY cannot read %s", trace_name);
      $finish;
    end
    rst_n = 1'b0;
    disp_valid = 1'b0;
    disp_data = '0;
    done_ready = 1'b0;
    mem_rd_data = '0;
    mem_wr_credit = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // The dump starts on a falling edge and stops just after the last one, so the window
  // holds a whole number of cycles.
  initial begin
    wait (file != 0);
    #((dump_from_ps - 1) * 1ps);
    $dumpfile(vcd_name);
    $dumpvars(0, dut);
    #((dump_to_ps - dump_from_ps + 2) * 1ps);
    $dumpflush;
    $display("REPLAY lines %0d", lines);
    $display("REPLAY cycles with an output bit unlike the RTL's %0d", conflict_cycles);
    $display("REPLAY cycles with an output bit unknown where the RTL's was known %0d, %0d in the window",
             unknown_cycles, unknown_in_window);
    $finish;
  end

  always @(negedge clk) begin
    longint time_ps;
    logic [3:0] controls;
    outputs_t expected;
    outputs_t seen;
    int fields;
    int conflicts;
    int unknowns;

    fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h\n", time_ps, controls, scan_in,
                     mem_wr_credit, disp_data, mem_rd_data, expected.handshakes, expected.done_info,
                     expected.mem_rd_valid, expected.mem_rd_row, expected.mem_wr_valid, expected.mem_wr_row,
                     expected.mem_wr_data, expected.mem_wr_strb);
    if (fields != 14) begin
      $error("REPLAY the trace ends or breaks after %0d lines, before the window does", lines);
      $finish;
    end
    if (time_ps != longint'($realtime * 1000.0)) begin
      $error("REPLAY line %0d is for %0d ps, but the falling edge is at %0.0f ps", lines + 1, time_ps, $realtime * 1000.0);
      $finish;
    end
    {rst_n, disp_valid, done_ready, scan_en} = controls;
    lines++;

    seen = {disp_credit, done_valid, done_info, mem_rd_valid, mem_rd_row, mem_wr_valid, mem_wr_row, mem_wr_data,
            mem_wr_strb};
    compare(expected, seen, conflicts, unknowns);
    if (conflicts != 0) begin
      conflict_cycles++;
    end
    if (unknowns != 0) begin
      unknown_cycles++;
      if (time_ps >= dump_from_ps && time_ps <= dump_to_ps) begin
        unknown_in_window++;
      end
    end
  end

endmodule
