`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_taps.svh"

  localparam int PORTS = 9;
  localparam int CODED_LOADS = $clog2(LONGEST);
  localparam int LOADS = CODED_LOADS + 1;
  localparam int PASS_CYCLES = LONGEST + 8;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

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
  task automatic shift(input logic [PORTS-1:0] bits);
    scan_in = bits;
    #5;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Pass 0 loads random bits. Pass k loads bit k-1 of each flop's position, inverted by a random mask of the chain,
  // so that two registers listed in each other's place are told apart in at least one pass, which one random load
  // misses half the time. The last pass unloads.
  logic [PASS_CYCLES-1:0] shifted [LOADS+1][CHAINS];
  int                     mismatches [CHAINS];
  int                     seed = 1;

  // the bit shifted in at cycle t sits LONGEST-1-t flops from scan_in once the pass ends
  function automatic logic loaded_bit(int pass, int chain, int position);
    return shifted[pass][chain][LONGEST - 1 - position];
  endfunction

  // each flop holds its bit inverted once by every flop on the way, its own included
  function automatic logic held_bit(int pass, int chain, int position);
    return loaded_bit(pass, chain, position) ^ logic'((position + 1) % 2);
  endfunction

  function automatic void mismatch(int chain, string what, logic seen, logic expected);
    if (mismatches[chain] < 5) $display("ERROR chain %0d %s is %b, expected %b", chain, what, seen, expected);
    mismatches[chain]++;
  endfunction

  initial begin
    if (CHAINS != PORTS) begin
      $error("scan shift: %0d chains listed for %0d scan ports", CHAINS, PORTS);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      for (int t = 0; t < PASS_CYCLES; t++) begin
        shifted[0][c][t] = $urandom_range(1);
        shifted[LOADS][c][t] = $urandom_range(1);
      end
      for (int pass = 1; pass < LOADS; pass++) begin
        logic mask;
        mask = $urandom_range(1);
        shifted[pass][c] = '0;
        for (int t = 0; t < LONGEST; t++) begin
          int position;
          position = LONGEST - 1 - t;
          shifted[pass][c][t] = logic'((position >> (pass - 1)) & 1) ^ mask ^ logic'((position + 1) % 2);
        end
      end
    end

    for (int pass = 0; pass <= LOADS; pass++) begin
      int cycles;
      cycles = pass < LOADS ? LONGEST : PASS_CYCLES;

      // scan_out shows the last pass's bits, then this pass's own after exactly LENGTH cycles, a bit leaving the
      // chain inverted once by each of its LENGTH flops
      for (int t = 0; t < cycles; t++) begin
        logic [PORTS-1:0] bits;
        for (int c = 0; c < CHAINS; c++) begin
          int   length;
          logic expected;
          length = LENGTH[c];
          bits[c] = shifted[pass][c][t];
          if (pass == 0 && t < length) continue;
          if (t >= length) expected = shifted[pass][c][t - length] ^ logic'(length % 2);
          else expected = loaded_bit(pass - 1, c, length - 1 - t) ^ logic'(length % 2);
          if (scan_out[c] !== expected) begin
            mismatch(c, $sformatf("scan_out pass %0d cycle %0d", pass, t), scan_out[c], expected);
          end
        end
        shift(bits);
      end

      if (pass < LOADS) begin
        for (int c = 0; c < CHAINS; c++) begin
          for (int i = 0; i < LENGTH[c]; i++) begin
            if (tap[c][i] !== held_bit(pass, c, i)) begin
              mismatch(c, $sformatf("flop %0d pass %0d", i, pass), tap[c][i], held_bit(pass, c, i));
            end
          end
        end
      end
    end

    begin
      automatic int failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("CHAIN %0d: %0d flops, %0d mismatches", c, LENGTH[c], mismatches[c]);
        if (mismatches[c] != 0) failed++;
      end
      if (failed != 0) $error("scan shift: %0d chains failed", failed);
      else $display("SCAN SHIFT PASS: %0d chains, %0d loads", CHAINS, LOADS);
    end
    $finish;
  end

endmodule
