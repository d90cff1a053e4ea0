--- a/tb/pcx_tb.sv
+++ b/tb/pcx_tb.sv
@@ -227,6 +227,7 @@
   int culled_by_engine [8];
   int stray_by_engine [8];
   bit reserved_seen [8];
+  bit drop_seen [8];
   int forced_retires = 0;
   int skipped = 0;
   int recent_engines [$];
@@ -237,6 +238,7 @@
       culled_by_engine[e] = 0;
       stray_by_engine[e] = 0;
       reserved_seen[e] = 1'b0;
+      drop_seen[e] = 1'b0;
     end
     forced_retires = 0;
     skipped = 0;
@@ -283,9 +285,9 @@
     return choice;
   endfunction
 
-  // ERRORS of slice e as the patches accepted since the last core reset or clear leave it
+  // ERRORS of slice e as the patches accepted and the credits dropped since the last core reset or clear leave it
   function automatic logic [31:0] expected_errors(int e);
-    return {28'd0, reserved_seen[e], 3'd0};
+    return {28'd0, reserved_seen[e], drop_seen[e], 2'd0};
   endfunction
 
   task automatic clear_domain_error(int e);
@@ -378,6 +380,8 @@
       tess_stall_percent[e] = 0;
       tess_hold[e] = 1'b0;
       credit_inject[e] = 0;
+      tess_take_limit[e] = -1;
+      drop_burst[e] = 0;
     end
     hull_pause_percent = 0;
     clear_tallies();
@@ -815,6 +819,7 @@
     check_access_in_reset();
     check_counters(1'b1);
     check_domain_error_meeting();
+    check_drop_clear_meeting();
   endtask
 
   // a falling tag sets the slice's error bit and parks at the head until it is retired by hand
@@ -996,6 +1001,7 @@
     core_reset_sweep(3, 10, 8.9);
     core_reset_sweep(7, 4, 17.9);
     check_domain_error_reset();
+    check_drop_after_reset();
   endtask
 
   task automatic run_reset_ring();
@@ -1005,6 +1011,7 @@
     drain(3000, "traffic under ring resets");
     check_counters();
     check_domain_error_ring_reset();
+    check_drop_ring_reset();
   endtask
 
   task automatic run_reset_both();
@@ -1197,9 +1204,11 @@
     check_repeated_tag();
     check_late_number();
     check_credit_with_beat();
+    check_drop_with_beat();
     check_grant_on_free();
     check_rank_ties();
     check_sram_meeting();
+    check_dropped_credits();
     check_counters(1'b1);
   endtask
 
@@ -1391,13 +1400,13 @@
     credit_extra[engine] = 1'b0;
   endtask
 
-  // a ring write of 1 to ERRORS bit 2 of slice 4 against a tess_credit pulse that sets the bit
+  // a ring write of 1 to ERRORS bit 2 of a slice against a tess_credit pulse that sets the bit
   // reads first find the pulse whose set falls in the cycle in which an access is performed, and a write met by
   // that pulse must leave the bit set
   localparam int PULSE_FIRST = -2;
   localparam int PULSE_OFFSETS = 7;
 
-  task automatic check_error_clear_meeting();
+  task automatic check_error_clear_meeting(int slice = 4);
     logic [47:0] response;
     logic [31:0] value;
     bit          error;
@@ -1405,11 +1414,11 @@
     int          unseen = PULSE_OFFSETS;
 
     for (int i = 0; i < PULSE_OFFSETS; i++) begin
-      ring.write(4, SLICE_ERRORS, 32'd4);
-      plan_access(4);
+      ring.write(slice, SLICE_ERRORS, 32'd4);
+      plan_access(slice);
       fork
-        timed_access(4, SLICE_ERRORS, 1'b0, 32'd0, response);
-        credit_pulse(4, PULSE_FIRST + i);
+        timed_access(slice, SLICE_ERRORS, 1'b0, 32'd0, response);
+        credit_pulse(slice, PULSE_FIRST + i);
       join
       seen[i] = response[2];
       if (!seen[i] && unseen == PULSE_OFFSETS)
@@ -1417,26 +1426,26 @@
     end
     for (int i = 0; i < PULSE_OFFSETS; i++)
       if (seen[i] != (i < unseen) || unseen == 0 || unseen == PULSE_OFFSETS)
-        report_error($sformatf("ERRORS reads of slice 4 against a set at core edge %0d to %0d show no single step",
-                               PULSE_FIRST, PULSE_FIRST + PULSE_OFFSETS - 1));
-    $display("%t: slice 4 performs a ring access in the cycle of a set by a credit at core edge %0d", $realtime,
-             PULSE_FIRST + unseen);
+        report_error($sformatf("ERRORS reads of slice %0d against a set at core edge %0d to %0d show no single step",
+                               slice, PULSE_FIRST, PULSE_FIRST + PULSE_OFFSETS - 1));
+    $display("%t: slice %0d performs a ring access in the cycle of a set by a credit at core edge %0d", $realtime,
+             slice, PULSE_FIRST + unseen);
 
     for (int i = 0; i < PULSE_OFFSETS; i++) begin
-      credit_inject[4] = 1;
+      credit_inject[slice] = 1;
       core_cycles(10);
-      plan_access(4);
+      plan_access(slice);
       fork
-        timed_access(4, SLICE_ERRORS, 1'b1, 32'd4, response);
-        credit_pulse(4, PULSE_FIRST + i);
+        timed_access(slice, SLICE_ERRORS, 1'b1, 32'd4, response);
+        credit_pulse(slice, PULSE_FIRST + i);
       join
-      ring.read(4, SLICE_ERRORS, value, error);
+      ring.read(slice, SLICE_ERRORS, value, error);
       if (error || value[2] != (i >= unseen))
-        report_error($sformatf("ERRORS bit 2 of slice 4 reads %0d after a clear against a set at core edge %0d, expected %0d",
-                               value[2], PULSE_FIRST + i, i >= unseen));
+        report_error($sformatf("ERRORS bit 2 of slice %0d reads %0d after a clear against a set at core edge %0d, expected %0d",
+                               slice, value[2], PULSE_FIRST + i, i >= unseen));
     end
-    ring.write(4, SLICE_ERRORS, 32'd4);
-    ring.check_read(4, SLICE_ERRORS, expected_errors(4));
+    ring.write(slice, SLICE_ERRORS, 32'd4);
+    ring.check_read(slice, SLICE_ERRORS, expected_errors(slice));
   endtask
 
   // a live patch from engine 1 into its empty slice, queued just after core edge k
@@ -1835,8 +1844,7 @@
       end
 
       // A write without bit 3 leaves it, and a write with it clears that slice alone. In mode 0 bit 2 is set
-      // beside it by a credit at the count of 8, only once per slice, since the egress counts dropped credits
-      // toward a record taken and four of them would lower W.
+      // beside it by a credit at the count of 8.
       if (mode == 0) begin
         for (int e = 0; e < 8; e++)
           credit_inject[e] = 1;
@@ -1995,6 +2003,217 @@
     ring.check_read(7, SLICE_ERRORS, 32'd0);
   endtask
 
+  // dropped credits
+  task automatic clear_drop_error(int e);
+    ring.write(e, SLICE_ERRORS, 32'd4);
+    drop_seen[e] = 1'b0;
+  endtask
+
+  task automatic check_work(int d, int expected, string when);
+    logic [31:0] value;
+    bit          error;
+    ring.read(TOP, WORK + 8'(d), value, error);
+    if (error || value[15:0] !== 16'(expected))
+      report_error($sformatf("WORK_%0d reads %0d %s, expected %0d", d, value[15:0], when, expected));
+  endtask
+
+  // a burst of extra credits from tessellator d, with d left out of the grants so that its count stays at 8
+  task automatic drop_credits(int d, int count, logic [7:0] enabled = 8'hFF);
+    int waited = 0;
+    ring.write(TOP, DEST_ENABLE, 32'(enabled & ~(8'd1 << d)));
+    core_cycles(20);
+    drop_burst[d] = count;
+    while (drop_burst[d] > 0 && waited < 200) begin
+      @(posedge engine_clk);
+      waited++;
+    end
+    if (drop_burst[d] > 0)
+      report_error($sformatf("tessellator %0d found no idle cycle for %0d extra credits", d, count));
+    core_cycles(count + 4);
+    drop_seen[d] = 1'b1;
+    ring.write(TOP, DEST_ENABLE, 32'(enabled));
+  endtask
+
+  // Destination d alone takes three records while its tessellator holds every beat, so exactly eight beats come if
+  // its count was 8. WORK_d must fall by the first record's work at that record's fourth credit and not at its
+  // third. With drop_at_first_beat a credit meets the spend of beat 0 at the count of 8, and it must change neither
+  // count.
+  task automatic check_credit_return(int d, bit drop_at_first_beat = 1'b0);
+    int      serials [3];
+    int      work [3];
+    int      earlier;
+    realtime edge_time;
+
+    ring.write(TOP, DEST_ENABLE, 32'd1 << d);
+    tess_hold[d] = 1'b1;
+    earlier = int'(beats_received[32*d +: 32]);
+    @(posedge engine_clk);
+    edge_time = $realtime;
+    #0.1;
+    for (int i = 0; i < 3; i++)
+      serials[i] = send((d + 1 + i) % 8, stimulus::random_record(0));
+    if (drop_at_first_beat) begin
+      fork
+        begin
+          wait_until(edge_time + 14.0 * period_ns + 0.1);
+          credit_extra[d] = 1'b1;
+          wait_until(edge_time + 15.0 * period_ns + 0.1);
+          credit_extra[d] = 1'b0;
+        end
+        begin
+          wait_until(edge_time + 16.0 * period_ns - 0.2);
+          if (tess_valid[d] !== 1'b0)
+            report_error($sformatf("tess_valid[%0d] rose before the extra credit was counted", d));
+          wait_until(edge_time + 17.0 * period_ns - 0.2);
+          if (tess_valid[d] !== 1'b1)
+            report_error($sformatf("beat 0 of the record to destination %0d did not come two cycles after the extra credit",
+                                   d));
+        end
+      join
+      drop_seen[d] = 1'b1;
+    end
+    core_cycles(200);
+    if (int'(beats_received[32*d +: 32]) - earlier != 8)
+      report_error($sformatf("tessellator %0d got %0d beats against 8 credits, extra credit %0d", d,
+                             int'(beats_received[32*d +: 32]) - earlier, drop_at_first_beat));
+    for (int i = 0; i < 3; i++)
+      work[i] = board.work[serials[i]];
+
+    check_work(d, work[0] + work[1] + work[2], "with every beat held");
+    tess_take_limit[d] = 3;
+    tess_hold[d] = 1'b0;
+    core_cycles(40);
+    check_work(d, work[0] + work[1] + work[2], "with three credits of the first record back");
+    tess_take_limit[d] = 1;
+    core_cycles(40);
+    check_work(d, work[1] + work[2], "with the four credits of the first record back");
+    tess_take_limit[d] = -1;
+    drain(1000, "credit return");
+    check_work(d, 0, "at idle");
+    ring.check_read(TOP, CREDITS + 8'(d), 32'(RECORD_CREDITS), 32'h0000_0003);
+    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
+  endtask
+
+  // a credit at the count of 8 in the cycle of a beat
+  task automatic check_drop_with_beat();
+    check_credit_return(3, 1'b1);
+    ring.check_read(3, SLICE_ERRORS, expected_errors(3));
+    clear_drop_error(3);
+  endtask
+
+  // bursts of one, four and five dropped credits on every slice in mid-traffic, after which the records go on in
+  // order and every slice's beat and record returns come out as if none had been sent
+  task automatic check_dropped_credits();
+    int counts [3] = '{1, 4, 5};
+
+    board.strict_order = 1'b1;
+    feeding = 1'b1;
+    core_cycles(100);
+    for (int d = 0; d < 8; d++) begin
+      foreach (counts[i]) begin
+        drop_credits(d, counts[i]);
+        core_cycles(60);
+      end
+      if (d == 3)
+        for (int e = 0; e < 8; e++)
+          ring.check_read(e, SLICE_ERRORS, expected_errors(e), 32'h0000_0004);
+    end
+    feeding = 1'b0;
+    drain(3000, "dropped credits");
+    board.strict_order = 1'b0;
+
+    check_counters(1'b1);
+    check_credit_return(0);
+    check_credit_return(5);
+    for (int e = 0; e < 8; e++)
+      clear_drop_error(e);
+  endtask
+
+  // the meeting of a dropped credit with a clearing write, after which slice 6 returns its credits as if the
+  // sweep's 21 extra credits had never come
+  task automatic check_drop_clear_meeting();
+    check_error_clear_meeting(6);
+    check_credit_return(6);
+  endtask
+
+  // tess_credit of slice e from the release of a core reset to edge 4, while the slice is still in reset, and with
+  // late once more at edge 6, the first edge at which the slice must take it and drop it
+  task automatic credit_after_release(int e, bit late);
+    wait (rst_n === 1'b0);
+    wait (rst_n === 1'b1);
+    credit_extra[e] = 1'b1;
+    wait (core_edges_high == 4);
+    #0.1;
+    credit_extra[e] = 1'b0;
+    if (late) begin
+      wait (core_edges_high == 5);
+      #0.1;
+      credit_extra[e] = 1'b1;
+      wait (core_edges_high == 6);
+      #0.1;
+      credit_extra[e] = 1'b0;
+    end
+  endtask
+
+  // core resets in mid-traffic with credits at the release, on slice 2 within the reset alone and on slice 5 also
+  // just after it
+  task automatic check_drop_after_reset();
+    int slices [2] = '{2, 5};
+    for (int i = 0; i < 2; i++) begin
+      feeding = 1'b1;
+      core_cycles(150);
+      feeding = 1'b0;
+      fork
+        pulse_core_reset();
+        credit_after_release(slices[i], i == 1);
+      join
+      first_access_read(slices[i], SLICE_ERRORS, i == 1 ? 32'd4 : 32'd0);
+      drop_seen[slices[i]] = i == 1;
+      check_credit_return(slices[i]);
+      check_counters(1'b1);
+      clear_drop_error(slices[i]);
+    end
+  endtask
+
+  // credits dropped in mid-traffic on slice 0 before a ring reset and on slice 7 while it is in effect
+  task automatic check_drop_ring_reset();
+    int waited = 0;
+
+    feeding = 1'b1;
+    core_cycles(100);
+    drop_credits(0, 4);
+    ring.write(TOP, DEST_ENABLE, 32'h0000_007F);
+    core_cycles(20);
+    fork
+      pulse_ring_reset();
+      begin
+        ring_cycles(2);
+        drop_burst[7] = 5;
+        while (drop_burst[7] > 0 && waited < 20) begin
+          @(posedge engine_clk);
+          waited++;
+        end
+        core_cycles(9);
+        if (drop_burst[7] > 0 || ring_rst_n !== 1'b0)
+          report_error("the extra credits of tessellator 7 were not all sent while the ring reset was in effect");
+      end
+    join
+    drop_seen[7] = 1'b1;
+    wait_first_flit();
+    ring.check_read(0, SLICE_ERRORS, 32'd4, 32'h0000_0004);
+    ring.check_read(7, SLICE_ERRORS, 32'd4, 32'h0000_0004);
+    ring.check_read(TOP, DEST_ENABLE, 32'h0000_007F);
+    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
+    core_cycles(200);
+    feeding = 1'b0;
+    drain(3000, "dropped credits and a ring reset");
+
+    check_counters(1'b1);
+    check_credit_return(7);
+    clear_drop_error(0);
+    clear_drop_error(7);
+  endtask
+
   // watchdog
   initial begin
     #(2_000_000.0);
--- a/tb/pcx_tb_pkg.sv
+++ b/tb/pcx_tb_pkg.sv
@@ -66,6 +66,8 @@
   int     tess_stall_percent [8];
   bit     tess_hold [8];
   int     credit_inject [8];
+  int     tess_take_limit [8];
+  int     drop_burst [8];
   int     hull_pause_percent = 0;
 
   // checking
--- a/tb/pcx_tessellator.sv
+++ b/tb/pcx_tessellator.sv
@@ -23,6 +23,8 @@
   int           beat;
   record_t      assembly;
   logic [31:0]  first_cycle;
+  int           burst_left;
+  int           burst_watch;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -36,17 +38,40 @@
       beat = 0;
       assembly = '0;
       first_cycle = '0;
+      burst_left = 0;
+      burst_watch = 0;
     end else begin
       delivered <= 1'b0;
       credit <= 1'b0;
 
+      // a burst of extra credits needs an idle port until its last pulse is judged
+      if (burst_watch > 0) begin
+        if (settled && valid)
+          report_error($sformatf("tessellator %0d got a beat while its extra credits were judged, so one was not dropped",
+                                 ENGINE));
+        burst_watch--;
+      end
+
       // take at most one beat a cycle, one credit per beat taken
       since_take++;
-      if (held > 0 && !tess_hold[ENGINE] && since_take >= tess_pace[ENGINE] &&
+      if (held > 0 && !tess_hold[ENGINE] && tess_take_limit[ENGINE] != 0 && since_take >= tess_pace[ENGINE] &&
           random_range(0, 99) >= tess_stall_percent[ENGINE]) begin
         held--;
         since_take = 0;
         credit <= 1'b1;
+        if (tess_take_limit[ENGINE] > 0)
+          tess_take_limit[ENGINE]--;
+      end else if (burst_left > 0) begin
+        burst_left--;
+        credit <= 1'b1;
+      end else if (drop_burst[ENGINE] > 0 && held == 0 && !(settled && valid)) begin
+        // Every credit is back and no beat arrives at this edge, so the slice's count is 8. The slice judges a
+        // pulse set here against a count that already holds the beats of the next two edges, so no beat may
+        // arrive until the last pulse of the burst is judged.
+        burst_left = drop_burst[ENGINE] - 1;
+        burst_watch = drop_burst[ENGINE] + 1;
+        drop_burst[ENGINE] = 0;
+        credit <= 1'b1;
       end else if (credit_inject[ENGINE] > 0) begin
         credit_inject[ENGINE]--;
         credit <= 1'b1;
