const
  sectors: 3;
  slots: 2;
  entries: 3;
  tags: 2;
  seqs: 2;
  path_depth: 2;
  length: 2;
  distance: 1;
  check_liveness: false;
  prefetching: true;

  -- rule that the model found missing, false gives the original behaviour
  stray_reports_tolerated: true;
  nack_rechecks_slot: true;

type
  sector_t: 0..sectors-1;
  slot_t: 0..slots-1;
  entry_t: 0..entries-1;
  tag_t: 0..tags-1;
  seq_t: 0..seqs-1;
  data_t: 0..sectors;
  count_t: 0..entries;
  path_t: 0..path_depth-1;

  entry_state_t: enum { e_free, e_out, e_wait, e_pend, e_ret };
  tag_state_t: enum { t_free, t_busy, t_replay };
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

  response_r: record
    full: boolean;
    hit: boolean;
    tag: tag_t;
    data: data_t;
    entry: entry_t;
  end;

  report_r: record
    full: boolean;
    kind: report_t;
    seq: seq_t;
  end;

var
  slot: array [slot_t] of slot_r;
  entry: array [entry_t] of entry_r;
  grant: boolean;
  path: array [path_t] of response_r;
  port: response_r;
  report: array [seq_t] of report_r;
  tag_state: array [tag_t] of tag_state_t;
  tag_sector: array [tag_t] of sector_t;
  active: boolean;
  start_seq: seq_t;
  next_seq: seq_t;
  remaining: 0..length;
  outstanding: 0..distance;
  unreported: array [seq_t] of 0..seqs;

function slot_of(s: sector_t): slot_t;
begin
  return s % slots;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = e_free then n := n + 1; endif;
  endfor;
  return n;
end;

function requester(s: sector_t): boolean;
begin
  return exists e: entry_t do entry[e].state = e_out & entry[e].sector = s endexists;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := e_free;
  undefine entry[e].sector;
  undefine entry[e].prefetch;
  undefine entry[e].tag;
  undefine entry[e].seq;
  undefine entry[e].merged;
end;

procedure clear_response(var x: response_r);
begin
  x.full := false;
  undefine x.hit;
  undefine x.tag;
  undefine x.data;
  undefine x.entry;
end;

procedure send_report(k: report_t; s: seq_t);
begin
  for q: seq_t do
    if !report[q].full then
      report[q].full := true;
      report[q].kind := k;
      report[q].seq := s;
      return;
    endif;
  endfor;
  error "no room for a report";
end;

procedure send_response(h: boolean; t: tag_t; d: data_t; e: entry_t);
begin
  for p: path_t do
    if !path[p].full then
      path[p].full := true;
      path[p].hit := h;
      path[p].tag := t;
      path[p].data := d;
      if !h then path[p].entry := e; endif;
      return;
    endif;
  endfor;
  error "return path overflow";
end;

function pick_free(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = e_free then return e; endif;
  endfor;
  error "in-flight table overflow";
end;

procedure bank_prefetch(s: sector_t; q: seq_t);
var e: entry_t;
begin
  if requester(s) | (slot[slot_of(s)].valid & slot[slot_of(s)].tag = s) then
    send_report(r_dropped, q);
  else
    e := pick_free();
    entry[e].state := e_out;
    entry[e].sector := s;
    entry[e].prefetch := true;
    entry[e].seq := q;
    entry[e].merged := false;
  endif;
end;

procedure bank_demand(t: tag_t; s: sector_t);
var sl: slot_t; e: entry_t;
begin
  sl := slot_of(s);
  if slot[sl].valid & slot[sl].tag = s then
    send_response(true, t, slot[sl].data, 0);
    if slot[sl].prefetch & !slot[sl].used then
      send_report(r_used, slot[sl].seq);
    endif;
    slot[sl].used := true;
  elsif requester(s) then
    for x: entry_t do
      if entry[x].state = e_out & entry[x].sector = s & entry[x].prefetch & !entry[x].merged then
        send_report(r_late, entry[x].seq);
        entry[x].merged := true;
      endif;
    endfor;
    e := pick_free();
    entry[e].state := e_wait;
    entry[e].sector := s;
    entry[e].tag := t;
  else
    e := pick_free();
    entry[e].state := e_out;
    entry[e].sector := s;
    entry[e].prefetch := false;
    entry[e].tag := t;
  endif;
end;

startstate "reset"
  for sl: slot_t do
    slot[sl].valid := false;
    undefine slot[sl].tag;
    undefine slot[sl].data;
    undefine slot[sl].prefetch;
    undefine slot[sl].seq;
    undefine slot[sl].used;
  endfor;
  for e: entry_t do clear_entry(e); endfor;
  for t: tag_t do
    tag_state[t] := t_free;
    undefine tag_sector[t];
  endfor;
  grant := false;
  for p: path_t do clear_response(path[p]); endfor;
  clear_response(port);
  for q: seq_t do
    report[q].full := false;
    undefine report[q].kind;
    undefine report[q].seq;
  endfor;
  active := false;
  undefine start_seq;
  next_seq := 0;
  remaining := 0;
  outstanding := 0;
  for q: seq_t do unreported[q] := 0; endfor;
endstartstate;

-- load port

ruleset t: tag_t; s: sector_t do
rule "port accepts a demand"
  tag_state[t] = t_free
  & !(exists u: tag_t do tag_state[u] = t_replay endexists)
  & free_entries() > 0
==>
  tag_state[t] := t_busy;
  tag_sector[t] := s;
  bank_demand(t, s);
end;
end;

ruleset t: tag_t do
rule "port replays a demand"
  tag_state[t] = t_replay & free_entries() > 0
==>
  tag_state[t] := t_busy;
  bank_demand(t, tag_sector[t]);
end;
end;

rule "port response transfer"
  port.full
==>
  assert tag_state[port.tag] = t_busy "response for a tag not outstanding";
  assert port.data = tag_sector[port.tag] "response carries the wrong sector";
  tag_state[port.tag] := t_free;
  undefine tag_sector[port.tag];
  clear_response(port);
end;

-- return path is in order, responses meet the port response register at its head
rule "response reaches the port"
  path[0].full
==>
var e: entry_t; s: sector_t;
begin
  if !port.full then
    port := path[0];
    undefine port.entry;
    if !path[0].hit then
      assert entry[path[0].entry].state = e_ret "taken response has no entry";
      clear_entry(path[0].entry);
    endif;
  elsif path[0].hit then
    tag_state[path[0].tag] := t_replay;
  else
    e := path[0].entry;
    s := entry[e].sector;
    assert entry[e].state = e_ret "refused response has no entry";
    if (slot[slot_of(s)].valid & slot[slot_of(s)].tag = s) | !nack_rechecks_slot then
      entry[e].state := e_pend;
    elsif requester(s) then
      cover "refused response waits on a new request" true;
      entry[e].state := e_wait;
    else
      cover "refused response requests its sector again" true;
      entry[e].state := e_out;
      entry[e].prefetch := false;
      entry[e].merged := false;
    endif;
  endif;
  for p: 0..path_depth-2 do path[p] := path[p + 1]; endfor;
  clear_response(path[path_depth-1]);
end;

rule "spine grants a return cycle"
  !grant & !port.full
  & (exists e: entry_t do entry[e].state = e_pend endexists)
==>
  grant := true;
end;

-- bank


ruleset e: entry_t do
rule "bank takes a grant"
  grant & entry[e].state = e_pend
==>
var sl: slot_t;
begin
  grant := false;
  sl := slot_of(entry[e].sector);
  assert slot[sl].valid & slot[sl].tag = entry[e].sector "pending sector left its slot";
  send_response(false, entry[e].tag, slot[sl].data, e);
  entry[e].state := e_ret;
end;
end;

rule "grant finds no pending response"
  grant & !(exists x: entry_t do entry[x].state = e_pend endexists)
==>
  cover "grant wasted" true;
  grant := false;
end;

-- channel answers any outstanding request, in any order
ruleset e: entry_t do
rule "channel fill"
  entry[e].state = e_out
==>
var s: sector_t; sl: slot_t; old: sector_t; first: boolean;
begin
  s := entry[e].sector;
  sl := slot_of(s);
  if slot[sl].valid then
    old := slot[sl].tag;
    first := true;
    for x: entry_t do
      if entry[x].state = e_pend & entry[x].sector = old then
        cover "fill displaces a pending sector" true;
        if first then
          entry[x].state := e_out;
          entry[x].prefetch := false;
          entry[x].merged := false;
          first := false;
        else
          entry[x].state := e_wait;
        endif;
      endif;
    endfor;
  endif;
  if slot[sl].valid & slot[sl].prefetch & !slot[sl].used then
    send_report(r_unused, slot[sl].seq);
  endif;
  slot[sl].valid := true;
  slot[sl].tag := s;
  slot[sl].data := s;
  slot[sl].prefetch := entry[e].prefetch;
  if entry[e].prefetch then
    slot[sl].seq := entry[e].seq;
    slot[sl].used := entry[e].merged;
  else
    undefine slot[sl].seq;
    slot[sl].used := true;
  endif;
  for x: entry_t do
    if x != e & entry[x].state = e_wait & entry[x].sector = s then
      entry[x].state := e_pend;
    endif;
  endfor;
  if entry[e].prefetch then
    clear_entry(e);
  else
    entry[e].state := e_pend;
    undefine entry[e].prefetch;
  endif;
end;
end;

ruleset e: entry_t do
rule "channel stale fill"
  entry[e].state != e_out
==>
  -- discarded by its tag, nothing changes
end;
end;

-- stream engine

rule "descriptor starts the stream"
  prefetching
==>
  active := true;
  start_seq := next_seq;
  remaining := length;
  outstanding := 0;
end;

ruleset s: sector_t do
rule "stream issues a prefetch"
  active & remaining > 0 & outstanding < distance & unreported[0] + unreported[1] < seqs
  & (requester(s) | (slot[slot_of(s)].valid & slot[slot_of(s)].tag = s) | free_entries() > 1)
==>
  assert unreported[next_seq] = 0 | stray_reports_tolerated "sequence number reused while a report for it is due";
  unreported[next_seq] := unreported[next_seq] + 1;
  bank_prefetch(s, next_seq);
  next_seq := (next_seq + 1) % seqs;
  outstanding := outstanding + 1;
  remaining := remaining - 1;
  if remaining = 0 then
    active := false;
    outstanding := 0;
  endif;
end;
end;

ruleset q: seq_t do
rule "report reaches the stream"
  report[q].full
==>
var counted: boolean;
begin
  counted := active
    & (report[q].seq + seqs - start_seq) % seqs < (next_seq + seqs - start_seq) % seqs;
  unreported[report[q].seq] := unreported[report[q].seq] - 1;
  if counted then
    if outstanding > 0 then
      outstanding := outstanding - 1;
    else
      assert stray_reports_tolerated "report with no prefetch outstanding";
    endif;
  endif;
  report[q].full := false;
  undefine report[q].kind;
  undefine report[q].seq;
end;
end;

invariant "one channel request per sector"
  forall s: sector_t do
    forall x: entry_t do forall y: entry_t do
      x = y | !(entry[x].state = e_out & entry[y].state = e_out
                & entry[x].sector = s & entry[y].sector = s)
    endforall endforall
    & !(requester(s) & slot[slot_of(s)].valid & slot[slot_of(s)].tag = s)
  endforall;

invariant "every waiter has a requester"
  forall x: entry_t do entry[x].state != e_wait | requester(entry[x].sector) endforall;

invariant "pending sector stays in its slot"
  forall x: entry_t do
    entry[x].state != e_pend
    | (slot[slot_of(entry[x].sector)].valid & slot[slot_of(entry[x].sector)].tag = entry[x].sector)
  endforall;

liveness "every demand is answered"
  !check_liveness | forall t: tag_t do tag_state[t] = t_free endforall;
