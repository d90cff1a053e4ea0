module pcx_ring_node
  import pcx_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  station,
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        in_valid;
  logic        in_response;
  logic        in_write;
  logic [3:0]  in_station;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        in_request;
  logic        addressed;
  logic        beyond_top;

  logic        busy;
  logic        result_ready;
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  logic        acknowledge_synced;
  logic        core_ready;
  logic        quiet;
  logic        start;
  logic        refuse;
  logic        complete;
  logic        send;

  logic [47:0] refusal_flit;
  logic [47:0] response_flit;
  logic [31:0] response_data;

  logic        request_synced;
  logic        ring_ready;
  logic        acknowledge_toggle;
  logic        capture;
  logic        core_error;
  logic [31:0] core_rdata;

  // flit fields
  assign in_valid = ring_in[FLIT_VALID];
  assign in_response = ring_in[FLIT_RESPONSE];
  assign in_write = ring_in[FLIT_WRITE];
  assign in_station = ring_in[FLIT_STATION_LSB +: 4];
  assign in_address = ring_in[FLIT_ADDRESS_LSB +: 8];
  assign in_data = ring_in[31:0];

  assign in_request = in_valid & ~in_response;
  assign addressed = in_request & (in_station == station);

  // the top (station 8) is first on the ring and answers for the unused numbers 9 to 15
  assign beyond_top = in_request & station[3] & in_station[3] & (in_station != station);

  // ring side of the handshake
  pcx_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  pcx_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_ready)
  );

  // a request is taken only while both toggles agree. after a ring reset the core side may
  // still return a stale acknowledge, and a request met in that window is refused.
  assign quiet = acknowledge_synced == request_toggle;
  assign start = addressed & ~busy & core_ready & quiet & ring_rst_n;
  assign refuse = beyond_top | (addressed & ~start);
  assign complete = busy & ~result_ready & quiet;
  assign send = result_ready & ~in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      result_ready <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (send) begin
        busy <= 1'b0;
      end

      if (complete) begin
        result_ready <= 1'b1;
      end else if (send) begin
        result_ready <= 1'b0;
      end
    end
  end

  // request and response holding registers, no reset
  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_write <= in_write;
      request_address <= in_address;
      request_wdata <= in_data;
    end

    if (complete) begin
      response_error <= core_error | ~core_ready;
      response_rdata <= core_rdata;
    end
  end

  // outgoing flits
  always_comb begin
    if (response_error) begin
      response_data = '0;
    end else if (request_write) begin
      response_data = request_wdata;
    end else begin
      response_data = response_rdata;
    end

    refusal_flit = '0;
    refusal_flit[FLIT_VALID] = 1'b1;
    refusal_flit[FLIT_RESPONSE] = 1'b1;
    refusal_flit[FLIT_WRITE] = in_write;
    refusal_flit[FLIT_ERROR] = 1'b1;
    refusal_flit[FLIT_STATION_LSB +: 4] = in_station;
    refusal_flit[FLIT_ADDRESS_LSB +: 8] = in_address;

    response_flit = '0;
    response_flit[FLIT_VALID] = 1'b1;
    response_flit[FLIT_RESPONSE] = 1'b1;
    response_flit[FLIT_WRITE] = request_write;
    response_flit[FLIT_ERROR] = response_error;
    response_flit[FLIT_STATION_LSB +: 4] = station;
    response_flit[FLIT_ADDRESS_LSB +: 8] = request_address;
    response_flit[31:0] = response_data;
  end

  // station register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else if (refuse) begin
      ring_out <= refusal_flit;
    end else if (start) begin
      ring_out <= '0;
    end else if (send) begin
      ring_out <= response_flit;
    end else begin
      ring_out <= ring_in;
    end
  end

  // core side of the handshake
  pcx_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  pcx_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_ready)
  );

  assign capture = (request_synced != acknowledge_toggle) & ~reg_req & rst_n & ring_ready;

  // while either reset is seen the acknowledge follows the request, so a request that
  // arrived during the reset is never performed after it
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ready || reg_req) begin
      acknowledge_toggle <= request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ready) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_error <= 1'b1;
    end else if (reg_req) begin
      core_error <= reg_error;
    end
  end

  // core copies of the request and the read data, no reset
  always_ff @(posedge clk) begin
    if (capture) begin
      reg_write <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_wdata;
    end

    if (reg_req) begin
      core_rdata <= reg_rdata;
    end
  end

endmodule
