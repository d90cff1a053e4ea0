module pcx_scoreboard
  import pcx_tb_pkg::*;
#(
  parameter int CAPACITY = 1 << 17
) (
  input logic          clk,
  input logic [31:0]   cycle,
  input logic [7:0]    accepted,
  input logic [255:0]  accepted_serial,
  input logic [7:0]    delivered,
  input logic [4095:0] delivered_record,
  input logic [255:0]  delivered_cycle
);

  typedef enum logic [2:0] {UNUSED, WAITING, CULLED, STRAY, DELIVERED, DROPPED} state_t;

  record_t     expected [CAPACITY];
  state_t      state [CAPACITY];
  int          position [CAPACITY];
  int          engine [CAPACITY];
  int          work [CAPACITY];
  int          accept_cycle [CAPACITY];
  int          first_beat_cycle [CAPACITY];
  int          destination [CAPACITY];

  bit          strict_order = 1'b0;
  int          waiting = 0;
  int          delivered_total = 0;
  int          culled_total = 0;
  int          per_destination [8];
  int          last_position [8];
  int          last_global_position = -1;
  int          last_global_cycle = -1;
  int          last_serial = -1;
  int          last_latency = -1;

  initial
    for (int i = 0; i < CAPACITY; i++)
      state[i] = UNUSED;

  function automatic bit expect_patch(int serial, int sequence_position, record_t raw, int source, bit stray);
    bit      cull;
    int      estimate;
    record_t processed;
    reference::process_record(raw, processed, cull, estimate);
    expected[serial] = processed;
    position[serial] = sequence_position;
    engine[serial] = source;
    work[serial] = estimate;
    accept_cycle[serial] = -1;
    first_beat_cycle[serial] = -1;
    destination[serial] = -1;
    state[serial] = cull ? CULLED : stray ? STRAY : WAITING;
    if (cull)
      culled_total++;
    else if (!stray)
      waiting++;
    return cull;
  endfunction

  // a core reset discards every record not yet delivered
  function automatic void flush(int first_serial, int last);
    for (int i = first_serial; i <= last; i++)
      if (state[i] == WAITING)
        state[i] = DROPPED;
    waiting = 0;
    restart_order();
  endfunction

  // a live patch dropped by a forced retire
  function automatic void forget(int serial);
    if (state[serial] == WAITING) begin
      state[serial] = DROPPED;
      waiting--;
    end
  endfunction

  function automatic void restart_order();
    for (int d = 0; d < 8; d++)
      last_position[d] = -1;
    last_global_position = -1;
    last_global_cycle = -1;
  endfunction

  function automatic void clear_counts();
    for (int d = 0; d < 8; d++)
      per_destination[d] = 0;
    delivered_total = 0;
  endfunction

  function automatic int first_waiting(int first_serial, int last);
    for (int i = first_serial; i <= last; i++)
      if (state[i] == WAITING)
        return i;
    return -1;
  endfunction

  initial begin
    restart_order();
    clear_counts();
  end

  // hull acceptance is reported one edge after the transfer
  always @(posedge clk)
    for (int e = 0; e < 8; e++)
      if (accepted[e] && accepted_serial[32*e +: 32] < CAPACITY)
        accept_cycle[accepted_serial[32*e +: 32]] = int'(cycle) - 1;

  always @(posedge clk)
    for (int d = 0; d < 8; d++)
      if (delivered[d])
        check_record(d, delivered_record[512*d +: 512], int'(delivered_cycle[32*d +: 32]));

  function automatic void check_record(int d, record_t record, int first_cycle);
    int serial = int'(get_dword(record, SERIAL_DWORD));

    if (serial < 0 || serial >= CAPACITY || state[serial] == UNUSED) begin
      report_error($sformatf("tessellator %0d got a record that was never sent (serial field 0x%08h)", d, serial));
      return;
    end
    if (state[serial] != WAITING) begin
      report_error($sformatf("tessellator %0d got patch %0d (sequence position %0d), which is %s", d, serial,
                             position[serial], state[serial].name()));
      return;
    end

    for (int b = 0; b < 4; b++)
      if (record[128*b +: 128] !== expected[serial][128*b +: 128])
        report_error($sformatf("tessellator %0d patch %0d beat %0d is %032h, expected %032h", d, serial, b,
                               record[128*b +: 128], expected[serial][128*b +: 128]));

    // order
    if (position[serial] <= last_position[d])
      report_error($sformatf("tessellator %0d got sequence position %0d after %0d", d, position[serial],
                             last_position[d]));
    if (strict_order && (position[serial] <= last_global_position || first_cycle <= last_global_cycle))
      report_error($sformatf("patch %0d (position %0d, first beat in cycle %0d) left out of global order, after position %0d in cycle %0d",
                             serial, position[serial], first_cycle, last_global_position, last_global_cycle));

    state[serial] = DELIVERED;
    waiting--;
    delivered_total++;
    per_destination[d]++;
    destination[serial] = d;
    first_beat_cycle[serial] = first_cycle;
    last_position[d] = position[serial];
    if (position[serial] > last_global_position) begin
      last_global_position = position[serial];
      last_global_cycle = first_cycle;
    end
    last_serial = serial;
    if (accept_cycle[serial] >= 0)
      last_latency = first_cycle - accept_cycle[serial];
  endfunction

endmodule
