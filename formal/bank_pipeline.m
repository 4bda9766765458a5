-- Bank pipeline, cycle by cycle, with its tag, data and flowlet tables

const
  SETS: 1;
  WAYS: 2;
  PATHS: 1;
  DESTINATIONS: 3;
  WORDS: 1;
  FLOWS: 2;
  MAX_AGE: 2;
  GAP: 0;
  SCRUB_AGE: 1;
  QUEUE_DEPTH: 2;
  SLOTS: 4;
  DRAIN_SLOTS: 24;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  path_t: 0..PATHS-1;
  destination_t: scalarset(DESTINATIONS);
  word_t: 0..WORDS-1;
  flow_t: scalarset(FLOWS);
  age_t: 0..MAX_AGE;
  rrpv_t: 0..3;
  record_t: 0..1;
  entry_index_t: 0..1;

  -- slot k holds the operation that issued k slots ago: R and M in slot 0,
  -- U and W in 1, T1 and T2 in 2, D and FW in 3
  slot_t: 0..SLOTS-1;

  tag_word_t: record
    valid: boolean;
    destination: destination_t;
    rrpv: rrpv_t;
  end;
  tag_set_t: array[way_t] of tag_word_t;
  row_t: array[path_t] of record_t;

  -- The age in ticks stands for the last-seen time, with the present tick
  -- as the origin.
  flow_entry_t: record
    valid: boolean;
    flow: flow_t;
    age: age_t;
  end;
  flow_word_t: array[entry_index_t] of flow_entry_t;

  kind_t: enum { NONE, ACK, LOOKUP, SCRUB };

  op_t: record
    kind: kind_t;
    set: set_t;
    destination: destination_t;
    path: path_t;
    word: word_t;
    flow: flow_t;
    flow_read: flow_word_t;
  end;

  -- M to U: merged tags and the selected row
  row_register_t: record
    valid: boolean;
    tags: tag_set_t;
    hit: boolean;
    way: way_t;
    row: row_t;
  end;

  -- U to W, and the merge source for the operation one slot behind
  write_register_t: record
    valid: boolean;
    set: set_t;
    tags: tag_set_t;
    way: way_t;
    row: row_t;
  end;

  state_t: record
    scrub_pending: boolean;
    scrub_word: word_t;
    queue: array[0..QUEUE_DEPTH-1] of op_t;
    slot: array[slot_t] of op_t;
    row_register: row_register_t;
    write_register: write_register_t;
    tag_macro: array[set_t] of tag_set_t;
    data_macro: array[set_t] of array[way_t] of row_t;
    flow_macro: array[word_t] of flow_word_t;
    shadow_tags: array[set_t] of tag_set_t;
    shadow_data: array[set_t] of array[way_t] of row_t;
    shadow_flow: array[word_t] of flow_word_t;
  end;

var
  s: state_t;


-- Table functions, used by the pipeline and by the shadow copy alike

function TagsEqual(a: tag_set_t; b: tag_set_t): boolean;
begin
  for w: way_t do
    if a[w].valid != b[w].valid then
      return false;
    end;
    if a[w].valid then
      if a[w].destination != b[w].destination | a[w].rrpv != b[w].rrpv then
        return false;
      end;
    end;
  end;
  return true;
end;

function FlowWordsEqual(a: flow_word_t; b: flow_word_t): boolean;
begin
  for e: entry_index_t do
    if a[e].valid != b[e].valid then
      return false;
    end;
    if a[e].valid then
      if a[e].flow != b[e].flow | a[e].age != b[e].age then
        return false;
      end;
    end;
  end;
  return true;
end;

function HitWay(tags: tag_set_t; destination: destination_t; var way: way_t): boolean;
begin
  for w: way_t do
    if tags[w].valid then
      if tags[w].destination = destination then
        way := w;
        return true;
      end;
    end;
  end;
  return false;
end;

-- 2-bit SRRIP: a hit sets its way to 0; a miss takes the lowest invalid way,
-- else ages the set until a way reaches 3 and takes the lowest such way.
procedure Replace(var tags: tag_set_t; destination: destination_t; var way: way_t);
var top: rrpv_t;
    found: boolean;
begin
  if HitWay(tags, destination, way) then
    tags[way].rrpv := 0;
    return;
  end;

  found := false;
  for w: way_t do
    if !found & !tags[w].valid then
      way := w;
      found := true;
    end;
  end;
  if !found then
    top := 0;
    for w: way_t do
      if tags[w].rrpv > top then
        top := tags[w].rrpv;
      end;
    end;
    for w: way_t do
      tags[w].rrpv := tags[w].rrpv + 3 - top;
    end;
    for w: way_t do
      if !found & tags[w].rrpv = 3 then
        way := w;
        found := true;
      end;
    end;
  end;
  tags[way].valid := true;
  tags[way].destination := destination;
  tags[way].rrpv := 2;
end;

procedure Neutral(var row: row_t);
begin
  for p: path_t do
    row[p] := 0;
  end;
end;

-- The flowlet decision of one lookup on its word
procedure Flowlet(var word: flow_word_t; flow: flow_t);
var matched: boolean;
    entry: entry_index_t;
    found: boolean;
begin
  matched := false;
  for e: entry_index_t do
    if word[e].valid then
      if word[e].flow = flow then
        assert !matched "two entries of one word hold the same flow";
        matched := true;
        entry := e;
      end;
    end;
  end;

  if matched then
    if word[entry].age <= GAP then
      word[entry].age := 0;
      return;
    end;
  else
    found := false;
    for e: entry_index_t do
      if !found & !word[e].valid then
        entry := e;
        found := true;
      end;
    end;
    for e: entry_index_t do
      if !found then
        if word[e].age > GAP then
          entry := e;
          found := true;
        end;
      end;
    end;
    if !found then
      if word[1].age > word[0].age then
        entry := 1;
      else
        entry := 0;
      end;
    end;
  end;

  word[entry].valid := true;
  word[entry].flow := flow;
  word[entry].age := 0;
end;

procedure Scrub(var word: flow_word_t);
begin
  for e: entry_index_t do
    if word[e].valid then
      if word[e].age > SCRUB_AGE then
        word[e].age := SCRUB_AGE;
      end;
    end;
  end;
end;

procedure Older(var word: flow_word_t);
begin
  for e: entry_index_t do
    if word[e].valid then
      if word[e].age < MAX_AGE then
        word[e].age := word[e].age + 1;
      end;
    end;
  end;
end;


-- Pipeline stages

-- M, second cycle of slot 0. The macro outputs are merged with the write
-- register of the operation one slot ahead, which writes them back only at
-- the end of this cycle.
procedure StageM(var op: op_t);
var tags: tag_set_t;
    way: way_t;
begin
  if op.kind = ACK | op.kind = LOOKUP then
    tags := s.tag_macro[op.set];
    if s.write_register.valid then
      if s.write_register.set = op.set then
        tags := s.write_register.tags;
      end;
    end;

    undefine s.row_register;
    s.row_register.valid := true;
    s.row_register.tags := tags;
    s.row_register.hit := HitWay(tags, op.destination, way);
    if s.row_register.hit then
      s.row_register.way := way;
      s.row_register.row := s.data_macro[op.set][way];
      if s.write_register.valid then
        if s.write_register.set = op.set & s.write_register.way = way then
          s.row_register.row := s.write_register.row;
        end;
      end;
    end;
  end;

  if op.kind = LOOKUP | op.kind = SCRUB then
    op.flow_read := s.flow_macro[op.word];
  end;
end;

-- U, first cycle of slot 1. The shadow tables are updated here in issue
-- order, so they must hold exactly what the operation sees.
procedure StageU(var op: op_t);
var tags: tag_set_t;
    row: row_t;
    way: way_t;
    shadow_way: way_t;
    shadow_row: row_t;
begin
  if op.kind = ACK | op.kind = LOOKUP then
    assert s.row_register.valid "row register empty in U";

    if !TagsEqual(s.row_register.tags, s.shadow_tags[op.set]) then
      error "operation saw stale tags or replacement state";
    end;
    if s.row_register.hit then
      if s.row_register.row != s.shadow_data[op.set][s.row_register.way] then
        error "operation saw a stale row";
      end;
    end;

    -- pipeline
    tags := s.row_register.tags;
    Replace(tags, op.destination, way);
    if s.row_register.hit then
      row := s.row_register.row;
    else
      Neutral(row);
    end;
    if op.kind = ACK then
      row[op.path] := 1 - row[op.path];
    end;
    s.write_register.valid := true;
    s.write_register.set := op.set;
    s.write_register.tags := tags;
    s.write_register.way := way;
    s.write_register.row := row;

    -- shadow
    Replace(s.shadow_tags[op.set], op.destination, shadow_way);
    if shadow_way != way then
      error "pipeline and shadow chose different ways";
    end;
    if s.row_register.hit then
      shadow_row := s.shadow_data[op.set][shadow_way];
    else
      Neutral(shadow_row);
    end;
    if op.kind = ACK then
      shadow_row[op.path] := 1 - shadow_row[op.path];
    end;
    s.shadow_data[op.set][shadow_way] := shadow_row;

    undefine s.row_register;
    s.row_register.valid := false;
    undefine op.set;
    undefine op.destination;
    undefine op.path;
  end;
end;

-- W, second cycle of slot 1
procedure StageW(var op: op_t);
begin
  if op.kind = ACK | op.kind = LOOKUP then
    assert s.write_register.valid "write register empty in W";
    s.tag_macro[s.write_register.set] := s.write_register.tags;
    s.data_macro[s.write_register.set][s.write_register.way] := s.write_register.row;
    undefine s.write_register;
    s.write_register.valid := false;
  end;
  if op.kind = ACK then
    undefine op;
    op.kind := NONE;
  end;
end;

-- D, first cycle of slot 3: the flowlet decision on the word registered in M
procedure StageD(var op: op_t; var flow_write: flow_word_t);
begin
  if op.kind = LOOKUP | op.kind = SCRUB then
    if !FlowWordsEqual(op.flow_read, s.shadow_flow[op.word]) then
      error "flowlet decision on a stale word";
    end;

    flow_write := op.flow_read;
    if op.kind = LOOKUP then
      Flowlet(flow_write, op.flow);
      Flowlet(s.shadow_flow[op.word], op.flow);
    else
      Scrub(flow_write);
      Scrub(s.shadow_flow[op.word]);
    end;
  end;
end;

-- FW, second cycle of slot 3
procedure StageFW(var op: op_t; var flow_write: flow_word_t);
begin
  if op.kind = LOOKUP | op.kind = SCRUB then
    s.flow_macro[op.word] := flow_write;
  end;
end;


-- Issue

-- A lookup or scrub that issued in one of the last three slots writes this
-- word only after the next reader would read it.
function WordHeld(word: word_t): boolean;
begin
  for k: slot_t do
    if k != 0 & (s.slot[k].kind = LOOKUP | s.slot[k].kind = SCRUB) then
      if s.slot[k].word = word then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The scrub is held like a lookup. Issued within three slots of a lookup to
-- its word, it would write the word back without that lookup's entry. While
-- it waits a request may take the slot, and once its word is free it goes
-- ahead of the queue.
procedure Issue();
var op: op_t;
begin
  if s.scrub_pending & !WordHeld(s.scrub_word) then
    undefine op;
    op.kind := SCRUB;
    op.word := s.scrub_word;
    s.slot[0] := op;
    s.scrub_pending := false;
    s.scrub_word := (s.scrub_word + 1) % WORDS;
    return;
  end;

  if s.queue[0].kind = NONE then
    return;
  end;
  if s.queue[0].kind = LOOKUP & WordHeld(s.queue[0].word) then
    return;
  end;
  s.slot[0] := s.queue[0];
  for i: 0..QUEUE_DEPTH-2 do
    s.queue[i] := s.queue[i+1];
  end;
  undefine s.queue[QUEUE_DEPTH-1];
  s.queue[QUEUE_DEPTH-1].kind := NONE;
end;


-- One slot: its read cycle, then its write cycle

procedure Slot(var arrival: op_t; scrub: boolean);
var flow_write: flow_word_t;
    placed: boolean;
begin
  -- read cycle: R, U, T1, D
  StageU(s.slot[1]);
  StageD(s.slot[3], flow_write);

  -- write cycle: M, W, T2, FW. M takes the macro outputs before the writes.
  StageM(s.slot[0]);
  StageW(s.slot[1]);
  StageFW(s.slot[3], flow_write);

  for k := SLOTS-1 to 1 by -1 do
    s.slot[k] := s.slot[k-1];
  end;
  undefine s.slot[0];
  s.slot[0].kind := NONE;

  -- the scrub timer (every 64th slot), here free to fire in any slot
  if scrub then
    s.scrub_pending := true;
  end;
  Issue();

  if arrival.kind != NONE then
    placed := false;
    for i: 0..QUEUE_DEPTH-1 do
      if !placed & s.queue[i].kind = NONE then
        s.queue[i] := arrival;
        placed := true;
      end;
    end;
    assert placed "arrival into a full queue";
  end;
end;

function Idle(): boolean;
begin
  return s.queue[0].kind = NONE
       & !s.scrub_pending
       & forall k: slot_t do s.slot[k].kind = NONE end;
end;


startstate
begin
  undefine s;
  s.scrub_pending := false;
  s.scrub_word := 0;
  for i: 0..QUEUE_DEPTH-1 do
    s.queue[i].kind := NONE;
  end;
  for k: slot_t do
    s.slot[k].kind := NONE;
  end;
  s.row_register.valid := false;
  s.write_register.valid := false;

  -- tables as left by the clearing after reset
  for set: set_t do
    for w: way_t do
      s.tag_macro[set][w].valid := false;
      s.shadow_tags[set][w].valid := false;
    end;
  end;
  for word: word_t do
    for e: entry_index_t do
      s.flow_macro[word][e].valid := false;
      s.shadow_flow[word][e].valid := false;
    end;
  end;
end;


-- Environment: in each slot an acknowledgment or a lookup may arrive, and
-- the scrub timer may fire.

ruleset scrub: boolean do

  rule "no arrival"
    true
  ==>
  var arrival: op_t;
  begin
    undefine arrival;
    arrival.kind := NONE;
    Slot(arrival, scrub);
  end;

  ruleset set: set_t; destination: destination_t; path: path_t do
    rule "acknowledgment"
      s.queue[QUEUE_DEPTH-1].kind = NONE
    ==>
    var arrival: op_t;
    begin
      undefine arrival;
      arrival.kind := ACK;
      arrival.set := set;
      arrival.destination := destination;
      arrival.path := path;
      Slot(arrival, scrub);
    end;
  end;

  ruleset set: set_t; destination: destination_t; word: word_t; flow: flow_t do
    rule "lookup"
      s.queue[QUEUE_DEPTH-1].kind = NONE
    ==>
    var arrival: op_t;
    begin
      undefine arrival;
      arrival.kind := LOOKUP;
      arrival.set := set;
      arrival.destination := destination;
      arrival.word := word;
      arrival.flow := flow;
      Slot(arrival, scrub);
    end;
  end;

end;

-- Ticks pass only while the bank is idle, which is enough to let flowlets
-- expire between bursts.
rule "ticks pass"
  Idle()
==>
begin
  for word: word_t do
    Older(s.flow_macro[word]);
    Older(s.shadow_flow[word]);
  end;
end;

-- From a state with work waiting to issue, with no new operation and no
-- scrub, the queue and the pipeline must empty. The state is restored
-- afterwards. Work that has issued drains by shifting.
rule "drain"
  s.queue[0].kind != NONE | s.scrub_pending
==>
var saved: state_t;
    arrival: op_t;
begin
  saved := s;
  undefine arrival;
  arrival.kind := NONE;
  for i: 1..DRAIN_SLOTS do
    if !Idle() then
      Slot(arrival, false);
    end;
  end;
  if !Idle() then
    error "the bank does not drain";
  end;
  s := saved;
end;


invariant "an idle bank's tables equal the shadow copy"
  Idle() ->
    forall set: set_t do
      TagsEqual(s.tag_macro[set], s.shadow_tags[set])
      & forall w: way_t do
          !s.tag_macro[set][w].valid | s.data_macro[set][w] = s.shadow_data[set][w]
        end
    end
    & forall word: word_t do
        FlowWordsEqual(s.flow_macro[word], s.shadow_flow[word])
      end;

cover "an operation merges from the write register of a lookup"
  s.row_register.valid & s.slot[2].kind = LOOKUP;

cover "a lookup waits on the flowlet hold"
  s.queue[0].kind = LOOKUP & WordHeld(s.queue[0].word);

cover "an acknowledgment waits behind a held lookup"
  s.queue[0].kind = LOOKUP & WordHeld(s.queue[0].word) & s.queue[1].kind = ACK;

cover "the scrub waits on the flowlet hold"
  s.scrub_pending & WordHeld(s.scrub_word);

cover "an operation misses on a full set"
  exists set: set_t do
    forall w: way_t do s.shadow_tags[set][w].valid end
  end
  & s.row_register.valid & !s.row_register.hit;
