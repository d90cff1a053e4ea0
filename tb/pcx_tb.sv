module pcx_tb;
  import pcx_tb_pkg::*;

  // interface figures
  localparam int INGRESS_CYCLES = 5;
  localparam int GRANT_TO_BEAT_CYCLES = 7;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int FIRST_FLIT_EDGE = 8;
  localparam int READY_WITHIN_CYCLES = 8;
  localparam int RESET_ENTRY_CYCLES = 8;
  localparam int RING_RESET_ENTRY_CYCLES = 8;
  localparam int RECORD_CREDITS = 3;
  localparam bit FORCED_RETIRE_COUNTS = 1'b0;

  string test = "workload";
  int    seed = 1;
  real   period_ns = 0.889;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_access = 1'b0;
  logic engine_clk;
  real  ring_phase_ns = 1.3;

  assign engine_clk = ring_access ? ring_clk : clk;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(real'(int'(period_ns * 500.0)) / 1000.0) clk = 1'b1;
      #(period_ns - real'(int'(period_ns * 500.0)) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  logic [31:0] cycle = '0;
  always @(posedge engine_clk)
    cycle <= cycle + 32'd1;

  // outputs are judged once the first reset has reached the core registers
  logic core_settled = 1'b0;

  // design ports
  logic [7:0]    hull_valid;
  logic [7:0]    hull_ready;
  logic [1023:0] hull_data;
  logic [127:0]  hull_tag;
  logic [7:0]    tess_valid;
  logic [1023:0] tess_data;
  logic [7:0]    tess_credit;
  logic [47:0]   ring_in;
  logic [47:0]   ring_out;
  logic [76:0]   scan_out;

  pcx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_access (ring_access),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (77'd0),
    .scan_out    (scan_out),
    .hull_valid  (hull_valid),
    .hull_ready  (hull_ready),
    .hull_data   (hull_data),
    .hull_tag    (hull_tag),
    .tess_valid  (tess_valid),
    .tess_data   (tess_data),
    .tess_credit (tess_credit),
    .ring_in     (ring_in),
    .ring_out    (ring_out)
  );

  // engine models, whose outputs reach the ports at the falling edge to keep clear of the sampling edge

  logic [7:0]    model_hull_valid;
  logic [1023:0] model_hull_data;
  logic [127:0]  model_hull_tag;
  logic [7:0]    model_tess_credit;
  logic [47:0]   model_ring_in;
  logic [7:0]    credit_extra = '0;

  always @(negedge engine_clk) begin
    hull_valid <= model_hull_valid;
    hull_data <= model_hull_data;
    hull_tag <= model_hull_tag;
    tess_credit <= model_tess_credit | credit_extra;
  end

  always @(negedge ring_clk)
    ring_in <= model_ring_in;

  logic [7:0]    accepted;
  logic [255:0]  accepted_serial;
  logic [15:0]   hull_beat;
  logic [7:0]    delivered;
  logic [4095:0] delivered_record;
  logic [255:0]  delivered_cycle;
  logic [255:0]  beats_received;

  for (genvar e = 0; e < 8; e++) begin : engine
    pcx_hull_stage #(.ENGINE(e)) u_hull (
      .clk             (engine_clk),
      .rst_n           (rst_n),
      .ready           (hull_ready[e]),
      .valid           (model_hull_valid[e]),
      .data            (model_hull_data[128*e +: 128]),
      .tag             (model_hull_tag[16*e +: 16]),
      .accepted        (accepted[e]),
      .accepted_serial (accepted_serial[32*e +: 32]),
      .beat            (hull_beat[2*e +: 2])
    );

    pcx_tessellator #(.ENGINE(e)) u_tess (
      .clk              (engine_clk),
      .rst_n            (rst_n),
      .cycle            (cycle),
      .settled          (core_settled),
      .valid            (tess_valid[e]),
      .data             (tess_data[128*e +: 128]),
      .credit           (model_tess_credit[e]),
      .delivered        (delivered[e]),
      .delivered_record (delivered_record[512*e +: 512]),
      .delivered_cycle  (delivered_cycle[32*e +: 32]),
      .beats_received   (beats_received[32*e +: 32])
    );
  end

  pcx_scoreboard board (
    .clk              (engine_clk),
    .cycle            (cycle),
    .accepted         (accepted),
    .accepted_serial  (accepted_serial),
    .delivered        (delivered),
    .delivered_record (delivered_record),
    .delivered_cycle  (delivered_cycle)
  );

  logic ring_watch = 1'b0;

  pcx_ring_requester ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .watch      (ring_watch),
    .ring_in    (model_ring_in),
    .ring_out   (ring_out)
  );

  // reset behaviour at the ports
  logic checks_on = 1'b0;
  int   core_edges_low = 0;
  int   core_fall_edges = 0;
  int   core_edges_high = 0;
  int   ring_edges_low = 0;
  int   ring_edges_high = 0;
  int   ring_fall_edges = 0;
  bit   ready_expected = 1'b1;

  always @(posedge engine_clk) begin
    core_fall_edges++;
    if (core_fall_edges >= RESET_ENTRY_CYCLES)
      core_settled <= 1'b1;
    if (!rst_n) begin
      core_edges_low++;
      core_edges_high = 0;
    end else begin
      core_edges_high++;
      core_edges_low = 0;
    end

    if (checks_on) begin
      if (core_fall_edges >= RESET_ENTRY_CYCLES && (!rst_n || core_edges_high <= 4) &&
          (hull_ready !== 8'd0 || tess_valid !== 8'd0))
        report_error($sformatf("hull_ready 0x%02h tess_valid 0x%02h while the core is in reset", hull_ready,
                               tess_valid));
      if (rst_n && ready_expected && core_edges_high == READY_WITHIN_CYCLES && hull_ready !== 8'hFF)
        report_error($sformatf("hull_ready is 0x%02h %0d cycles after rst_n release", hull_ready,
                               READY_WITHIN_CYCLES));
      if (rst_n && core_edges_high > 4 && ($isunknown(hull_ready) || $isunknown(tess_valid)))
        report_error("hull_ready or tess_valid unknown out of reset");
    end
  end

  int core_release_ring_edges = 0;

  always @(posedge ring_clk) begin
    if (!rst_n)
      core_release_ring_edges = 0;
    else
      core_release_ring_edges++;

    if (!ring_rst_n) begin
      ring_edges_low++;
      ring_edges_high = 0;
    end else begin
      ring_edges_high++;
      ring_edges_low = 0;
    end

    ring_fall_edges++;

    // a four-cycle pulse reaches the stations through five register stages
    if (checks_on && ring_fall_edges >= RING_RESET_ENTRY_CYCLES && (!ring_rst_n || ring_edges_high <= 4) &&
        ring_out !== '0)
      report_error($sformatf("ring_out is 0x%012h while the ring is in reset", ring_out));
  end

  // sequence state since the last core reset
  int next_serial = 0;
  int first_serial = 0;
  int next_position = 0;
  int tag_base = 0;
  int sent_by_engine [8];
  int culled_by_engine [8];
  int stray_by_engine [8];
  bit reserved_seen [8];
  bit drop_seen [8];
  int forced_retires = 0;
  int skipped = 0;
  int recent_engines [$];

  function automatic void clear_tallies();
    for (int e = 0; e < 8; e++) begin
      sent_by_engine[e] = 0;
      culled_by_engine[e] = 0;
      stray_by_engine[e] = 0;
      reserved_seen[e] = 1'b0;
      drop_seen[e] = 1'b0;
    end
    forced_retires = 0;
    skipped = 0;
    recent_engines.delete();
    board.clear_counts();
  endfunction

  // queue one patch at an engine, where a stray patch carries a tag outside the sequence
  function automatic int send(int source, record_t raw, int gap = 0, int tag = -1, bit stray = 1'b0);
    patch_t patch;
    int     serial = next_serial;
    bit     cull;
    next_serial++;
    raw = set_dword(raw, SERIAL_DWORD, 32'(serial));
    if (tag < 0)
      tag = (tag_base + next_position) % 65536;
    cull = board.expect_patch(serial, stray ? -1 : next_position, raw, source, stray);
    if (!stray)
      next_position++;
    sent_by_engine[source]++;
    if (raw[1:0] == 2'(RESERVED))
      reserved_seen[source] = 1'b1;
    if (cull)
      culled_by_engine[source]++;
    else if (stray)
      stray_by_engine[source]++;
    patch.record = raw;
    patch.tag = 16'(tag);
    patch.serial = 32'(serial);
    patch.gap = 16'(gap);
    hull_queue[source].push_back(patch);
    return serial;
  endfunction

  // an engine not used by the previous three sequence numbers
  function automatic int spread_engine();
    int choice;
    do
      choice = random_range(0, 7);
    while (choice inside {recent_engines});
    recent_engines.push_back(choice);
    if (recent_engines.size() > 3)
      void'(recent_engines.pop_front());
    return choice;
  endfunction

  // ERRORS of slice e as the patches accepted and the credits dropped since the last core reset or clear leave it
  function automatic logic [31:0] expected_errors(int e);
    return {28'd0, reserved_seen[e], drop_seen[e], 2'd0};
  endfunction

  task automatic clear_domain_error(int e);
    ring.write(e, SLICE_ERRORS, 32'd8);
    reserved_seen[e] = 1'b0;
  endtask

  // clock and reset steps
  task automatic core_cycles(int count);
    repeat (count) @(posedge engine_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic void restart_sequence();
    board.flush(first_serial, next_serial - 1);
    first_serial = next_serial;
    next_position = 0;
    tag_base = 0;
    clear_tallies();
  endfunction

  // a release that falls on a clock edge would race with the synchronizer's first flop
  function automatic bit near_edge(realtime t);
    real high = real'(int'(period_ns * 500.0)) / 1000.0;
    real offsets [4];
    real periods [4];
    offsets = '{high, 0.0, ring_phase_ns + RING_PERIOD_NS / 2.0, ring_phase_ns};
    periods = '{period_ns, period_ns, RING_PERIOD_NS, RING_PERIOD_NS};
    foreach (offsets[i]) begin
      real r = (t - offsets[i]) - periods[i] * $floor((t - offsets[i]) / periods[i]);
      if (r < 0.003 || periods[i] - r < 0.003)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic hold_reset();
    realtime release_time = $realtime + RESET_RING_CYCLES * RING_PERIOD_NS;
    while (near_edge(release_time))
      release_time += 0.004;
    #(release_time - $realtime);
  endtask

  // each pulse holds its reset for the minimum length, and records finished before the reset still count
  task automatic pulse_core_reset();
    $display("%t: rst_n asserted", $realtime);
    rst_n <= 1'b0;
    core_fall_edges = 0;
    core_cycles(2);
    restart_sequence();
    hold_reset();
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    $display("%t: ring_rst_n asserted", $realtime);
    ring_rst_n <= 1'b0;
    ring_fall_edges = 0;
    hold_reset();
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    $display("%t: rst_n and ring_rst_n asserted", $realtime);
    rst_n <= 1'b0;
    core_fall_edges = 0;
    ring_rst_n <= 1'b0;
    ring_fall_edges = 0;
    core_cycles(2);
    restart_sequence();
    hold_reset();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // wait until the next access is sampled at the first permitted ring edge after both resets
  task automatic wait_first_flit();
    wait (ring_edges_high >= FIRST_FLIT_EDGE - 2 && core_release_ring_edges >= FIRST_FLIT_EDGE - 2);
  endtask

  task automatic start(bit ring_mode);
    ring_access = ring_mode;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int e = 0; e < 8; e++) begin
      tess_pace[e] = 1;
      tess_stall_percent[e] = 0;
      tess_hold[e] = 1'b0;
      credit_inject[e] = 0;
      tess_take_limit[e] = -1;
      drop_burst[e] = 0;
      extra_credit[e] = 0;
      credit_withhold[e] = 0;
      credit_release[e] = 0;
    end
    hull_pause_percent = 0;
    clear_tallies();
    ring_cycles(RESET_RING_CYCLES + 1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checks_on = 1'b1;
    wait_first_flit();
    ring_watch = 1'b1;
  endtask

  task automatic drain(int limit_cycles, string stage);
    int cycles = 0;
    while (cycles < limit_cycles && (board.waiting > 0 || queued_patches() > 0)) begin
      @(posedge engine_clk);
      cycles++;
    end
    if (board.waiting > 0 || queued_patches() > 0) begin
      int missing = board.first_waiting(first_serial, next_serial - 1);
      report_error($sformatf("%s: %0d records still missing after %0d cycles, first is patch %0d (sequence position %0d, engine %0d)",
                             stage, board.waiting, limit_cycles, missing,
                             missing >= 0 ? board.position[missing] : -1, missing >= 0 ? board.engine[missing] : -1));
    end
    core_cycles(30);
  endtask

  function automatic int queued_patches();
    int total = 0;
    for (int e = 0; e < 8; e++)
      total += hull_queue[e].size();
    return total;
  endfunction

  task automatic check_retired();
    ring.check_read(TOP, NEXT_SEQ, 32'((tag_base + next_position) % 65536), 32'h0000_FFFF);
    ring.check_read(TOP, RETIRED, 32'(next_position - skipped));
    ring.check_read(TOP, FORCED_RETIRES, 32'(forced_retires), 32'h0000_FFFF);
  endtask

  // register counters against the traffic sent since the last core reset
  task automatic check_counters(bit full = 1'b0);
    for (int e = 0; e < 8; e++) begin
      ring.check_read(e, PATCHES_IN, 32'(sent_by_engine[e]));
      ring.check_read(e, PATCHES_CULLED, 32'(culled_by_engine[e]));
      ring.check_read(e, RECORDS_SENT, 32'(sent_by_engine[e] - culled_by_engine[e] - stray_by_engine[e]));
      ring.check_read(e, RECORDS_DELIVERED, 32'(board.per_destination[e]));
      if (full) begin
        ring.check_read(e, QUEUE_LEVEL, 32'd0);
        ring.check_read(e, SLICE_ERRORS, expected_errors(e));
        ring.check_read(TOP, WORK + 8'(e), 32'd0, 32'h0000_FFFF);
        ring.check_read(TOP, CREDITS + 8'(e), 32'(RECORD_CREDITS), 32'h0000_0003);
        ring.check_read(TOP, HEAD + 8'(e), 32'd0, 32'h0002_0000);
      end else
        ring.check_read(e, SLICE_ERRORS, expected_errors(e), 32'h0000_0008);
    end
    check_retired();
    ring.check_read(TOP, TOP_ERRORS, 32'd0);
  endtask

  task automatic finish();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // background traffic
  bit feeding = 1'b0;
  int feed_cull_percent = 5;
  int feed_gap_limit = 0;

  always @(posedge engine_clk)
    if (feeding && rst_n && queued_patches() < 16)
      void'(send(spread_engine(), stimulus::random_record(feed_cull_percent), random_range(0, feed_gap_limit)));

  // retired sequence numbers per cycle over a window of steady traffic
  function automatic real patches_per_cycle(int first_position, int window);
    int start_cycle = -1;
    int last = first_position;
    for (int p = first_position; p < next_position && start_cycle < 0; p++)
      if (board.first_beat_cycle[first_serial + p] >= 0) begin
        start_cycle = board.first_beat_cycle[first_serial + p];
        first_position = p;
      end
    for (int p = first_position; p < next_position; p++)
      if (board.first_beat_cycle[first_serial + p] >= 0 && board.first_beat_cycle[first_serial + p] < start_cycle + window)
        last = p;
    return real'(last - first_position) / real'(window);
  endfunction

  task automatic run_workload();
    real rate;
    start(1'b0);
    board.strict_order = 1'b1;
    for (int i = 0; i < 5200; i++)
      void'(send(spread_engine(), stimulus::random_record(2)));
    drain(20000, "workload");
    rate = patches_per_cycle(500, 4096);
    $display("FIGURE patches_per_cycle %0.4f", rate);
    check_counters();
  endtask

  task automatic run_latency();
    int first = -1;
    start(1'b0);
    board.strict_order = 1'b1;
    for (int i = 0; i < 16; i++) begin
      void'(send(i % 8, stimulus::random_record(0)));
      drain(400, "latency");
      if (first < 0)
        first = board.last_latency;
      else if (board.last_latency != first)
        report_error($sformatf("uncontended latency %0d differs from the first patch's %0d", board.last_latency, first));
    end
    if (first != INGRESS_CYCLES + GRANT_TO_BEAT_CYCLES)
      report_error($sformatf("hull beat 3 to tess beat 0 is %0d cycles, expected %0d + %0d", first, INGRESS_CYCLES,
                             GRANT_TO_BEAT_CYCLES));
    $display("FIGURE grant_to_beat_cycles %0d", first - INGRESS_CYCLES);
    check_counters();
  endtask

  task automatic run_random();
    start(1'b0);
    hull_pause_percent = 20;
    for (int e = 0; e < 8; e++) begin
      tess_pace[e] = random_range(1, 3);
      tess_stall_percent[e] = random_range(0, 30);
    end
    for (int i = 0; i < 1500; i++) begin
      int source = random_range(0, 7);
      void'(send(source, stimulus::random_record(10), random_range(0, 1) == 1 ? 0 : random_range(0, 12)));
      if (i == 600) begin
        tess_hold[2] = 1'b1;
        tess_hold[5] = 1'b1;
      end
      if (i == 900) begin
        tess_hold[2] = 1'b0;
        tess_hold[5] = 1'b0;
      end
      if (i % 4 == 3)
        core_cycles(random_range(1, 6));
      if (i % 100 == 0)
        ring_level_probe();
    end
    drain(40000, "random");
    wait (!probing);
    check_counters();
  endtask

  // a queue level read in mid-traffic must be in range
  bit probing = 1'b0;

  task automatic ring_level_probe();
    if (!probing) begin
      probing = 1'b1;
      fork
        begin
          logic [31:0] level;
          bit          error;
          ring.read(random_range(0, 7), QUEUE_LEVEL, level, error);
          if (error || level > 128)
            report_error($sformatf("QUEUE_LEVEL read in traffic gave 0x%08h, error %0d", level, error));
          probing = 1'b0;
        end
      join_none
    end
  endtask

  // factor vectors from the reference model
  localparam int VECTOR_LIMIT = 8192;
  logic [127:0] vectors [6 * VECTOR_LIMIT];
  int           vector_count = 0;

  function automatic record_t vector_record(int index);
    return {random_beat(), random_beat(), vectors[6*index + 1], vectors[6*index]};
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < 6 * VECTOR_LIMIT; i++)
      vectors[i] = '1;
    $readmemh("tests/cases/factor_vectors.hex", vectors);
    while (vector_count < VECTOR_LIMIT && vectors[6*vector_count + 4] inside {128'd0, 128'd1})
      vector_count++;
    if (vector_count == 0)
      report_error("tests/cases/factor_vectors.hex gave no vectors");
  endtask

  task automatic check_model_against_vectors();
    record_t processed;
    bit      cull;
    int      work;
    for (int i = 0; i < vector_count; i++) begin
      reference::process_record(vector_record(i), processed, cull, work);
      if (cull !== vectors[6*i + 4][0] || (!cull && work !== int'(vectors[6*i + 5][12:0])) ||
          (!cull && processed[255:0] !== {vectors[6*i + 3], vectors[6*i + 2]}))
        report_error($sformatf("vector %0d: bench model gives cull %0d work %0d beats %064h, file has cull %0d work %0d beats %064h",
                               i, cull, work, processed[255:0], vectors[6*i + 4][0], vectors[6*i + 5][12:0],
                               {vectors[6*i + 3], vectors[6*i + 2]}));
    end
  endtask

  // outstanding work while tessellator 0 holds two records and its egress buffer three
  task automatic check_work_estimate();
    int serials [6];
    int expected = 0;
    int index = 0;
    ring.write(TOP, DEST_ENABLE, 32'h0000_0001);
    tess_hold[0] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      do
        index = random_range(0, vector_count - 1);
      while (vectors[6*index + 4][0]);
      serials[i] = send(spread_engine(), vector_record(index));
      if (i < 5)
        expected += int'(vectors[6*index + 5][12:0]);
    end
    core_cycles(300);
    ring.check_read(TOP, WORK + 8'd0, 32'(expected), 32'h0000_FFFF);
    ring.check_read(TOP, CREDITS + 8'd0, 32'd0, 32'h0000_0003);
    ring.check_read(TOP, RETIRED, 32'(next_position - 1));
    ring.check_read(TOP, HEAD + 8'(board.engine[serials[5]]),
                    {14'd0, 2'b10, 16'((tag_base + board.position[serials[5]]) % 65536)}, 32'h0003_FFFF);
    tess_hold[0] = 1'b0;
    drain(2000, "work estimate");
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
  endtask

  // a live patch whose work lies in 1024 to 2025, so that bit 10 of every estimate is set
  function automatic record_t heavy_record(int domain);
    record_t raw = stimulus::random_record(0);
    raw[1:0] = 2'(domain);
    raw[3:2] = 2'(random_range(0, 2) == 0 ? INTEGER : random_range(FRACTIONAL_ODD, FRACTIONAL_EVEN));
    for (int i = 0; i < 6; i++)
      if (reference::factor_is_inner(domain, i) || (domain == ISOLINE && i < 2))
        raw = set_dword(raw, FACTOR0 + i, {1'b0, 8'd132, 23'(random_word() % 32'h0034_0000)});
    return raw;
  endfunction

  // outstanding work per destination with 35 records held at the tessellators
  task automatic check_outstanding_work();
    int          serials [$];
    int          expected [8];
    logic [31:0] outstanding [8];
    bit          error [8];
    int          missing;
    int          serial;

    // culled patches advance the tag FIFOs of slices 4 and 2, so that the third patch of their round is held in
    // entries 111 and 98
    repeat ((109 - sent_by_engine[4] % 128 + 128) % 128)
      void'(send(4, stimulus::random_record(100)));
    repeat ((96 - sent_by_engine[2] % 128 + 128) % 128)
      void'(send(2, stimulus::random_record(100)));
    drain(2000, "slice 4 padding");

    // engines 0 to 6 queue behind a missing number, each with quad, tri and isoline patches
    board.strict_order = 1'b0;
    for (int e = 0; e < 8; e++)
      tess_hold[e] = 1'b1;
    missing = next_position;
    next_position++;
    for (int r = 0; r < 5; r++)
      for (int e = 0; e < 7; e++)
        serials.push_back(send(e, heavy_record(r % 3)));
    core_cycles(150);
    begin
      int keep = next_position;
      next_position = missing;
      void'(send(7, stimulus::random_record(100)));
      next_position = keep;
    end
    core_cycles(300);

    for (int d = 0; d < 8; d++)
      ring.read(TOP, WORK + 8'(d), outstanding[d], error[d]);
    for (int e = 0; e < 8; e++)
      tess_hold[e] = 1'b0;
    drain(2000, "outstanding work");
    board.strict_order = 1'b1;

    // every record has reached its tessellator, so the destination of each is known
    for (int d = 0; d < 8; d++)
      expected[d] = 0;
    foreach (serials[i]) begin
      serial = serials[i];
      if (board.destination[serial] >= 0)
        expected[board.destination[serial]] += board.work[serial];
    end
    for (int d = 0; d < 8; d++)
      if (error[d] || outstanding[d][15:0] !== 16'(expected[d]))
        report_error($sformatf("WORK_%0d read %0d (error %0d) with its records held, expected %0d", d,
                               outstanding[d][15:0], error[d], expected[d]));
  endtask

  task automatic run_factor();
    start(1'b0);
    board.strict_order = 1'b1;
    load_vectors();
    if (vector_count == 0)
      return;
    check_model_against_vectors();
    for (int i = 0; i < vector_count; i++)
      void'(send(spread_engine(), vector_record(i)));
    drain(20000, "factor vectors");
    check_work_estimate();
    check_outstanding_work();
    check_counters(1'b1);
    check_domain_error_map();
    check_reserved_cull();
    check_counters(1'b1);
  endtask

  // register map
  task automatic check_reset_values();
    for (int e = 0; e < 8; e++) begin
      ring.check_read(e, STATION, 32'(e), 32'h0000_0007);
      ring.check_read(e, QUEUE_LEVEL, 32'd0);
      ring.check_read(e, PATCHES_IN, 32'd0);
      ring.check_read(e, PATCHES_CULLED, 32'd0);
      ring.check_read(e, RECORDS_SENT, 32'd0);
      ring.check_read(e, RECORDS_DELIVERED, 32'd0);
      ring.check_read(e, SLICE_ERRORS, 32'd0);
      ring.check_read(e, SCRATCH, 32'd0);
    end
    ring.check_read(TOP, STATION, 32'd8, 32'h0000_000F);
    ring.check_read(TOP, NEXT_SEQ, 32'd0);
    ring.check_read(TOP, DEST_ENABLE, 32'h0000_00FF);
    ring.check_read(TOP, TOP_ERRORS, 32'd0);
    ring.check_read(TOP, FORCED_RETIRES, 32'd0);
    ring.check_read(TOP, RETIRE_HEAD, 32'd0);
    ring.check_read(TOP, RETIRED, 32'd0);
    for (int i = 0; i < 8; i++) begin
      ring.check_read(TOP, HEAD + 8'(i), 32'd0);
      ring.check_read(TOP, WORK + 8'(i), 32'd0);
      ring.check_read(TOP, CREDITS + 8'(i), 32'(RECORD_CREDITS));
    end
  endtask

  task automatic check_error_responses();
    logic [7:0] read_only [6];
    read_only = '{STATION, QUEUE_LEVEL, PATCHES_IN, PATCHES_CULLED, RECORDS_SENT, RECORDS_DELIVERED};
    for (int e = 0; e < 8; e++) begin
      ring.check_error(e, 8'h08, 1'b0);
      ring.check_error(e, 8'h08, 1'b1);
      ring.check_error(e, 8'(random_range(9, 255)), 1'(random_range(0, 1)));
      ring.check_error(e, read_only[random_range(0, 5)], 1'b1);
    end
    foreach (read_only[i])
      ring.check_error(3, read_only[i], 1'b1);
    ring.check_error(TOP, 8'h07, 1'b0);
    ring.check_error(TOP, 8'h20, 1'b0);
    ring.check_error(TOP, 8'(random_range(33, 255)), 1'b1);
    ring.check_error(TOP, STATION, 1'b1);
    ring.check_error(TOP, FORCED_RETIRES, 1'b1);
    ring.check_error(TOP, RETIRED, 1'b1);
    ring.check_error(TOP, HEAD + 8'(random_range(0, 7)), 1'b1);
    ring.check_error(TOP, WORK + 8'(random_range(0, 7)), 1'b1);
    ring.check_error(TOP, CREDITS + 8'(random_range(0, 7)), 1'b1);
    for (int station = 9; station < 16; station++)
      ring.check_error(station, 8'(random_range(0, 7)), 1'(random_range(0, 1)));
    ring.check_read(3, STATION, 32'd3, 32'h0000_0007);
    ring.check_read(TOP, STATION, 32'd8, 32'h0000_000F);
    ring.check_read(TOP, CREDITS + 8'd5, 32'(RECORD_CREDITS));
  endtask

  task automatic check_scratch_per_station();
    ring.write(5, SCRATCH, 32'hC0DE_0005);
    for (int e = 0; e < 8; e++)
      ring.check_read(e, SCRATCH, e == 5 ? 32'hC0DE_0005 : 32'd0);
    for (int e = 0; e < 8; e++)
      ring.write(e, SCRATCH, 32'h5CA7_0000 | 32'(e * 32'h1111));
    for (int e = 7; e >= 0; e--)
      ring.check_read(e, SCRATCH, 32'h5CA7_0000 | 32'(e * 32'h1111));
  endtask

  // engine e holds e + 1 patches while next_seq waits below their tags
  task automatic check_queue_levels();
    int          sources [$];
    int          first_tag [8];
    bit          first_cull [8];
    int          serial;
    for (int e = 0; e < 8; e++) begin
      first_tag[e] = -1;
      repeat (e + 1)
        sources.push_back(e);
    end
    sources.shuffle();
    tag_base = 100;
    foreach (sources[i]) begin
      serial = send(sources[i], stimulus::random_record(15));
      if (first_tag[sources[i]] < 0) begin
        first_tag[sources[i]] = 100 + board.position[serial];
        first_cull[sources[i]] = board.state[serial] == board.CULLED;
      end
    end
    core_cycles(400);
    for (int e = 0; e < 8; e++) begin
      ring.check_read(e, QUEUE_LEVEL, 32'(e + 1));
      ring.check_read(e, PATCHES_IN, 32'(e + 1));
      ring.check_read(e, PATCHES_CULLED, 32'(culled_by_engine[e]));
      ring.check_read(TOP, HEAD + 8'(e), {14'd0, 1'b1, first_cull[e], 16'(first_tag[e])});
    end
    ring.check_read(TOP, RETIRED, 32'd0);
    ring.write(TOP, NEXT_SEQ, 32'd100);
    drain(3000, "queue levels");
  endtask

  task automatic check_destination_mask();
    int earlier [8];
    for (int d = 0; d < 8; d++)
      earlier[d] = board.per_destination[d];
    ring.write(TOP, DEST_ENABLE, 32'h0000_000F);
    ring.check_read(TOP, DEST_ENABLE, 32'h0000_000F);
    repeat (64)
      void'(send(spread_engine(), stimulus::random_record(5)));
    drain(3000, "destination mask");
    for (int d = 4; d < 8; d++)
      if (board.per_destination[d] != earlier[d])
        report_error($sformatf("destination %0d got records while disabled", d));
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
  endtask

  task automatic run_ring();
    start(1'b0);
    for (int e = 0; e < 8; e++)
      ring.check_read(e, STATION, 32'(e), 32'h0000_0007);
    check_error_responses();
    check_scratch_per_station();
    check_queue_levels();
    check_destination_mask();
    check_tag_error();
    check_credit_error();
    check_error_clear_meeting();
    check_sequencer_meetings();
    check_counters();
    check_access_to_busy_station();
    check_request_behind_response();
    check_access_in_reset();
    check_counters(1'b1);
    check_domain_error_meeting();
    check_drop_clear_meeting();
  endtask

  // a falling tag sets the slice's error bit and parks at the head until it is retired by hand
  task automatic check_tag_error();
    int late_tag;
    void'(send(2, stimulus::random_record(0)));
    drain(500, "tag error");
    late_tag = (tag_base + next_position - 5) % 65536;
    void'(send(2, stimulus::random_record(0), 0, late_tag, 1'b1));
    core_cycles(100);
    ring.check_read(2, SLICE_ERRORS, 32'd1, 32'h0000_0007);
    ring.check_read(TOP, HEAD + 8'd2, {14'd0, 2'b10, 16'(late_tag)}, 32'h0003_FFFF);
    ring.write(TOP, RETIRE_HEAD, 32'd2);
    forced_retires++;
    core_cycles(20);
    ring.check_read(TOP, FORCED_RETIRES, 32'(forced_retires), 32'h0000_FFFF);
    ring.check_read(TOP, HEAD + 8'd2, 32'd0, 32'h0002_0000);
    ring.write(2, SLICE_ERRORS, 32'd0);
    ring.check_read(2, SLICE_ERRORS, 32'd1, 32'h0000_0007);
    ring.write(2, SLICE_ERRORS, 32'd1);
    ring.check_read(2, SLICE_ERRORS, expected_errors(2));
    repeat (32)
      void'(send(spread_engine(), stimulus::random_record(5)));
    drain(2000, "after forced retire");
  endtask

  // a credit returned with eight held sets the error bit and must not raise the count
  task automatic check_credit_error();
    int earlier;
    credit_inject[4] = 1;
    core_cycles(20);
    ring.check_read(4, SLICE_ERRORS, 32'd4, 32'h0000_0007);
    ring.write(4, SLICE_ERRORS, 32'd4);
    ring.check_read(4, SLICE_ERRORS, expected_errors(4));
    ring.write(TOP, DEST_ENABLE, 32'h0000_0010);
    tess_hold[4] = 1'b1;
    earlier = int'(beats_received[32*4 +: 32]);
    repeat (4)
      void'(send(spread_engine(), stimulus::random_record(0)));
    core_cycles(200);
    if (int'(beats_received[32*4 +: 32]) - earlier != 8)
      report_error($sformatf("tessellator 4 got %0d beats against 8 credits", int'(beats_received[32*4 +: 32]) - earlier));
    tess_hold[4] = 1'b0;
    drain(2000, "credit error");
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
  endtask

  // first access after a reset, in the first permitted ring cycle
  task automatic first_access_read(int station, logic [7:0] address, logic [31:0] expected);
    wait_first_flit();
    ring.check_read(station, address, expected);
  endtask

  task automatic wait_hull_beat(int source, int beat);
    do
      @(posedge engine_clk);
    while (!(hull_valid[source] && hull_ready[source] && int'(hull_beat[2*source +: 2]) == beat));
  endtask

  task automatic wait_tess_beat(int destination, int beat);
    do
      @(posedge engine_clk);
    while (!(tess_valid[destination] && int'(beats_received[32*destination +: 32]) % 4 == beat));
  endtask

  // core reset in mid-traffic at a chosen hull or tessellator beat
  task automatic core_reset_at_beat(bit at_tessellator, int port, int beat);
    ring.write(port, SCRATCH, 32'hA5A5_0000 | 32'(beat));
    ring.write(TOP, DEST_ENABLE, 32'h0000_007F);
    feeding = 1'b1;
    core_cycles(150);
    if (at_tessellator)
      wait_tess_beat(port, beat);
    else
      wait_hull_beat(port, beat);
    feeding = 1'b0;
    pulse_core_reset();
    feeding = 1'b1;
    first_access_read(port, SCRATCH, 32'd0);
    ring.check_read(TOP, DEST_ENABLE, 32'h0000_00FF);
    core_cycles(200);
    feeding = 1'b0;
    drain(3000, "after core reset");
    check_retired();
  endtask

  // a ring access that a reset meets at a chosen offset from its request
  task automatic access_with_reset(int station, logic [7:0] address, bit write, logic [31:0] data, real offset_ns,
                                   bit core, bit ring_side, output bit answered, output logic [47:0] response);
    ring.limit_checked = 1'b0;
    fork
      ring.access(station, address, write, data, ring_side, answered, response);
      begin
        @(posedge ring_clk);
        #(offset_ns);
        if (ring_side)
          ring_watch = 1'b0;
        if (core)
          feeding = 1'b0;
        if (core && ring_side)
          pulse_both_resets();
        else if (core)
          pulse_core_reset();
        else
          pulse_ring_reset();
      end
    join

    // a response that left before the reset reached the last station is not an error
    wait (ring_fall_edges >= RING_RESET_ENTRY_CYCLES);
    ring_watch = 1'b1;
    ring.limit_checked = 1'b1;
  endtask

  // core reset at each phase of a ring read and a ring write
  task automatic core_reset_sweep(int station, int steps, real step_ns);
    bit          answered;
    logic [47:0] response;
    for (int i = 0; i < steps; i++) begin
      logic [31:0] old_value = 32'h0BAD_0000 | 32'(i);
      ring.write(station, SCRATCH, old_value);
      access_with_reset(station, SCRATCH, 1'b0, 32'd0, 0.35 + i * step_ns, 1'b1, 1'b0, answered, response);
      if (answered && !response[ERROR_BIT] && response[31:0] !== old_value && response[31:0] !== 32'd0)
        report_error($sformatf("read met by a core reset at %0.2f ns returned 0x%08h, old value 0x%08h",
                               0.35 + i * step_ns, response[31:0], old_value));
      first_access_read(station, SCRATCH, 32'd0);

      access_with_reset(station, SCRATCH, 1'b1, 32'h600D_0000 | 32'(i), 0.35 + i * step_ns, 1'b1, 1'b0, answered,
                        response);
      wait_first_flit();
      check_one_of(station, SCRATCH, 32'd0, 32'h600D_0000 | 32'(i));
    end
  endtask

  // ring reset at each phase of a ring read and a ring write, while core traffic goes on
  task automatic ring_reset_sweep(int station, logic [7:0] address, logic [31:0] first_value, int steps,
                                  real step_ns);
    bit          answered;
    logic [47:0] response;
    logic [31:0] current = first_value;
    logic [31:0] next_value;
    ring.write(station, address, current);
    for (int i = 0; i < steps; i++) begin
      feeding = 1'b1;
      access_with_reset(station, address, 1'b0, 32'd0, 0.35 + i * step_ns, 1'b0, 1'b1, answered, response);
      if (answered && (response[ERROR_BIT] || response[31:0] !== current))
        report_error($sformatf("read met by a ring reset at %0.2f ns returned 0x%012h, expected data 0x%08h",
                               0.35 + i * step_ns, response, current));
      first_access_read(station, address, current);

      next_value = station == TOP ? 32'h0000_00FF ^ (32'd1 << (i % 8)) : 32'h7E57_0000 | 32'(i);
      access_with_reset(station, address, 1'b1, next_value, 0.35 + i * step_ns, 1'b0, 1'b1, answered, response);
      wait_first_flit();
      check_one_of(station, address, current, next_value);
      current = last_read;
    end
    if (station == TOP)
      ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
    feeding = 1'b0;
  endtask

  logic [31:0] last_read;

  task automatic check_one_of(int station, logic [7:0] address, logic [31:0] first, logic [31:0] second);
    bit error;
    ring.read(station, address, last_read, error);
    if (error || (last_read !== first && last_read !== second))
      report_error($sformatf("station %0d address 0x%02h reads 0x%08h (error %0d), expected 0x%08h or 0x%08h",
                             station, address, last_read, error, first, second));
  endtask

  // A core reset comes while RETIRED reads 0x0000FFFF, so that the registered carry into its upper half is set. The
  // first sequence numbers retired after the reset must count from 0 in both halves.
  task automatic check_retired_reset_at_carry();
    int count;
    if (next_serial + 65536 + 64 > board.CAPACITY)
      report_error($sformatf("the scoreboard holds %0d patches, too few for 65535 more after patch %0d", board.CAPACITY,
                             next_serial));
    pulse_core_reset();
    first_access_read(TOP, RETIRED, 32'd0);
    while (next_position < 65535) begin
      count = 65535 - next_position < 4096 ? 65535 - next_position : 4096;
      repeat (count)
        void'(send(spread_engine(), stimulus::random_record(5)));
      drain(8000, "RETIRED up to 0xFFFF");
    end
    ring.check_read(TOP, RETIRED, 32'h0000_FFFF);
    pulse_core_reset();
    first_access_read(TOP, RETIRED, 32'd0);
    for (int i = 0; i < 5; i++)
      void'(send(spread_engine(), stimulus::random_record(5)));
    drain(1000, "after a core reset at RETIRED 0xFFFF");
    ring.check_read(TOP, RETIRED, 32'd5);
    check_counters(1'b1);
  endtask

  task automatic run_reset_core();
    start(1'b0);
    for (int beat = 0; beat < 4; beat++)
      core_reset_at_beat(1'b0, beat * 2 + 1, beat);
    for (int beat = 0; beat < 4; beat++)
      core_reset_at_beat(1'b1, beat * 2, beat);
    check_counters();
    check_retired_reset_at_carry();
    core_reset_sweep(3, 10, 8.9);
    core_reset_sweep(7, 4, 17.9);
    check_domain_error_reset();
    check_drop_after_reset();
    check_kept_credits(8'h08);
    check_kept_credits(8'h61);
  endtask

  task automatic run_reset_ring();
    start(1'b0);
    ring_reset_sweep(0, SCRATCH, 32'h1234_0000, 22, 3.1);
    ring_reset_sweep(TOP, DEST_ENABLE, 32'h0000_00FF, 6, 9.7);
    drain(3000, "traffic under ring resets");
    check_counters();
    check_domain_error_ring_reset();
    check_drop_ring_reset();
  endtask

  task automatic run_reset_both();
    bit          answered;
    logic [47:0] response;
    start(1'b0);
    check_reset_values();
    for (int i = 0; i < 12; i++) begin
      ring.write(i % 8, SCRATCH, 32'hB07B_0000 | 32'(i));
      ring.write(TOP, DEST_ENABLE, 32'h0000_0077);
      feeding = 1'b1;
      core_cycles(20);
      access_with_reset(i % 8, SCRATCH, i % 2 == 1, 32'hB07C_0000 | 32'(i), 0.35 + i * 7.1, 1'b1, 1'b1, answered,
                        response);
      first_access_read(i % 8, SCRATCH, 32'd0);
      ring.check_read(TOP, DEST_ENABLE, 32'h0000_00FF);
      feeding = 1'b1;
      core_cycles(100);
      feeding = 1'b0;
      drain(3000, "after both resets");
      check_retired();
    end
    check_counters();
  endtask

  task automatic run_ring_mode();
    start(1'b1);
    board.strict_order = 1'b1;
    check_scratch_per_station();
    for (int i = 0; i < 600; i++)
      void'(send(spread_engine(), stimulus::random_record(5)));
    drain(4000, "ring mode");
    check_retired();
    board.strict_order = 1'b0;
    core_reset_sweep(2, 6, 11.3);
    ring_reset_sweep(6, SCRATCH, 32'h1234_0006, 6, 11.3);
    drain(3000, "ring mode resets");
    check_counters();
  endtask

  // next_seq is moved close to the end of the tag space, so that the tags of every engine wrap
  task automatic run_wrap();
    start(1'b0);
    board.strict_order = 1'b1;
    tag_base = 65536 - 400;
    ring.write(TOP, NEXT_SEQ, 32'(tag_base));
    for (int i = 0; i < 1200; i++)
      void'(send(spread_engine(), stimulus::random_record(3)));
    drain(6000, "wrap");
    check_counters();
  endtask

  // light load spreads over the destinations
  task automatic check_light_load(int spacing, int count);
    int earlier [8];
    for (int d = 0; d < 8; d++)
      earlier[d] = board.per_destination[d];
    for (int i = 0; i < count; i++) begin
      void'(send(spread_engine(), stimulus::random_record(0)));
      core_cycles(spacing);
    end
    drain(3000, "light load");
    for (int d = 0; d < 8; d++)
      if (board.per_destination[d] - earlier[d] > 2 * count / 8)
        report_error($sformatf("one patch in %0d cycles: destination %0d took %0d of %0d records", spacing, d,
                               board.per_destination[d] - earlier[d], count));
  endtask

  // slice 3 fills to 127 and then 128 entries behind a missing sequence number
  task automatic check_full_queue();
    int missing = next_position;
    int serials [$];
    int taken = 0;
    next_position++;
    for (int i = 0; i < 127; i++)
      serials.push_back(send(3, stimulus::random_record(10)));
    core_cycles(700);
    ring.check_read(3, QUEUE_LEVEL, 32'd127);
    if (hull_ready[3] !== 1'b1)
      report_error("hull_ready[3] is low with 127 entries held");
    for (int i = 0; i < 3; i++)
      serials.push_back(send(3, stimulus::random_record(10)));
    core_cycles(100);
    ring.check_read(3, QUEUE_LEVEL, 32'd128);
    foreach (serials[i])
      if (board.accept_cycle[serials[i]] >= 0)
        taken++;
    if (taken != 128 || hull_ready[3] !== 1'b0 || hull_beat[2*3 +: 2] > 2'd2)
      report_error($sformatf("slice 3 full: %0d patches accepted, hull_ready %b, %0d beats of the next one taken", taken,
                             hull_ready[3], hull_beat[2*3 +: 2]));

    // the missing number arrives from another engine
    begin
      int keep = next_position;
      next_position = missing;
      void'(send(0, stimulus::random_record(0)));
      next_position = keep;
    end
    drain(4000, "full queue");
  endtask

  // one tag on two engines, in the same cycle and three cycles apart
  task automatic check_repeated_tag();
    int tag = (tag_base + next_position) % 65536;
    void'(send(2, stimulus::random_record(0)));
    void'(send(5, stimulus::random_record(0), 0, tag, 1'b1));
    core_cycles(60);
    ring.check_read(TOP, HEAD + 8'd5, {14'd0, 2'b10, 16'(tag)}, 32'h0003_FFFF);
    retire_head(5);

    tag = (tag_base + next_position) % 65536;
    void'(send(6, stimulus::random_record(0)));
    core_cycles(3);
    void'(send(1, stimulus::random_record(0), 0, tag, 1'b1));
    core_cycles(60);
    ring.check_read(TOP, HEAD + 8'd1, {14'd0, 2'b10, 16'(tag)}, 32'h0003_FFFF);
    retire_head(1);
    drain(1000, "repeated tag");
  endtask

  task automatic retire_head(int slice);
    ring.write(TOP, RETIRE_HEAD, 32'(slice));
    forced_retires++;
    core_cycles(10);
    ring.check_read(TOP, HEAD + 8'(slice), 32'd0, 32'h0002_0000);
    ring.check_read(TOP, FORCED_RETIRES, 32'(forced_retires), 32'h0000_FFFF);
  endtask

  // a missing number skipped by a next_seq rewrite, then arriving late
  task automatic check_late_number();
    int late = next_position;
    int late_tag = (tag_base + late) % 65536;
    next_position++;
    skipped++;
    for (int i = 0; i < 6; i++)
      void'(send(i, stimulus::random_record(5)));
    core_cycles(80);
    ring.check_read(TOP, NEXT_SEQ, 32'(late_tag), 32'h0000_FFFF);
    ring.write(TOP, NEXT_SEQ, 32'((late_tag + 1) % 65536));
    drain(1000, "next_seq rewrite");
    void'(send(7, stimulus::random_record(0), 0, late_tag, 1'b1));
    void'(send(7, stimulus::random_record(0)));
    core_cycles(80);
    ring.check_read(TOP, HEAD + 8'd7, {14'd0, 2'b10, 16'(late_tag)}, 32'h0003_FFFF);
    retire_head(7);
    drain(1000, "late number");

    // a forced retire of an empty head changes nothing
    ring.write(TOP, RETIRE_HEAD, 32'd6);
    core_cycles(10);
    ring.check_read(TOP, FORCED_RETIRES, 32'(forced_retires), 32'h0000_FFFF);
  endtask

  // records to each enabled destination every four cycles
  task automatic check_rate(logic [7:0] mask, int count);
    int first = next_serial;
    int previous [8];
    int seen [8];
    ring.write(TOP, DEST_ENABLE, 32'(mask));
    for (int i = 0; i < count; i++)
      void'(send(spread_engine(), stimulus::random_record(0)));
    drain(count * 6 + 1000, "rate");
    for (int d = 0; d < 8; d++) begin
      previous[d] = -1;
      seen[d] = 0;
    end
    for (int serial = first; serial < next_serial; serial++) begin
      int d = board.destination[serial];
      if (d < 0)
        continue;
      if (!mask[d])
        report_error($sformatf("destination %0d got a record while disabled", d));
      seen[d]++;
      if (seen[d] > 16 && seen[d] < count / $countones(mask) - 16 &&
          board.first_beat_cycle[serial] - previous[d] != 4)
        report_error($sformatf("mask 0x%02h: destination %0d records %0d cycles apart in steady traffic", mask, d,
                               board.first_beat_cycle[serial] - previous[d]));
      previous[d] = board.first_beat_cycle[serial];
    end
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
  endtask

  task automatic run_review();
    start(1'b0);
    check_light_load(16, 96);
    check_light_load(4, 256);
    check_rate(8'h01, 240);
    check_rate(8'h0F, 480);
    check_full_queue();
    check_repeated_tag();
    check_late_number();
    check_credit_with_beat();
    check_drop_with_beat();
    check_grant_on_free();
    check_rank_ties();
    check_sram_meeting();
    check_dropped_credits();
    check_counters(1'b1);
    check_early_taken(1);
    check_extra_credits(8'h04);
    check_extra_credits(8'hD2);
    check_held_credits(8'h20);
    check_held_credits(8'h8B);
    check_counters(1'b1);
  endtask

  // smallest sequence number still held at a head, from the HEAD_e registers
  task automatic lowest_head(output int tag, output bit found);
    logic [31:0] head;
    bit          error;
    int          best = 65536;
    found = 1'b0;
    tag = 0;
    for (int e = 0; e < 8; e++) begin
      ring.read(TOP, HEAD + 8'(e), head, error);
      if (!error && head[17] && (int'(head[15:0]) - tag_base + 65536) % 65536 < best) begin
        best = (int'(head[15:0]) - tag_base + 65536) % 65536;
        tag = int'(head[15:0]);
        found = 1'b1;
      end
    end
  endtask

  // a NEXT_SEQ write back to the number just retired must not grant the stale head again
  task automatic check_rewrite_to_retired();
    logic [31:0] value;
    bit          error;
    bit          found;
    int          tag;
    int          missing;
    for (int i = 0; i < 6; i++) begin
      missing = next_position;
      next_position++;
      for (int j = 0; j < 6; j++)
        void'(send((i + 1 + j) % 8, stimulus::random_record(10)));
      core_cycles(60);
      fork
        ring.write(TOP, NEXT_SEQ, 32'((tag_base + missing) % 65536));
        begin
          int keep = next_position;
          core_cycles(38 + 3 * i);
          next_position = missing;
          void'(send((i + 7) % 8, stimulus::random_record(i % 3 == 0 ? 100 : 0)));
          next_position = keep;
        end
      join
      core_cycles(80);

      // resume from the lowest head when the write left next_seq behind
      ring.read(TOP, NEXT_SEQ, value, error);
      lowest_head(tag, found);
      if (found && int'(value[15:0]) != tag)
        ring.write(TOP, NEXT_SEQ, 32'(tag));
      drain(2000, "rewrite to a retired number");
    end
  endtask

  // RETIRE_HEAD of a slice around the grant of its only patch
  task automatic check_retire_after_pop();
    logic [31:0] value;
    bit          error;
    int          forced_before;
    int          serial;
    int          missing;
    for (int i = 0; i < 6; i++) begin
      missing = next_position;
      next_position++;
      void'(send((i + 1) % 8 == 3 ? 4 : (i + 1) % 8, stimulus::random_record(0)));
      core_cycles(60);
      fork
        ring.write(TOP, RETIRE_HEAD, 32'd3);
        begin
          int keep = next_position;
          core_cycles(36 + 3 * i);
          next_position = missing;
          serial = send(3, stimulus::random_record(i % 4 == 0 ? 100 : 0));
          next_position = keep;
        end
      join
      core_cycles(80);
      forced_before = forced_retires;

      // either the patch went through and the retire found no head, or the retire dropped it
      ring.read(TOP, FORCED_RETIRES, value, error);
      if (int'(value[15:0]) == forced_before + 1) begin
        forced_retires++;
        if (board.state[serial] == board.DELIVERED)
          report_error($sformatf("patch %0d was delivered and also dropped by RETIRE_HEAD", serial));
        board.forget(serial);
        ring.check_read(TOP, NEXT_SEQ, 32'((tag_base + missing) % 65536), 32'h0000_FFFF);
        ring.write(TOP, NEXT_SEQ, 32'((tag_base + missing + 1) % 65536));
        skipped++;
      end else if (int'(value[15:0]) != forced_before)
        report_error($sformatf("FORCED_RETIRES moved from %0d to %0d after one RETIRE_HEAD", forced_before,
                               value[15:0]));
      ring.check_read(3, QUEUE_LEVEL, 32'd0);
      drain(2000, "retire after pop");
    end
  endtask

  // one engine supplies every number, so its slice is popped every four cycles
  task automatic check_single_source();
    int first = next_serial;
    int previous = -1;
    for (int i = 0; i < 64; i++)
      void'(send(5, stimulus::random_record(i % 9 == 4 ? 100 : 0)));
    drain(2000, "single source");
    for (int serial = first; serial < next_serial; serial++)
      if (board.state[serial] == board.DELIVERED) begin
        if (previous >= 0 && serial - first > 8 &&
            board.first_beat_cycle[serial] - board.first_beat_cycle[previous] !=
            4 * (board.position[serial] - board.position[previous]))
          report_error($sformatf("single source: positions %0d and %0d have first beats %0d cycles apart",
                                 board.position[previous], board.position[serial],
                                 board.first_beat_cycle[serial] - board.first_beat_cycle[previous]));
        previous = serial;
      end
  endtask

  task automatic run_murphi();
    start(1'b0);
    board.strict_order = 1'b1;
    check_single_source();
    board.strict_order = 1'b0;
    check_rewrite_to_retired();
    check_retire_after_pop();
    check_repeated_tag();
    check_counters();
  endtask

  // timed ring accesses
  // the top registers a request two ring edges after the access starts, and every later station one edge after
  // the station before it
  localparam int TIMED_LEAD = 3;
  real station_edge_ns = 0.0;

  function automatic int station_hops(int station);
    int order [9] = '{TOP, 3, 2, 1, 0, 4, 5, 6, 7};
    foreach (order[i])
      if (order[i] == station)
        return i;
    return 0;
  endfunction

  // rising core edge k, counted from the first one after the station's edge
  function automatic real core_edge_ns(int k);
    real high = real'(int'(period_ns * 500.0)) / 1000.0;
    return high + period_ns * ($floor((station_edge_ns - high) / period_ns) + real'(k));
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns < $realtime)
      report_error($sformatf("timed step at %0.3f ns is already past", time_ns));
    else
      #(time_ns - $realtime);
  endtask

  // a start whose station edge lies at least 100 ps from every core edge
  task automatic plan_access(int station);
    real margin;
    do begin
      @(posedge ring_clk);
      station_edge_ns = $realtime + real'(TIMED_LEAD + 2 + station_hops(station)) * RING_PERIOD_NS;
      margin = station_edge_ns - core_edge_ns(0);
    end while (margin < 0.1 || margin > period_ns - 0.1);
  endtask

  task automatic timed_access(int station, logic [7:0] address, bit write, logic [31:0] data,
                              output logic [47:0] response);
    bit answered;
    fork
      begin
        ring_cycles(TIMED_LEAD);
        ring.access(station, address, write, data, 1'b0, answered, response);
      end
      begin
        wait_until(station_edge_ns - real'(station_hops(station)) * RING_PERIOD_NS - 1.0);
        if (ring_in[VALID_BIT] !== 1'b1 || ring_in[RESPONSE_BIT] !== 1'b0 || ring_in[43:40] !== 4'(station))
          report_error($sformatf("timed request for station %0d is not on ring_in at its planned edge", station));
      end
    join
    if (!answered || response[ERROR_BIT])
      report_error($sformatf("timed access to station %0d address 0x%02h answered %0d with 0x%012h", station,
                             address, answered, response));
  endtask

  // tess_credit of an engine sampled at core edge k alone
  task automatic credit_pulse(int engine, int k);
    wait_until(core_edge_ns(k - 1) + 0.1);
    credit_extra[engine] = 1'b1;
    wait_until(core_edge_ns(k) + 0.1);
    credit_extra[engine] = 1'b0;
  endtask

  // a ring write of 1 to ERRORS bit 2 of a slice against a tess_credit pulse that sets the bit
  // reads first find the pulse whose set falls in the cycle in which an access is performed, and a write met by
  // that pulse must leave the bit set
  localparam int PULSE_FIRST = -2;
  localparam int PULSE_OFFSETS = 7;

  task automatic check_error_clear_meeting(int slice = 4);
    logic [47:0] response;
    logic [31:0] value;
    bit          error;
    bit          seen [PULSE_OFFSETS];
    int          unseen = PULSE_OFFSETS;

    for (int i = 0; i < PULSE_OFFSETS; i++) begin
      ring.write(slice, SLICE_ERRORS, 32'd4);
      plan_access(slice);
      fork
        timed_access(slice, SLICE_ERRORS, 1'b0, 32'd0, response);
        credit_pulse(slice, PULSE_FIRST + i);
      join
      seen[i] = response[2];
      if (!seen[i] && unseen == PULSE_OFFSETS)
        unseen = i;
    end
    for (int i = 0; i < PULSE_OFFSETS; i++)
      if (seen[i] != (i < unseen) || unseen == 0 || unseen == PULSE_OFFSETS)
        report_error($sformatf("ERRORS reads of slice %0d against a set at core edge %0d to %0d show no single step",
                               slice, PULSE_FIRST, PULSE_FIRST + PULSE_OFFSETS - 1));
    $display("%t: slice %0d performs a ring access in the cycle of a set by a credit at core edge %0d", $realtime,
             slice, PULSE_FIRST + unseen);

    for (int i = 0; i < PULSE_OFFSETS; i++) begin
      credit_inject[slice] = 1;
      core_cycles(10);
      plan_access(slice);
      fork
        timed_access(slice, SLICE_ERRORS, 1'b1, 32'd4, response);
        credit_pulse(slice, PULSE_FIRST + i);
      join
      ring.read(slice, SLICE_ERRORS, value, error);
      if (error || value[2] != (i >= unseen))
        report_error($sformatf("ERRORS bit 2 of slice %0d reads %0d after a clear against a set at core edge %0d, expected %0d",
                               slice, value[2], PULSE_FIRST + i, i >= unseen));
    end
    ring.write(slice, SLICE_ERRORS, 32'd4);
    ring.check_read(slice, SLICE_ERRORS, expected_errors(slice));
  endtask

  // a live patch from engine 1 into its empty slice, queued just after core edge k
  task automatic patch_at(int k, output int serial);
    wait_until(core_edge_ns(k) + 0.1);
    serial = send(1, stimulus::random_record(0));
  endtask

  // ring writes to the top against the grant of that patch
  // NEXT_SEQ reads first find the patch whose grant falls in the cycle in which a top access is performed
  localparam int PATCH_FIRST = -9;
  localparam int PATCH_OFFSETS = 7;

  task automatic check_sequencer_meetings();
    logic [47:0] response;
    logic [31:0] value;
    bit          error;
    int          serial;
    int          stray;
    int          tag;
    int          unseen = PATCH_OFFSETS;
    int          forced_before;

    for (int i = 0; i < PATCH_OFFSETS; i++) begin
      tag = (tag_base + next_position) % 65536;
      plan_access(TOP);
      fork
        timed_access(TOP, NEXT_SEQ, 1'b0, 32'd0, response);
        patch_at(PATCH_FIRST + i, serial);
      join
      drain(500, "next_seq read");
      if (response[15:0] == 16'(tag) && unseen == PATCH_OFFSETS)
        unseen = i;
      if (response[15:0] != (i < unseen ? 16'(tag + 1) : 16'(tag)))
        report_error($sformatf("NEXT_SEQ read against a patch at core edge %0d gave %0d, tag %0d", PATCH_FIRST + i,
                               response[15:0], tag));
    end
    if (unseen == 0 || unseen == PATCH_OFFSETS)
      report_error("NEXT_SEQ reads against a grant show no step");
    $display("%t: the top performs a ring access in the cycle of the grant of a patch at core edge %0d", $realtime,
             PATCH_FIRST + unseen);

    // NEXT_SEQ rewritten with its own value, so that a grant held back by the write follows one cycle later
    for (int i = unseen - 2; i <= unseen + 2; i++) begin
      tag = (tag_base + next_position) % 65536;
      plan_access(TOP);
      fork
        timed_access(TOP, NEXT_SEQ, 1'b1, 32'(tag), response);
        patch_at(PATCH_FIRST + i, serial);
      join
      drain(500, "next_seq write");
      ring.read(TOP, NEXT_SEQ, value, error);
      if (error || value[15:0] != (i > unseen ? 16'(tag + 1) : 16'(tag)))
        report_error($sformatf("NEXT_SEQ reads %0d after a write of %0d against a patch at core edge %0d, expected %0d",
                               value[15:0], tag, PATCH_FIRST + i, i > unseen ? tag + 1 : tag));
      if (value[15:0] == 16'(tag))
        ring.write(TOP, NEXT_SEQ, 32'((tag + 1) % 65536));
    end

    // DEST_ENABLE moved from destination 0 to destination 1
    ring.write(TOP, DEST_ENABLE, 32'h0000_0001);
    for (int i = unseen - 2; i <= unseen + 2; i++) begin
      plan_access(TOP);
      fork
        timed_access(TOP, DEST_ENABLE, 1'b1, 32'h0000_0002, response);
        patch_at(PATCH_FIRST + i, serial);
      join
      drain(500, "dest_enable write");
      if (board.destination[serial] != (i > unseen ? 1 : 0))
        report_error($sformatf("patch at core edge %0d went to destination %0d against a DEST_ENABLE write, expected %0d",
                               PATCH_FIRST + i, board.destination[serial], i > unseen ? 1 : 0));
      ring.write(TOP, DEST_ENABLE, 32'h0000_0001);
    end
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);

    // RETIRE_HEAD of slice 1, whose patch is followed by a stray one that waits at the head
    for (int i = unseen - 3; i <= unseen + 2; i++) begin
      tag = (tag_base + next_position) % 65536;
      ring.read(TOP, FORCED_RETIRES, value, error);
      forced_before = int'(value[15:0]);
      plan_access(TOP);
      fork
        timed_access(TOP, RETIRE_HEAD, 1'b1, 32'd1, response);
        begin
          patch_at(PATCH_FIRST + i, serial);
          stray = send(1, stimulus::random_record(0), 0, (tag + 20000) % 65536, 1'b1);
        end
      join
      core_cycles(60);
      ring.read(TOP, FORCED_RETIRES, value, error);
      if (i == unseen + 1) begin
        if (int'(value[15:0]) != forced_before + 1 || board.state[serial] == board.DELIVERED)
          report_error($sformatf("RETIRE_HEAD in the cycle of the grant: FORCED_RETIRES %0d to %0d, patch %0d %s",
                                 forced_before, value[15:0], serial, board.state[serial].name()));
        ring.check_read(TOP, NEXT_SEQ, 32'(tag), 32'h0000_FFFF);
        ring.check_read(TOP, HEAD + 8'd1, {14'd0, 2'b10, 16'((tag + 20000) % 65536)}, 32'h0003_FFFF);
        board.forget(serial);
        stray_by_engine[1]++;
        forced_retires++;
        skipped++;
        ring.write(TOP, NEXT_SEQ, 32'((tag + 1) % 65536));
        retire_head(1);
      end else if (i <= unseen) begin
        if (int'(value[15:0]) != forced_before + 1 || board.state[serial] != board.DELIVERED)
          report_error($sformatf("RETIRE_HEAD after the grant of a patch at core edge %0d: FORCED_RETIRES %0d to %0d, patch %0d %s",
                                 PATCH_FIRST + i, forced_before, value[15:0], serial, board.state[serial].name()));
        ring.check_read(TOP, HEAD + 8'd1, 32'd0, 32'h0002_0000);
        forced_retires++;
      end else begin
        if (int'(value[15:0]) != forced_before || board.state[serial] != board.DELIVERED)
          report_error($sformatf("RETIRE_HEAD before a patch at core edge %0d: FORCED_RETIRES %0d to %0d, patch %0d %s",
                                 PATCH_FIRST + i, forced_before, value[15:0], serial, board.state[serial].name()));
        retire_head(1);
      end
      drain(500, "retire_head write");
    end

    // the stray tags ran ahead of the later ones
    ring.write(1, SLICE_ERRORS, 32'd1);
  endtask

  // a second request that reaches slice 5 while it performs the first
  task automatic check_access_to_busy_station();
    logic [31:0] value;
    bit          error;
    int          refusal_cycles;
    ring.check_error(9, SCRATCH, 1'b0);
    refusal_cycles = ring.captured_after;
    ring.write(5, SCRATCH, 32'h0B5E_0001);
    ring.access_pair(request_flit(5, SCRATCH, 1'b0, 32'd0), request_flit(5, SCRATCH, 1'b1, 32'h0B5E_0002), 40);
    if (ring.pair_responses.size() != 2 ||
        ring.pair_responses[0] !== {4'b1111, 4'd5, SCRATCH, 32'd0} ||
        ring.pair_responses[1] !== {4'b1100, 4'd5, SCRATCH, 32'h0B5E_0001})
      report_error($sformatf("two requests at busy slice 5 gave %0d responses, first 0x%012h", ring.pair_responses.size(),
                             ring.pair_responses.size() > 0 ? ring.pair_responses[0] : 48'd0));
    else if (ring.pair_after[0] != refusal_cycles)
      report_error($sformatf("the refusal of the second request left %0d ring cycles after it, a refusal takes %0d",
                             ring.pair_after[0], refusal_cycles));
    ring.read(5, SCRATCH, value, error);
    if (error || value !== 32'h0B5E_0001)
      report_error($sformatf("the refused write to slice 5 left SCRATCH at 0x%08h", value));
  endtask

  // a second request follows the first to slice 5 after 1 to 24 ring cycles. One gap puts it at the station while the
  // response waits for an idle slot, the last cycle in which the station is still busy.
  task automatic check_request_behind_response();
    logic [47:0] read_response;
    logic [47:0] refusal;
    logic [47:0] write_response;
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    int          refused = 0;
    int          performed = 0;
    for (int gap = 1; gap <= 24; gap++) begin
      ring.write(5, SCRATCH, 32'h0C0D_0000 + 32'(gap));
      read_response = {4'b1100, 4'd5, SCRATCH, 32'h0C0D_0000 + 32'(gap)};
      refusal = {4'b1111, 4'd5, SCRATCH, 32'd0};
      write_response = {4'b1110, 4'd5, SCRATCH, 32'h0C0E_0000 + 32'(gap)};
      ring.access_pair(request_flit(5, SCRATCH, 1'b0, 32'd0), request_flit(5, SCRATCH, 1'b1, write_response[31:0]),
                       60, gap);
      expected = read_response[31:0];
      if (ring.pair_responses.size() == 2 && ring.pair_responses[0] === refusal &&
          ring.pair_responses[1] === read_response)
        refused++;
      else if (ring.pair_responses.size() == 2 && ring.pair_responses[0] === read_response &&
               ring.pair_responses[1] === write_response) begin
        performed++;
        expected = write_response[31:0];
      end else
        report_error($sformatf("second request %0d ring cycles behind the first at slice 5 gave %0d responses, first 0x%012h, last 0x%012h",
                               gap, ring.pair_responses.size(),
                               ring.pair_responses.size() > 0 ? ring.pair_responses[0] : 48'd0,
                               ring.pair_responses.size() > 0 ? ring.pair_responses[$] : 48'd0));
      ring.read(5, SCRATCH, value, error);
      if (error || value !== expected)
        report_error($sformatf("second request %0d ring cycles behind the first left SCRATCH of slice 5 at 0x%08h, expected 0x%08h",
                               gap, value, expected));
    end
    if (refused == 0 || performed == 0)
      report_error($sformatf("the sweep of second requests at slice 5 gave %0d refusals and %0d performed writes",
                             refused, performed));
  endtask

  // requests that reach a station while it sees its core in reset
  task automatic check_access_in_reset();
    bit          answered;
    logic [47:0] response;
    int          refusal_cycles;
    int          stations [3] = '{3, 7, TOP};
    realtime     release_time;

    // the top refuses station 9 at once, which sets the time of a refusal
    ring.check_error(9, SCRATCH, 1'b0);
    refusal_cycles = ring.captured_after;

    $display("%t: rst_n asserted", $realtime);
    rst_n <= 1'b0;
    core_fall_edges = 0;
    core_cycles(2);
    restart_sequence();
    ring_cycles(RESET_RING_CYCLES);
    foreach (stations[i]) begin
      ring.access(stations[i], stations[i] == TOP ? NEXT_SEQ : SCRATCH, i == 1, 32'h0D0D_0000, 1'b0, answered,
                  response);
      if (!answered || !response[ERROR_BIT] || ring.captured_after != refusal_cycles || rst_n !== 1'b0)
        report_error($sformatf("access to station %0d in core reset: answered %0d with 0x%012h after %0d ring cycles, a refusal takes %0d",
                               stations[i], answered, response, ring.captured_after, refusal_cycles));
    end

    release_time = $realtime;
    while (near_edge(release_time))
      release_time += 0.004;
    #(release_time - $realtime);
    rst_n = 1'b1;
    first_access_read(7, SCRATCH, 32'd0);
    ring.check_read(TOP, NEXT_SEQ, 32'd0);
  endtask

  // tess_credit in the cycles of beats to destination 6, then the eight beats that its count allows
  int credit_beat_cycles = 0;
  bit credit_beat_watch = 1'b0;

  always @(posedge engine_clk)
    if (credit_beat_watch && tess_valid[6] && tess_credit[6])
      credit_beat_cycles++;

  task automatic check_credit_with_beat();
    int      earlier;
    int      serial;
    realtime edge_time;

    ring.write(TOP, DEST_ENABLE, 32'h0000_0040);
    credit_beat_cycles = 0;
    credit_beat_watch = 1'b1;
    repeat (24)
      void'(send(spread_engine(), stimulus::random_record(0)));
    drain(2000, "credits with beats");
    credit_beat_watch = 1'b0;
    if (credit_beat_cycles == 0)
      report_error("no tess_credit pulse of destination 6 came in the cycle of a beat");
    tess_hold[6] = 1'b1;
    earlier = int'(beats_received[32*6 +: 32]);
    repeat (3)
      void'(send(spread_engine(), stimulus::random_record(0)));
    core_cycles(200);
    if (int'(beats_received[32*6 +: 32]) - earlier != 8)
      report_error($sformatf("after %0d credits that met beats, tessellator 6 got %0d beats against 8 credits",
                             credit_beat_cycles, int'(beats_received[32*6 +: 32]) - earlier));
    tess_hold[6] = 1'b0;
    drain(1000, "credit count");
    ring.check_read(6, SLICE_ERRORS, expected_errors(6));

    // a credit while all eight are held, sampled two cycles before beat 0 of a record appears
    tess_hold[6] = 1'b1;
    earlier = int'(beats_received[32*6 +: 32]);
    @(posedge engine_clk);
    edge_time = $realtime;
    #0.1;
    serial = send(2, stimulus::random_record(0));
    void'(send(3, stimulus::random_record(0)));
    void'(send(4, stimulus::random_record(0)));
    fork
      begin
        wait_until(edge_time + 14.0 * period_ns + 0.1);
        credit_extra[6] = 1'b1;
        wait_until(edge_time + 15.0 * period_ns + 0.1);
        credit_extra[6] = 1'b0;
      end
      begin
        wait_until(edge_time + 16.0 * period_ns - 0.2);
        if (tess_valid[6] !== 1'b0)
          report_error("tess_valid[6] rose before the credit was counted");
        wait_until(edge_time + 17.0 * period_ns - 0.2);
        if (tess_valid[6] !== 1'b1)
          report_error("beat 0 of the record did not come two cycles after the credit");
      end
    join
    core_cycles(200);
    if (int'(beats_received[32*6 +: 32]) - earlier != 8)
      report_error($sformatf("a credit at the count of 8 in the cycle of a beat: tessellator 6 got %0d beats, expected 8",
                             int'(beats_received[32*6 +: 32]) - earlier));
    ring.check_read(6, SLICE_ERRORS, 32'd4, 32'h0000_0007);
    tess_hold[6] = 1'b0;
    drain(1000, "credit at eight");
    ring.write(6, SLICE_ERRORS, 32'd4);
    ring.check_read(6, SLICE_ERRORS, expected_errors(6));
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
  endtask

  // destination 0 alone, whose record credits stay at 0 while every grant spends the credit freed in its cycle
  task automatic check_grant_on_free();
    int first = next_serial;
    int read_start;
    int read_end;
    ring.write(TOP, DEST_ENABLE, 32'h0000_0001);
    repeat (96)
      void'(send(spread_engine(), stimulus::random_record(0)));
    core_cycles(120);
    read_start = int'(cycle);
    ring.check_read(TOP, CREDITS + 8'd0, 32'd0, 32'h0000_0003);
    read_end = int'(cycle);
    drain(2000, "grant on free");
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);

    // beat 0 of each record comes 9 cycles after the last beat of the record three before it
    for (int serial = first + 16; serial < next_serial - 4; serial++)
      if (board.first_beat_cycle[serial] - (board.first_beat_cycle[serial - 3] + 3) != 9)
        report_error($sformatf("destination 0 alone: record %0d starts %0d cycles after the last beat of record %0d",
                               serial, board.first_beat_cycle[serial] - board.first_beat_cycle[serial - 3] - 3,
                               serial - 3));
    if (board.first_beat_cycle[first + 16] > read_start || board.first_beat_cycle[next_serial - 5] < read_end)
      report_error("the CREDITS_0 read fell outside the steady stream");
  endtask

  // records of equal work to every destination in turn, from the one after the last granted
  function automatic record_t equal_work_record();
    record_t raw = stimulus::random_record(0);
    raw[3:0] = {2'(INTEGER), 2'(QUAD)};
    for (int i = 0; i < 6; i++)
      raw = set_dword(raw, FACTOR0 + i, TWO);
    return raw;
  endfunction

  task automatic check_rank_ties();
    int serials [16];
    ring.write(TOP, DEST_ENABLE, 32'h0000_0008);
    void'(send(spread_engine(), stimulus::random_record(0)));
    drain(500, "last grant to 3");
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
    for (int d = 0; d < 8; d++)
      ring.check_read(TOP, WORK + 8'(d), 32'd0, 32'h0000_FFFF);
    for (int e = 0; e < 8; e++)
      tess_hold[e] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      serials[i] = send(spread_engine(), equal_work_record());
      core_cycles(16);
      if (i == 7)
        for (int d = 0; d < 8; d++)
          ring.check_read(TOP, WORK + 8'(d), 32'd4, 32'h0000_FFFF);
    end
    core_cycles(40);
    for (int e = 0; e < 8; e++)
      tess_hold[e] = 1'b0;
    drain(1000, "rank ties");
    for (int i = 0; i < 16; i++)
      if (board.destination[serials[i]] != (4 + i) % 8)
        report_error($sformatf("record %0d of equal work went to destination %0d, expected %0d", i,
                               board.destination[serials[i]], (4 + i) % 8));
  endtask

  // a record written to slice 2's SRAMs around the cycle in which its following head is read
  // slice 2 holds two patches behind a missing number from engine 5, and its third patch ends m + 7 + j edges
  // after the missing one, where edge m + 7 writes it in the cycle of the read
  task automatic check_sram_meeting();
    int      missing;
    realtime edge_time;
    for (int j = -3; j <= 3; j++) begin
      if ((sent_by_engine[2] + 2) % 64 == 0) begin
        void'(send(2, stimulus::random_record(100)));
        drain(500, "sram padding");
      end
      missing = next_position;
      next_position++;
      void'(send(2, stimulus::random_record(0)));
      void'(send(2, stimulus::random_record(0)));
      core_cycles(40);
      @(posedge engine_clk);
      edge_time = $realtime;
      #0.1;
      begin
        int keep = next_position;
        next_position = missing;
        void'(send(5, stimulus::random_record(0)));
        next_position = keep;
      end
      wait_until(edge_time + real'(7 + j) * period_ns + 0.1);
      void'(send(2, stimulus::random_record(0)));
      drain(500, "sram read and write");
    end
  endtask

  // reserved domain
  function automatic record_t reserved_record(int mode);
    record_t raw = stimulus::random_record(0);
    raw[3:0] = {2'(mode), 2'(RESERVED)};
    return raw;
  endfunction

  // zeros and nans in F0 to F3, which would cull a patch of any other domain
  function automatic record_t reserved_zero_record(int mode);
    logic [31:0] values [4] = '{32'h0000_0000, 32'h8000_0000, 32'h7FC0_0000, 32'hFF80_0001};
    record_t     raw = reserved_record(mode);
    for (int i = 0; i < 4; i++)
      raw = set_dword(raw, FACTOR0 + i, values[random_range(0, 3)]);
    return raw;
  endfunction

  task automatic check_errors_of_every_slice();
    for (int e = 0; e < 8; e++)
      ring.check_read(e, SLICE_ERRORS, expected_errors(e));
  endtask

  // patches of domains 0 to 2, live or culled, leave bit 3 clear, and a reserved patch of each mode sets it in its
  // own slice alone
  task automatic check_domain_error_map();
    int          order [8];
    int          swap;
    int          j;
    logic [31:0] without_bits [4] = '{32'h0000_0000, 32'h0000_0003, 32'hFFFF_FFF3, 32'hFFFF_FFF0};
    record_t     raw;

    for (int e = 0; e < 8; e++)
      clear_domain_error(e);
    for (int i = 0; i < 320; i++) begin
      raw = stimulus::random_record(50);
      if (raw[1:0] == 2'(RESERVED))
        raw[1:0] = 2'(random_range(QUAD, ISOLINE));
      void'(send(spread_engine(), raw));
    end
    drain(3000, "domains 0 to 2");
    check_errors_of_every_slice();

    for (int mode = 0; mode < 4; mode++) begin
      for (int i = 0; i < 8; i++)
        order[i] = i;
      for (int i = 7; i > 0; i--) begin
        j = random_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) begin
        void'(send(order[i], reserved_record(mode)));
        drain(500, "reserved domain");
        check_errors_of_every_slice();
      end

      // A write without bit 3 leaves it, and a write with it clears that slice alone. In mode 0 bit 2 is set
      // beside it by a credit at the count of 8.
      if (mode == 0) begin
        for (int e = 0; e < 8; e++)
          credit_inject[e] = 1;
        core_cycles(20);
      end
      foreach (order[i]) begin
        ring.write(order[i], SLICE_ERRORS, without_bits[mode]);
        ring.check_read(order[i], SLICE_ERRORS, mode == 0 ? 32'd12 : 32'd8);
        ring.write(order[i], SLICE_ERRORS, mode == 3 ? 32'hFFFF_FFFF : 32'd8);
        reserved_seen[order[i]] = 1'b0;
        ring.check_read(order[i], SLICE_ERRORS, mode == 0 ? 32'd4 : 32'd0);
        if (mode == 0) begin
          ring.write(order[i], SLICE_ERRORS, 32'd4);
          ring.check_read(order[i], SLICE_ERRORS, 32'd0);
        end
      end
    end
    check_errors_of_every_slice();
  endtask

  // a reserved patch with zeros and nans in F0 to F3 is culled and counted once, retires its number and sets bit 3
  task automatic check_reserved_cull();
    for (int e = 0; e < 8; e++) begin
      void'(send(e, reserved_zero_record(e % 4)));
      drain(500, "reserved patch with zero factors");
      ring.check_read(e, PATCHES_CULLED, 32'(culled_by_engine[e]));
      ring.check_read(e, RECORDS_SENT, 32'(sent_by_engine[e] - culled_by_engine[e] - stray_by_engine[e]));
      ring.check_read(e, SLICE_ERRORS, 32'd8);
      check_retired();
      clear_domain_error(e);
    end
  endtask

  // a ring write of 8 to ERRORS of slice 4 against the acceptance of a reserved patch from engine 4
  // reads of ERRORS and of PATCHES_IN find the patch whose acceptance falls in the cycle of the access, which must
  // be the same for both, and a clear met by that acceptance must leave bit 3 set
  localparam int ACCEPT_FIRST = -6;
  localparam int ACCEPT_OFFSETS = 7;

  task automatic reserved_at(int k, int mode);
    wait_until(core_edge_ns(k) + 0.1);
    void'(send(4, reserved_record(mode)));
  endtask

  task automatic check_domain_error_meeting();
    logic [47:0] response;
    logic [31:0] value;
    logic [31:0] earlier;
    bit          error;
    bit          seen [ACCEPT_OFFSETS];
    bit          counted [ACCEPT_OFFSETS];
    int          unseen = ACCEPT_OFFSETS;
    int          uncounted = ACCEPT_OFFSETS;

    for (int i = 0; i < ACCEPT_OFFSETS; i++) begin
      clear_domain_error(4);
      plan_access(4);
      fork
        timed_access(4, SLICE_ERRORS, 1'b0, 32'd0, response);
        reserved_at(ACCEPT_FIRST + i, i % 4);
      join
      drain(500, "errors read");
      seen[i] = response[3];
      if (!seen[i] && unseen == ACCEPT_OFFSETS)
        unseen = i;
    end

    for (int i = 0; i < ACCEPT_OFFSETS; i++) begin
      earlier = 32'(sent_by_engine[4]);
      plan_access(4);
      fork
        timed_access(4, PATCHES_IN, 1'b0, 32'd0, response);
        reserved_at(ACCEPT_FIRST + i, i % 4);
      join
      drain(500, "patches_in read");
      if (response[31:0] !== earlier && response[31:0] !== earlier + 32'd1)
        report_error($sformatf("PATCHES_IN of slice 4 read %0d against a patch at core edge %0d, %0d before it",
                               response[31:0], ACCEPT_FIRST + i, earlier));
      counted[i] = response[31:0] === earlier + 32'd1;
      if (!counted[i] && uncounted == ACCEPT_OFFSETS)
        uncounted = i;
    end

    for (int i = 0; i < ACCEPT_OFFSETS; i++)
      if (seen[i] != (i < unseen) || counted[i] != (i < uncounted) || unseen != uncounted || unseen == 0 ||
          unseen == ACCEPT_OFFSETS)
        report_error($sformatf("slice 4 reads against a reserved patch at core edge %0d to %0d: ERRORS bit 3 steps at offset %0d, PATCHES_IN at %0d, not one single step",
                               ACCEPT_FIRST, ACCEPT_FIRST + ACCEPT_OFFSETS - 1, unseen, uncounted));
    $display("%t: slice 4 performs a ring access in the cycle of the acceptance of a patch at core edge %0d",
             $realtime, ACCEPT_FIRST + unseen);

    for (int i = 0; i < ACCEPT_OFFSETS; i++) begin
      plan_access(4);
      fork
        timed_access(4, SLICE_ERRORS, 1'b1, 32'd8, response);
        reserved_at(ACCEPT_FIRST + i, i % 4);
      join
      drain(500, "errors clear");
      ring.read(4, SLICE_ERRORS, value, error);
      if (error || value[3] != (i >= unseen))
        report_error($sformatf("ERRORS bit 3 of slice 4 reads %0d after a clear against a reserved patch at core edge %0d, expected %0d",
                               value[3], ACCEPT_FIRST + i, i >= unseen));
      clear_domain_error(4);
    end
    ring.check_read(4, SLICE_ERRORS, expected_errors(4));
  endtask

  // a core reset clears bit 3, and a reserved patch offered at the release is taken at the first edges with
  // hull_ready and sets it before the first permitted ring access
  task automatic check_domain_error_reset();
    void'(send(5, reserved_record(POW2)));
    drain(500, "reserved patch before a core reset");
    ring.check_read(5, SLICE_ERRORS, 32'd8);
    pulse_core_reset();
    void'(send(2, reserved_record(FRACTIONAL_ODD)));
    do begin
      @(negedge engine_clk);
      #0.1;
    end while (hull_ready[2] !== 1'b1);
    if (hull_valid[2] !== 1'b1 || hull_beat[2*2 +: 2] !== 2'd0)
      report_error("the reserved patch was not offered at the first edge with hull_ready[2] after the core reset");
    first_access_read(2, SLICE_ERRORS, 32'd8);
    ring.check_read(5, SLICE_ERRORS, 32'd0);
    ring.check_read(2, PATCHES_IN, 32'd1);
    ring.check_read(2, PATCHES_CULLED, 32'd1);
    check_retired();
    clear_domain_error(2);
    ring.check_read(2, SLICE_ERRORS, 32'd0);
  endtask

  // a ring reset alone leaves bit 3, and a reserved patch accepted while the ring reset is in effect sets it
  task automatic check_domain_error_ring_reset();
    clear_domain_error(0);
    clear_domain_error(7);
    void'(send(0, reserved_record(INTEGER)));
    drain(500, "reserved patch before a ring reset");
    ring.check_read(0, SLICE_ERRORS, 32'd8);
    ring.check_read(7, SLICE_ERRORS, 32'd0);
    fork
      pulse_ring_reset();
      begin
        ring_cycles(RING_RESET_ENTRY_CYCLES - 2);
        void'(send(7, reserved_record(FRACTIONAL_EVEN)));
        @(posedge accepted[7]);
        if (ring_rst_n !== 1'b0)
          report_error("the reserved patch of engine 7 was accepted after the ring reset ended");
      end
    join
    wait_first_flit();
    ring.check_read(0, SLICE_ERRORS, 32'd8);
    ring.check_read(7, SLICE_ERRORS, 32'd8);
    ring.check_read(7, PATCHES_IN, 32'(sent_by_engine[7]));
    clear_domain_error(0);
    clear_domain_error(7);
    ring.check_read(0, SLICE_ERRORS, 32'd0);
    ring.check_read(7, SLICE_ERRORS, 32'd0);
  endtask

  // dropped credits
  task automatic clear_drop_error(int e);
    ring.write(e, SLICE_ERRORS, 32'd4);
    drop_seen[e] = 1'b0;
  endtask

  task automatic check_work(int d, int expected, string when);
    logic [31:0] value;
    bit          error;
    ring.read(TOP, WORK + 8'(d), value, error);
    if (error || value[15:0] !== 16'(expected))
      report_error($sformatf("WORK_%0d reads %0d %s, expected %0d", d, value[15:0], when, expected));
  endtask

  // a burst of extra credits from tessellator d, with d left out of the grants so that its count stays at 8
  task automatic drop_credits(int d, int count, logic [7:0] enabled = 8'hFF);
    int waited = 0;
    ring.write(TOP, DEST_ENABLE, 32'(enabled & ~(8'd1 << d)));
    core_cycles(20);
    drop_burst[d] = count;
    while (drop_burst[d] > 0 && waited < 200) begin
      @(posedge engine_clk);
      waited++;
    end
    if (drop_burst[d] > 0)
      report_error($sformatf("tessellator %0d found no idle cycle for %0d extra credits", d, count));
    core_cycles(count + 4);
    drop_seen[d] = 1'b1;
    ring.write(TOP, DEST_ENABLE, 32'(enabled));
  endtask

  // Destination d alone takes three records while its tessellator holds every beat, so exactly eight beats come if
  // its count was 8. WORK_d must fall by the first record's work at that record's fourth credit and not at its
  // third. With drop_at_first_beat a credit meets the spend of beat 0 at the count of 8, and it must change neither
  // count.
  task automatic check_credit_return(int d, bit drop_at_first_beat = 1'b0);
    int      serials [3];
    int      work [3];
    int      earlier;
    realtime edge_time;

    ring.write(TOP, DEST_ENABLE, 32'd1 << d);
    tess_hold[d] = 1'b1;
    earlier = int'(beats_received[32*d +: 32]);
    @(posedge engine_clk);
    edge_time = $realtime;
    #0.1;
    for (int i = 0; i < 3; i++)
      serials[i] = send((d + 1 + i) % 8, stimulus::random_record(0));
    if (drop_at_first_beat) begin
      fork
        begin
          wait_until(edge_time + 14.0 * period_ns + 0.1);
          credit_extra[d] = 1'b1;
          wait_until(edge_time + 15.0 * period_ns + 0.1);
          credit_extra[d] = 1'b0;
        end
        begin
          wait_until(edge_time + 16.0 * period_ns - 0.2);
          if (tess_valid[d] !== 1'b0)
            report_error($sformatf("tess_valid[%0d] rose before the extra credit was counted", d));
          wait_until(edge_time + 17.0 * period_ns - 0.2);
          if (tess_valid[d] !== 1'b1)
            report_error($sformatf("beat 0 of the record to destination %0d did not come two cycles after the extra credit",
                                   d));
        end
      join
      drop_seen[d] = 1'b1;
    end
    core_cycles(200);
    if (int'(beats_received[32*d +: 32]) - earlier != 8)
      report_error($sformatf("tessellator %0d got %0d beats against 8 credits, extra credit %0d", d,
                             int'(beats_received[32*d +: 32]) - earlier, drop_at_first_beat));
    for (int i = 0; i < 3; i++)
      work[i] = board.work[serials[i]];

    check_work(d, work[0] + work[1] + work[2], "with every beat held");
    tess_take_limit[d] = 3;
    tess_hold[d] = 1'b0;
    core_cycles(40);
    check_work(d, work[0] + work[1] + work[2], "with three credits of the first record back");
    tess_take_limit[d] = 1;
    core_cycles(40);
    check_work(d, work[1] + work[2], "with the four credits of the first record back");
    tess_take_limit[d] = -1;
    drain(1000, "credit return");
    check_work(d, 0, "at idle");
    ring.check_read(TOP, CREDITS + 8'(d), 32'(RECORD_CREDITS), 32'h0000_0003);
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
  endtask

  // a credit at the count of 8 in the cycle of a beat
  task automatic check_drop_with_beat();
    check_credit_return(3, 1'b1);
    ring.check_read(3, SLICE_ERRORS, expected_errors(3));
    clear_drop_error(3);
  endtask

  // bursts of one, four and five dropped credits on every slice in mid-traffic, after which the records go on in
  // order and every slice's beat and record returns come out as if none had been sent
  task automatic check_dropped_credits();
    int counts [3] = '{1, 4, 5};

    board.strict_order = 1'b1;
    feeding = 1'b1;
    core_cycles(100);
    for (int d = 0; d < 8; d++) begin
      foreach (counts[i]) begin
        drop_credits(d, counts[i]);
        core_cycles(60);
      end
      if (d == 3)
        for (int e = 0; e < 8; e++)
          ring.check_read(e, SLICE_ERRORS, expected_errors(e), 32'h0000_0004);
    end
    feeding = 1'b0;
    drain(3000, "dropped credits");
    board.strict_order = 1'b0;

    check_counters(1'b1);
    check_credit_return(0);
    check_credit_return(5);
    for (int e = 0; e < 8; e++)
      clear_drop_error(e);
  endtask

  // the meeting of a dropped credit with a clearing write, after which slice 6 returns its credits as if the
  // sweep's 21 extra credits had never come
  task automatic check_drop_clear_meeting();
    check_error_clear_meeting(6);
    check_credit_return(6);
  endtask

  // tess_credit of slice e from the release of a core reset to edge 4, while the slice is still in reset, and with
  // late once more at edge 6, the first edge at which the slice must take it and drop it
  task automatic credit_after_release(int e, bit late);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    credit_extra[e] = 1'b1;
    wait (core_edges_high == 4);
    #0.1;
    credit_extra[e] = 1'b0;
    if (late) begin
      wait (core_edges_high == 5);
      #0.1;
      credit_extra[e] = 1'b1;
      wait (core_edges_high == 6);
      #0.1;
      credit_extra[e] = 1'b0;
    end
  endtask

  // core resets in mid-traffic with credits at the release, on slice 2 within the reset alone and on slice 5 also
  // just after it
  task automatic check_drop_after_reset();
    int slices [2] = '{2, 5};
    for (int i = 0; i < 2; i++) begin
      feeding = 1'b1;
      core_cycles(150);
      feeding = 1'b0;
      fork
        pulse_core_reset();
        credit_after_release(slices[i], i == 1);
      join
      first_access_read(slices[i], SLICE_ERRORS, i == 1 ? 32'd4 : 32'd0);
      drop_seen[slices[i]] = i == 1;
      check_credit_return(slices[i]);
      check_counters(1'b1);
      clear_drop_error(slices[i]);
    end
  endtask

  // credits dropped in mid-traffic on slice 0 before a ring reset and on slice 7 while it is in effect
  task automatic check_drop_ring_reset();
    int waited = 0;

    feeding = 1'b1;
    core_cycles(100);
    drop_credits(0, 4);
    ring.write(TOP, DEST_ENABLE, 32'h0000_007F);
    core_cycles(20);
    fork
      pulse_ring_reset();
      begin
        ring_cycles(2);
        drop_burst[7] = 5;
        while (drop_burst[7] > 0 && waited < 20) begin
          @(posedge engine_clk);
          waited++;
        end
        core_cycles(9);
        if (drop_burst[7] > 0 || ring_rst_n !== 1'b0)
          report_error("the extra credits of tessellator 7 were not all sent while the ring reset was in effect");
      end
    join
    drop_seen[7] = 1'b1;
    wait_first_flit();
    ring.check_read(0, SLICE_ERRORS, 32'd4, 32'h0000_0004);
    ring.check_read(7, SLICE_ERRORS, 32'd4, 32'h0000_0004);
    ring.check_read(TOP, DEST_ENABLE, 32'h0000_007F);
    ring.write(TOP, DEST_ENABLE, 32'h0000_00FF);
    core_cycles(200);
    feeding = 1'b0;
    drain(3000, "dropped credits and a ring reset");

    check_counters(1'b1);
    check_credit_return(7);
    clear_drop_error(0);
    clear_drop_error(7);
  endtask

  // credits that do not match the beats taken

  // work of the last record delivered to d since the last core reset
  function automatic int last_record_work(int d);
    int last = -1;
    for (int i = first_serial; i < next_serial; i++)
      if (board.destination[i] == d && (last < 0 || board.position[i] > board.position[last]))
        last = i;
    return last < 0 ? 0 : board.work[last];
  endfunction

  task automatic wait_for_knobs(logic [7:0] slices, ref int knob [8], input int limit_cycles, string what);
    int  cycles = 0;
    bit  pending;
    do begin
      pending = 1'b0;
      for (int d = 0; d < 8; d++)
        if (slices[d] && knob[d] > 0)
          pending = 1'b1;
      if (pending)
        @(posedge engine_clk);
      cycles++;
    end while (pending && cycles < limit_cycles);
    for (int d = 0; d < 8; d++)
      if (slices[d] && knob[d] > 0)
        report_error($sformatf("tessellator %0d: %0d %s left after %0d cycles", d, knob[d], what, limit_cycles));
  endtask

  // Destination d alone takes two records, which its tessellator holds, and gets one credit more. The fourth credit
  // of the first record then counts at its third beat taken, so W[d] falls a credit early, and the last credit of
  // the second record finds the count at 8 and is dropped.
  task automatic check_early_taken(int d);
    int serials [2];
    int work [2];
    int earlier;

    ring.write(TOP, DEST_ENABLE, 32'd1 << d);
    tess_hold[d] = 1'b1;
    earlier = int'(beats_received[32*d +: 32]);
    for (int i = 0; i < 2; i++)
      serials[i] = send((d + 1 + i) % 8, stimulus::random_record(0));
    core_cycles(200);
    if (int'(beats_received[32*d +: 32]) - earlier != 8)
      report_error($sformatf("tessellator %0d got %0d beats of two records", d,
                             int'(beats_received[32*d +: 32]) - earlier));
    for (int i = 0; i < 2; i++)
      work[i] = board.work[serials[i]];

    @(posedge engine_clk);
    #0.1;
    credit_extra[d] = 1'b1;
    @(posedge engine_clk);
    #0.1;
    credit_extra[d] = 1'b0;
    core_cycles(20);
    check_work(d, work[0] + work[1], "after one extra credit");
    ring.check_read(d, SLICE_ERRORS, expected_errors(d));

    tess_take_limit[d] = 3;
    tess_hold[d] = 1'b0;
    core_cycles(40);
    check_work(d, work[1], "with three credits of the first record and one extra back");
    tess_take_limit[d] = -1;
    drain(1000, "early egress_taken");
    drop_seen[d] = 1'b1;
    check_work(d, 0, "at idle");
    ring.check_read(TOP, CREDITS + 8'(d), 32'(RECORD_CREDITS), 32'h0000_0003);
    ring.check_read(d, SLICE_ERRORS, expected_errors(d));
    check_credit_return(d);
    clear_drop_error(d);
  endtask

  // one extra credit per slice of the mask in mid-traffic while a beat is held, so that each egress_taken pulse of
  // the slice comes a credit early until the slice's last credit is dropped at 8
  task automatic check_extra_credits(logic [7:0] slices);
    board.strict_order = 1'b1;
    feeding = 1'b1;
    core_cycles(100);
    for (int d = 0; d < 8; d++)
      if (slices[d])
        extra_credit[d] = 1;
    wait_for_knobs(slices, extra_credit, 2000, "extra credits");
    core_cycles(200);
    feeding = 1'b0;
    drain(3000, "extra credits");
    board.strict_order = 1'b0;

    for (int d = 0; d < 8; d++)
      if (slices[d])
        drop_seen[d] = 1'b1;
    check_counters(1'b1);
    for (int d = 0; d < 8; d++)
      if (slices[d]) begin
        check_credit_return(d);
        clear_drop_error(d);
      end
  endtask

  // Eight credits of each slice of the mask are kept back in mid-traffic and then returned. The slice must send no
  // beat while its count is 0 and must deliver records again once the credits are back.
  task automatic check_held_credits(logic [7:0] slices);
    int beats [8];
    int records [8];

    feeding = 1'b1;
    core_cycles(100);
    for (int d = 0; d < 8; d++)
      if (slices[d])
        credit_withhold[d] = 8;
    wait_for_knobs(slices, credit_withhold, 3000, "credits to keep");
    for (int d = 0; d < 8; d++)
      beats[d] = int'(beats_received[32*d +: 32]);
    core_cycles(200);
    for (int d = 0; d < 8; d++)
      if (slices[d] && int'(beats_received[32*d +: 32]) != beats[d])
        report_error($sformatf("slice %0d sent %0d beats with its eight credits kept", d,
                               int'(beats_received[32*d +: 32]) - beats[d]));

    for (int d = 0; d < 8; d++)
      if (slices[d]) begin
        records[d] = board.per_destination[d];
        credit_release[d] = 8;
      end
    wait_for_knobs(slices, credit_release, 200, "kept credits");
    core_cycles(300);
    for (int d = 0; d < 8; d++)
      if (slices[d] && board.per_destination[d] == records[d])
        report_error($sformatf("slice %0d delivered no record after its eight credits came back", d));
    feeding = 1'b0;
    drain(3000, "kept credits returned");
    check_counters(1'b1);
  endtask

  // Four credits of each slice of the mask are never returned. One egress_taken pulse is missing, so W[d] keeps the
  // work of the slice's last record at idle, and a core reset clears it with the counts.
  task automatic check_kept_credits(logic [7:0] slices);
    feeding = 1'b1;
    core_cycles(100);
    for (int d = 0; d < 8; d++)
      if (slices[d])
        credit_withhold[d] = 4;
    wait_for_knobs(slices, credit_withhold, 3000, "credits to keep");
    core_cycles(200);
    feeding = 1'b0;
    drain(3000, "four credits kept");

    for (int d = 0; d < 8; d++) begin
      check_work(d, slices[d] ? last_record_work(d) : 0, "at idle with four credits kept");
      ring.check_read(TOP, CREDITS + 8'(d), 32'(RECORD_CREDITS), 32'h0000_0003);
      ring.check_read(d, SLICE_ERRORS, expected_errors(d));
    end
    check_counters();

    pulse_core_reset();
    wait_first_flit();
    for (int d = 0; d < 8; d++)
      if (slices[d] && credits_kept[d] != 0)
        report_error($sformatf("tessellator %0d still keeps %0d credits after the core reset", d, credits_kept[d]));
    check_counters(1'b1);
    for (int d = 0; d < 8; d++)
      if (slices[d])
        check_credit_return(d);
  endtask

  // watchdog
  initial begin
    #(2_000_000.0);
    report_error("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    ring_phase_ns = 0.5 + real'(seed % 40) / 10.0;
    $display("test %s seed %0d clk %0.3f ns", test, seed, period_ns);

    case (test)
      "workload":   run_workload();
      "latency":    run_latency();
      "random":     run_random();
      "factor":     run_factor();
      "ring":       run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "ring_mode":  run_ring_mode();
      "wrap":       run_wrap();
      "review":     run_review();
      "murphi":     run_murphi();
      default:      report_error($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
