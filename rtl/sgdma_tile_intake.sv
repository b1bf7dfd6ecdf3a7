// Descriptor intake of the tile front, on the ungated clock.
//
// The intake holds two descriptors: the head, which decode reads in place until it
// releases it, and the pin register behind it. The pin register captures the dispatch
// pins in every cycle except while it holds a descriptor that waits for the head to
// leave, and each release gives one registered credit pulse back to dispatch. Only the
// fields that the tile uses are kept.
module sgdma_tile_intake import sgdma_pkg::*; (
  input  logic             clk,
  input  logic             reset_q,
  input  logic             disp_valid,
  input  logic [255:0]     disp_data,
  output logic             disp_credit,
  input  logic             head_release,
  output logic             head_valid,
  output logic [15:0]      head_tag,
  output logic [5:0]       head_sem,
  output logic [1:0]       head_type,
  output logic [14:0]      head_src_base,
  output logic [14:0]      head_dst_base,
  output logic [3:0][15:0] head_count,
  output logic [3:0][14:0] head_src_stride,
  output logic [3:0][14:0] head_dst_stride,
  output logic             intake_busy
);

  localparam int ENTRY_BITS = 16 + 6 + 2 + 15 + 15 + 64 + 60 + 60;

  desc_t                 pin_desc;
  logic [ENTRY_BITS-1:0] pin_fields;
  logic                  pin_valid;
  logic [ENTRY_BITS-1:0] pin_entry;
  logic                  pin_hold;
  logic                  head_free;
  logic [ENTRY_BITS-1:0] head_entry;

  // descriptor fields kept
  assign pin_desc = desc_t'(disp_data);

  always_comb begin
    pin_fields = {pin_desc.tag, pin_desc.sem, pin_desc.elem_type,
                  pin_desc.src_base, pin_desc.dst_base, pin_desc.count,
                  pin_desc.src_stride[3][14:0], pin_desc.src_stride[2][14:0],
                  pin_desc.src_stride[1][14:0], pin_desc.src_stride[0][14:0],
                  pin_desc.dst_stride[3][14:0], pin_desc.dst_stride[2][14:0],
                  pin_desc.dst_stride[1][14:0], pin_desc.dst_stride[0][14:0]};
  end

  assign head_free = !head_valid || head_release;
  assign pin_hold = pin_valid && !head_free;

  // pin register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pin_valid <= 1'b0;
    end else if (!pin_hold) begin
      pin_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_hold) begin
      pin_entry <= pin_fields;
    end
  end

  // head entry
  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_entry <= pin_entry;
    end
  end

  // credit back to dispatch
  always_ff @(posedge clk) begin
    if (reset_q) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= head_release;
    end
  end

  assign {head_tag, head_sem, head_type, head_src_base, head_dst_base, head_count,
          head_src_stride[3], head_src_stride[2], head_src_stride[1], head_src_stride[0],
          head_dst_stride[3], head_dst_stride[2], head_dst_stride[1], head_dst_stride[0]}
         = head_entry;
  assign intake_busy = pin_valid || head_valid;

endmodule
