-- ----------------------------------------------------------------------------
-- ordering_pipeline.m : cycle model of the update and lookup pipelines
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rules
-- ============================================================================

const
  WAYS:            2;
  KEYS:            2;
  ENTRIES:         2;
  UPDATES:         3;
  TOP:             15;
  HOLD:            6;
  INSERT_GAP:      2;
  DECIDE_AGE:      6;
  STALL_LIMIT:     4;
  FORWARD_AT_READ: false;

type
  key_t:     0..KEYS-1;
  value_t:   0..1;
  way_t:     0..WAYS-1;
  count_t:   0..TOP;
  entry_t:   0..ENTRIES-1;
  link_t:    0..ENTRIES;
  view_t:    0..2;
  age_t:     0..7;

  op_t:      enum { INSERT, TEARDOWN, MODIFY };
  code_t:    enum { STATUS_OK, STATUS_EXISTS, STATUS_FULL, STATUS_ABSENT };
  bus_op_t:  enum { BUS_NONE, LOOKUP_PROBE, UPDATE_PROBE, TABLE_WRITE, TABLE_CLEAR };
  step_t:    enum { ACCEPTED, HASHED, PROBING, DECIDED };
  count_step_t: enum { COUNT_NONE, COUNT_WAIT, COUNT_READ, COUNT_HELD, COUNT_DONE };
  table_step_t: enum { TABLE_NONE, TABLE_WAIT, TABLE_OFFERED, TABLE_SENT };

  way_mask_t:  array [way_t] of boolean;
  view_mask_t: array [view_t] of boolean;

  word_t: record
    valid: boolean;
    key:   key_t;
    value: value_t;
  end;

  bucket_t: array [way_t] of word_t;

  bus_word_t: record
    op:     bus_op_t;
    key:    key_t;
    way:    way_t;
    value:  value_t;
    expect: bucket_t;
    data:   bucket_t;
  end;

  lookup_record_t: record
    valid:    boolean;
    key:      key_t;
    screened: boolean;
    allowed:  view_mask_t;
  end;

  entry_record_t: record
    op:         op_t;
    key:        key_t;
    value:      value_t;
    expected:   code_t;
    after:      view_t;
    same:       link_t;
    corrects:   array [entry_t] of boolean;
    step:       step_t;
    has_result: boolean;
    hit:        boolean;
    hit_way:    way_t;
    free:       way_mask_t;
    probe_age:  age_t;
    code:       code_t;
    way:        way_t;
    count_step: count_step_t;
    count_age:  age_t;
    table_step: table_step_t;
    table_age:  age_t;
  end;

  filter_read_t: record
    valid:     boolean;
    increment: boolean;
    data:      count_t;
  end;

  held_word_t: record
    valid: boolean;
    data:  count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  lookup_line:  array [age_t] of lookup_record_t;

  filter:       count_t;
  base:         count_t;
  filter_read:  filter_read_t;
  held:         held_word_t;

  launch_reg:   bus_word_t;
  input_reg:    bus_word_t;
  read_reg:     bus_word_t;
  stage:        bus_word_t;
  pending:      bus_word_t;
  sram:         bucket_t;
  bus_table:    bucket_t;

  entries:      array [entry_t] of entry_record_t;
  entry_count:  0..ENTRIES;
  accepted:     0..UPDATES;
  returned:     array [key_t] of view_t;
  stall:        0..STALL_LIMIT;

-- ============================================================================
-- Helpers
-- ============================================================================

function flows(b: bucket_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if b[w].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function key_view(b: bucket_t; k: key_t): view_t;
var v: view_t;
begin
  v := 0;
  for w: way_t do
    if b[w].valid then
      if b[w].key = k then v := b[w].value + 1; endif;
    endif;
  endfor;
  return v;
end;

function same_bucket(x: bucket_t; y: bucket_t): boolean;
begin
  for w: way_t do
    if x[w].valid != y[w].valid then return false; endif;
    if x[w].valid then
      if x[w].key != y[w].key | x[w].value != y[w].value then return false; endif;
    endif;
  endfor;
  return true;
end;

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

-- oldest table operation, or ENTRIES while it may not go on the bus
function table_pointer(): link_t;
begin
  for j: entry_t do
    if j < entry_count then
      if entries[j].step = DECIDED
         & (entries[j].table_step = TABLE_WAIT | entries[j].table_step = TABLE_OFFERED) then
        if entries[j].op = INSERT then
          if entries[j].count_step != COUNT_DONE | entries[j].count_age < INSERT_GAP then
            return ENTRIES;
          endif;
        endif;
        return j;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

procedure idle_word(var r: bus_word_t);
begin
  undefine r;
  r.op := BUS_NONE;
end;

procedure apply_write(var b: bucket_t; r: bus_word_t);
begin
  if r.op = TABLE_WRITE then
    b[r.way].valid := true;
    b[r.way].key := r.key;
    b[r.way].value := r.value;
  elsif r.op = TABLE_CLEAR then
    undefine b[r.way];
    b[r.way].valid := false;
  endif;
end;

procedure forward(var b: bucket_t);
begin
  if pending.op = TABLE_WRITE | pending.op = TABLE_CLEAR then
    apply_write(b, pending);
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(present: boolean; lookup_key: key_t;
                offer: boolean; op: op_t; update_key: key_t; value: value_t);
var
  moved:     array [entry_t] of boolean;
  found:     link_t;
  table_next: link_t;
  probe_next: link_t;
  bucket:    bucket_t;
  view:      view_t;
  slot:      bus_word_t;
  next_read: bus_word_t;
  modified:  count_t;
  arrived:   boolean;
  after_decrement: boolean;
  hit:       boolean;
  way:       way_t;
  free:      way_mask_t;
  some:      boolean;
  link:      link_t;
  e:         entry_t;
  current:   view_t;
  present_n: 0..2;
  progress:  boolean;
begin
  for j: entry_t do moved[j] := false; endfor;

  -- lookup line
  for a: age_t do
    if a > 0 then
      lookup_line[7 - a + 1] := lookup_line[7 - a];
    endif;
  endfor;
  undefine lookup_line[0];
  lookup_line[0].valid := false;
  if present then
    lookup_line[0].valid := true;
    lookup_line[0].key := lookup_key;
    for v: view_t do lookup_line[0].allowed[v] := false; endfor;
    lookup_line[0].allowed[returned[lookup_key]] := true;
    for j: entry_t do
      if j < entry_count then
        if entries[j].key = lookup_key then
          lookup_line[0].allowed[entries[j].after] := true;
        endif;
      endif;
    endfor;
  endif;

  -- ==========================================================================
  -- Partition: probe data, SRAM port, write buffer
  -- ==========================================================================

  if read_reg.op = LOOKUP_PROBE | read_reg.op = UPDATE_PROBE then
    bucket := read_reg.data;
    if !FORWARD_AT_READ then forward(bucket); endif;
    if !same_bucket(bucket, read_reg.expect) then
      error "probe misses a table operation ahead of it on the bus";
    endif;
    if read_reg.op = LOOKUP_PROBE then
      if !lookup_line[7].valid then error "lookup probe without a lookup"; endif;
      if lookup_line[7].key != read_reg.key then error "lookup probe of another key"; endif;
      view := key_view(bucket, read_reg.key);
      if !lookup_line[7].allowed[view] then
        error "lookup result older than a returned status";
      endif;
    else
      found := ENTRIES;
      for j: entry_t do
        if found = ENTRIES & j < entry_count then
          if entries[j].step = PROBING then
            if !entries[j].has_result then found := j; endif;
          endif;
        endif;
      endfor;
      if found = ENTRIES then error "probe result with no probe in flight"; endif;
      if entries[found].key != read_reg.key then error "probe result for another key"; endif;
      entries[found].has_result := true;
      entries[found].hit := false;
      for w: way_t do
        entries[found].free[w] := !bucket[w].valid;
        if bucket[w].valid then
          if bucket[w].key = read_reg.key then
            entries[found].hit := true;
            entries[found].hit_way := w;
          endif;
        endif;
      endfor;
    endif;
  endif;
  if lookup_line[7].valid then
    undefine lookup_line[7];
    lookup_line[7].valid := false;
  endif;

  idle_word(next_read);
  if input_reg.op = LOOKUP_PROBE | input_reg.op = UPDATE_PROBE then
    next_read := input_reg;
    next_read.data := sram;
    if FORWARD_AT_READ then forward(next_read.data); endif;
  else
    if pending.op != BUS_NONE then
      apply_write(sram, pending);
      idle_word(pending);
    elsif stage.op != BUS_NONE then
      apply_write(sram, stage);
      idle_word(stage);
    endif;
  endif;
  if stage.op != BUS_NONE then
    if pending.op != BUS_NONE then error "write buffer overflow"; endif;
    pending := stage;
    idle_word(stage);
  endif;
  if input_reg.op = TABLE_WRITE | input_reg.op = TABLE_CLEAR then
    stage := input_reg;
    undefine stage.expect;
    undefine stage.data;
  endif;

  -- ==========================================================================
  -- Filter: read data, port, held word
  -- ==========================================================================

  arrived := filter_read.valid;
  after_decrement := false;
  if arrived then
    after_decrement := !filter_read.increment;
    if held.valid then modified := held.data; else modified := filter_read.data; endif;
    if filter_read.increment then
      if modified < TOP then modified := modified + 1; endif;
    else
      if modified = 0 then error "counter decremented below zero"; endif;
      if modified < TOP then modified := modified - 1; endif;
    endif;
    found := ENTRIES;
    for j: entry_t do
      if found = ENTRIES & j < entry_count then
        if entries[j].step = DECIDED then
          if entries[j].count_step = COUNT_READ then found := j; endif;
        endif;
      endif;
    endfor;
    if found = ENTRIES then error "counter data with no read in flight"; endif;
    entries[found].count_step := COUNT_HELD;
    moved[found] := true;
  endif;
  undefine filter_read;
  filter_read.valid := false;

  -- A read may be issued in the cycle in which earlier data arrives only
  -- behind an increment, because a decrement's word can stay in W.
  if lookup_line[2].valid then
    lookup_line[2].screened := filter = 0;
  elsif held.valid then
    found := ENTRIES;
    for j: entry_t do
      if found = ENTRIES & j < entry_count then
        if entries[j].step = DECIDED then
          if entries[j].count_step = COUNT_HELD then found := j; endif;
        endif;
      endif;
    endfor;
    if found = ENTRIES then error "counter write with no owner"; endif;

    -- A decrement stays in W until the cycle after its clear was offered,
    -- and no counter read is issued while it waits.
    if entries[found].op = INSERT
       | entries[found].table_step = TABLE_OFFERED
       | entries[found].table_step = TABLE_SENT then
      filter := held.data;
      undefine held;
      held.valid := false;
      entries[found].count_step := COUNT_DONE;
      entries[found].count_age := 0;
      moved[found] := true;
    endif;
  elsif !arrived | (!after_decrement & !lookup_line[1].valid) then
    -- counter read, oldest first
    found := ENTRIES;
    for j: entry_t do
      if found = ENTRIES & j < entry_count then
        if entries[j].step = DECIDED then
          if entries[j].count_step = COUNT_WAIT then found := j; endif;
        endif;
      endif;
    endfor;
    if found != ENTRIES then
      if !moved[found] then
        filter_read.valid := true;
        filter_read.increment := entries[found].op = INSERT;
        filter_read.data := filter;
        entries[found].count_step := COUNT_READ;
        moved[found] := true;
      endif;
    endif;
  endif;

  if arrived then
    if held.valid then error "held word busy when read data arrives"; endif;
    held.valid := true;
    held.data := modified;
  endif;

  -- ==========================================================================
  -- Request bus slot
  -- ==========================================================================

  -- table operations and probes each in acceptance order
  table_next := table_pointer();
  probe_next := ENTRIES;
  for j: entry_t do
    if probe_next = ENTRIES & j < entry_count then
      if entries[j].step = HASHED then probe_next := j; endif;
    endif;
  endfor;

  -- A screened lookup leaves its slot to the sequencer. It counts as ahead
  -- of the operation that takes the slot, as its probe would have been.
  idle_word(slot);
  if lookup_line[4].valid then
    if lookup_line[4].screened then
      if flows(bus_table) != 0 then error "present flow screened by the filter"; endif;
      if !lookup_line[4].allowed[0] then error "lookup result older than a returned status"; endif;
      undefine lookup_line[4];
      lookup_line[4].valid := false;
    else
      slot.op := LOOKUP_PROBE;
      slot.key := lookup_line[4].key;
      slot.expect := bus_table;
    endif;
  endif;

  -- the table operation goes first, and only a lookup probe refuses it
  if slot.op = LOOKUP_PROBE then
    if table_next != ENTRIES then
      entries[table_next].table_step := TABLE_OFFERED;
    endif;
  else
    if table_next != ENTRIES then
      found := table_next;
    else
      found := probe_next;
    endif;
    if found != ENTRIES then
      if entries[found].step = HASHED then
        slot.op := UPDATE_PROBE;
        slot.key := entries[found].key;
        slot.expect := bus_table;
        entries[found].step := PROBING;
        entries[found].has_result := false;
        entries[found].probe_age := 0;
        for j: entry_t do
          entries[found].corrects[j] :=
            j < found & (entries[j].step != DECIDED | entries[j].table_step != TABLE_SENT);
        endfor;
      else
        if entries[found].op = TEARDOWN then
          slot.op := TABLE_CLEAR;
        else
          slot.op := TABLE_WRITE;
          slot.value := entries[found].value;
        endif;
        slot.key := entries[found].key;
        slot.way := entries[found].way;
        if slot.op = TABLE_WRITE & bus_table[slot.way].valid then
          if bus_table[slot.way].key != slot.key then error "write overwrites another flow"; endif;
        endif;
        if slot.op = TABLE_CLEAR then
          if !bus_table[slot.way].valid then error "clear of an empty way"; endif;
          if bus_table[slot.way].key != slot.key then error "clear of another flow"; endif;
        endif;
        apply_write(bus_table, slot);
        entries[found].table_step := TABLE_SENT;
        entries[found].table_age := 0;
      endif;
      moved[found] := true;
    endif;
  endif;
  read_reg := next_read;
  input_reg := launch_reg;
  launch_reg := slot;

  -- ==========================================================================
  -- Sequencer: decision, hash, status, acceptance
  -- ==========================================================================

  found := ENTRIES;
  for j: entry_t do
    if found = ENTRIES & j < entry_count then
      if entries[j].step = PROBING then found := j; endif;
    endif;
  endfor;
  if found != ENTRIES then
    e := found;
    if !moved[e] & entries[e].has_result & entries[e].probe_age >= DECIDE_AGE then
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
        if entries[e].corrects[j] & entries[j].code = STATUS_OK then
          if entries[j].op = INSERT then free[entries[j].way] := false; endif;
          if entries[j].op = TEARDOWN then free[entries[j].way] := true; endif;
        endif;
      endfor;

      entries[e].count_step := COUNT_NONE;
      entries[e].table_step := TABLE_NONE;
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
        else
          entries[e].code := STATUS_OK;
          entries[e].count_step := COUNT_WAIT;
          entries[e].table_step := TABLE_WAIT;
        endif;
      case TEARDOWN:
        if hit then
          entries[e].code := STATUS_OK;
          entries[e].way := way;
          entries[e].count_step := COUNT_WAIT;
          entries[e].table_step := TABLE_WAIT;
        else
          entries[e].code := STATUS_ABSENT;
        endif;
      case MODIFY:
        if hit then
          entries[e].code := STATUS_OK;
          entries[e].way := way;
          entries[e].table_step := TABLE_WAIT;
        else
          entries[e].code := STATUS_ABSENT;
        endif;
      endswitch;
      if entries[e].code != STATUS_OK & entries[e].code != STATUS_EXISTS then
        undefine entries[e].way;
      endif;
      entries[e].step := DECIDED;
      undefine entries[e].has_result;
      undefine entries[e].hit;
      undefine entries[e].hit_way;
      undefine entries[e].free;
      undefine entries[e].probe_age;
      moved[e] := true;
    endif;
  endif;

  if !lookup_line[1].valid then
    found := ENTRIES;
    for j: entry_t do
      if found = ENTRIES & j < entry_count then
        if entries[j].step = ACCEPTED & !moved[j] then found := j; endif;
      endif;
    endfor;
    if found != ENTRIES then
      entries[found].step := HASHED;
      moved[found] := true;
    endif;
  endif;

  progress := exists j: entry_t do moved[j] endexists;

  -- status of the oldest entry, six cycles after its table operation
  if entry_count > 0 then
    if !moved[0] & entries[0].step = DECIDED
       & (entries[0].count_step = COUNT_NONE | entries[0].count_step = COUNT_DONE)
       & (entries[0].table_step = TABLE_NONE
          | (entries[0].table_step = TABLE_SENT & entries[0].table_age >= HOLD)) then
      if entries[0].code != entries[0].expected then
        error "status differs from the sequential reference";
      endif;
      returned[entries[0].key] := entries[0].after;
      progress := true;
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
    endif;
  endif;

  -- timers
  for j: entry_t do
    if j < entry_count then
      if entries[j].step = PROBING then
        if entries[j].probe_age < DECIDE_AGE then
          entries[j].probe_age := entries[j].probe_age + 1;
          progress := true;
        endif;
      endif;
      if entries[j].step = DECIDED then
        if entries[j].op = INSERT & entries[j].count_step = COUNT_DONE then
          if entries[j].count_age < INSERT_GAP then
            entries[j].count_age := entries[j].count_age + 1;
            progress := true;
          endif;
        endif;
        if entries[j].table_step = TABLE_SENT then
          if entries[j].table_age < HOLD then
            entries[j].table_age := entries[j].table_age + 1;
            progress := true;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- no entry may wait more than a few cycles without a step or a timer moving
  if entry_count = 0 | progress then
    stall := 0;
  elsif stall = STALL_LIMIT then
    error "update pipeline stalled";
  else
    stall := stall + 1;
  endif;

  -- acceptance, ready registered from the count at the start of the cycle
  if offer then
    e := entry_count;
    current := reference_view(update_key);
    present_n := 0;
    for k: key_t do
      if reference_view(k) != 0 then present_n := present_n + 1; endif;
    endfor;

    undefine entries[e];
    entries[e].op := op;
    entries[e].key := update_key;
    if op != TEARDOWN then entries[e].value := value; endif;
    switch op
    case INSERT:
      if current != 0 then
        entries[e].expected := STATUS_EXISTS;
        entries[e].after := current;
      elsif present_n = WAYS then
        entries[e].expected := STATUS_FULL;
        entries[e].after := 0;
      else
        entries[e].expected := STATUS_OK;
        entries[e].after := value + 1;
      endif;
    case TEARDOWN:
      if current != 0 then
        entries[e].expected := STATUS_OK;
      else
        entries[e].expected := STATUS_ABSENT;
      endif;
      entries[e].after := 0;
    case MODIFY:
      if current != 0 then
        entries[e].expected := STATUS_OK;
        entries[e].after := value + 1;
      else
        entries[e].expected := STATUS_ABSENT;
        entries[e].after := 0;
      endif;
    endswitch;
    entries[e].same := ENTRIES;
    for j: entry_t do
      if j < e then
        if entries[j].key = update_key then entries[e].same := j; endif;
      endif;
      entries[e].corrects[j] := false;
    endfor;
    entries[e].step := ACCEPTED;
    entry_count := entry_count + 1;
    accepted := accepted + 1;

    for a: age_t do
      if lookup_line[a].valid then
        if lookup_line[a].key = update_key then
          lookup_line[a].allowed[entries[e].after] := true;
        endif;
      endif;
    endfor;
  endif;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- lookups at least two cycles apart, updates while ready and within budget
ruleset lookup_in: 0..KEYS; op_in: 0..3; key_in: key_t; value_in: value_t do
  rule "clock"
    (lookup_in = 0 | !lookup_line[0].valid)
    & (op_in = 0 | (entry_count < ENTRIES & accepted < UPDATES))
    & (op_in != 0 | (key_in = 0 & value_in = 0))
    & (op_in != 2 | value_in = 0)
  ==>
  begin
    cycle(lookup_in != 0, (lookup_in = 0) ? 0 : lookup_in - 1,
          op_in != 0, (op_in = 2) ? TEARDOWN : ((op_in = 3) ? MODIFY : INSERT),
          key_in, value_in);
  end;
endruleset;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset start: 0..1 do
  startstate "empty table"
  begin
    undefine lookup_line;
    for a: age_t do lookup_line[a].valid := false; endfor;
    base := (start = 0) ? 0 : TOP - 1;
    filter := base;
    undefine filter_read;
    filter_read.valid := false;
    undefine held;
    held.valid := false;
    idle_word(launch_reg);
    idle_word(input_reg);
    idle_word(read_reg);
    idle_word(stage);
    idle_word(pending);
    undefine sram;
    for w: way_t do sram[w].valid := false; endfor;
    bus_table := sram;
    undefine entries;
    entry_count := 0;
    accepted := 0;
    stall := 0;
    for k: key_t do returned[k] := 0; endfor;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "counter covers every present flow"
  filter = TOP | filter >= base + flows(bus_table);

invariant "counter equals present flows when idle"
  entry_count > 0 | filter = TOP | filter = base + flows(bus_table);

invariant "table matches the reference when idle"
  entry_count > 0
  | forall k: key_t do key_view(bus_table, k) = returned[k] endforall;

invariant "a key lives in one way"
  forall w: way_t do forall x: way_t do
    w = x | !bus_table[w].valid | !bus_table[x].valid | bus_table[w].key != bus_table[x].key
  endforall endforall;
