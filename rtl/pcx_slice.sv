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

  logic                       core_rst_n;
  logic                       ring_side_rst_n;
  logic [2:0]                 core_station;
  logic [2:0]                 ring_station;
  logic                       test_enable;

  logic                       room;
  logic                       reserve;
  logic                       west_valid;
  logic [255:0]               west_word;
  logic                       east_valid;
  logic [255:0]               east_word;
  logic                       push;
  logic [TAG_BITS-1:0]        push_tag;
  logic                       push_cull;
  logic [WORK_BITS-1:0]       push_work;
  logic                       patch_accepted;
  logic                       patch_reserved;
  logic                       tag_error;

  logic                       send;
  logic [DEST_BITS-1:0]       send_dest;
  logic [BEATS*BEAT_BITS-1:0] record;
  logic [7:0]                 queue_level;

  logic                       record_delivered;
  logic                       overflow_error;
  logic                       credit_error;

  logic                       reg_req;
  logic                       reg_write;
  logic [7:0]                 reg_addr;
  logic [31:0]                reg_wdata;
  logic [31:0]                reg_rdata;
  logic                       reg_error;

  // boundary registers of the resets and the station number
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    core_station <= slice_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_side_rst_n <= ring_rst_n;
    ring_station <= slice_id;
  end

  // test
  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  pcx_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .hull_valid     (hull_valid),
    .hull_ready     (hull_ready),
    .hull_data      (hull_data),
    .hull_tag       (hull_tag),
    .room           (room),
    .reserve        (reserve),
    .west_valid     (west_valid),
    .west_word      (west_word),
    .east_valid     (east_valid),
    .east_word      (east_word),
    .push           (push),
    .push_tag       (push_tag),
    .push_cull      (push_cull),
    .push_work      (push_work),
    .patch_accepted (patch_accepted),
    .patch_reserved (patch_reserved),
    .tag_error      (tag_error)
  );

  pcx_queue u_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .reserve     (reserve),
    .room        (room),
    .west_valid  (west_valid),
    .west_word   (west_word),
    .east_valid  (east_valid),
    .east_word   (east_word),
    .push        (push),
    .push_tag    (push_tag),
    .push_cull   (push_cull),
    .push_work   (push_work),
    .pop_valid   (pop_valid),
    .pop_cull    (pop_cull),
    .pop_dest    (pop_dest),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_cull   (head_cull),
    .head_work   (head_work),
    .send        (send),
    .send_dest   (send_dest),
    .record      (record),
    .level       (queue_level)
  );

  pcx_send u_send (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .send           (send),
    .send_dest      (send_dest),
    .record         (record),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_dest  (xbar_out_dest),
    .xbar_out_data  (xbar_out_data)
  );

  pcx_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_data     (xbar_in_data),
    .tess_valid       (tess_valid),
    .tess_data        (tess_data),
    .tess_credit      (tess_credit),
    .egress_free      (egress_free),
    .egress_taken     (egress_taken),
    .record_delivered (record_delivered),
    .overflow_error   (overflow_error),
    .credit_error     (credit_error)
  );

  pcx_slice_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .station          (core_station),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .queue_level      (queue_level),
    .patch_in         (patch_accepted),
    .patch_culled     (push & push_cull),
    .patch_reserved   (patch_reserved),
    .record_sent      (send),
    .record_delivered (record_delivered),
    .tag_error        (tag_error),
    .overflow_error   (overflow_error),
    .credit_error     (credit_error)
  );

  pcx_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_side_rst_n),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .station    ({1'b0, ring_station}),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

endmodule
