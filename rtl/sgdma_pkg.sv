// Issoudun-SGDMA shared types and sizes
package sgdma_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_AGE_LIMIT = 64;
  localparam int WRITE_CREDITS = 24;

  // shared-memory geometry
  localparam int BANKS = 8;
  localparam int ROW_BITS = 10;
  localparam int ADDR_BITS = 15;

  // Read data at the tile port to write on the tile's pins, in cycles. The memory's
  // bank scheduler reserves the write slot at this distance, so it never moves.
  localparam int WRITE_LATENCY = 5;

  // descriptors in flight in one tile (two in intake, two draining)
  localparam int DESC_IDS = 4;

  // counts
  localparam int TILES = 8;
  localparam int SEMAPHORES = 64;
  localparam int QUEUE_ENTRIES = 256;
  localparam int LOG_ENTRIES = 256;

  // TAP
  localparam logic [31:0] IDCODE = 32'h15D4A001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // element types
  localparam logic [1:0] ELEM_FP8 = 2'd0;
  localparam logic [1:0] ELEM_BF16 = 2'd1;
  localparam logic [1:0] ELEM_FP32 = 2'd2;

  // Descriptor, 256 bits. Dimension 0 is the innermost.
  typedef struct packed {
    logic [3:0][15:0] dst_stride;
    logic [3:0][15:0] src_stride;
    logic [3:0][15:0] count;
    logic             dst_reserved;
    logic [14:0]      dst_base;
    logic             src_reserved;
    logic [14:0]      src_base;
    logic [5:0]       reserved;
    logic [1:0]       elem_type;
    logic             reserved_fence;
    logic             fence;
    logic [5:0]       sem;
    logic [15:0]      tag;
  } desc_t;

  // Completion from a tile to the top
  typedef struct packed {
    logic        error;
    logic [5:0]  sem;
    logic [15:0] tag;
  } done_info_t;

  // Record on the semaphore link and in the completion log
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [15:0] count;
    logic [4:0]  reserved_high;
    logic [2:0]  tile;
    logic        reserved_low;
    logic        error;
    logic [5:0]  sem;
    logic [15:0] tag;
  } sem_record_t;

  // One burst, from issue in the tile front to the tile back. Source bank b is read at
  // rd_row[b]. Output byte 4*l+k (byte k of lane l) takes read byte byte_sel[4*l+k],
  // which is 4*bank+byte of the registered read data. Lane l writes lane_row[l] of
  // lane_bank[l] under lane_strb[l]. A lane with lane_queued set is a later word for a
  // bank that already has a lane in this burst, and goes to that bank's reorder queue.
  typedef struct packed {
    logic [1:0]       desc_id;
    logic [7:0]       rd_valid;
    logic [7:0][9:0]  rd_row;
    logic [31:0][4:0] byte_sel;
    logic [7:0]       lane_valid;
    logic [7:0][2:0]  lane_bank;
    logic [7:0][9:0]  lane_row;
    logic [7:0][3:0]  lane_strb;
    logic [7:0]       lane_queued;
  } burst_t;

endpackage
