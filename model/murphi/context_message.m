-- SIZES
const
  PARTITIONS: 2;
  LEAVES: 3;
  BANKS: 2;
  QUEUE_DEPTH: 6;
  AGE_MAX: 2;

type
  part_t: 0..PARTITIONS-1;
  leaf_t: 0..LEAVES-1;
  bank_t: 0..BANKS-1;
  age_t: 0..AGE_MAX;  -- versions behind the leaf's latest state, saturating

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

  phase_t: enum { IDLE, FROZEN, WAITING, RUNNING };

  partition_t: record
    phase: phase_t;
    live_valid: boolean;
    live: word_t;
    next_valid: boolean;  -- ctx_next valid flag
    next: word_t;
    save_valid: boolean;
    save: word_t;
    has_state: boolean;   -- live holds the current slot's leaf
    loads_expected: 0..1;
    load_in_flight: boolean;  -- ctx_load on the crossbar
    load: word_t;
  end;

  store_t: record
    valid: boolean;
    age: age_t;
  end;

var
  clearing: boolean;
  started: boolean;
  need_entry: boolean;
  current: entry_t;
  next_entry: entry_t;
  prefetch_pending: array[part_t] of boolean;
  partition: array[part_t] of partition_t;
  queue: array[bank_t] of queue_t;
  store: array[leaf_t] of store_t;
  mailbox_pending: boolean;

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
    if partition[p].load_in_flight & partition[p].load.leaf = l then
      partition[p].load.age := bump(partition[p].load.age);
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

function queue_holds(o: op_t): boolean;
begin
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[b].count & queue[b].slot[i].op = o then return true; endif;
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
         | (partition[p].load_in_flight & partition[p].load.leaf = l)
         endexists;
end;

procedure send_load(p: part_t; w: word_t);
begin
  assert !partition[p].load_in_flight "second ctx_load in flight to one partition";
  partition[p].load_in_flight := true;
  partition[p].load := w;
end;

procedure start_burst(p: part_t);
begin
  partition[p].phase := RUNNING;
  advance(partition[p].live.leaf);
  partition[p].live.age := 0;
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
    if a.forward then send_load(a.dest, w); endif;
  case PREFETCH:
    assert store[a.leaf].valid "prefetch of a leaf never written";
    w.leaf := a.leaf;
    w.age := store[a.leaf].age;
    send_load(a.part, w);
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

-- STARTUP
startstate
begin
  undefine partition;
  undefine queue;
  undefine store;
  undefine current;
  undefine next_entry;
  for p: part_t do
    partition[p].phase := IDLE;
    partition[p].live_valid := false;
    partition[p].next_valid := false;
    partition[p].save_valid := false;
    partition[p].has_state := false;
    partition[p].loads_expected := 0;
    partition[p].load_in_flight := false;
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
  need_entry := false;
  mailbox_pending := false;
end;

-- CONTEXT CLEAR
rule "context clear done"
  clearing & !queue_holds(ROW_CLEAR)
==>
begin
  clearing := false;
  need_entry := true;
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

-- SLOT BOUNDARY
-- A legal slot is long enough for its loads and for every write-back and prefetch queued in it.
rule "slot boundary"
  !clearing & !need_entry
  & (forall p: part_t do
       !prefetch_pending[p] & partition[p].phase != FROZEN
       & (!current[p].active | partition[p].has_state)
     endforall)
  & !queue_holds(WRITE_BACK) & !queue_holds(PREFETCH)
==>
begin
  current := next_entry;
  undefine next_entry;
  need_entry := true;
  for p: part_t do
    if partition[p].live_valid then
      partition[p].phase := FROZEN;
    elsif current[p].active then
      partition[p].phase := WAITING;
    else
      partition[p].phase := IDLE;
    endif;
    partition[p].has_state := current[p].active & partition[p].live_valid
                              & partition[p].live.leaf = current[p].leaf;
  endfor;
  started := true;
end;

-- GUARD SAVE
-- A leaf that stays keeps its live state and is not written back.
ruleset p: part_t do
rule "save to ctx_save"
  partition[p].phase = FROZEN
==>
var a: access_t;
begin
  if !partition[p].has_state then
    assert !partition[p].save_valid "ctx_save reused before its write-back";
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
        assert partition[q].loads_expected = 0 "forward to a partition that awaits another load";
        partition[q].loads_expected := 1;
      endif;
    endfor;
    enqueue(bank_of(a.leaf), a);
    partition[p].live_valid := false;
    undefine partition[p].live;
  endif;
  if current[p].active then partition[p].phase := WAITING; else partition[p].phase := IDLE; endif;
end;
endruleset;

-- PREFETCH
-- Queued only once every partition has queued its write-back of this guard.
ruleset p: part_t do
rule "queue prefetch"
  !need_entry & prefetch_pending[p]
  & (forall q: part_t do partition[q].phase != FROZEN endforall)
  & !partition[p].next_valid & partition[p].loads_expected = 0
  & (!current[p].active | partition[p].has_state)
==>
var a: access_t;
begin
  undefine a;
  a.op := PREFETCH;
  a.leaf := next_entry[p].leaf;
  a.part := p;
  a.forward := false;
  enqueue(bank_of(a.leaf), a);
  prefetch_pending[p] := false;
  partition[p].loads_expected := 1;
end;
endruleset;

-- BANK SERVICE
ruleset b: bank_t do
rule "bank access"
  queue[b].count > 0
==>
begin
  serve(b);
end;
endruleset;

-- CTX_LOAD AT THE PARTITION
ruleset p: part_t do
rule "take ctx_load"
  partition[p].load_in_flight
==>
begin
  assert partition[p].loads_expected = 1 & !partition[p].next_valid "unexpected ctx_load";
  partition[p].next_valid := true;
  partition[p].next := partition[p].load;
  partition[p].load_in_flight := false;
  undefine partition[p].load;
  partition[p].loads_expected := 0;
end;
endruleset;

-- RESUME
ruleset p: part_t do
rule "resume"
  partition[p].phase = WAITING & (partition[p].has_state | partition[p].next_valid)
==>
begin
  if !partition[p].has_state then
    assert partition[p].next.leaf = current[p].leaf "ctx_next holds another leaf";
    assert partition[p].next.age = 0 "load is not the latest version";
    partition[p].live_valid := true;
    partition[p].live := partition[p].next;
    partition[p].next_valid := false;
    undefine partition[p].next;
    partition[p].has_state := true;
  endif;
  start_burst(p);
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

-- OWNERSHIP AND DATA
invariant "one partition owns a leaf"
  forall p: part_t do forall q: part_t do
    (p != q & partition[p].phase = RUNNING & partition[q].phase = RUNNING)
      -> partition[p].live.leaf != partition[q].live.leaf
  endforall endforall;

invariant "running state is the latest"
  forall p: part_t do partition[p].phase = RUNNING -> partition[p].live.age = 0 endforall;

invariant "running leaf is the scheduled one"
  forall p: part_t do
    partition[p].phase = RUNNING -> (current[p].active & current[p].leaf = partition[p].live.leaf)
  endforall;

invariant "leaf at rest is stored"
  !clearing -> forall l: leaf_t do
    in_service(l) | (store[l].valid & store[l].age = 0)
  endforall;

-- PROGRESS
liveness "every slot ends"
  need_entry;

liveness "every scheduled partition gets its state"
  forall p: part_t do !current[p].active | partition[p].has_state endforall;
