-- ----------------------------------------------------------------------------
-- ordering_messages.m : update and lookup message ordering model
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WAYS:      2;
  ENTRIES:   2;
  LOOKUPS:   1;
  BUS_DEPTH: 6;
  TOP:       15;

type
  key_t:     scalarset(2);
  value_t:   0..1;
  way_t:     0..WAYS-1;
  count_t:   0..TOP;
  entry_t:   0..ENTRIES-1;
  link_t:    0..ENTRIES;
  lookup_t:  scalarset(LOOKUPS);
  view_t:    0..2;

  op_t:      enum { INSERT, TEARDOWN, MODIFY };
  code_t:    enum { STATUS_OK, STATUS_EXISTS, STATUS_FULL, STATUS_ABSENT };
  bus_op_t:  enum { LOOKUP_SLOT, PROBE, TABLE_WRITE, TABLE_CLEAR };
  answer_t:  enum { PROBE_RESULT, TABLE_DONE };
  phase_t:   enum { IDLE, PRESENTED, FILTERED, SLOTTED };

  way_mask_t:  array [way_t] of boolean;
  view_mask_t: array [view_t] of boolean;

  word_t: record
    valid: boolean;
    key:   key_t;
    value: value_t;
  end;

  bus_message_t: record
    op:     bus_op_t;
    lookup: lookup_t;
    key:    key_t;
    way:    way_t;
    value:  value_t;
  end;

  answer_message_t: record
    kind: answer_t;
    hit:  boolean;
    way:  way_t;
    free: way_mask_t;
  end;

  entry_record_t: record
    op:          op_t;
    key:         key_t;
    value:       value_t;
    expected:    code_t;
    after:       view_t;
    same:        link_t;
    corrects:    array [entry_t] of boolean;
    probe_sent:  boolean;
    probe_done:  boolean;
    decided:     boolean;
    hit:         boolean;
    hit_way:     way_t;
    free:        way_mask_t;
    code:        code_t;
    way:         way_t;
    needs_count: boolean;
    count_sent:  boolean;
    count_done:  boolean;
    needs_table: boolean;
    table_sent:  boolean;
    table_done:  boolean;
  end;

  lookup_record_t: record
    phase:    phase_t;
    key:      key_t;
    screened: boolean;
    stale:    boolean;
    allowed:  view_mask_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  table:         array [way_t] of word_t;
  counter:       count_t;
  base:          count_t;
  bus:           array [0..BUS_DEPTH-1] of bus_message_t;
  bus_count:     0..BUS_DEPTH;
  answers:       array [0..2*ENTRIES-1] of answer_message_t;
  answer_count:  0..2*ENTRIES;
  counter_ops:   array [entry_t] of boolean;
  counter_count: 0..ENTRIES;
  counter_acks:  0..ENTRIES;
  entries:       array [entry_t] of entry_record_t;
  entry_count:   0..ENTRIES;
  lookups:       array [lookup_t] of lookup_record_t;
  returned:      array [key_t] of view_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- flows present in bus order, with every queued write and clear applied
function flows(): 0..WAYS;
var
  n:     0..WAYS;
  valid: way_mask_t;
begin
  for w: way_t do valid[w] := table[w].valid; endfor;
  for i: 0..BUS_DEPTH-1 do
    if i < bus_count then
      if bus[i].op = TABLE_WRITE then valid[bus[i].way] := true; endif;
      if bus[i].op = TABLE_CLEAR then valid[bus[i].way] := false; endif;
    endif;
  endfor;
  n := 0;
  for w: way_t do
    if valid[w] then n := n + 1; endif;
  endfor;
  return n;
end;

-- key view after every accepted update
function reference_view(k: key_t): view_t;
var v: view_t;
begin
  v := returned[k];
  for e: entry_t do
    if e < entry_count then
      if entries[e].key = k then v := entries[e].after; endif;
    endif;
  endfor;
  return v;
end;

-- outcome of a decided entry: the key is in the table afterwards
function holds_key(e: entry_t): boolean;
begin
  return entries[e].code = STATUS_EXISTS
         | (entries[e].code = STATUS_OK & entries[e].op != TEARDOWN);
end;

procedure push_bus(op: bus_op_t; k: key_t; w: way_t; v: value_t);
begin
  assert bus_count < BUS_DEPTH "request bus queue overflow";
  bus[bus_count].op := op;
  bus[bus_count].key := k;
  if op = TABLE_WRITE | op = TABLE_CLEAR then
    bus[bus_count].way := w;
  endif;
  if op = TABLE_WRITE then
    bus[bus_count].value := v;
  endif;
  bus_count := bus_count + 1;
end;

procedure pop_bus();
begin
  for i: 0..BUS_DEPTH-2 do
    bus[i] := bus[i+1];
  endfor;
  undefine bus[BUS_DEPTH-1];
  bus_count := bus_count - 1;
end;

procedure push_answer(kind: answer_t);
begin
  assert answer_count < 2*ENTRIES "answer queue overflow";
  answers[answer_count].kind := kind;
  answer_count := answer_count + 1;
end;

procedure pop_answer();
begin
  for i: 0..2*ENTRIES-2 do
    answers[i] := answers[i+1];
  endfor;
  undefine answers[2*ENTRIES-1];
  answer_count := answer_count - 1;
end;

-- oldest entry still waiting for a message, or ENTRIES
function oldest_waiting(kind: 0..2): link_t;
var found: link_t;
begin
  found := ENTRIES;
  for e: entry_t do
    if found = ENTRIES & e < entry_count then
      if (kind = 0 & entries[e].probe_sent & !entries[e].probe_done)
       | (kind = 1 & entries[e].table_sent & !entries[e].table_done)
       | (kind = 2 & entries[e].count_sent & !entries[e].count_done) then
        found := e;
      endif;
    endif;
  endfor;
  return found;
end;

-- entry of the counter operation at the head of the queue, or ENTRIES
function counter_head(): link_t;
var skip: 0..ENTRIES;
begin
  skip := counter_acks;
  for e: entry_t do
    if e < entry_count then
      if entries[e].count_sent & !entries[e].count_done then
        if skip = 0 then return e; endif;
        skip := skip - 1;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

-- head operation may be applied
function counter_ready(): boolean;
var e: link_t;
begin
  if counter_ops[0] then return true; endif;
  e := counter_head();
  if e = ENTRIES then error "counter operation with no entry"; endif;
  return entries[e].table_sent;
end;

-- ============================================================================
-- Update port and reference
-- ============================================================================

ruleset k: key_t; o: op_t; v: value_t do
  rule "accept update"
    entry_count < ENTRIES & (o != TEARDOWN | v = 0)
  ==>
  var
    e:       entry_t;
    current: view_t;
    n:       0..2;
  begin
    e := entry_count;
    current := reference_view(k);
    n := 0;
    for j: key_t do
      if reference_view(j) != 0 then n := n + 1; endif;
    endfor;

    undefine entries[e];
    entries[e].op := o;
    entries[e].key := k;
    if o != TEARDOWN then entries[e].value := v; endif;

    -- sequential outcome
    switch o
    case INSERT:
      if current != 0 then
        entries[e].expected := STATUS_EXISTS;
        entries[e].after := current;
      elsif n = WAYS then
        entries[e].expected := STATUS_FULL;
        entries[e].after := 0;
      else
        entries[e].expected := STATUS_OK;
        entries[e].after := v + 1;
      endif;
    case TEARDOWN:
      if current != 0 then entries[e].expected := STATUS_OK; else entries[e].expected := STATUS_ABSENT; endif;
      entries[e].after := 0;
    case MODIFY:
      if current != 0 then
        entries[e].expected := STATUS_OK;
        entries[e].after := v + 1;
      else
        entries[e].expected := STATUS_ABSENT;
        entries[e].after := 0;
      endif;
    endswitch;

    -- youngest entry in flight with the same key
    entries[e].same := ENTRIES;
    for j: entry_t do
      if j < e then
        if entries[j].key = k then entries[e].same := j; endif;
      endif;
    endfor;

    entries[e].probe_sent := false;
    entries[e].probe_done := false;
    entries[e].decided := false;
    entries[e].needs_count := false;
    entries[e].count_sent := false;
    entries[e].count_done := false;
    entries[e].needs_table := false;
    entries[e].table_sent := false;
    entries[e].table_done := false;
    for j: entry_t do entries[e].corrects[j] := false; endfor;
    entry_count := entry_count + 1;

    -- a lookup in flight may see this update
    for l: lookup_t do
      if lookups[l].phase != IDLE then
        if lookups[l].key = k then
          lookups[l].allowed[entries[e].after] := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- ============================================================================
-- Sequencer
-- ============================================================================

ruleset e: entry_t do

  rule "send update probe"
    e < entry_count & !entries[e].probe_sent
    & (e = 0 | entries[e = 0 ? 0 : e-1].probe_sent)
  ==>
  begin
    push_bus(PROBE, entries[e].key, 0, 0);
    entries[e].probe_sent := true;
    for j: entry_t do
      entries[e].corrects[j] := j < e & !entries[j].table_sent;
    endfor;
  end;

  rule "decide"
    e < entry_count & entries[e].probe_done & !entries[e].decided
    & (e = 0 | entries[e = 0 ? 0 : e-1].decided)
  ==>
  var
    hit:  boolean;
    way:  way_t;
    free: way_mask_t;
    some: boolean;
    link: link_t;
  begin
    hit := entries[e].hit;
    if hit then way := entries[e].hit_way; endif;
    free := entries[e].free;

    -- same-key outcome replaces the hit
    link := entries[e].same;
    if link != ENTRIES then
      hit := holds_key(link);
      if hit then way := entries[link].way; else undefine way; endif;
    endif;

    -- free-way corrections in acceptance order
    for j: entry_t do
      if entries[e].corrects[j] then
        if entries[j].code = STATUS_OK & entries[j].op = INSERT then
          free[entries[j].way] := false;
        endif;
        if entries[j].code = STATUS_OK & entries[j].op = TEARDOWN then
          free[entries[j].way] := true;
        endif;
      endif;
    endfor;

    switch entries[e].op
    case INSERT:
      some := false;
      for w: way_t do
        if free[w] & !some then
          some := true;
          entries[e].way := w;
        endif;
      endfor;
      if hit then
        entries[e].code := STATUS_EXISTS;
        entries[e].way := way;
      elsif !some then
        entries[e].code := STATUS_FULL;
        undefine entries[e].way;
      else
        entries[e].code := STATUS_OK;
        entries[e].needs_count := true;
        entries[e].needs_table := true;
      endif;
    case TEARDOWN:
      if hit then
        entries[e].code := STATUS_OK;
        entries[e].way := way;
        entries[e].needs_count := true;
        entries[e].needs_table := true;
      else
        entries[e].code := STATUS_ABSENT;
      endif;
    case MODIFY:
      if hit then
        entries[e].code := STATUS_OK;
        entries[e].way := way;
        entries[e].needs_table := true;
      else
        entries[e].code := STATUS_ABSENT;
      endif;
    endswitch;

    entries[e].decided := true;
    undefine entries[e].hit;
    undefine entries[e].hit_way;
    undefine entries[e].free;
  end;

  -- counter operations in acceptance order
  rule "send counter operation"
    e < entry_count & entries[e].decided
    & entries[e].needs_count & !entries[e].count_sent
    & forall j: entry_t do
        j >= e | !entries[j].needs_count | entries[j].count_sent
      endforall
  ==>
  begin
    counter_ops[counter_count] := entries[e].op = INSERT;
    counter_count := counter_count + 1;
    entries[e].count_sent := true;
  end;

  -- table operations in acceptance order, an insert only after its counter
  -- and after every lookup that read the old counter has taken its slot
  rule "send table operation"
    e < entry_count & entries[e].decided
    & entries[e].needs_table & !entries[e].table_sent
    & (entries[e].op != INSERT
       | (entries[e].count_done
          & forall l: lookup_t do
              !(lookups[l].phase = FILTERED & lookups[l].stale)
            endforall))
    & forall j: entry_t do
        j >= e | !entries[j].needs_table | entries[j].table_sent
      endforall
  ==>
  begin
    if entries[e].op = TEARDOWN then
      push_bus(TABLE_CLEAR, entries[e].key, entries[e].way, 0);
    else
      push_bus(TABLE_WRITE, entries[e].key, entries[e].way, entries[e].value);
    endif;
    entries[e].table_sent := true;
  end;

endruleset;

rule "receive subtable answer"
  answer_count > 0
==>
var e: link_t;
begin
  if answers[0].kind = PROBE_RESULT then
    e := oldest_waiting(0);
    if e = ENTRIES then error "probe result with no probe in flight"; endif;
    entries[e].hit := answers[0].hit;
    if answers[0].hit then entries[e].hit_way := answers[0].way; endif;
    entries[e].free := answers[0].free;
    entries[e].probe_done := true;
  else
    e := oldest_waiting(1);
    if e = ENTRIES then error "table acknowledge with no table operation in flight"; endif;
    entries[e].table_done := true;
  endif;
  pop_answer();
end;

rule "receive counter acknowledge"
  counter_acks > 0
==>
var e: link_t;
begin
  e := oldest_waiting(2);
  if e = ENTRIES then error "counter acknowledge with no counter operation in flight"; endif;
  entries[e].count_done := true;
  counter_acks := counter_acks - 1;
end;

-- status in acceptance order, held while a younger probe it corrects is undecided
rule "return status"
  entry_count > 0 & entries[0].decided
  & (!entries[0].needs_count | entries[0].count_done)
  & (!entries[0].needs_table | entries[0].table_done)
  & forall j: entry_t do
      j = 0 | j >= entry_count | !entries[j].corrects[0] | entries[j].decided
    endforall
==>
begin
  if entries[0].code != entries[0].expected then
    error "status differs from the sequential reference";
  endif;
  returned[entries[0].key] := entries[0].after;

  for j: 0..ENTRIES-2 do
    entries[j] := entries[j+1];
  endfor;
  undefine entries[ENTRIES-1];
  entry_count := entry_count - 1;

  for j: entry_t do
    if j < entry_count then
      if entries[j].same = 0 then
        entries[j].same := ENTRIES;
      elsif entries[j].same != ENTRIES then
        entries[j].same := entries[j].same - 1;
      endif;
      for i: 0..ENTRIES-2 do
        entries[j].corrects[i] := entries[j].corrects[i+1];
      endfor;
      entries[j].corrects[ENTRIES-1] := false;
    endif;
  endfor;
end;

-- ============================================================================
-- Filter
-- ============================================================================

-- A decrement waits at the head of the queue until its clear is on the bus,
-- and every later operation waits behind it.
rule "apply counter operation"
  counter_count > 0 & counter_ready()
==>
begin
  if counter_ops[0] then
    if counter < TOP then counter := counter + 1; endif;
    for l: lookup_t do
      if lookups[l].phase = FILTERED then lookups[l].stale := true; endif;
    endfor;
  else
    if counter = 0 then error "counter decremented below zero"; endif;
    if counter < TOP then counter := counter - 1; endif;
  endif;

  for i: 0..ENTRIES-2 do
    if i + 1 < counter_count then counter_ops[i] := counter_ops[i+1]; endif;
  endfor;
  counter_count := counter_count - 1;
  undefine counter_ops[counter_count];
  counter_acks := counter_acks + 1;
end;

-- ============================================================================
-- Lookups
-- ============================================================================

ruleset l: lookup_t; k: key_t do
  rule "present lookup"
    lookups[l].phase = IDLE
  ==>
  begin
    lookups[l].phase := PRESENTED;
    lookups[l].key := k;
    for v: view_t do lookups[l].allowed[v] := false; endfor;
    lookups[l].allowed[returned[k]] := true;
    for e: entry_t do
      if e < entry_count then
        if entries[e].key = k then
          lookups[l].allowed[entries[e].after] := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

ruleset l: lookup_t do
  rule "read filter"
    lookups[l].phase = PRESENTED
  ==>
  begin
    lookups[l].phase := FILTERED;
    lookups[l].screened := counter = 0;
    lookups[l].stale := false;
  end;

  rule "take bus slot"
    lookups[l].phase = FILTERED
  ==>
  begin
    lookups[l].phase := SLOTTED;
    undefine lookups[l].stale;
    push_bus(LOOKUP_SLOT, lookups[l].key, 0, 0);
    bus[bus_count - 1].lookup := l;
  end;
endruleset;

-- ============================================================================
-- Subtable
-- ============================================================================

rule "serve bus"
  bus_count > 0
==>
var
  l:     lookup_t;
  view:  view_t;
  hit:   boolean;
  way:   way_t;
  free:  way_mask_t;
begin
  switch bus[0].op
  case LOOKUP_SLOT:
    l := bus[0].lookup;
    if lookups[l].phase != SLOTTED then error "lookup slot for a lookup not in flight"; endif;
    view := 0;
    if lookups[l].screened then
      if exists w: way_t do table[w].valid endexists then
        error "present flow screened by the filter";
      endif;
    else
      for w: way_t do
        if table[w].valid then
          if table[w].key = lookups[l].key then view := table[w].value + 1; endif;
        endif;
      endfor;
    endif;
    if !lookups[l].allowed[view] then error "lookup result older than a returned status"; endif;
    undefine lookups[l];
    lookups[l].phase := IDLE;

  case PROBE:
    hit := false;
    for w: way_t do
      free[w] := !table[w].valid;
      if table[w].valid then
        if table[w].key = bus[0].key then
          hit := true;
          way := w;
        endif;
      endif;
    endfor;
    push_answer(PROBE_RESULT);
    answers[answer_count - 1].hit := hit;
    if hit then answers[answer_count - 1].way := way; endif;
    answers[answer_count - 1].free := free;

  case TABLE_WRITE:
    if table[bus[0].way].valid then
      if table[bus[0].way].key != bus[0].key then error "write overwrites another flow"; endif;
    endif;
    table[bus[0].way].valid := true;
    table[bus[0].way].key := bus[0].key;
    table[bus[0].way].value := bus[0].value;
    push_answer(TABLE_DONE);

  case TABLE_CLEAR:
    if !table[bus[0].way].valid then error "clear of an empty way"; endif;
    if table[bus[0].way].key != bus[0].key then error "clear of another flow"; endif;
    table[bus[0].way].valid := false;
    undefine table[bus[0].way].key;
    undefine table[bus[0].way].value;
    push_answer(TABLE_DONE);
  endswitch;
  pop_bus();
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset start: 0..2 do
  startstate "empty table"
  begin
    undefine table;
    for w: way_t do table[w].valid := false; endfor;
    base := (start = 0) ? 0 : ((start = 1) ? TOP - 2 : TOP - 1);
    counter := base;
    undefine bus;
    bus_count := 0;
    undefine answers;
    answer_count := 0;
    undefine counter_ops;
    counter_count := 0;
    counter_acks := 0;
    undefine entries;
    entry_count := 0;
    undefine lookups;
    for l: lookup_t do lookups[l].phase := IDLE; endfor;
    for k: key_t do returned[k] := 0; endfor;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "counter covers every present flow"
  counter = TOP | counter >= base + flows();

invariant "counter equals present flows when idle"
  (entry_count > 0 | bus_count > 0 | counter_count > 0 | answer_count > 0 | counter_acks > 0)
  | counter = TOP | counter = base + flows();

invariant "table matches the reference when idle"
  (entry_count > 0 | bus_count > 0)
  | forall k: key_t do
      (returned[k] = 0
       & forall w: way_t do !table[w].valid | table[w].key != k endforall)
      | exists w: way_t do
          table[w].valid & table[w].key = k & table[w].value + 1 = returned[k]
        endexists
    endforall;

invariant "a key lives in one way"
  forall w: way_t do forall x: way_t do
    w = x | !table[w].valid | !table[x].valid | table[w].key != table[x].key
  endforall endforall;

liveness "updates and lookups drain"
  entry_count = 0 & forall l: lookup_t do lookups[l].phase = IDLE endforall;
