// BOUND_ONLY keeps the bound itself and drops the invariants that only serve the induction, so that a failing
// credit rule ends on the bound.

module pcx_fifo_bound
  import pcx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // heads and ring requests of the sequencer
  input  logic [7:0]                 head_valid,
  input  logic [127:0]               head_tag,
  input  logic [7:0]                 head_cull,
  input  logic [103:0]               head_work,
  input  logic                       dest_enable,
  input  logic                       next_seq_write,
  input  logic [15:0]                next_seq_wdata,
  input  logic                       retire_write,
  input  logic [2:0]                 retire_slice,

  // tessellator of destination 0
  input  logic                       tess_credit
);

  localparam int FIFO_LIMIT = 6;

  logic [7:0]   egress_free;
  logic [7:0]   egress_taken;
  logic [7:0]   pop_valid;
  logic [7:0]   pop_cull;
  logic [23:0]  pop_dest;
  logic [7:0]   popped;
  logic [7:0]   popped_cull;
  logic [23:0]  popped_dest;
  logic [7:0]   send;
  logic [7:0]   xbar_out_valid;
  logic [23:0]  xbar_out_dest;
  logic [1023:0] xbar_out_data;
  logic         xbar_in_valid;
  logic [127:0] xbar_in_data;
  logic         tess_valid;
  logic [127:0] tess_data;
  logic         record_delivered;
  logic         overflow_error;
  logic         credit_error;
  logic         collision;

  logic [15:0]  next_seq;
  logic [143:0] head_status;
  logic [127:0] work;
  logic [15:0]  credits;
  logic         retire_pulse;
  logic         forced_retire_pulse;

  // sequencer with destination 0 alone enabled
  assign egress_free[7:1] = '0;
  assign egress_taken[7:1] = '0;

  pcx_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .head_cull           (head_cull),
    .head_work           (head_work),
    .egress_free         (egress_free),
    .egress_taken        (egress_taken),
    .pop_valid           (pop_valid),
    .pop_cull            (pop_cull),
    .pop_dest            (pop_dest),
    .dest_enable         ({7'd0, dest_enable}),
    .next_seq_write      (next_seq_write),
    .next_seq_wdata      (next_seq_wdata),
    .retire_write        (retire_write),
    .retire_slice        (retire_slice),
    .next_seq            (next_seq),
    .head_status         (head_status),
    .work                (work),
    .credits             (credits),
    .retire_pulse        (retire_pulse),
    .forced_retire_pulse (forced_retire_pulse)
  );

  // Each source slice registers its pop as the queue does, and a live pop always finds the head that the sequencer
  // granted, so it sends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      popped <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    popped_cull <= pop_cull;
    popped_dest <= pop_dest;
  end

  assign send = popped & ~popped_cull;

  logic [2:0] source_beats [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_source
    // beats still to leave this source for destination 0, the one in the output register included
    assign source_beats[e] = (xbar_out_valid[e] && xbar_out_dest[DEST_BITS*e +: DEST_BITS] == '0)
                           ? 3'd1 + 3'(u_send.beats_left)
                           : 3'd0;

    pcx_send u_send (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (1'b0),
      .send           (send[e]),
      .send_dest      (popped_dest[DEST_BITS*e +: DEST_BITS]),
      .record         ('0),
      .xbar_out_valid (xbar_out_valid[e]),
      .xbar_out_dest  (xbar_out_dest[DEST_BITS*e +: DEST_BITS]),
      .xbar_out_data  (xbar_out_data[BEAT_BITS*e +: BEAT_BITS])
    );
  end

  pcx_xbar_station #(
    .DESTINATION (0)
  ) u_station (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .source_valid (xbar_out_valid),
    .source_dest  (xbar_out_dest),
    .source_data  (xbar_out_data),
    .out_valid    (xbar_in_valid),
    .out_data     (xbar_in_data),
    .collision    (collision)
  );

  pcx_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_data     (xbar_in_data),
    .tess_valid       (tess_valid),
    .tess_data        (tess_data),
    .tess_credit      (tess_credit),
    .egress_free      (egress_free[0]),
    .egress_taken     (egress_taken[0]),
    .record_delivered (record_delivered),
    .overflow_error   (overflow_error),
    .credit_error     (credit_error)
  );

  // every run starts in reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // beats sent less credits accepted, and records departed less records taken
  logic [4:0] beats_unreturned;
  logic [2:0] records_departed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_unreturned <= '0;
      records_departed <= '0;
    end else begin
      beats_unreturned <= beats_unreturned + 5'(u_egress.deliver) - 5'(u_egress.credit_accepted);
      records_departed <= records_departed + 3'(egress_free[0]) - 3'(egress_taken[0]);
    end
  end

  // beats between the pop and the egress buffer, the buffer included
  logic [7:0] sent_to_zero;
  logic [5:0] path_beats;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      sent_to_zero[e] = send[e] && popped_dest[DEST_BITS*e +: DEST_BITS] == '0;
    end
  end

  always_comb begin
    path_beats = 6'(u_station.out_valid) + 6'(u_egress.arrival_valid) + 6'(u_egress.held);
    for (int e = 0; e < ENGINES; e++) begin
      path_beats = path_beats + (sent_to_zero[e] ? 6'd4 : 6'd0) + 6'(source_beats[e]);
    end
  end

  // work fifo of destination 0
  logic [2:0] fifo_count;

  assign fifo_count = u_sequencer.fifo_count[0];

  always_comb begin
    if (started && rst_n) begin
      // beat credits
      credit_range: assert (u_egress.credits <= 4'd8);
      credit_count: assert (beats_unreturned == 5'd8 - 5'(u_egress.credits));
      credit_for_beat: assert (!u_egress.credit_accepted || beats_unreturned != '0 || u_egress.deliver);

      // a pulse only for a record that has left the buffer
      pulse_after_departure: assert (!egress_taken[0] || records_departed != '0 || egress_free[0]);

      // fifo occupancy, and at every pulse an entry to pop
      fifo_limit: assert (fifo_count <= 3'(FIFO_LIMIT));
      fifo_entry_at_pulse: assert (!u_sequencer.taken_pulse[0] || fifo_count != '0);

`ifndef BOUND_ONLY
      // every record counted once on each side
      credit_flag: assert (u_sequencer.has_credit[0] == (u_sequencer.credit_count[0] != '0));
      record_credits: assert (7'd4 * (7'(u_sequencer.credit_count[0]) + 7'(u_egress.egress_free) + 7'(u_sequencer.free_pulse[0])
                      + 7'(u_sequencer.granted_dest[0]))
              + 7'(path_beats) + 7'(u_egress.tess_valid) + 7'(u_egress.delivered_beat) == 7'd12);
      fifo_records: assert (7'd4 * 7'(fifo_count) == 7'(path_beats) + 7'd8 - 7'(u_egress.credits) + 7'(u_egress.returned_beat)
                                      + 7'd4 * (7'(egress_taken[0]) + 7'(u_sequencer.taken_pulse[0])));
      departed_records: assert (7'd4 * (7'(records_departed) + 7'(u_egress.egress_free)) + 7'(u_egress.tess_valid)
              + 7'(u_egress.delivered_beat) == 7'd8 - 7'(u_egress.credits) + 7'(u_egress.returned_beat)
                                             + 7'd4 * 7'(egress_taken[0]));
`endif
    end
  end

endmodule
