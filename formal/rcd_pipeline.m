-- The ingest's slot choice and the scheduler's event and issue stages, cycle
-- by cycle, as the RTL has them.
--
-- The ingest picks a slot from the scheduler's slot views in one cycle and
-- offers it in the next, after checking that an eviction target is still
-- evictable. The scheduler takes one result or time-out a cycle into an
-- in-order event queue. A result is always taken, and a due time-out waits
-- for a cycle without one, the lowest waiting entry first. The head of the
-- queue fires in every cycle without a store or an eviction. A store's match
-- was taken at the descriptor and is cut down to live slots at the store.
--
-- Every event must be handled before a slot choice or an issue four or more
-- cycles after it is taken. We keep the age of each queued event (0 in the
-- first cycle it can fire, saturating at 3) and check it at each issue, and
-- at each offer for the events that the choice's views missed.
--
-- Cut down to three slots (two in bank 0, one in bank 1), five entries with
-- two generations, a queue of five events, and two packets of two replicas
-- each (copies 2), with one malformed or cut burst. Left out: data, beat
-- counts (a burst ends in any cycle after its slot is taken), the estimate
-- pacing, the time-out counter and its scan (an entry may fall due in any
-- cycle after its LLR end), a time-out set to zero, the decoder's latency (an
-- answer may come in any cycle after the issue), core reset and late answers
-- (both in the message model), the AHB side and the counters.

const
  SLOTS: 3;
  BANK_SLOTS: 2;
  BANKS: 2;
  ENTRIES: 5;
  GENS: 2;
  PACKETS: 2;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  gen_t: 0..GENS-1;
  packet_t: 0..PACKETS-1;
  size_t: 0..3;
  slot_set: array [slot_t] of boolean;
  ingest_state_t: enum { idle, alloc, write };
  sym_t: enum { none, beat_last, beat_bad, beat_cut };

var
  -- scheduler slot records
  stored: slot_set;
  writing: slot_set;
  finished: slot_set;
  failed: slot_set;
  copies: array [slot_t] of 1..3;
  older: array [slot_t] of slot_set;
  sibling: array [slot_t] of slot_set;

  -- scheduler entries
  open: array [entry_t] of boolean;
  issued: array [entry_t] of boolean;
  taken: array [entry_t] of boolean;
  passed: array [entry_t] of boolean;
  done: array [entry_t] of boolean;
  generation: array [entry_t] of gen_t;
  count: array [entry_t] of size_t;
  slots: array [entry_t] of array [0..2] of slot_t;
  alloc_order: array [0..ENTRIES-1] of entry_t;
  alloc_len: 0..ENTRIES;
  last_entry: entry_t;
  timeout_waiting: array [entry_t] of boolean;
  events: array [0..ENTRIES-1] of entry_t;
  event_age: array [0..ENTRIES-1] of 0..3;
  event_count: 0..ENTRIES;
  young: boolean;
  young_entry: entry_t;
  job_valid: boolean;
  job_entry: entry_t;
  reading: boolean;
  reading_slots: slot_set;

  -- ingest
  ingest: ingest_state_t;
  slot_packet: array [slot_t] of packet_t;
  same_packet: slot_set;
  burst_packet: packet_t;
  cur_slot: slot_t;
  choice_valid: boolean;
  choice_slot: slot_t;
  choice_evict: boolean;
  choice_found: boolean;
  choice_full: boolean;
  choice_age: 0..4;
  store_valid: boolean;
  drop_valid: boolean;
  left: array [packet_t] of 0..2;
  bad_left: 0..1;

  -- datapath and decoder
  job_busy: boolean;
  draining: boolean;
  drain_entry: entry_t;
  drain_gen: gen_t;
  owed: array [entry_t] of boolean;

-- Views from registers

function entry_has(e: entry_t; s: slot_t): boolean;
begin
  if slots[e][0] = s then return true; endif;
  if count[e] >= 2 & slots[e][1] = s then return true; endif;
  if count[e] = 3 & slots[e][2] = s then return true; endif;
  return false;
end;

function pinned(s: slot_t): boolean;
begin
  if reading & reading_slots[s] then return true; endif;
  return exists e: entry_t do open[e] & entry_has(e, s) endexists;
end;

function free(s: slot_t): boolean;
begin
  return !stored[s] & !writing[s] | stored[s] & finished[s] & !pinned(s);
end;

function live(s: slot_t): boolean;
begin
  return stored[s] & !finished[s];
end;

function evictable(s: slot_t): boolean;
begin
  return live(s) & !pinned(s);
end;

function queued(e: entry_t): boolean;
begin
  return open[e] & !issued[e];
end;

function members_of(head: slot_t; s: slot_t): boolean;
begin
  return live(head) & live(s) & (s = head | sibling[head][s]);
end;

-- Ingest slot choice, from the views of this cycle

procedure pick(var slot: slot_t; var evict: boolean; var found: boolean; var full: boolean);
var own: slot_set;
var own_bank: array [0..BANKS-1] of boolean;
var n: 0..SLOTS;
var oldest: boolean;
begin
  n := 0;
  for b := 0 to BANKS-1 do own_bank[b] := false; endfor;
  for s: slot_t do
    own[s] := live(s) & same_packet[s];
    if own[s] then
      n := n + 1;
      own_bank[s / BANK_SLOTS] := true;
    endif;
  endfor;
  full := n >= 3;
  found := false;
  evict := false;
  slot := 0;
  for s: slot_t do
    if !found & free(s) & !own_bank[s / BANK_SLOTS] then found := true; slot := s; endif;
  endfor;
  for s: slot_t do
    if !found & free(s) then found := true; slot := s; endif;
  endfor;
  for s: slot_t do
    if !found & evictable(s) & !own[s] then
      oldest := true;
      for t: slot_t do
        if t != s & evictable(t) & !own[t] & !older[s][t] then oldest := false; endif;
      endfor;
      if oldest then found := true; evict := true; slot := s; endif;
    endif;
  endfor;
end;

-- Oldest queued entry

procedure pick_queued(var found: boolean; var e: entry_t);
begin
  found := false;
  e := 0;
  for i := 0 to ENTRIES-1 do
    if !found & i < alloc_len then
      if queued(alloc_order[i]) then found := true; e := alloc_order[i]; endif;
    endif;
  endfor;
end;

procedure drop_order(e: entry_t);
var j: 0..ENTRIES;
begin
  j := 0;
  for i := 0 to ENTRIES-1 do
    if i < alloc_len & alloc_order[i] != e then
      alloc_order[j] := alloc_order[i];
      j := j + 1;
    endif;
  endfor;
  if j < alloc_len then
    alloc_len := j;
    undefine alloc_order[j];
  endif;
end;

-- Start

startstate "reset"
begin
  for s: slot_t do
    stored[s] := false;
    writing[s] := false;
    finished[s] := false;
    failed[s] := false;
    copies[s] := 1;
    for t: slot_t do older[s][t] := false; sibling[s][t] := false; endfor;
    undefine slot_packet[s];
    same_packet[s] := false;
    reading_slots[s] := false;
  endfor;
  for e: entry_t do
    open[e] := false;
    issued[e] := false;
    taken[e] := false;
    passed[e] := false;
    done[e] := false;
    generation[e] := 0;
    count[e] := 0;
    undefine slots[e];
    owed[e] := false;
    timeout_waiting[e] := false;
  endfor;
  undefine alloc_order;
  alloc_len := 0;
  last_entry := ENTRIES - 1;
  undefine events;
  undefine event_age;
  event_count := 0;
  young := false;
  undefine young_entry;
  job_valid := false;
  undefine job_entry;
  reading := false;
  ingest := idle;
  undefine burst_packet;
  undefine cur_slot;
  choice_valid := false;
  undefine choice_slot;
  undefine choice_evict;
  undefine choice_found;
  undefine choice_full;
  undefine choice_age;
  store_valid := false;
  drop_valid := false;
  left[0] := 2;
  left[1] := 2;
  bad_left := 1;
  job_busy := false;
  draining := false;
  undefine drain_entry;
  undefine drain_gen;
end;

-- One clock cycle. The rule's parameters are the inputs of the cycle: the
-- symbol beat, the decoder's answer, an entry falling due, the datapath's
-- last bank read and its last LLR beat.

ruleset sym: sym_t; desc: 0..PACKETS; res: 0..ENTRIES; pass: boolean;
        timeout: 0..ENTRIES; last_read: boolean; last_beat: boolean do
rule "cycle"
  -- inputs that this cycle can have
  (sym = none | ingest = write)
  & (sym = beat_bad | sym = beat_cut -> bad_left > 0)
  & (desc < PACKETS -> (left[desc] > 0 & (ingest = idle | sym = beat_cut)))
  & (sym = beat_cut -> desc < PACKETS)
  & (res < ENTRIES -> owed[res])
  & (res = ENTRIES -> pass)
  & (timeout < ENTRIES -> (open[timeout] & issued[timeout] & done[timeout] & !taken[timeout]
                               & !timeout_waiting[timeout]))
  & (last_read -> (job_busy & !draining))
  & (last_beat -> draining)
==>
var res_hit: boolean;
var res_entry: entry_t;
var done_hit: boolean;
var timeout_due: boolean;
var timeout_take: boolean;
var timeout_entry: entry_t;
var event_put: boolean;
var put_entry: entry_t;
var event_fire: boolean;
var event_entry: entry_t;
var oldest_age: 0..4;
var head: slot_t;
var members: slot_set;
var failed_next: slot_set;
var size: size_t;
var wanted: 1..3;
var fresh: boolean;
var others_open: boolean;
var combine: boolean;
var event_pass: boolean;
var queue_combine: boolean;
var give_up: boolean;
var close: array [entry_t] of boolean;
var ranked: array [0..2] of slot_t;
var rank: 0..SLOTS;
var vacant_found: boolean;
var new_entry: entry_t;
var queue_new: boolean;
var upgrade: boolean;
var upgrade_entry: entry_t;
var pick_found: boolean;
var pick_entry: entry_t;
var issue: boolean;
var alloc_valid: boolean;
var discard: boolean;
var p_slot: slot_t;
var p_evict: boolean;
var p_found: boolean;
var p_full: boolean;
var store_match: slot_set;
var free_now: slot_set;
var descriptor: boolean;
var store: boolean;
var drop: boolean;
var n_open: 0..ENTRIES;
begin
  -- Results, LLR ends and time-outs
  res_hit := false;
  undefine res_entry;
  if res < ENTRIES then
    res_entry := res;
    res_hit := open[res] & issued[res] & !taken[res];
    assert res_hit "an owed answer does not match its entry";
    owed[res] := false;
  endif;
  done_hit := false;
  if last_beat then
    done_hit := open[drain_entry] & issued[drain_entry] & generation[drain_entry] = drain_gen;
  endif;
  timeout_due := false;
  if timeout < ENTRIES then
    timeout_due := !(res_hit & res_entry = timeout);
  endif;

  -- One event a cycle, a result first
  timeout_entry := 0;
  if timeout < ENTRIES then timeout_entry := timeout; endif;
  for e := ENTRIES-1 to 0 by -1 do
    if timeout_waiting[e] then timeout_entry := e; endif;
  endfor;
  timeout_take := !res_hit & (timeout_due | exists e: entry_t do timeout_waiting[e] endexists);
  event_put := res_hit | timeout_take;
  undefine put_entry;
  if res_hit then
    put_entry := res_entry;
  elsif timeout_take then
    put_entry := timeout_entry;
  endif;

  -- Ingest offer, from the choice registered last cycle
  discard := ingest = alloc & choice_valid & choice_full;
  alloc_valid := ingest = alloc & choice_valid & !choice_full & choice_found
                 & (!choice_evict | evictable(choice_slot));
  if alloc_valid then
    if choice_evict then
      assert !pinned(choice_slot) & !same_packet[choice_slot] "eviction of a slot that may not go";
    else
      assert free(choice_slot) "a slot that is not free is taken";
    endif;
  endif;

  -- Issue
  pick_queued(pick_found, pick_entry);
  issue := pick_found & !job_busy & !job_valid & !store_valid
           & !(young & forall e: entry_t do queued(e) -> e = young_entry endforall);
  if issue then
    for i := 0 to ENTRIES-1 do
      if i < event_count then
        assert event_age[i] < 3 "an issue passes an event three cycles old";
      endif;
    endfor;
  endif;
  if alloc_valid then
    assert choice_age < 3 "a slot choice misses an event three cycles old";
  endif;

  -- Event stage
  event_fire := event_count > 0 & !store_valid & !(alloc_valid & choice_evict);
  undefine event_entry;
  if event_fire then event_entry := events[0]; endif;
  for e: entry_t do close[e] := false; endfor;
  for s: slot_t do members[s] := false; failed_next[s] := failed[s]; endfor;
  size := 0;
  wanted := 1;
  fresh := false;
  others_open := false;
  queue_combine := false;
  give_up := false;
  combine := false;
  event_pass := false;
  if event_fire then
    event_pass := passed[event_entry];
    head := slots[event_entry][0];
    combine := count[event_entry] > 1;
    for s: slot_t do
      members[s] := members_of(head, s);
      if members[s] then
        size := size + 1;
        if copies[s] > wanted then wanted := copies[s]; endif;
        if !passed[event_entry] & combine & entry_has(event_entry, s) then failed_next[s] := true; endif;
      endif;
    endfor;
    for s: slot_t do
      if members[s] & !failed_next[s] then fresh := true; endif;
    endfor;
    for e: entry_t do
      if open[e] & e != event_entry then
        for s: slot_t do
          if members[s] & entry_has(e, s) then others_open := true; endif;
        endfor;
      endif;
    endfor;
    queue_combine := !passed[event_entry] & size >= 2 & fresh & !others_open;
    give_up := !passed[event_entry] & size > 0 & !queue_combine & !others_open & size >= wanted;
    if !passed[event_entry] & !queue_combine & !give_up & size >= 2 & !others_open then
      assert !fresh "a packet that could still be combined is left waiting";
    endif;
    close[event_entry] := true;
    if passed[event_entry] then
      for e: entry_t do
        if queued(e) & !(issue & pick_entry = e) then
          for s: slot_t do
            if members[s] & entry_has(e, s) then close[e] := true; endif;
          endfor;
        endif;
      endfor;
    endif;
    rank := 0;
    for s: slot_t do ranked[0] := s; endfor;
    for i := 0 to 2 do
      for s: slot_t do
        if members[s] then
          rank := 0;
          for t: slot_t do
            if members[t] & older[t][s] then rank := rank + 1; endif;
          endfor;
          if rank = i then ranked[i] := s; endif;
        endif;
      endfor;
    endfor;
  endif;

  -- New entry, searching upwards from the one after the last taken
  vacant_found := false;
  new_entry := 0;
  for i := 1 to ENTRIES do
    if !vacant_found & !open[(last_entry + i) % ENTRIES] then
      vacant_found := true;
      new_entry := (last_entry + i) % ENTRIES;
    endif;
  endfor;
  queue_new := store_valid | (event_fire & queue_combine);
  assert !queue_new | vacant_found "no pending entry left";
  assert !(store_valid & event_fire) "a store and an event in one cycle";

  -- A store joins its packet's queued pair
  for s: slot_t do store_match[s] := live(s) & same_packet[s]; endfor;
  upgrade := false;
  undefine upgrade_entry;
  if store_valid then
    for e: entry_t do
      if queued(e) & count[e] = 2 then
        for s: slot_t do
          if store_match[s] & entry_has(e, s) & !upgrade then
            upgrade := true;
            upgrade_entry := e;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  assert !(issue & upgrade & pick_entry = upgrade_entry) "a pair issues as it becomes a triple";

  -- Ingest beats
  descriptor := false;
  store := false;
  drop := false;
  if ingest = idle & desc < PACKETS then
    descriptor := true;
  elsif ingest = write then
    if sym = beat_last then
      store := true;
    elsif sym = beat_bad then
      drop := true;
    elsif sym = beat_cut then
      drop := true;
      descriptor := true;
    endif;
  endif;
  pick(p_slot, p_evict, p_found, p_full);

  -- Edge: entries
  if res_hit then
    taken[res_entry] := true;
    passed[res_entry] := pass;
  endif;
  if timeout_take then
    taken[timeout_entry] := true;
    passed[timeout_entry] := false;
    owed[timeout_entry] := false;
  endif;
  for e: entry_t do
    if timeout_take & timeout_entry = e | res_hit & res_entry = e then
      timeout_waiting[e] := false;
    elsif timeout_due & timeout = e then
      timeout_waiting[e] := true;
    endif;
  endfor;
  if done_hit then done[drain_entry] := true; endif;
  if issue then issued[pick_entry] := true; endif;
  if queue_new then
    open[new_entry] := true;
    last_entry := new_entry;
    alloc_order[alloc_len] := new_entry;
    alloc_len := alloc_len + 1;
    if store_valid then
      count[new_entry] := 1;
      slots[new_entry][0] := cur_slot;
      undefine slots[new_entry][1];
      undefine slots[new_entry][2];
    else
      count[new_entry] := size;
      for i := 0 to 2 do
        if i < size then slots[new_entry][i] := ranked[i]; else undefine slots[new_entry][i]; endif;
      endfor;
    endif;
  endif;
  if upgrade then
    count[upgrade_entry] := 3;
    slots[upgrade_entry][2] := cur_slot;
  endif;
  for e: entry_t do
    if close[e] then
      open[e] := false;
      issued[e] := false;
      taken[e] := false;
      passed[e] := false;
      done[e] := false;
      owed[e] := false;
      generation[e] := (generation[e] + 1) % GENS;
      count[e] := 0;
      undefine slots[e];
      drop_order(e);
    endif;
  endfor;
  young := event_fire & queue_combine & queue_new;
  undefine young_entry;
  if young then young_entry := new_entry; endif;

  -- Edge: event queue
  oldest_age := 0;
  for i := 0 to ENTRIES-1 do
    if i < event_count & event_age[i] + 1 > oldest_age then oldest_age := event_age[i] + 1; endif;
  endfor;
  if event_fire then
    for i := 0 to ENTRIES-2 do
      if i + 1 < event_count then
        events[i] := events[i + 1];
        event_age[i] := event_age[i + 1];
      endif;
    endfor;
    event_count := event_count - 1;
    undefine events[event_count];
    undefine event_age[event_count];
  endif;
  for i := 0 to ENTRIES-1 do
    if i < event_count & event_age[i] < 3 then event_age[i] := event_age[i] + 1; endif;
  endfor;
  if event_put then
    assert event_count < ENTRIES "the event queue overflows";
    events[event_count] := put_entry;
    event_age[event_count] := 0;
    event_count := event_count + 1;
  endif;

  -- Edge: slot records
  for s: slot_t do free_now[s] := stored[s] & finished[s] & !pinned(s); endfor;
  for s: slot_t do
    if free_now[s] then
      stored[s] := false;
      finished[s] := false;
    endif;
    if event_fire & (event_pass | give_up) & members[s] then
      finished[s] := true;
    endif;
  endfor;
  if event_fire then failed := failed_next; endif;
  if drop_valid then writing[cur_slot] := false; endif;
  if alloc_valid then
    writing[choice_slot] := true;
    if choice_evict then stored[choice_slot] := false; endif;
  endif;
  if store_valid then
    writing[cur_slot] := false;
    stored[cur_slot] := true;
    finished[cur_slot] := false;
    failed[cur_slot] := false;
    copies[cur_slot] := 2;
    for s: slot_t do
      older[s][cur_slot] := s != cur_slot;
      older[cur_slot][s] := false;
      sibling[s][cur_slot] := store_match[s];
      sibling[cur_slot][s] := store_match[s];
    endfor;
  endif;

  -- Edge: issue and the datapath
  if issue then
    reading := true;
    for s: slot_t do reading_slots[s] := entry_has(pick_entry, s); endfor;
    job_entry := pick_entry;
    owed[pick_entry] := true;
  elsif !job_valid & !job_busy then
    reading := false;
    for s: slot_t do reading_slots[s] := false; endfor;
  endif;
  if last_beat then
    draining := false;
    undefine drain_entry;
    undefine drain_gen;
  endif;
  if job_valid then
    job_busy := true;
  elsif last_read then
    job_busy := false;
    draining := true;
    drain_entry := job_entry;
    drain_gen := generation[job_entry];
  endif;
  job_valid := issue;
  if !issue & !job_busy & !job_valid then undefine job_entry; endif;

  -- Edge: ingest
  if alloc_valid then
    cur_slot := choice_slot;
    slot_packet[choice_slot] := burst_packet;
  endif;
  if ingest = alloc then
    choice_slot := p_slot;
    choice_evict := p_evict;
    choice_found := p_found;
    choice_full := p_full;
    -- These views miss every event still queued, the head firing now too.
    choice_age := oldest_age;
  else
    undefine choice_slot;
    undefine choice_evict;
    undefine choice_found;
    undefine choice_full;
    undefine choice_age;
  endif;
  choice_valid := ingest = alloc & !drop_valid;
  store_valid := store;
  drop_valid := drop;
  if descriptor then
    left[desc] := left[desc] - 1;
    burst_packet := desc;
    for s: slot_t do
      same_packet[s] := !isundefined(slot_packet[s]) & slot_packet[s] = desc;
    endfor;
  endif;
  if sym = beat_bad | sym = beat_cut then bad_left := bad_left - 1; endif;
  if alloc_valid then
    ingest := write;
  elsif discard then
    ingest := idle;
  endif;
  if descriptor then
    ingest := alloc;
  elsif store | drop then
    ingest := idle;
  endif;
  if ingest = idle & !store_valid & !drop_valid then
    undefine cur_slot;
    undefine burst_packet;
  endif;
end;
endruleset;

-- Properties

invariant "a slot being written is never pinned"
  forall s: slot_t do writing[s] -> !pinned(s) endforall;

invariant "open entries name stored slots"
  forall e: entry_t do
    open[e] -> forall s: slot_t do entry_has(e, s) -> stored[s] endforall
  endforall;

invariant "siblings are exactly the live slots of one packet"
  forall a: slot_t do
    forall b: slot_t do
      (a != b & live(a) & live(b)) -> (sibling[a][b] = (slot_packet[a] = slot_packet[b]))
    endforall
  endforall;

invariant "at most one open combine per packet"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & open[a] & open[b] & count[a] > 1 & count[b] > 1
       & live(slots[a][0]) & live(slots[b][0])) ->
        slot_packet[slots[a][0]] != slot_packet[slots[b][0]]
    endforall
  endforall;

invariant "at most one single per slot"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & open[a] & open[b] & count[a] = 1 & count[b] = 1) -> slots[a][0] != slots[b][0]
    endforall
  endforall;

invariant "a job reads only one packet's live or finished slots"
  reading -> forall s: slot_t do reading_slots[s] -> stored[s] endforall;

cover "an eviction target is taken" ingest = alloc & choice_valid & !isundefined(choice_evict) & choice_evict;
cover "an eviction target went stale" ingest = alloc & choice_valid & !isundefined(choice_evict)
  & choice_evict & choice_found & !evictable(choice_slot);
cover "a queued pair becomes a triple" store_valid
  & exists e: entry_t do open[e] & !issued[e] & count[e] = 2 endexists;

cover "a due time-out waits for a cycle without a result"
  exists e: entry_t do timeout_waiting[e] endexists;
cover "a combine holds the issue for a cycle" young & !job_busy & !job_valid
  & forall e: entry_t do queued(e) -> e = young_entry endforall;
cover "an event is two cycles old" exists i: 0..ENTRIES-1 do i < event_count & event_age[i] = 2 endexists;

liveness "the writer always gets a slot" ingest != alloc;
