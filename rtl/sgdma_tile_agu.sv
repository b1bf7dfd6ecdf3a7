// Address generator of the tile front: the walk and the burst start addresses.
//
// The walk stage produces one burst length a cycle from the start phases, the row's
// remaining count and the decode tables, and steps the outer dimensions at each row
// end. Only the low two address bits are needed there, so the full start addresses
// are summed one stage later. That stage also derives the window offsets and the
// crossbar select base that the burst former needs, and each stage loads the
// descriptor constants it uses with the descriptor's first burst.
module sgdma_tile_agu import sgdma_pkg::*; (
  input  logic                 clk,
  input  logic                 reset_q,
  input  logic                 stall,
  input  logic                 load_valid,
  input  logic [1:0]           load_id,
  input  logic [1:0]           load_elem,
  input  logic [14:0]          load_src_base,
  input  logic [14:0]          load_dst_base,
  input  logic [14:0]          load_src_stride,
  input  logic [14:0]          load_dst_stride,
  input  logic [3:0]           load_src_class,
  input  logic [3:0]           load_dst_class,
  input  logic [31:0]          load_row_count,
  input  logic [3:0][5:0]      load_src_limit,
  input  logic [3:0][5:0]      load_dst_limit,
  input  logic [2:0]           load_outer,
  input  logic [2:0]           load_first_outer,
  input  logic [2:0][15:0]     load_outer_last,
  input  logic [2:0][14:0]     load_outer_src_stride,
  input  logic [2:0][14:0]     load_outer_dst_stride,
  input  logic [14:0]          load_row1_src,
  input  logic [14:0]          load_row1_dst,
  output logic                 agu_ready,
  output logic                 agu_busy,
  output logic                 form_valid,
  output logic [14:0]          form_src_addr,
  output logic [14:0]          form_dst_addr,
  output logic [5:0]           form_count,
  output logic [4:0]           form_select_base,
  output logic [5:0]           form_src_span,
  output logic [5:0]           form_dst_span,
  output logic [1:0]           form_dst_start,
  output logic                 form_last,
  output logic [1:0]           form_id,
  output logic [1:0]           form_elem,
  output logic [7:0][14:0]     form_src_slot_offset,
  output logic [7:0][14:0]     form_dst_slot_offset,
  output logic                 form_src_dense,
  output logic [3:0]           form_dst_class,
  output logic [4:0]           form_lane_select_step,
  output logic [3:0][4:0]      form_byte_select
);

  // walk state
  logic             walk_busy;
  logic             walk_first;
  logic             walk_row_first;
  logic [1:0]       walk_id;
  logic [1:0]       walk_elem;
  logic [14:0]      walk_src_stride;
  logic [14:0]      walk_dst_stride;
  logic [3:0]       walk_src_class;
  logic [3:0]       walk_dst_class;
  logic [1:0]       src_phase;
  logic [1:0]       dst_phase;
  logic [31:0]      row_left;
  logic [31:0]      row_count;
  logic [3:0][5:0]  src_limit;
  logic [3:0][5:0]  dst_limit;
  logic [14:0]      row_src;
  logic [14:0]      row_dst;
  logic             row_next_valid;
  logic [2:0]       outer;
  logic [2:0]       first_outer;
  logic [2:0][15:0] outer_last;
  logic [2:0][15:0] outer_index;
  logic [2:0]       outer_end;
  logic [2:0][14:0] outer_src_stride;
  logic [2:0][14:0] outer_dst_stride;
  logic [2:0][14:0] outer_src_base;
  logic [2:0][14:0] outer_dst_base;

  logic [5:0]       src_n;
  logic [5:0]       dst_n;
  logic [5:0]       table_n;
  logic             row_end;
  logic [5:0]       walk_count;
  logic             walk_last;
  logic             walk_step;
  logic             walk_load;
  logic [14:0]      next_row_src;
  logic [14:0]      next_row_dst;
  logic [2:0]       step_dim;
  logic [2:0]       step_reach;
  logic [14:0]      step_src_base;
  logic [14:0]      step_dst_base;
  logic [14:0]      step_src_stride;
  logic [14:0]      step_dst_stride;
  logic [14:0]      stepped_src;
  logic [14:0]      stepped_dst;

  // address stage
  logic             addr_valid;
  logic [5:0]       addr_count;
  logic             addr_row_first;
  logic [14:0]      addr_row_src;
  logic [14:0]      addr_row_dst;
  logic             addr_first;
  logic             addr_last;
  logic [1:0]       addr_id;
  logic [1:0]       addr_elem;
  logic [14:0]      addr_src_stride;
  logic [14:0]      addr_dst_stride;
  logic [3:0]       addr_src_class;
  logic [3:0]       addr_dst_class;
  logic [3:0][4:0]  addr_select_offset;
  logic [4:0]       addr_lane_select_step;
  logic [3:0][4:0]  addr_byte_select;
  logic [5:0]       addr_src_span_bias;
  logic [5:0]       addr_dst_span_bias;
  logic [14:0]      next_src;
  logic [14:0]      next_dst;

  logic [14:0]      cur_src;
  logic [14:0]      cur_dst;
  logic [3:0][14:0] src_terms;
  logic [3:0][14:0] dst_terms;
  logic [1:0]       src_constant;
  logic [1:0]       dst_constant;
  logic [1:0]       src_start;
  logic [1:0]       dst_start;
  logic [3:0][4:0]  select_offset;
  logic [4:0]       lane_select_step;
  logic [3:0][4:0]  byte_select;

  // Element count times stride, as four terms and a constant for one multi-operand
  // sum. A stride of four bytes or more only comes with a burst of at most eight
  // elements, and a dense one is at most 3 bytes, so short shift-add forms cover
  // every case. A backward dense stride adds the complements and 2.
  function automatic logic [61:0] step_terms(input logic [5:0] count, input logic [14:0] stride,
                                             input logic [3:0] class_bits);
    logic [3:0][14:0] term;
    logic [1:0]       constant;
    if (!class_bits[3]) begin
      for (int i = 0; i < 4; i++) begin
        term[i] = count[i] ? 15'(stride << i) : 15'd0;
      end
      constant = 2'd0;
    end else begin
      term[0] = class_bits[0] ? {9'd0, count} : 15'd0;
      term[1] = class_bits[1] ? {8'd0, count, 1'b0} : 15'd0;
      term[2] = 15'd0;
      term[3] = 15'd0;
      constant = 2'd0;
      if (class_bits[2]) begin
        term[0] = ~term[0];
        term[1] = ~term[1];
        constant = 2'd2;
      end
    end
    return {term, constant};
  endfunction

  // A dense side steps one word per read slot or lane, in its own direction.
  function automatic logic [14:0] slot_stride(input logic [14:0] stride, input logic [3:0] class_bits);
    if (!class_bits[3]) begin
      return stride;
    end else if (class_bits[1:0] == 2'd0) begin
      return 15'd0;
    end else if (class_bits[2]) begin
      return 15'h7FFC;
    end else begin
      return 15'd4;
    end
  endfunction

  function automatic logic [2:0] elem_bytes(input logic [1:0] elem);
    case (elem)
      ELEM_FP8:  return 3'd1;
      ELEM_BF16: return 3'd2;
      default:   return 3'd4;
    endcase
  endfunction

  // Offset of an address in the forward window. A backward dense side is mirrored so
  // that its elements also climb from the window start.
  function automatic logic [1:0] window_start(input logic [1:0] low, input logic [1:0] class_bits,
                                              input logic [1:0] elem);
    if (!class_bits[1] || !class_bits[0]) begin
      return low;
    end else if (elem == ELEM_FP8) begin
      return 2'd3 - low;
    end else if (elem == ELEM_BF16) begin
      return 2'd2 - low;
    end else begin
      return 2'd0;
    end
  endfunction

  function automatic logic [4:0] times_small(input logic [1:0] factor, input logic [4:0] value);
    return (factor[0] ? value : 5'd0) + (factor[1] ? {value[3:0], 1'b0} : 5'd0);
  endfunction

  // walk
  assign src_n = src_limit[src_phase];
  assign dst_n = dst_limit[dst_phase];
  assign table_n = (src_n <= dst_n) ? src_n : dst_n;
  assign row_end = (row_left[31:6] == 26'd0) && (row_left[5:0] <= src_n) && (row_left[5:0] <= dst_n);
  assign walk_count = row_end ? row_left[5:0] : table_n;
  assign walk_last = row_end && !row_next_valid;
  assign walk_step = walk_busy && !stall;
  assign agu_ready = !walk_busy || (walk_last && !stall);
  assign walk_load = load_valid && agu_ready;

  // The outer dimensions hold the state of the next row: its start is the base of the
  // lowest outer dimension, and each row end steps the lowest one not at its end.
  always_comb begin
    next_row_src = 15'd0;
    next_row_dst = 15'd0;
    step_dim = 3'b000;
    for (int k = 2; k >= 0; k--) begin
      if (first_outer[k]) begin
        next_row_src = outer_src_base[k];
        next_row_dst = outer_dst_base[k];
      end
      if (outer[k] && !outer_end[k]) begin
        step_dim = 3'b001 << k;
      end
    end
    step_reach = {step_dim[2], step_dim[2] | step_dim[1], step_dim[2] | step_dim[1] | step_dim[0]};

    step_src_base = 15'd0;
    step_dst_base = 15'd0;
    step_src_stride = 15'd0;
    step_dst_stride = 15'd0;
    for (int k = 0; k < 3; k++) begin
      if (step_dim[k]) begin
        step_src_base = outer_src_base[k];
        step_dst_base = outer_dst_base[k];
        step_src_stride = outer_src_stride[k];
        step_dst_stride = outer_dst_stride[k];
      end
    end
    stepped_src = step_src_base + step_src_stride;
    stepped_dst = step_dst_base + step_dst_stride;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      walk_busy <= 1'b0;
    end else if (walk_load) begin
      walk_busy <= 1'b1;
    end else if (walk_step && walk_last) begin
      walk_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_first <= 1'b1;
      walk_row_first <= 1'b1;
      walk_id <= load_id;
      walk_elem <= load_elem;
      walk_src_stride <= load_src_stride;
      walk_dst_stride <= load_dst_stride;
      walk_src_class <= load_src_class;
      walk_dst_class <= load_dst_class;
      src_phase <= load_src_base[1:0];
      dst_phase <= load_dst_base[1:0];
      row_left <= load_row_count;
      row_count <= load_row_count;
      src_limit <= load_src_limit;
      dst_limit <= load_dst_limit;
      row_src <= load_src_base;
      row_dst <= load_dst_base;
      row_next_valid <= (load_first_outer != 3'b000);
      outer <= load_outer;
      first_outer <= load_first_outer;
      outer_last <= load_outer_last;
      outer_src_stride <= load_outer_src_stride;
      outer_dst_stride <= load_outer_dst_stride;
      for (int k = 0; k < 3; k++) begin
        outer_index[k] <= {15'd0, load_first_outer[k]};
        outer_end[k] <= load_first_outer[k] ? (load_outer_last[k] == 16'd1) : (load_outer_last[k] == 16'd0);
        outer_src_base[k] <= load_first_outer[k] ? load_row1_src : load_src_base;
        outer_dst_base[k] <= load_first_outer[k] ? load_row1_dst : load_dst_base;
      end
    end else if (walk_step) begin
      walk_first <= 1'b0;
      walk_row_first <= row_end;
      if (row_end) begin
        src_phase <= next_row_src[1:0];
        dst_phase <= next_row_dst[1:0];
        row_left <= row_count;
        row_src <= next_row_src;
        row_dst <= next_row_dst;
        row_next_valid <= (step_dim != 3'b000);
        for (int k = 0; k < 3; k++) begin
          if (step_reach[k]) begin
            outer_src_base[k] <= stepped_src;
            outer_dst_base[k] <= stepped_dst;
          end
          if (step_dim[k]) begin
            outer_index[k] <= outer_index[k] + 16'd1;
            outer_end[k] <= (outer_index[k] + 16'd1 == outer_last[k]);
          end else if (step_reach[k]) begin
            outer_index[k] <= 16'd0;
            outer_end[k] <= 1'b0;
          end
        end
      end else begin
        src_phase <= src_phase + 2'(times_small(table_n[1:0], {3'd0, walk_src_stride[1:0]}));
        dst_phase <= dst_phase + 2'(times_small(table_n[1:0], {3'd0, walk_dst_stride[1:0]}));
        row_left <= row_left - {26'd0, table_n};
      end
    end
  end

  // Crossbar select constants of a descriptor. The select of byte k of lane l is
  // base + l * lane step + byte offset k, and the base is the source start less an
  // offset that depends on the destination's start in its word. A backward dense
  // destination fills each lane from its top byte, so its bytes take the offsets of
  // the forward pattern in reverse.
  always_comb begin
    logic [4:0] step;
    logic [1:0] shift;
    logic [1:0] mask;
    logic       flip;
    logic       mirror;
    logic [1:0] position;

    step = walk_src_stride[4:0];
    shift = 2'd0;
    mask = 2'd0;
    flip = 1'b0;
    if (!walk_dst_class[3]) begin
      shift = 2'd2;
      mask = 2'(elem_bytes(walk_elem) - 3'd1);
    end else begin
      case (walk_dst_class[1:0])
        2'd0: step = 5'd1;
        2'd2: begin
          shift = 2'd1;
          mask = (walk_elem == ELEM_BF16) ? 2'd1 : 2'd0;
          flip = walk_dst_class[2];
        end
        2'd3: step = 5'(walk_src_stride[4:0] * 5'd11);
        default: step = walk_src_stride[4:0];
      endcase
    end
    mirror = walk_dst_class[3] && walk_dst_class[2];

    for (int phase = 0; phase < 4; phase++) begin
      logic [1:0] start;
      start = walk_dst_class[3] ? window_start(2'(phase), walk_dst_class[3:2], walk_elem) : 2'd0;
      select_offset[phase] = times_small(start >> shift, step);
    end
    case (shift)
      2'd0:    lane_select_step = {step[2:0], 2'b00};
      2'd1:    lane_select_step = {step[3:0], 1'b0};
      default: lane_select_step = step;
    endcase
    for (int k = 0; k < 4; k++) begin
      position = mirror ? 2'(3 - k) : 2'(k);
      case (shift)
        2'd0:    byte_select[k] = times_small(position, step);
        2'd1:    byte_select[k] = times_small({1'b0, position[1]}, step);
        default: byte_select[k] = 5'd0;
      endcase
      byte_select[k][1:0] = byte_select[k][1:0] | ((position & mask) ^ (flip ? mask : 2'b00));
    end
  end

  // walk to address stage
  always_ff @(posedge clk) begin
    if (reset_q) begin
      addr_valid <= 1'b0;
    end else if (!stall) begin
      addr_valid <= walk_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      addr_count <= walk_count;
      addr_row_first <= walk_row_first;
      addr_row_src <= row_src;
      addr_row_dst <= row_dst;
      addr_first <= walk_first;
      addr_last <= walk_last;
      addr_id <= walk_id;
      if (walk_busy && walk_first) begin
        addr_elem <= walk_elem;
        addr_src_stride <= walk_src_stride;
        addr_dst_stride <= walk_dst_stride;
        addr_src_class <= walk_src_class;
        addr_dst_class <= walk_dst_class;
        addr_select_offset <= select_offset;
        addr_lane_select_step <= lane_select_step;
        addr_byte_select <= byte_select;
        addr_src_span_bias <= 6'(elem_bytes(walk_elem)) - 6'(walk_src_class[1:0]);
        addr_dst_span_bias <= 6'(elem_bytes(walk_elem)) - 6'(walk_dst_class[1:0]);
      end
    end
  end

  // start addresses
  assign cur_src = addr_row_first ? addr_row_src : next_src;
  assign cur_dst = addr_row_first ? addr_row_dst : next_dst;
  assign {src_terms, src_constant} = step_terms(addr_count, addr_src_stride, addr_src_class);
  assign {dst_terms, dst_constant} = step_terms(addr_count, addr_dst_stride, addr_dst_class);

  always_ff @(posedge clk) begin
    if (addr_valid && !stall) begin
      next_src <= cur_src + src_terms[0] + src_terms[1] + src_terms[2] + src_terms[3] + 15'(src_constant);
      next_dst <= cur_dst + dst_terms[0] + dst_terms[1] + dst_terms[2] + dst_terms[3] + 15'(dst_constant);
    end
  end

  // Window offsets. The span of a dense side is its start offset plus
  // (count - 1) * stride + element size, one past the last byte.
  assign src_start = window_start(cur_src[1:0], addr_src_class[3:2], addr_elem);
  assign dst_start = addr_dst_class[3] ? window_start(cur_dst[1:0], addr_dst_class[3:2], addr_elem) : 2'd0;

  // address stage to burst former
  always_ff @(posedge clk) begin
    if (reset_q) begin
      form_valid <= 1'b0;
    end else if (!stall) begin
      form_valid <= addr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      form_src_addr <= cur_src;
      form_dst_addr <= cur_dst;
      form_count <= addr_count;
      form_select_base <= cur_src[4:0] - addr_select_offset[cur_dst[1:0]];
      form_src_span <= 6'(src_start) + addr_src_span_bias
                     + (addr_src_class[0] ? addr_count : 6'd0)
                     + (addr_src_class[1] ? {addr_count[4:0], 1'b0} : 6'd0);
      form_dst_span <= 6'(dst_start) + addr_dst_span_bias
                     + (addr_dst_class[0] ? addr_count : 6'd0)
                     + (addr_dst_class[1] ? {addr_count[4:0], 1'b0} : 6'd0);
      form_dst_start <= dst_start;
      form_last <= addr_last;
      form_id <= addr_id;
      if (addr_valid && addr_first) begin
        form_elem <= addr_elem;
        for (int r = 0; r < 8; r++) begin
          form_src_slot_offset[r] <= 15'(15'(r) * slot_stride(addr_src_stride, addr_src_class));
          form_dst_slot_offset[r] <= 15'(15'(r) * slot_stride(addr_dst_stride, addr_dst_class));
        end
        form_src_dense <= addr_src_class[3];
        form_dst_class <= addr_dst_class;
        form_lane_select_step <= addr_lane_select_step;
        form_byte_select <= addr_byte_select;
      end
    end
  end

  assign agu_busy = walk_busy || addr_valid || form_valid;

endmodule
