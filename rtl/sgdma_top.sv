// Issoudun-SGDMA top level: eight copy tiles, the descriptor queue and dispatch, the
// completion arbiter with semaphores and log, the APB registers, TAP and memory BIST.
// The shared-memory ports pass straight through to the tiles without a register, so
// the memory sees each tile's own latencies.
module sgdma_top
  import sgdma_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               pclk,
  input  logic                               presetn,
  input  logic                               tck,

  input  logic                               tap_tms,
  input  logic                               tap_tdi,
  output logic                               tap_tdo,
  output logic                               tap_tdo_en,

  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [255:0]                       desc_data,

  output logic                               sem_valid,
  input  logic                               sem_ready,
  output logic [63:0]                        sem_data,

  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [11:0]                        apb_paddr,
  input  logic [31:0]                        apb_pwdata,
  input  logic [3:0]                         apb_pstrb,
  input  logic [2:0]                         apb_pprot,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,

  output logic [TILES*BANKS-1:0]             mem_rd_valid,
  output logic [TILES*BANKS*ROW_BITS-1:0]    mem_rd_row,
  input  logic [TILES*BANKS*32-1:0]          mem_rd_data,
  output logic [TILES*BANKS-1:0]             mem_wr_valid,
  output logic [TILES*BANKS*ROW_BITS-1:0]    mem_wr_row,
  output logic [TILES*BANKS*32-1:0]          mem_wr_data,
  output logic [TILES*BANKS*4-1:0]           mem_wr_strb,
  input  logic [TILES*BANKS-1:0]             mem_wr_credit,

  input  logic                               scan_en,
  input  logic [7:0]                         scan_in,
  output logic [7:0]                         scan_out,
  input  logic [15:0]                        scan_tile_in,
  output logic [15:0]                        scan_tile_out
);

  localparam int ROWS = BANKS * ROW_BITS;
  localparam int WORDS = BANKS * 32;
  localparam int STROBES = BANKS * 4;
  localparam int COLUMNS = TILES / 2;

  // resets and test mode
  logic                    clk_reset;
  logic                    bridge_reset_clk;
  logic                    bridge_reset_pclk;
  logic                    test_mode;
  logic [TILES-1:0]        tile_rst_n;

  // register bus
  logic                    reg_req;
  logic                    reg_write;
  logic [11:2]             reg_addr;
  logic [31:0]             reg_wdata;
  logic [3:0]              reg_strb;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    reg_error;

  // memory BIST
  logic                    bist_request;
  logic [5:0]              bist_status;
  logic                    bist_hold;
  logic                    bist_idle;
  logic                    bist_active;
  logic                    bist_done;
  logic                    bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic [127:0]            bist_wdata;

  // descriptor path
  logic                    link_room;
  logic                    head_valid;
  logic [255:0]            head_data;
  logic                    head_take;
  logic                    head_sure;
  logic                    arrived;
  logic                    queue_room;
  logic                    staging_valid;
  logic [255:0]            staging_data;
  logic                    staging_leave;
  logic                    queue_sram_ce;
  logic                    queue_sram_we;
  logic [7:0]              queue_sram_addr;
  logic [255:0]            queue_sram_wdata;
  logic [255:0]            queue_sram_rdata;
  logic [8:0]              queue_count;
  logic                    queue_empty;
  logic                    dispatch_enable;
  logic [TILES-1:0]        tile_busy;

  // tile side
  logic [TILES-1:0]        disp_valid;
  logic [255:0]            disp_data;
  logic [TILES-1:0]        tile_disp_valid;
  logic [COLUMNS-1:0][255:0] column_disp_data;
  logic [TILES-1:0]        disp_credit;
  logic [TILES-1:0]        done_valid;
  logic [TILES-1:0]        done_ready;
  done_info_t [TILES-1:0]  done_info;
  logic [TILES-1:0]        done_taken;
  logic [15:0]             tile_scan [0:TILES];

  // completions, semaphores and log
  logic                    completion_hold;
  logic                    completion_idle;
  logic                    sem_read_select;
  logic [5:0]              sem_read_index;
  logic [15:0]             sem_read_data;
  logic                    increment_valid;
  logic [5:0]              increment_index;
  logic [7:0]              increment_group;
  logic [7:0]              increment_member;
  logic                    increment_error;
  logic [15:0]             increment_count;
  logic                    record_valid;
  logic [63:0]             record_data;
  logic                    sem_write_valid;
  logic [5:0]              sem_write_index;
  logic [15:0]             sem_write_data;
  logic [1:0]              sem_write_strobe;
  logic                    sem_write_accept;
  logic                    error_write_valid;
  logic [15:0]             error_write_data;
  logic [1:0]              error_write_strobe;
  logic [15:0]             error_count;
  logic                    log_read_request;
  logic [7:0]              log_read_index;
  logic                    log_read_done;
  logic [63:0]             log_read_data;
  logic [15:0]             log_count;
  logic                    log_sram_ce;
  logic                    log_sram_we;
  logic [7:0]              log_sram_addr;
  logic [63:0]             log_sram_wdata;
  logic [63:0]             log_sram_rdata;
  logic                    regs_busy;

  // resets
  sgdma_reset u_reset (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .clk_reset         (clk_reset),
    .bridge_reset_clk  (bridge_reset_clk),
    .bridge_reset_pclk (bridge_reset_pclk)
  );

  // One register per tile, so each tile's reset leaves the spine from its own flop.
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{~clk_reset}};
  end

  // test access
  sgdma_tap u_tap (
    .tck           (tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .test_mode     (test_mode),
    .bist_request  (bist_request),
    .bist_status   (bist_status)
  );

  sgdma_mbist u_mbist (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .test_mode     (test_mode),
    .bist_request  (bist_request),
    .bist_status   (bist_status),
    .bist_idle     (bist_idle),
    .bist_hold     (bist_hold),
    .bist_active   (bist_active),
    .bist_done     (bist_done),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .desc0_rdata   (queue_sram_rdata[127:0]),
    .desc1_rdata   (queue_sram_rdata[255:128]),
    .log_rdata     (log_sram_rdata)
  );

  // idle for memory BIST
  // With desc_ready low no descriptor can arrive behind the flag, and a tile's open count
  // covers a completion still in its handshake.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= queue_empty & ~desc_ready & ~|tile_busy & completion_idle & ~regs_busy;
    end
  end

  // APB
  sgdma_apb_bridge u_apb_bridge (
    .rst_n             (rst_n),
    .presetn           (presetn),
    .clk               (clk),
    .pclk              (pclk),
    .bridge_reset_clk  (bridge_reset_clk),
    .bridge_reset_pclk (bridge_reset_pclk),
    .test_mode         (test_mode),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_strb          (reg_strb),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  sgdma_regs u_regs (
    .clk                (clk),
    .reset              (clk_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_strb           (reg_strb),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .dispatch_enable    (dispatch_enable),
    .queue_count        (queue_count),
    .tile_busy          (tile_busy),
    .bist_hold          (bist_hold),
    .log_count          (log_count),
    .error_count        (error_count),
    .sem_write_valid    (sem_write_valid),
    .sem_write_index    (sem_write_index),
    .sem_write_data     (sem_write_data),
    .sem_write_strobe   (sem_write_strobe),
    .sem_write_accept   (sem_write_accept),
    .error_write_valid  (error_write_valid),
    .error_write_data   (error_write_data),
    .error_write_strobe (error_write_strobe),
    .completion_hold    (completion_hold),
    .sem_read_select    (sem_read_select),
    .sem_read_index     (sem_read_index),
    .sem_read_data      (sem_read_data),
    .log_read_request   (log_read_request),
    .log_read_index     (log_read_index),
    .log_read_done      (log_read_done),
    .log_read_data      (log_read_data),
    .busy               (regs_busy)
  );

  // descriptor link and queue
  assign link_room = queue_room & ~bist_hold;

  sgdma_desc_link u_desc_link (
    .clk        (clk),
    .reset      (clk_reset),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .room       (link_room),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take),
    .head_sure  (head_sure),
    .arrived    (arrived)
  );

  sgdma_desc_queue u_desc_queue (
    .clk           (clk),
    .reset         (clk_reset),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .head_sure     (head_sure),
    .arrived       (arrived),
    .desc_ready    (desc_ready),
    .room          (queue_room),
    .staging_valid (staging_valid),
    .staging_data  (staging_data),
    .staging_leave (staging_leave),
    .sram_ce       (queue_sram_ce),
    .sram_we       (queue_sram_we),
    .sram_addr     (queue_sram_addr),
    .sram_wdata    (queue_sram_wdata),
    .sram_rdata    (queue_sram_rdata),
    .queue_count   (queue_count),
    .queue_empty   (queue_empty)
  );

  sgdma_sram_256x128 u_desc_sram0 (
    .clk        (clk),
    .ce         (queue_sram_ce),
    .we         (queue_sram_we),
    .addr       (queue_sram_addr),
    .wdata      (queue_sram_wdata[127:0]),
    .rdata      (queue_sram_rdata[127:0]),
    .bist_sel   (bist_active),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sgdma_sram_256x128 u_desc_sram1 (
    .clk        (clk),
    .ce         (queue_sram_ce),
    .we         (queue_sram_we),
    .addr       (queue_sram_addr),
    .wdata      (queue_sram_wdata[255:128]),
    .rdata      (queue_sram_rdata[255:128]),
    .bist_sel   (bist_active),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // dispatch
  sgdma_dispatch u_dispatch (
    .clk           (clk),
    .reset         (clk_reset),
    .enable        (dispatch_enable),
    .staging_valid (staging_valid),
    .staging_data  (staging_data),
    .staging_leave (staging_leave),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_credit   (disp_credit),
    .done_taken    (done_taken),
    .tile_busy     (tile_busy)
  );

  // dispatch bus, registered again in each tile column
  // The source register sits at the west end of the spine, about 500 um from the last
  // column, and that wire does not fit in what the tiles' input budget leaves of a cycle.
  // Column c drives tile c to the north and tile c + 4 to the south. Dispatch counts
  // intake slots by credits, so the extra cycle cannot overrun an intake.
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      tile_disp_valid <= '0;
    end else begin
      tile_disp_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_disp_data <= {COLUMNS{disp_data}};
  end

  // completions
  sgdma_completion u_completion (
    .clk             (clk),
    .reset           (clk_reset),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_info       (done_info),
    .done_taken      (done_taken),
    .hold            (completion_hold),
    .read_select     (sem_read_select),
    .read_index      (sem_read_index),
    .increment_valid (increment_valid),
    .increment_index (increment_index),
    .increment_group (increment_group),
    .increment_member (increment_member),
    .increment_error (increment_error),
    .increment_count (increment_count),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .sem_valid       (sem_valid),
    .sem_ready       (sem_ready),
    .sem_data        (sem_data),
    .idle            (completion_idle)
  );

  sgdma_semaphores u_semaphores (
    .clk                (clk),
    .reset              (clk_reset),
    .increment_valid    (increment_valid),
    .increment_index    (increment_index),
    .increment_group    (increment_group),
    .increment_member   (increment_member),
    .increment_error    (increment_error),
    .increment_count    (increment_count),
    .read_data          (sem_read_data),
    .write_valid        (sem_write_valid),
    .write_index        (sem_write_index),
    .write_data         (sem_write_data),
    .write_strobe       (sem_write_strobe),
    .write_accept       (sem_write_accept),
    .error_write_valid  (error_write_valid),
    .error_write_data   (error_write_data),
    .error_write_strobe (error_write_strobe),
    .error_count        (error_count)
  );

  sgdma_log u_log (
    .clk          (clk),
    .reset        (clk_reset),
    .bist_done    (bist_done),
    .record_valid (record_valid),
    .record_data  (record_data),
    .read_request (log_read_request),
    .read_index   (log_read_index),
    .read_done    (log_read_done),
    .read_data    (log_read_data),
    .log_count    (log_count),
    .sram_ce      (log_sram_ce),
    .sram_we      (log_sram_we),
    .sram_addr    (log_sram_addr),
    .sram_wdata   (log_sram_wdata),
    .sram_rdata   (log_sram_rdata)
  );

  sgdma_sram_256x64 u_log_sram (
    .clk        (clk),
    .ce         (log_sram_ce),
    .we         (log_sram_we),
    .addr       (log_sram_addr),
    .wdata      (log_sram_wdata),
    .rdata      (log_sram_rdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

  // scan
  // The tile chains are wired through the tiles in the order 0, 1, 2, 3, 7, 6, 5, 4.
  // The outputs stay low until scan is stitched.
  assign scan_out = '0;
  assign scan_tile_out = '0;
  assign tile_scan[0] = scan_tile_in;

  // tiles
  sgdma_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .disp_valid    (tile_disp_valid[0]),
    .disp_data     (column_disp_data[0]),
    .disp_credit   (disp_credit[0]),
    .done_valid    (done_valid[0]),
    .done_ready    (done_ready[0]),
    .done_info     (done_info[0]),
    .mem_rd_valid  (mem_rd_valid[0*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[0*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[0*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[0*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[0*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[0*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[0*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[0*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[0]),
    .scan_out      (tile_scan[1])
  );

  sgdma_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .disp_valid    (tile_disp_valid[1]),
    .disp_data     (column_disp_data[1]),
    .disp_credit   (disp_credit[1]),
    .done_valid    (done_valid[1]),
    .done_ready    (done_ready[1]),
    .done_info     (done_info[1]),
    .mem_rd_valid  (mem_rd_valid[1*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[1*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[1*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[1*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[1*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[1*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[1*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[1*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[1]),
    .scan_out      (tile_scan[2])
  );

  sgdma_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .disp_valid    (tile_disp_valid[2]),
    .disp_data     (column_disp_data[2]),
    .disp_credit   (disp_credit[2]),
    .done_valid    (done_valid[2]),
    .done_ready    (done_ready[2]),
    .done_info     (done_info[2]),
    .mem_rd_valid  (mem_rd_valid[2*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[2*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[2*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[2*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[2*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[2*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[2*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[2*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[2]),
    .scan_out      (tile_scan[3])
  );

  sgdma_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .disp_valid    (tile_disp_valid[3]),
    .disp_data     (column_disp_data[3]),
    .disp_credit   (disp_credit[3]),
    .done_valid    (done_valid[3]),
    .done_ready    (done_ready[3]),
    .done_info     (done_info[3]),
    .mem_rd_valid  (mem_rd_valid[3*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[3*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[3*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[3*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[3*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[3*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[3*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[3*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[3]),
    .scan_out      (tile_scan[4])
  );

  sgdma_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .disp_valid    (tile_disp_valid[4]),
    .disp_data     (column_disp_data[0]),
    .disp_credit   (disp_credit[4]),
    .done_valid    (done_valid[4]),
    .done_ready    (done_ready[4]),
    .done_info     (done_info[4]),
    .mem_rd_valid  (mem_rd_valid[4*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[4*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[4*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[4*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[4*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[4*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[4*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[4*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[7]),
    .scan_out      (tile_scan[8])
  );

  sgdma_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .disp_valid    (tile_disp_valid[5]),
    .disp_data     (column_disp_data[1]),
    .disp_credit   (disp_credit[5]),
    .done_valid    (done_valid[5]),
    .done_ready    (done_ready[5]),
    .done_info     (done_info[5]),
    .mem_rd_valid  (mem_rd_valid[5*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[5*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[5*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[5*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[5*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[5*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[5*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[5*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[6]),
    .scan_out      (tile_scan[7])
  );

  sgdma_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .disp_valid    (tile_disp_valid[6]),
    .disp_data     (column_disp_data[2]),
    .disp_credit   (disp_credit[6]),
    .done_valid    (done_valid[6]),
    .done_ready    (done_ready[6]),
    .done_info     (done_info[6]),
    .mem_rd_valid  (mem_rd_valid[6*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[6*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[6*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[6*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[6*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[6*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[6*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[6*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[5]),
    .scan_out      (tile_scan[6])
  );

  sgdma_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .disp_valid    (tile_disp_valid[7]),
    .disp_data     (column_disp_data[3]),
    .disp_credit   (disp_credit[7]),
    .done_valid    (done_valid[7]),
    .done_ready    (done_ready[7]),
    .done_info     (done_info[7]),
    .mem_rd_valid  (mem_rd_valid[7*BANKS +: BANKS]),
    .mem_rd_row    (mem_rd_row[7*ROWS +: ROWS]),
    .mem_rd_data   (mem_rd_data[7*WORDS +: WORDS]),
    .mem_wr_valid  (mem_wr_valid[7*BANKS +: BANKS]),
    .mem_wr_row    (mem_wr_row[7*ROWS +: ROWS]),
    .mem_wr_data   (mem_wr_data[7*WORDS +: WORDS]),
    .mem_wr_strb   (mem_wr_strb[7*STROBES +: STROBES]),
    .mem_wr_credit (mem_wr_credit[7*BANKS +: BANKS]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan[4]),
    .scan_out      (tile_scan[5])
  );

endmodule
