`timescale 1ps/1ps

module reset_tb;

  localparam int CORE_HALF = 444;
  localparam int RING_HALF = 2500;
  localparam int CHECKED_CORE_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #CORE_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  wire         hull_ready;
  wire         tess_valid;
  wire         head_valid;
  wire         head_cull;
  wire         xbar_out_valid;
  wire         egress_free;
  wire         egress_taken;
  wire  [47:0] ring_out;

  // data inputs stay unknown, so a control output that follows one shows up
  pcx_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .slice_id       (3'd5),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (),
    .hull_valid     (1'b0),
    .hull_ready     (hull_ready),
    .hull_data      ('x),
    .hull_tag       ('x),
    .tess_valid     (tess_valid),
    .tess_data      (),
    .tess_credit    (1'b0),
    .head_valid     (head_valid),
    .head_tag       (),
    .head_cull      (head_cull),
    .head_work      (),
    .pop_valid      (1'b0),
    .pop_cull       (1'bx),
    .pop_dest       ('x),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_dest  (),
    .xbar_out_data  (),
    .xbar_in_valid  (1'b0),
    .xbar_in_data   ('x),
    .egress_free    (egress_free),
    .egress_taken   (egress_taken),
    .ring_in        ('0),
    .ring_out       (ring_out)
  );

  wire [7:0] control = {hull_ready, tess_valid, head_valid, head_cull, xbar_out_valid, egress_free, egress_taken,
                        ring_out[47]};
  string names [8] = '{"hull_ready", "tess_valid", "head_valid", "head_cull", "xbar_out_valid", "egress_free",
                       "egress_taken", "ring_out[47]"};

  int reset_ring_cycles = 8;
  int unknown = 0;

  task automatic check(string when);
    for (int i = 0; i < 8; i++) begin
      if (control[7 - i] === 1'bx || control[7 - i] === 1'bz) begin
        if (unknown < 20) $display("ERROR %s is %b %s (%0t ps)", names[i], control[7 - i], when, $time);
        unknown++;
      end
    end
  endtask

  // both resets for the least length, both clocks running, then released on their own clocks
  initial begin
    void'($value$plusargs("reset_ring_cycles=%d", reset_ring_cycles));
    repeat (reset_ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    check("at the end of reset");
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECKED_CORE_CYCLES; cycle++) begin
      @(negedge clk);
      check($sformatf("%0d core cycles after release", cycle + 1));
    end

    $display("CONTROL hull_ready=%b tess_valid=%b head_valid=%b head_cull=%b xbar_out_valid=%b egress_free=%b egress_taken=%b ring_out[47]=%b",
             hull_ready, tess_valid, head_valid, head_cull, xbar_out_valid, egress_free, egress_taken, ring_out[47]);
    if (unknown != 0) $error("reset: %0d unknown control outputs", unknown);
    else $display("RESET PASS: control outputs known for %0d core cycles after a reset of %0d ring cycles",
                  CHECKED_CORE_CYCLES, reset_ring_cycles);
    $finish;
  end

endmodule
