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
    end else begin
      delivered <= 1'b0;
      credit <= 1'b0;

      // take at most one beat a cycle, one credit per beat taken
      since_take++;
      if (held > 0 && !tess_hold[ENGINE] && since_take >= tess_pace[ENGINE] &&
          random_range(0, 99) >= tess_stall_percent[ENGINE]) begin
        held--;
        since_take = 0;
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
