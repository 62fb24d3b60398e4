-- Slice completion path and combiner partial pipeline, one rule per clock edge

const
  ENTRIES: 2;
  MEMBERS: 3;
  CREDITS: 3;
  RESULT_DEPTH: 2;
  STORE_DEPTH: 4;
  REFUSAL_DEPTH: 2;
  WAIT_LIMIT: 6;

  -- wait count at which cpl_ready is held low until the load side has sent, as
  -- built; 0 leaves only the skipped cycle
  HOLD_LIMIT: 10;
  COUNT_LIMIT: 10;

  -- other slices can take this many combiner picks in a row
  OTHER_PICKS: 3;

  -- bounds under check, in cycles, and whether rsp_ready may ever be low
  STORE_BOUND: 5;
  LOAD_WAIT_BOUND: 9;
  RSP_STALLS: 1;

  -- bound on the cycles with rsp_ready high that the load side loses in all, however
  -- often rsp_ready drops in between; 0 leaves it unchecked
  STARVE_BOUND: 0;

  -- whether stores and refusals are offered
  STORES: 0;

  -- forwarding and skip rules under check: 1 as built, 0 removes the rule
  FORWARD_NEWEST: 1;
  FORWARD_SUM: 1;
  FORWARD_RESULT: 1;
  SKIP_CYCLE: 1;
  RESERVE_NEXT: 1;

type
  entry_t: scalarset(ENTRIES);
  index_t: 0..MEMBERS;         -- a partial holds the index of the newest completion in it; 0 is stale
  count_t: 1..MEMBERS;
  age_t: 0..STORE_BOUND;

  -- what the environment offers on cpl; a load or store of no effect stands for a stray
  -- or a completion that is not the last
  offer_t: enum { NOTHING, LOAD_OTHER, STORE_OTHER, STORE_LAST, LOAD_COUNTED };
  opening_t: enum { NO_OPEN, REFUSAL, LOAD_OPEN };
  out_t: enum { OUT_STORE, OUT_REFUSAL, OUT_LOAD };
  phase_t: enum { FREE, OPEN, QUEUED, SENDING };

  entry_r: record
    phase: phase_t;
    count: count_t;
    received: 0..MEMBERS;
    offered: 0..MEMBERS;
  end;

  store_r: record
    tracked: boolean;
    age: age_t;
  end;

  held_r: record
    valid: boolean;
    offer: offer_t;
    entry: entry_t;
    tracked: boolean;
  end;

  load_r: record
    valid: boolean;
    entry: entry_t;
    first: boolean;
    last: boolean;
    index: index_t;
  end;

  s0_r: record
    valid: boolean;
    entry: entry_t;
    first: boolean;
    last: boolean;
    index: index_t;
    use_newest: boolean;
    forward_sum: boolean;
    forward_result: boolean;
  end;

  s1_r: record
    valid: boolean;
    entry: entry_t;
    first: boolean;
    last: boolean;
    index: index_t;
    use_newest: boolean;
    partial: index_t;
  end;

  s2_r: record
    valid: boolean;
    entry: entry_t;
    last: boolean;
    sum: index_t;
  end;

  result_r: record
    valid: boolean;
    entry: entry_t;
    sum: index_t;
  end;

  out_r: record
    valid: boolean;
    kind: out_t;
    entry: entry_t;
    sum: index_t;
    store: store_r;
  end;

var
  entry: array[entry_t] of entry_r;

  -- slice: ingress, count loop outputs, credits
  cpl_ready: boolean;
  ready_history: array[0..1] of boolean;
  held: held_r;
  counted_load: load_r;
  counted_store: boolean;
  counted_store_ghost: store_r;
  credits: 0..CREDITS;

  -- top stages
  link: load_r;
  credit_link: boolean;
  res_stage: result_r;

  -- combiner
  buffer: array[0..CREDITS-1] of load_r;
  waiting: 0..CREDITS;
  credit_out: boolean;
  other_picks: 0..OTHER_PICKS;
  s0: s0_r;
  sram_out: index_t;
  partial_ram: array[entry_t] of index_t;
  s1: s1_r;
  s2: s2_r;
  result_reg: index_t;
  res: result_r;

  -- slice: load results and requester completions
  results: array[0..RESULT_DEPTH-1] of result_r;
  result_count: 0..RESULT_DEPTH;
  result_used: 0..RESULT_DEPTH;
  store_queue: array[0..STORE_DEPTH-1] of store_r;
  store_count: 0..STORE_DEPTH;
  refusal_count: 0..REFUSAL_DEPTH;
  refusal_last: boolean;
  out: out_r;
  wait_count: 0..COUNT_LIMIT;
  free_valid: boolean;
  free_entry: entry_t;

  -- cycles with rsp_ready high that the load side has lost in a row, and since it
  -- last sent
  load_wait: 0..LOAD_WAIT_BOUND;
  load_starve: 0..STARVE_BOUND;

function results_owed(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].phase = QUEUED then
      n := n + 1;
    elsif entry[e].phase = OPEN then
      if entry[e].received = entry[e].count then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_store(var g: store_r);
begin
  g.tracked := false;
  undefine g.age;
end;

-- Age a store completion by one edge; rsp_ready low ends its bound
procedure age_store(var g: store_r; ready: boolean);
begin
  if g.tracked & ready then
    assert g.age + 1 < STORE_BOUND "store completion later than its bound";
    g.age := g.age + 1;
  else
    clear_store(g);
  end;
end;

startstate
begin
  for e: entry_t do
    entry[e].phase := FREE;
    undefine entry[e].count;
    undefine entry[e].received;
    undefine entry[e].offered;
    partial_ram[e] := 0;
  end;

  cpl_ready := false;
  ready_history[0] := false;
  ready_history[1] := false;
  undefine held;
  held.valid := false;
  undefine counted_load;
  counted_load.valid := false;
  counted_store := false;
  clear_store(counted_store_ghost);
  credits := CREDITS;

  undefine link;
  link.valid := false;
  credit_link := false;
  undefine res_stage;
  res_stage.valid := false;

  undefine buffer;
  waiting := 0;
  credit_out := false;
  other_picks := 0;
  undefine s0;
  s0.valid := false;
  undefine sram_out;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine result_reg;
  undefine res;
  res.valid := false;

  undefine results;
  result_count := 0;
  result_used := 0;
  undefine store_queue;
  store_count := 0;
  refusal_count := 0;
  refusal_last := false;
  undefine out;
  out.valid := false;
  wait_count := 0;
  free_valid := false;
  undefine free_entry;
  load_wait := 0;
  load_starve := 0;
end;

ruleset offer: offer_t; oe: entry_t; ready: boolean; opening: opening_t; ne: entry_t;
        count: count_t; other: boolean do
  rule "clock edge"
    (offer != NOTHING -> cpl_ready)
    & (RSP_STALLS = 0 -> ready)
    & (STORES = 0 -> (offer != STORE_OTHER & offer != STORE_LAST & opening != REFUSAL))
    & (offer = LOAD_COUNTED ->
         (entry[oe].phase = OPEN & entry[oe].offered < entry[oe].count))
    & (opening = REFUSAL -> refusal_count < REFUSAL_DEPTH)
    & (opening = LOAD_OPEN -> entry[ne].phase = FREE)
    & (other -> (waiting > 0 & other_picks < OTHER_PICKS))
    -- parameters that the choice does not use are held at one value
    & (offer != LOAD_COUNTED -> oe = ne)
    & (opening != LOAD_OPEN -> (ne = oe & count = 1))
  ==>
  var
    -- count loop
    load_hit: boolean;
    hit_first: boolean;
    hit_last: boolean;
    hit_index: index_t;
    -- credits, places and turns
    credits_next: 0..CREDITS;
    reserve: boolean;
    places_kept: 0..RESULT_DEPTH;
    places_taken: 0..RESULT_DEPTH;
    advance: boolean;
    store_turn: boolean;
    refusal_turn: boolean;
    result_take: boolean;
    send: boolean;
    store_pop: boolean;
    store_push: boolean;
    refusal_pop: boolean;
    result_pop: boolean;
    transfer: boolean;
    store_places: 0..STORE_DEPTH;
    load_waiting: boolean;
    load_sent: boolean;
    load_need: 0..3;
    store_need: 0..3;
    ready_next: boolean;
    -- combiner
    issue: boolean;
    pick: load_r;
    match0: boolean;
    match1: boolean;
    match2: boolean;
    write: boolean;
    operand: index_t;
    used: 0..CREDITS+1;
    departed: store_r;
    next_out: out_r;
    partial_next: index_t;
    s2_next: s2_r;
  begin
    ----------------------------------------------------------------
    -- Values before the edge

    -- count loop on the ingress register
    load_hit := held.valid & held.offer = LOAD_COUNTED;
    if load_hit then
      hit_first := entry[held.entry].received = 0;
      hit_last := entry[held.entry].received + 1 = entry[held.entry].count;
      hit_index := entry[held.entry].received + 1;
    end;

    -- credits and result places after this edge
    assert credits > 0 | !counted_load.valid "combiner credit over-used";
    credits_next := credits - (counted_load.valid ? 1 : 0) + (credit_link ? 1 : 0);
    reserve := counted_load.valid & counted_load.last;
    assert result_used + (reserve ? 1 : 0) <= RESULT_DEPTH "load-result place over-used";
    places_kept := RESULT_DEPTH - result_used - (reserve ? 1 : 0);

    -- rsp turns: stores first, then refusals and results in turn
    advance := !out.valid | ready;
    store_turn := counted_store | store_count > 0;
    refusal_turn := !store_turn & refusal_count > 0 & (result_count = 0 | !refusal_last);
    result_take := !store_turn & result_count > 0 & !refusal_turn;
    send := store_turn | refusal_count > 0 | result_count > 0;
    store_pop := store_count > 0 & advance;
    store_push := counted_store & (store_count > 0 | !advance);
    refusal_pop := refusal_turn & advance;
    result_pop := result_take & advance;
    transfer := out.valid & ready;
    places_taken := places_kept + (result_take ? 1 : 0);
    assert store_count + (counted_store ? 1 : 0) <= STORE_DEPTH "store place over-used";
    store_places := STORE_DEPTH - store_count - (counted_store ? 1 : 0);
    load_waiting := result_count > 0 | refusal_count > 0;
    load_sent := refusal_pop | result_pop;

    -- cpl_ready for the next cycle: room for the completion held, the one that may be
    -- accepted at this edge and the one that may be accepted at the next
    load_need := ((held.valid & (held.offer = LOAD_OTHER | held.offer = LOAD_COUNTED)) ? 1 : 0)
                 + ((cpl_ready & RESERVE_NEXT = 1) ? 1 : 0) + 1;
    store_need := ((held.valid & (held.offer = STORE_OTHER | held.offer = STORE_LAST)) ? 1 : 0)
                 + ((cpl_ready & RESERVE_NEXT = 1) ? 1 : 0) + 1;
    ready_next := credits_next >= load_need
                  & (advance ? places_taken : places_kept) >= load_need
                  & store_places >= store_need;
    if SKIP_CYCLE = 1 & wait_count >= WAIT_LIMIT & cpl_ready & ready_history[0] & ready_history[1] then
      ready_next := false;
    end;
    if HOLD_LIMIT > 0 & wait_count >= HOLD_LIMIT then
      ready_next := false;
    end;

    -- combiner pick and forward selection
    issue := waiting > 0 & !other;
    if issue then
      pick := buffer[0];
      match0 := s0.valid & s0.entry = pick.entry;
      match1 := s1.valid & s1.entry = pick.entry;
      match2 := s2.valid & s2.entry = pick.entry;
    else
      match2 := false;
    end;
    write := s2.valid & !s2.last;

    ----------------------------------------------------------------
    -- Requester completion leaves

    if transfer then
      switch out.kind
      case OUT_LOAD:
        alias x: entry[out.entry] do
          assert x.phase = SENDING "load result sent for an entry not sending one";
          assert out.sum = x.count "load result is not the sum of all its completions";
        end;
      case OUT_STORE:
        assert !out.store.tracked | out.store.age + 1 <= STORE_BOUND "store completion later than its bound";
      end;
    end;

    -- entry freed one edge after its completion left
    if free_valid then
      alias x: entry[free_entry] do
        assert x.phase = SENDING "entry freed twice";
        x.phase := FREE;
        undefine x.count;
        undefine x.received;
        undefine x.offered;
      end;
      partial_ram[free_entry] := 0;
    end;
    free_valid := transfer & out.kind = OUT_LOAD;
    if free_valid then
      free_entry := out.entry;
    else
      undefine free_entry;
    end;

    ----------------------------------------------------------------
    -- rsp output register and store queue

    undefine next_out;
    next_out.valid := send | !advance;
    if !advance then
      next_out := out;
      if out.kind = OUT_STORE then
        age_store(next_out.store, ready);
      end;
    elsif send then
      if store_count > 0 then
        next_out.kind := OUT_STORE;
        next_out.store := store_queue[0];
        age_store(next_out.store, ready);
      elsif counted_store then
        next_out.kind := OUT_STORE;
        next_out.store := counted_store_ghost;
        age_store(next_out.store, ready);
      elsif refusal_turn then
        next_out.kind := OUT_REFUSAL;
        clear_store(next_out.store);
      else
        next_out.kind := OUT_LOAD;
        next_out.entry := results[0].entry;
        next_out.sum := results[0].sum;
        clear_store(next_out.store);
        alias x: entry[results[0].entry] do
          assert x.phase = QUEUED "result taken for an entry without one queued";
          x.phase := SENDING;
        end;
      end;
    end;
    out := next_out;

    if store_pop then
      for i := 1 to STORE_DEPTH-1 do
        if i < store_count then
          store_queue[i-1] := store_queue[i];
        end;
      end;
      store_count := store_count - 1;
      undefine store_queue[store_count];
    end;
    for i := 0 to STORE_DEPTH-1 do
      if i < store_count then
        age_store(store_queue[i], ready);
      end;
    end;
    if store_push then
      assert store_count < STORE_DEPTH "store queue overflow";
      departed := counted_store_ghost;
      age_store(departed, ready);
      store_queue[store_count] := departed;
      store_count := store_count + 1;
    end;

    if refusal_pop then
      refusal_count := refusal_count - 1;
      refusal_last := true;
    elsif result_pop then
      refusal_last := false;
    end;
    if opening = REFUSAL then
      refusal_count := refusal_count + 1;
    end;

    -- load-side wait and its ghost
    if load_sent | !load_waiting then
      wait_count := 0;
    elsif wait_count < COUNT_LIMIT then
      wait_count := wait_count + 1;
    end;
    if load_waiting & ready & !load_sent then
      assert load_wait < LOAD_WAIT_BOUND "load result or refusal waits beyond its bound";
      load_wait := load_wait + 1;
    else
      load_wait := 0;
    end;
    if STARVE_BOUND > 0 then
      if !load_waiting | load_sent then
        load_starve := 0;
      elsif ready then
        assert load_starve < STARVE_BOUND "load result or refusal starved by stores";
        load_starve := load_starve + 1;
      end;
    end;

    ----------------------------------------------------------------
    -- Load-result queue: the head leaves, the result from the top stage arrives

    if result_pop then
      for i := 1 to RESULT_DEPTH-1 do
        if i < result_count then
          results[i-1] := results[i];
        end;
      end;
      result_count := result_count - 1;
      undefine results[result_count];
    end;
    if res_stage.valid then
      assert result_count < RESULT_DEPTH "load-result queue overflow";
      assert result_count < result_used "result without a reserved place";
      alias x: entry[res_stage.entry] do
        assert x.phase = OPEN & x.received = x.count "result for an entry still counting";
        assert res_stage.sum = x.count "result is not the sum of all its completions";
        x.phase := QUEUED;
      end;
      results[result_count] := res_stage;
      result_count := result_count + 1;
    end;
    result_used := result_used + (reserve ? 1 : 0) - (result_pop ? 1 : 0);

    ----------------------------------------------------------------
    -- Combiner: every stage reads the registers as they were before the edge

    res_stage.valid := res.valid;
    if res.valid then
      res_stage.entry := res.entry;
      res_stage.sum := result_reg;
    else
      undefine res_stage.entry;
      undefine res_stage.sum;
    end;

    res.valid := s2.valid & s2.last;
    if res.valid then
      res.entry := s2.entry;
    else
      undefine res.entry;
    end;

    -- partial register: the SRAM word, or a sum that has not been written yet
    undefine partial_next;
    if s0.valid & !s0.first then
      if s0.forward_sum & FORWARD_SUM = 1 then
        partial_next := s2.sum;
      elsif s0.forward_result & FORWARD_RESULT = 1 then
        partial_next := result_reg;
      else
        partial_next := sram_out;
      end;
    end;

    -- sum loop
    undefine s2_next;
    s2_next.valid := s1.valid;
    if s1.valid then
      if !s1.first then
        if s1.use_newest & FORWARD_NEWEST = 1 then
          operand := s2.sum;
        else
          operand := s1.partial;
        end;
        assert operand + 1 = s1.index "sum taken from a partial that is not the newest";
      end;
      s2_next.entry := s1.entry;
      s2_next.last := s1.last;
      s2_next.sum := s1.index;
    end;

    -- the result register also keeps a sum that the pick will need three edges on
    if s2.valid & (s2.last | (issue & match2)) then
      result_reg := s2.sum;
    end;

    -- SRAM: read at the pick, write of the sum register; a read of the word being
    -- written returns nothing usable
    undefine sram_out;
    if issue & !pick.first then
      if write & s2.entry = pick.entry then
        sram_out := 0;
      else
        sram_out := partial_ram[pick.entry];
      end;
    end;
    if write then
      assert entry[s2.entry].phase = OPEN "partial written for an entry that is not counting";
      partial_ram[s2.entry] := s2.sum;
    end;

    -- input buffer: the place of the completion in s0 is released at this edge
    used := waiting + (s0.valid ? 1 : 0);
    credit_link := credit_out;
    credit_out := s0.valid;

    s2 := s2_next;

    s1.valid := s0.valid;
    if s0.valid then
      s1.entry := s0.entry;
      s1.first := s0.first;
      s1.last := s0.last;
      s1.index := s0.index;
      s1.use_newest := s0.use_newest;
      if s0.first then
        undefine s1.partial;
      else
        s1.partial := partial_next;
      end;
    else
      undefine s1;
      s1.valid := false;
    end;

    undefine s0;
    s0.valid := issue;
    if issue then
      s0.entry := pick.entry;
      s0.first := pick.first;
      s0.last := pick.last;
      s0.index := pick.index;
      s0.use_newest := match0;
      s0.forward_sum := !match0 & match1;
      s0.forward_result := !match0 & !match1 & match2;
      for i := 1 to CREDITS-1 do
        if i < waiting then
          buffer[i-1] := buffer[i];
        end;
      end;
      waiting := waiting - 1;
      undefine buffer[waiting];
      other_picks := 0;
    elsif other then
      other_picks := other_picks + 1;
    else
      other_picks := 0;
    end;

    if link.valid then
      assert used < CREDITS "combiner input buffer overrun";
      buffer[waiting] := link;
      waiting := waiting + 1;
    end;

    ----------------------------------------------------------------
    -- Slice: link to the combiner, credits, count loop, ingress

    link := counted_load;
    credits := credits_next;

    undefine counted_load;
    counted_load.valid := load_hit;
    if load_hit then
      counted_load.entry := held.entry;
      counted_load.first := hit_first;
      counted_load.last := hit_last;
      counted_load.index := hit_index;
      entry[held.entry].received := hit_index;
    end;
    counted_store := held.valid & held.offer = STORE_LAST;
    clear_store(counted_store_ghost);
    if counted_store & held.tracked & ready then
      counted_store_ghost.tracked := true;
      counted_store_ghost.age := 1;
    end;

    undefine held;
    held.valid := offer != NOTHING;
    if held.valid then
      held.offer := offer;
      held.tracked := offer = STORE_LAST;
      if offer = LOAD_COUNTED then
        held.entry := oe;
        entry[oe].offered := entry[oe].offered + 1;
      end;
    end;

    if opening = LOAD_OPEN then
      entry[ne].phase := OPEN;
      entry[ne].count := count;
      entry[ne].received := 0;
      entry[ne].offered := 0;
    end;

    ready_history[1] := ready_history[0];
    ready_history[0] := cpl_ready;
    cpl_ready := ready_next;
  end;
end;

-- Resources
-- a credit is taken off the count one edge after its completion is on the link
invariant "credits conserved"
  credits + (link.valid ? 1 : 0) + waiting
  + (s0.valid ? 1 : 0) + (credit_out ? 1 : 0) + (credit_link ? 1 : 0) = CREDITS;

-- a place is reserved one edge after the last completion is classified, and freed when
-- its result is loaded into the rsp register
invariant "one place per result on its way"
  result_used + ((counted_load.valid & counted_load.last) ? 1 : 0) = results_owed()
  & result_count <= result_used;

invariant "store completion within its bound"
  (out.valid & out.kind = OUT_STORE & out.store.tracked) -> out.store.age < STORE_BOUND;
