// The descriptor queue keeps 256 descriptors in the two 256x128 SRAMs, addressed
// together, with one access per cycle shared by enqueue and dequeue. The SRAMs are read
// whenever the staging register in front of dispatch will be free at the end of the
// cycle, and writes take the other cycles. When the SRAMs hold nothing, the link's head
// goes straight into staging.
module sgdma_desc_queue (
  input  logic         clk,
  input  logic         reset,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  output logic         head_take,
  output logic         head_sure,
  input  logic         arrived,
  input  logic         desc_ready,
  output logic         room,

  output logic         staging_valid,
  output logic [255:0] staging_data,
  input  logic         staging_leave,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata,

  output logic [8:0]   queue_count,
  output logic         queue_empty
);

  // 256 in the SRAMs and one in staging
  localparam logic [8:0] CAPACITY = 9'd257;

  logic [7:0] read_pointer;
  logic [7:0] write_pointer;
  logic [8:0] stored;
  logic       stored_none;
  logic       stored_full;
  logic       read_pending;
  logic [1:0] from_sram;
  logic       staging_free;
  logic       read;
  logic       bypass;
  logic       write;
  logic [8:0] held;
  logic [8:0] held_total;
  logic       room_for_none;
  logic       room_for_one;
  logic       room_for_two;

  assign stored_full = stored[8];
  assign staging_free = ~staging_valid | staging_leave;

  // one SRAM access per cycle, dequeue first
  assign read = ~stored_none & ~read_pending & staging_free;
  assign bypass = stored_none & ~read_pending & staging_free & head_valid;
  assign write = head_valid & ~read & ~bypass & ~stored_full;
  assign head_take = bypass | write;

  // The link plans its ready as if the head were taken whenever the SRAMs have room, so
  // that dispatch stays off its path. The only such cycle without a take is a read,
  // and a read is never followed by another, so the link is never a descriptor short.
  assign head_sure = head_valid & ~stored_full;

  assign sram_ce = read | write;
  assign sram_we = write;
  assign sram_addr = read ? read_pointer : write_pointer;
  assign sram_wdata = head_data;

  // pointers and occupancy
  // The empty flag is a register of its own, and the count steps by a late select, so
  // that read and write only pick among values formed from registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      stored <= 9'd0;
      stored_none <= 1'b1;
      read_pending <= 1'b0;
      from_sram <= '0;
    end else begin
      read_pointer <= read_pointer + 8'(read);
      write_pointer <= write_pointer + 8'(write);
      if (read) begin
        stored <= stored - 9'd1;
        stored_none <= stored == 9'd1;
      end else if (write) begin
        stored <= stored + 9'd1;
        stored_none <= 1'b0;
      end
      read_pending <= read;
      from_sram <= {2{read}};
    end
  end

  // staging register
  // Each half takes its select from a copy of read_pending next to its SRAM.
  always_ff @(posedge clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= read_pending | bypass | staging_valid & ~staging_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_free) begin
      staging_data[127:0] <= from_sram[0] ? sram_rdata[127:0] : head_data[127:0];
      staging_data[255:128] <= from_sram[1] ? sram_rdata[255:128] : head_data[255:128];
    end
  end

  // descriptors taken and not yet dispatched
  // The count lags a new arrival by one cycle, so that desc_valid only reaches the link's
  // own flops. Room is judged as if the sender takes every ready cycle. The flags say
  // whether the count leaves room for none, one or two more, and ready picks one of them
  // by the arrival and ready registers.
  assign held_total = held + 9'(arrived);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 9'd0;
      room_for_none <= 1'b1;
      room_for_one <= 1'b1;
      room_for_two <= 1'b1;
    end else if (staging_leave) begin
      held <= held_total - 9'd1;
      room_for_none <= held_total <= CAPACITY;
      room_for_one <= held_total <= CAPACITY - 9'd1;
      room_for_two <= held_total <= CAPACITY - 9'd2;
    end else begin
      held <= held_total;
      room_for_none <= held_total < CAPACITY;
      room_for_one <= held_total < CAPACITY - 9'd1;
      room_for_two <= held_total < CAPACITY - 9'd2;
    end
  end

  always_comb begin
    case ({arrived, desc_ready})
      2'b00: room = room_for_none;
      2'b11: room = room_for_two;
      default: room = room_for_one;
    endcase
  end

  assign queue_count = held_total;
  assign queue_empty = held_total == 9'd0;

endmodule
