-- SIZES AND TIMING (clk_div4 cycles, counted from the slot count change)
const
  PARTITIONS: 2;
  LEAVES: 3;
  BANKS: 2;
  QUEUE_DEPTH: 6;
  AGE_MAX: 2;
  SAVE_CYCLE: 3;     -- ctx_save written, write-backs queued
  -- Resume deadline one cycle after the save instead of five, because with two partitions a
  -- five-cycle window never runs out and the hold would go unchecked.
  DEADLINE: 4;
  SLOT_MIN: 9;       -- guard of 8 cycles and one burst cycle

type
  part_t: 0..PARTITIONS-1;
  leaf_t: 0..LEAVES-1;
  bank_t: 0..BANKS-1;
  age_t: 0..AGE_MAX;  -- versions behind the leaf's latest state, saturating
  cycle_t: 0..SLOT_MIN;

  word_t: record
    leaf: leaf_t;
    age: age_t;
  end;

  entry_t: array[part_t] of record
    active: boolean;
    leaf: leaf_t;
  end;

  op_t: enum { WRITE_BACK, PREFETCH, MAILBOX_READ, MAILBOX_WRITE, ROW_CLEAR };

  access_t: record
    op: op_t;
    leaf: leaf_t;
    part: part_t;      -- write-back source or prefetch target
    forward: boolean;
    dest: part_t;      -- forwarding target
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array[0..QUEUE_DEPTH-1] of access_t;
  end;

  partition_t: record
    live_valid: boolean;
    live: word_t;
    next_valid: boolean;  -- ctx_next valid flag
    next: word_t;
    save_valid: boolean;
    save: word_t;
    has_state: boolean;   -- live holds the current slot's leaf
    running: boolean;
    held: boolean;
  end;

  store_t: record
    valid: boolean;
    age: age_t;
  end;

var
  clearing: boolean;
  started: boolean;
  cycle: cycle_t;
  need_entry: boolean;
  current: entry_t;
  next_entry: entry_t;
  prefetch_pending: array[part_t] of boolean;
  partition: array[part_t] of partition_t;
  queue: array[bank_t] of queue_t;
  store: array[leaf_t] of store_t;
  mailbox_pending: boolean;
  late_loads: 0..1;   -- bank conflict seen in this run

-- HELPERS
function bank_of(l: leaf_t): bank_t;
begin
  return l % BANKS;
end;

function bump(a: age_t): age_t;
begin
  if a < AGE_MAX then return a + 1; else return a; endif;
end;

-- Every other copy of the leaf falls one version behind.
procedure advance(l: leaf_t);
begin
  if store[l].valid then store[l].age := bump(store[l].age); endif;
  for p: part_t do
    if partition[p].live_valid & partition[p].live.leaf = l then
      partition[p].live.age := bump(partition[p].live.age);
    endif;
    if partition[p].next_valid & partition[p].next.leaf = l then
      partition[p].next.age := bump(partition[p].next.age);
    endif;
    if partition[p].save_valid & partition[p].save.leaf = l then
      partition[p].save.age := bump(partition[p].save.age);
    endif;
  endfor;
end;

procedure enqueue(b: bank_t; a: access_t);
begin
  assert queue[b].count < QUEUE_DEPTH "bank queue overflow";
  queue[b].slot[queue[b].count] := a;
  queue[b].count := queue[b].count + 1;
end;

function queued(o: op_t; l: leaf_t): boolean;
begin
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[b].count & queue[b].slot[i].op = o & queue[b].slot[i].leaf = l then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function write_back_queued(p: part_t): boolean;
begin
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[b].count & queue[b].slot[i].op = WRITE_BACK & queue[b].slot[i].part = p then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function named(e: entry_t; l: leaf_t): boolean;
begin
  return exists p: part_t do e[p].active & e[p].leaf = l endexists;
end;

-- A leaf is in service from the slot entry that names it until its last write-back is performed.
function in_service(l: leaf_t): boolean;
begin
  return named(current, l) | (!need_entry & named(next_entry, l))
       | queued(WRITE_BACK, l) | queued(PREFETCH, l)
       | exists p: part_t do
           (partition[p].live_valid & partition[p].live.leaf = l)
         | (partition[p].next_valid & partition[p].next.leaf = l)
         endexists;
end;

procedure ctx_load(p: part_t; w: word_t);
begin
  assert !partition[p].next_valid "ctx_load into a ctx_next that holds an unconsumed load";
  partition[p].next_valid := true;
  partition[p].next := w;
end;

procedure start_burst(p: part_t);
begin
  partition[p].running := true;
  advance(partition[p].live.leaf);
  partition[p].live.age := 0;
end;

procedure consume(p: part_t);
begin
  assert partition[p].next.leaf = current[p].leaf "ctx_next holds another leaf";
  assert partition[p].next.age = 0 "load is not the latest version";
  partition[p].live_valid := true;
  partition[p].live := partition[p].next;
  partition[p].next_valid := false;
  undefine partition[p].next;
  partition[p].has_state := true;
  partition[p].held := false;
  start_burst(p);
end;

-- BANK ACCESS
procedure serve(b: bank_t);
var a: access_t;
var w: word_t;
begin
  a := queue[b].slot[0];
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue[b].count then queue[b].slot[i] := queue[b].slot[i + 1]; endif;
  endfor;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].slot[queue[b].count];

  switch a.op
  case WRITE_BACK:
    assert partition[a.part].save_valid & partition[a.part].save.leaf = a.leaf
      "write-back finds ctx_save holding another leaf";
    w := partition[a.part].save;
    assert !store[a.leaf].valid | w.age <= store[a.leaf].age "write-back overwrites a newer version";
    store[a.leaf].valid := true;
    store[a.leaf].age := w.age;
    partition[a.part].save_valid := false;
    undefine partition[a.part].save;
    if a.forward then ctx_load(a.dest, w); endif;
  case PREFETCH:
    assert store[a.leaf].valid "prefetch of a leaf never written";
    w.leaf := a.leaf;
    w.age := store[a.leaf].age;
    ctx_load(a.part, w);
  case MAILBOX_WRITE:
    advance(a.leaf);
    store[a.leaf].valid := true;
    store[a.leaf].age := 0;
    mailbox_pending := false;
  case MAILBOX_READ:
    mailbox_pending := false;
  case ROW_CLEAR:
    store[a.leaf].valid := true;
    store[a.leaf].age := 0;
  endswitch;
end;

-- SLOT BOUNDARY
procedure boundary();
begin
  cycle := 0;
  current := next_entry;
  undefine next_entry;
  need_entry := true;
  for p: part_t do
    partition[p].running := false;
    partition[p].held := false;
    partition[p].has_state := current[p].active & partition[p].live_valid
                              & partition[p].live.leaf = current[p].leaf;
  endfor;
end;

-- SAVE AT THE GUARD
function moves_to(p: part_t; l: leaf_t): boolean;
begin
  return exists q: part_t do q != p & current[q].active & current[q].leaf = l endexists;
end;

-- Forwarded write-backs are queued ahead of the others, because a partition waits for them.
procedure save_all();
var a: access_t;
begin
  for pass: 0..1 do
    for p: part_t do
      if partition[p].live_valid & !partition[p].has_state
         & (moves_to(p, partition[p].live.leaf) = (pass = 0)) then
        assert !write_back_queued(p) & !partition[p].save_valid "ctx_save reused before its write-back";
        partition[p].save_valid := true;
        partition[p].save := partition[p].live;
        undefine a;
        a.op := WRITE_BACK;
        a.leaf := partition[p].live.leaf;
        a.part := p;
        a.forward := false;
        for q: part_t do
          if q != p & current[q].active & current[q].leaf = a.leaf then
            a.forward := true;
            a.dest := q;
          endif;
        endfor;
        enqueue(bank_of(a.leaf), a);
        partition[p].live_valid := false;
        undefine partition[p].live;
      endif;
    endfor;
  endfor;
end;

-- STARTUP
startstate
begin
  undefine partition;
  undefine queue;
  undefine store;
  undefine current;
  undefine next_entry;
  for p: part_t do
    partition[p].live_valid := false;
    partition[p].next_valid := false;
    partition[p].save_valid := false;
    partition[p].has_state := false;
    partition[p].running := false;
    partition[p].held := false;
    current[p].active := false;
    prefetch_pending[p] := false;
  endfor;
  for b: bank_t do queue[b].count := 0; endfor;
  for l: leaf_t do
    store[l].valid := false;
    queue[bank_of(l)].slot[queue[bank_of(l)].count].op := ROW_CLEAR;
    queue[bank_of(l)].slot[queue[bank_of(l)].count].leaf := l;
    queue[bank_of(l)].count := queue[bank_of(l)].count + 1;
  endfor;
  clearing := true;
  started := false;
  cycle := SLOT_MIN;
  need_entry := false;
  mailbox_pending := false;
  late_loads := 0;
end;

-- SCHEDULE ENTRY, READ ONE SLOT AHEAD
ruleset leaf0: 0..LEAVES; leaf1: 0..LEAVES do
rule "read next slot entry"
  need_entry & (leaf0 = LEAVES | leaf1 = LEAVES | leaf0 != leaf1)
==>
begin
  undefine next_entry;
  next_entry[0].active := leaf0 < LEAVES;
  if leaf0 < LEAVES then next_entry[0].leaf := leaf0; endif;
  next_entry[1].active := leaf1 < LEAVES;
  if leaf1 < LEAVES then next_entry[1].leaf := leaf1; endif;
  for p: part_t do
    prefetch_pending[p] := next_entry[p].active & !named(current, next_entry[p].leaf);
  endfor;
  need_entry := false;
end;
endruleset;

-- CONTEXT MAILBOX
ruleset write: boolean; l: leaf_t do
rule "mailbox access accepted"
  !clearing & !mailbox_pending & (!write | !in_service(l))
==>
var a: access_t;
begin
  undefine a;
  a.leaf := l;
  if write then a.op := MAILBOX_WRITE; else a.op := MAILBOX_READ; endif;
  enqueue(bank_of(l), a);
  mailbox_pending := true;
end;
endruleset;

-- ONE CLK_DIV4 CYCLE
ruleset finish: boolean do
rule "clk_div4 cycle"
  !need_entry & (finish -> (cycle = SLOT_MIN & !clearing))
==>
var a: access_t;
begin
  for b: bank_t do
    if queue[b].count > 0 then serve(b); endif;
  endfor;

  if clearing then
    if queue[0].count = 0 & queue[1].count = 0 then
      clearing := false;
      need_entry := true;
    endif;
  else

    if started & cycle = SAVE_CYCLE then save_all(); endif;

    if started & cycle >= DEADLINE then
      for p: part_t do
        if current[p].active & !partition[p].running then
          if partition[p].has_state then
            start_burst(p);
          elsif partition[p].next_valid then
            consume(p);
          elsif cycle = DEADLINE then
            partition[p].held := true;
            late_loads := 1;
          endif;
        endif;
      endfor;
    endif;

    -- Prefetches wait for every write-back of this guard and for ctx_next to be consumed.
    if cycle >= SAVE_CYCLE then
      for p: part_t do
        if prefetch_pending[p] & !partition[p].next_valid
           & (!current[p].active | partition[p].has_state) then
          undefine a;
          a.op := PREFETCH;
          a.leaf := next_entry[p].leaf;
          a.part := p;
          a.forward := false;
          enqueue(bank_of(a.leaf), a);
          prefetch_pending[p] := false;
        endif;
      endfor;
    endif;

    if finish then
      for p: part_t do
        assert !current[p].active | partition[p].has_state "state never arrived in its slot";
        assert !prefetch_pending[p] "prefetch not queued within the slot";
      endfor;
      boundary();
      started := true;
    elsif cycle < SLOT_MIN then
      cycle := cycle + 1;
    endif;
  endif;
end;
endruleset;

-- OWNERSHIP AND DATA
invariant "one partition owns a leaf"
  forall p: part_t do forall q: part_t do
    (p != q & partition[p].running & partition[q].running)
      -> partition[p].live.leaf != partition[q].live.leaf
  endforall endforall;

invariant "running state is the latest"
  forall p: part_t do partition[p].running -> partition[p].live.age = 0 endforall;

invariant "running leaf is the scheduled one"
  forall p: part_t do
    partition[p].running -> (current[p].active & current[p].leaf = partition[p].live.leaf)
  endforall;

invariant "leaf at rest is stored"
  !clearing -> forall l: leaf_t do
    in_service(l) | (store[l].valid & store[l].age = 0)
  endforall;

-- PROGRESS
liveness "every scheduled partition gets its state"
  forall p: part_t do !current[p].active | partition[p].has_state endforall;
