module pcx_tessellator
  import pcx_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic         settled,
  input  logic         valid,
  input  logic [127:0] data,
  output logic         credit,
  output logic         delivered,
  output record_t      delivered_record,
  output logic [31:0]  delivered_cycle,
  output logic [31:0]  beats_received
);

  localparam int BUFFER_BEATS = 8;

  int           held;
  int           since_take;
  int           beat;
  record_t      assembly;
  logic [31:0]  first_cycle;
  int           burst_left;
  int           burst_watch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
      delivered <= 1'b0;
      delivered_record <= '0;
      delivered_cycle <= '0;
      beats_received <= '0;
      held = 0;
      since_take = 0;
      beat = 0;
      assembly = '0;
      first_cycle = '0;
      burst_left = 0;
      burst_watch = 0;
      credits_kept[ENGINE] = 0;
    end else begin
      delivered <= 1'b0;
      credit <= 1'b0;

      // a burst of extra credits needs an idle port until its last pulse is judged
      if (burst_watch > 0) begin
        if (settled && valid)
          report_error($sformatf("tessellator %0d got a beat while its extra credits were judged, so one was not dropped",
                                 ENGINE));
        burst_watch--;
      end

      // take at most one beat a cycle, one credit per beat taken
      since_take++;
      if (extra_credit[ENGINE] > 0 && held > 0 && held <= 2) begin
        // The take waits a cycle, so a beat stays held and its credit is not back when this one is judged. The
        // slice's count is therefore below 8 and the extra credit must be taken as good.
        extra_credit[ENGINE]--;
        credit <= 1'b1;
      end else if (held > 0 && !tess_hold[ENGINE] && tess_take_limit[ENGINE] != 0 && since_take >= tess_pace[ENGINE] &&
          random_range(0, 99) >= tess_stall_percent[ENGINE]) begin
        held--;
        since_take = 0;
        if (credit_withhold[ENGINE] > 0) begin
          credit_withhold[ENGINE]--;
          credits_kept[ENGINE]++;
        end else
          credit <= 1'b1;
        if (tess_take_limit[ENGINE] > 0)
          tess_take_limit[ENGINE]--;
      end else if (credit_release[ENGINE] > 0 && credits_kept[ENGINE] > 0) begin
        credit_release[ENGINE]--;
        credits_kept[ENGINE]--;
        credit <= 1'b1;
      end else if (burst_left > 0) begin
        burst_left--;
        credit <= 1'b1;
      end else if (drop_burst[ENGINE] > 0 && held == 0 && !(settled && valid)) begin
        // Every credit is back and no beat arrives at this edge, so the slice's count is 8. The slice judges a
        // pulse set here against a count that already holds the beats of the next two edges, so no beat may
        // arrive until the last pulse of the burst is judged.
        burst_left = drop_burst[ENGINE] - 1;
        burst_watch = drop_burst[ENGINE] + 1;
        drop_burst[ENGINE] = 0;
        credit <= 1'b1;
      end else if (credit_inject[ENGINE] > 0) begin
        credit_inject[ENGINE]--;
        credit <= 1'b1;
      end

      // arrival
      if (settled && $isunknown(valid))
        report_error($sformatf("tess_valid[%0d] unknown", ENGINE));
      else if (settled && valid) begin
        if (held == BUFFER_BEATS)
          report_error($sformatf("tessellator %0d got a beat with its buffer full (beat credit overrun)", ENGINE));
        else
          held++;
        if (beat == 0)
          first_cycle = cycle;
        assembly[128 * beat +: 128] = data;
        beats_received <= beats_received + 1;
        if (beat == 3) begin
          delivered <= 1'b1;
          delivered_record <= assembly;
          delivered_cycle <= first_cycle;
          beat = 0;
        end else
          beat++;
      end
    end
  end

endmodule
