-- one firing of the rule "cycle" is one core clock cycle. the sequencer's
-- registers and the slices' port registers are held as in the design, and
-- the rule computes every next value from a copy of the current state.
-- destinations are kept at record level. the egress buffer frees a whole
-- record once the tessellator has room for it, and the tessellator takes a
-- record at any later cycle.

const
  SLICES: 2;
  DESTS: 2;
  TAGS: 8;
  QUEUE_DEPTH: 1;
  RECORD_CREDITS: 2;
  EGRESS_BEATS: 8;
  TESS_RECORDS: 1;
  WORK_MAX: 2;
  WORK_FIFO_DEPTH: 4;
  WORK_LIMIT: 8;
  KINDS: 2;
  CHOICES: 4;

  -- cycles after a pop in which the source's registered head is stale
  POP_BLOCK: 3;

  -- cycles after a grant in which the destination takes no other grant
  WINDOW: 3;

  -- ring writes, forced retires and repeated or skipped hull tags before a
  -- reset, and patches that the hull stages still send after the first one
  DISTURBANCES: 0;
  AFTER_ARRIVALS: 2;

  -- tessellators that may hold a record for any number of cycles
  TESS_WAITS: true;

type
  slice_t: 0..SLICES-1;
  dest_t: 0..DESTS-1;
  tag_t: 0..TAGS-1;
  work_t: 0..WORK_MAX;
  beat_t: 0..3;

  head_t: record
    valid: boolean;
    tag: tag_t;
    cull: boolean;
    work: work_t;
  end;

  entry_t: record
    tag: tag_t;
    cull: boolean;
    work: work_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
  end;

  pop_t: record
    valid: boolean;
    cull: boolean;
    dest: dest_t;
    tag: tag_t;
    forced: boolean;
  end;

  stream_t: record
    valid: boolean;
    beat: beat_t;
    dest: dest_t;
  end;

  station_t: record
    valid: boolean;
    beat: beat_t;
  end;

  fifo_t: record
    count: 0..WORK_FIFO_DEPTH;
    entry: array [0..WORK_FIFO_DEPTH-1] of work_t;
  end;

  state_t: record
    -- slices
    queue: array [slice_t] of queue_t;
    head_out: array [slice_t] of head_t;
    pop_in: array [slice_t] of pop_t;
    xbar_out: array [slice_t] of stream_t;

    -- crossbar stations and destinations
    station: array [dest_t] of station_t;
    arrived: array [dest_t] of beat_t;
    complete: array [dest_t] of 0..RECORD_CREDITS;
    delivered: array [dest_t] of 0..TESS_RECORDS;

    -- sequencer
    seq_head: array [slice_t] of head_t;
    block: array [slice_t] of 0..POP_BLOCK;
    next_seq: tag_t;
    pop: array [slice_t] of pop_t;
    free_in: array [dest_t] of boolean;
    taken_in: array [dest_t] of boolean;
    credits: array [dest_t] of 0..RECORD_CREDITS;
    window: array [dest_t] of 0..WINDOW;
    last: dest_t;
    ahead: array [dest_t] of array [dest_t] of boolean;
    granted_valid: boolean;
    granted_dest: dest_t;
    granted_work: work_t;
    work: array [dest_t] of 0..WORK_LIMIT;
    fifo: array [dest_t] of fifo_t;

    -- register bank requests, registered at the sequencer input
    write_valid: boolean;
    write_value: tag_t;
    retire_valid: boolean;
    retire_slice: slice_t;

    -- environment
    hull_tag: tag_t;
    expect_pop: tag_t;
    disturbed: boolean;
    disturbances_left: 0..DISTURBANCES;
    arrivals_left: 0..AFTER_ARRIVALS;
    draining: boolean;
  end;

var
  s: state_t;

function bit(value: 0..CHOICES-1; d: dest_t): boolean;
begin
  if d = 0 then
    return value % 2 = 1;
  endif;
  return value / 2 = 1;
end;

function rank_position(d: dest_t; last: dest_t): dest_t;
begin
  return (d + 2 * DESTS - last - 1) % DESTS;
end;

procedure clear_pop(var p: pop_t);
begin
  p.valid := false;
  undefine p.cull;
  undefine p.dest;
  undefine p.tag;
  undefine p.forced;
end;

procedure clear_head(var h: head_t);
begin
  h.valid := false;
  undefine h.tag;
  undefine h.cull;
  undefine h.work;
end;

procedure clear_stream(var x: stream_t);
begin
  x.valid := false;
  undefine x.beat;
  undefine x.dest;
end;

procedure clear_station(var x: station_t);
begin
  x.valid := false;
  undefine x.beat;
end;

-- a slice takes a patch in the cycle that its boundary register pops the head
function room(e: slice_t): boolean;
begin
  return (s.queue[e].count < QUEUE_DEPTH | s.pop_in[e].valid)
    & (!s.disturbed | s.arrivals_left > 0);
end;

-- tags are only compared and counted up, so a state is stored with every tag
-- moved by the same even amount that brings the hull's next tag to 0 or 1.
-- the even amount keeps the work that follows a tag's parity.
procedure rebase();
var
  shift: tag_t;
begin
  shift := s.hull_tag - s.hull_tag % 2;
  for e: slice_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < s.queue[e].count then
        s.queue[e].entry[i].tag := (s.queue[e].entry[i].tag + TAGS - shift) % TAGS;
      endif;
    endfor;
    if s.head_out[e].valid then
      s.head_out[e].tag := (s.head_out[e].tag + TAGS - shift) % TAGS;
    endif;
    if s.seq_head[e].valid then
      s.seq_head[e].tag := (s.seq_head[e].tag + TAGS - shift) % TAGS;
    endif;
    if s.pop[e].valid then
      s.pop[e].tag := (s.pop[e].tag + TAGS - shift) % TAGS;
    endif;
    if s.pop_in[e].valid then
      s.pop_in[e].tag := (s.pop_in[e].tag + TAGS - shift) % TAGS;
    endif;
  endfor;
  if s.write_valid then
    s.write_value := (s.write_value + TAGS - shift) % TAGS;
  endif;
  s.next_seq := (s.next_seq + TAGS - shift) % TAGS;
  s.expect_pop := (s.expect_pop + TAGS - shift) % TAGS;
  s.hull_tag := s.hull_tag % 2;
end;

function quiescent(): boolean;
begin
  for e: slice_t do
    if s.queue[e].count != 0 | s.head_out[e].valid | s.pop_in[e].valid
       | s.xbar_out[e].valid | s.seq_head[e].valid | s.pop[e].valid then
      return false;
    endif;
  endfor;
  for d: dest_t do
    if s.station[d].valid | s.arrived[d] != 0 | s.complete[d] != 0
       | s.delivered[d] != 0 | s.free_in[d] | s.taken_in[d]
       | s.credits[d] != RECORD_CREDITS | s.fifo[d].count != 0
       | s.work[d] != 0 then
      return false;
    endif;
  endfor;
  return !s.granted_valid & !s.write_valid & !s.retire_valid;
end;

procedure reset();
begin
  for e: slice_t do
    s.queue[e].count := 0;
    for i: 0..QUEUE_DEPTH-1 do
      undefine s.queue[e].entry[i];
    endfor;
    clear_head(s.head_out[e]);
    clear_pop(s.pop_in[e]);
    clear_stream(s.xbar_out[e]);
    clear_head(s.seq_head[e]);
    s.block[e] := 0;
    clear_pop(s.pop[e]);
  endfor;
  for d: dest_t do
    clear_station(s.station[d]);
    s.arrived[d] := 0;
    s.complete[d] := 0;
    s.delivered[d] := 0;
    s.free_in[d] := false;
    s.taken_in[d] := false;
    s.credits[d] := RECORD_CREDITS;
    s.window[d] := 0;
    s.work[d] := 0;
    s.fifo[d].count := 0;
    for i: 0..WORK_FIFO_DEPTH-1 do
      undefine s.fifo[d].entry[i];
    endfor;
    for j: dest_t do
      s.ahead[d][j] := d < j;
    endfor;
  endfor;
  s.next_seq := 0;
  s.last := DESTS - 1;
  s.granted_valid := false;
  undefine s.granted_dest;
  undefine s.granted_work;
  s.write_valid := false;
  undefine s.write_value;
  s.retire_valid := false;
  undefine s.retire_slice;
  s.hull_tag := 0;
  s.expect_pop := 0;
  s.disturbed := false;
  s.disturbances_left := DISTURBANCES;
  s.arrivals_left := 0;
  s.draining := false;
end;

startstate "reset"
begin
  reset();
end;

procedure step(arrival: 0..KINDS*SLICES; take: 0..CHOICES-1);
var
  c: state_t;
  write_now: boolean;
  forced_ready: boolean;
  forced_act: boolean;
  matched: boolean;
  match: slice_t;
  eligible: array [dest_t] of boolean;
  found: boolean;
  better: boolean;
  dest: dest_t;
  retired: boolean;
  granted: boolean;
  sub: work_t;
  add: work_t;
  sources: 0..SLICES;
  drain: boolean;
  count: 0..QUEUE_DEPTH;
begin
  c := s;

  -- ring requests registered last cycle
  write_now := c.write_valid;
  forced_ready := c.retire_valid & c.block[c.retire_slice] = 0;
  forced_act := forced_ready & c.seq_head[c.retire_slice].valid;

  -- one-hot match, lowest slice first
  matched := false;
  undefine match;
  for e: slice_t do
    if !matched & !write_now & c.seq_head[e].valid & c.block[e] = 0
       & c.seq_head[e].tag = c.next_seq
       & !(forced_ready & c.retire_slice = e) then
      matched := true;
      match := e;
    endif;
  endfor;

  -- destination from the registered ranking
  for d: dest_t do
    eligible[d] := c.window[d] = 0 & (c.credits[d] > 0 | c.free_in[d]);
  endfor;
  found := false;
  undefine dest;
  for d: dest_t do
    if eligible[d] then
      better := true;
      for j: dest_t do
        if j != d & eligible[j] & !c.ahead[d][j] then
          better := false;
        endif;
      endfor;
      if better then
        assert !found "two destinations selected";
        found := true;
        dest := d;
      endif;
    endif;
  endfor;

  retired := matched & (c.seq_head[match].cull | found);
  granted := retired & !c.seq_head[match].cull;

  -- pop register
  for e: slice_t do
    clear_pop(s.pop[e]);
  endfor;
  if retired then
    s.pop[match].valid := true;
    s.pop[match].cull := c.seq_head[match].cull;
    s.pop[match].tag := c.seq_head[match].tag;
    s.pop[match].forced := false;
    if granted then
      s.pop[match].dest := dest;
    endif;
  endif;
  if forced_act then
    s.pop[c.retire_slice].valid := true;
    s.pop[c.retire_slice].cull := true;
    s.pop[c.retire_slice].tag := c.seq_head[c.retire_slice].tag;
    s.pop[c.retire_slice].forced := true;
  endif;

  for e: slice_t do
    if s.pop[e].valid then
      s.block[e] := POP_BLOCK;
    elsif c.block[e] > 0 then
      s.block[e] := c.block[e] - 1;
    endif;
  endfor;

  -- next_seq
  if write_now then
    s.next_seq := c.write_value;
  elsif retired then
    s.next_seq := (c.next_seq + 1) % TAGS;
  endif;

  -- register bank requests are used once
  s.write_valid := false;
  undefine s.write_value;
  if forced_ready then
    s.retire_valid := false;
    undefine s.retire_slice;
  endif;

  -- credits and exclusion window
  for d: dest_t do
    if c.credits[d] = RECORD_CREDITS & c.free_in[d] & !(granted & dest = d) then
      error "egress_free with every record credit held";
    endif;
    s.credits[d] := c.credits[d] + (c.free_in[d] ? 1 : 0) - ((granted & dest = d) ? 1 : 0);
    if granted & dest = d then
      s.window[d] := WINDOW;
    elsif c.window[d] > 0 then
      s.window[d] := c.window[d] - 1;
    endif;
  endfor;
  if granted then
    s.last := dest;
  endif;

  -- outstanding work, updated a cycle after the grant
  s.granted_valid := granted;
  undefine s.granted_dest;
  undefine s.granted_work;
  if granted then
    s.granted_dest := dest;
    s.granted_work := c.seq_head[match].work;
  endif;
  for d: dest_t do
    sub := 0;
    add := 0;
    if c.taken_in[d] then
      assert c.fifo[d].count > 0 "egress_taken without an outstanding record";
      sub := c.fifo[d].entry[0];
      for i: 0..WORK_FIFO_DEPTH-2 do
        if i + 1 < c.fifo[d].count then
          s.fifo[d].entry[i] := c.fifo[d].entry[i+1];
        else
          undefine s.fifo[d].entry[i];
        endif;
      endfor;
      undefine s.fifo[d].entry[WORK_FIFO_DEPTH-1];
      s.fifo[d].count := c.fifo[d].count - 1;
    endif;
    if c.granted_valid & c.granted_dest = d then
      assert s.fifo[d].count < WORK_FIFO_DEPTH "work fifo overflow";
      add := c.granted_work;
      s.fifo[d].entry[s.fifo[d].count] := add;
      s.fifo[d].count := s.fifo[d].count + 1;
    endif;
    assert c.work[d] + add >= sub "outstanding work below zero";
    s.work[d] := c.work[d] + add - sub;
  endfor;

  -- ranking from the registered work, a cycle behind
  for i: dest_t do
    for j: dest_t do
      s.ahead[i][j] := i != j
        & (c.work[i] < c.work[j]
           | (c.work[i] = c.work[j] & rank_position(i, c.last) < rank_position(j, c.last)));
    endfor;
  endfor;

  -- sequencer input registers
  for e: slice_t do
    s.seq_head[e] := c.head_out[e];
  endfor;

  -- slices: boundary pop, queue, send, head registers
  for e: slice_t do
    s.pop_in[e] := c.pop[e];
    count := c.queue[e].count;
    if c.pop_in[e].valid then
      assert count > 0 "pop of an empty queue";
      assert c.queue[e].entry[0].tag = c.pop_in[e].tag "pop of a head other than the one granted";
      assert c.pop_in[e].forced | c.queue[e].entry[0].cull = c.pop_in[e].cull "pop kind differs from the head";
      if !c.disturbed then
        assert c.pop_in[e].tag = c.expect_pop "sequence number out of order";
        s.expect_pop := (c.expect_pop + 1) % TAGS;
      endif;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < count then
          s.queue[e].entry[i] := c.queue[e].entry[i+1];
        else
          undefine s.queue[e].entry[i];
        endif;
      endfor;
      count := count - 1;
    endif;

    if c.pop_in[e].valid & !c.pop_in[e].cull then
      assert !(c.xbar_out[e].valid & c.xbar_out[e].beat < 3) "pop while the source is still sending";
      s.xbar_out[e].valid := true;
      s.xbar_out[e].beat := 0;
      s.xbar_out[e].dest := c.pop_in[e].dest;
    elsif c.xbar_out[e].valid & c.xbar_out[e].beat < 3 then
      s.xbar_out[e].beat := c.xbar_out[e].beat + 1;
    else
      clear_stream(s.xbar_out[e]);
    endif;

    if arrival != 0 & (arrival - 1) / KINDS = e then
      if c.disturbed then
        s.arrivals_left := c.arrivals_left - 1;
      endif;
      s.hull_tag := (c.hull_tag + 1) % TAGS;
      s.queue[e].entry[count].tag := c.hull_tag;
      s.queue[e].entry[count].cull := (arrival - 1) % KINDS = 0;
      s.queue[e].entry[count].work := (arrival - 1) % KINDS = 0 ? 0 : 1 + c.hull_tag % 2;
      count := count + 1;
    endif;
    s.queue[e].count := count;

    if count > 0 then
      s.head_out[e].valid := true;
      s.head_out[e].tag := s.queue[e].entry[0].tag;
      s.head_out[e].cull := s.queue[e].entry[0].cull;
      s.head_out[e].work := s.queue[e].entry[0].work;
    else
      clear_head(s.head_out[e]);
    endif;
  endfor;

  -- crossbar stations
  for d: dest_t do
    sources := 0;
    clear_station(s.station[d]);
    for e: slice_t do
      if c.xbar_out[e].valid & c.xbar_out[e].dest = d then
        sources := sources + 1;
        s.station[d].valid := true;
        s.station[d].beat := c.xbar_out[e].beat;
      endif;
    endfor;
    assert sources <= 1 "crossbar collision";
  endfor;

  -- egress buffer and tessellator, per record
  for d: dest_t do
    drain := c.complete[d] > 0 & c.delivered[d] < TESS_RECORDS;
    s.complete[d] := c.complete[d] - (drain ? 1 : 0);
    s.delivered[d] := c.delivered[d] + (drain ? 1 : 0) - (bit(take, d) ? 1 : 0);
    s.free_in[d] := drain;
    s.taken_in[d] := bit(take, d);
    if c.station[d].valid then
      assert 4 * c.complete[d] + c.arrived[d] < EGRESS_BEATS "egress overflow";
      assert c.station[d].beat = c.arrived[d] "record beats out of order";
      if c.arrived[d] = 3 then
        s.arrived[d] := 0;
        s.complete[d] := s.complete[d] + 1;
      else
        s.arrived[d] := c.arrived[d] + 1;
      endif;
    endif;
  endfor;

  rebase();
end;

-- take: bit d set when tessellator d takes a record
ruleset arrival: 0..KINDS*SLICES; take: 0..CHOICES-1 do
  rule "cycle"
    !s.draining
    & (arrival = 0 | room((arrival-1)/KINDS))
    & forall d: dest_t do
        bit(take, d) ? s.delivered[d] > 0 : (TESS_WAITS | s.delivered[d] = 0)
      endforall
  ==>
  begin
    step(arrival, take);
  end;
endruleset;

-- from any undisturbed state the hull stages may stop and the tessellators
-- take every record at once. the model must then empty, so a drain that
-- stops short of it shows as a deadlock.
rule "stop the hull stages"
  !s.disturbed & !s.draining & !quiescent()
==>
begin
  s.draining := true;
end;

rule "drain cycle"
  s.draining & !quiescent()
==>
var
  take: 0..CHOICES-1;
begin
  take := 0;
  for d: dest_t do
    if s.delivered[d] > 0 then
      take := take + (d = 0 ? 1 : 2);
    endif;
  endfor;
  step(0, take);
end;

rule "drained"
  s.draining & quiescent()
==>
begin
  s.draining := false;
end;

-- register bank requests land in the sequencer's input registers
procedure disturb();
begin
  if !s.disturbed then
    s.disturbed := true;
    s.arrivals_left := AFTER_ARRIVALS;
  endif;
  s.disturbances_left := s.disturbances_left - 1;
end;

rule "write next_seq to the last number"
  !s.draining & s.disturbances_left > 0 & !s.write_valid
==>
begin
  disturb();
  s.write_valid := true;
  s.write_value := (s.next_seq + TAGS - 1) % TAGS;
end;

rule "write next_seq past the next number"
  !s.draining & s.disturbances_left > 0 & !s.write_valid
==>
begin
  disturb();
  s.write_valid := true;
  s.write_value := (s.next_seq + 1) % TAGS;
end;

ruleset e: slice_t do
  rule "retire the head of a slice"
    !s.draining & s.disturbances_left > 0 & !s.retire_valid
  ==>
  begin
    disturb();
    s.retire_valid := true;
    s.retire_slice := e;
  end;
endruleset;

-- the hull stages hand out a number twice, or leave one out
rule "repeat a tag"
  !s.draining & s.disturbances_left > 0
==>
begin
  disturb();
  s.hull_tag := (s.hull_tag + TAGS - 1) % TAGS;
  rebase();
end;

rule "skip a tag"
  !s.draining & s.disturbances_left > 0
==>
begin
  disturb();
  s.hull_tag := (s.hull_tag + 1) % TAGS;
  rebase();
end;

-- a late head can stay forever after a disturbance, until a core reset
rule "core reset"
  s.disturbed
==>
begin
  reset();
end;
