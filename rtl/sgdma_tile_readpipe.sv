// Burst tracking from issue to the lane register
//
// We register each burst's reads into the request register and carry its control
// along for eight cycles while the read data comes back and crosses the crossbar.
// In the second and third cycle the lanes are put into word order: bank b's first
// word takes word b, and the collided words fill the words that no bank uses, in
// lane order. The byte selects are permuted with them, so the crossbar delivers
// every fixed word in its own bank's position and no bank mux is needed later. The
// pop bits that issue decides for the free banks run beside the bursts, in every cycle.
module sgdma_tile_readpipe
  import sgdma_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_q,

  input  logic                        burst_valid,
  input  burst_t                      burst,
  input  logic [BANKS-1:0]            pop_issue,

  output logic [BANKS-1:0]            mem_rd_valid,
  output logic [BANKS*ROW_BITS-1:0]   mem_rd_row,
  input  logic [255:0]                mem_rd_data,

  output logic [255:0]                read_data,
  output logic [31:0][3:0]            select_low,
  output logic [31:0]                 select_high,

  output logic [BANKS-1:0]            pop_ahead,
  output logic [BANKS-1:0]            lane_fixed,
  output logic [7:0][BANKS-1:0]       lane_collided,
  output logic [BANKS-1:0][1:0]       lane_collided_count,
  output logic [7:0][3:0]             lane_strb,
  output logic [7:0][ROW_BITS-1:0]    lane_row,
  output logic [1:0]                  lane_id,

  output logic                        busy
);

  localparam int LANES = 8;

  // word-order control, carried from the third stage to the lane register
  typedef struct packed {
    logic [LANES-1:0]               queued;
    logic [LANES-1:0][2:0]          bank;
    logic [LANES-1:0][ROW_BITS-1:0] row;
    logic [LANES-1:0][3:0]          strb;
    logic [1:0]                     id;
  } words_t;

  // lane-order control of the first two stages
  typedef struct packed {
    logic [LANES-1:0]               queued;
    logic [LANES-1:0][2:0]          bank;
    logic [LANES-1:0][ROW_BITS-1:0] row;
    logic [LANES-1:0][3:0]          strb;
    logic [31:0][4:0]               select;
    logic [1:0]                     id;
  } lanes_t;

  // stage valids and pop bits, index s is the cycle of issue s cycles ago
  logic [8:1] stage_valid;
  logic [7:1][BANKS-1:0] stage_pop;
  logic [BANKS-1:0] fixed_ahead;

  lanes_t first_lanes;
  logic [LANES-1:0] first_fixed;
  logic [BANKS-1:0] issue_used;
  logic [BANKS-1:0] first_used;
  lanes_t second_lanes;
  logic [BANKS-1:0][LANES-1:0] second_map;

  logic [2:0] queued_rank [LANES];
  logic [2:0] free_rank [BANKS];
  logic [BANKS-1:0][LANES-1:0] word_map;

  words_t word_remap;
  logic [31:0][4:0] select_remap;
  words_t words [3:7];
  logic [7:0][BANKS-1:0] collided_ahead;
  logic [BANKS-1:0][1:0] collided_count_ahead;
  logic [7:0][3:0] eighth_strb;
  logic [7:0][ROW_BITS-1:0] eighth_row;
  logic [1:0] eighth_id;
  logic [31:0][4:0] third_select;
  logic [31:0][4:0] fourth_select;
  logic [31:0][4:0] fifth_select;
  logic [31:0] sixth_select;

  // request register and read data port register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      mem_rd_valid <= '0;
    end else begin
      mem_rd_valid <= burst_valid ? burst.rd_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    mem_rd_row <= burst.rd_row;
    read_data <= mem_rd_data;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], burst_valid};
    end
  end

  // pop bits from issue
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_pop <= '0;
    end else begin
      stage_pop <= {stage_pop[6:1], pop_issue};
    end
  end

  assign pop_ahead = stage_pop[7];

  // stage 1: lanes as issued, and the words that fixed lanes take
  always_comb begin
    issue_used = '0;
    for (int l = 0; l < LANES; l++) begin
      if (burst.lane_valid[l] && !burst.lane_queued[l]) begin
        issue_used[burst.lane_bank[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_fixed <= burst.lane_valid & ~burst.lane_queued;
    first_lanes.queued <= burst.lane_valid & burst.lane_queued;
    first_lanes.bank <= burst.lane_bank;
    first_lanes.row <= burst.lane_row;
    first_lanes.strb <= burst.lane_strb;
    first_lanes.select <= burst.byte_sel;
    first_lanes.id <= burst.desc_id;
    first_used <= issue_used;
  end

  // stage 2: which lane each word takes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queued_rank[l] = '0;
      for (int m = 0; m < l; m++) begin
        queued_rank[l] = queued_rank[l] + {2'b00, first_lanes.queued[m]};
      end
    end

    for (int w = 0; w < BANKS; w++) begin
      free_rank[w] = '0;
      for (int m = 0; m < w; m++) begin
        free_rank[w] = free_rank[w] + {2'b00, !first_used[m]};
      end
    end

    for (int w = 0; w < BANKS; w++) begin
      for (int l = 0; l < LANES; l++) begin
        word_map[w][l] = (first_fixed[l] && first_lanes.bank[l] == 3'(w))
                      || (first_lanes.queued[l] && !first_used[w] && queued_rank[l] == free_rank[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    second_lanes <= first_lanes;
    second_map <= word_map;
  end

  // stage 3: control in word order
  always_comb begin
    word_remap = '0;
    select_remap = '0;
    for (int w = 0; w < BANKS; w++) begin
      for (int l = 0; l < LANES; l++) begin
        if (second_map[w][l]) begin
          word_remap.queued[w] = word_remap.queued[w] | second_lanes.queued[l];
          word_remap.bank[w] = word_remap.bank[w] | second_lanes.bank[l];
          word_remap.row[w] = word_remap.row[w] | second_lanes.row[l];
          word_remap.strb[w] = word_remap.strb[w] | second_lanes.strb[l];
          for (int k = 0; k < 4; k++) begin
            select_remap[4*w+k] = select_remap[4*w+k] | second_lanes.select[4*l+k];
          end
        end
      end
    end
    word_remap.id = second_lanes.id;
  end

  always_ff @(posedge clk) begin
    words[3] <= word_remap;
    third_select <= select_remap;
    for (int s = 4; s <= 7; s++) begin
      words[s] <= words[s-1];
    end
    fourth_select <= third_select;
    fifth_select <= fourth_select;
    for (int o = 0; o < 32; o++) begin
      sixth_select[o] <= fifth_select[o][4];
    end
  end

  // crossbar selects: low bits in stage 5, top bit in stage 6
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      select_low[o] = fifth_select[o][3:0];
    end
  end

  assign select_high = sixth_select;

  // Fixed words and the banks of collided words are decoded one cycle before the
  // lane register, so the queue writes start from one-hot flags.
  always_comb begin
    for (int w = 0; w < BANKS; w++) begin
      fixed_ahead[w] = stage_valid[7] && !words[7].queued[w] && words[7].strb[w] != '0;
    end
    collided_count_ahead = '0;
    for (int w = 0; w < LANES; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        collided_ahead[w][b] = stage_valid[7] && words[7].queued[w] && words[7].bank[w] == 3'(b);
        collided_count_ahead[b] = collided_count_ahead[b] + {1'b0, collided_ahead[w][b]};
      end
    end
  end

  // lane register control
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane_fixed <= '0;
      lane_collided <= '0;
      lane_collided_count <= '0;
    end else begin
      lane_fixed <= fixed_ahead;
      lane_collided <= collided_ahead;
      lane_collided_count <= collided_count_ahead;
    end
  end

  always_ff @(posedge clk) begin
    eighth_strb <= words[7].strb;
    eighth_row <= words[7].row;
    eighth_id <= words[7].id;
  end

  assign lane_strb = eighth_strb;
  assign lane_row = eighth_row;
  assign lane_id = eighth_id;

  assign busy = |stage_valid || |stage_pop;

endmodule
