// Unit testbench that runs a renamed copy of the tile beside the RTL on the same inputs
`timescale 1ns/10ps
module tile_twin_tb;
  import sgdma_pkg::*;

  // minimum reset length of the specification
  localparam int RESET_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [255:0] disp_data = '0;
  logic done_ready = 1'b0;
  logic [255:0] mem_rd_data = '0;
  logic [7:0] mem_wr_credit = '0;

  // outputs of the RTL
  logic disp_credit;
  logic done_valid;
  logic [22:0] done_info;
  logic [7:0] mem_rd_valid;
  logic [79:0] mem_rd_row;
  logic [7:0] mem_wr_valid;
  logic [79:0] mem_wr_row;
  logic [255:0] mem_wr_data;
  logic [31:0] mem_wr_strb;
  logic [15:0] scan_out;

  // outputs of the copy
  logic twin_disp_credit;
  logic twin_done_valid;
  logic [22:0] twin_done_info;
  logic [7:0] twin_mem_rd_valid;
  logic [79:0] twin_mem_rd_row;
  logic [7:0] twin_mem_wr_valid;
  logic [79:0] twin_mem_wr_row;
  logic [255:0] twin_mem_wr_data;
  logic [31:0] twin_mem_wr_strb;
  logic [15:0] twin_scan_out;

  sgdma_tile u_reference (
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
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  sgdma_tile_twin u_twin (
    .clk           (clk),
    .rst_n         (rst_n),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_credit   (twin_disp_credit),
    .done_valid    (twin_done_valid),
    .done_ready    (done_ready),
    .done_info     (twin_done_info),
    .mem_rd_valid  (twin_mem_rd_valid),
    .mem_rd_row    (twin_mem_rd_row),
    .mem_rd_data   (mem_rd_data),
    .mem_wr_valid  (twin_mem_wr_valid),
    .mem_wr_row    (twin_mem_wr_row),
    .mem_wr_data   (twin_mem_wr_data),
    .mem_wr_strb   (twin_mem_wr_strb),
    .mem_wr_credit (mem_wr_credit),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (twin_scan_out)
  );

  always #1 clk = ~clk;

  // state of the bench
  longint cycle = 0;
  int errors = 0;
  bit in_reset = 1'b1;
  desc_t send_queue [$];
  int dispatch_credits = 2;
  longint credit_due [8][$];
  logic [255:0] read_return [3];
  int ready_percent = 100;
  int late_percent = 0;
  longint compared = 0;
  int descriptors = 0;
  int illegal = 0;
  int resets = 0;
  int resets_in_walk = 0;
  longint bursts = 0;
  longint stalls = 0;
  longint loads_in_stall = 0;

  // Internal differences, for the figures only. The address stage's descriptor constants
  // have no reset, so they are compared once the first burst has reached them.
  bit walked = 1'b0;
  longint busy_differs = 0;
  longint entry_differs = 0;
  longint entry_read_differs = 0;
  longint constants_differ = 0;
  longint constants_read_differ = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  function automatic bit is_legal(input desc_t d);
    int e;
    if (d.elem_type == 2'd3) return 1'b0;
    e = 1 << d.elem_type;
    for (int k = 0; k < 4; k++) begin
      if (d.count[k] == 16'd0) return 1'b0;
      if ((int'(d.src_stride[k]) % e) != 0) return 1'b0;
      if ((int'(d.dst_stride[k]) % e) != 0) return 1'b0;
    end
    return (int'(d.src_base) % e) == 0 && (int'(d.dst_base) % e) == 0;
  endfunction

  function automatic int pick_stride(input int e);
    int menu [12];
    int s;
    menu = '{1, 1, 2, 3, 4, 8, 9, 16, 32, 33, 64, 0};
    s = menu[$urandom_range(0, 11)];
    s = s * e;
    return $urandom_range(0, 3) == 0 ? -s : s;
  endfunction

  // Copies of one to four dimensions, short ones back to back among them, and illegal
  // ones of each kind. Addresses wrap, so no region is needed.
  function automatic desc_t random_desc();
    desc_t d;
    int t;
    int e;
    d = '0;
    t = $urandom_range(0, 2);
    e = 1 << t;
    d.tag = 16'($urandom);
    d.sem = 6'($urandom);
    d.elem_type = 2'(t);
    d.src_base = 15'(e * $urandom_range(0, 32767 / e));
    d.dst_base = 15'(e * $urandom_range(0, 32767 / e));
    case ($urandom_range(0, 3))
      0: d.count = {16'd1, 16'd1, 16'd1, 16'($urandom_range(1, 8))};
      1: d.count = {16'd1, 16'd1, 16'($urandom_range(1, 4)), 16'($urandom_range(1, 48))};
      2: d.count = {16'd1, 16'($urandom_range(1, 3)), 16'($urandom_range(1, 3)), 16'($urandom_range(1, 24))};
      default: d.count = {16'($urandom_range(1, 2)), 16'($urandom_range(1, 2)), 16'($urandom_range(1, 3)),
                          16'($urandom_range(1, 16))};
    endcase
    for (int k = 0; k < 4; k++) begin
      d.src_stride[k] = 16'(pick_stride(e) * (k == 0 ? 1 : $urandom_range(1, 20)));
      d.dst_stride[k] = 16'(pick_stride(e) * (k == 0 ? 1 : $urandom_range(1, 20)));
    end

    // Three dense dimensions that merge into one long row. Decode's merge steps then
    // outlast its eight table cycles.
    if ($urandom_range(0, 4) == 0) begin
      int c0;
      int c1;
      c0 = $urandom_range(64, 600);
      c1 = $urandom_range(2, 3);
      d.count = {16'd1, 16'($urandom_range(1, 3)), 16'(c1), 16'(c0)};
      d.src_stride = {16'd0, 16'(c0 * c1 * e), 16'(c0 * e), 16'(e)};
      d.dst_stride = {16'd0, 16'(c0 * c1 * e), 16'(c0 * e), 16'(e)};
    end
    if ($urandom_range(0, 9) == 0) begin
      case ($urandom_range(0, 3))
        0: d.elem_type = 2'd3;
        1: d.count[$urandom_range(0, 3)] = 16'd0;
        2: d.src_base = 15'(d.src_base | 15'd1);
        default: d.dst_stride[$urandom_range(0, 3)] = 16'(d.dst_stride[0] | 16'd1);
      endcase
    end
    return d;
  endfunction

  // descriptor constants of the address stage
  function automatic logic [96:0] reference_constants();
    return {u_reference.u_front.u_agu.addr_elem, u_reference.u_front.u_agu.addr_src_stride,
            u_reference.u_front.u_agu.addr_dst_stride, u_reference.u_front.u_agu.addr_src_class,
            u_reference.u_front.u_agu.addr_dst_class, u_reference.u_front.u_agu.addr_select_offset,
            u_reference.u_front.u_agu.addr_lane_select_step, u_reference.u_front.u_agu.addr_byte_select,
            u_reference.u_front.u_agu.addr_src_span_bias, u_reference.u_front.u_agu.addr_dst_span_bias};
  endfunction

  function automatic logic [96:0] twin_constants();
    return {u_twin.u_front.u_agu.addr_elem, u_twin.u_front.u_agu.addr_src_stride,
            u_twin.u_front.u_agu.addr_dst_stride, u_twin.u_front.u_agu.addr_src_class,
            u_twin.u_front.u_agu.addr_dst_class, u_twin.u_front.u_agu.addr_select_offset,
            u_twin.u_front.u_agu.addr_lane_select_step, u_twin.u_front.u_agu.addr_byte_select,
            u_twin.u_front.u_agu.addr_src_span_bias, u_twin.u_front.u_agu.addr_dst_span_bias};
  endfunction

  // the two tiles against each other at their pins and root clock gate enable
  task automatic compare();
    if (twin_disp_credit != disp_credit) fail($sformatf("disp_credit %0b, RTL %0b", twin_disp_credit, disp_credit));
    if (twin_done_valid != done_valid) begin
      fail($sformatf("done_valid %0b, RTL %0b", twin_done_valid, done_valid));
    end else if (done_valid && twin_done_info != done_info) begin
      fail($sformatf("done_info %0h, RTL %0h", twin_done_info, done_info));
    end
    if (twin_mem_rd_valid != mem_rd_valid) fail($sformatf("mem_rd_valid %b, RTL %b", twin_mem_rd_valid, mem_rd_valid));
    if (twin_mem_wr_valid != mem_wr_valid) fail($sformatf("mem_wr_valid %b, RTL %b", twin_mem_wr_valid, mem_wr_valid));
    for (int b = 0; b < 8; b++) begin
      if (mem_rd_valid[b] && twin_mem_rd_row[10 * b +: 10] != mem_rd_row[10 * b +: 10]) begin
        fail($sformatf("bank %0d read row %0h, RTL %0h", b, twin_mem_rd_row[10 * b +: 10], mem_rd_row[10 * b +: 10]));
      end
      if (mem_wr_valid[b]) begin
        if (twin_mem_wr_row[10 * b +: 10] != mem_wr_row[10 * b +: 10]
            || twin_mem_wr_strb[4 * b +: 4] != mem_wr_strb[4 * b +: 4]) begin
          fail($sformatf("bank %0d write row %0h strobes %b, RTL %0h %b", b, twin_mem_wr_row[10 * b +: 10],
                         twin_mem_wr_strb[4 * b +: 4], mem_wr_row[10 * b +: 10], mem_wr_strb[4 * b +: 4]));
        end
        for (int k = 0; k < 4; k++) begin
          if (mem_wr_strb[4 * b + k] && twin_mem_wr_data[32 * b + 8 * k +: 8] != mem_wr_data[32 * b + 8 * k +: 8]) begin
            fail($sformatf("bank %0d byte %0d written %02h, RTL %02h", b, k, twin_mem_wr_data[32 * b + 8 * k +: 8],
                           mem_wr_data[32 * b + 8 * k +: 8]));
          end
        end
      end
    end
    if (u_twin.gate_enable != u_reference.gate_enable) begin
      fail($sformatf("root clock gate enable %0b, RTL %0b", u_twin.gate_enable, u_reference.gate_enable));
    end
    compared++;
  endtask

  // memory, credits, dispatch and completions at the falling edge, from the RTL's outputs
  always @(negedge clk) begin
    logic [7:0] credit_pulses;

    if (!in_reset) compare();

    if (!in_reset) begin
      if (u_reference.u_front.stall) stalls++;
      if (u_reference.u_front.stall && u_reference.u_front.u_agu.walk_load) loads_in_stall++;
      if (u_reference.u_front.u_agu.addr_valid) walked = 1'b1;
      if (u_reference.u_front.burst_valid) bursts++;
      if (u_twin.front_busy != u_reference.front_busy) busy_differs++;
      if (u_twin.u_front.u_decode.entry != u_reference.u_front.u_decode.entry) begin
        entry_differs++;
        if (u_reference.u_front.u_decode.state == 2'd1) entry_read_differs++;
      end
      if (walked && twin_constants() != reference_constants()) begin
        constants_differ++;
        if (u_reference.u_front.u_agu.addr_valid) constants_read_differ++;
      end
    end

    if (disp_credit && !in_reset) dispatch_credits++;
    done_ready = $urandom_range(0, 99) < ready_percent;

    // credits, now and then well after their window so that issue stalls
    for (int b = 0; b < 8; b++) begin
      if (mem_wr_valid[b] && !in_reset) begin
        longint due;
        due = cycle + 1 + ($urandom_range(0, 99) < late_percent ? $urandom_range(5, 30) : $urandom_range(1, 4));
        if (credit_due[b].size() != 0 && due <= credit_due[b][$]) due = credit_due[b][$] + 1;
        credit_due[b].push_back(due);
      end
    end
    credit_pulses = '0;
    for (int b = 0; b < 8; b++) begin
      if (credit_due[b].size() != 0 && credit_due[b][0] <= cycle) begin
        void'(credit_due[b].pop_front());
        credit_pulses[b] = 1'b1;
      end
    end
    mem_wr_credit = credit_pulses;

    read_return[2] = read_return[1];
    read_return[1] = read_return[0];
    read_return[0] = {8{$urandom}};
    mem_rd_data = read_return[2];

    disp_valid = 1'b0;
    if (!in_reset && send_queue.size() != 0 && dispatch_credits != 0 && $urandom_range(0, 3) != 0) begin
      desc_t d;
      d = send_queue.pop_front();
      disp_valid = 1'b1;
      disp_data = 256'(d);
      dispatch_credits--;
      descriptors++;
      if (!is_legal(d)) illegal++;
    end
  end

  // Both copies start from their own random state, so they are compared only once a
  // reset has passed their registers.
  task automatic apply_reset(input int length);
    @(posedge clk);
    #0.5;
    in_reset = 1'b1;
    if (u_reference.u_front.u_agu.walk_busy) resets_in_walk++;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    for (int b = 0; b < 8; b++) credit_due[b].delete();
    send_queue.delete();
    dispatch_credits = 2;
    in_reset = 1'b0;
    resets++;
  endtask

  initial begin
    int seed;
    longint length;
    if (!$value$plusargs("cycles=%d", length)) length = 100000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    apply_reset(RESET_CYCLES);
    while (cycle < length) begin
      ready_percent = $urandom_range(0, 3) == 0 ? $urandom_range(5, 40) : 100;
      late_percent = $urandom_range(0, 1) == 0 ? $urandom_range(10, 80) : 0;
      for (int n = $urandom_range(2, 12); n > 0; n--) send_queue.push_back(random_desc());
      repeat ($urandom_range(0, 1) == 0 ? $urandom_range(5, 200) : $urandom_range(200, 1500)) @(posedge clk);
      if ($urandom_range(0, 2) == 0) apply_reset(RESET_CYCLES + $urandom_range(0, 16));
    end

    $display("twin: %0d cycles compared, %0d descriptors (%0d illegal), %0d bursts, %0d stalled cycles",
             compared, descriptors, illegal, bursts, stalls);
    $display("twin: %0d walks loaded in a stalled cycle, %0d resets, %0d of them during a walk",
             loads_in_stall, resets, resets_in_walk);
    $display("inside: cycles differing in front_busy %0d, decode entry %0d (%0d in RUN), constants %0d (%0d in use)",
             busy_differs, entry_differs, entry_read_differs, constants_differ, constants_read_differ);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
