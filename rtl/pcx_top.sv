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

  logic          core_clk;
  logic          test_enable;

  logic          core_rst_synced;
  logic          slice_rst_n;
  logic          top_rst_n;
  logic          ring_rst_synced;
  logic          slice_ring_rst_n;
  logic          top_ring_rst_n;

  logic [7:0]    head_valid;
  logic [127:0]  head_tag;
  logic [7:0]    head_cull;
  logic [103:0]  head_work;
  logic [7:0]    pop_valid;
  logic [7:0]    pop_cull;
  logic [23:0]   pop_dest;
  logic [7:0]    egress_free;
  logic [7:0]    egress_taken;

  logic [7:0]    xbar_out_valid;
  logic [23:0]   xbar_out_dest;
  logic [1023:0] xbar_out_data;
  logic [7:0]    xbar_in_valid;
  logic [1023:0] xbar_in_data;
  logic          collision;

  logic [47:0]   ring_top_to_slice3;
  logic [47:0]   ring_slice3_to_slice2;
  logic [47:0]   ring_slice2_to_slice1;
  logic [47:0]   ring_slice1_to_slice0;
  logic [47:0]   ring_slice0_to_slice4;
  logic [47:0]   ring_slice4_to_slice5;
  logic [47:0]   ring_slice5_to_slice6;
  logic [47:0]   ring_slice6_to_slice7;

  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          reg_error;

  logic [7:0]    dest_enable;
  logic          next_seq_write;
  logic [15:0]   next_seq_wdata;
  logic          retire_write;
  logic [2:0]    retire_slice;
  logic [15:0]   next_seq;
  logic [143:0]  head_status;
  logic [127:0]  work;
  logic [15:0]   credits;
  logic          retire_pulse;
  logic          forced_retire_pulse;

  // clocks and test enable
  pcx_clock_mux u_clock_mux (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .ring_access (ring_access),
    .core_clk    (core_clk)
  );

  assign test_enable = scan_en | test_mode;

  // each slice registers its reset inputs once more, so the top's own logic takes one
  // stage more than the slices and every level leaves reset on the same edge
  pcx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_synced)
  );

  pcx_reset_pipe #(
    .STAGES (2)
  ) u_core_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_synced),
    .rst_n_out (slice_rst_n)
  );

  pcx_reset_pipe #(
    .STAGES (1)
  ) u_core_reset_top (
    .clk       (core_clk),
    .rst_n_in  (slice_rst_n),
    .rst_n_out (top_rst_n)
  );

  pcx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_rst_synced)
  );

  pcx_reset_pipe #(
    .STAGES (2)
  ) u_ring_reset_pipe (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_synced),
    .rst_n_out (slice_ring_rst_n)
  );

  pcx_reset_pipe #(
    .STAGES (1)
  ) u_ring_reset_top (
    .clk       (ring_clk),
    .rst_n_in  (slice_ring_rst_n),
    .rst_n_out (top_ring_rst_n)
  );

  // top scan chains 72 to 76 are stitched after synthesis
  assign scan_out[76:72] = '0;

  // slices, ring order top, 3, 2, 1, 0, 4, 5, 6, 7
  pcx_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_out[8:0]),
    .hull_valid     (hull_valid[0]),
    .hull_ready     (hull_ready[0]),
    .hull_data      (hull_data[127:0]),
    .hull_tag       (hull_tag[15:0]),
    .tess_valid     (tess_valid[0]),
    .tess_data      (tess_data[127:0]),
    .tess_credit    (tess_credit[0]),
    .head_valid     (head_valid[0]),
    .head_tag       (head_tag[15:0]),
    .head_cull      (head_cull[0]),
    .head_work      (head_work[12:0]),
    .pop_valid      (pop_valid[0]),
    .pop_cull       (pop_cull[0]),
    .pop_dest       (pop_dest[2:0]),
    .xbar_out_valid (xbar_out_valid[0]),
    .xbar_out_dest  (xbar_out_dest[2:0]),
    .xbar_out_data  (xbar_out_data[127:0]),
    .xbar_in_valid  (xbar_in_valid[0]),
    .xbar_in_data   (xbar_in_data[127:0]),
    .egress_free    (egress_free[0]),
    .egress_taken   (egress_taken[0]),
    .ring_in        (ring_slice1_to_slice0),
    .ring_out       (ring_slice0_to_slice4)
  );

  pcx_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:9]),
    .scan_out       (scan_out[17:9]),
    .hull_valid     (hull_valid[1]),
    .hull_ready     (hull_ready[1]),
    .hull_data      (hull_data[255:128]),
    .hull_tag       (hull_tag[31:16]),
    .tess_valid     (tess_valid[1]),
    .tess_data      (tess_data[255:128]),
    .tess_credit    (tess_credit[1]),
    .head_valid     (head_valid[1]),
    .head_tag       (head_tag[31:16]),
    .head_cull      (head_cull[1]),
    .head_work      (head_work[25:13]),
    .pop_valid      (pop_valid[1]),
    .pop_cull       (pop_cull[1]),
    .pop_dest       (pop_dest[5:3]),
    .xbar_out_valid (xbar_out_valid[1]),
    .xbar_out_dest  (xbar_out_dest[5:3]),
    .xbar_out_data  (xbar_out_data[255:128]),
    .xbar_in_valid  (xbar_in_valid[1]),
    .xbar_in_data   (xbar_in_data[255:128]),
    .egress_free    (egress_free[1]),
    .egress_taken   (egress_taken[1]),
    .ring_in        (ring_slice2_to_slice1),
    .ring_out       (ring_slice1_to_slice0)
  );

  pcx_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd2),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[26:18]),
    .scan_out       (scan_out[26:18]),
    .hull_valid     (hull_valid[2]),
    .hull_ready     (hull_ready[2]),
    .hull_data      (hull_data[383:256]),
    .hull_tag       (hull_tag[47:32]),
    .tess_valid     (tess_valid[2]),
    .tess_data      (tess_data[383:256]),
    .tess_credit    (tess_credit[2]),
    .head_valid     (head_valid[2]),
    .head_tag       (head_tag[47:32]),
    .head_cull      (head_cull[2]),
    .head_work      (head_work[38:26]),
    .pop_valid      (pop_valid[2]),
    .pop_cull       (pop_cull[2]),
    .pop_dest       (pop_dest[8:6]),
    .xbar_out_valid (xbar_out_valid[2]),
    .xbar_out_dest  (xbar_out_dest[8:6]),
    .xbar_out_data  (xbar_out_data[383:256]),
    .xbar_in_valid  (xbar_in_valid[2]),
    .xbar_in_data   (xbar_in_data[383:256]),
    .egress_free    (egress_free[2]),
    .egress_taken   (egress_taken[2]),
    .ring_in        (ring_slice3_to_slice2),
    .ring_out       (ring_slice2_to_slice1)
  );

  pcx_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:27]),
    .scan_out       (scan_out[35:27]),
    .hull_valid     (hull_valid[3]),
    .hull_ready     (hull_ready[3]),
    .hull_data      (hull_data[511:384]),
    .hull_tag       (hull_tag[63:48]),
    .tess_valid     (tess_valid[3]),
    .tess_data      (tess_data[511:384]),
    .tess_credit    (tess_credit[3]),
    .head_valid     (head_valid[3]),
    .head_tag       (head_tag[63:48]),
    .head_cull      (head_cull[3]),
    .head_work      (head_work[51:39]),
    .pop_valid      (pop_valid[3]),
    .pop_cull       (pop_cull[3]),
    .pop_dest       (pop_dest[11:9]),
    .xbar_out_valid (xbar_out_valid[3]),
    .xbar_out_dest  (xbar_out_dest[11:9]),
    .xbar_out_data  (xbar_out_data[511:384]),
    .xbar_in_valid  (xbar_in_valid[3]),
    .xbar_in_data   (xbar_in_data[511:384]),
    .egress_free    (egress_free[3]),
    .egress_taken   (egress_taken[3]),
    .ring_in        (ring_top_to_slice3),
    .ring_out       (ring_slice3_to_slice2)
  );

  pcx_slice u_slice4 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd4),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[44:36]),
    .scan_out       (scan_out[44:36]),
    .hull_valid     (hull_valid[4]),
    .hull_ready     (hull_ready[4]),
    .hull_data      (hull_data[639:512]),
    .hull_tag       (hull_tag[79:64]),
    .tess_valid     (tess_valid[4]),
    .tess_data      (tess_data[639:512]),
    .tess_credit    (tess_credit[4]),
    .head_valid     (head_valid[4]),
    .head_tag       (head_tag[79:64]),
    .head_cull      (head_cull[4]),
    .head_work      (head_work[64:52]),
    .pop_valid      (pop_valid[4]),
    .pop_cull       (pop_cull[4]),
    .pop_dest       (pop_dest[14:12]),
    .xbar_out_valid (xbar_out_valid[4]),
    .xbar_out_dest  (xbar_out_dest[14:12]),
    .xbar_out_data  (xbar_out_data[639:512]),
    .xbar_in_valid  (xbar_in_valid[4]),
    .xbar_in_data   (xbar_in_data[639:512]),
    .egress_free    (egress_free[4]),
    .egress_taken   (egress_taken[4]),
    .ring_in        (ring_slice0_to_slice4),
    .ring_out       (ring_slice4_to_slice5)
  );

  pcx_slice u_slice5 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd5),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[53:45]),
    .scan_out       (scan_out[53:45]),
    .hull_valid     (hull_valid[5]),
    .hull_ready     (hull_ready[5]),
    .hull_data      (hull_data[767:640]),
    .hull_tag       (hull_tag[95:80]),
    .tess_valid     (tess_valid[5]),
    .tess_data      (tess_data[767:640]),
    .tess_credit    (tess_credit[5]),
    .head_valid     (head_valid[5]),
    .head_tag       (head_tag[95:80]),
    .head_cull      (head_cull[5]),
    .head_work      (head_work[77:65]),
    .pop_valid      (pop_valid[5]),
    .pop_cull       (pop_cull[5]),
    .pop_dest       (pop_dest[17:15]),
    .xbar_out_valid (xbar_out_valid[5]),
    .xbar_out_dest  (xbar_out_dest[17:15]),
    .xbar_out_data  (xbar_out_data[767:640]),
    .xbar_in_valid  (xbar_in_valid[5]),
    .xbar_in_data   (xbar_in_data[767:640]),
    .egress_free    (egress_free[5]),
    .egress_taken   (egress_taken[5]),
    .ring_in        (ring_slice4_to_slice5),
    .ring_out       (ring_slice5_to_slice6)
  );

  pcx_slice u_slice6 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd6),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[62:54]),
    .scan_out       (scan_out[62:54]),
    .hull_valid     (hull_valid[6]),
    .hull_ready     (hull_ready[6]),
    .hull_data      (hull_data[895:768]),
    .hull_tag       (hull_tag[111:96]),
    .tess_valid     (tess_valid[6]),
    .tess_data      (tess_data[895:768]),
    .tess_credit    (tess_credit[6]),
    .head_valid     (head_valid[6]),
    .head_tag       (head_tag[111:96]),
    .head_cull      (head_cull[6]),
    .head_work      (head_work[90:78]),
    .pop_valid      (pop_valid[6]),
    .pop_cull       (pop_cull[6]),
    .pop_dest       (pop_dest[20:18]),
    .xbar_out_valid (xbar_out_valid[6]),
    .xbar_out_dest  (xbar_out_dest[20:18]),
    .xbar_out_data  (xbar_out_data[895:768]),
    .xbar_in_valid  (xbar_in_valid[6]),
    .xbar_in_data   (xbar_in_data[895:768]),
    .egress_free    (egress_free[6]),
    .egress_taken   (egress_taken[6]),
    .ring_in        (ring_slice5_to_slice6),
    .ring_out       (ring_slice6_to_slice7)
  );

  pcx_slice u_slice7 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (slice_ring_rst_n),
    .slice_id       (3'd7),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:63]),
    .scan_out       (scan_out[71:63]),
    .hull_valid     (hull_valid[7]),
    .hull_ready     (hull_ready[7]),
    .hull_data      (hull_data[1023:896]),
    .hull_tag       (hull_tag[127:112]),
    .tess_valid     (tess_valid[7]),
    .tess_data      (tess_data[1023:896]),
    .tess_credit    (tess_credit[7]),
    .head_valid     (head_valid[7]),
    .head_tag       (head_tag[127:112]),
    .head_cull      (head_cull[7]),
    .head_work      (head_work[103:91]),
    .pop_valid      (pop_valid[7]),
    .pop_cull       (pop_cull[7]),
    .pop_dest       (pop_dest[23:21]),
    .xbar_out_valid (xbar_out_valid[7]),
    .xbar_out_dest  (xbar_out_dest[23:21]),
    .xbar_out_data  (xbar_out_data[1023:896]),
    .xbar_in_valid  (xbar_in_valid[7]),
    .xbar_in_data   (xbar_in_data[1023:896]),
    .egress_free    (egress_free[7]),
    .egress_taken   (egress_taken[7]),
    .ring_in        (ring_slice6_to_slice7),
    .ring_out       (ring_out)
  );

  // spine
  pcx_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .head_cull           (head_cull),
    .head_work           (head_work),
    .egress_free         (egress_free),
    .egress_taken        (egress_taken),
    .pop_valid           (pop_valid),
    .pop_cull            (pop_cull),
    .pop_dest            (pop_dest),
    .dest_enable         (dest_enable),
    .next_seq_write      (next_seq_write),
    .next_seq_wdata      (next_seq_wdata),
    .retire_write        (retire_write),
    .retire_slice        (retire_slice),
    .next_seq            (next_seq),
    .head_status         (head_status),
    .work                (work),
    .credits             (credits),
    .retire_pulse        (retire_pulse),
    .forced_retire_pulse (forced_retire_pulse)
  );

  pcx_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .test_enable  (test_enable),
    .source_valid (xbar_out_valid),
    .source_dest  (xbar_out_dest),
    .source_data  (xbar_out_data),
    .dest_valid   (xbar_in_valid),
    .dest_data    (xbar_in_data),
    .collision    (collision)
  );

  // top ring station and register bank
  pcx_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (top_ring_rst_n),
    .clk        (core_clk),
    .rst_n      (top_rst_n),
    .station    (4'(TOP_STATION)),
    .ring_in    (ring_in),
    .ring_out   (ring_top_to_slice3),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  pcx_top_regs u_top_regs (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .dest_enable         (dest_enable),
    .next_seq_write      (next_seq_write),
    .next_seq_wdata      (next_seq_wdata),
    .retire_write        (retire_write),
    .retire_slice        (retire_slice),
    .next_seq            (next_seq),
    .head_status         (head_status),
    .work                (work),
    .credits             (credits),
    .retire_pulse        (retire_pulse),
    .forced_retire_pulse (forced_retire_pulse),
    .collision           (collision)
  );

endmodule
