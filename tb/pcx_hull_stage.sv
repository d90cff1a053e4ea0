module pcx_hull_stage
  import pcx_tb_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] data,
  output logic [15:0]  tag,
  output logic         accepted,
  output logic [31:0]  accepted_serial,
  output logic [1:0]   beat
);

  patch_t     current;
  logic       active;
  int         pause;
  logic [1:0] offered;

  // the hull stage shares rst_n with the block, so it drops valid and restarts at beat 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= '0;
      tag <= '0;
      accepted <= 1'b0;
      accepted_serial <= '0;
      beat <= 2'd0;
      active = 1'b0;
      pause = 0;
      hull_queue[ENGINE].delete();
    end else begin
      accepted <= 1'b0;

      // transfer
      if (valid && ready) begin
        if (beat == 2'd3) begin
          accepted <= 1'b1;
          accepted_serial <= current.serial;
          active = 1'b0;
        end else if (random_range(0, 99) < hull_pause_percent) begin
          pause = random_range(1, 3);
        end
        beat <= beat + 2'd1;
      end

      // next patch
      if (!active && hull_queue[ENGINE].size() > 0) begin
        current = hull_queue[ENGINE].pop_front();
        active = 1'b1;
        pause = int'(current.gap);
      end

      // offer a beat, with noise on the tag and on idle data because only beat 0's tag is sampled
      offered = (valid && ready) ? beat + 2'd1 : beat;
      if (active && pause == 0) begin
        valid <= 1'b1;
        data <= current.record[128 * offered +: 128];
        tag <= offered == 2'd0 ? current.tag : 16'(random_word());
      end else begin
        valid <= 1'b0;
        data <= random_beat();
        tag <= 16'(random_word());
        if (pause > 0)
          pause--;
      end
    end
  end

endmodule
