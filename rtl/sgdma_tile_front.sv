// Tile front: intake, decode, address generator, burst former and issue.
module sgdma_tile_front import sgdma_pkg::*; (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            reset_q,
  input  logic            disp_valid,
  input  logic [255:0]    disp_data,
  output logic            disp_credit,
  input  logic [7:0]      credit_avail,
  input  logic [7:0][1:0] slot_avail,
  input  logic [7:0]      bank_hold,
  input  logic [3:0]      id_busy,
  output logic            burst_valid,
  output burst_t          burst,
  output logic            desc_open_valid,
  output logic [1:0]      desc_open_id,
  output done_info_t      desc_open_info,
  output logic            desc_close_valid,
  output logic [1:0]      desc_close_id,
  output logic            front_busy
);

  // intake to decode
  logic             head_valid;
  logic             head_release;
  logic [15:0]      head_tag;
  logic [5:0]       head_sem;
  logic [1:0]       head_type;
  logic [14:0]      head_src_base;
  logic [14:0]      head_dst_base;
  logic [3:0][15:0] head_count;
  logic [3:0][14:0] head_src_stride;
  logic [3:0][14:0] head_dst_stride;

  // decode to address generator
  logic             agu_ready;
  logic             load_valid;
  logic [1:0]       load_id;
  logic [1:0]       load_elem;
  logic [14:0]      load_src_base;
  logic [14:0]      load_dst_base;
  logic [14:0]      load_src_stride;
  logic [14:0]      load_dst_stride;
  logic [3:0]       load_src_class;
  logic [3:0]       load_dst_class;
  logic [31:0]      load_row_count;
  logic [3:0][5:0]  load_src_limit;
  logic [3:0][5:0]  load_dst_limit;
  logic [2:0]       load_outer;
  logic [2:0]       load_first_outer;
  logic [2:0][15:0] load_outer_last;
  logic [2:0][14:0] load_outer_src_stride;
  logic [2:0][14:0] load_outer_dst_stride;
  logic [14:0]      load_row1_src;
  logic [14:0]      load_row1_dst;
  logic             close_request;
  logic [1:0]       close_request_id;

  // address generator to burst former
  logic             form_valid;
  logic [14:0]      form_src_addr;
  logic [14:0]      form_dst_addr;
  logic [5:0]       form_count;
  logic [4:0]       form_select_base;
  logic [5:0]       form_src_span;
  logic [5:0]       form_dst_span;
  logic [1:0]       form_dst_start;
  logic             form_last;
  logic [1:0]       form_id;
  logic [1:0]       form_elem;
  logic [7:0][14:0] form_src_slot_offset;
  logic [7:0][14:0] form_dst_slot_offset;
  logic             form_src_dense;
  logic [3:0]       form_dst_class;
  logic [4:0]       form_lane_select_step;
  logic [3:0][4:0]  form_byte_select;

  // burst former to issue
  burst_t           formed;
  logic [7:0]       formed_bank_used;
  logic [7:0][1:0]  formed_bank_queued;
  logic             stall;

  logic             intake_busy;
  logic             decode_busy;
  logic             agu_busy;
  logic             issue_busy;

  sgdma_tile_intake u_intake (
    .clk             (clk),
    .reset_q         (reset_q),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .disp_credit     (disp_credit),
    .head_release    (head_release),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_sem        (head_sem),
    .head_type       (head_type),
    .head_src_base   (head_src_base),
    .head_dst_base   (head_dst_base),
    .head_count      (head_count),
    .head_src_stride (head_src_stride),
    .head_dst_stride (head_dst_stride),
    .intake_busy     (intake_busy)
  );

  sgdma_tile_decode u_decode (
    .clk                   (gated_clk),
    .reset_q               (reset_q),
    .head_valid            (head_valid),
    .head_tag              (head_tag),
    .head_sem              (head_sem),
    .head_type             (head_type),
    .head_src_base         (head_src_base),
    .head_dst_base         (head_dst_base),
    .head_count            (head_count),
    .head_src_stride       (head_src_stride),
    .head_dst_stride       (head_dst_stride),
    .id_busy               (id_busy),
    .agu_ready             (agu_ready),
    .head_release          (head_release),
    .load_valid            (load_valid),
    .load_id               (load_id),
    .load_elem             (load_elem),
    .load_src_base         (load_src_base),
    .load_dst_base         (load_dst_base),
    .load_src_stride       (load_src_stride),
    .load_dst_stride       (load_dst_stride),
    .load_src_class        (load_src_class),
    .load_dst_class        (load_dst_class),
    .load_row_count        (load_row_count),
    .load_src_limit        (load_src_limit),
    .load_dst_limit        (load_dst_limit),
    .load_outer            (load_outer),
    .load_first_outer      (load_first_outer),
    .load_outer_last       (load_outer_last),
    .load_outer_src_stride (load_outer_src_stride),
    .load_outer_dst_stride (load_outer_dst_stride),
    .load_row1_src         (load_row1_src),
    .load_row1_dst         (load_row1_dst),
    .desc_open_valid       (desc_open_valid),
    .desc_open_id          (desc_open_id),
    .desc_open_info        (desc_open_info),
    .close_request         (close_request),
    .close_request_id      (close_request_id),
    .decode_busy           (decode_busy)
  );

  sgdma_tile_agu u_agu (
    .clk                   (gated_clk),
    .reset_q               (reset_q),
    .stall                 (stall),
    .load_valid            (load_valid),
    .load_id               (load_id),
    .load_elem             (load_elem),
    .load_src_base         (load_src_base),
    .load_dst_base         (load_dst_base),
    .load_src_stride       (load_src_stride),
    .load_dst_stride       (load_dst_stride),
    .load_src_class        (load_src_class),
    .load_dst_class        (load_dst_class),
    .load_row_count        (load_row_count),
    .load_src_limit        (load_src_limit),
    .load_dst_limit        (load_dst_limit),
    .load_outer            (load_outer),
    .load_first_outer      (load_first_outer),
    .load_outer_last       (load_outer_last),
    .load_outer_src_stride (load_outer_src_stride),
    .load_outer_dst_stride (load_outer_dst_stride),
    .load_row1_src         (load_row1_src),
    .load_row1_dst         (load_row1_dst),
    .agu_ready             (agu_ready),
    .agu_busy              (agu_busy),
    .form_valid            (form_valid),
    .form_src_addr         (form_src_addr),
    .form_dst_addr         (form_dst_addr),
    .form_count            (form_count),
    .form_select_base      (form_select_base),
    .form_src_span         (form_src_span),
    .form_dst_span         (form_dst_span),
    .form_dst_start        (form_dst_start),
    .form_last             (form_last),
    .form_id               (form_id),
    .form_elem             (form_elem),
    .form_src_slot_offset  (form_src_slot_offset),
    .form_dst_slot_offset  (form_dst_slot_offset),
    .form_src_dense        (form_src_dense),
    .form_dst_class        (form_dst_class),
    .form_lane_select_step (form_lane_select_step),
    .form_byte_select      (form_byte_select)
  );

  sgdma_tile_former u_former (
    .form_src_addr      (form_src_addr),
    .form_dst_addr      (form_dst_addr),
    .form_count         (form_count),
    .form_select_base   (form_select_base),
    .form_src_span      (form_src_span),
    .form_dst_span      (form_dst_span),
    .form_dst_start     (form_dst_start),
    .form_id            (form_id),
    .form_elem          (form_elem),
    .form_src_slot_offset (form_src_slot_offset),
    .form_dst_slot_offset (form_dst_slot_offset),
    .form_src_dense     (form_src_dense),
    .form_dst_class     (form_dst_class),
    .form_lane_select_step (form_lane_select_step),
    .form_byte_select   (form_byte_select),
    .formed             (formed),
    .formed_bank_used   (formed_bank_used),
    .formed_bank_queued (formed_bank_queued)
  );

  sgdma_tile_issue u_issue (
    .clk                (gated_clk),
    .reset_q            (reset_q),
    .form_valid         (form_valid),
    .form_last          (form_last),
    .formed             (formed),
    .formed_bank_used   (formed_bank_used),
    .formed_bank_queued (formed_bank_queued),
    .credit_avail       (credit_avail),
    .slot_avail         (slot_avail),
    .bank_hold          (bank_hold),
    .close_request      (close_request),
    .close_request_id   (close_request_id),
    .burst_valid        (burst_valid),
    .burst              (burst),
    .stall              (stall),
    .desc_close_valid   (desc_close_valid),
    .desc_close_id      (desc_close_id),
    .issue_busy         (issue_busy)
  );

  assign front_busy = intake_busy || decode_busy || agu_busy || issue_busy;

endmodule
