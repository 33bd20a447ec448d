const
  WAYS: 2;
  DEPTH: 2;
  INFLIGHT: 2;
  STARVE: 2;
  WAIT_LIMIT: 8;

type
  set_t: scalarset(2);
  tag_t: scalarset(2);
  way_t: 0..WAYS-1;
  slot_t: 0..DEPTH-1;
  training_t: 0..INFLIGHT-1;
  wait_t: 0..WAIT_LIMIT;
  array_t: enum { BTB, OTA };
  lookup_t: enum { LOOKUP0, LOOKUP1 };
  -- a probe is granted in its L1 cycle, so a training leaves WAITING straight into L2
  phase_t: enum { IDLE, WAITING, L2, L3 };
  grant_t: enum { STARVED_PROBE, STARVED_DRAIN, GRANT_LOOKUP0, PROBE, DRAIN, GRANT_LOOKUP1 };

  -- a match is left alone (settled), rewritten for a new target or hysteresis (change),
  -- or rewritten with an OTA allocation (promote)
  kind_t: enum { SETTLED, CHANGE, PROMOTE };

  word_t: record
    valid: boolean;
    tag: tag_t;
  end;

  push_t: record
    valid: boolean;
    way: way_t;
    data: word_t;
  end;

  -- the OTA has one set, so set is undefined in its entries
  entry_t: record
    valid: boolean;
    memory: array_t;
    set: set_t;
    way: way_t;
    data: word_t;
  end;

  training_rec_t: record
    phase: phase_t;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    wait: wait_t;
    btb_push: push_t;
    ota_push: push_t;
  end;

var
  btb: array [set_t] of array [way_t] of word_t;
  ota: array [way_t] of word_t;
  btb_newest: array [set_t] of array [way_t] of word_t;
  ota_newest: array [way_t] of word_t;
  buffer: array [slot_t] of entry_t;
  drain_wait: wait_t;
  training: array [training_t] of training_rec_t;
  oldest: training_t;

function invalid_word(): word_t;
var w: word_t;
begin
  w.valid := false;
  undefine w.tag;
  return w;
end;

function same(x: word_t; y: word_t): boolean;
begin
  if x.valid != y.valid then
    return false;
  end;
  return !x.valid | x.tag = y.tag;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.memory;
  undefine e.set;
  undefine e.way;
  undefine e.data;
end;

procedure clear_push(var p: push_t);
begin
  p.valid := false;
  undefine p.way;
  undefine p.data;
end;

procedure clear_training(var t: training_rec_t);
begin
  t.phase := IDLE;
  undefine t.kind;
  undefine t.set;
  undefine t.tag;
  undefine t.wait;
  undefine t.btb_push;
  undefine t.ota_push;
end;

-- update buffer forward, as registered in L1

function hit(e: slot_t; a: array_t; s: set_t; w: way_t): boolean;
begin
  return buffer[e].valid & buffer[e].memory = a & buffer[e].way = w
    & (a = OTA | buffer[e].set = s);
end;

function matches(a: array_t; s: set_t; w: way_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: slot_t do
    if hit(e, a, s, w) then
      n := n + 1;
    end;
  end;
  return n;
end;

function btb_view(s: set_t; w: way_t): word_t;
begin
  for e: slot_t do
    if hit(e, BTB, s, w) then
      return buffer[e].data;
    end;
  end;
  return btb[s][w];
end;

function ota_view(s: set_t; w: way_t): word_t;
begin
  for e: slot_t do
    if hit(e, OTA, s, w) then
      return buffer[e].data;
    end;
  end;
  return ota[w];
end;

function btb_current(s: set_t): boolean;
begin
  for w: way_t do
    assert matches(BTB, s, w) <= 1 "btb forward match not one-hot";
    if !same(btb_view(s, w), btb_newest[s][w]) then
      return false;
    end;
  end;
  return true;
end;

function ota_current(s: set_t): boolean;
begin
  for w: way_t do
    assert matches(OTA, s, w) <= 1 "ota forward match not one-hot";
    if !same(ota_view(s, w), ota_newest[w]) then
      return false;
    end;
  end;
  return true;
end;

-- trainer

function busy(i: training_t): boolean;
begin
  return training[i].phase != IDLE;
end;

function older(j: training_t; i: training_t): boolean;
begin
  return j != i & busy(j) & busy(i) & oldest = j;
end;

function in_pipe(i: training_t): boolean;
begin
  return training[i].phase = L2 | training[i].phase = L3;
end;

-- probes issue for the older training first, whatever holds it
function next_probe(i: training_t): boolean;
begin
  if training[i].phase != WAITING then
    return false;
  end;
  for j: training_t do
    if older(j, i) & training[j].phase = WAITING then
      return false;
    end;
  end;
  return true;
end;

function free_entries(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: slot_t do
    if !buffer[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserved_ahead(i: training_t): 0..2*INFLIGHT;
var n: 0..2*INFLIGHT;
begin
  n := 0;
  for j: training_t do
    if j != i & in_pipe(j) then
      n := n + 2;
    end;
  end;
  return n;
end;

-- the whole training waits while its BTB or OTA set matches an older one in flight
function conflicts(i: training_t): boolean;
begin
  for j: training_t do
    if older(j, i) then
      if training[j].set = training[i].set then
        return true;
      end;
      if training[j].kind = PROMOTE & training[i].kind = PROMOTE then
        return true;
      end;
    end;
  end;
  return false;
end;

function probe_ready(i: training_t): boolean;
begin
  return next_probe(i) & !conflicts(i) & free_entries() >= reserved_ahead(i) + 2;
end;

function btb_pending(): boolean;
begin
  return exists e: slot_t do buffer[e].valid & buffer[e].memory = BTB end;
end;

function oldest_entry(a: array_t): slot_t;
var pick: slot_t;
begin
  pick := DEPTH - 1;
  for e: slot_t do
    if buffer[e].valid & buffer[e].memory = a & pick = DEPTH - 1 then
      pick := e;
    end;
  end;
  return pick;
end;

-- policy from the probe

function btb_match(i: training_t; var way: way_t): boolean;
var word: word_t;
begin
  for w: way_t do
    word := btb_view(training[i].set, w);
    if word.valid & word.tag = training[i].tag then
      way := w;
      return true;
    end;
  end;
  return false;
end;

function btb_victim_allowed(i: training_t; victim: way_t): boolean;
var
  word: word_t;
  way: way_t;
begin
  if btb_match(i, way) then
    return victim = 0;
  end;
  for w: way_t do
    word := btb_view(training[i].set, w);
    if !word.valid then
      return victim = w;
    end;
  end;
  return true;
end;

procedure probe(i: training_t; victim: way_t);
var
  s: set_t;
  way: way_t;
  word: word_t;
  found: boolean;
begin
  s := training[i].set;
  assert btb_current(s) "probe missed a pending btb push";
  training[i].phase := L2;
  undefine training[i].wait;
  clear_push(training[i].btb_push);
  clear_push(training[i].ota_push);

  if !btb_match(i, way) then
    training[i].btb_push.valid := true;
    training[i].btb_push.way := victim;
    training[i].btb_push.data.valid := true;
    training[i].btb_push.data.tag := training[i].tag;
    return;
  end;
  if training[i].kind = SETTLED then
    return;
  end;
  training[i].btb_push.valid := true;
  training[i].btb_push.way := way;
  training[i].btb_push.data := btb_view(s, way);
  if training[i].kind != PROMOTE then
    return;
  end;

  -- OTA probe in the same cycle, on the lookup's shared read
  assert ota_current(s) "probe missed a pending ota push";
  found := false;
  for w: way_t do
    word := ota_view(s, w);
    if word.valid & word.tag = training[i].tag then
      if !found then
        found := true;
        way := w;
      end;
    end;
  end;
  for w: way_t do
    word := ota_view(s, w);
    if !found & !word.valid then
      found := true;
      way := w;
    end;
  end;
  if !found then
    way := victim;
  end;
  training[i].ota_push.valid := true;
  training[i].ota_push.way := way;
  training[i].ota_push.data.valid := true;
  training[i].ota_push.data.tag := training[i].tag;
end;

function ota_victim_allowed(i: training_t; victim: way_t): boolean;
var word: word_t;
begin
  for w: way_t do
    word := ota_view(training[i].set, w);
    if !word.valid | word.tag = training[i].tag then
      return victim = 0;
    end;
  end;
  return true;
end;

function victim_allowed(victim: way_t): boolean;
var way: way_t;
begin
  for i: training_t do
    if probe_ready(i) then
      if training[i].kind = PROMOTE & btb_match(i, way) then
        return ota_victim_allowed(i, victim);
      end;
      return btb_victim_allowed(i, victim);
    end;
  end;
  return victim = 0;
end;

-- a push never merges into the entry that drains in this cycle
procedure push(a: array_t; s: set_t; p: push_t; drained: slot_t; draining: boolean);
var placed: boolean;
begin
  placed := false;
  for e: slot_t do
    if !placed & hit(e, a, s, p.way) & !(draining & e = drained) then
      buffer[e].data := p.data;
      placed := true;
    end;
  end;
  for e: slot_t do
    if !placed & !buffer[e].valid then
      buffer[e].valid := true;
      buffer[e].memory := a;
      if a = BTB then
        buffer[e].set := s;
      else
        undefine buffer[e].set;
      end;
      buffer[e].way := p.way;
      buffer[e].data := p.data;
      placed := true;
    end;
  end;
  if !placed then
    error "push lost: no free update buffer entry";
  end;
  if a = BTB then
    btb_newest[s][p.way] := p.data;
  else
    ota_newest[p.way] := p.data;
  end;
end;

procedure retire(i: training_t);
begin
  for j: training_t do
    assert !older(j, i) "trainings pushed out of acceptance order";
  end;
  clear_training(training[i]);
  for j: training_t do
    if busy(j) then
      oldest := j;
    end;
  end;
  if !busy(oldest) then
    oldest := 0;
  end;
end;

-- entries stay in age order, oldest at slot 0
procedure compact();
begin
  for k: slot_t do
    for e: slot_t do
      if e < DEPTH - 1 then
        if !buffer[e].valid & buffer[e + 1].valid then
          buffer[e] := buffer[e + 1];
          clear_entry(buffer[e + 1]);
        end;
      end;
    end;
  end;
end;

function bump(w: wait_t): wait_t;
begin
  if w = WAIT_LIMIT then
    error "request waited past the bound";
  end;
  return w + 1;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      btb[s][w] := invalid_word();
      btb_newest[s][w] := invalid_word();
    end;
  end;
  for w: way_t do
    ota[w] := invalid_word();
    ota_newest[w] := invalid_word();
  end;
  for e: slot_t do
    clear_entry(buffer[e]);
  end;
  drain_wait := 0;
  for i: training_t do
    clear_training(training[i]);
  end;
  oldest := 0;
end;

-- one clock cycle

procedure cycle(lookup: lookup_t; victim: way_t);
var
  grant: grant_t;
  prober: training_t;
  probing: boolean;
  draining: boolean;
  drained: slot_t;
  ota_draining: boolean;
  ota_drained: slot_t;
  btb_word: entry_t;
  ota_word: entry_t;
begin
  -- requests for the BTB bank
  probing := false;
  prober := 0;
  for i: training_t do
    if probe_ready(i) then
      probing := true;
      prober := i;
    end;
  end;
  draining := btb_pending();
  drained := oldest_entry(BTB);

  -- bank arbitration
  if probing & training[prober].wait >= STARVE then
    grant := STARVED_PROBE;
  elsif draining & drain_wait >= STARVE then
    grant := STARVED_DRAIN;
  elsif lookup = LOOKUP0 then
    grant := GRANT_LOOKUP0;
  elsif probing then
    grant := PROBE;
  elsif draining then
    grant := DRAIN;
  else
    grant := GRANT_LOOKUP1;
  end;
  probing := grant = STARVED_PROBE | grant = PROBE;
  draining := grant = STARVED_DRAIN | grant = DRAIN;

  -- a lookup in L1 checks every set, which stands for a lookup of either set.
  -- the OTA lookup stays on one bank and the other OTA bank takes one drain a cycle
  if grant = GRANT_LOOKUP0 | grant = GRANT_LOOKUP1 then
    for s: set_t do
      assert btb_current(s) "btb lookup differs from the reference";
    end;
  end;
  for s: set_t do
    assert ota_current(s) "ota lookup differs from the reference";
  end;
  ota_draining := exists e: slot_t do buffer[e].valid & buffer[e].memory = OTA end;
  ota_drained := oldest_entry(OTA);

  -- waits of the requests that lost the bank
  for i: training_t do
    if training[i].phase = WAITING & !(probing & i = prober) then
      training[i].wait := bump(training[i].wait);
    end;
  end;
  if btb_pending() & !draining then
    drain_wait := bump(drain_wait);
  else
    drain_wait := 0;
  end;

  -- the drains write the words read from the buffer at the start of the cycle
  btb_word := buffer[drained];
  ota_word := buffer[ota_drained];

  -- edge: pushes from L3, drained entries freed, pipeline advances
  for i: training_t do
    if training[i].phase = L3 then
      if training[i].btb_push.valid then
        push(BTB, training[i].set, training[i].btb_push, drained, draining);
      end;
      if training[i].ota_push.valid then
        push(OTA, training[i].set, training[i].ota_push, ota_drained, ota_draining);
      end;
      retire(i);
    end;
  end;
  if draining then
    btb[btb_word.set][btb_word.way] := btb_word.data;
    clear_entry(buffer[drained]);
  end;
  if ota_draining then
    ota[ota_word.way] := ota_word.data;
    clear_entry(buffer[ota_drained]);
  end;
  compact();
  if !btb_pending() then
    drain_wait := 0;
  end;
  for i: training_t do
    if training[i].phase = L2 then
      training[i].phase := L3;
    end;
  end;
  if probing then
    probe(prober, victim);
  end;
end;

procedure accept(s: set_t; t: tag_t; k: kind_t);
var slot: training_t;
begin
  slot := 0;
  if busy(0) then
    slot := 1;
  end;
  if !busy(1 - slot) then
    oldest := slot;
  end;
  training[slot].phase := WAITING;
  training[slot].kind := k;
  training[slot].set := s;
  training[slot].tag := t;
  training[slot].wait := 0;
  undefine training[slot].btb_push;
  undefine training[slot].ota_push;
end;

ruleset lookup: lookup_t; victim: way_t do
  rule "cycle"
    victim_allowed(victim)
  ==>
  begin
    cycle(lookup, victim);
  end;
end;

ruleset lookup: lookup_t; victim: way_t; s: set_t; t: tag_t; k: kind_t do
  rule "cycle with a training"
    victim_allowed(victim) & exists i: training_t do !busy(i) end
  ==>
  begin
    cycle(lookup, victim);
    accept(s, t, k);
  end;
end;

-- properties

invariant "one entry per location"
  forall s: set_t do forall w: way_t do
    matches(BTB, s, w) <= 1 & matches(OTA, s, w) <= 1
  end end;

invariant "pushes are never lost"
  forall s: set_t do btb_current(s) & ota_current(s) end;

-- no OTA-hit rewrite here, so an OTA allocation must find a tag already present
invariant "no duplicate ota tag"
  forall w: way_t do forall v: way_t do
    w = v | !ota_newest[w].valid | !ota_newest[v].valid | ota_newest[w].tag != ota_newest[v].tag
  end end;

invariant "no duplicate btb tag"
  forall s: set_t do forall w: way_t do forall v: way_t do
    w = v | !btb_newest[s][w].valid | !btb_newest[s][v].valid
    | btb_newest[s][w].tag != btb_newest[s][v].tag
  end end end;

-- with no lookup 0 the next cycle grants a probe or a drain, or the pipeline moves
invariant "progress"
  (forall i: training_t do !busy(i) end & !exists e: slot_t do buffer[e].valid end)
  | exists i: training_t do in_pipe(i) | probe_ready(i) end
  | exists e: slot_t do buffer[e].valid end;
