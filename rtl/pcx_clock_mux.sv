module pcx_clock_mux (
  input  logic clk,
  input  logic ring_clk,
  input  logic ring_access,
  output logic core_clk
);

  logic func_select;

  assign func_select = ~ring_access;

  // one kit cell carries both clocks, so that the generated clocks of the core network
  // can be defined on its output pin (u_mux/Y). the select is static in every mode.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (func_select),
    .B1 (ring_clk),
    .B2 (ring_access),
    .Y  (core_clk)
  );

endmodule
