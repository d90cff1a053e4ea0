module pcx_send
  import pcx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       send,
  input  logic [DEST_BITS-1:0]       send_dest,
  input  logic [BEATS*BEAT_BITS-1:0] record,

  output logic                       xbar_out_valid,
  output logic [DEST_BITS-1:0]       xbar_out_dest,
  output logic [BEAT_BITS-1:0]       xbar_out_data
);

  logic [1:0]                       beats_left;
  logic                             streaming;
  logic [BEAT_BITS-1:0]             following [3];
  logic [BEAT_BITS-1:0]             next_beat;
  logic                             hold_clk;
  logic                             out_clk;
  logic [DEST_BITS-1:0]             dest;

  assign streaming = beats_left != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      xbar_out_valid <= 1'b0;
    end else begin
      xbar_out_valid <= send | streaming;
      if (send) begin
        beats_left <= 2'd3;
      end else if (streaming) begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  // send register, beats 1 to 3
  pcx_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    following[0] <= record[2*BEAT_BITS-1:BEAT_BITS];
    following[1] <= record[3*BEAT_BITS-1:2*BEAT_BITS];
    following[2] <= record[4*BEAT_BITS-1:3*BEAT_BITS];
  end

  always_comb begin
    case (beats_left)
      2'd3: next_beat = following[0];
      2'd2: next_beat = following[1];
      default: next_beat = following[2];
    endcase
  end

  // beat 0 goes from the head record straight to the output register
  pcx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send | streaming),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    xbar_out_data <= send ? record[BEAT_BITS-1:0] : next_beat;
  end

  // the destination is held in its own register, so the port register drives its pins alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest <= '0;
      xbar_out_dest <= '0;
    end else begin
      xbar_out_dest <= send ? send_dest : dest;
      if (send) begin
        dest <= send_dest;
      end
    end
  end

endmodule
