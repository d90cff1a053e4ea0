module pcx_egress
  import pcx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // crossbar destination
  input  logic                 xbar_in_valid,
  input  logic [BEAT_BITS-1:0] xbar_in_data,

  // tessellator
  output logic                 tess_valid,
  output logic [BEAT_BITS-1:0] tess_data,
  input  logic                 tess_credit,

  // record credit and work return
  output logic                 egress_free,
  output logic                 egress_taken,

  // register events
  output logic                 record_delivered,
  output logic                 overflow_error,
  output logic                 credit_error
);

  localparam int INDEX_BITS = $clog2(EGRESS_BEATS);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(EGRESS_BEATS - 1);
  localparam logic [INDEX_BITS:0] FULL = (INDEX_BITS + 1)'(EGRESS_BEATS);
  localparam logic [3:0] CREDITS_AT_RESET = 4'(TESS_CREDITS);

  logic                  arrival_valid;
  logic [BEAT_BITS-1:0]  arrival_data;
  logic                  credit_returned;

  logic [BEAT_BITS-1:0]  buffer [EGRESS_BEATS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   held;
  logic                  full;
  logic                  store;
  logic                  deliver;
  logic [3:0]            credits;
  logic                  credits_full;
  logic                  credit_accepted;
  logic [1:0]            delivered_beat;
  logic [1:0]            returned_beat;
  logic                  out_clk;
  logic [BEAT_BITS-1:0]  delivered;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      arrival_valid <= xbar_in_valid;
      credit_returned <= tess_credit;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= xbar_in_data;
  end

  // egress buffer
  assign full = held == FULL;
  assign store = arrival_valid & !full;
  assign deliver = (held != '0) & (credits != 4'd0);

  for (genvar i = 0; i < EGRESS_BEATS; i++) begin : g_beat
    logic                 beat_clk;
    logic [BEAT_BITS-1:0] data;

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_index == i[INDEX_BITS-1:0])),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= arrival_data;
    end

    assign buffer[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      held <= '0;
    end else begin
      held <= held + {{INDEX_BITS{1'b0}}, store} - {{INDEX_BITS{1'b0}}, deliver};
      if (store) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (deliver) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
    end
  end

  // tessellator port
  pcx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  // the read index never passes the last beat, so indices past it select nothing
  always_comb begin
    delivered = '0;
    for (int i = 0; i < EGRESS_BEATS; i++) begin
      delivered = delivered | ({BEAT_BITS{read_index == i[INDEX_BITS-1:0]}} & buffer[i]);
    end
  end

  always_ff @(posedge out_clk) begin
    tess_data <= delivered;
  end

  // A credit returned while all eight are held is dropped and flagged. Only an accepted credit counts towards a taken
  // record, so the returned beats never run ahead of the beats sent.
  assign credits_full = credits == CREDITS_AT_RESET;
  assign credit_accepted = credit_returned & !credits_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tess_valid <= 1'b0;
      credits <= CREDITS_AT_RESET;
      delivered_beat <= '0;
      returned_beat <= '0;
      egress_free <= 1'b0;
      record_delivered <= 1'b0;
      egress_taken <= 1'b0;
      overflow_error <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      tess_valid <= deliver;
      credits <= credits - {3'd0, deliver} + {3'd0, credit_accepted};
      delivered_beat <= delivered_beat + {1'b0, tess_valid};
      returned_beat <= returned_beat + {1'b0, credit_accepted};
      egress_free <= tess_valid & (delivered_beat == 2'd3);
      // a twin of egress_free feeds the delivery counter, so the port register drives its pin alone
      record_delivered <= tess_valid & (delivered_beat == 2'd3);
      egress_taken <= credit_accepted & (returned_beat == 2'd3);
      overflow_error <= arrival_valid & full;
      credit_error <= credit_returned & credits_full;
    end
  end

endmodule
