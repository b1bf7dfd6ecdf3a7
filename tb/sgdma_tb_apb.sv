// APB4 requester on pclk
module sgdma_tb_apb
  import sgdma_tb_pkg::*;
(
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  // An access may wait out both resets, so the limit is generous.
  localparam int ACCESS_LIMIT = 400;
  localparam int RESULTS = 64;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  // Callers post requests and wait for their ticket, so that the access sequence exists once.
  request_t    requests [$];
  int          posted = 0;
  int          completed = 0;
  logic [31:0] result_data [RESULTS];
  bit          result_error [RESULTS];
  realtime     last_start = 0;
  realtime     last_end = 0;
  random_source random;

  initial begin
    random = new(64'h00A9B);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  function automatic int post(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = write ? strobe : 4'h0;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  // Setup phase on a pclk edge, access phase until pready. Idle bus values are random,
  // since only an access carries meaning.
  initial begin
    forever begin
      request_t request;
      int waited;
      wait (requests.size() != 0);
      request = requests.pop_front();
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request.write;
      paddr <= request.address;
      pwdata <= request.write ? request.data : random.next();
      pstrb <= request.strobe;
      pprot <= 3'(random.next());
      last_start = $realtime;
      @(posedge pclk);
      penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!pready && waited < ACCESS_LIMIT);
      result_data[(completed + 1) % RESULTS] = prdata;
      result_error[(completed + 1) % RESULTS] = pslverr;
      if (!pready) begin
        fail($sformatf("APB %s of %03h got no pready in %0d pclk cycles", request.write ? "write" : "read", request.address, ACCESS_LIMIT));
        result_error[(completed + 1) % RESULTS] = 1'b1;
      end
      psel <= 1'b0;
      penable <= 1'b0;
      paddr <= 12'(random.next());
      pwrite <= 1'(random.next());
      last_end = $realtime;
      completed++;
    end
  end

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int ticket;
    ticket = post(1'b0, address, '0, 4'h0);
    wait (completed >= ticket);
    data = result_data[ticket % RESULTS];
    error = result_error[ticket % RESULTS];
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit error);
    int ticket;
    ticket = post(1'b1, address, data, strobe);
    wait (completed >= ticket);
    error = result_error[ticket % RESULTS];
  endtask

  // Read and compare, with the error flag expected clear
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    int ticket;
    ticket = post(1'b0, address, '0, 4'h0);
    wait (completed >= ticket);
    judge_read(ticket, address, value, mask, what);
  endtask

  function automatic void judge_read(int ticket, logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    data = result_data[ticket % RESULTS];
    if (result_error[ticket % RESULTS]) begin
      fail($sformatf("APB read of %s (%03h) completed with pslverr", what, address));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("APB read of %s (%03h) returned %08h, expected %08h (mask %08h)", what, address, data, value, mask));
    end
  endfunction

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe, input string what);
    int ticket;
    ticket = post(1'b1, address, value, strobe);
    wait (completed >= ticket);
    if (result_error[ticket % RESULTS]) begin
      fail($sformatf("APB write of %s (%03h) completed with pslverr", what, address));
    end
  endtask

endmodule
