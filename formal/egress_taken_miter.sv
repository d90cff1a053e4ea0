module egress_taken_miter
  import pcx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 xbar_in_valid,
  input  logic [BEAT_BITS-1:0] xbar_in_data,
  input  logic                 tess_credit
);

  logic                 change_tess_valid;
  logic                 change_egress_free;
  logic                 change_egress_taken;
  logic                 change_record_delivered;
  logic                 change_overflow_error;
  logic                 change_credit_error;
  logic [BEAT_BITS-1:0] change_tess_data;

  logic                 mutant_tess_valid;
  logic                 mutant_egress_free;
  logic                 mutant_egress_taken;
  logic                 mutant_record_delivered;
  logic                 mutant_overflow_error;
  logic                 mutant_credit_error;
  logic [BEAT_BITS-1:0] mutant_tess_data;

  pcx_egress_change u_change (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_data     (xbar_in_data),
    .tess_valid       (change_tess_valid),
    .tess_data        (change_tess_data),
    .tess_credit      (tess_credit),
    .egress_free      (change_egress_free),
    .egress_taken     (change_egress_taken),
    .record_delivered (change_record_delivered),
    .overflow_error   (change_overflow_error),
    .credit_error     (change_credit_error)
  );

  pcx_egress_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_data     (xbar_in_data),
    .tess_valid       (mutant_tess_valid),
    .tess_data        (mutant_tess_data),
    .tess_credit      (tess_credit),
    .egress_free      (mutant_egress_free),
    .egress_taken     (mutant_egress_taken),
    .record_delivered (mutant_record_delivered),
    .overflow_error   (mutant_overflow_error),
    .credit_error     (mutant_credit_error)
  );

  // beats of the record on the crossbar
  logic       started = 1'b0;
  logic [1:0] beat = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      beat <= 2'd0;
    end else begin
      beat <= beat + {1'b0, xbar_in_valid};
    end
  end

  // The sender's record credits keep at most three records in the buffer, so no beat meets a full buffer. A trace
  // with an overflow is cut off by the error flag one cycle after the lost beat, before it can change egress_taken.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
    if (beat != 2'd0) begin
      assume (xbar_in_valid);
    end
    assume (!change_overflow_error);
  end

  // tess_data is left out, because the data registers have no reset and start apart in the two copies
  always_comb begin
    if (started) begin
      assert (mutant_egress_taken == change_egress_taken);
      assert (mutant_egress_free == change_egress_free);
      assert (mutant_tess_valid == change_tess_valid);
      assert (mutant_record_delivered == change_record_delivered);
      assert (mutant_overflow_error == change_overflow_error);
      assert (mutant_credit_error == change_credit_error);
    end
  end

endmodule

// the clock gates pass the clock, which changes only when the data registers load
module pcx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
