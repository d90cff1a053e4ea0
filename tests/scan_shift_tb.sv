`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_taps.svh"

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  pcx_slice dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .slice_id       (3'd0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hull_valid     (1'b0),
    .hull_ready     (),
    .hull_data      ('0),
    .hull_tag       ('0),
    .tess_valid     (),
    .tess_data      (),
    .tess_credit    (1'b0),
    .head_valid     (),
    .head_tag       (),
    .head_cull      (),
    .head_work      (),
    .pop_valid      (1'b0),
    .pop_cull       (1'b0),
    .pop_dest       ('0),
    .xbar_out_valid (),
    .xbar_out_dest  (),
    .xbar_out_data  (),
    .xbar_in_valid  (1'b0),
    .xbar_in_data   ('0),
    .egress_free    (),
    .egress_taken   (),
    .ring_in        ('0),
    .ring_out       ()
  );

  // both clocks shift together at the 100 MHz shift rate
  task automatic shift(input logic [8:0] bits);
    scan_in = bits;
    #5;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  logic [LONGEST-1:0] load [CHAINS];
  logic [LONGEST+7:0] unload [CHAINS];
  int                 mismatches [CHAINS];
  int                 seed = 1;

  // a bit loaded in cycle t sits LONGEST-1-t flops from scan_in once the load ends
  function automatic logic loaded_bit(int chain, int position);
    return load[chain][LONGEST - 1 - position];
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      for (int t = 0; t < LONGEST; t++) load[c][t] = $urandom_range(1);
      for (int t = 0; t < LONGEST + 8; t++) unload[c][t] = $urandom_range(1);
    end

    // load
    for (int t = 0; t < LONGEST; t++) begin
      logic [8:0] bits;
      for (int c = 0; c < CHAINS; c++) bits[c] = load[c][t];
      shift(bits);
    end

    // each flop holds its bit, inverted once by every flop on the way, its own included
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) begin
        logic expected;
        expected = loaded_bit(c, i) ^ logic'((i + 1) % 2);
        if (tap[c][i] !== expected) begin
          if (mismatches[c] < 5) $display("ERROR chain %0d flop %0d holds %b, expected %b", c, i, tap[c][i], expected);
          mismatches[c]++;
        end
      end
    end

    // unload: the chain's bits leave scan_out in order, then the new bits follow after exactly LENGTH cycles
    for (int k = 0; k < LONGEST + 8; k++) begin
      logic [8:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        int   length;
        length = LENGTH[c];
        if (k < length) expected = loaded_bit(c, length - 1 - k) ^ logic'(length % 2);
        else expected = unload[c][k - length] ^ logic'(length % 2);
        if (k < length + 8) begin
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 5) $display("ERROR chain %0d scan_out cycle %0d is %b, expected %b", c, k, scan_out[c], expected);
            mismatches[c]++;
          end
        end
        bits[c] = unload[c][k];
      end
      shift(bits);
    end

    begin
      automatic int failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("CHAIN %0d: %0d flops, %0d mismatches", c, LENGTH[c], mismatches[c]);
        if (mismatches[c] != 0) failed++;
      end
      if (failed != 0) $error("scan shift: %0d chains failed", failed);
      else $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
