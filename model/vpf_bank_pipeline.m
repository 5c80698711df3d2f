const
  sectors: 3;
  slots: 2;
  entries: 3;
  tags: 2;
  seqs: 2;
  queue_depth: 1;
  pf_stop_free: 1;
  prefetch_choices: 2;
  check_liveness: false;
  check_overdue: false;
  overdue_choices: 0;

  -- rules that the model found missing, false gives the original behaviour
  used_read_at_resolve: true;
  fill_sees_used_set: true;
  bypass_sets_used: true;
  nack_rechecks_slot: true;
  overdue_waits_for_empty_path: true;

type
  sector_t: 0..sectors-1;
  slot_t: 0..slots-1;
  entry_t: 0..entries-1;
  tag_t: 0..tags-1;
  seq_t: 0..seqs-1;
  data_t: 0..sectors;
  count_t: 0..entries;
  queue_count_t: 0..queue_depth;

  entry_state_t: enum { e_free, e_out, e_fill, e_wait, e_pend, e_ret };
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
    overdue: boolean;
  end;

  lookup_r: record
    op: op_t;
    tag: tag_t;
    sector: sector_t;
    entry: entry_t;
    found: boolean;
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
    entry: entry_t;
  end;

  ack_r: record
    full: boolean;
    entry: entry_t;
    taken: boolean;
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
    ack: ack_r;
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
    overdue: 0..2;
    od_valid: boolean;
    od_entry: entry_t;
    fill_od: 0..3;
    fill_od_entry: entry_t;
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

function is_requester(var x: entry_r): boolean;
begin
  return x.state = e_out | x.state = e_fill;
end;

function requester(s: sector_t; var x: bank_r): boolean;
begin
  return exists e: entry_t do is_requester(x.entry[e]) & x.entry[e].sector = s endexists;
end;

function requester_entry(s: sector_t; var x: bank_r): entry_t;
begin
  for e: entry_t do
    if is_requester(x.entry[e]) & x.entry[e].sector = s then
      return e;
    endif;
  endfor;
  error "no requester";
end;

function in_slot(s: sector_t; var x: bank_r): boolean;
begin
  return x.slot[slot_of(s)].valid & x.slot[slot_of(s)].tag = s;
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
  undefine x.entry;
end;

procedure clear_ack(var x: ack_r);
begin
  x.full := false;
  undefine x.entry;
  undefine x.taken;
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

procedure clear_request(var x: request_r);
begin
  x.op := op_none;
  undefine x.tag;
  undefine x.sector;
  x.overdue := false;
end;

procedure clear_lookup(var x: lookup_r);
begin
  x.op := op_none;
  undefine x.tag;
  undefine x.sector;
  undefine x.entry;
  undefine x.found;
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
  clear_request(b.request);
  clear_lookup(b.lookup);
  clear_response(b.ret);
  clear_response(b.row);
  clear_response(b.port);
  clear_ack(b.ack);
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
  b.overdue := 0;
  b.od_valid := false;
  undefine b.od_entry;
  b.fill_od := 0;
  undefine b.fill_od_entry;
end;

function refused(x: entry_t): boolean;
begin
  return b.ack.full & b.ack.entry = x & !b.ack.taken;
end;

function tag_holders(t: tag_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if b.request.op = op_demand & b.request.tag = t then n := n + 1; endif;
  if b.lookup.op = op_demand & b.lookup.tag = t then n := n + 1; endif;
  if b.lookup.op = op_grant & b.lookup.found then
    if b.entry[b.lookup.entry].tag = t then n := n + 1; endif;
  endif;
  for x: entry_t do
    if b.entry[x].state = e_wait | b.entry[x].state = e_pend then
      if b.entry[x].tag = t then n := n + 1; endif;
    elsif is_requester(b.entry[x]) then
      if !b.entry[x].prefetch & b.entry[x].tag = t then n := n + 1; endif;
    elsif b.entry[x].state = e_ret then
      if refused(x) & b.entry[x].tag = t then n := n + 1; endif;
    endif;
  endfor;
  if b.ret.full & b.ret.tag = t then n := n + 1; endif;
  if b.row.full & b.row.tag = t then n := n + 1; endif;
  if b.port.full & b.port.tag = t then n := n + 1; endif;
  return n;
end;

function prefetch_holders(s: seq_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if b.queue_pf.full & b.queue_pf.seq = s then n := n + 1; endif;
  if b.lookup_pf.full & b.lookup_pf.seq = s then n := n + 1; endif;
  for x: entry_t do
    if is_requester(b.entry[x]) & b.entry[x].prefetch & !b.entry[x].merged & b.entry[x].seq = s then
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

function fill_window_free(var x: bank_r): boolean;
begin
  return x.fill_od = 0 | x.fill_od = 3;
end;

function port_path_empty(var x: bank_r): boolean;
begin
  return x.request.op = op_none & x.lookup.op = op_none & !x.ret.full & !x.row.full;
end;

startstate "reset"
  reset_bank();
endstartstate;

-- demand input: 0 idle, 1 return grant, 2..7 new demand (tag, sector), 8..9 replay of a tag
-- fill input: 0 none, 1..3 fill for that entry
-- prefetch input: 0 none, 1..3 prefetch of a sector
-- overdue input: 0 none, 1 miss response overdue, 2 fill overdue
ruleset demand_in: 0..9; rsp_ready: boolean; fill_in: 0..entries; pf_in: 0..prefetch_choices; od_in: 0..overdue_choices do
rule "edge"
  (demand_in = 0 | fill_window_free(b))
  & (demand_in = 0
   | (demand_in = 1 & b.ret_pending & !(b.port.full & !rsp_ready)
      & (b.overdue = 0
         | (b.overdue = 2 & (!overdue_waits_for_empty_path | port_path_empty(b)))))
   | (demand_in >= 2 & demand_in <= 7 & b.overdue = 0
      & b.tag_state[(demand_in - 2) / sectors] = t_free
      & !(exists t: tag_t do b.tag_state[t] = t_replay endexists)
      & free_entries(b) > pipe_demands(b))
   | (demand_in >= 8 & b.overdue = 0 & b.tag_state[demand_in - 8] = t_replay
      & free_entries(b) > pipe_demands(b)))
  & (b.overdue != 2 | overdue_waits_for_empty_path | demand_in = 1 | !b.ret_pending | (b.port.full & !rsp_ready))
  & (od_in != 1 | (check_overdue & b.overdue = 0 & !b.od_valid & b.ret_pending & demand_in = 0 & b.fill_od = 0))
  & (od_in != 2 | (check_overdue & b.overdue = 0 & b.fill_od = 0 & b.fill.phase != 0))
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
  s: sector_t;
  sl: slot_t;
  wr: written_r;
  bypass: boolean;
  bypass_from: written_r;
  hold: boolean;
  first: boolean;
  used_next: boolean;
  lookup_slot: slot_t;
begin
  o := b;
  n := 0;
  bypass := false;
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

  -- port response register, edge 5
  clear_ack(b.ack);
  incoming := o.row;
  if incoming.full then
    if port_free then
      b.port := incoming;
      undefine b.port.entry;
      if !incoming.hit then
        b.ack.full := true;
        b.ack.entry := incoming.entry;
        b.ack.taken := true;
      endif;
    elsif incoming.hit then
      cover "hit discarded and replayed" true;
      b.tag_state[incoming.tag] := t_replay;
    else
      cover "miss response refused" true;
      b.ack.full := true;
      b.ack.entry := incoming.entry;
      b.ack.taken := false;
    endif;
  endif;

  -- row return register, edge 4
  b.row := o.ret;

  -- acknowledge
  if o.ack.full then
    e := o.ack.entry;
    assert o.entry[e].state = e_ret "acknowledge for an entry not returning";
    if o.od_valid & o.od_entry = e then
      assert o.ack.taken "overdue miss response refused";
      b.od_valid := false;
      undefine b.od_entry;
    endif;
    if o.ack.taken then
      clear_entry(b.entry[e]);
    else
      s := o.entry[e].sector;
      if in_slot(s, o) | !nack_rechecks_slot then
        b.entry[e].state := e_pend;
      elsif requester(s, o) then
        b.entry[e].state := e_wait;
      else
        cover "refused response requests its sector again" true;
        b.entry[e].state := e_out;
        b.entry[e].prefetch := false;
        b.entry[e].merged := false;
      endif;
    endif;
  endif;

  -- fill write in a free array cycle
  hold := o.queue_count = queue_depth;
  fill_write := o.fill.phase = 2 & o.request.op = op_none & !hold;
  if o.fill_od = 3 & o.fill.phase != 0 & o.fill.entry = o.fill_od_entry then
    assert fill_write "overdue fill not written in its window";
  endif;
  if o.fill.phase = 2 & !fill_write then
    if o.lookup.op = op_demand & o.lookup.hit & slot_of(o.lookup.sector) = slot_of(o.entry[o.fill.entry].sector) then
      cover "hit on the old sector between the tag read and the write" true;
    endif;
  endif;
  if fill_write then
    req := o.fill.entry;
    fill_sector := o.entry[req].sector;
    fill_slot := slot_of(fill_sector);
    -- unused report for the sector replaced, from the old tag word and the used bit's next value
    if o.fill.old_valid then
      assert o.slot[fill_slot].valid & o.slot[fill_slot].tag = o.fill.old_tag "old tag word changed under the fill";
      used_next := o.slot[fill_slot].used;
      if fill_sees_used_set & o.lookup.op = op_demand & o.lookup.hit
         & slot_of(o.lookup.sector) = fill_slot then
        used_next := true;
        if o.fill.old_prefetch & !o.slot[fill_slot].used then
          cover "same-edge hit cancels the unused report" true;
        endif;
      endif;
      if o.fill.old_prefetch & !used_next then
        add_report(list, n, r_unused, o.fill.old_seq);
      endif;
    else
      assert !o.slot[fill_slot].valid "old tag word changed under the fill";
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
    if o.lookup.found then
      e := o.lookup.entry;
      assert o.lookup.data = o.entry[e].sector "miss response reads the wrong sector";
      b.ret.full := true;
      b.ret.hit := false;
      b.ret.tag := o.entry[e].tag;
      b.ret.data := o.lookup.data;
      b.ret.entry := e;
    endif;
  elsif o.lookup.op = op_demand then
    sl := slot_of(o.lookup.sector);
    if o.lookup.hit then
      assert o.lookup.data = o.lookup.sector "hit reads the wrong sector";
      b.ret.full := true;
      b.ret.hit := true;
      b.ret.tag := o.lookup.tag;
      b.ret.data := o.lookup.data;
      if o.lookup.prefetch then
        if (used_read_at_resolve & !o.slot[sl].used) | (!used_read_at_resolve & !o.lookup.used) then
          demand_report.full := true;
          demand_report.kind := r_used;
          demand_report.seq := o.lookup.seq;
        endif;
        b.slot[sl].used := true;
      endif;
    else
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
      elsif requester(o.lookup.sector, b) then
        cover "demand waits on an in-flight entry" true;
        req := requester_entry(o.lookup.sector, b);
        e := pick_free(o, b);
        b.entry[e].state := e_wait;
        b.entry[e].sector := o.lookup.sector;
        b.entry[e].tag := o.lookup.tag;
        if b.entry[req].prefetch & !b.entry[req].merged then
          demand_report.full := true;
          demand_report.kind := r_late;
          demand_report.seq := b.entry[req].seq;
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

  -- prefetch lookup result
  clear_prefetch(b.lookup_pf);
  if o.lookup_pf.full then
    bypass_from.full := (wr.full & wr.sector = o.lookup_pf.sector)
      | (o.written.full & o.written.sector = o.lookup_pf.sector);
    if o.lookup_pf.hit | bypass_from.full | requester(o.lookup_pf.sector, b) then
      if bypass_from.full & !o.lookup_pf.hit then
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

  -- fill write, after the demand so that it owns the slot
  if fill_write then
    req := o.fill.entry;
    b.slot[fill_slot].valid := true;
    b.slot[fill_slot].tag := fill_sector;
    b.slot[fill_slot].data := o.fill.data;
    b.slot[fill_slot].prefetch := o.entry[req].prefetch;
    if o.entry[req].prefetch then
      b.slot[fill_slot].seq := o.entry[req].seq;
      b.slot[fill_slot].used := b.entry[req].merged;
    else
      undefine b.slot[fill_slot].seq;
      b.slot[fill_slot].used := true;
    endif;
    if b.entry[req].prefetch then
      clear_entry(b.entry[req]);
    else
      b.entry[req].state := e_pend;
      undefine b.entry[req].prefetch;
    endif;
    for x: entry_t do
      if b.entry[x].state = e_wait & b.entry[x].sector = fill_sector then
        b.entry[x].state := e_pend;
      endif;
    endfor;
    if o.slot[fill_slot].valid then
      s := o.slot[fill_slot].tag;
      first := true;
      for x: entry_t do
        if b.entry[x].state = e_pend & b.entry[x].sector = s then
          cover "fill displaces a pending sector" true;
          if first then
            b.entry[x].state := e_out;
            b.entry[x].prefetch := false;
            b.entry[x].merged := false;
            first := false;
          else
            b.entry[x].state := e_wait;
          endif;
        endif;
      endfor;
    endif;
    clear_fill(b.fill);
  endif;

  if bypass_sets_used & bypass then
    sl := slot_of(o.lookup.sector);
    b.slot[sl].used := true;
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
        if !used_read_at_resolve then b.lookup.used := o.slot[sl].used; endif;
      endif;
    endif;
  elsif o.request.op = op_grant then
    b.lookup.op := op_grant;
    b.lookup.found := exists x: entry_t do o.entry[x].state = e_pend endexists;
    if b.lookup.found then
      for x: entry_t do
        if b.lookup.found & isundefined(b.lookup.entry) & o.entry[x].state = e_pend then
          b.lookup.entry := x;
        endif;
      endfor;
      e := b.lookup.entry;
      assert b.entry[e].state = e_pend "granted entry changed at its read";
      b.entry[e].state := e_ret;
      sl := slot_of(o.entry[e].sector);
      assert o.slot[sl].valid & o.slot[sl].tag = o.entry[e].sector "pending sector left its slot";
      b.lookup.data := o.slot[sl].data;
      if o.request.overdue then
        b.od_valid := true;
        b.od_entry := e;
      endif;
    else
      cover "grant finds no pending response" true;
    endif;
  endif;

  -- tag port: demand, then the fill's old tag read, then a prefetch lookup
  if o.request.op != op_demand & o.fill.phase = 1 then
    sl := slot_of(o.entry[o.fill.entry].sector);
    b.fill.phase := 2;
    b.fill.old_valid := o.slot[sl].valid;
    if o.slot[sl].valid then
      b.fill.old_tag := o.slot[sl].tag;
      b.fill.old_prefetch := o.slot[sl].prefetch;
      if o.slot[sl].prefetch then b.fill.old_seq := o.slot[sl].seq; endif;
    endif;
  elsif o.request.op != op_demand & o.queue_pf.full & !hold & !o.lookup_pf.full then
    lookup_slot := slot_of(o.queue_pf.sector);
    b.lookup_pf := o.queue_pf;
    b.lookup_pf.hit := o.slot[lookup_slot].valid & o.slot[lookup_slot].tag = o.queue_pf.sector;
    clear_prefetch(b.queue_pf);
  endif;

  -- bank request register, edge 1
  clear_request(b.request);
  if demand_in = 1 then
    b.request.op := op_grant;
    if o.overdue = 2 then
      b.request.overdue := true;
      b.overdue := 0;
    endif;
  elsif demand_in >= 2 & demand_in <= 7 then
    b.request.op := op_demand;
    b.request.tag := (demand_in - 2) / sectors;
    b.request.sector := (demand_in - 2) % sectors;
    b.tag_state[b.request.tag] := t_busy;
    b.tag_sector[b.request.tag] := b.request.sector;
  elsif demand_in >= 8 then
    b.request.op := op_demand;
    b.request.tag := demand_in - 8;
    b.request.sector := o.tag_sector[demand_in - 8];
    b.tag_state[demand_in - 8] := t_busy;
  endif;

  -- overdue rule: a cycle with no demand, then the grant
  if od_in = 1 then
    b.overdue := 1;
  elsif o.overdue = 1 then
    b.overdue := 2;
  elsif o.overdue = 2 & demand_in = 0 & !o.ret_pending then
    b.overdue := 0;
  elsif o.overdue = 2 & demand_in = 0 & !overdue_waits_for_empty_path then
    b.overdue := 0;
  endif;

  -- overdue fill: the held request, then two cycles with no demand and no grant
  if od_in = 2 then
    b.fill_od := 1;
    b.fill_od_entry := o.fill.entry;
  elsif o.fill_od = 1 | o.fill_od = 2 then
    b.fill_od := o.fill_od + 1;
  elsif o.fill_od = 3 then
    b.fill_od := 0;
    undefine b.fill_od_entry;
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
       | !(is_requester(b.entry[x]) & is_requester(b.entry[y])
           & b.entry[x].sector = s & b.entry[y].sector = s)
     endforall endforall)
    & !(requester(s, b) & in_slot(s, b))
  endforall;

invariant "every waiter has a requester"
  forall x: entry_t do
    b.entry[x].state != e_wait | requester(b.entry[x].sector, b)
  endforall;

invariant "pending sector stays in its slot"
  forall x: entry_t do
    b.entry[x].state != e_pend
    | (in_slot(b.entry[x].sector, b) & b.slot[slot_of(b.entry[x].sector)].data = b.entry[x].sector)
  endforall;

invariant "every outstanding demand has exactly one owner"
  forall t: tag_t do
    tag_holders(t) = (b.tag_state[t] = t_busy ? 1 : 0)
  endforall;

invariant "every prefetch is reported exactly once"
  forall s: seq_t do
    prefetch_holders(s) = (b.issued[s] ? 1 : 0)
  endforall;

invariant "old tag word is current"
  b.fill.phase != 2
  | (b.fill.old_valid
     = b.slot[slot_of(b.entry[b.fill.entry].sector)].valid
     & (!b.fill.old_valid
        | (b.slot[slot_of(b.entry[b.fill.entry].sector)].tag = b.fill.old_tag
           & b.slot[slot_of(b.entry[b.fill.entry].sector)].prefetch = b.fill.old_prefetch
           & (!b.fill.old_prefetch | b.slot[slot_of(b.entry[b.fill.entry].sector)].seq = b.fill.old_seq))));

invariant "responses carry their sector"
  (!b.ret.full | b.ret.data = b.tag_sector[b.ret.tag])
  & (!b.row.full | b.row.data = b.tag_sector[b.row.tag])
  & (!b.port.full | b.port.data = b.tag_sector[b.port.tag]);

liveness "every demand is answered"
  !check_liveness | forall t: tag_t do b.tag_state[t] = t_free endforall;
