// Register block on clk, served one access at a time from the APB bridge's register
// bus. Most accesses finish in the cycle after the request. Semaphore accesses stop the
// completion arbiter while they wait: a read borrows the semaphore read mux for a cycle,
// and a write waits for the counters' write port. A log read waits for a cycle in which
// the log is not being written.
module sgdma_regs
  import sgdma_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_strb,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  output logic             dispatch_enable,
  input  logic [8:0]       queue_count,
  input  logic [TILES-1:0] tile_busy,
  input  logic             bist_hold,
  input  logic [15:0]      log_count,
  input  logic [15:0]      error_count,

  output logic             sem_write_valid,
  output logic [5:0]       sem_write_index,
  output logic [15:0]      sem_write_data,
  output logic [1:0]       sem_write_strobe,
  input  logic             sem_write_accept,
  output logic             error_write_valid,
  output logic [15:0]      error_write_data,
  output logic [1:0]       error_write_strobe,

  output logic             completion_hold,
  output logic             sem_read_select,
  output logic [5:0]       sem_read_index,
  input  logic [15:0]      sem_read_data,

  output logic             log_read_request,
  output logic [7:0]       log_read_index,
  input  logic             log_read_done,
  input  logic [63:0]      log_read_data,

  output logic             busy
);

  localparam logic [31:0] VERSION = 32'h0001_0000;

  // word offsets
  localparam logic [9:0] WORD_VERSION = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERR_COUNT = 10'h003;
  localparam logic [9:0] WORD_LOG_COUNT = 10'h004;
  localparam logic [9:0] WORD_LOG_INDEX = 10'h005;
  localparam logic [9:0] WORD_LOG_LO = 10'h006;
  localparam logic [9:0] WORD_LOG_HI = 10'h007;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    SEM_WRITE,
    SEM_SELECT,
    SEM_CAPTURE,
    LOG_WAIT
  } state_t;

  state_t      state;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [7:0]  log_index;
  logic        is_sem;
  logic        is_log;
  logic        mapped;
  logic [31:0] plain_data;
  logic [8:0]  queue_count_q;
  logic [TILES-1:0] tile_busy_q;
  logic        bist_hold_q;

  // request fields, held for the whole access
  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_word <= reg_addr;
      request_data <= reg_wdata;
      request_strobe <= reg_strb;
    end
  end

  // STATUS sources
  // The queue count, the tile flags and the BIST flag come from the far end of the spine,
  // so STATUS reads them from registers here, a cycle late.
  always_ff @(posedge clk) begin
    queue_count_q <= queue_count;
    tile_busy_q <= tile_busy;
    bist_hold_q <= bist_hold;
  end

  // decode
  assign is_sem = request_word[9:6] == 4'h1;
  assign is_log = request_word == WORD_LOG_LO | request_word == WORD_LOG_HI;
  assign mapped = is_sem | request_word[9:3] == 7'd0;

  always_comb begin
    case (request_word)
      WORD_VERSION: plain_data = VERSION;
      WORD_CTRL: plain_data = {31'd0, dispatch_enable};
      WORD_STATUS: plain_data = {7'd0, bist_hold_q, tile_busy_q, 7'd0, queue_count_q};
      WORD_ERR_COUNT: plain_data = {16'd0, error_count};
      WORD_LOG_COUNT: plain_data = {16'd0, log_count};
      WORD_LOG_INDEX: plain_data = {24'd0, log_index};
      default: plain_data = 32'd0;
    endcase
  end

  // shared write port to the counters
  assign sem_write_index = request_word[5:0];
  assign sem_write_data = request_data[15:0];
  assign sem_write_strobe = request_strobe[1:0];
  assign error_write_data = request_data[15:0];
  assign error_write_strobe = request_strobe[1:0];

  // borrowed paths
  assign sem_write_valid = state == SEM_WRITE;
  assign completion_hold = state == SEM_WRITE | state == SEM_SELECT | state == LOG_WAIT;
  assign sem_read_select = state == SEM_SELECT;
  assign sem_read_index = request_word[5:0];
  assign log_read_request = state == LOG_WAIT;
  assign log_read_index = log_index;
  assign busy = state != IDLE;

  // access sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      error_write_valid <= 1'b0;
      dispatch_enable <= 1'b1;
      log_index <= 8'd0;
    end else begin
      reg_ack <= 1'b0;
      error_write_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (request_write & is_sem) begin
            state <= SEM_WRITE;
          end else if (request_write) begin
            reg_ack <= 1'b1;
            state <= IDLE;
            error_write_valid <= request_word == WORD_ERR_COUNT;
            if (request_word == WORD_CTRL & request_strobe[0]) begin
              dispatch_enable <= request_data[0];
            end
            if (request_word == WORD_LOG_INDEX & request_strobe[0]) begin
              log_index <= request_data[7:0];
            end
          end else if (is_sem) begin
            state <= SEM_SELECT;
          end else if (is_log & ~bist_hold) begin
            state <= LOG_WAIT;
          end else begin
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        SEM_WRITE: begin
          if (sem_write_accept) begin
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        SEM_SELECT: begin
          state <= SEM_CAPTURE;
        end
        SEM_CAPTURE: begin
          reg_ack <= 1'b1;
          state <= IDLE;
        end
        LOG_WAIT: begin
          if (log_read_done) begin
            reg_ack <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response data
  // A log read refused during memory BIST returns 0 with the error flag.
  always_ff @(posedge clk) begin
    case (state)
      ACCESS: begin
        reg_rdata <= request_write | is_log ? 32'd0 : plain_data;
        reg_error <= ~mapped | is_log & bist_hold & ~request_write;
      end
      SEM_CAPTURE: begin
        reg_rdata <= {16'd0, sem_read_data};
        reg_error <= 1'b0;
      end
      LOG_WAIT: begin
        reg_rdata <= request_word[0] ? log_read_data[63:32] : log_read_data[31:0];
        reg_error <= 1'b0;
      end
      default: begin
      end
    endcase
  end

endmodule
