// Burst former of the tile front.
//
// From a burst's start addresses and length it builds the eight source read slots and
// the eight destination lanes, each one adder from the start with the descriptor's
// slot offsets. A dense side (stride of at most 3 bytes) steps one word per slot and
// a sparse side one element per slot. It then fills in the read rows per bank, the
// lane strobes, the queued flags, the crossbar select of every output byte (a
// per-lane base plus a per-byte offset) and what each bank needs from the ledger.
module sgdma_tile_former import sgdma_pkg::*; (
  input  logic [14:0]      form_src_addr,
  input  logic [14:0]      form_dst_addr,
  input  logic [5:0]       form_count,
  input  logic [4:0]       form_select_base,
  input  logic [5:0]       form_src_span,
  input  logic [5:0]       form_dst_span,
  input  logic [1:0]       form_dst_start,
  input  logic [1:0]       form_id,
  input  logic [1:0]       form_elem,
  input  logic [7:0][14:0] form_src_slot_offset,
  input  logic [7:0][14:0] form_dst_slot_offset,
  input  logic             form_src_dense,
  input  logic [3:0]       form_dst_class,
  input  logic [4:0]       form_lane_select_step,
  input  logic [3:0][4:0]  form_byte_select,
  output burst_t           formed,
  output logic [7:0]       formed_bank_used,
  output logic [7:0][1:0]  formed_bank_queued
);

  logic [7:0][14:0] src_slot;
  logic [7:0][14:0] dst_slot;
  logic [7:0]      src_slot_valid;
  logic [7:0]      lane_valid;
  logic [7:0][2:0] lane_bank;
  logic [7:0]      lane_queued;
  logic [3:0]      elem_mask;
  logic [31:0]     dense_strobe;
  logic [7:0][3:0] lane_strb;
  logic [7:0]      rd_valid;
  logic [7:0][9:0] rd_row;
  logic [1:0]      start_mod3;
  logic [7:0][4:0] lane_select;

  // slot and lane addresses
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      src_slot[r] = form_src_addr + form_src_slot_offset[r];
      dst_slot[r] = form_dst_addr + form_dst_slot_offset[r];
      src_slot_valid[r] = form_src_dense ? (6'(4 * r) < form_src_span) : (6'(r) < form_count);
      lane_valid[r] = form_dst_class[3] ? (6'(4 * r) < form_dst_span) : (6'(r) < form_count);
      lane_bank[r] = dst_slot[r][4:2];
    end
  end

  // reads, one row per bank
  always_comb begin
    rd_valid = 8'd0;
    rd_row = '0;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        if (src_slot_valid[r] && (src_slot[r][4:2] == 3'(b))) begin
          rd_valid[b] = 1'b1;
          rd_row[b] = rd_row[b] | src_slot[r][14:5];
        end
      end
    end
  end

  // queued lanes and what each bank needs
  always_comb begin
    formed_bank_used = 8'd0;
    formed_bank_queued = '0;
    for (int l = 0; l < 8; l++) begin
      lane_queued[l] = 1'b0;
      for (int m = 0; m < l; m++) begin
        if (lane_valid[m] && (lane_bank[m] == lane_bank[l])) begin
          lane_queued[l] = 1'b1;
        end
      end
      lane_queued[l] = lane_queued[l] && lane_valid[l];
    end
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 8; l++) begin
        if (lane_valid[l] && (lane_bank[l] == 3'(b))) begin
          formed_bank_used[b] = 1'b1;
          formed_bank_queued[b] = formed_bank_queued[b] + 2'(lane_queued[l]);
        end
      end
    end
  end

  // strobes
  always_comb begin
    case (form_elem)
      ELEM_FP8:  elem_mask = 4'b0001;
      ELEM_BF16: elem_mask = 4'b0011;
      default:   elem_mask = 4'b1111;
    endcase

    start_mod3 = (form_dst_start == 2'd3) ? 2'd0 : form_dst_start;
    for (int c = 0; c < 32; c++) begin
      logic pattern;
      case (form_dst_class[1:0])
        2'd2:    pattern = (form_elem == ELEM_BF16) || (1'(c) == form_dst_start[0]);
        2'd3:    pattern = (2'(c % 3) == start_mod3);
        default: pattern = 1'b1;
      endcase
      dense_strobe[c] = (5'(c) >= 5'(form_dst_start)) && (6'(c) < form_dst_span) && pattern;
    end

    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 4; k++) begin
        if (!form_dst_class[3]) begin
          lane_strb[l][k] = elem_mask[2'(k - 32'(dst_slot[l][1:0]))] && (k >= 32'(dst_slot[l][1:0]));
        end else if (form_dst_class[2]) begin
          lane_strb[l][k] = dense_strobe[4 * l + 3 - k];
        end else begin
          lane_strb[l][k] = dense_strobe[4 * l + k];
        end
      end
    end
  end

  // burst record
  always_comb begin
    formed.desc_id = form_id;
    formed.rd_valid = rd_valid;
    formed.rd_row = rd_row;
    for (int l = 0; l < 8; l++) begin
      lane_select[l] = form_select_base + 5'(5'(l) * form_lane_select_step);
      for (int k = 0; k < 4; k++) begin
        formed.byte_sel[4 * l + k] = lane_select[l] + form_byte_select[k];
      end
    end
    for (int l = 0; l < 8; l++) begin
      formed.lane_valid[l] = lane_valid[l];
      formed.lane_bank[l] = lane_bank[l];
      formed.lane_row[l] = dst_slot[l][14:5];
      formed.lane_strb[l] = lane_strb[l];
      formed.lane_queued[l] = lane_queued[l];
    end
  end

endmodule
