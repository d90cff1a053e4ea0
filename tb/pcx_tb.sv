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

  always @(negedge engine_clk) begin
    hull_valid <= model_hull_valid;
    hull_data <= model_hull_data;
    hull_tag <= model_hull_tag;
    tess_credit <= model_tess_credit;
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
  int forced_retires = 0;
  int skipped = 0;
  int recent_engines [$];

  function automatic void clear_tallies();
    for (int e = 0; e < 8; e++) begin
      sent_by_engine[e] = 0;
      culled_by_engine[e] = 0;
      stray_by_engine[e] = 0;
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
        ring.check_read(e, SLICE_ERRORS, 32'd0);
        ring.check_read(TOP, WORK + 8'(e), 32'd0, 32'h0000_FFFF);
        ring.check_read(TOP, CREDITS + 8'(e), 32'(RECORD_CREDITS), 32'h0000_0003);
        ring.check_read(TOP, HEAD + 8'(e), 32'd0, 32'h0002_0000);
      end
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

    // culled patches advance slice 4's tag FIFO, so that the third patch of its round is held in entry 111
    repeat ((109 - sent_by_engine[4] % 128 + 128) % 128)
      void'(send(4, stimulus::random_record(100)));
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
    check_counters(1'b1);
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
    ring.check_read(2, SLICE_ERRORS, 32'd0);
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
    ring.check_read(4, SLICE_ERRORS, 32'd0);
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

  task automatic run_reset_core();
    start(1'b0);
    for (int beat = 0; beat < 4; beat++)
      core_reset_at_beat(1'b0, beat * 2 + 1, beat);
    for (int beat = 0; beat < 4; beat++)
      core_reset_at_beat(1'b1, beat * 2, beat);
    check_counters();
    core_reset_sweep(3, 10, 8.9);
    core_reset_sweep(7, 4, 17.9);
  endtask

  task automatic run_reset_ring();
    start(1'b0);
    ring_reset_sweep(0, SCRATCH, 32'h1234_0000, 22, 3.1);
    ring_reset_sweep(TOP, DEST_ENABLE, 32'h0000_00FF, 6, 9.7);
    drain(3000, "traffic under ring resets");
    check_counters();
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
