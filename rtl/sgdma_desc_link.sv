// The descriptor link lands in an input register at the pins, with a hold register
// behind it so that desc_ready can come from a flop. Ready for the next cycle is planned
// from the descriptors left after this cycle, counting the queue's take only where it is
// sure. The queue always takes the older of the two registers, which keeps link order.
module sgdma_desc_link (
  input  logic         clk,
  input  logic         reset,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  input  logic         room,
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_take,
  input  logic         head_sure,
  output logic         arrived
);

  logic         input_valid;
  logic [255:0] input_data;
  logic         input_load;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_free;
  logic         kept_one;
  logic         kept_two;

  assign head_valid = hold_valid | input_valid;
  assign head_data = hold_valid ? hold_data : input_data;

  // input register at the pins
  // Ready is only high when the input register empties in the same cycle, so a copy of
  // it serves as the load enable. The copy keeps the 256 enables off the desc_ready pin.
  always_ff @(posedge clk) begin
    if (input_load) begin
      input_data <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      arrived <= 1'b0;
    end else begin
      arrived <= desc_valid & desc_ready;
      if (desc_ready) begin
        input_valid <= desc_valid;
      end else begin
        input_valid <= input_valid & hold_valid & ~head_take;
      end
    end
  end

  // hold register
  assign hold_free = ~hold_valid | head_take;

  always_ff @(posedge clk) begin
    if (hold_free) begin
      hold_data <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= ~head_take | input_valid;
    end else begin
      hold_valid <= input_valid & ~head_take;
    end
  end

  // ready for the next cycle
  // Ready stays high only if at most one descriptor is left after this cycle's sure
  // take, counting one more while ready is high now, because the sender may use it.
  assign kept_two = hold_valid & input_valid & ~head_sure;
  assign kept_one = (hold_valid ^ input_valid) & ~head_sure | hold_valid & input_valid & head_sure;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
      input_load <= 1'b0;
    end else begin
      desc_ready <= room & ~kept_two & ~(kept_one & desc_ready);
      input_load <= room & ~kept_two & ~(kept_one & desc_ready);
    end
  end

endmodule
