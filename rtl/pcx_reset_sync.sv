module pcx_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  // both edges of the raw reset are synchronized, because the kit's scan flops have no
  // asynchronous reset. the clock must run while the reset is asserted.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
