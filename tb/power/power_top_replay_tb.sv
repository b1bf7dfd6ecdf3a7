// Replays the top's recorded pins on its netlist, with the tiles' recorded outputs, and
// dumps the activity of a window
module power_top_replay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The clocks are the top-level bench's, so the falling edges of clk fall on the recorded
  // times.
  real clk_period_ns = 0.6667;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // top inputs
  logic          rst_n;
  logic          presetn;
  logic          tap_tms;
  logic          tap_tdi;
  logic          desc_valid;
  logic [255:0]  desc_data;
  logic          sem_ready;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [2:0]    apb_pprot;
  logic [2047:0] mem_rd_data;
  logic [63:0]   mem_wr_credit;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [15:0]   scan_tile_in;

  // top outputs
  logic          tap_tdo;
  logic          tap_tdo_en;
  logic          desc_ready;
  logic          sem_valid;
  logic [63:0]   sem_data;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [63:0]   mem_rd_valid;
  logic [639:0]  mem_rd_row;
  logic [63:0]   mem_wr_valid;
  logic [639:0]  mem_wr_row;
  logic [2047:0] mem_wr_data;
  logic [255:0]  mem_wr_strb;
  logic [7:0]    scan_out;
  logic [15:0]   scan_tile_out;

  sgdma_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .sem_valid(sem_valid),
    .sem_ready(sem_ready),
    .sem_data(sem_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_row(mem_rd_row),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_row(mem_wr_row),
    .mem_wr_data(mem_wr_data),
    .mem_wr_strb(mem_wr_strb),
    .mem_wr_credit(mem_wr_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_tile_in(scan_tile_in),
    .scan_tile_out(scan_tile_out)
  );

  // The TAP controller starts in Test-Logic-Reset. The module is written from the netlist,
  // which names the state flops.
  power_tap_state tap_state ();

  // recorded outputs, compared where the RTL knew them
  typedef struct packed {
    logic [5:0]    handshakes;
    logic [63:0]   sem_data;
    logic [31:0]   apb_prdata;
    logic [63:0]   mem_rd_valid;
    logic [639:0]  mem_rd_row;
    logic [63:0]   mem_wr_valid;
    logic [639:0]  mem_wr_row;
    logic [2047:0] mem_wr_data;
    logic [255:0]  mem_wr_strb;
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
    {rst_n, presetn, tap_tms, tap_tdi, desc_valid, sem_ready, apb_psel, apb_penable, apb_pwrite, scan_en} = '0;
    {desc_data, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot, mem_rd_data, mem_wr_credit, scan_in, scan_tile_in} = '0;
  end

  // The dump starts on a falling edge of clk and stops just after the last one, so the
  // window holds a whole number of cycles.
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
    logic [9:0] controls;
    outputs_t expected;
    outputs_t seen;
    int fields;
    int conflicts;
    int unknowns;

    fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", time_ps, controls,
                     desc_data, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot, mem_rd_data, mem_wr_credit, scan_in,
                     scan_tile_in, expected.handshakes, expected.sem_data, expected.apb_prdata, expected.mem_rd_valid,
                     expected.mem_rd_row, expected.mem_wr_valid, expected.mem_wr_row, expected.mem_wr_data,
                     expected.mem_wr_strb);
    if (fields != 20) begin
      $error("REPLAY the trace ends or breaks after %0d lines, before the window does", lines);
      $finish;
    end
    if (time_ps != longint'($realtime * 1000.0)) begin
      $error("REPLAY line %0d is for %0d ps, but the falling edge is at %0.0f ps", lines + 1, time_ps, $realtime * 1000.0);
      $finish;
    end
    {rst_n, presetn, tap_tms, tap_tdi, desc_valid, sem_ready, apb_psel, apb_penable, apb_pwrite, scan_en} = controls;
    lines++;

    seen = {tap_tdo, tap_tdo_en, desc_ready, sem_valid, apb_pready, apb_pslverr, sem_data, apb_prdata, mem_rd_valid,
            mem_rd_row, mem_wr_valid, mem_wr_row, mem_wr_data, mem_wr_strb};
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
