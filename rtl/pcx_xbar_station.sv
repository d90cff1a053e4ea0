module pcx_xbar_station
  import pcx_pkg::*;
#(
  parameter int DESTINATION = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [7:0]    source_valid,
  input  logic [23:0]   source_dest,
  input  logic [1023:0] source_data,
  output logic          out_valid,
  output logic [127:0]  out_data,
  output logic          collision
);

  logic [7:0]   match;
  logic [127:0] selected;
  logic         any_match;
  logic         several_match;
  logic         gated_clk;

  // source select
  always_comb begin
    for (int s = 0; s < ENGINES; s++) begin
      match[s] = source_valid[s] & (source_dest[DEST_BITS*s +: DEST_BITS] == DESTINATION[DEST_BITS-1:0]);
    end
  end

  always_comb begin
    selected = '0;
    for (int s = 0; s < ENGINES; s++) begin
      selected = selected | ({BEAT_BITS{match[s]}} & source_data[BEAT_BITS*s +: BEAT_BITS]);
    end
  end

  always_comb begin
    any_match = 1'b0;
    several_match = 1'b0;
    for (int s = 0; s < ENGINES; s++) begin
      several_match = several_match | (any_match & match[s]);
      any_match = any_match | match[s];
    end
  end

  // station register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      collision <= 1'b0;
    end else begin
      out_valid <= any_match;
      collision <= several_match;
    end
  end

  pcx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any_match),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= selected;
  end

endmodule
