// APB4 to register-bus bridge from pclk into clk.
//
// The pclk half holds each access in registers and raises request. The clk half sees it
// through a synchronizer, issues one reg_req, holds the response and raises acknowledge,
// after which the pclk half gives apb_pready and both phases return to 0. Each half has
// its own reset, and a new request waits for acknowledge to fall, so neither half pairs
// with a stale phase of the other after a reset.
module sgdma_apb_bridge (
  // reset pins, for apb_pready only
  input  logic        rst_n,
  input  logic        presetn,

  // APB4, pclk
  input  logic        pclk,
  input  logic        bridge_reset_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // register bus, clk
  input  logic        clk,
  input  logic        bridge_reset_clk,
  input  logic        test_mode,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_strb,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_q;
  logic acknowledge_q;
  logic request_clk;
  logic acknowledge_pclk;

  // Access held for clk
  logic        hold_write_q;
  logic [11:2] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [3:0]  hold_strb_q;

  // Response held for pclk
  logic [31:0] response_rdata_q;
  logic        response_error_q;

  // pclk half
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        pready_q;

  sgdma_sync u_acknowledge_pclk (
    .clk       (pclk),
    .d         (acknowledge_q),
    .force_idle(1'b0),
    .q         (acknowledge_pclk)
  );

  // The setup phase starts the request. An access that was held through a reset is in
  // its access phase already and starts the same way.
  always_ff @(posedge pclk) begin
    if (bridge_reset_pclk) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
    end else if (!request_q) begin
      pready_q <= 1'b0;
      if (apb_psel && !acknowledge_pclk) begin
        request_q <= 1'b1;
      end
    end else if (acknowledge_pclk && apb_penable) begin
      request_q <= 1'b0;
      pready_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!request_q) begin
      hold_write_q <= apb_pwrite;
      hold_addr_q <= apb_paddr[11:2];
      hold_wdata_q <= apb_pwdata;
      hold_strb_q <= apb_pstrb;
    end
    if (request_q && acknowledge_pclk && apb_penable) begin
      prdata_q <= response_rdata_q;
    end
  end

  // apb_pslverr is a control output, so it is cleared in reset and never left unknown
  always_ff @(posedge pclk) begin
    if (bridge_reset_pclk) begin
      pslverr_q <= 1'b0;
    end else if (request_q && acknowledge_pclk && apb_penable) begin
      pslverr_q <= response_error_q;
    end
  end

  // The reset pins gate apb_pready directly, because the bridge resets reach pclk only
  // after their synchronizers. An access that loses its apb_pready this way is held by
  // the master, and the pclk half starts it again after the resets.
  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q && rst_n && presetn;
  assign apb_pslverr = pslverr_q;

  // clk half
  logic busy_q;
  logic reg_req_q;
  logic start;

  sgdma_sync u_request_clk (
    .clk       (clk),
    .d         (request_q),
    .force_idle(test_mode),
    .q         (request_clk)
  );

  assign start = request_clk && !busy_q && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (bridge_reset_clk) begin
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end else if (busy_q && reg_ack) begin
        busy_q <= 1'b0;
        acknowledge_q <= 1'b1;
      end else if (acknowledge_q && !request_clk) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // The held access has been stable for at least two clk cycles when start samples it,
  // and the response for at least one pclk cycle when the pclk half takes it.
  logic        reg_write_q;
  logic [11:2] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [3:0]  reg_strb_q;

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write_q <= hold_write_q;
      reg_addr_q <= hold_addr_q;
      reg_wdata_q <= hold_wdata_q;
      reg_strb_q <= hold_strb_q;
    end
    if (busy_q && reg_ack) begin
      response_rdata_q <= reg_rdata;
      response_error_q <= reg_error;
    end
  end

  assign reg_req = reg_req_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;
  assign reg_strb = reg_strb_q;

endmodule
