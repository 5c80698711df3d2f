const
  sectors: 3;
  slots: 2;
  entries: 3;
  tags: 2;
  seqs: 2;
  queue_depth: 1;
  pf_stop_free: 1;
  prefetch_choices: 3;
  check_liveness: false;

  -- rules that the model found missing, false gives the original behaviour
  used_read_at_resolve: true;
  fill_sees_used_set: true;
  bypass_sets_used: true;

type
  sector_t: 0..sectors-1;
  slot_t: 0..slots-1;
  entry_t: 0..entries-1;
  tag_t: 0..tags-1;
  seq_t: 0..seqs-1;
  data_t: 0..sectors;
  count_t: 0..entries;
  queue_count_t: 0..queue_depth;

  entry_state_t: enum { e_free, e_out, e_fill, e_wait, e_pend };
  tag_state_t: enum { t_free, t_busy, t_replay };
  op_t: enum { op_none, op_demand, op_grant };
  report_t: enum { r_used, r_late, r_unused, r_dropped };

  entry_r: record
    state: entry_state_t;
    sector: sector_t;
    prefetch: boolean;
    tag: tag_t;
    seq: seq_t;
    merged: boolean;
  end;

  slot_r: record
    valid: boolean;
    tag: sector_t;
    data: data_t;
    prefetch: boolean;
    seq: seq_t;
    used: boolean;
  end;

  request_r: record
    op: op_t;
    tag: tag_t;
    sector: sector_t;
    entry: entry_t;
  end;

  lookup_r: record
    op: op_t;
    tag: tag_t;
    sector: sector_t;
    entry: entry_t;
    hit: boolean;
    data: data_t;
    prefetch: boolean;
    seq: seq_t;
    used: boolean;
  end;

  response_r: record
    full: boolean;
    hit: boolean;
    tag: tag_t;
    data: data_t;
  end;

  prefetch_r: record
    full: boolean;
    sector: sector_t;
    seq: seq_t;
    hit: boolean;
  end;

  fill_r: record
    phase: 0..2;
    entry: entry_t;
    data: data_t;
    old_valid: boolean;
    old_tag: sector_t;
    old_prefetch: boolean;
    old_seq: seq_t;
  end;

  written_r: record
    full: boolean;
    sector: sector_t;
    prefetch: boolean;
    merged: boolean;
    seq: seq_t;
  end;

  report_r: record
    full: boolean;
    kind: report_t;
    seq: seq_t;
  end;

  bank_r: record
    slot: array [slot_t] of slot_r;
    entry: array [entry_t] of entry_r;
    request: request_r;
    lookup: lookup_r;
    ret: response_r;
    row: response_r;
    port: response_r;
    skid: response_r;
    queue_pf: prefetch_r;
    lookup_pf: prefetch_r;
    fill: fill_r;
    written: written_r;
    evt: report_r;
    queue: array [0..queue_depth-1] of report_r;
    queue_count: queue_count_t;
    ret_pending: boolean;
    tag_state: array [tag_t] of tag_state_t;
    tag_sector: array [tag_t] of sector_t;
    issued: array [seq_t] of boolean;
    next_seq: seq_t;
  end;

var
  b: bank_r;

function slot_of(s: sector_t): slot_t;
begin
  return s % slots;
end;

function free_entries(var x: bank_r): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if x.entry[e].state = e_free then n := n + 1; endif;
  endfor;
  return n;
end;

function pipe_demands(var x: bank_r): count_t;
var n: count_t;
begin
  n := 0;
  if x.request.op = op_demand then n := n + 1; endif;
  if x.lookup.op = op_demand then n := n + 1; endif;
  return n;
end;

function requester(s: sector_t; var x: bank_r): boolean;
begin
  return exists e: entry_t do
    (x.entry[e].state = e_out | x.entry[e].state = e_fill)
    & x.entry[e].sector = s
  endexists;
end;

function requester_entry(s: sector_t; var x: bank_r): entry_t;
begin
  for e: entry_t do
    if (x.entry[e].state = e_out | x.entry[e].state = e_fill)
       & x.entry[e].sector = s then
      return e;
    endif;
  endfor;
  error "no requester";
end;

procedure clear_entry(var x: entry_r);
begin
  x.state := e_free;
  undefine x.sector;
  undefine x.prefetch;
  undefine x.tag;
  undefine x.seq;
  undefine x.merged;
end;

procedure clear_response(var x: response_r);
begin
  x.full := false;
  undefine x.hit;
  undefine x.tag;
  undefine x.data;
end;

procedure clear_prefetch(var x: prefetch_r);
begin
  x.full := false;
  undefine x.sector;
  undefine x.seq;
  undefine x.hit;
end;

procedure clear_report(var x: report_r);
begin
  x.full := false;
  undefine x.kind;
  undefine x.seq;
end;

procedure clear_lookup(var x: lookup_r);
begin
  x.op := op_none;
  undefine x.tag;
  undefine x.sector;
  undefine x.entry;
  undefine x.hit;
  undefine x.data;
  undefine x.prefetch;
  undefine x.seq;
  undefine x.used;
end;

procedure clear_fill(var x: fill_r);
begin
  x.phase := 0;
  undefine x.entry;
  undefine x.data;
  undefine x.old_valid;
  undefine x.old_tag;
  undefine x.old_prefetch;
  undefine x.old_seq;
end;

procedure clear_written(var x: written_r);
begin
  x.full := false;
  undefine x.sector;
  undefine x.prefetch;
  undefine x.merged;
  undefine x.seq;
end;

-- first free entry not taken yet at this edge
function pick_free(var x: bank_r; var y: bank_r): entry_t;
begin
  for e: entry_t do
    if x.entry[e].state = e_free & y.entry[e].state = e_free then
      return e;
    endif;
  endfor;
  error "in-flight table overflow";
end;

procedure add_report(var list: array [0..3] of report_r; var n: 0..4; k: report_t; s: seq_t);
begin
  list[n].full := true;
  list[n].kind := k;
  list[n].seq := s;
  n := n + 1;
end;

procedure reset_bank();
begin
  for sl: slot_t do
    b.slot[sl].valid := false;
    undefine b.slot[sl].tag;
    undefine b.slot[sl].data;
    undefine b.slot[sl].prefetch;
    undefine b.slot[sl].seq;
    undefine b.slot[sl].used;
  endfor;
  for e: entry_t do clear_entry(b.entry[e]); endfor;
  b.request.op := op_none;
  undefine b.request.tag;
  undefine b.request.sector;
  undefine b.request.entry;
  clear_lookup(b.lookup);
  clear_response(b.ret);
  clear_response(b.row);
  clear_response(b.port);
  clear_response(b.skid);
  clear_prefetch(b.queue_pf);
  clear_prefetch(b.lookup_pf);
  clear_fill(b.fill);
  clear_written(b.written);
  clear_report(b.evt);
  for q: 0..queue_depth-1 do clear_report(b.queue[q]); endfor;
  b.queue_count := 0;
  b.ret_pending := false;
  for t: tag_t do
    b.tag_state[t] := t_free;
    undefine b.tag_sector[t];
  endfor;
  for s: seq_t do b.issued[s] := false; endfor;
  b.next_seq := 0;
end;

function tag_holders(t: tag_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if b.request.op = op_demand & b.request.tag = t then n := n + 1; endif;
  if b.lookup.op = op_demand & b.lookup.tag = t then n := n + 1; endif;
  for x: entry_t do
    if b.entry[x].state = e_wait | b.entry[x].state = e_pend then
      if b.entry[x].tag = t then n := n + 1; endif;
    elsif b.entry[x].state != e_free then
      if !b.entry[x].prefetch & b.entry[x].tag = t then n := n + 1; endif;
    endif;
  endfor;
  if b.ret.full & b.ret.tag = t then n := n + 1; endif;
  if b.row.full & b.row.tag = t then n := n + 1; endif;
  if b.port.full & b.port.tag = t then n := n + 1; endif;
  if b.skid.full & b.skid.tag = t then n := n + 1; endif;
  return n;
end;

function prefetch_holders(s: seq_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if b.queue_pf.full & b.queue_pf.seq = s then n := n + 1; endif;
  if b.lookup_pf.full & b.lookup_pf.seq = s then n := n + 1; endif;
  for x: entry_t do
    if (b.entry[x].state = e_out | b.entry[x].state = e_fill)
       & b.entry[x].prefetch & !b.entry[x].merged & b.entry[x].seq = s then
      n := n + 1;
    endif;
  endfor;
  for sl: slot_t do
    if b.slot[sl].valid & b.slot[sl].prefetch & !b.slot[sl].used & b.slot[sl].seq = s then
      n := n + 1;
    endif;
  endfor;
  if b.evt.full & b.evt.seq = s then n := n + 1; endif;
  for q: 0..queue_depth-1 do
    if b.queue[q].full & b.queue[q].seq = s then n := n + 1; endif;
  endfor;
  return n;
end;

startstate "reset"
  reset_bank();
endstartstate;

-- demand input: 0 idle, 1..3 grant for that entry, 4..9 new demand (tag, sector), 10..11 replay of a tag
-- fill input: 0 none, 1..3 fill for that entry
-- prefetch input: 0 none, 1..3 prefetch of a sector
ruleset demand_in: 0..11; rsp_ready: boolean; fill_in: 0..entries; pf_in: 0..prefetch_choices do
rule "edge"
  (demand_in = 0
   | (demand_in >= 1 & demand_in <= 3 & b.entry[demand_in - 1].state = e_pend & b.request.op != op_grant & b.lookup.op != op_grant
      & !(b.ret.full & !b.ret.hit) & !(b.row.full & !b.row.hit) & !b.skid.full)
   | (demand_in >= 4 & demand_in <= 9
      & b.tag_state[(demand_in - 4) / sectors] = t_free
      & !(exists t: tag_t do b.tag_state[t] = t_replay endexists)
      & free_entries(b) > pipe_demands(b))
   | (demand_in >= 10 & b.tag_state[demand_in - 10] = t_replay
      & free_entries(b) > pipe_demands(b)))
  & (fill_in = 0 | (b.fill.phase = 0 & b.entry[fill_in - 1].state = e_out))
  & (!rsp_ready | b.port.full)
  & (pf_in = 0 | (!b.queue_pf.full & !b.lookup_pf.full & !b.issued[b.next_seq]))
==>
var
  o: bank_r;
  port_free: boolean;
  incoming: response_r;
  list: array [0..3] of report_r;
  n: 0..4;
  demand_report: report_r;
  fill_write: boolean;
  fill_sector: sector_t;
  fill_slot: slot_t;
  req: entry_t;
  e: entry_t;
  sl: slot_t;
  wr: written_r;
  bypass: boolean;
  bypass_from: written_r;
  hold: boolean;
  pending_old: boolean;
  used_next: boolean;
  lookup_slot: slot_t;
begin
  o := b;
  n := 0;
  clear_report(demand_report);
  for q: 0..3 do clear_report(list[q]); endfor;
  for q: 0..queue_depth-1 do
    if o.queue[q].full then
      list[n] := o.queue[q];
      n := n + 1;
    endif;
  endfor;
  clear_written(wr);

  -- port response transfer
  port_free := !o.port.full | rsp_ready;
  if o.port.full & rsp_ready then
    assert o.tag_state[o.port.tag] = t_busy "response for a tag not outstanding";
    assert o.port.data = o.tag_sector[o.port.tag] "response carries the wrong sector";
    b.tag_state[o.port.tag] := t_free;
    undefine b.tag_sector[o.port.tag];
    clear_response(b.port);
  endif;

  -- port response register and skid, edge 5
  incoming := o.row;
  if o.skid.full & port_free then
    b.port := o.skid;
    clear_response(b.skid);
    if incoming.full then
      if incoming.hit then
        b.tag_state[incoming.tag] := t_replay;
      else
        b.skid := incoming;
      endif;
    endif;
  elsif port_free then
    if incoming.full then b.port := incoming; endif;
  elsif incoming.full then
    if incoming.hit then
      cover "hit discarded and replayed" true;
      b.tag_state[incoming.tag] := t_replay;
    else
      assert !o.skid.full "miss response meets a full skid";
      cover "miss response into the skid" true;
      b.skid := incoming;
    endif;
  endif;

  -- row return register, edge 4
  b.row := o.ret;

  -- fill write in a free array cycle
  fill_write := false;
  if o.fill.phase = 2 & o.request.op = op_none then
    req := o.fill.entry;
    fill_sector := o.entry[req].sector;
    fill_slot := slot_of(fill_sector);
    pending_old := o.fill.old_valid
      & (exists x: entry_t do o.entry[x].state = e_pend & o.entry[x].sector = o.fill.old_tag endexists);
    hold := o.queue_count = queue_depth;
    if pending_old then
      cover "fill waits for pending responses" true;
    endif;
    fill_write := !pending_old & !hold;
  endif;

  if fill_write then
    -- unused report for the sector replaced
    if o.fill.old_valid then
      assert o.slot[fill_slot].valid & o.slot[fill_slot].tag = o.fill.old_tag "old tag word changed under the fill";
      used_next := o.slot[fill_slot].used;
      if fill_sees_used_set & o.lookup.op = op_demand & o.lookup.hit
         & slot_of(o.lookup.sector) = fill_slot then
        used_next := true;
      endif;
      if o.fill.old_prefetch & !used_next then
        add_report(list, n, r_unused, o.fill.old_seq);
      endif;
    endif;
    wr.full := true;
    wr.sector := fill_sector;
    wr.prefetch := o.entry[req].prefetch;
    if o.entry[req].prefetch then
      wr.merged := o.entry[req].merged;
      wr.seq := o.entry[req].seq;
    else
      wr.merged := false;
    endif;
    b.written := wr;
  else
    clear_written(b.written);
  endif;

  -- lookup result, edge 3
  clear_response(b.ret);
  if o.lookup.op = op_grant then
    e := o.lookup.entry;
    assert o.lookup.data = o.entry[e].sector "miss response reads the wrong sector";
    b.ret.full := true;
    b.ret.hit := false;
    b.ret.tag := o.entry[e].tag;
    b.ret.data := o.lookup.data;
    clear_entry(b.entry[e]);
  elsif o.lookup.op = op_demand then
    sl := slot_of(o.lookup.sector);
    if o.lookup.hit then
      assert o.lookup.data = o.lookup.sector "hit reads the wrong sector";
      b.ret.full := true;
      b.ret.hit := true;
      b.ret.tag := o.lookup.tag;
      b.ret.data := o.lookup.data;
      if o.lookup.prefetch then
        if used_read_at_resolve then
          if !o.slot[sl].used then
            demand_report.full := true;
            demand_report.kind := r_used;
            demand_report.seq := o.lookup.seq;
          endif;
        elsif !o.lookup.used then
          demand_report.full := true;
          demand_report.kind := r_used;
          demand_report.seq := o.lookup.seq;
        endif;
        b.slot[sl].used := true;
      endif;
    else
      bypass := false;
      if wr.full & wr.sector = o.lookup.sector then
        cover "demand meets its fill at the same edge" true;
        bypass := true;
        bypass_from := wr;
      elsif o.written.full & o.written.sector = o.lookup.sector then
        bypass := true;
        bypass_from := o.written;
      endif;
      if bypass then
        e := pick_free(o, b);
        b.entry[e].state := e_pend;
        b.entry[e].sector := o.lookup.sector;
        b.entry[e].tag := o.lookup.tag;
        if bypass_from.prefetch & !bypass_from.merged then
          demand_report.full := true;
          demand_report.kind := r_late;
          demand_report.seq := bypass_from.seq;
        endif;
      elsif requester(o.lookup.sector, o) then
        cover "demand waits on an in-flight entry" true;
        req := requester_entry(o.lookup.sector, o);
        e := pick_free(o, b);
        b.entry[e].state := e_wait;
        b.entry[e].sector := o.lookup.sector;
        b.entry[e].tag := o.lookup.tag;
        if o.entry[req].prefetch & !o.entry[req].merged then
          demand_report.full := true;
          demand_report.kind := r_late;
          demand_report.seq := o.entry[req].seq;
          b.entry[req].merged := true;
        endif;
      else
        e := pick_free(o, b);
        b.entry[e].state := e_out;
        b.entry[e].sector := o.lookup.sector;
        b.entry[e].prefetch := false;
        b.entry[e].tag := o.lookup.tag;
      endif;
    endif;
  endif;

  -- apply the fill write after the demand so that it owns the slot
  if fill_write then
    req := o.fill.entry;
    b.slot[fill_slot].valid := true;
    b.slot[fill_slot].tag := fill_sector;
    b.slot[fill_slot].data := o.fill.data;
    b.slot[fill_slot].prefetch := o.entry[req].prefetch;
    if o.entry[req].prefetch then
      b.slot[fill_slot].seq := o.entry[req].seq;
      b.slot[fill_slot].used := o.entry[req].merged;
    else
      undefine b.slot[fill_slot].seq;
      b.slot[fill_slot].used := true;
    endif;
    for x: entry_t do
      if x = req then
        if o.entry[x].prefetch then
          clear_entry(b.entry[x]);
        else
          b.entry[x].state := e_pend;
          undefine b.entry[x].prefetch;
        endif;
      elsif o.entry[x].state = e_wait & o.entry[x].sector = fill_sector then
        b.entry[x].state := e_pend;
      endif;
    endfor;
    clear_fill(b.fill);
  endif;

  if bypass_sets_used & o.lookup.op = op_demand & !o.lookup.hit & bypass then
    b.slot[slot_of(o.lookup.sector)].used := true;
  endif;

  -- prefetch lookup result
  clear_prefetch(b.lookup_pf);
  if o.lookup_pf.full then
    bypass := (wr.full & wr.sector = o.lookup_pf.sector)
      | (o.written.full & o.written.sector = o.lookup_pf.sector);
    if o.lookup_pf.hit | bypass | requester(o.lookup_pf.sector, o) then
      if bypass & !o.lookup_pf.hit then
        cover "prefetch dropped by the fill bypass" true;
      endif;
      add_report(list, n, r_dropped, o.lookup_pf.seq);
    elsif free_entries(o) - pipe_demands(o) > pf_stop_free then
      e := pick_free(o, b);
      b.entry[e].state := e_out;
      b.entry[e].sector := o.lookup_pf.sector;
      b.entry[e].prefetch := true;
      b.entry[e].seq := o.lookup_pf.seq;
      b.entry[e].merged := false;
    else
      cover "prefetch waits for the reserve" true;
      b.queue_pf := o.lookup_pf;
      undefine b.queue_pf.hit;
    endif;
  endif;

  -- tag port and data array reads, edge 2
  clear_lookup(b.lookup);
  if o.request.op = op_demand then
    sl := slot_of(o.request.sector);
    b.lookup.op := op_demand;
    b.lookup.tag := o.request.tag;
    b.lookup.sector := o.request.sector;
    b.lookup.hit := o.slot[sl].valid & o.slot[sl].tag = o.request.sector;
    if b.lookup.hit then
      b.lookup.data := o.slot[sl].data;
      b.lookup.prefetch := o.slot[sl].prefetch;
      if o.slot[sl].prefetch then
        b.lookup.seq := o.slot[sl].seq;
        b.lookup.used := o.slot[sl].used;
      endif;
    endif;
  elsif o.request.op = op_grant then
    e := o.request.entry;
    assert o.entry[e].state = e_pend "grant with no pending response";
    b.lookup.op := op_grant;
    b.lookup.entry := e;
    sl := slot_of(o.entry[e].sector);
    assert o.slot[sl].valid & o.slot[sl].tag = o.entry[e].sector "pending sector left its slot";
    b.lookup.data := o.slot[sl].data;
  endif;

  hold := o.queue_count = queue_depth;
  if o.request.op != op_demand & o.fill.phase = 1 then
    sl := slot_of(o.entry[o.fill.entry].sector);
    b.fill.phase := 2;
    b.fill.old_valid := o.slot[sl].valid;
    if o.slot[sl].valid then
      b.fill.old_tag := o.slot[sl].tag;
      b.fill.old_prefetch := o.slot[sl].prefetch;
      if o.slot[sl].prefetch then b.fill.old_seq := o.slot[sl].seq; endif;
    endif;
  elsif o.request.op != op_demand & o.queue_pf.full & !hold
        & !o.lookup_pf.full then
    lookup_slot := slot_of(o.queue_pf.sector);
    b.lookup_pf := o.queue_pf;
    b.lookup_pf.hit := o.slot[lookup_slot].valid & o.slot[lookup_slot].tag = o.queue_pf.sector;
    clear_prefetch(b.queue_pf);
  endif;

  -- bank request register, edge 1
  undefine b.request.tag;
  undefine b.request.sector;
  undefine b.request.entry;
  if demand_in = 0 then
    b.request.op := op_none;
  elsif demand_in <= 3 then
    b.request.op := op_grant;
    b.request.entry := demand_in - 1;
  elsif demand_in <= 9 then
    b.request.op := op_demand;
    b.request.tag := (demand_in - 4) / sectors;
    b.request.sector := (demand_in - 4) % sectors;
    b.tag_state[b.request.tag] := t_busy;
    b.tag_sector[b.request.tag] := b.request.sector;
  else
    b.request.op := op_demand;
    b.request.tag := demand_in - 10;
    b.request.sector := o.tag_sector[demand_in - 10];
    b.tag_state[demand_in - 10] := t_busy;
  endif;

  -- fill intake
  if fill_in > 0 then
    b.fill.phase := 1;
    b.fill.entry := fill_in - 1;
    b.fill.data := o.entry[fill_in - 1].sector;
    b.entry[fill_in - 1].state := e_fill;
  endif;

  -- reports: demand first, then the queue
  if o.evt.full then
    assert o.issued[o.evt.seq] "report for a prefetch not outstanding";
    b.issued[o.evt.seq] := false;
  endif;
  clear_report(b.evt);
  if demand_report.full then
    b.evt := demand_report;
  elsif n > 0 then
    b.evt := list[0];
    for q: 0..2 do list[q] := list[q + 1]; endfor;
    clear_report(list[3]);
    n := n - 1;
  endif;
  assert n <= queue_depth "report queue overflow";
  for q: 0..queue_depth-1 do
    if q < n then b.queue[q] := list[q]; else clear_report(b.queue[q]); endif;
  endfor;
  b.queue_count := n;

  -- prefetch from the stream
  if pf_in > 0 then
    b.queue_pf.full := true;
    b.queue_pf.sector := pf_in - 1;
    b.queue_pf.seq := o.next_seq;
    b.issued[o.next_seq] := true;
    b.next_seq := (o.next_seq + 1) % seqs;
  endif;

  b.ret_pending := exists x: entry_t do b.entry[x].state = e_pend endexists;
end;
end;

-- ownership
invariant "one channel request per sector"
  forall s: sector_t do
    (forall x: entry_t do forall y: entry_t do
       x = y
       | !((b.entry[x].state = e_out | b.entry[x].state = e_fill)
           & (b.entry[y].state = e_out | b.entry[y].state = e_fill)
           & b.entry[x].sector = s & b.entry[y].sector = s)
     endforall endforall)
    & !(requester(s, b) & b.slot[slot_of(s)].valid & b.slot[slot_of(s)].tag = s)
  endforall;

invariant "every waiter has a requester"
  forall x: entry_t do
    b.entry[x].state != e_wait | requester(b.entry[x].sector, b)
  endforall;

invariant "pending sector stays in its slot"
  forall x: entry_t do
    b.entry[x].state != e_pend
    | (b.slot[slot_of(b.entry[x].sector)].valid
       & b.slot[slot_of(b.entry[x].sector)].tag = b.entry[x].sector
       & b.slot[slot_of(b.entry[x].sector)].data = b.entry[x].sector)
  endforall;

invariant "every outstanding demand has exactly one owner"
  forall t: tag_t do
    tag_holders(t) = (b.tag_state[t] = t_busy ? 1 : 0)
  endforall;

invariant "every prefetch is reported exactly once"
  forall s: seq_t do
    prefetch_holders(s) = (b.issued[s] ? 1 : 0)
  endforall;

invariant "responses carry their sector"
  (!b.ret.full | b.ret.data = b.tag_sector[b.ret.tag])
  & (!b.row.full | b.row.data = b.tag_sector[b.row.tag])
  & (!b.port.full | b.port.data = b.tag_sector[b.port.tag])
  & (!b.skid.full | b.skid.data = b.tag_sector[b.skid.tag]);

liveness "every demand is answered"
  !check_liveness | forall t: tag_t do b.tag_state[t] = t_free endforall;
