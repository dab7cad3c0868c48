-- Slot and job protocol of the retry scheduler, at the level of messages.
--
-- Cut down to three slots (two in bank 0, one in bank 1), five pending
-- entries with two generations, and two packets that send three replicas
-- (copies 3) and two replicas (copies 2), with one malformed burst, one core
-- reset and one decoder answer that comes after its job's time-out. Every
-- scheduler event is one atomic step, as the event stage takes it; the
-- specification lets events close together be handled in any order.
--
-- Left out: symbol, estimate and LLR data (a slot must leave the stored
-- state before it is written again, which the invariants see), cycle timing
-- (a time-out may fire at any time after the job's last LLR beat), a fourth
-- replica of one packet, results with a made-up tag (they match nothing and
-- are dropped like the late answer), the AHB side and the counters. The
-- decoder never answers a job after its entry has been reused twice, which
-- stands for the 225 further jobs of the block.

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
  count_t: 1..3;
  slot_state_t: enum { free, writing, stored };
  entry_state_t: enum { closed, queued, issued };
  ingest_state_t: enum { idle, choosing, writing_slot };

  slot_rec: record
    state: slot_state_t;
    finished: boolean;
    failed_combine: boolean;
    packet: packet_t;
    copies: count_t;
  end;

  key_rec: record
    count: count_t;
    slots: array [0..2] of slot_t;
  end;

  entry_rec: record
    state: entry_state_t;
    gen: gen_t;
    done: boolean;
    job: key_rec;
  end;

  tag_rec: record
    entry: entry_t;
    gen: gen_t;
  end;

  flight_rec: record
    tag: tag_rec;
    job: key_rec;
  end;

var
  slots: array [slot_t] of slot_rec;
  store_order: array [0..SLOTS-1] of slot_t;
  store_len: 0..SLOTS;

  entries: array [entry_t] of entry_rec;
  queue_order: array [0..ENTRIES-1] of entry_t;
  queue_len: 0..ENTRIES;
  last_entry: entry_t;

  ingest: ingest_state_t;
  ingest_packet: packet_t;
  ingest_copies: count_t;
  ingest_slot: slot_t;

  left: array [packet_t] of 0..3;
  malformed_left: 0..1;
  resets_left: 0..1;
  late_left: 0..1;

  reading: boolean;
  reading_job: flight_rec;
  draining: boolean;
  drain_job: flight_rec;
  reading_alive: boolean;
  drain_alive: boolean;
  awaiting: array [entry_t] of boolean;
  late_answer: flight_rec;
  late_valid: boolean;
  late_reuses: 0..GENS-1;

-- Slot queries

function live(s: slot_t): boolean;
begin
  return slots[s].state = stored & !slots[s].finished;
end;

function in_packet(s: slot_t; p: packet_t): boolean;
begin
  return live(s) & slots[s].packet = p;
end;

function packet_size(p: packet_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if in_packet(s, p) then n := n + 1; endif;
  endfor;
  return n;
end;

function entry_names(e: entry_t; s: slot_t): boolean;
begin
  if entries[e].state = closed then return false; endif;
  for i := 0 to 2 do
    if i < entries[e].job.count & entries[e].job.slots[i] = s then return true; endif;
  endfor;
  return false;
end;

-- The job that reads the banks pins its slots too, because its result can
-- close its entry before its last read.
function pinned(s: slot_t): boolean;
begin
  if reading then
    for i := 0 to 2 do
      if i < reading_job.job.count & reading_job.job.slots[i] = s then return true; endif;
    endfor;
  endif;
  return exists e: entry_t do entry_names(e, s) endexists;
end;

function entry_of_packet(e: entry_t; p: packet_t): boolean;
begin
  return entries[e].state != closed & in_packet(entries[e].job.slots[0], p);
end;

function older(a: slot_t; b: slot_t): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < store_len then
      if store_order[i] = a then return true; endif;
      if store_order[i] = b then return false; endif;
    endif;
  endfor;
  error "slot missing from the store order";
  return false;
end;

-- Queues

procedure remove_stored(s: slot_t);
var j: 0..SLOTS;
begin
  j := 0;
  for i := 0 to SLOTS-1 do
    if i < store_len & store_order[i] != s then
      store_order[j] := store_order[i];
      j := j + 1;
    endif;
  endfor;
  assert j + 1 = store_len "slot missing from the store order";
  store_len := j;
  undefine store_order[j];
end;

procedure remove_queued(e: entry_t);
var j: 0..ENTRIES;
begin
  j := 0;
  for i := 0 to ENTRIES-1 do
    if i < queue_len & queue_order[i] != e then
      queue_order[j] := queue_order[i];
      j := j + 1;
    endif;
  endfor;
  if j < queue_len then
    queue_len := j;
    undefine queue_order[j];
  endif;
end;

-- The scheduler pairs each LLR end with its own record of the issue order,
-- and closing an entry clears its record, so a late LLR end can never mark
-- a later job of the same entry.
procedure close_entry(e: entry_t);
begin
  if late_valid then
    if late_answer.tag.entry = e then
      if late_reuses + 1 < GENS then
        late_reuses := late_reuses + 1;
      else
        late_valid := false;
        undefine late_answer;
        late_reuses := 0;
      endif;
    endif;
  endif;
  if reading then
    if reading_job.tag.entry = e then reading_alive := false; endif;
  endif;
  if draining then
    if drain_job.tag.entry = e then drain_alive := false; endif;
  endif;
  remove_queued(e);
  entries[e].state := closed;
  entries[e].gen := (entries[e].gen + 1) % GENS;
  entries[e].done := false;
  undefine entries[e].job;
end;

-- A new job takes the first entry that is not open, searching upwards from
-- the one after the entry taken last.
procedure queue_job(k: key_rec);
var found: boolean;
var e: entry_t;
begin
  found := false;
  for i := 1 to ENTRIES do
    e := (last_entry + i) % ENTRIES;
    if !found & entries[e].state = closed then
      found := true;
      last_entry := e;
      entries[e].state := queued;
      entries[e].done := false;
      entries[e].job := k;
      queue_order[queue_len] := e;
      queue_len := queue_len + 1;
    endif;
  endfor;
  assert found "no pending entry left";
end;

-- Packet events

procedure finish_packet(p: packet_t);
begin
  for e: entry_t do
    if entries[e].state = queued & entry_of_packet(e, p) then
      cover "a pass cancels a queued job" true;
      close_entry(e);
    endif;
  endfor;
  for s: slot_t do
    if in_packet(s, p) then slots[s].finished := true; endif;
  endfor;
end;

procedure check_packet(p: packet_t);
var n: 0..SLOTS;
var fresh: boolean;
var single_open: boolean;
var combine_open: boolean;
var wanted: 1..3;
var k: key_rec;
begin
  n := packet_size(p);
  fresh := exists s: slot_t do in_packet(s, p) & !slots[s].failed_combine endexists;
  single_open := exists e: entry_t do entry_of_packet(e, p) & entries[e].job.count = 1 endexists;
  combine_open := exists e: entry_t do entry_of_packet(e, p) & entries[e].job.count > 1 endexists;
  wanted := 1;
  for s: slot_t do
    if in_packet(s, p) & slots[s].copies > wanted then wanted := slots[s].copies; endif;
  endfor;

  if n >= 2 & fresh & !single_open & !combine_open then
    cover "a combine follows a failed combine"
      exists s: slot_t do in_packet(s, p) & slots[s].failed_combine endexists;
    k.count := n;
    n := 0;
    for i := 0 to SLOTS-1 do
      if i < store_len then
        if in_packet(store_order[i], p) then
          k.slots[n] := store_order[i];
          n := n + 1;
        endif;
      endif;
    endfor;
    queue_job(k);
  elsif !single_open & !combine_open & n >= wanted & n > 0 then
    assert n = 1 | !fresh "a packet that could still be combined is given up";
    cover "a packet is given up" true;
    finish_packet(p);
  endif;
end;

procedure job_failed(e: entry_t);
var head: slot_t;
var p: packet_t;
var was_live: boolean;
begin
  head := entries[e].job.slots[0];
  was_live := live(head);
  p := slots[head].packet;
  if entries[e].job.count > 1 then
    for i := 0 to 2 do
      if i < entries[e].job.count then
        if live(entries[e].job.slots[i]) then
          slots[entries[e].job.slots[i]].failed_combine := true;
        endif;
      endif;
    endfor;
  endif;
  close_entry(e);
  if was_live then check_packet(p); endif;
end;

procedure job_passed(e: entry_t);
var head: slot_t;
begin
  head := entries[e].job.slots[0];
  close_entry(e);
  if live(head) then finish_packet(slots[head].packet); endif;
end;

procedure slot_stored(s: slot_t);
var k: key_rec;
var upgraded: boolean;
var p: packet_t;
begin
  p := slots[s].packet;
  upgraded := false;
  for i := 0 to ENTRIES-1 do
    if i < queue_len then
      if !upgraded & entries[queue_order[i]].job.count = 2
         & in_packet(entries[queue_order[i]].job.slots[0], p) then
        upgraded := true;
        cover "a queued pair becomes a triple" true;
        entries[queue_order[i]].job.count := 3;
        entries[queue_order[i]].job.slots[2] := s;
      endif;
    endif;
  endfor;

  slots[s].state := stored;
  store_order[store_len] := s;
  store_len := store_len + 1;

  undefine k;
  k.count := 1;
  k.slots[0] := s;
  queue_job(k);
end;

-- Datapath and decoder

function result_matches(t: tag_rec): boolean;
begin
  return entries[t.entry].state = issued & entries[t.entry].gen = t.gen;
end;


-- Start

startstate "reset"
begin
  for s: slot_t do
    slots[s].state := free;
    slots[s].finished := false;
    slots[s].failed_combine := false;
    undefine slots[s].packet;
    undefine slots[s].copies;
  endfor;
  undefine store_order;
  store_len := 0;
  for e: entry_t do
    entries[e].state := closed;
    entries[e].gen := 0;
    entries[e].done := false;
    undefine entries[e].job;
  endfor;
  undefine queue_order;
  queue_len := 0;
  last_entry := ENTRIES - 1;
  ingest := idle;
  undefine ingest_packet;
  undefine ingest_copies;
  undefine ingest_slot;
  left[0] := 3;
  left[1] := 2;
  malformed_left := 1;
  resets_left := 1;
  late_left := 1;
  reading := false;
  undefine reading_job;
  draining := false;
  undefine drain_job;
  reading_alive := false;
  drain_alive := false;
  for e: entry_t do awaiting[e] := false; endfor;
  undefine late_answer;
  late_valid := false;
  late_reuses := 0;
end;

-- Ingest writer

ruleset p: packet_t do
  rule "descriptor"
    ingest = idle & left[p] > 0
  ==>
  begin
    left[p] := left[p] - 1;
    ingest := choosing;
    ingest_packet := p;
    ingest_copies := (p = 0) ? 3 : 2;
  end;
endruleset;

function slot_available(p: packet_t): boolean;
begin
  return packet_size(p) >= 3
    | exists s: slot_t do
        slots[s].state = free | (live(s) & !pinned(s) & slots[s].packet != p)
      endexists;
end;

-- The writer holds s_sym_ready low while no slot can be had, so this rule
-- is disabled then, and a writer that can never get one is a deadlock.
rule "choose slot"
  ingest = choosing & slot_available(ingest_packet)
==>
var p: packet_t;
var bank_used: array [0..BANKS-1] of boolean;
var chosen: boolean;
var slot: slot_t;
var evict: boolean;
begin
  p := ingest_packet;
  if packet_size(p) >= 3 then
    -- A fourth replica is taken and dropped.
    ingest := idle;
    undefine ingest_packet;
    undefine ingest_copies;
  else
    for b := 0 to BANKS-1 do bank_used[b] := false; endfor;
    for s: slot_t do
      if in_packet(s, p) then bank_used[s / BANK_SLOTS] := true; endif;
    endfor;
    chosen := false;
    evict := false;
    for s: slot_t do
      if !chosen & slots[s].state = free & !bank_used[s / BANK_SLOTS] then
        chosen := true;
        slot := s;
      endif;
    endfor;
    for s: slot_t do
      if !chosen & slots[s].state = free then
        chosen := true;
        slot := s;
      endif;
    endfor;
    for i := 0 to SLOTS-1 do
      if !chosen & i < store_len then
        if live(store_order[i]) & !pinned(store_order[i]) & slots[store_order[i]].packet != p then
          chosen := true;
          evict := true;
          slot := store_order[i];
        endif;
      endif;
    endfor;
    assert chosen "no slot chosen";
    if chosen then
      if evict then
        cover "a slot is evicted" true;
        assert !pinned(slot) "evicting a pinned slot";
        remove_stored(slot);
      else
        assert slots[slot].state = free "writing a slot that is not free";
      endif;
      slots[slot].state := writing;
      slots[slot].finished := false;
      slots[slot].failed_combine := false;
      slots[slot].packet := p;
      slots[slot].copies := ingest_copies;
      ingest := writing_slot;
      ingest_slot := slot;
    endif;
  endif;
end;

rule "last beat"
  ingest = writing_slot
==>
begin
  assert slots[ingest_slot].state = writing "store of a slot that is not being written";
  slot_stored(ingest_slot);
  ingest := idle;
  undefine ingest_packet;
  undefine ingest_copies;
  undefine ingest_slot;
end;

rule "malformed burst"
  ingest = writing_slot & malformed_left > 0
==>
begin
  assert slots[ingest_slot].state = writing "drop of a slot that is not being written";
  malformed_left := malformed_left - 1;
  slots[ingest_slot].state := free;
  undefine slots[ingest_slot].packet;
  undefine slots[ingest_slot].copies;
  ingest := idle;
  undefine ingest_packet;
  undefine ingest_copies;
  undefine ingest_slot;
end;

-- Scheduler

rule "issue"
  !reading & queue_len > 0
==>
var e: entry_t;
begin
  e := queue_order[0];
  assert entries[e].state = queued "queue order names an entry that is not queued";
  remove_queued(e);
  entries[e].state := issued;
  reading := true;
  reading_alive := true;
  reading_job.tag.entry := e;
  reading_job.tag.gen := entries[e].gen;
  reading_job.job := entries[e].job;
  awaiting[e] := true;
end;

ruleset s: slot_t do
  rule "free finished slot"
    slots[s].state = stored & slots[s].finished & !pinned(s)
  ==>
  begin
    remove_stored(s);
    slots[s].state := free;
    slots[s].finished := false;
    slots[s].failed_combine := false;
    undefine slots[s].packet;
    undefine slots[s].copies;
  end;
endruleset;

-- Once in the run, the decoder still answers a job after its time-out.
ruleset e: entry_t; late: boolean do
  rule "time-out"
    entries[e].state = issued & entries[e].done & (!late | late_left > 0)
  ==>
  begin
    if late & awaiting[e] then
      late_left := late_left - 1;
      late_valid := true;
      late_answer.tag.entry := e;
      late_answer.tag.gen := entries[e].gen;
      late_answer.job := entries[e].job;
      late_reuses := 0;
    endif;
    awaiting[e] := false;
    job_failed(e);
  end;
endruleset;

-- Datapath

-- The next job may start reading while this one's last beats drain.
rule "last bank read"
  reading & !draining
==>
begin
  draining := true;
  drain_job := reading_job;
  drain_alive := reading_alive;
  reading := false;
  reading_alive := false;
  undefine reading_job;
end;

rule "last LLR beat"
  draining
==>
var t: tag_rec;
begin
  t := drain_job.tag;
  if drain_alive then
    assert result_matches(t) & entries[t.entry].job = drain_job.job "LLR end matched to another job";
    assert !entries[t.entry].done "two LLR ends for one job";
    entries[t.entry].done := true;
  endif;
  cover "an LLR end comes after its entry closed" !drain_alive;
  draining := false;
  drain_alive := false;
  undefine drain_job;
end;

-- Decoder

ruleset e: entry_t; pass: boolean do
  rule "result"
    awaiting[e]
  ==>
  begin
    assert entries[e].state = issued "result for a job that is not issued";
    cover "a result comes before the job's last bank read" reading & reading_job.tag.entry = e;
    awaiting[e] := false;
    if pass then job_passed(e); else job_failed(e); endif;
  end;
endruleset;

ruleset pass: boolean do
  rule "late result"
    late_valid
  ==>
  var t: tag_rec;
  begin
    t := late_answer.tag;
    cover "a result after a time-out is dropped" !result_matches(t);
    if result_matches(t) then
      assert entries[t.entry].job = late_answer.job "result taken by another job";
      if pass then job_passed(t.entry); else job_failed(t.entry); endif;
    endif;
    late_valid := false;
    undefine late_answer;
    late_reuses := 0;
  end;
endruleset;

-- Core reset, with the decoder reset beside it

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: slot_t do
    slots[s].state := free;
    slots[s].finished := false;
    slots[s].failed_combine := false;
    undefine slots[s].packet;
    undefine slots[s].copies;
  endfor;
  undefine store_order;
  store_len := 0;
  for e: entry_t do
    entries[e].state := closed;
    entries[e].gen := 0;
    entries[e].done := false;
    undefine entries[e].job;
  endfor;
  undefine queue_order;
  queue_len := 0;
  last_entry := ENTRIES - 1;
  ingest := idle;
  undefine ingest_packet;
  undefine ingest_copies;
  undefine ingest_slot;
  reading := false;
  undefine reading_job;
  draining := false;
  undefine drain_job;
  reading_alive := false;
  drain_alive := false;
  for e: entry_t do awaiting[e] := false; endfor;
  undefine late_answer;
  late_valid := false;
  late_reuses := 0;
end;

rule "quiet"
  ingest = idle & left[0] = 0 & left[1] = 0 & !reading & !draining
  & forall e: entry_t do entries[e].state = closed endforall
  & !late_valid
  & forall s: slot_t do !(slots[s].state = stored & slots[s].finished) endforall
==>
begin
end;

-- Properties

cover "the writer waits for a slot"
  ingest = choosing & !slot_available(ingest_packet);

-- A slot leaves the stored state before it is written again, so checking
-- the state in every step also shows that its data is unchanged.
invariant "open entries name stored slots"
  forall e: entry_t do
    entries[e].state != closed ->
      forall i: 0..2 do
        i < entries[e].job.count -> slots[entries[e].job.slots[i]].state = stored
      endforall
  endforall;

invariant "a job reads only its own packet's replicas"
  reading ->
    forall i: 0..2 do
      i < reading_job.job.count ->
        (slots[reading_job.job.slots[i]].state = stored
         & slots[reading_job.job.slots[i]].packet = slots[reading_job.job.slots[0]].packet)
    endforall;

invariant "combine slots are oldest first"
  forall e: entry_t do
    (entries[e].state != closed & !isundefined(entries[e].job.count)) ->
      forall i: 0..1 do
        (i + 1 < entries[e].job.count & live(entries[e].job.slots[i + 1])) ->
          older(entries[e].job.slots[i], entries[e].job.slots[i + 1])
      endforall
  endforall;

invariant "at most one open combine per packet"
  forall p: packet_t do
    forall a: entry_t do
      forall b: entry_t do
        (a != b & entry_of_packet(a, p) & entry_of_packet(b, p)) ->
          (entries[a].job.count = 1 | entries[b].job.count = 1)
      endforall
    endforall
  endforall;

invariant "at most one single per stored slot"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & entries[a].state != closed & entries[b].state != closed
       & entries[a].job.count = 1 & entries[b].job.count = 1) ->
        entries[a].job.slots[0] != entries[b].job.slots[0]
    endforall
  endforall;

invariant "no packet that could still be combined is left waiting"
  forall p: packet_t do
    (packet_size(p) >= 2
     & exists s: slot_t do in_packet(s, p) & !slots[s].failed_combine endexists) ->
      exists e: entry_t do entry_of_packet(e, p) endexists
  endforall;

