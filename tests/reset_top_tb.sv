`timescale 1ps/1ps

module reset_top_tb;

  localparam int CORE_HALF = 444;
  localparam int RING_HALF = 2500;
  localparam int CHECKED_CORE_CYCLES = 64;
  localparam int ENGINES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #CORE_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  wire [ENGINES-1:0] hull_ready;
  wire [ENGINES-1:0] tess_valid;
  wire [47:0]        ring_out;

  // data inputs stay unknown, so a control output that follows one shows up; ring_in carries an idle flit's
  // valid bit and unknown fields
  pcx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_access (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (),
    .hull_valid  ('0),
    .hull_ready  (hull_ready),
    .hull_data   ('x),
    .hull_tag    ('x),
    .tess_valid  (tess_valid),
    .tess_data   (),
    .tess_credit ('0),
    .ring_in     ({1'b0, 47'bx}),
    .ring_out    (ring_out)
  );

  localparam int CONTROLS = 2 * ENGINES + 1;

  wire [CONTROLS-1:0] control = {hull_ready, tess_valid, ring_out[47]};

  function automatic string control_name(int bit_index);
    if (bit_index == 0) return "ring_out[47]";
    if (bit_index <= ENGINES) return $sformatf("tess_valid[%0d]", bit_index - 1);
    return $sformatf("hull_ready[%0d]", bit_index - 1 - ENGINES);
  endfunction

  int reset_ring_cycles = 8;
  int faults = 0;

  task automatic check(string when);
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (control[i] === 1'bx || control[i] === 1'bz) begin
        if (faults < 20) $display("ERROR %s is %b %s (%0t ps)", control_name(i), control[i], when, $time);
        faults++;
      end
    end
  endtask

  // both resets for the least length, both clocks running, then released on their own clocks
  initial begin
    void'($value$plusargs("reset_ring_cycles=%d", reset_ring_cycles));
    repeat (reset_ring_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    check("at the end of reset");
    if (ring_out !== '0) begin
      $display("ERROR ring_out is %h at the end of reset, not all zero (%0t ps)", ring_out, $time);
      faults++;
    end
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECKED_CORE_CYCLES; cycle++) begin
      @(negedge clk);
      check($sformatf("%0d core cycles after release", cycle + 1));
    end

    $display("CONTROL hull_ready=%b tess_valid=%b ring_out[47]=%b", hull_ready, tess_valid, ring_out[47]);
    if (faults != 0) $error("reset: %0d unknown control outputs or a ring output not idle", faults);
    else $display("RESET PASS: control outputs known for %0d core cycles after a reset of %0d ring cycles",
                  CHECKED_CORE_CYCLES, reset_ring_cycles);
    $finish;
  end

endmodule
