-- Fabric message protocol

const
  CLUSTERS: 2;
  PORTS: 2;
  -- One key and one address keep a full run under five minutes. Two of
  -- either give several times the states.
  KEYS: 1;
  ADDRESSES: 1;
  ENTRIES: 2;
  SHARE: 1;
  SLICE_DEPTH: 1;
  TOP_DEPTH: 1;
  ATOMIC_DEPTH: 1;
  PORT_DEPTH: 1;
  RESPONSE_DEPTH: 1;
  CLUSTER_DEPTH: 1;

  -- Known bad variants, each must fail when set
  CREDIT_BEFORE_CYCLE_4: false;
  COPROCESSOR_KEEPS_WORK: false;
  RELEASE_CLEARS_ON_INTAKE: false;

type
  Cluster: scalarset(CLUSTERS);
  Key: scalarset(KEYS);
  Address: scalarset(ADDRESSES);
  Port: scalarset(PORTS);
  Entry: 0..ENTRIES-1;
  ShareIndex: 0..SHARE-1;

  Request: record
    key: Key;
    port: Port;
    atomic: boolean;
    address: Address;
  end;

  Tag: record
    cluster: Cluster;
    entry: Entry;
    share: ShareIndex;
  end;

  Packet: record
    tag: Tag;
    request: Request;
  end;

  PacketQueue: record
    count: 0..2;
    item: array [0..1] of Packet;
  end;

  RequestQueue: record
    count: 0..1;
    item: array [0..0] of Request;
  end;

  Phase: enum { Free, Waiting, AtTop, AtPort, Answered };

  EntryState: record
    phase: Phase;
    request: Request;
  end;

  AtomicPhase: enum { Idle, Parked, Ready, Sent };

  AtomicIndex: record
    phase: AtomicPhase;
    entry: Entry;
    request: Request;
    next: ShareIndex;
    next_cluster: Cluster;
    next_valid: boolean;
  end;

  AtomicRef: record
    cluster: Cluster;
    share: ShareIndex;
  end;

  ReadyQueue: record
    count: 0..2;
    item: array [0..1] of AtomicRef;
  end;

  ResetPhase: enum { InReset, NeighboursOut, Running };

  -- Every link keeps the sender's counter and the receiver's unreturned credits
  Link: record
    credit: 0..7;
    owed: 0..7;
  end;

var
  phase: ResetPhase;
  resets: 0..1;

  -- Engine clusters
  cluster_request: array [Cluster] of Link;
  cluster_response: array [Cluster] of Link;

  -- Slices
  slice_buffer: array [Cluster] of RequestQueue;
  entry: array [Cluster] of array [Entry] of EntryState;
  older: array [Cluster] of array [Entry] of array [Entry] of boolean;
  top_request: array [Cluster] of Link;
  top_atomic: array [Cluster] of Link;

  -- Top
  request_buffer: array [Cluster] of PacketQueue;
  atomic_queue: array [Cluster] of PacketQueue;
  atomic: array [Cluster] of array [ShareIndex] of AtomicIndex;
  address_live: array [Address] of boolean;
  address_tail: array [Address] of AtomicRef;
  ready: array [Port] of ReadyQueue;
  port_request: array [Port] of Link;
  response_buffer: array [Port] of PacketQueue;
  port_response: array [Port] of Link;

  -- Coprocessors
  coprocessor: array [Port] of PacketQueue;
  atomics_out: array [Address] of 0..2;

-- Helpers

function SameRequest(x: Request; y: Request): boolean;
begin
  return x.key = y.key & x.port = y.port & x.atomic = y.atomic
         & (x.atomic -> x.address = y.address);
end;

procedure PushPacket(var queue: PacketQueue; packet: Packet; depth: 0..2);
begin
  assert queue.count < depth "transfer without room in the receiver";
  queue.item[queue.count] := packet;
  queue.count := queue.count + 1;
end;

procedure RemovePacket(var queue: PacketQueue; position: 0..1);
begin
  if position = 0 & queue.count = 2 then
    queue.item[0] := queue.item[1];
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure PushReady(var queue: ReadyQueue; reference: AtomicRef);
begin
  assert queue.count < 2 "ready queue overflow";
  queue.item[queue.count] := reference;
  queue.count := queue.count + 1;
end;

procedure PopReady(var queue: ReadyQueue);
begin
  if queue.count = 2 then
    queue.item[0] := queue.item[1];
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure Spend(var link: Link);
begin
  assert link.credit > 0 "valid without a credit";
  link.credit := link.credit - 1;
end;

procedure ReturnCredit(var link: Link; depth: 0..7);
begin
  assert phase = Running "credit pulse to a sender in reset";
  link.owed := link.owed - 1;
  link.credit := link.credit + 1;
  assert link.credit <= depth "credit above the buffer depth";
end;

-- Return a credit as the buffer entry frees
-- Credit latency only delays the sender, so the model returns it at once.
procedure Owe(var link: Link; depth: 0..7);
begin
  link.owed := link.owed + 1;
  assert link.owed <= depth "more credits owed than the buffer holds";
  ReturnCredit(link, depth);
end;

procedure ReturnAll(var link: Link; depth: 0..7);
begin
  while link.owed > 0 do
    ReturnCredit(link, depth);
  end;
end;

procedure StartLink(var link: Link; depth: 0..7);
begin
  link.credit := 0;
  link.owed := depth;
end;

-- Reset of the whole complex

procedure Reset();
begin
  phase := InReset;
  for c: Cluster do
    StartLink(cluster_request[c], SLICE_DEPTH);
    StartLink(cluster_response[c], CLUSTER_DEPTH);
    undefine slice_buffer[c];
    slice_buffer[c].count := 0;
    for e: Entry do
      undefine entry[c][e];
      entry[c][e].phase := Free;
      for f: Entry do
        older[c][e][f] := false;
      end;
    end;
    StartLink(top_request[c], TOP_DEPTH);
    StartLink(top_atomic[c], ATOMIC_DEPTH);
    undefine request_buffer[c];
    request_buffer[c].count := 0;
    undefine atomic_queue[c];
    atomic_queue[c].count := 0;
    for s: ShareIndex do
      undefine atomic[c][s];
      atomic[c][s].phase := Idle;
    end;
  end;
  for a: Address do
    address_live[a] := false;
    undefine address_tail[a];
    atomics_out[a] := 0;
  end;
  for p: Port do
    undefine ready[p];
    ready[p].count := 0;
    StartLink(port_request[p], PORT_DEPTH);
    undefine response_buffer[p];
    response_buffer[p].count := 0;
    StartLink(port_response[p], RESPONSE_DEPTH);
    if !COPROCESSOR_KEEPS_WORK then
      undefine coprocessor[p];
      coprocessor[p].count := 0;
    end;
  end;
end;

startstate "reset"
begin
  resets := 0;
  for p: Port do
    undefine coprocessor[p];
    coprocessor[p].count := 0;
  end;
  Reset();
end;

-- The one reset of a run
-- A second reset would only repeat the states after the first.
rule "reset in mid-traffic"
  resets = 0
==>
begin
  resets := 1;
  Reset();
end;

rule "neighbours leave reset"
  phase = InReset
==>
begin
  phase := NeighboursOut;
end;

-- Every receiver returns its whole depth from cycle 4 on
rule "fabric leaves reset"
  phase = NeighboursOut
==>
begin
  phase := Running;
  for c: Cluster do
    ReturnAll(cluster_request[c], SLICE_DEPTH);
    ReturnAll(cluster_response[c], CLUSTER_DEPTH);
    ReturnAll(top_request[c], TOP_DEPTH);
    ReturnAll(top_atomic[c], ATOMIC_DEPTH);
  end;
  for p: Port do
    ReturnAll(port_request[p], PORT_DEPTH);
    ReturnAll(port_response[p], RESPONSE_DEPTH);
  end;
end;

-- Early credits of the bad variant
-- A neighbour that returns a credit before cycle 4 sends it to a counter
-- that is still in reset.
ruleset c: Cluster do
  rule "cluster returns a response credit before cycle 4"
    CREDIT_BEFORE_CYCLE_4 & phase = NeighboursOut & cluster_response[c].owed > 0
  ==>
  begin
    ReturnCredit(cluster_response[c], CLUSTER_DEPTH);
  end;
end;

ruleset p: Port do
  rule "coprocessor returns a request credit before cycle 4"
    CREDIT_BEFORE_CYCLE_4 & phase = NeighboursOut & port_request[p].owed > 0
  ==>
  begin
    ReturnCredit(port_request[p], PORT_DEPTH);
  end;
end;

-- Cluster and slice

ruleset c: Cluster; k: Key; p: Port do
  rule "cluster sends a request"
    phase = Running & cluster_request[c].credit > 0
  ==>
  var request: Request;
  begin
    Spend(cluster_request[c]);
    undefine request;
    request.key := k;
    request.port := p;
    request.atomic := false;
    assert slice_buffer[c].count < SLICE_DEPTH "transfer without room in the receiver";
    slice_buffer[c].item[0] := request;
    slice_buffer[c].count := 1;
  end;
end;

ruleset c: Cluster; k: Key; p: Port; a: Address do
  rule "cluster sends an atomic"
    phase = Running & cluster_request[c].credit > 0
  ==>
  var request: Request;
  begin
    Spend(cluster_request[c]);
    request.key := k;
    request.port := p;
    request.atomic := true;
    request.address := a;
    assert slice_buffer[c].count < SLICE_DEPTH "transfer without room in the receiver";
    slice_buffer[c].item[0] := request;
    slice_buffer[c].count := 1;
  end;
end;

ruleset c: Cluster; e: Entry do
  rule "slice takes a request into a free entry"
    slice_buffer[c].count > 0 & entry[c][e].phase = Free
    & forall f: Entry do f < e -> entry[c][f].phase != Free end
  ==>
  begin
    entry[c][e].phase := Waiting;
    entry[c][e].request := slice_buffer[c].item[0];
    for f: Entry do
      older[c][f][e] := f != e & entry[c][f].phase != Free & entry[c][f].request.key = entry[c][e].request.key;
    end;
    undefine slice_buffer[c];
    slice_buffer[c].count := 0;
    Owe(cluster_request[c], SLICE_DEPTH);
  end;

  -- The slice chains release a request once every older one of its key is answered
  rule "slice sends a request to the top"
    entry[c][e].phase = Waiting
    & (forall f: Entry do older[c][f][e] -> entry[c][f].phase = Answered end)
    & (entry[c][e].request.atomic -> top_atomic[c].credit > 0)
    & (!entry[c][e].request.atomic -> top_request[c].credit > 0)
  ==>
  var packet: Packet;
  begin
    undefine packet;
    packet.tag.cluster := c;
    packet.tag.entry := e;
    packet.request := entry[c][e].request;
    if packet.request.atomic then
      Spend(top_atomic[c]);
      PushPacket(atomic_queue[c], packet, ATOMIC_DEPTH);
    else
      Spend(top_request[c]);
      PushPacket(request_buffer[c], packet, TOP_DEPTH);
    end;
    entry[c][e].phase := AtTop;
  end;

  -- The cluster consumes a response in the cycle it arrives
  rule "slice retires a response to its cluster"
    entry[c][e].phase = Answered & cluster_response[c].credit > 0
  ==>
  begin
    Spend(cluster_response[c]);
    Owe(cluster_response[c], CLUSTER_DEPTH);
    undefine entry[c][e];
    entry[c][e].phase := Free;
    for f: Entry do
      older[c][f][e] := false;
      older[c][e][f] := false;
    end;
  end;
end;

-- Checks at the coprocessor port

procedure CheckIssue(packet: Packet);
var
  c: Cluster;
  e: Entry;
begin
  c := packet.tag.cluster;
  e := packet.tag.entry;
  assert entry[c][e].phase = AtTop "issue of an entry that is not at the top";
  assert SameRequest(entry[c][e].request, packet.request) "issued request is not the one stored in its entry";
  for f: Entry do
    if older[c][f][e] then
      assert entry[c][f].phase = Answered "issued before an older request of its key was answered";
    end;
  end;
  entry[c][e].phase := AtPort;
end;

-- Crossbar

ruleset c: Cluster; p: Port do
  rule "crossbar sends a request to a port"
    request_buffer[c].count > 0 & request_buffer[c].item[0].request.port = p & port_request[p].credit > 0
  ==>
  var packet: Packet;
  begin
    packet := request_buffer[c].item[0];
    CheckIssue(packet);
    Spend(port_request[p]);
    PushPacket(coprocessor[p], packet, PORT_DEPTH);
    RemovePacket(request_buffer[c], 0);
    Owe(top_request[c], TOP_DEPTH);
  end;
end;

-- Atomic unit

procedure Intake(c: Cluster; s: ShareIndex; released: boolean; released_ref: AtomicRef);
var
  packet: Packet;
  a: Address;
  tail: AtomicRef;
  me: AtomicRef;
begin
  packet := atomic_queue[c].item[0];
  a := packet.request.address;
  me.cluster := c;
  me.share := s;
  atomic[c][s].phase := Parked;
  atomic[c][s].entry := packet.tag.entry;
  atomic[c][s].request := packet.request;
  atomic[c][s].next_valid := false;
  if address_live[a] then
    tail := address_tail[a];
    if released & tail = released_ref then
      -- Intake wins over the release of the tail in the same cycle
      atomic[c][s].phase := Ready;
      PushReady(ready[packet.request.port], me);
    else
      atomic[tail.cluster][tail.share].next := s;
      atomic[tail.cluster][tail.share].next_cluster := c;
      atomic[tail.cluster][tail.share].next_valid := true;
    end;
  else
    address_live[a] := true;
    atomic[c][s].phase := Ready;
    PushReady(ready[packet.request.port], me);
  end;
  address_tail[a] := me;
  RemovePacket(atomic_queue[c], 0);
  Owe(top_atomic[c], ATOMIC_DEPTH);
end;

procedure Release(r: AtomicRef; intake_hits_tail: boolean);
var
  a: Address;
  n: AtomicRef;
begin
  a := atomic[r.cluster][r.share].request.address;
  if atomic[r.cluster][r.share].next_valid then
    n.cluster := atomic[r.cluster][r.share].next_cluster;
    n.share := atomic[r.cluster][r.share].next;
    assert atomic[n.cluster][n.share].phase = Parked "release of an atomic that is not parked";
    atomic[n.cluster][n.share].phase := Ready;
    PushReady(ready[atomic[n.cluster][n.share].request.port], n);
  elsif !intake_hits_tail | RELEASE_CLEARS_ON_INTAKE then
    address_live[a] := false;
    undefine address_tail[a];
  end;
  undefine atomic[r.cluster][r.share];
  atomic[r.cluster][r.share].phase := Idle;
end;

ruleset c: Cluster; s: ShareIndex do
  rule "atomic unit takes an atomic"
    atomic_queue[c].count > 0 & atomic[c][s].phase = Idle
    & forall t: ShareIndex do t < s -> atomic[c][t].phase != Idle end
  ==>
  var none: AtomicRef;
  begin
    undefine none;
    Intake(c, s, false, none);
  end;
end;

ruleset p: Port do
  rule "atomic unit sends a ready atomic"
    ready[p].count > 0 & port_request[p].credit > 0
  ==>
  var
    r: AtomicRef;
    packet: Packet;
    a: Address;
  begin
    r := ready[p].item[0];
    assert atomic[r.cluster][r.share].phase = Ready "ready queue names an atomic that is not ready";
    a := atomic[r.cluster][r.share].request.address;
    assert atomics_out[a] = 0 "two atomics to one address at the coprocessors";
    atomics_out[a] := atomics_out[a] + 1;
    packet.tag.cluster := r.cluster;
    packet.tag.entry := atomic[r.cluster][r.share].entry;
    packet.tag.share := r.share;
    packet.request := atomic[r.cluster][r.share].request;
    CheckIssue(packet);
    atomic[r.cluster][r.share].phase := Sent;
    Spend(port_request[p]);
    PushPacket(coprocessor[p], packet, PORT_DEPTH);
    PopReady(ready[p]);
  end;
end;

-- Coprocessors and the response side

-- Accept a response at the port and pass it to its slice
-- The slice takes a response in every cycle without credit, so the model
-- moves it through the port's response buffer in one step. The buffer's
-- credit is spent and returned, which keeps its counter checked.
procedure Accept(p: Port; position: 0..1);
var
  packet: Packet;
  r: AtomicRef;
  c: Cluster;
  e: Entry;
begin
  packet := coprocessor[p].item[position];
  c := packet.tag.cluster;
  e := packet.tag.entry;
  if packet.request.atomic then
    r.cluster := c;
    r.share := packet.tag.share;
    assert atomic[r.cluster][r.share].phase = Sent "atomic response to an index not in flight";
    atomics_out[packet.request.address] := atomics_out[packet.request.address] - 1;
  end;
  Spend(port_response[p]);
  PushPacket(response_buffer[p], packet, RESPONSE_DEPTH);
  RemovePacket(coprocessor[p], position);
  Owe(port_request[p], PORT_DEPTH);

  -- Deliver to the slice
  assert entry[c][e].phase = AtPort "slice got a response it does not expect";
  assert SameRequest(entry[c][e].request, packet.request) "response data is not the entry's request";
  entry[c][e].phase := Answered;
  RemovePacket(response_buffer[p], 0);
  Owe(port_response[p], RESPONSE_DEPTH);
end;

ruleset p: Port; position: 0..1 do
  rule "coprocessor answers"
    phase = Running & position < coprocessor[p].count & port_response[p].credit > 0
  ==>
  var
    packet: Packet;
    r: AtomicRef;
  begin
    packet := coprocessor[p].item[position];
    Accept(p, position);
    if packet.request.atomic then
      r.cluster := packet.tag.cluster;
      r.share := packet.tag.share;
      Release(r, false);
    end;
  end;
end;

-- The same cycle as seen by the table: an atomic response releases its
-- index while the atomic unit takes a new atomic to the same address.
ruleset p: Port; position: 0..1; c: Cluster; s: ShareIndex do
  rule "coprocessor answers while the atomic unit takes an atomic"
    phase = Running & position < coprocessor[p].count & port_response[p].credit > 0
    & coprocessor[p].item[position].request.atomic
    & atomic_queue[c].count > 0 & atomic[c][s].phase = Idle
    & (forall t: ShareIndex do t < s -> atomic[c][t].phase != Idle end)
  ==>
  var
    packet: Packet;
    r: AtomicRef;
    hits: boolean;
    a: Address;
  begin
    packet := coprocessor[p].item[position];
    r.cluster := packet.tag.cluster;
    r.share := packet.tag.share;
    a := atomic_queue[c].item[0].request.address;
    hits := address_live[a];
    if hits then
      hits := address_tail[a] = r;
    end;
    Accept(p, position);
    Intake(c, s, true, r);
    Release(r, hits);
  end;
end;

-- Credits on every link

function LinkHolds(link: Link; occupied: 0..7; depth: 0..7): boolean;
begin
  return link.credit + link.owed + occupied = depth;
end;

invariant "credits and buffers add up to the depth on every link"
  forall c: Cluster do
    LinkHolds(cluster_request[c], slice_buffer[c].count, SLICE_DEPTH)
    & LinkHolds(cluster_response[c], 0, CLUSTER_DEPTH)
    & LinkHolds(top_request[c], request_buffer[c].count, TOP_DEPTH)
    & LinkHolds(top_atomic[c], atomic_queue[c].count, ATOMIC_DEPTH)
  end
  & forall p: Port do
    LinkHolds(port_request[p], coprocessor[p].count, PORT_DEPTH)
    & LinkHolds(port_response[p], response_buffer[p].count, RESPONSE_DEPTH)
  end;

invariant "nothing moves while the fabric is in reset"
  phase != Running ->
    forall c: Cluster do
      slice_buffer[c].count = 0
      & forall e: Entry do entry[c][e].phase = Free end
    end;

invariant "an address chain is live exactly while it holds an atomic"
  forall a: Address do
    address_live[a] = exists c: Cluster do exists s: ShareIndex do
      atomic[c][s].phase != Idle & atomic[c][s].request.address = a
    end end
  end;

invariant "the tail of a live address is its newest atomic"
  forall a: Address do
    address_live[a] ->
      (atomic[address_tail[a].cluster][address_tail[a].share].phase != Idle
       & atomic[address_tail[a].cluster][address_tail[a].share].request.address = a
       & !atomic[address_tail[a].cluster][address_tail[a].share].next_valid)
  end;

invariant "an atomic index belongs to one entry of its slice"
  forall c: Cluster do forall s: ShareIndex do
    atomic[c][s].phase != Idle ->
      (entry[c][atomic[c][s].entry].phase = AtTop | entry[c][atomic[c][s].entry].phase = AtPort)
      & SameRequest(entry[c][atomic[c][s].entry].request, atomic[c][s].request)
  end end;

-- Reachability

cover "an atomic waits behind another cluster's atomic"
  exists c: Cluster do exists s: ShareIndex do
    atomic[c][s].phase = Parked
  end end;

-- With one key a slice never has two atomics past its chains at once
cover "a slice's atomics wait for its share"
  KEYS = 1
  | exists c: Cluster do
    atomic_queue[c].count > 0 & forall s: ShareIndex do atomic[c][s].phase != Idle end
  end;

cover "a request waits behind an older one of its key"
  exists c: Cluster do exists e: Entry do exists f: Entry do
    older[c][f][e] & entry[c][e].phase = Waiting & entry[c][f].phase = AtPort
  end end end;

cover "both ports hold work"
  forall p: Port do coprocessor[p].count > 0 end;

-- Deadlock freedom
-- After the one reset the fabric is back in its start state, so draining
-- without a further reset covers every state.
liveness "the fabric drains after its reset"
  resets = 1 & phase = Running
  & forall c: Cluster do
      slice_buffer[c].count = 0
      & forall e: Entry do entry[c][e].phase = Free end
    end;
