-- Request and completion messages of the slices and the combiner, one rule per message

const
  SLICES: 1;
  ENTRIES: 3;
  MEMBERS: 2;
  CREDITS: 2;
  PLACES: 2;
  MODULUS: 2;
  RESETS: 1;

  -- Rules under check: 1 as specified, 0 shows the failure that each one prevents
  SLICE_FIELD: 1;
  WAIT_AFTER_RESET: 1;
  DISABLE_AFTER_RESET: 1;
  COUNT_FROM_ENTRY: 1;
  SLOT_MASK: 1;

type
  slice_t: 0..SLICES-1;
  entry_t: scalarset(ENTRIES);
  tag_t: scalarset(ENTRIES);
  slot_t: 0..MEMBERS-1;
  count_t: 0..MEMBERS;
  data_t: 0..MODULUS-1;
  kind_t: enum { LOAD, STORE };
  status_t: enum { OK, MEMBER_ERROR, REFUSED };
  phase_t: enum { FREE, OPEN, REFUSAL, STORE_DONE, LOAD_WAIT, LOAD_DONE };

  entry_r: record
    phase: phase_t;
    kind: kind_t;
    tag: tag_t;
    count: count_t;
    got: array[slot_t] of boolean;
    received: count_t;
    fault: boolean;
    status: status_t;
    result: data_t;
  end;

  load_r: record
    entry: entry_t;
    first: boolean;
    last: boolean;
    fault: boolean;
    data: data_t;
  end;

  partial_r: record
    active: boolean;
    value: data_t;
  end;

  -- a replica that its member holds and has not answered yet
  replica_r: record
    live: boolean;
    kind: kind_t;
    tag: tag_t;
  end;

  -- a replica sent before the last core reset
  old_r: record
    live: boolean;
    kind: kind_t;
  end;

  -- what the requester expects, taken from the table at acceptance
  request_r: record
    open: boolean;
    kind: kind_t;
    refused: boolean;
    count: count_t;
    answered: count_t;
    sum: data_t;
    fault: boolean;
  end;

var
  group_enabled: array[slice_t] of boolean;
  group_count: array[slice_t] of count_t;
  entry: array[slice_t] of array[entry_t] of entry_r;
  credit: array[slice_t] of 0..CREDITS;
  credit_return: array[slice_t] of 0..CREDITS;
  places: array[slice_t] of 0..PLACES;
  store_busy: array[slice_t] of boolean;
  buffer: array[slice_t] of array[0..CREDITS-1] of load_r;
  buffered: array[slice_t] of 0..CREDITS;
  partial: array[slice_t] of array[entry_t] of partial_r;
  replica: array[slice_t] of array[entry_t] of array[slot_t] of replica_r;
  old: array[slice_t] of array[entry_t] of array[slot_t] of old_r;
  request: array[slice_t] of array[tag_t] of request_r;
  resets_left: 0..RESETS;

-- Helpers
function cpl_ready(s: slice_t): boolean;
begin
  -- header-independent, so room for whatever the completion turns out to be
  return credit[s] > 0 & places[s] < PLACES & !store_busy[s];
end;

function old_in_flight(): boolean;
begin
  return exists s: slice_t do exists e: entry_t do exists k: slot_t do
    old[s][e][k].live
  end end end;
end;

function waiting_results(s: slice_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[s][e].phase = LOAD_WAIT | entry[s][e].phase = LOAD_DONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function stores_done(s: slice_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[s][e].phase = STORE_DONE then
      n := n + 1;
    end;
  end;
  return n;
end;

function holders(s: slice_t; t: tag_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[s][e].phase != FREE then
      if entry[s][e].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued_lasts(s: slice_t; e: entry_t): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for i := 0 to CREDITS-1 do
    if i < buffered[s] then
      if buffer[s][i].entry = e & buffer[s][i].last then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure free_entry(var x: entry_r);
begin
  x.phase := FREE;
  undefine x.kind;
  undefine x.tag;
  undefine x.count;
  undefine x.got;
  undefine x.received;
  undefine x.fault;
  undefine x.status;
  undefine x.result;
end;

procedure close_request(var r: request_r);
begin
  r.open := false;
  undefine r.kind;
  undefine r.refused;
  undefine r.count;
  undefine r.answered;
  undefine r.sum;
  undefine r.fault;
end;

procedure reset_engine();
begin
  for s: slice_t do
    for e: entry_t do
      free_entry(entry[s][e]);
      partial[s][e].active := false;
      undefine partial[s][e].value;
    end;
    credit[s] := CREDITS;
    credit_return[s] := 0;
    places[s] := 0;
    store_busy[s] := false;
    undefine buffer[s];
    buffered[s] := 0;
  end;
end;

-- Whether slice s counts a member completion
function matches(s: slice_t; field: slice_t; e: entry_t; k: slot_t; kind: kind_t): boolean;
begin
  alias x: entry[s][e] do
    if field != s | x.phase != OPEN then
      return false;
    end;
    if x.kind != kind then
      return false;
    end;
    if COUNT_FROM_ENTRY = 1 then
      if k >= x.count then
        return false;
      end;
    else
      if !group_enabled[s] then
        return false;
      end;
      if k >= group_count[s] then
        return false;
      end;
    end;
    if SLOT_MASK = 1 then
      return !x.got[k];
    end;
    return x.received < x.count;
  end;
end;

-- Member completion at the cpl port of slice s
procedure accept(s: slice_t; field: slice_t; e: entry_t; k: slot_t; kind: kind_t;
                 d: data_t; err: boolean);
var
  first: boolean;
  last: boolean;
begin
  if !matches(s, field, e, k, kind) then
    return;
  end;

  alias x: entry[s][e] do
    first := x.received = 0;
    x.got[k] := true;
    x.received := x.received + 1;
    x.fault := x.fault | err;
    last := x.received = x.count;

    if kind = STORE then
      if last then
        assert !store_busy[s] "store completion register over-used";
        store_busy[s] := true;
        x.phase := STORE_DONE;
      end;
      return;
    end;

    assert credit[s] > 0 "combiner credit over-used";
    assert buffered[s] < CREDITS "combiner input buffer overflow";
    credit[s] := credit[s] - 1;
    alias b: buffer[s][buffered[s]] do
      b.entry := e;
      b.first := first;
      b.last := last;
      b.data := d;
      if last then
        b.fault := x.fault;
        assert places[s] < PLACES "load-result place over-used";
        places[s] := places[s] + 1;
        x.phase := LOAD_WAIT;
      end;
    end;
    buffered[s] := buffered[s] + 1;
  end;
end;

startstate
begin
  reset_engine();
  for s: slice_t do
    group_enabled[s] := false;
    undefine group_count[s];
    for e: entry_t do
      for k: slot_t do
        replica[s][e][k].live := false;
        undefine replica[s][e][k].kind;
        undefine replica[s][e][k].tag;
        old[s][e][k].live := false;
        undefine old[s][e][k].kind;
      end;
    end;
    for t: tag_t do
      close_request(request[s][t]);
    end;
  end;
  resets_left := RESETS;
end;

-- Requests
ruleset s: slice_t; t: tag_t; e: entry_t; kind: kind_t do
  rule "request accepted"
    !request[s][t].open & entry[s][e].phase = FREE
  ==>
  var refused: boolean;
  begin
    refused := !group_enabled[s];

    alias r: request[s][t] do
      r.open := true;
      r.kind := kind;
      r.refused := refused;
      r.answered := 0;
      r.sum := 0;
      r.fault := false;
      if !refused then
        r.count := group_count[s];
      end;
    end;

    alias x: entry[s][e] do
      x.kind := kind;
      x.tag := t;
      if refused then
        x.phase := REFUSAL;
      else
        x.phase := OPEN;
        x.count := group_count[s];
        x.received := 0;
        x.fault := false;
        for k: slot_t do
          x.got[k] := false;
          if k < x.count then
            assert !replica[s][e][k].live "replica sent while the previous one of its slot is unanswered";
            replica[s][e][k].live := true;
            replica[s][e][k].kind := kind;
            replica[s][e][k].tag := t;
          end;
        end;
      end;
    end;
  end;
end;

-- Members answer each replica once, in any order; only slot 0 reports errors
ruleset s: slice_t; e: entry_t; k: slot_t; d: data_t; err: boolean; target: slice_t do
  rule "member completion"
    replica[s][e][k].live
    & (k = 0 | !err)
    & (SLICE_FIELD = 1 -> target = s)
    & cpl_ready(target)
  ==>
  begin
    alias r: request[s][replica[s][e][k].tag] do
      assert r.open "member answers a closed request";
      r.answered := r.answered + 1;
      r.sum := (r.sum + d) % MODULUS;
      r.fault := r.fault | err;
    end;
    -- without the slice field the fabric cannot steer, so any slice may get it
    accept(target, target, e, k, replica[s][e][k].kind, d, err);
    replica[s][e][k].live := false;
    undefine replica[s][e][k].kind;
    undefine replica[s][e][k].tag;
  end;
end;

ruleset s: slice_t; e: entry_t; k: slot_t; d: data_t do
  rule "member completion sent before the core reset"
    old[s][e][k].live & cpl_ready(s)
  ==>
  begin
    accept(s, s, e, k, old[s][e][k].kind, d, false);
    old[s][e][k].live := false;
    undefine old[s][e][k].kind;
  end;
end;

-- Combiner
ruleset s: slice_t do
  rule "combiner takes a load completion"
    buffered[s] > 0
  ==>
  var item: load_r;
  begin
    item := buffer[s][0];
    for i := 1 to CREDITS-1 do
      if i < buffered[s] then
        buffer[s][i-1] := buffer[s][i];
      end;
    end;
    buffered[s] := buffered[s] - 1;
    undefine buffer[s][buffered[s]];
    credit_return[s] := credit_return[s] + 1;

    alias p: partial[s][item.entry] do
      if item.first then
        assert !p.active "first completion meets a live partial";
        p.value := item.data;
      else
        assert p.active "completion without a first one";
        p.value := (p.value + item.data) % MODULUS;
      end;

      if item.last then
        alias x: entry[s][item.entry] do
          assert x.phase = LOAD_WAIT "result for an entry that does not wait for one";
          x.phase := LOAD_DONE;
          x.result := p.value;
          if item.fault then
            x.status := MEMBER_ERROR;
          else
            x.status := OK;
          end;
        end;
        p.active := false;
        undefine p.value;
      else
        p.active := true;
      end;
    end;
  end;

  rule "credit return"
    credit_return[s] > 0
  ==>
  begin
    assert credit[s] < CREDITS "credit returned beyond the buffer size";
    credit_return[s] := credit_return[s] - 1;
    credit[s] := credit[s] + 1;
  end;
end;

-- Requester completions, in any order
ruleset s: slice_t; e: entry_t do
  rule "requester completion"
    entry[s][e].phase = REFUSAL | entry[s][e].phase = STORE_DONE | entry[s][e].phase = LOAD_DONE
  ==>
  var status: status_t;
  begin
    alias x: entry[s][e] do
      alias r: request[s][x.tag] do
        assert r.open "completion for a request that is not outstanding";
        assert r.kind = x.kind "completion of the wrong class";
        if x.phase = REFUSAL then
          assert r.refused "refusal of an accepted request";
        else
          assert !r.refused "refused request completed by members";
          assert r.answered = r.count "completion before every own member answered";
          if x.phase = STORE_DONE then
            if x.fault then
              status := MEMBER_ERROR;
            else
              status := OK;
            end;
          else
            status := x.status;
            assert x.result = r.sum "load result is not the sum of its own members";
          end;
          if r.fault then
            assert status = MEMBER_ERROR "member error lost";
          else
            assert status = OK "member error invented";
          end;
        end;
        close_request(r);
      end;

      if x.phase = STORE_DONE then
        store_busy[s] := false;
      end;
      if x.phase = LOAD_DONE then
        places[s] := places[s] - 1;
      end;
      free_entry(x);
    end;
  end;
end;

-- Software: count 0 disables the group
ruleset s: slice_t; c: count_t do
  rule "group table write"
    (WAIT_AFTER_RESET = 1 -> !old_in_flight())
    & (c = 0 -> group_enabled[s])
    & (c > 0 -> !(group_enabled[s] & group_count[s] = c))
  ==>
  begin
    if c = 0 then
      group_enabled[s] := false;
      undefine group_count[s];
    else
      group_enabled[s] := true;
      group_count[s] := c;
    end;
  end;
end;

-- The engine loses its state; members keep what they hold and answer later
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_engine();
  for s: slice_t do
    if DISABLE_AFTER_RESET = 1 then
      group_enabled[s] := false;
      undefine group_count[s];
    end;
    for t: tag_t do
      close_request(request[s][t]);
    end;
    for e: entry_t do
      for k: slot_t do
        if replica[s][e][k].live then
          old[s][e][k].live := true;
          old[s][e][k].kind := replica[s][e][k].kind;
          replica[s][e][k].live := false;
          undefine replica[s][e][k].kind;
          undefine replica[s][e][k].tag;
        end;
      end;
    end;
  end;
end;

-- Resources
invariant "credits conserved"
  forall s: slice_t do
    credit[s] + credit_return[s] + buffered[s] = CREDITS
  end;

invariant "one place per load result"
  forall s: slice_t do
    places[s] = waiting_results(s)
  end;

invariant "one store completion register"
  forall s: slice_t do
    store_busy[s] = (stores_done(s) = 1) & stores_done(s) <= 1
  end;

-- Ownership: a slot is counted exactly when its own member has answered
invariant "replica owned by its open entry"
  forall s: slice_t do forall e: entry_t do forall k: slot_t do
    replica[s][e][k].live ->
      (entry[s][e].phase = OPEN
       & k < entry[s][e].count
       & !entry[s][e].got[k]
       & entry[s][e].tag = replica[s][e][k].tag
       & entry[s][e].kind = replica[s][e][k].kind)
  end end end;

invariant "uncounted slot has its replica out"
  forall s: slice_t do forall e: entry_t do forall k: slot_t do
    (entry[s][e].phase = OPEN & k < entry[s][e].count) ->
      (entry[s][e].got[k] | replica[s][e][k].live)
  end end end;

invariant "one entry per outstanding request"
  forall s: slice_t do forall t: tag_t do
    request[s][t].open = (holders(s, t) = 1) & holders(s, t) <= 1
  end end;

-- Progress: every engine rule consumes a message, so with these no request waits forever
invariant "open entry waits for a completion"
  forall s: slice_t do forall e: entry_t do
    entry[s][e].phase = OPEN -> entry[s][e].received < entry[s][e].count
  end end;

invariant "waiting load has its last completion queued"
  forall s: slice_t do forall e: entry_t do
    (entry[s][e].phase = LOAD_WAIT) = (queued_lasts(s, e) = 1) & queued_lasts(s, e) <= 1
  end end;

invariant "partial belongs to an open load"
  forall s: slice_t do forall e: entry_t do
    partial[s][e].active ->
      ((entry[s][e].phase = OPEN | entry[s][e].phase = LOAD_WAIT) & entry[s][e].kind = LOAD)
  end end;

-- A completion from a wrong slice, a duplicate or a garbled header is dropped
invariant "stray completion dropped"
  forall s: slice_t do forall field: slice_t do forall e: entry_t do
  forall k: slot_t do forall kind: kind_t do
    (field != s | !(replica[s][e][k].live & replica[s][e][k].kind = kind)) ->
      !matches(s, field, e, k, kind)
  end end end end end;
