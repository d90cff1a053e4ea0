module pcx_slice
  import pcx_pkg::*;
(
  // core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // ring clock and reset
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [2:0]            slice_id,

  // test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out,

  // hull stage
  input  logic                  hull_valid,
  output logic                  hull_ready,
  input  logic [127:0]          hull_data,
  input  logic [15:0]           hull_tag,

  // tessellator
  output logic                  tess_valid,
  output logic [127:0]          tess_data,
  input  logic                  tess_credit,

  // queue head to the sequencer
  output logic                  head_valid,
  output logic [15:0]           head_tag,
  output logic                  head_cull,
  output logic [12:0]           head_work,

  // pop from the sequencer
  input  logic                  pop_valid,
  input  logic                  pop_cull,
  input  logic [2:0]            pop_dest,

  // crossbar source
  output logic                  xbar_out_valid,
  output logic [2:0]            xbar_out_dest,
  output logic [127:0]          xbar_out_data,

  // crossbar destination
  input  logic                  xbar_in_valid,
  input  logic [127:0]          xbar_in_data,

  // record credit and work return
  output logic                  egress_free,
  output logic                  egress_taken,

  // ring
  input  logic [47:0]           ring_in,
  output logic [47:0]           ring_out
);

endmodule
