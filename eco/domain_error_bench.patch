--- a/tb/pcx_tb.sv
+++ b/tb/pcx_tb.sv
@@ -226,6 +226,7 @@
   int sent_by_engine [8];
   int culled_by_engine [8];
   int stray_by_engine [8];
+  bit reserved_seen [8];
   int forced_retires = 0;
   int skipped = 0;
   int recent_engines [$];
@@ -235,6 +236,7 @@
       sent_by_engine[e] = 0;
       culled_by_engine[e] = 0;
       stray_by_engine[e] = 0;
+      reserved_seen[e] = 1'b0;
     end
     forced_retires = 0;
     skipped = 0;
@@ -255,6 +257,8 @@
     if (!stray)
       next_position++;
     sent_by_engine[source]++;
+    if (raw[1:0] == 2'(RESERVED))
+      reserved_seen[source] = 1'b1;
     if (cull)
       culled_by_engine[source]++;
     else if (stray)
@@ -279,6 +283,16 @@
     return choice;
   endfunction
 
+  // ERRORS of slice e as the patches accepted since the last core reset or clear leave it
+  function automatic logic [31:0] expected_errors(int e);
+    return {28'd0, reserved_seen[e], 3'd0};
+  endfunction
+
+  task automatic clear_domain_error(int e);
+    ring.write(e, SLICE_ERRORS, 32'd8);
+    reserved_seen[e] = 1'b0;
+  endtask
+
   // clock and reset steps
   task automatic core_cycles(int count);
     repeat (count) @(posedge engine_clk);
@@ -412,11 +426,12 @@
       ring.check_read(e, RECORDS_DELIVERED, 32'(board.per_destination[e]));
       if (full) begin
         ring.check_read(e, QUEUE_LEVEL, 32'd0);
-        ring.check_read(e, SLICE_ERRORS, 32'd0);
+        ring.check_read(e, SLICE_ERRORS, expected_errors(e));
         ring.check_read(TOP, WORK + 8'(e), 32'd0, 32'h0000_FFFF);
         ring.check_read(TOP, CREDITS + 8'(e), 32'(RECORD_CREDITS), 32'h0000_0003);
         ring.check_read(TOP, HEAD + 8'(e), 32'd0, 32'h0002_0000);
-      end
+      end else
+        ring.check_read(e, SLICE_ERRORS, expected_errors(e), 32'h0000_0008);
     end
     check_retired();
     ring.check_read(TOP, TOP_ERRORS, 32'd0);
@@ -668,6 +683,9 @@
     check_work_estimate();
     check_outstanding_work();
     check_counters(1'b1);
+    check_domain_error_map();
+    check_reserved_cull();
+    check_counters(1'b1);
   endtask
 
   // register map
@@ -796,6 +814,7 @@
     check_access_to_busy_station();
     check_access_in_reset();
     check_counters(1'b1);
+    check_domain_error_meeting();
   endtask
 
   // a falling tag sets the slice's error bit and parks at the head until it is retired by hand
@@ -816,7 +835,7 @@
     ring.write(2, SLICE_ERRORS, 32'd0);
     ring.check_read(2, SLICE_ERRORS, 32'd1, 32'h0000_0007);
     ring.write(2, SLICE_ERRORS, 32'd1);
-    ring.check_read(2, SLICE_ERRORS, 32'd0);
+    ring.check_read(2, SLICE_ERRORS, expected_errors(2));
     repeat (32)
       void'(send(spread_engine(), stimulus::random_record(5)));
     drain(2000, "after forced retire");
@@ -829,7 +848,7 @@
     core_cycles(20);
     ring.check_read(4, SLICE_ERRORS, 32'd4, 32'h0000_0007);
     ring.write(4, SLICE_ERRORS, 32'd4);
-    ring.check_read(4, SLICE_ERRORS, 32'd0);
+    ring.check_read(4, SLICE_ERRORS, expected_errors(4));
     ring.write(TOP, DEST_ENABLE, 32'h0000_0010);
     tess_hold[4] = 1'b1;
     earlier = int'(beats_received[32*4 +: 32]);
@@ -976,6 +995,7 @@
     check_counters();
     core_reset_sweep(3, 10, 8.9);
     core_reset_sweep(7, 4, 17.9);
+    check_domain_error_reset();
   endtask
 
   task automatic run_reset_ring();
@@ -984,6 +1004,7 @@
     ring_reset_sweep(TOP, DEST_ENABLE, 32'h0000_00FF, 6, 9.7);
     drain(3000, "traffic under ring resets");
     check_counters();
+    check_domain_error_ring_reset();
   endtask
 
   task automatic run_reset_both();
@@ -1415,7 +1436,7 @@
                                value[2], PULSE_FIRST + i, i >= unseen));
     end
     ring.write(4, SLICE_ERRORS, 32'd4);
-    ring.check_read(4, SLICE_ERRORS, 32'd0);
+    ring.check_read(4, SLICE_ERRORS, expected_errors(4));
   endtask
 
   // a live patch from engine 1 into its empty slice, queued just after core edge k
@@ -1626,7 +1647,7 @@
                              credit_beat_cycles, int'(beats_received[32*6 +: 32]) - earlier));
     tess_hold[6] = 1'b0;
     drain(1000, "credit count");
-    ring.check_read(6, SLICE_ERRORS, 32'd0);
+    ring.check_read(6, SLICE_ERRORS, expected_errors(6));
 
     // a credit while all eight are held, sampled two cycles before beat 0 of a record appears
     tess_hold[6] = 1'b1;
@@ -1661,7 +1682,7 @@
     tess_hold[6] = 1'b0;
     drain(1000, "credit at eight");
     ring.write(6, SLICE_ERRORS, 32'd4);
-    ring.check_read(6, SLICE_ERRORS, 32'd0);
+    ring.check_read(6, SLICE_ERRORS, expected_errors(6));
     ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
   endtask
 
@@ -1757,6 +1778,223 @@
     end
   endtask
 
+  // reserved domain
+  function automatic record_t reserved_record(int mode);
+    record_t raw = stimulus::random_record(0);
+    raw[3:0] = {2'(mode), 2'(RESERVED)};
+    return raw;
+  endfunction
+
+  // zeros and nans in F0 to F3, which would cull a patch of any other domain
+  function automatic record_t reserved_zero_record(int mode);
+    logic [31:0] values [4] = '{32'h0000_0000, 32'h8000_0000, 32'h7FC0_0000, 32'hFF80_0001};
+    record_t     raw = reserved_record(mode);
+    for (int i = 0; i < 4; i++)
+      raw = set_dword(raw, FACTOR0 + i, values[random_range(0, 3)]);
+    return raw;
+  endfunction
+
+  task automatic check_errors_of_every_slice();
+    for (int e = 0; e < 8; e++)
+      ring.check_read(e, SLICE_ERRORS, expected_errors(e));
+  endtask
+
+  // patches of domains 0 to 2, live or culled, leave bit 3 clear, and a reserved patch of each mode sets it in its
+  // own slice alone
+  task automatic check_domain_error_map();
+    int          order [8];
+    int          swap;
+    int          j;
+    logic [31:0] without_bits [4] = '{32'h0000_0000, 32'h0000_0003, 32'hFFFF_FFF3, 32'hFFFF_FFF0};
+    record_t     raw;
+
+    for (int e = 0; e < 8; e++)
+      clear_domain_error(e);
+    for (int i = 0; i < 320; i++) begin
+      raw = stimulus::random_record(50);
+      if (raw[1:0] == 2'(RESERVED))
+        raw[1:0] = 2'(random_range(QUAD, ISOLINE));
+      void'(send(spread_engine(), raw));
+    end
+    drain(3000, "domains 0 to 2");
+    check_errors_of_every_slice();
+
+    for (int mode = 0; mode < 4; mode++) begin
+      for (int i = 0; i < 8; i++)
+        order[i] = i;
+      for (int i = 7; i > 0; i--) begin
+        j = random_range(0, i);
+        swap = order[i];
+        order[i] = order[j];
+        order[j] = swap;
+      end
+      foreach (order[i]) begin
+        void'(send(order[i], reserved_record(mode)));
+        drain(500, "reserved domain");
+        check_errors_of_every_slice();
+      end
+
+      // A write without bit 3 leaves it, and a write with it clears that slice alone. In mode 0 bit 2 is set
+      // beside it by a credit at the count of 8, only once per slice, since the egress counts dropped credits
+      // toward a record taken and four of them would lower W.
+      if (mode == 0) begin
+        for (int e = 0; e < 8; e++)
+          credit_inject[e] = 1;
+        core_cycles(20);
+      end
+      foreach (order[i]) begin
+        ring.write(order[i], SLICE_ERRORS, without_bits[mode]);
+        ring.check_read(order[i], SLICE_ERRORS, mode == 0 ? 32'd12 : 32'd8);
+        ring.write(order[i], SLICE_ERRORS, mode == 3 ? 32'hFFFF_FFFF : 32'd8);
+        reserved_seen[order[i]] = 1'b0;
+        ring.check_read(order[i], SLICE_ERRORS, mode == 0 ? 32'd4 : 32'd0);
+        if (mode == 0) begin
+          ring.write(order[i], SLICE_ERRORS, 32'd4);
+          ring.check_read(order[i], SLICE_ERRORS, 32'd0);
+        end
+      end
+    end
+    check_errors_of_every_slice();
+  endtask
+
+  // a reserved patch with zeros and nans in F0 to F3 is culled and counted once, retires its number and sets bit 3
+  task automatic check_reserved_cull();
+    for (int e = 0; e < 8; e++) begin
+      void'(send(e, reserved_zero_record(e % 4)));
+      drain(500, "reserved patch with zero factors");
+      ring.check_read(e, PATCHES_CULLED, 32'(culled_by_engine[e]));
+      ring.check_read(e, RECORDS_SENT, 32'(sent_by_engine[e] - culled_by_engine[e] - stray_by_engine[e]));
+      ring.check_read(e, SLICE_ERRORS, 32'd8);
+      check_retired();
+      clear_domain_error(e);
+    end
+  endtask
+
+  // a ring write of 8 to ERRORS of slice 4 against the acceptance of a reserved patch from engine 4
+  // reads of ERRORS and of PATCHES_IN find the patch whose acceptance falls in the cycle of the access, which must
+  // be the same for both, and a clear met by that acceptance must leave bit 3 set
+  localparam int ACCEPT_FIRST = -6;
+  localparam int ACCEPT_OFFSETS = 7;
+
+  task automatic reserved_at(int k, int mode);
+    wait_until(core_edge_ns(k) + 0.1);
+    void'(send(4, reserved_record(mode)));
+  endtask
+
+  task automatic check_domain_error_meeting();
+    logic [47:0] response;
+    logic [31:0] value;
+    logic [31:0] earlier;
+    bit          error;
+    bit          seen [ACCEPT_OFFSETS];
+    bit          counted [ACCEPT_OFFSETS];
+    int          unseen = ACCEPT_OFFSETS;
+    int          uncounted = ACCEPT_OFFSETS;
+
+    for (int i = 0; i < ACCEPT_OFFSETS; i++) begin
+      clear_domain_error(4);
+      plan_access(4);
+      fork
+        timed_access(4, SLICE_ERRORS, 1'b0, 32'd0, response);
+        reserved_at(ACCEPT_FIRST + i, i % 4);
+      join
+      drain(500, "errors read");
+      seen[i] = response[3];
+      if (!seen[i] && unseen == ACCEPT_OFFSETS)
+        unseen = i;
+    end
+
+    for (int i = 0; i < ACCEPT_OFFSETS; i++) begin
+      earlier = 32'(sent_by_engine[4]);
+      plan_access(4);
+      fork
+        timed_access(4, PATCHES_IN, 1'b0, 32'd0, response);
+        reserved_at(ACCEPT_FIRST + i, i % 4);
+      join
+      drain(500, "patches_in read");
+      if (response[31:0] !== earlier && response[31:0] !== earlier + 32'd1)
+        report_error($sformatf("PATCHES_IN of slice 4 read %0d against a patch at core edge %0d, %0d before it",
+                               response[31:0], ACCEPT_FIRST + i, earlier));
+      counted[i] = response[31:0] === earlier + 32'd1;
+      if (!counted[i] && uncounted == ACCEPT_OFFSETS)
+        uncounted = i;
+    end
+
+    for (int i = 0; i < ACCEPT_OFFSETS; i++)
+      if (seen[i] != (i < unseen) || counted[i] != (i < uncounted) || unseen != uncounted || unseen == 0 ||
+          unseen == ACCEPT_OFFSETS)
+        report_error($sformatf("slice 4 reads against a reserved patch at core edge %0d to %0d: ERRORS bit 3 steps at offset %0d, PATCHES_IN at %0d, not one single step",
+                               ACCEPT_FIRST, ACCEPT_FIRST + ACCEPT_OFFSETS - 1, unseen, uncounted));
+    $display("%t: slice 4 performs a ring access in the cycle of the acceptance of a patch at core edge %0d",
+             $realtime, ACCEPT_FIRST + unseen);
+
+    for (int i = 0; i < ACCEPT_OFFSETS; i++) begin
+      plan_access(4);
+      fork
+        timed_access(4, SLICE_ERRORS, 1'b1, 32'd8, response);
+        reserved_at(ACCEPT_FIRST + i, i % 4);
+      join
+      drain(500, "errors clear");
+      ring.read(4, SLICE_ERRORS, value, error);
+      if (error || value[3] != (i >= unseen))
+        report_error($sformatf("ERRORS bit 3 of slice 4 reads %0d after a clear against a reserved patch at core edge %0d, expected %0d",
+                               value[3], ACCEPT_FIRST + i, i >= unseen));
+      clear_domain_error(4);
+    end
+    ring.check_read(4, SLICE_ERRORS, expected_errors(4));
+  endtask
+
+  // a core reset clears bit 3, and a reserved patch offered at the release is taken at the first edges with
+  // hull_ready and sets it before the first permitted ring access
+  task automatic check_domain_error_reset();
+    void'(send(5, reserved_record(POW2)));
+    drain(500, "reserved patch before a core reset");
+    ring.check_read(5, SLICE_ERRORS, 32'd8);
+    pulse_core_reset();
+    void'(send(2, reserved_record(FRACTIONAL_ODD)));
+    do begin
+      @(negedge engine_clk);
+      #0.1;
+    end while (hull_ready[2] !== 1'b1);
+    if (hull_valid[2] !== 1'b1 || hull_beat[2*2 +: 2] !== 2'd0)
+      report_error("the reserved patch was not offered at the first edge with hull_ready[2] after the core reset");
+    first_access_read(2, SLICE_ERRORS, 32'd8);
+    ring.check_read(5, SLICE_ERRORS, 32'd0);
+    ring.check_read(2, PATCHES_IN, 32'd1);
+    ring.check_read(2, PATCHES_CULLED, 32'd1);
+    check_retired();
+    clear_domain_error(2);
+    ring.check_read(2, SLICE_ERRORS, 32'd0);
+  endtask
+
+  // a ring reset alone leaves bit 3, and a reserved patch accepted while the ring reset is in effect sets it
+  task automatic check_domain_error_ring_reset();
+    clear_domain_error(0);
+    clear_domain_error(7);
+    void'(send(0, reserved_record(INTEGER)));
+    drain(500, "reserved patch before a ring reset");
+    ring.check_read(0, SLICE_ERRORS, 32'd8);
+    ring.check_read(7, SLICE_ERRORS, 32'd0);
+    fork
+      pulse_ring_reset();
+      begin
+        ring_cycles(RING_RESET_ENTRY_CYCLES - 2);
+        void'(send(7, reserved_record(FRACTIONAL_EVEN)));
+        @(posedge accepted[7]);
+        if (ring_rst_n !== 1'b0)
+          report_error("the reserved patch of engine 7 was accepted after the ring reset ended");
+      end
+    join
+    wait_first_flit();
+    ring.check_read(0, SLICE_ERRORS, 32'd8);
+    ring.check_read(7, SLICE_ERRORS, 32'd8);
+    ring.check_read(7, PATCHES_IN, 32'(sent_by_engine[7]));
+    clear_domain_error(0);
+    clear_domain_error(7);
+    ring.check_read(0, SLICE_ERRORS, 32'd0);
+    ring.check_read(7, SLICE_ERRORS, 32'd0);
+  endtask
+
   // watchdog
   initial begin
     #(2_000_000.0);
