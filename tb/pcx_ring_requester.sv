module pcx_ring_requester
  import pcx_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        watch,
  output logic [47:0] ring_in,
  input  logic [47:0] ring_out
);

  localparam int WATCHDOG_CYCLES = 400;
  localparam int RESPONSE_LIMIT = 24;

  logic        outstanding = 1'b0;
  logic        answered_last = 1'b0;
  logic [47:0] captured = '0;
  int          accesses = 0;

  initial ring_in = '0;

  // ring cycles since the request was sampled, up to the edge at which its response is seen
  int cycles_since_sample = 0;

  always @(posedge ring_clk)
    cycles_since_sample <= ring_in[VALID_BIT] ? 0 : cycles_since_sample + 1;

  // one access at a time, performed by the process below
  int          request_station;
  logic [7:0]  request_address;
  bit          request_write;
  logic [31:0] request_data;
  bit          request_drop_allowed;
  bit          request_pending = 1'b0;
  bit          limit_checked = 1'b1;
  bit          result_answered;
  int          waited;
  int          captured_after;
  logic [47:0] result_response;

  // the flit is driven after the next ring_clk edge and sampled at the one after it
  initial
    forever begin
      wait (request_pending);
      result_answered = 1'b0;
      result_response = '0;
      @(posedge ring_clk);
      outstanding = 1'b1;
      accesses++;
      ring_in <= request_flit(request_station, request_address, request_write, request_data);
      @(posedge ring_clk);
      ring_in <= '0;

      waited = 0;
      while (waited < WATCHDOG_CYCLES && outstanding) begin
        @(posedge ring_clk);
        waited++;
        if (request_drop_allowed && !ring_rst_n)
          break;
      end

      if (!outstanding) begin
        result_answered = 1'b1;
        result_response = captured;
        check_shape(result_response, request_station, request_address, request_write);
        if (captured_after > RESPONSE_LIMIT && limit_checked)
          report_error($sformatf("response to station %0d address 0x%02h left ring_out %0d ring cycles after the request",
                                 request_station, request_address, captured_after));
      end else if (!request_drop_allowed)
        report_error($sformatf("ring access to station %0d address 0x%02h got no response in %0d ring cycles",
                               request_station, request_address, WATCHDOG_CYCLES));
      outstanding = 1'b0;
      answered_last = result_answered;
      request_pending = 1'b0;
    end

  task automatic access(input int station, input logic [7:0] address, input bit write, input logic [31:0] data,
                        input bit drop_allowed, output bit answered, output logic [47:0] response);
    request_station = station;
    request_address = address;
    request_write = write;
    request_data = data;
    request_drop_allowed = drop_allowed;
    request_pending = 1'b1;
    wait (!request_pending);
    answered = result_answered;
    response = result_response;
  endtask

  function automatic void check_shape(logic [47:0] response, int station, logic [7:0] address, bit write);
    if (response[WRITE_BIT] !== write || response[43:40] !== 4'(station) || response[39:32] !== address)
      report_error($sformatf("ring response 0x%012h does not echo station %0d address 0x%02h write %0d",
                             response, station, address, write));
    if (response[ERROR_BIT] && response[31:0] !== 32'd0)
      report_error($sformatf("ring error response 0x%012h carries nonzero data", response));
  endfunction

  task automatic read(input int station, input logic [7:0] address, output logic [31:0] data, output bit error);
    bit          answered;
    logic [47:0] response;
    access(station, address, 1'b0, 32'd0, 1'b0, answered, response);
    data = response[31:0];
    error = response[ERROR_BIT];
  endtask

  task automatic check_read(input int station, input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit          error;
    read(station, address, data, error);
    if (!answered_last)
      return;
    if (error)
      report_error($sformatf("read of station %0d address 0x%02h gave an error response", station, address));
    else if ((data & mask) !== (expected & mask))
      report_error($sformatf("read of station %0d address 0x%02h gave 0x%08h, expected 0x%08h", station, address,
                             data & mask, expected & mask));
  endtask

  task automatic check_error(input int station, input logic [7:0] address, input bit write,
                             input logic [31:0] data = 32'h5A5A_A5A5);
    bit          answered;
    logic [47:0] response;
    access(station, address, write, data, 1'b0, answered, response);
    if (answered && !response[ERROR_BIT])
      report_error($sformatf("%s of station %0d address 0x%02h should give an error response, gave 0x%012h",
                             write ? "write" : "read", station, address, response));
  endtask

  task automatic write(input int station, input logic [7:0] address, input logic [31:0] data);
    bit          answered;
    logic [47:0] response;
    access(station, address, 1'b1, data, 1'b0, answered, response);
    if (answered && response[ERROR_BIT])
      report_error($sformatf("write of station %0d address 0x%02h gave an error response", station, address));
    else if (answered && response[31:0] !== data)
      report_error($sformatf("write response of station %0d address 0x%02h echoes 0x%08h, expected 0x%08h",
                             station, address, response[31:0], data));
  endtask

  // two requests gap ring cycles apart, which only a broken requester sends, and every response in the order seen
  bit          pair_active = 1'b0;
  logic [47:0] pair_responses [$];
  int          pair_after [$];

  task automatic access_pair(input logic [47:0] first, input logic [47:0] second, input int wait_cycles,
                             input int gap = 1);
    wait (!request_pending);
    pair_responses.delete();
    pair_after.delete();
    pair_active = 1'b1;
    @(posedge ring_clk);
    ring_in <= first;
    repeat (gap - 1) begin
      @(posedge ring_clk);
      ring_in <= '0;
    end
    @(posedge ring_clk);
    ring_in <= second;
    @(posedge ring_clk);
    ring_in <= '0;
    repeat (wait_cycles)
      @(posedge ring_clk);
    pair_active = 1'b0;
  endtask

  // responses
  always @(posedge ring_clk)
    if (pair_active && ring_out[VALID_BIT] === 1'b1 && ring_out[RESPONSE_BIT] === 1'b1) begin
      pair_responses.push_back(ring_out);
      pair_after.push_back(cycles_since_sample);
    end else if (outstanding && ring_out[VALID_BIT] === 1'b1 && ring_out[RESPONSE_BIT] === 1'b1) begin
      captured = ring_out;
      captured_after = cycles_since_sample;
      outstanding = 1'b0;
    end else if (watch && ring_out !== '0)
      report_error($sformatf("ring_out shows 0x%012h with no access outstanding", ring_out));

endmodule
