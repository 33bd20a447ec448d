const
  SETS: 2;
  WAYS: 2;
  DEPTH: 2;
  INFLIGHT: 2;

type
  set_t: scalarset(SETS);
  tag_t: scalarset(2);
  way_t: 0..WAYS-1;
  slot_t: scalarset(DEPTH);
  training_t: 0..INFLIGHT-1;
  array_t: enum { BTB, OTA };
  kind_t: enum { INDIRECT, OTA_HIT };

  -- what the policy makes of a BTB match, which stands for the target, hysteresis and
  -- polymorphic flag that the model leaves out: no write, a BTB rewrite (target change or
  -- demotion), or a BTB rewrite with an OTA allocation (promotion or polymorphic change)
  outcome_t: enum { SETTLED, REWRITE, PROMOTE };
  phase_t: enum { IDLE, WAITING, PROBING, READY };

  -- flag is the OTA useful bit and stays clear in the BTB
  word_t: record
    valid: boolean;
    tag: tag_t;
    flag: boolean;
  end;

  entry_t: record
    valid: boolean;
    draining: boolean;
    memory: array_t;
    set: set_t;
    way: way_t;
    data: word_t;
  end;

  push_t: record
    valid: boolean;
    way: way_t;
    data: word_t;
  end;

  training_rec_t: record
    phase: phase_t;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    outcome: outcome_t;
    ota_way: way_t;
    btb_probed: boolean;
    ota_probed: boolean;
    ota_allocate: boolean;
    btb_push: push_t;
    ota_push: push_t;
    overtaken: 0..INFLIGHT-1;
  end;

  -- the OTA has one set, so set is undefined in its entries
  store_t: record
    btb: array [set_t] of array [way_t] of word_t;
    ota: array [way_t] of word_t;
  end;

var
  macro: store_t;
  newest: store_t;
  buffer: array [slot_t] of entry_t;
  training: array [training_t] of training_rec_t;
  oldest: training_t;

function invalid_word(): word_t;
var w: word_t;
begin
  w.valid := false;
  undefine w.tag;
  undefine w.flag;
  return w;
end;

function same(x: word_t; y: word_t): boolean;
begin
  if x.valid != y.valid then
    return false;
  end;
  return !x.valid | (x.tag = y.tag & x.flag = y.flag);
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  e.draining := false;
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
  undefine t.outcome;
  undefine t.ota_way;
  undefine t.btb_probed;
  undefine t.ota_probed;
  undefine t.ota_allocate;
  undefine t.btb_push;
  undefine t.ota_push;
  undefine t.overtaken;
end;

function word_of(var store: store_t; a: array_t; s: set_t; w: way_t): word_t;
begin
  if a = BTB then
    return store.btb[s][w];
  end;
  return store.ota[w];
end;

procedure write(var store: store_t; a: array_t; s: set_t; w: way_t; word: word_t);
begin
  if a = BTB then
    store.btb[s][w] := word;
  else
    store.ota[w] := word;
  end;
end;

procedure reset();
begin
  for w: way_t do
    for s: set_t do
      macro.btb[s][w] := invalid_word();
      newest.btb[s][w] := invalid_word();
    end;
    macro.ota[w] := invalid_word();
    newest.ota[w] := invalid_word();
  end;
  for e: slot_t do
    clear_entry(buffer[e]);
  end;
  for i: training_t do
    clear_training(training[i]);
  end;
  oldest := 0;
end;

-- update buffer forward

function pending(e: slot_t; a: array_t; s: set_t; w: way_t): boolean;
begin
  return buffer[e].valid & !buffer[e].draining
    & buffer[e].memory = a & buffer[e].way = w & (a = OTA | buffer[e].set = s);
end;

function matches(a: array_t; s: set_t; w: way_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: slot_t do
    if pending(e, a, s, w) then
      n := n + 1;
    end;
  end;
  return n;
end;

function view(a: array_t; s: set_t; w: way_t): word_t;
begin
  for e: slot_t do
    if pending(e, a, s, w) then
      return buffer[e].data;
    end;
  end;
  return word_of(macro, a, s, w);
end;

function current(a: array_t; s: set_t): boolean;
begin
  for w: way_t do
    if matches(a, s, w) > 1 | !same(view(a, s, w), word_of(newest, a, s, w)) then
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

function issuing(i: training_t): boolean;
begin
  return training[i].phase = WAITING | training[i].phase = PROBING;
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
    if j != i & (training[j].phase = PROBING | training[j].phase = READY) then
      n := n + 2;
    end;
  end;
  return n;
end;

-- every training here is indirect and the OTA has one set, so a younger training always
-- waits for the older one's push
function conflicts(i: training_t): boolean;
begin
  return exists j: training_t do older(j, i) end;
end;

-- one training issues at a time, the older first
function may_issue(i: training_t): boolean;
begin
  for j: training_t do
    if older(j, i) & issuing(j) then
      return false;
    end;
  end;
  if training[i].phase = WAITING then
    return !conflicts(i) & free_entries() >= reserved_ahead(i) + 2;
  end;
  return training[i].phase = PROBING;
end;

procedure settle(i: training_t);
begin
  if training[i].btb_probed & training[i].ota_probed then
    training[i].phase := READY;
    if !training[i].ota_allocate then
      clear_push(training[i].ota_push);
    end;
  else
    training[i].phase := PROBING;
  end;
end;

function copies(a: array_t; s: set_t; t: tag_t): 0..WAYS;
var
  n: 0..WAYS;
  word: word_t;
begin
  n := 0;
  for w: way_t do
    word := word_of(newest, a, s, w);
    if word.valid & word.tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

-- push into the update buffer
procedure push(i: training_t; a: array_t; p: push_t);
var
  s: set_t;
  placed: boolean;
begin
  s := training[i].set;
  placed := false;
  for e: slot_t do
    if !placed & pending(e, a, s, p.way) then
      buffer[e].data := p.data;
      placed := true;
    end;
  end;
  for e: slot_t do
    if !placed & !buffer[e].valid then
      buffer[e].valid := true;
      buffer[e].draining := false;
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
    error "push without a free entry";
  end;
  write(newest, a, s, p.way, p.data);
end;

procedure retire(i: training_t);
begin
  for j: training_t do
    assert !older(j, i) "trainings pushed out of acceptance order";
    if j != i & busy(j) then
      if training[j].overtaken = INFLIGHT - 1 then
        error "training waited behind more pushes than the trainings ahead of it";
      end;
      training[j].overtaken := training[j].overtaken + 1;
    end;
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

startstate
begin
  reset();
end;

-- training arrives

-- the OTA tag is taken equal to the BTB tag, since the path history is not modelled
ruleset s: set_t; t: tag_t; k: kind_t; outcome: outcome_t; ota_way: way_t do
  rule "training"
    exists i: training_t do !busy(i) end
    & (k = INDIRECT | (ota_way = 0 & outcome = SETTLED))
    & (k = OTA_HIT | ota_way = 0)
  ==>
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
    clear_push(training[slot].btb_push);
    clear_push(training[slot].ota_push);
    training[slot].overtaken := 0;
    if k = INDIRECT then
      training[slot].outcome := outcome;
      undefine training[slot].ota_way;
      training[slot].btb_probed := false;
      training[slot].ota_probed := false;
      training[slot].ota_allocate := false;
    else
      undefine training[slot].outcome;
      training[slot].ota_way := ota_way;
      undefine training[slot].btb_probed;
      undefine training[slot].ota_probed;
      undefine training[slot].ota_allocate;
    end;
  end;
end;

-- BTB probe and the training policy

function btb_match(i: training_t; var way: way_t): boolean;
var word: word_t;
begin
  for w: way_t do
    word := view(BTB, training[i].set, w);
    if word.valid & word.tag = training[i].tag then
      way := w;
      return true;
    end;
  end;
  return false;
end;

-- a miss takes the lowest invalid way, else any way, which covers every replacement pointer
function victim_allowed(i: training_t; victim: way_t): boolean;
var
  word: word_t;
  way: way_t;
begin
  if btb_match(i, way) then
    return victim = 0;
  end;
  for w: way_t do
    word := view(BTB, training[i].set, w);
    if !word.valid then
      return victim = w;
    end;
  end;
  return true;
end;

ruleset i: training_t; victim: way_t do
  rule "btb probe"
    busy(i) & training[i].kind = INDIRECT & !training[i].btb_probed & may_issue(i)
    & victim_allowed(i, victim)
  ==>
  var
    s: set_t;
    way: way_t;
    new: word_t;
    write: boolean;
  begin
    s := training[i].set;
    assert current(BTB, s) "btb probe missed a pending push";

    write := true;
    if !btb_match(i, way) then
      way := victim;
      new.valid := true;
      new.tag := training[i].tag;
      new.flag := false;
    else
      new := view(BTB, s, way);
      write := training[i].outcome != SETTLED;
      training[i].ota_allocate := training[i].outcome = PROMOTE;
    end;

    if write then
      training[i].btb_push.valid := true;
      training[i].btb_push.way := way;
      training[i].btb_push.data := new;
    end;
    training[i].btb_probed := true;
    settle(i);
  end;
end;

-- OTA probe, allocation or aging

function ota_full(i: training_t): boolean;
var word: word_t;
begin
  for w: way_t do
    word := view(OTA, training[i].set, w);
    if !word.valid | !word.flag | word.tag = training[i].tag then
      return false;
    end;
  end;
  return true;
end;

ruleset i: training_t; aging: way_t do
  rule "ota probe"
    busy(i) & training[i].kind = INDIRECT & !training[i].ota_probed & may_issue(i)
    & (aging = 0 | ota_full(i))
  ==>
  var
    s: set_t;
    way: way_t;
    found: boolean;
    word: word_t;
    new: word_t;
  begin
    s := training[i].set;
    assert current(OTA, s) "ota probe missed a pending push";

    -- a way that already holds the tag is rewritten, the lowest one if two do
    found := false;
    for w: way_t do
      word := view(OTA, s, w);
      if !found & word.valid & word.tag = training[i].tag then
        found := true;
        way := w;
      end;
    end;
    for w: way_t do
      word := view(OTA, s, w);
      if !found & (!word.valid | !word.flag) then
        found := true;
        way := w;
      end;
    end;

    if found then
      new.valid := true;
      new.tag := training[i].tag;
      new.flag := false;
    else
      way := aging;
      new := view(OTA, s, way);
      new.flag := false;
    end;

    training[i].ota_push.valid := true;
    training[i].ota_push.way := way;
    training[i].ota_push.data := new;
    training[i].ota_probed := true;
    settle(i);
  end;
end;

-- an OTA hit is rewritten at its way from the training alone, with no probe

ruleset i: training_t do
  rule "ota hit issue"
    busy(i) & training[i].kind = OTA_HIT & training[i].phase = WAITING & may_issue(i)
  ==>
  begin
    training[i].ota_push.valid := true;
    training[i].ota_push.way := training[i].ota_way;
    training[i].ota_push.data.valid := true;
    training[i].ota_push.data.tag := training[i].tag;
    training[i].ota_push.data.flag := true;
    training[i].phase := READY;
  end;
end;

-- both pushes of a training land in the same cycle, the BTB entry first

ruleset i: training_t do
  rule "push"
    training[i].phase = READY
  ==>
  var
    s: set_t;
    before: 0..WAYS;
  begin
    s := training[i].set;
    if training[i].btb_push.valid then
      push(i, BTB, training[i].btb_push);
    end;
    if training[i].ota_push.valid then
      before := copies(OTA, s, training[i].tag);
      push(i, OTA, training[i].ota_push);
      if training[i].kind = INDIRECT then
        assert copies(OTA, s, training[i].tag) <= before | before = 0 "ota allocation added a second copy of a tag";
      end;
    end;
    retire(i);
  end;
end;

-- drain: the macro is written in the cycle the entry is selected and the entry is freed at
-- the end of that cycle, so a push in between must take a new entry

ruleset e: slot_t do
  rule "drain"
    buffer[e].valid & !buffer[e].draining & !exists d: slot_t do buffer[d].draining end
  ==>
  begin
    if buffer[e].memory = BTB then
      macro.btb[buffer[e].set][buffer[e].way] := buffer[e].data;
    else
      macro.ota[buffer[e].way] := buffer[e].data;
    end;
    buffer[e].draining := true;
  end;

  rule "drain done"
    buffer[e].draining
  ==>
  begin
    clear_entry(buffer[e]);
  end;
end;

-- flush clears the buffer, the trainer and both arrays

rule "flush"
  true
==>
begin
  reset();
end;

-- properties

invariant "one entry per location"
  forall a: array_t do forall s: set_t do forall w: way_t do
    matches(a, s, w) <= 1
  end end end;

invariant "newest value visible"
  forall a: array_t do forall s: set_t do current(a, s) end end;

invariant "no duplicate btb tag"
  forall s: set_t do forall w: way_t do forall v: way_t do
    w = v | !newest.btb[s][w].valid | !newest.btb[s][v].valid
    | newest.btb[s][w].tag != newest.btb[s][v].tag
  end end end;

invariant "push always finds room"
  forall i: training_t do
    training[i].phase != READY
    | free_entries() >= (training[i].btb_push.valid ? 1 : 0) + (training[i].ota_push.valid ? 1 : 0)
  end;

-- wherever work is pending a probe, an issue, a push or a drain is enabled
invariant "progress"
  (forall i: training_t do !busy(i) end & forall e: slot_t do !buffer[e].valid end)
  | exists i: training_t do training[i].phase = READY | (issuing(i) & may_issue(i)) end
  | exists e: slot_t do buffer[e].valid end;
