// Descriptor decode of the tile front.
//
// Decode checks the descriptor at the head of the intake, finds the row of the walk
// (the innermost dimension after merging contiguous neighbours, counts of 1 dropped)
// and builds the burst-length tables, one entry per start phase and side. Each merge
// check and the row's element count take a radix-4 shift-add, two bits of the count a
// cycle from its top digit, and the table takes eight cycles, so the work overlaps the
// previous descriptor. The handoff opens the next descriptor ID and releases the
// intake entry.
module sgdma_tile_decode import sgdma_pkg::*; (
  input  logic                 clk,
  input  logic                 reset_q,
  input  logic                 head_valid,
  input  logic [15:0]          head_tag,
  input  logic [5:0]           head_sem,
  input  logic [1:0]           head_type,
  input  logic [14:0]          head_src_base,
  input  logic [14:0]          head_dst_base,
  input  logic [3:0][15:0]     head_count,
  input  logic [3:0][14:0]     head_src_stride,
  input  logic [3:0][14:0]     head_dst_stride,
  input  logic [3:0]           id_busy,
  input  logic                 agu_ready,
  output logic                 head_release,
  output logic                 load_valid,
  output logic [1:0]           load_id,
  output logic [1:0]           load_elem,
  output logic [14:0]          load_src_base,
  output logic [14:0]          load_dst_base,
  output logic [14:0]          load_src_stride,
  output logic [14:0]          load_dst_stride,
  output logic [3:0]           load_src_class,
  output logic [3:0]           load_dst_class,
  output logic [31:0]          load_row_count,
  output logic [3:0][5:0]      load_src_limit,
  output logic [3:0][5:0]      load_dst_limit,
  output logic [2:0]           load_outer,
  output logic [2:0]           load_first_outer,
  output logic [2:0][15:0]     load_outer_last,
  output logic [2:0][14:0]     load_outer_src_stride,
  output logic [2:0][14:0]     load_outer_dst_stride,
  output logic [14:0]          load_row1_src,
  output logic [14:0]          load_row1_dst,
  output logic                 desc_open_valid,
  output logic [1:0]           desc_open_id,
  output done_info_t           desc_open_info,
  output logic                 close_request,
  output logic [1:0]           close_request_id,
  output logic                 decode_busy
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    RUN    = 2'd1,
    FINISH = 2'd2,
    READY  = 2'd3
  } decode_state_t;

  decode_state_t state;
  logic [1:0]    next_id;

  logic [1:0]    align_mask;
  logic          illegal;
  logic [3:0]    active;
  logic          any_active;
  logic [1:0]    first_active;

  logic [2:0]    entry;
  logic          table_done;
  logic [3:0][5:0] src_limit;
  logic [3:0][5:0] dst_limit;
  logic          table_load;
  logic [14:0]   table_next_stride;
  logic [3:0]    table_class;
  logic [7:0][4:0] table_offset;
  logic [5:0]    table_value;

  logic          step_busy;
  logic          step_done;
  logic [1:0]    step_inner;
  logic [1:0]    step_outer;
  logic [2:0]    digit;
  logic [1:0]    group_top;
  logic [14:0]   src_product;
  logic [14:0]   dst_product;
  logic [31:0]   count_product;
  logic          count_over;
  logic [31:0]   row_count;
  logic [1:0]    inner_digit;
  logic [1:0]    outer_digit;
  logic [2:0]    start_digit;
  logic [2:0]    next_digit;
  logic          step_primed;
  logic [14:0]   src_factor;
  logic [14:0]   dst_factor;

  logic          step_end;
  logic          merge;
  logic          above_valid;
  logic [1:0]    above_dim;
  logic          chain_valid;
  logic [1:0]    chain_dim;
  logic [33:0]   count_sum;
  logic          step_start;
  logic          handoff;
  logic          table_done_next;
  logic          step_busy_next;

  // next dimension above k whose count is not 1
  function automatic logic [2:0] active_above(input logic [3:0] act, input logic [1:0] k);
    logic [2:0] found;
    found = 3'b000;
    for (int j = 3; j >= 1; j--) begin
      if (act[j] && (2'(j) > k)) begin
        found = {1'b1, 2'(j)};
      end
    end
    return found;
  endfunction

  // dense (at most 3 bytes either way), backward and magnitude of a stride
  function automatic logic [3:0] stride_class(input logic [14:0] stride);
    logic dense;
    dense = (stride[14:2] == 13'd0) || ((stride[14:2] == 13'h1FFF) && (stride[1:0] != 2'd0));
    return {dense, stride[14], stride[14] ? 2'(~stride[1:0] + 2'd1) : stride[1:0]};
  endfunction

  // index of the top nonzero two-bit digit of either count
  function automatic logic [2:0] top_digit(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] both;
    logic [2:0]  top;
    both = first | second;
    top = 3'd0;
    for (int d = 1; d < 8; d++) begin
      if (both[2*d+:2] != 2'b00) begin
        top = 3'(d);
      end
    end
    return top;
  endfunction

  // Largest burst from one start phase. A stride of at most 3 bytes walks consecutive
  // words, so the limit is the number of elements that fit in eight words. A larger
  // stride puts every element in a word of its own, and only the banks of the first
  // eight elements matter. Offset j is j times the stride, modulo 32.
  function automatic logic [5:0] burst_limit(input logic [3:0] class_bits, input logic [7:0][4:0] offset,
                                             input logic [1:0] phase_in, input logic [1:0] elem,
                                             input logic dst_side);
    logic [1:0] start;
    logic [5:0] dense_limit;
    logic [5:0] sparse_limit;
    logic [7:0][2:0] bank;
    logic [7:0] stop;
    logic [2:0] same;

    case (elem)
      ELEM_FP8:  start = class_bits[2] ? 2'd3 - phase_in : phase_in;
      ELEM_BF16: start = class_bits[2] ? 2'd2 - phase_in : phase_in;
      default:   start = 2'd0;
    endcase

    if (class_bits[1:0] == 2'd0) begin
      case (elem)
        ELEM_FP8:  dense_limit = 6'd32;
        ELEM_BF16: dense_limit = 6'd16;
        default:   dense_limit = 6'd8;
      endcase
    end else if (elem == ELEM_FP8) begin
      case (class_bits[1:0])
        2'd1:    dense_limit = 6'd32 - 6'(start);
        2'd2:    dense_limit = 6'd16 - 6'(start[1]);
        default: dense_limit = 6'd11 - 6'(start[1]);
      endcase
    end else begin
      dense_limit = 6'd16 - 6'(start[1]);
    end

    for (int j = 0; j < 8; j++) begin
      bank[j] = 3'((offset[j] + 5'(phase_in)) >> 2);
    end
    stop = 8'd0;
    for (int j = 1; j < 8; j++) begin
      same = 3'd0;
      for (int i = 0; i < j; i++) begin
        same = same + 3'(bank[i] == bank[j]);
      end
      stop[j] = dst_side ? (same >= 3'd3) : (same != 3'd0);
    end
    sparse_limit = 6'd8;
    for (int j = 7; j >= 1; j--) begin
      if (stop[j]) begin
        sparse_limit = 6'(j);
      end
    end

    return class_bits[3] ? dense_limit : sparse_limit;
  endfunction

  // legality
  always_comb begin
    case (head_type)
      ELEM_FP8:  align_mask = 2'b00;
      ELEM_BF16: align_mask = 2'b01;
      default:   align_mask = 2'b11;
    endcase
    illegal = (head_type == 2'd3);
    illegal = illegal || ((head_src_base[1:0] & align_mask) != 2'b00);
    illegal = illegal || ((head_dst_base[1:0] & align_mask) != 2'b00);
    for (int k = 0; k < 4; k++) begin
      illegal = illegal || (head_count[k] == 16'd0);
      illegal = illegal || ((head_src_stride[k][1:0] & align_mask) != 2'b00);
      illegal = illegal || ((head_dst_stride[k][1:0] & align_mask) != 2'b00);
    end
  end

  // dimensions that move
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      active[k] = (head_count[k] != 16'd1);
    end
    any_active = (active != 4'd0);
    first_active = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (active[k]) begin
        first_active = 2'(k);
      end
    end
  end

  assign {above_valid, above_dim} = active_above(active, first_active);
  assign {chain_valid, chain_dim} = active_above(active, step_outer);

  // Merge check and row count, most significant digit first: the inner count times
  // both inner strides, and the row count so far times the next count. A step takes
  // one cycle to find the top digit, one per digit, and one to compare.
  assign step_end = step_busy && step_done;
  assign step_start = (state == IDLE) || step_end;
  assign merge = (src_product == head_src_stride[step_outer])
              && (dst_product == head_dst_stride[step_outer])
              && !count_over;
  assign start_digit = top_digit(head_count[step_inner], head_count[step_outer]);
  assign next_digit = step_primed ? digit - 3'd1 : start_digit;

  always_comb begin
    count_sum = {count_product, 2'b00};
    if (outer_digit[0]) begin
      count_sum = count_sum + {2'b00, row_count};
    end
    if (outer_digit[1]) begin
      count_sum = count_sum + {1'b0, row_count, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      row_count <= any_active ? {16'd0, head_count[first_active]} : 32'd1;
      group_top <= first_active;
    end else if (step_end && merge) begin
      row_count <= count_product;
      group_top <= step_outer;
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      step_inner <= (state == IDLE) ? first_active : step_outer;
      step_outer <= (state == IDLE) ? above_dim : chain_dim;
      src_factor <= head_src_stride[(state == IDLE) ? first_active : step_outer];
      dst_factor <= head_dst_stride[(state == IDLE) ? first_active : step_outer];
      step_primed <= 1'b0;
      step_done <= 1'b0;
      src_product <= 15'd0;
      dst_product <= 15'd0;
      count_product <= 32'd0;
      count_over <= 1'b0;
    end else if (step_busy && !step_done) begin
      step_primed <= 1'b1;
      digit <= next_digit;
      inner_digit <= head_count[step_inner][2*next_digit+:2];
      outer_digit <= head_count[step_outer][2*next_digit+:2];
      if (step_primed) begin
        step_done <= (digit == 3'd0);
        src_product <= 15'(src_product << 2) + (inner_digit[0] ? src_factor : 15'd0)
                                             + (inner_digit[1] ? 15'(src_factor << 1) : 15'd0);
        dst_product <= 15'(dst_product << 2) + (inner_digit[0] ? dst_factor : 15'd0)
                                             + (inner_digit[1] ? 15'(dst_factor << 1) : 15'd0);
        count_product <= count_sum[31:0];
        count_over <= count_over || (count_product[31:30] != 2'b00) || (count_sum[33:32] != 2'b00);
      end
    end
  end

  // burst-length tables, one entry a cycle, source phases first
  assign table_load = (state == IDLE) || ((state == RUN) && (entry == 3'd3));
  assign table_next_stride = (state == IDLE) ? head_src_stride[first_active] : head_dst_stride[first_active];
  assign table_value = burst_limit(table_class, table_offset, entry[1:0], head_type, entry[2]);

  always_ff @(posedge clk) begin
    if (table_load) begin
      table_class <= stride_class(table_next_stride);
      for (int j = 0; j < 8; j++) begin
        table_offset[j] <= 5'(5'(j) * table_next_stride[4:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && !table_done) begin
      if (entry[2]) begin
        dst_limit[entry[1:0]] <= table_value;
      end else begin
        src_limit[entry[1:0]] <= table_value;
      end
    end
  end

  // sequence
  assign table_done_next = table_done || (entry == 3'd7);
  assign step_busy_next = step_end ? (merge && chain_valid) : step_busy;
  assign handoff = (state == READY) && !id_busy[next_id] && (illegal || agu_ready);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= IDLE;
      entry <= 3'd0;
      table_done <= 1'b0;
      step_busy <= 1'b0;
      next_id <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          entry <= 3'd0;
          table_done <= 1'b0;
          step_busy <= any_active && above_valid;
          if (head_valid) begin
            state <= illegal ? READY : RUN;
          end
        end
        RUN: begin
          entry <= entry + 3'd1;
          table_done <= table_done_next;
          step_busy <= step_busy_next;
          if (table_done_next && !step_busy_next) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= READY;
        end
        default: begin
          if (handoff) begin
            state <= IDLE;
            next_id <= next_id + 2'd1;
          end
        end
      endcase
    end
  end

  // descriptor open
  always_ff @(posedge clk) begin
    if (reset_q) begin
      desc_open_valid <= 1'b0;
    end else begin
      desc_open_valid <= handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      desc_open_id <= next_id;
      desc_open_info.error <= illegal;
      desc_open_info.sem <= head_sem;
      desc_open_info.tag <= head_tag;
    end
  end

  // rows beyond the first
  always_ff @(posedge clk) begin
    logic [2:0] outer_start;
    if (state == FINISH) begin
      outer_start = active_above(active, group_top);
      for (int k = 1; k < 4; k++) begin
        load_outer[k-1] <= any_active && active[k] && (2'(k) > group_top);
        load_first_outer[k-1] <= any_active && outer_start[2] && (outer_start[1:0] == 2'(k));
      end
      load_row1_src <= head_src_base + head_src_stride[outer_start[1:0]];
      load_row1_dst <= head_dst_base + head_dst_stride[outer_start[1:0]];
    end
  end

  // handoff to the address generator
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      load_outer_last[k-1] = head_count[k] - 16'd1;
      load_outer_src_stride[k-1] = head_src_stride[k];
      load_outer_dst_stride[k-1] = head_dst_stride[k];
    end
  end

  assign head_release = handoff;
  assign load_valid = handoff && !illegal;
  assign load_id = next_id;
  assign load_elem = head_type;
  assign load_src_base = head_src_base;
  assign load_dst_base = head_dst_base;
  assign load_src_stride = head_src_stride[first_active];
  assign load_dst_stride = head_dst_stride[first_active];
  assign load_src_class = stride_class(load_src_stride);
  assign load_dst_class = stride_class(load_dst_stride);
  assign load_row_count = row_count;
  assign load_src_limit = src_limit;
  assign load_dst_limit = dst_limit;
  assign close_request = handoff && illegal;
  assign close_request_id = next_id;
  assign decode_busy = (state != IDLE) || desc_open_valid;

endmodule
