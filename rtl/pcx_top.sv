module pcx_top
  import pcx_pkg::*;
(
  // clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // static mode inputs
  input  logic                  ring_access,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // scan
  input  logic [76:0]           scan_in,
  output logic [76:0]           scan_out,

  // hull stages, engine e at [W*e +: W]
  input  logic [7:0]            hull_valid,
  output logic [7:0]            hull_ready,
  input  logic [1023:0]         hull_data,
  input  logic [127:0]          hull_tag,

  // tessellators
  output logic [7:0]            tess_valid,
  output logic [1023:0]         tess_data,
  input  logic [7:0]            tess_credit,

  // ring
  input  logic [47:0]           ring_in,
  output logic [47:0]           ring_out
);

endmodule
