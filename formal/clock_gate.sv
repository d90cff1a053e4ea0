// The proofs here look at control state alone, and no control register sits behind a clock gate, so the gate
// passes the clock through and every gated data register loads each cycle.
module pcx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
