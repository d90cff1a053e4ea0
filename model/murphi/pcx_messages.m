-- each rule delivers one message or takes one local step, in any order. a
-- run hands out PATCHES sequence numbers and resets once every record has
-- been taken, so a state with no rule left to fire is a deadlock.
-- the sequencer's three-cycle exclusion window is kept here as the station's
-- report that a record has passed it. its timing is checked by the sequencer
-- model.

const
  SLICES: 3;
  DESTS: 2;
  PATCHES: 3;
  QUEUE_DEPTH: 2;
  RECORD_CREDITS: 1;
  EGRESS_BEATS: 4;
  TESS_CREDITS: 4;
  BEATS: 4;

type
  slice_t: 0..SLICES-1;
  dest_t: 0..DESTS-1;
  tag_t: 0..PATCHES-1;
  count_t: 0..PATCHES;
  beat_t: 0..BEATS-1;

  patch_t: record
    valid: boolean;
    tag: tag_t;
    cull: boolean;
  end;

  head_msg_t: record
    valid: boolean;
    present: boolean;
    tag: tag_t;
    cull: boolean;
  end;

  pop_t: record
    valid: boolean;
    cull: boolean;
    dest: dest_t;
    tag: tag_t;
  end;

  beat_msg_t: record
    valid: boolean;
    dest: dest_t;
    beat: beat_t;
    tag: tag_t;
  end;

  slice_state_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of patch_t;
    sending: boolean;
    send_dest: dest_t;
    send_beat: beat_t;
    send_tag: tag_t;
  end;

  station_t: record
    busy: boolean;
    source: slice_t;
    beat: beat_t;
  end;

var
  -- messages in flight
  hull_patch: array [slice_t] of patch_t;
  head_msg: array [slice_t] of head_msg_t;
  head_msg_sent: array [slice_t] of boolean;
  pop_msg: array [slice_t] of pop_t;
  xbar_beat: array [slice_t] of beat_msg_t;
  station_done: array [dest_t] of boolean;
  tess_beats: array [dest_t] of 0..TESS_CREDITS;
  credit_msgs: array [dest_t] of 0..TESS_CREDITS;
  free_msgs: array [dest_t] of 0..RECORD_CREDITS;
  taken_msgs: array [dest_t] of 0..RECORD_CREDITS + TESS_CREDITS / BEATS;

  -- slices
  slice: array [slice_t] of slice_state_t;

  -- sequencer
  view: array [slice_t] of patch_t;
  waiting: array [slice_t] of boolean;
  next_seq: count_t;
  credits: array [dest_t] of 0..RECORD_CREDITS;
  crossing: array [dest_t] of boolean;
  outstanding: array [dest_t] of 0..RECORD_CREDITS + TESS_CREDITS / BEATS;
  last: dest_t;

  -- crossbar stations and egress
  station: array [dest_t] of station_t;
  egress_beats: array [dest_t] of 0..EGRESS_BEATS;
  egress_next_out: array [dest_t] of beat_t;
  tess_credits: array [dest_t] of 0..TESS_CREDITS;
  returned: array [dest_t] of 0..BEATS-1;
  tess_next: array [dest_t] of beat_t;

  -- hull numbering and the fate of every patch
  hull_tag: count_t;
  culled: array [tag_t] of boolean;
  delivered: array [tag_t] of boolean;
  egress_tags: array [dest_t] of array [0..RECORD_CREDITS-1] of tag_t;
  egress_records: array [dest_t] of 0..RECORD_CREDITS;
  last_delivered: array [dest_t] of tag_t;

procedure clear_patch(var p: patch_t);
begin
  p.valid := false;
  undefine p.tag;
  undefine p.cull;
end;

procedure clear_head_msg(var h: head_msg_t);
begin
  h.valid := false;
  undefine h.present;
  undefine h.tag;
  undefine h.cull;
end;

procedure clear_pop(var p: pop_t);
begin
  p.valid := false;
  undefine p.cull;
  undefine p.dest;
  undefine p.tag;
end;

procedure clear_beat(var b: beat_msg_t);
begin
  b.valid := false;
  undefine b.dest;
  undefine b.beat;
  undefine b.tag;
end;

procedure reset();
begin
  for e: slice_t do
    clear_patch(hull_patch[e]);
    clear_head_msg(head_msg[e]);
    head_msg_sent[e] := false;
    clear_pop(pop_msg[e]);
    clear_beat(xbar_beat[e]);
    slice[e].count := 0;
    for i: 0..QUEUE_DEPTH-1 do
      clear_patch(slice[e].entry[i]);
    endfor;
    slice[e].sending := false;
    undefine slice[e].send_dest;
    undefine slice[e].send_beat;
    undefine slice[e].send_tag;
    clear_patch(view[e]);
    waiting[e] := false;
  endfor;
  for d: dest_t do
    station_done[d] := false;
    tess_beats[d] := 0;
    credit_msgs[d] := 0;
    free_msgs[d] := 0;
    taken_msgs[d] := 0;
    credits[d] := RECORD_CREDITS;
    crossing[d] := false;
    outstanding[d] := 0;
    station[d].busy := false;
    undefine station[d].source;
    undefine station[d].beat;
    egress_beats[d] := 0;
    egress_next_out[d] := 0;
    tess_credits[d] := TESS_CREDITS;
    returned[d] := 0;
    tess_next[d] := 0;
    egress_records[d] := 0;
    for i: 0..RECORD_CREDITS-1 do
      undefine egress_tags[d][i];
    endfor;
    undefine last_delivered[d];
  endfor;
  next_seq := 0;
  last := DESTS - 1;
  hull_tag := 0;
  for t: tag_t do
    culled[t] := false;
    delivered[t] := false;
  endfor;
end;

startstate "reset"
begin
  reset();
end;

function rank_position(d: dest_t): dest_t;
begin
  return (d + 2 * DESTS - last - 1) % DESTS;
end;

function finished(): boolean;
begin
  if hull_tag != PATCHES then
    return false;
  endif;
  for t: tag_t do
    if !culled[t] & !delivered[t] then
      return false;
    endif;
  endfor;
  for d: dest_t do
    if credits[d] != RECORD_CREDITS | outstanding[d] != 0 | taken_msgs[d] != 0
       | tess_credits[d] != TESS_CREDITS | credit_msgs[d] != 0 | tess_beats[d] != 0
       | free_msgs[d] != 0 | crossing[d] | station_done[d] then
      return false;
    endif;
  endfor;
  return true;
end;

-- hull stage sends a patch
ruleset e: slice_t; cull: boolean do
  rule "hull sends a patch"
    hull_tag < PATCHES & !hull_patch[e].valid
  ==>
  begin
    hull_patch[e].valid := true;
    hull_patch[e].tag := hull_tag;
    hull_patch[e].cull := cull;
    hull_tag := hull_tag + 1;
  end;
endruleset;

-- slice takes a patch
ruleset e: slice_t do
  rule "slice takes a patch"
    hull_patch[e].valid & slice[e].count < QUEUE_DEPTH
  ==>
  begin
    slice[e].entry[slice[e].count] := hull_patch[e];
    slice[e].count := slice[e].count + 1;
    clear_patch(hull_patch[e]);
  end;
endruleset;

-- slice shows a new head to the sequencer
ruleset e: slice_t do
  rule "slice sends its head"
    !head_msg_sent[e] & !head_msg[e].valid & slice[e].count > 0
  ==>
  begin
    head_msg[e].valid := true;
    head_msg[e].present := true;
    head_msg[e].tag := slice[e].entry[0].tag;
    head_msg[e].cull := slice[e].entry[0].cull;
    head_msg_sent[e] := true;
  end;
endruleset;

-- sequencer takes a head
ruleset e: slice_t do
  rule "sequencer takes a head"
    head_msg[e].valid
  ==>
  begin
    if view[e].valid & !waiting[e] then
      error "head while the last one was neither popped nor retired";
    endif;
    if head_msg[e].present then
      view[e].valid := true;
      view[e].tag := head_msg[e].tag;
      view[e].cull := head_msg[e].cull;
    else
      clear_patch(view[e]);
    endif;
    waiting[e] := false;
    clear_head_msg(head_msg[e]);
  end;
endruleset;

-- sequencer retires a culled head or grants a live one
ruleset e: slice_t do
  rule "sequencer retires or grants"
    view[e].valid & !waiting[e] & next_seq < PATCHES & view[e].tag = next_seq
    & forall j: slice_t do
        j >= e | !(view[j].valid & !waiting[j] & view[j].tag = next_seq)
      endforall
    & (view[e].cull
       | exists d: dest_t do credits[d] > 0 & !crossing[d] endexists)
  ==>
  var
    found: boolean;
    dest: dest_t;
  begin
    assert !pop_msg[e].valid "pop while the last one is in flight";
    pop_msg[e].valid := true;
    pop_msg[e].cull := view[e].cull;
    pop_msg[e].tag := view[e].tag;
    if !view[e].cull then
      found := false;
      undefine dest;
      for d: dest_t do
        if credits[d] > 0 & !crossing[d] then
          if !found then
            found := true;
            dest := d;
          elsif outstanding[d] < outstanding[dest]
                | (outstanding[d] = outstanding[dest] & rank_position(d) < rank_position(dest)) then
            dest := d;
          endif;
        endif;
      endfor;
      pop_msg[e].dest := dest;
      credits[dest] := credits[dest] - 1;
      crossing[dest] := true;
      outstanding[dest] := outstanding[dest] + 1;
      last := dest;
    endif;
    next_seq := next_seq + 1;
    waiting[e] := true;
  end;
endruleset;

-- a pop waits here while the slice still sends the last record. in the
-- design the four-cycle head loop keeps it from arriving that early, which the
-- sequencer model checks.
ruleset e: slice_t do
  rule "slice takes a pop"
    pop_msg[e].valid & !slice[e].sending
  ==>
  begin
    if slice[e].count = 0 then
      error "pop with an empty queue";
    endif;
    if slice[e].entry[0].tag != pop_msg[e].tag | slice[e].entry[0].cull != pop_msg[e].cull then
      error "pop of a head other than the one granted";
    endif;
    if !pop_msg[e].cull then
      slice[e].sending := true;
      slice[e].send_dest := pop_msg[e].dest;
      slice[e].send_beat := 0;
      slice[e].send_tag := pop_msg[e].tag;
    else
      culled[pop_msg[e].tag] := true;
    endif;
    for i: 0..QUEUE_DEPTH-2 do
      slice[e].entry[i] := slice[e].entry[i+1];
    endfor;
    clear_patch(slice[e].entry[QUEUE_DEPTH-1]);
    slice[e].count := slice[e].count - 1;
    head_msg_sent[e] := false;
    if slice[e].count = 0 then
      assert !head_msg[e].valid "head report still in flight at a pop";
      head_msg[e].valid := true;
      head_msg[e].present := false;
    endif;
    clear_pop(pop_msg[e]);
  end;
endruleset;

-- slice puts a beat on its crossbar bus
ruleset e: slice_t do
  rule "slice sends a beat"
    slice[e].sending & !xbar_beat[e].valid
  ==>
  begin
    xbar_beat[e].valid := true;
    xbar_beat[e].dest := slice[e].send_dest;
    xbar_beat[e].beat := slice[e].send_beat;
    xbar_beat[e].tag := slice[e].send_tag;
    if slice[e].send_beat = BEATS - 1 then
      slice[e].sending := false;
      undefine slice[e].send_dest;
      undefine slice[e].send_beat;
      undefine slice[e].send_tag;
    else
      slice[e].send_beat := slice[e].send_beat + 1;
    endif;
  end;
endruleset;

-- destination station takes a beat into the egress buffer
ruleset e: slice_t do
  rule "station takes a beat"
    xbar_beat[e].valid
  ==>
  var
    d: dest_t;
  begin
    d := xbar_beat[e].dest;
    if station[d].busy & station[d].source != e then
      error "crossbar collision";
    endif;
    if (station[d].busy ? station[d].beat : 0) != xbar_beat[e].beat then
      error "record beats out of order";
    endif;
    if egress_beats[d] = EGRESS_BEATS then
      error "egress overflow";
    endif;
    egress_beats[d] := egress_beats[d] + 1;
    if xbar_beat[e].beat = 0 then
      egress_tags[d][egress_records[d]] := xbar_beat[e].tag;
      egress_records[d] := egress_records[d] + 1;
    endif;
    if xbar_beat[e].beat = BEATS - 1 then
      station[d].busy := false;
      undefine station[d].source;
      undefine station[d].beat;
      station_done[d] := true;
    else
      station[d].busy := true;
      station[d].source := e;
      station[d].beat := xbar_beat[e].beat + 1;
    endif;
    clear_beat(xbar_beat[e]);
  end;
endruleset;

ruleset d: dest_t do
  rule "sequencer sees the record pass the station"
    station_done[d]
  ==>
  begin
    if !crossing[d] then
      error "station report without a record crossing";
    endif;
    crossing[d] := false;
    station_done[d] := false;
  end;

  -- egress sends a beat to the tessellator
  rule "egress sends a beat"
    egress_beats[d] > 0 & tess_credits[d] > 0
  ==>
  var
    tag: tag_t;
  begin
    egress_beats[d] := egress_beats[d] - 1;
    tess_credits[d] := tess_credits[d] - 1;
    if tess_beats[d] = TESS_CREDITS then
      error "tessellator overrun";
    endif;
    tess_beats[d] := tess_beats[d] + 1;
    if egress_next_out[d] = BEATS - 1 then
      egress_next_out[d] := 0;
      if free_msgs[d] = RECORD_CREDITS then
        error "egress_free beyond the record credits";
      endif;
      free_msgs[d] := free_msgs[d] + 1;
      tag := egress_tags[d][0];
      if delivered[tag] then
        error "record delivered twice";
      endif;
      if !isundefined(last_delivered[d]) then
        assert last_delivered[d] < tag "records out of grant order at a tessellator";
      endif;
      delivered[tag] := true;
      last_delivered[d] := tag;
      for i: 0..RECORD_CREDITS-1 do
        if i + 1 < egress_records[d] then
          egress_tags[d][i] := egress_tags[d][i+1];
        else
          undefine egress_tags[d][i];
        endif;
      endfor;
      egress_records[d] := egress_records[d] - 1;
    else
      egress_next_out[d] := egress_next_out[d] + 1;
    endif;
  end;

  -- tessellator consumes a beat and returns its credit
  rule "tessellator takes a beat"
    tess_beats[d] > 0
  ==>
  begin
    tess_beats[d] := tess_beats[d] - 1;
    credit_msgs[d] := credit_msgs[d] + 1;
  end;

  rule "egress takes a credit"
    credit_msgs[d] > 0
  ==>
  begin
    credit_msgs[d] := credit_msgs[d] - 1;
    if tess_credits[d] = TESS_CREDITS then
      error "tessellator credit with every credit held";
    endif;
    tess_credits[d] := tess_credits[d] + 1;
    if returned[d] = BEATS - 1 then
      returned[d] := 0;
      taken_msgs[d] := taken_msgs[d] + 1;
    else
      returned[d] := returned[d] + 1;
    endif;
  end;

  rule "sequencer takes egress_free"
    free_msgs[d] > 0
  ==>
  begin
    free_msgs[d] := free_msgs[d] - 1;
    if credits[d] = RECORD_CREDITS then
      error "egress_free with every record credit held";
    endif;
    credits[d] := credits[d] + 1;
  end;

  rule "sequencer takes egress_taken"
    taken_msgs[d] > 0
  ==>
  begin
    taken_msgs[d] := taken_msgs[d] - 1;
    if outstanding[d] = 0 then
      error "egress_taken without an outstanding record";
    endif;
    outstanding[d] := outstanding[d] - 1;
  end;
endruleset;

rule "all records taken"
  finished()
==>
begin
  reset();
end;
