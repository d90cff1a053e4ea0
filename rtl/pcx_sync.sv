module pcx_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so the first stage sees nothing but the foreign signal
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
