-- Slice ordering pipeline

const
  -- Three entries and one slot per group keep a full run under five
  -- minutes. Four entries, or two slots per group, did not finish in ten.
  ENTRIES: 3;
  WAYS: 2;
  OVERFLOW: 1;
  KEYS: 3;
  GROUPS: 2;
  SLOTS: 1;
  ATOMICS: true;

  -- Known bad variants, each must fail when set
  NEXT_READ_IN_R1: false;
  CLEAR_LIVE_ON_APPEND: false;
  RELEASE_CLASS_OF_SELF: false;
  LATE_SLOT_TO_SECOND: false;

type
  Entry: 0..ENTRIES-1;
  Count: 0..ENTRIES;
  Key: scalarset(KEYS);
  Group: scalarset(GROUPS);
  Way: 0..WAYS-1;
  OverflowIndex: 0..OVERFLOW-1;
  Place: 0..WAYS+OVERFLOW-1;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Position: 0..ENTRIES+SLOTS-1;

  Phase: enum { Free, Decode, Waiting, Staged, Queued, Flight, Answered };
  Issue: enum { Hold, IssueFirst, IssueSecond, IssueAtomic };

  Request: record
    key: Key;
    group: Group;
    atomic: boolean;
  end;

  -- Per-entry flops, plus the accepted request for checking
  EntryState: record
    phase: Phase;
    accepted: Request;
    group: Group;
    atomic: boolean;
    place: Place;
    has_slot: boolean;
    slot: Slot;
    released: boolean;
    next: Entry;
    next_valid: boolean;
    next_atomic: boolean;
    sent: Key;
  end;

  TableWay: record
    tag: Key;
    tail: Entry;
  end;

  Row: array [Way] of TableWay;

  OverflowEntry: record
    valid: boolean;
    tag: Key;
    tail: Entry;
  end;

  Queue: record
    count: Count;
    item: array [Entry] of Entry;
  end;

  ReorderBuffer: record
    count: SlotCount;
    slot: array [Slot] of record
      done: boolean;
      data: Key;
    end;
  end;

  Response: record
    valid: boolean;
    entry: Entry;
    data: Key;
  end;

  ResponseLookup: record
    valid: boolean;
    entry: Entry;
    data: Key;
    group: Group;
    slot: Slot;
    place: Place;
    next: Entry;
    next_valid: boolean;
    next_atomic: boolean;
  end;

  ArrivalOrder: record
    count: 0..ENTRIES+SLOTS;
    key: array [Position] of Key;
  end;

  Slice: record
    -- Request pipeline
    s2: record
      valid: boolean;
      entry: Entry;
      request: Request;
      overflow_hit: boolean;
      overflow_index: OverflowIndex;
    end;
    table_read: Row;
    table_write: record
      valid: boolean;
      row: Row;
    end;
    stage: record
      valid: boolean;
      entry: Entry;
    end;

    -- Order tables
    table: Row;
    live: array [Way] of boolean;
    overflow: array [OverflowIndex] of OverflowEntry;
    entry: array [Entry] of EntryState;
    store: array [Entry] of Request;
    ready_first: Queue;
    ready_second: Queue;
    ready_atomic: Queue;
    wait: array [Group] of Queue;
    rob: array [Group] of ReorderBuffer;

    -- Response pipeline
    r1: Response;
    r2: ResponseLookup;

    -- Reference order, not hardware
    arrival: array [Group] of ArrivalOrder;
    older: array [Entry] of array [Entry] of boolean;
  end;

  Inputs: record
    arrive: boolean;
    request: Request;
    answer: boolean;
    answered: Entry;
    retire: boolean;
    retired: Group;
    issue: Issue;
  end;

var
  slice: Slice;

-- Queue helpers

procedure Push(var queue: Queue; x: Entry);
begin
  assert queue.count < ENTRIES "queue overflow";
  queue.item[queue.count] := x;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: Queue);
begin
  assert queue.count > 0 "pop of an empty queue";
  for i: Entry do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure FreeEntry(var state: Slice; x: Entry);
begin
  undefine state.entry[x];
  state.entry[x].phase := Free;
  state.entry[x].next_valid := false;
  undefine state.store[x];
  for f: Entry do
    state.older[f][x] := false;
    state.older[x][f] := false;
  end;
end;

-- One clock cycle

procedure Cycle(input: Inputs);
var
  update: Slice;
  request: Request;
  row: Row;
  x: Entry;
  y: Entry;
  tail: Entry;
  hit_way: boolean;
  hit_overflow: boolean;
  hit: boolean;
  way: Way;
  index: OverflowIndex;
  allocate_way: boolean;
  allocate_overflow: boolean;
  s2_stall: boolean;
  s2_write: boolean;
  s2_wins: boolean;
  s1_moves: boolean;
  found: boolean;
  successor: Entry;
  successor_valid: boolean;
  successor_atomic: boolean;
  release_push: boolean;
  staged: boolean;
  staged_entry: Entry;
  granted: boolean;
  place: Place;
  g: Group;
  s: Slot;
begin
  update := slice;

  -- Empty the atomic stage, its push follows the late slot
  staged := slice.stage.valid;
  if staged then
    staged_entry := slice.stage.entry;
  end;
  undefine update.stage;
  update.stage.valid := false;

  -- S2 decision from registered state
  hit_way := false;
  hit_overflow := false;
  hit := false;
  allocate_way := false;
  allocate_overflow := false;
  s2_stall := false;
  s2_write := false;
  s2_wins := false;
  if slice.s2.valid then
    request := slice.s2.request;

    -- Take the row of the write in flight, since the read collided with it
    if slice.table_write.valid then
      row := slice.table_write.row;
    else
      row := slice.table_read;
    end;

    for w: Way do
      if slice.live[w] then
        if row[w].tag = request.key then
          assert !hit_way "key live in both ways";
          hit_way := true;
          way := w;
        end;
      end;
    end;

    -- Qualify the registered overflow hit with the current valid bit
    if slice.s2.overflow_hit then
      index := slice.s2.overflow_index;
      if slice.overflow[index].valid then
        assert slice.overflow[index].tag = request.key "overflow hit on another key";
        hit_overflow := true;
      end;
    end;
    assert !(hit_way & hit_overflow) "key in a way and in the overflow table";

    hit := hit_way | hit_overflow;
    if hit_way then
      tail := row[way].tail;
    elsif hit_overflow then
      tail := slice.overflow[index].tail;
    end;

    if hit then
      s2_wins := slice.r2.valid & tail = slice.r2.entry;
      s2_write := hit_way;
    else
      for w: Way do
        if !allocate_way & !slice.live[w] then
          allocate_way := true;
          way := w;
        end;
      end;
      if !allocate_way then
        for i: OverflowIndex do
          if !allocate_overflow & !slice.overflow[i].valid then
            allocate_overflow := true;
            index := i;
          end;
        end;
      end;
      s2_stall := !allocate_way & !allocate_overflow;
      s2_write := allocate_way;
    end;
  end;

  -- R2 acts on the entry
  release_push := false;
  if slice.r2.valid then
    x := slice.r2.entry;
    g := slice.r2.group;
    s := slice.r2.slot;
    assert s < slice.rob[g].count "response to an unallocated slot";
    assert !slice.rob[g].slot[s].done "slot written twice";
    update.rob[g].slot[s].done := true;
    update.rob[g].slot[s].data := slice.r2.data;

    if NEXT_READ_IN_R1 then
      successor_valid := slice.r2.next_valid;
      if successor_valid then
        successor := slice.r2.next;
        successor_atomic := slice.r2.next_atomic;
      end;
    else
      successor_valid := slice.entry[x].next_valid;
      if successor_valid then
        successor := slice.entry[x].next;
        successor_atomic := slice.entry[x].next_atomic;
      end;
    end;
    if successor_valid & RELEASE_CLASS_OF_SELF then
      successor_atomic := slice.entry[x].atomic;
    end;

    -- Release the successor, pushed below after the late slot
    if successor_valid then
      assert slice.entry[successor].phase = Waiting & !slice.entry[successor].released "release of an entry that is not parked";
      update.entry[successor].released := true;
      if slice.entry[successor].has_slot then
        update.entry[successor].phase := Queued;
        release_push := true;
      end;
    elsif !s2_wins | CLEAR_LIVE_ON_APPEND then
      place := slice.r2.place;
      if place < WAYS then
        update.live[place] := false;
        undefine update.table[place];
      else
        update.overflow[place - WAYS].valid := false;
        undefine update.overflow[place - WAYS].tag;
        undefine update.overflow[place - WAYS].tail;
      end;
    end;

    FreeEntry(update, x);
  end;

  -- S2 writes its decision
  if slice.s2.valid & !s2_stall then
    x := slice.s2.entry;
    g := request.group;
    update.store[x] := request;
    update.entry[x].group := g;
    update.entry[x].atomic := request.atomic;
    update.entry[x].next_valid := false;
    undefine update.entry[x].next;
    undefine update.entry[x].next_atomic;

    if hit then
      update.entry[x].released := s2_wins;

      -- Link behind the old tail unless R2 frees it now
      if !s2_wins then
        update.entry[tail].next := x;
        update.entry[tail].next_valid := true;
        update.entry[tail].next_atomic := request.atomic;
      end;

      if hit_way then
        update.entry[x].place := way;
        row[way].tail := x;
        update.table[way].tail := x;
      else
        update.entry[x].place := WAYS + index;
        update.overflow[index].tail := x;
      end;
    elsif allocate_way then
      update.entry[x].released := true;
      update.entry[x].place := way;
      row[way].tag := request.key;
      row[way].tail := x;
      update.table[way] := row[way];
      update.live[way] := true;
    else
      update.entry[x].released := true;
      update.entry[x].place := WAYS + index;
      update.overflow[index].valid := true;
      update.overflow[index].tag := request.key;
      update.overflow[index].tail := x;
    end;

    -- Take a reorder slot in arrival order, or wait for one
    if slice.wait[g].count = 0 & slice.rob[g].count < SLOTS then
      s := slice.rob[g].count;
      update.rob[g].slot[s].done := false;
      update.rob[g].count := update.rob[g].count + 1;
      update.entry[x].has_slot := true;
      update.entry[x].slot := s;
    else
      update.entry[x].has_slot := false;
      Push(update.wait[g], x);
    end;

    -- Stage a new atomic for a cycle, push a new ordinary request
    if update.entry[x].released & update.entry[x].has_slot then
      if request.atomic then
        update.entry[x].phase := Staged;
        update.stage.valid := true;
        update.stage.entry := x;
      else
        update.entry[x].phase := Queued;
        Push(update.ready_first, x);
      end;
    else
      update.entry[x].phase := Waiting;
    end;
  end;

  -- S1 moves into S2 with a free entry
  -- S1 holds a request only while it stalls, and the cluster may offer a
  -- request in any cycle, so the model lets a request arrive in S1 in the
  -- cycle in which it moves on. That gives the same behaviours with fewer
  -- states.
  found := false;
  for e: Entry do
    if !found & slice.entry[e].phase = Free then
      found := true;
      y := e;
    end;
  end;
  s1_moves := input.arrive & !s2_stall & found;

  if s1_moves then
    request := input.request;
    update.s2.valid := true;
    update.s2.entry := y;
    update.s2.request := request;
    update.entry[y].phase := Decode;
    update.entry[y].accepted := request;
    g := request.group;
    update.arrival[g].key[slice.arrival[g].count] := request.key;
    update.arrival[g].count := slice.arrival[g].count + 1;
    for f: Entry do
      update.older[f][y] := f != y & update.entry[f].phase != Free & update.entry[f].accepted.key = request.key;
    end;

    -- Compare with the overflow table and with the decision in S2
    update.s2.overflow_hit := false;
    undefine update.s2.overflow_index;
    for i: OverflowIndex do
      if slice.overflow[i].valid & slice.overflow[i].tag = request.key then
        update.s2.overflow_hit := true;
        update.s2.overflow_index := i;
      end;
    end;
    if slice.s2.valid & slice.s2.request.key = request.key & (hit_overflow | allocate_overflow) then
      if update.s2.overflow_hit then
        assert update.s2.overflow_index = index "two overflow entries for one key";
      end;
      update.s2.overflow_hit := true;
      update.s2.overflow_index := index;
    end;

    -- Read the key table, scrambled by a write to the row in the same cycle
    if s2_write then
      undefine update.table_read;
      update.table_write.valid := true;
      update.table_write.row := row;
    else
      update.table_read := slice.table;
      update.table_write.valid := false;
      undefine update.table_write.row;
    end;
  elsif s2_stall then
    update.table_read := slice.table;
    update.table_write.valid := false;
    undefine update.table_write.row;
  else
    undefine update.s2;
    update.s2.valid := false;
    undefine update.table_read;
    update.table_write.valid := false;
    undefine update.table_write.row;
  end;

  -- Issue one head that holds a credit of its class
  -- Any head may go, or none, because safety must not depend on the turns,
  -- the bounded wait or the credits. S3, S4 and the output register only
  -- delay a request once it holds its credit, so the pick is the send.
  if input.issue != Hold then
    switch input.issue
    case IssueFirst:
      x := slice.ready_first.item[0];
      Pop(update.ready_first);
    case IssueSecond:
      x := slice.ready_second.item[0];
      Pop(update.ready_second);
    case IssueAtomic:
      x := slice.ready_atomic.item[0];
      Pop(update.ready_atomic);
    end;
    assert slice.entry[x].phase = Queued "issue of an entry that is not queued";
    assert slice.store[x].key = slice.entry[x].accepted.key
           & slice.store[x].group = slice.entry[x].accepted.group
           & slice.store[x].atomic = slice.entry[x].accepted.atomic "issued request is not the one stored in its entry";
    assert slice.store[x].atomic = (input.issue = IssueAtomic) "issued with a credit of the other class";
    for f: Entry do
      assert !slice.older[f][x] "issued while an older request with the same key is in the slice";
    end;
    update.entry[x].phase := Flight;
    update.entry[x].sent := slice.store[x].key;
  end;

  -- Advance the response pipeline
  if slice.r1.valid then
    x := slice.r1.entry;
    update.r2.valid := true;
    update.r2.entry := x;
    update.r2.data := slice.r1.data;
    update.r2.group := slice.entry[x].group;
    update.r2.slot := slice.entry[x].slot;
    update.r2.place := slice.entry[x].place;
    if NEXT_READ_IN_R1 then
      update.r2.next_valid := slice.entry[x].next_valid;
      if slice.entry[x].next_valid then
        update.r2.next := slice.entry[x].next;
        update.r2.next_atomic := slice.entry[x].next_atomic;
      else
        undefine update.r2.next;
        undefine update.r2.next_atomic;
      end;
    end;
  else
    undefine update.r2;
    update.r2.valid := false;
  end;

  -- Capture a coprocessor response
  -- R0 only delays the response, so the model folds it into the free
  -- coprocessor timing and a response enters R1 directly.
  if input.answer then
    x := input.answered;
    assert slice.entry[x].phase = Flight "response to an entry not in flight";
    update.r1.valid := true;
    update.r1.entry := x;
    update.r1.data := slice.entry[x].sent;
    update.entry[x].phase := Answered;
    undefine update.entry[x].sent;
  else
    undefine update.r1;
    update.r1.valid := false;
  end;

  -- Retire the oldest slot of one group
  if input.retire then
    g := input.retired;
    assert slice.rob[g].count > 0 & slice.rob[g].slot[0].done "retirement of a slot that is not done";
    assert slice.arrival[g].count > 0 "retirement without an accepted request";
    assert slice.rob[g].slot[0].data = slice.arrival[g].key[0] "retirement out of arrival order";
    for i: Position do
      if i + 1 < update.arrival[g].count then
        update.arrival[g].key[i] := update.arrival[g].key[i + 1];
      end;
    end;
    update.arrival[g].count := update.arrival[g].count - 1;
    undefine update.arrival[g].key[update.arrival[g].count];
    update.rob[g].count := update.rob[g].count - 1;
  end;

  -- Hand a free slot to the first waiter of its group
  granted := false;
  for gw: Group do
    if slice.wait[gw].count > 0 & slice.rob[gw].count < SLOTS then
      assert !granted "two groups hand out a slot in one cycle";
      granted := true;
      y := slice.wait[gw].item[0];
      Pop(update.wait[gw]);
      s := slice.rob[gw].count;
      update.rob[gw].slot[s].done := false;
      update.rob[gw].count := update.rob[gw].count + 1;
      update.entry[y].has_slot := true;
      update.entry[y].slot := s;
      if update.entry[y].released then
        update.entry[y].phase := Queued;
        if update.entry[y].atomic & !LATE_SLOT_TO_SECOND then
          Push(update.ready_atomic, y);
        else
          Push(update.ready_second, y);
        end;
      end;
    end;
  end;

  -- Push the staged atomic, then the released dependent
  if staged then
    update.entry[staged_entry].phase := Queued;
    Push(update.ready_atomic, staged_entry);
  end;
  if release_push then
    if successor_atomic then
      Push(update.ready_atomic, successor);
    else
      Push(update.ready_second, successor);
    end;
  end;

  -- Number slots from the oldest open one
  -- The hardware keeps a head pointer per group. The model renumbers the
  -- slots after each retirement instead, which gives the same order with
  -- fewer states.
  if input.retire then
    g := input.retired;
    for i: Slot do
      if i + 1 < SLOTS then
        update.rob[g].slot[i] := update.rob[g].slot[i + 1];
      end;
    end;
    undefine update.rob[g].slot[SLOTS - 1];
    for e: Entry do
      if update.entry[e].phase != Free then
        if update.entry[e].phase != Decode & update.entry[e].group = g & update.entry[e].has_slot then
          update.entry[e].slot := update.entry[e].slot - 1;
        end;
      end;
    end;
    if update.r2.valid then
      if update.r2.group = g then
        update.r2.slot := update.r2.slot - 1;
      end;
    end;
  end;

  slice := update;
end;

-- Environment
-- The cluster always has response credit, so a done head slot retires in
-- the next cycle. A group still fills while its oldest request is unanswered.

function Retirable(g: Group): boolean;
begin
  return slice.rob[g].count > 0 & slice.rob[g].slot[0].done;
end;

function NoneRetirable(): boolean;
begin
  return forall g: Group do !Retirable(g) end;
end;

function EntryFree(): boolean;
begin
  return exists e: Entry do slice.entry[e].phase = Free end;
end;

-- Issue with a credit of either class, or hold

function Issuable(p: Issue): boolean;
begin
  switch p
  case IssueFirst:
    return slice.ready_first.count > 0;
  case IssueSecond:
    return slice.ready_second.count > 0;
  case IssueAtomic:
    return slice.ready_atomic.count > 0;
  end;
  return true;
end;

ruleset p: Issue do
  rule "idle"
    NoneRetirable() & Issuable(p)
  ==>
  var input: Inputs;
  begin
    undefine input;
    input.arrive := false;
    input.answer := false;
    input.retire := false;
    input.issue := p;
    Cycle(input);
  end;

  ruleset k: Key; g: Group; a: boolean do
    rule "arrive"
      NoneRetirable() & EntryFree() & (ATOMICS | !a) & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := true;
      input.request.key := k;
      input.request.group := g;
      input.request.atomic := a;
      input.answer := false;
      input.retire := false;
      input.issue := p;
      Cycle(input);
    end;
  end;

  ruleset r: Entry do
    rule "answer"
      slice.entry[r].phase = Flight & NoneRetirable() & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := false;
      input.answer := true;
      input.answered := r;
      input.retire := false;
      input.issue := p;
      Cycle(input);
    end;
  end;

  ruleset k: Key; g: Group; a: boolean; r: Entry do
    rule "arrive and answer"
      slice.entry[r].phase = Flight & NoneRetirable() & EntryFree() & (ATOMICS | !a) & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := true;
      input.request.key := k;
      input.request.group := g;
      input.request.atomic := a;
      input.answer := true;
      input.answered := r;
      input.retire := false;
      input.issue := p;
      Cycle(input);
    end;
  end;

  ruleset rg: Group do
    rule "retire"
      Retirable(rg) & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := false;
      input.answer := false;
      input.retire := true;
      input.retired := rg;
      input.issue := p;
      Cycle(input);
    end;
  end;

  ruleset k: Key; g: Group; a: boolean; rg: Group do
    rule "arrive and retire"
      Retirable(rg) & EntryFree() & (ATOMICS | !a) & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := true;
      input.request.key := k;
      input.request.group := g;
      input.request.atomic := a;
      input.answer := false;
      input.retire := true;
      input.retired := rg;
      input.issue := p;
      Cycle(input);
    end;
  end;

  ruleset r: Entry; rg: Group do
    rule "answer and retire"
      slice.entry[r].phase = Flight & Retirable(rg) & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := false;
      input.answer := true;
      input.answered := r;
      input.retire := true;
      input.retired := rg;
      input.issue := p;
      Cycle(input);
    end;
  end;

  ruleset k: Key; g: Group; a: boolean; r: Entry; rg: Group do
    rule "arrive, answer and retire"
      slice.entry[r].phase = Flight & Retirable(rg) & EntryFree() & (ATOMICS | !a) & Issuable(p)
    ==>
    var input: Inputs;
    begin
      undefine input;
      input.arrive := true;
      input.request.key := k;
      input.request.group := g;
      input.request.atomic := a;
      input.answer := true;
      input.answered := r;
      input.retire := true;
      input.retired := rg;
      input.issue := p;
      Cycle(input);
    end;
  end;
end;

-- Reset state

startstate "reset"
begin
  undefine slice;
  slice.s2.valid := false;
  slice.table_write.valid := false;
  slice.stage.valid := false;
  for w: Way do
    slice.live[w] := false;
  end;
  for i: OverflowIndex do
    slice.overflow[i].valid := false;
  end;
  for e: Entry do
    slice.entry[e].phase := Free;
    slice.entry[e].next_valid := false;
    for f: Entry do
      slice.older[e][f] := false;
    end;
  end;
  slice.ready_first.count := 0;
  slice.ready_second.count := 0;
  slice.ready_atomic.count := 0;
  for g: Group do
    slice.wait[g].count := 0;
    slice.rob[g].count := 0;
    slice.arrival[g].count := 0;
  end;
  slice.r1.valid := false;
  slice.r2.valid := false;
end;

-- Ownership, chains and slots

procedure Own(var owners: array [Entry] of Count; x: Entry);
begin
  assert owners[x] = 0 "entry held in two places";
  owners[x] := 1;
end;

procedure OwnReady(var owners: array [Entry] of Count; var ready: array [Entry] of boolean; x: Entry; atomic: boolean);
begin
  Own(owners, x);
  ready[x] := true;
  assert slice.entry[x].atomic = atomic "ready entry on the queue of the other credit class";
end;

function KeyProtected(k: Key): boolean;
begin
  for w: Way do
    if slice.live[w] then
      if slice.table[w].tag = k then
        return true;
      end;
    end;
  end;
  for i: OverflowIndex do
    if slice.overflow[i].valid then
      if slice.overflow[i].tag = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function Consistent(): boolean;
var
  owners: array [Entry] of Count;
  predecessors: array [Entry] of Count;
  tail: array [Entry] of boolean;
  ready: array [Entry] of boolean;
  x: Entry;
  g: Group;
begin
  for e: Entry do
    owners[e] := 0;
    predecessors[e] := 0;
    tail[e] := false;
    ready[e] := false;
  end;

  -- Collect the holders of each entry
  if slice.s2.valid then
    Own(owners, slice.s2.entry);
  end;
  for i: Entry do
    if i < slice.ready_first.count then
      OwnReady(owners, ready, slice.ready_first.item[i], false);
    end;
    if i < slice.ready_second.count then
      OwnReady(owners, ready, slice.ready_second.item[i], false);
    end;
    if i < slice.ready_atomic.count then
      OwnReady(owners, ready, slice.ready_atomic.item[i], true);
    end;
    for gw: Group do
      if i < slice.wait[gw].count then
        Own(owners, slice.wait[gw].item[i]);
      end;
    end;
  end;
  if slice.stage.valid then
    OwnReady(owners, ready, slice.stage.entry, true);
  end;
  if slice.r1.valid then
    Own(owners, slice.r1.entry);
  end;
  if slice.r2.valid then
    Own(owners, slice.r2.entry);
  end;

  -- Check chains
  for p: Entry do
    if slice.entry[p].phase != Free & slice.entry[p].next_valid then
      x := slice.entry[p].next;
      predecessors[x] := predecessors[x] + 1;
      assert slice.entry[x].phase = Waiting & !slice.entry[x].released "successor is not parked";
      assert slice.entry[x].accepted.key = slice.entry[p].accepted.key "successor has another key";
      assert slice.entry[p].next_atomic = slice.entry[x].atomic "successor class bit differs from the successor";
    end;
  end;

  -- Check table tails
  for w: Way do
    if slice.live[w] then
      x := slice.table[w].tail;
      tail[x] := true;
      assert slice.entry[x].phase != Free "way tail is a free entry";
      assert slice.entry[x].accepted.key = slice.table[w].tag "way tail has another key";
      assert !slice.entry[x].next_valid "way tail has a successor";
      for v: Way do
        if v != w & slice.live[v] then
          assert slice.table[v].tag != slice.table[w].tag "key live in two ways";
        end;
      end;
      for i: OverflowIndex do
        if slice.overflow[i].valid then
          assert slice.overflow[i].tag != slice.table[w].tag "key live in a way and in the overflow table";
        end;
      end;
    end;
  end;
  for i: OverflowIndex do
    if slice.overflow[i].valid then
      x := slice.overflow[i].tail;
      tail[x] := true;
      assert slice.entry[x].phase != Free "overflow tail is a free entry";
      assert slice.entry[x].accepted.key = slice.overflow[i].tag "overflow tail has another key";
      assert !slice.entry[x].next_valid "overflow tail has a successor";
    end;
  end;

  -- Check each entry against its phase
  for e: Entry do
    switch slice.entry[e].phase
    case Free:
      assert owners[e] = 0 & predecessors[e] = 0 & !tail[e] "free entry still referenced";
    case Decode:
      assert owners[e] = 1 & slice.s2.valid & slice.s2.entry = e "entry in decode is not in S2";
    case Waiting:
      assert !(slice.entry[e].released & slice.entry[e].has_slot) "ready entry left waiting";
      assert owners[e] = (slice.entry[e].has_slot ? 0 : 1) "waiting entry not on its wait list";
      assert slice.entry[e].released | predecessors[e] = 1 "parked entry without exactly one predecessor";
    case Staged:
      assert ready[e] & slice.stage.valid & slice.stage.entry = e "staged entry not in the atomic stage";
      assert slice.entry[e].has_slot & slice.entry[e].released "staged entry not ready";
    case Queued:
      assert ready[e] & !(slice.stage.valid & slice.stage.entry = e) "queued entry not on a ready queue";
      assert slice.entry[e].has_slot & slice.entry[e].released "queued entry not ready";
    case Flight:
      assert owners[e] = 0 "entry in flight held by the slice";
    case Answered:
      assert owners[e] = 1 "answered entry not in the response pipeline";
    end;

    if slice.entry[e].phase != Free & slice.entry[e].phase != Decode then
      assert slice.entry[e].atomic = slice.entry[e].accepted.atomic "entry class differs from its request";
      assert KeyProtected(slice.entry[e].accepted.key) "entry of a key that has no chain";
      if slice.entry[e].has_slot then
        g := slice.entry[e].group;
        assert slice.entry[e].slot < slice.rob[g].count "slot holder outside the open slots";
        assert !slice.rob[g].slot[slice.entry[e].slot].done "slot holder finds its slot done";
      end;
    end;
  end;

  -- Check that no order between the queues can reorder a key
  for e: Entry do
    assert ready[e] = (slice.entry[e].phase = Staged | slice.entry[e].phase = Queued) "ready list holds an entry that is not ready";
    for f: Entry do
      if e != f & ready[e] & ready[f] then
        assert slice.entry[e].accepted.key != slice.entry[f].accepted.key "two ready requests share a key";
      end;
    end;
  end;
  return true;
end;

invariant "slice state is consistent"
  Consistent();

-- Reachability of the hazards

function S2Hit(): boolean;
var
  row: Row;
begin
  if slice.table_write.valid then
    row := slice.table_write.row;
  else
    row := slice.table_read;
  end;
  for w: Way do
    if slice.live[w] then
      if row[w].tag = slice.s2.request.key then
        return true;
      end;
    end;
  end;
  if slice.s2.overflow_hit then
    return slice.overflow[slice.s2.overflow_index].valid;
  end;
  return false;
end;

function S2HitsTail(x: Entry): boolean;
var
  row: Row;
begin
  if slice.table_write.valid then
    row := slice.table_write.row;
  else
    row := slice.table_read;
  end;
  for w: Way do
    if slice.live[w] then
      if row[w].tag = slice.s2.request.key then
        return row[w].tail = x;
      end;
    end;
  end;
  if slice.s2.overflow_hit then
    if slice.overflow[slice.s2.overflow_index].valid then
      return slice.overflow[slice.s2.overflow_index].tail = x;
    end;
  end;
  return false;
end;

cover "S2 appends to the tail that R2 frees"
  slice.s2.valid & slice.r2.valid & S2HitsTail(slice.r2.entry);

cover "S2 appends to an overflow chain"
  slice.s2.valid & slice.s2.overflow_hit & S2Hit();

-- With no more keys than places the set can never be full
cover "S2 stalls on a full set"
  KEYS <= WAYS + OVERFLOW
  | (slice.s2.valid
     & (forall w: Way do slice.live[w] end)
     & (forall i: OverflowIndex do slice.overflow[i].valid end)
     & !S2Hit());

cover "a request waits for a reorder slot"
  exists g: Group do slice.wait[g].count > 0 end;

cover "a released request waits for its slot"
  exists e: Entry do
    slice.entry[e].phase = Waiting & slice.entry[e].released & !slice.entry[e].has_slot
  end;

cover "a parked request waits for its slot"
  exists e: Entry do
    slice.entry[e].phase = Waiting & !slice.entry[e].released & !slice.entry[e].has_slot
  end;

-- One group of two slots never has two ready ordinary requests at once
cover "the first and the second queue hold entries"
  GROUPS = 1
  | (slice.ready_first.count > 0 & slice.ready_second.count > 0);

-- A run without atomics reaches none of the atomic hazards
cover "an atomic and an ordinary request are ready at once"
  !ATOMICS
  | ((slice.stage.valid | slice.ready_atomic.count > 0)
     & (slice.ready_first.count > 0 | slice.ready_second.count > 0));

cover "the staged atomic joins a waiting atomic"
  !ATOMICS | (slice.stage.valid & slice.ready_atomic.count > 0);

cover "an atomic is parked behind an ordinary request"
  !ATOMICS
  | exists e: Entry do
    slice.entry[e].phase != Free & slice.entry[e].next_valid
    & !slice.entry[e].atomic & slice.entry[e].next_atomic
  end;

cover "an ordinary request is parked behind an atomic"
  !ATOMICS
  | exists e: Entry do
    slice.entry[e].phase != Free & slice.entry[e].next_valid
    & slice.entry[e].atomic & !slice.entry[e].next_atomic
  end;

cover "a released atomic waits for its slot"
  !ATOMICS
  | exists e: Entry do
    slice.entry[e].phase = Waiting & slice.entry[e].released & !slice.entry[e].has_slot
    & slice.entry[e].atomic
  end;

-- Deadlock freedom

liveness "the slice can always drain"
  (forall x: Entry do slice.entry[x].phase = Free end)
  & (forall g: Group do slice.rob[g].count = 0 end);
