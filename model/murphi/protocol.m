-- Camas-EVS message-level protocol model

const
  SLICES: 1;
  QUEUES: 2;
  PORTS: 2;
  CONSUMERS: 2;
  FLOWS: 2;

  -- sizes and shares
  RING_SLOTS: 2;
  PORT_CREDITS: 2;
  FIFO_DEPTH: 1;
  ROB_SLOTS: 2;
  ROB_SHARE: 2;
  RELEASE_SHARE: 1;
  MAX_SHARE: 2;
  HISTORY_DEPTH: 3;

  -- pick and completion numbers
  NUMBER_MOD: 3;

  -- 0 is the design as specified. 1 writes the pick number before the
  -- increment into the flow map, 2 retires into a full release register.
  MUTATION: 0;

type
  SliceId: 0..SLICES - 1;
  SourceId: 0..SLICES;
  QueueId: 0..QUEUES - 1;
  PortId: 0..PORTS - 1;
  ConsumerId: 0..CONSUMERS - 1;
  FlowId: 0..FLOWS - 1;
  Number: 0..NUMBER_MOD - 1;
  Sequence: 0..ROB_SHARE;
  Kind: enum {PARALLEL, ATOMIC, ORDERED, RELEASE};

  RingIndex: 0..RING_SLOTS - 1;
  RingCount: 0..RING_SLOTS;
  FifoIndex: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  RobIndex: 0..ROB_SLOTS - 1;
  RobCount: 0..ROB_SLOTS;
  HistoryIndex: 0..HISTORY_DEPTH - 1;
  HistoryCount: 0..HISTORY_DEPTH;

  -- Fields that no longer matter are undefined. A sequence number is kept
  -- relative to the next one that its queue must release.
  Entry: record
    queue: QueueId;
    kind: Kind;
    flow: FlowId;
    sequence: Sequence;
    consumer: ConsumerId;
  end;

  -- Source SLICES stands for the release register
  HistoryEntry: record
    source: SourceId;
    slot: RobIndex;
    queue: QueueId;
    kind: Kind;
    flow: FlowId;
  end;

  -- Pick numbers are kept relative to the completion number of their
  -- consumer, which the window rule allows because it uses only differences
  FlowWord: record
    consumer: ConsumerId;
    number: Number;
  end;

  Slice: record
    -- pick number of each consumer, equal to its count in flight
    pick: array [ConsumerId] of 0..MAX_SHARE;
    flow_map: array [FlowId] of FlowWord;
    fifo_credits: FifoCount;
    rob_credits: 0..ROB_SHARE;
  end;

  RobSlot: record
    done: boolean;
    entry: Entry;
    source: SliceId;
  end;

var
  -- queue types, fixed by the start state
  queue_kind: array [QueueId] of Kind;

  -- set while the producers hold back so that the block drains
  draining: boolean;

  -- producers
  credits: array [QueueId] of 0..PORT_CREDITS;

  -- slices
  ring: array [QueueId] of record
    count: RingCount;
    item: array [RingIndex] of Entry;
  end;
  sequence: array [QueueId] of 0..ROB_SHARE + 1;
  slice: array [SliceId] of Slice;

  -- delivery partition
  fifo: array [SliceId] of record
    count: FifoCount;
    item: array [FifoIndex] of Entry;
  end;
  history: array [ConsumerId] of record
    count: HistoryCount;
    item: array [HistoryIndex] of HistoryEntry;
  end;
  releases: array [ConsumerId] of 0..RELEASE_SHARE;
  rob: record
    head: RobIndex;
    count: RobCount;
    slot: array [RobIndex] of RobSlot;
  end;
  release: record
    valid: boolean;
    entry: Entry;
  end;

  -- consumers, deliveries that still owe a token
  consumer: array [ConsumerId] of record
    count: HistoryCount;
    item: array [HistoryIndex] of Entry;
  end;

  -- messages on their way
  completion_msgs: array [SliceId] of array [ConsumerId] of 0..MAX_SHARE;
  fifo_credit_msgs: array [SliceId] of FifoCount;
  rob_credit_msgs: array [SliceId] of 0..ROB_SHARE;
  credit_msgs: array [PortId] of array [QueueId] of 0..PORT_CREDITS;

-- Configuration

-- Queue type pairs: both parallel, or each atomic or ordered. A parallel
-- entry follows the rules of an ordered one less the reorder credit, so the
-- pairs that mix it with the other types are left out.
function configured_kind(pair: 0..4; q: QueueId): Kind;
begin
  if pair = 0 then
    return PARALLEL;
  elsif pair = 1 | (pair = 2 & q = 0) | (pair = 3 & q = 1) then
    return ATOMIC;
  end;
  return ORDERED;
end;

function slice_of(q: QueueId): SliceId;
begin
  return q % SLICES;
end;

function port_of(q: QueueId): PortId;
begin
  return q % PORTS;
end;

function successor_of(q: QueueId): ConsumerId;
begin
  return (q + 1) % CONSUMERS;
end;

-- Consumer 0 takes two entries from a slice, consumer 1 one
function share_of(c: ConsumerId): 1..MAX_SHARE;
begin
  if c = 0 then
    return MAX_SHARE;
  end;
  return 1;
end;

-- The history list holds exactly the shares, so it never fills
function history_limit(c: ConsumerId): HistoryCount;
begin
  return share_of(c) * SLICES + RELEASE_SHARE;
end;

-- Two flows and any flow map content are used only where both queues are
-- atomic, and one flow elsewhere, to bound the state count
function two_atomic_queues(): boolean;
begin
  return queue_kind[0] = ATOMIC & queue_kind[1] = ATOMIC;
end;

-- Pick rules

function in_flight(s: SliceId; c: ConsumerId): 0..MAX_SHARE;
begin
  return slice[s].pick[c];
end;

function pinned(s: SliceId; f: FlowId): boolean;
begin
  return slice[s].flow_map[f].number > 0 & slice[s].flow_map[f].number <= in_flight(s, slice[s].flow_map[f].consumer);
end;

function eligible(q: QueueId; c: ConsumerId): boolean;
var
  s: SliceId;
begin
  s := slice_of(q);
  if ring[q].count = 0 | in_flight(s, c) >= share_of(c) | slice[s].fifo_credits = 0 then
    return false;
  end;
  if ring[q].item[0].kind = ORDERED & slice[s].rob_credits = 0 then
    return false;
  end;
  if ring[q].item[0].kind = ATOMIC then
    return !pinned(s, ring[q].item[0].flow) | slice[s].flow_map[ring[q].item[0].flow].consumer = c;
  end;
  return true;
end;

-- One pass over every entry that has been picked, checking ownership and
-- every credit loop
function census(): boolean;
var
  owned: array [SliceId] of array [FlowId] of boolean;
  owner: array [SliceId] of array [FlowId] of ConsumerId;
  held: array [QueueId] of FifoCount;
  picked: array [SliceId] of array [ConsumerId] of 0..FIFO_DEPTH + HISTORY_DEPTH;
  reorder: array [SliceId] of 0..FIFO_DEPTH + ROB_SLOTS;
  waiting: RobCount;
  owing: 0..CONSUMERS * HISTORY_DEPTH;
  owed_releases: HistoryCount;
  s: SliceId;
begin
  for q: QueueId do
    held[q] := 0;
  end;
  for t: SliceId do
    reorder[t] := 0;
    for c: ConsumerId do
      picked[t][c] := 0;
    end;
    for f: FlowId do
      owned[t][f] := false;
      owner[t][f] := 0;
    end;
  end;
  waiting := 0;
  owing := 0;

  -- picked entries on their way to the merge
  for t: SliceId do
    for i: FifoIndex do
      if i < fifo[t].count then
        alias e: fifo[t].item[i] do
          held[e.queue] := held[e.queue] + 1;
          picked[t][e.consumer] := picked[t][e.consumer] + 1;
          if e.kind = ORDERED then
            reorder[t] := reorder[t] + 1;
          end;
          if e.kind = ATOMIC then
            assert "atomic flow in flight at two consumers" !owned[t][e.flow] | owner[t][e.flow] = e.consumer;
            owned[t][e.flow] := true;
            owner[t][e.flow] := e.consumer;
          end;
        end;
      end;
    end;
  end;

  -- deliveries that owe a token
  for c: ConsumerId do
    owed_releases := 0;
    for i: HistoryIndex do
      if i < consumer[c].count then
        alias e: consumer[c].item[i] do
          s := slice_of(e.queue);
          if e.kind = RELEASE then
            owed_releases := owed_releases + 1;
          else
            picked[s][c] := picked[s][c] + 1;
          end;
          if e.kind = ORDERED then
            owing := owing + 1;
          end;
          if e.kind = ATOMIC then
            assert "atomic flow in flight at two consumers" !owned[s][e.flow] | owner[s][e.flow] = c;
            owned[s][e.flow] := true;
            owner[s][e.flow] := c;
          end;
        end;
      end;
    end;
    assert "history list follows the consumer" history[c].count = consumer[c].count;
    assert "release count balances" releases[c] = owed_releases;
  end;

  -- reorder slots
  for i: RobIndex do
    if i < rob.count then
      alias slot: rob.slot[(rob.head + i) % ROB_SLOTS] do
        reorder[slot.source] := reorder[slot.source] + 1;
        if !slot.done then
          waiting := waiting + 1;
        end;
      end;
    end;
  end;
  assert "reorder slots wait for their completions" waiting = owing;

  for q: QueueId do
    assert "producer credits balance"
      credits[q] + ring[q].count + held[q] + credit_msgs[port_of(q)][q] = PORT_CREDITS;
  end;
  for t: SliceId do
    assert "FIFO credits balance" slice[t].fifo_credits + fifo[t].count + fifo_credit_msgs[t] = FIFO_DEPTH;
    assert "reorder credits balance" slice[t].rob_credits + reorder[t] + rob_credit_msgs[t] = ROB_SHARE;
    for c: ConsumerId do
      assert "in-flight count balances" in_flight(t, c) = picked[t][c] + completion_msgs[t][c];
    end;
  end;
  return true;
end;

function flow_in_flight(s: SliceId; f: FlowId): boolean;
begin
  for i: FifoIndex do
    if i < fifo[s].count & fifo[s].item[i].kind = ATOMIC & fifo[s].item[i].flow = f then
      return true;
    end;
  end;
  for c: ConsumerId do
    for i: HistoryIndex do
      if i < consumer[c].count & consumer[c].item[i].kind = ATOMIC & consumer[c].item[i].flow = f & slice_of(consumer[c].item[i].queue) = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Nothing is held or on its way, and every credit is back home
function drained(): boolean;
begin
  return rob.count = 0
       & !release.valid
       & (forall q: QueueId do
            ring[q].count = 0 & credits[q] = PORT_CREDITS & sequence[q] = 0
            & forall p: PortId do credit_msgs[p][q] = 0 end
          end)
       & (forall s: SliceId do
            fifo[s].count = 0 & fifo_credit_msgs[s] = 0 & rob_credit_msgs[s] = 0
            & slice[s].fifo_credits = FIFO_DEPTH & slice[s].rob_credits = ROB_SHARE
            & forall c: ConsumerId do in_flight(s, c) = 0 & completion_msgs[s][c] = 0 end
          end)
       & (forall c: ConsumerId do consumer[c].count = 0 & history[c].count = 0 & releases[c] = 0 end);
end;

-- Merge steps

-- Move every sequence number of queue q down after a release
procedure renumber(q: QueueId);
begin
  assert "stamp counter underflow" sequence[q] > 0;
  sequence[q] := sequence[q] - 1;
  for s: SliceId do
    for i: FifoIndex do
      if i < fifo[s].count & fifo[s].item[i].queue = q & fifo[s].item[i].kind = ORDERED then
        fifo[s].item[i].sequence := fifo[s].item[i].sequence - 1;
      end;
    end;
  end;
  for i: RobIndex do
    if i < rob.count & rob.slot[(rob.head + i) % ROB_SLOTS].entry.queue = q then
      rob.slot[(rob.head + i) % ROB_SLOTS].entry.sequence := rob.slot[(rob.head + i) % ROB_SLOTS].entry.sequence - 1;
    end;
  end;
end;

procedure deliver(c: ConsumerId; e: Entry; h: HistoryEntry);
begin
  assert "history list overflow" history[c].count < history_limit(c);
  history[c].item[history[c].count] := h;
  history[c].count := history[c].count + 1;

  -- the consumer keeps what its token will carry
  consumer[c].item[consumer[c].count] := e;
  undefine consumer[c].item[consumer[c].count].sequence;
  undefine consumer[c].item[consumer[c].count].consumer;
  consumer[c].count := consumer[c].count + 1;
end;

-- Start states, one for every pair of queue types and flow map content.
-- Macro contents are never reset, so a core reset returns to one of them too.

ruleset pair: 0..4; consumer0: ConsumerId; number0: Number; consumer1: ConsumerId; number1: Number do
startstate "reset"
begin
  assert QUEUES = 2 & FLOWS = 2;
  for q: QueueId do
    queue_kind[q] := configured_kind(pair, q);
  end;

  for s: SliceId do
    for c: ConsumerId do
      slice[s].pick[c] := 0;
      completion_msgs[s][c] := 0;
    end;
    slice[s].flow_map[0].consumer := consumer0;
    slice[s].flow_map[0].number := number0;
    slice[s].flow_map[1].consumer := consumer1;
    slice[s].flow_map[1].number := number1;

    -- start from any flow map only where both queues are atomic
    if !two_atomic_queues() then
      slice[s].flow_map[0].consumer := 0;
      slice[s].flow_map[0].number := 0;
      undefine slice[s].flow_map[1];
    end;
    slice[s].fifo_credits := FIFO_DEPTH;
    slice[s].rob_credits := ROB_SHARE;
    fifo[s].count := 0;
    undefine fifo[s].item;
    fifo_credit_msgs[s] := 0;
    rob_credit_msgs[s] := 0;
  end;

  for q: QueueId do
    credits[q] := PORT_CREDITS;
    ring[q].count := 0;
    undefine ring[q].item;
    sequence[q] := 0;
    for p: PortId do
      credit_msgs[p][q] := 0;
    end;
  end;

  for c: ConsumerId do
    history[c].count := 0;
    undefine history[c].item;
    consumer[c].count := 0;
    undefine consumer[c].item;
    releases[c] := 0;
  end;

  rob.head := 0;
  rob.count := 0;
  undefine rob.slot;
  release.valid := false;
  undefine release.entry;
  draining := false;
end;
end;

-- Producers

-- Once the producers stop, every rule moves an entry or a message one step
-- further on a finite path, so the run ends. A state with no rule enabled
-- before the block has drained is reported as a deadlock.
rule "producers stop"
  !draining
==>
begin
  draining := true;
end;

rule "producers restart"
  draining & drained()
==>
begin
  draining := false;
end;

ruleset q: QueueId; f: FlowId do
rule "enqueue"
  !draining & credits[q] > 0 & (f = 0 | two_atomic_queues())
==>
var
  e: Entry;
begin
  assert "enqueue to a full ring" ring[q].count < RING_SLOTS;
  undefine e;
  e.queue := q;
  e.kind := queue_kind[q];
  if e.kind = ATOMIC then
    e.flow := f;
  end;
  ring[q].item[ring[q].count] := e;
  ring[q].count := ring[q].count + 1;
  credits[q] := credits[q] - 1;
end;
end;

ruleset p: PortId; q: QueueId do
rule "producer takes a credit"
  credit_msgs[p][q] > 0
==>
begin
  credit_msgs[p][q] := credit_msgs[p][q] - 1;
  assert "credit for a port that does not feed the queue" p = port_of(q);
  assert "credit for a port that owes none" credits[q] < PORT_CREDITS;
  credits[q] := credits[q] + 1;
end;
end;

-- Slice

ruleset q: QueueId; c: ConsumerId do
rule "pick"
  eligible(q, c)
==>
var
  s: SliceId;
  e: Entry;
begin
  s := slice_of(q);
  e := ring[q].item[0];
  for i: RingIndex do
    if i + 1 < ring[q].count then
      ring[q].item[i] := ring[q].item[i + 1];
    end;
  end;
  undefine ring[q].item[ring[q].count - 1];
  ring[q].count := ring[q].count - 1;

  e.consumer := c;
  slice[s].pick[c] := slice[s].pick[c] + 1;
  slice[s].fifo_credits := slice[s].fifo_credits - 1;

  -- pin the flow with the number of this pick
  if e.kind = ATOMIC then
    slice[s].flow_map[e.flow].consumer := c;
    if MUTATION = 1 then
      slice[s].flow_map[e.flow].number := slice[s].pick[c] - 1;
    else
      slice[s].flow_map[e.flow].number := slice[s].pick[c];
    end;
  end;

  -- stamp an ordered entry
  if e.kind = ORDERED then
    e.sequence := sequence[q];
    sequence[q] := sequence[q] + 1;
    slice[s].rob_credits := slice[s].rob_credits - 1;
  end;

  assert "slice FIFO overflow" fifo[s].count < FIFO_DEPTH;
  fifo[s].item[fifo[s].count] := e;
  fifo[s].count := fifo[s].count + 1;
end;
end;

ruleset s: SliceId; c: ConsumerId do
rule "slice takes a completion"
  completion_msgs[s][c] > 0
==>
begin
  completion_msgs[s][c] := completion_msgs[s][c] - 1;
  assert "completion for a consumer with nothing in flight" in_flight(s, c) > 0;

  -- advance the completion number, which moves every number of this consumer down
  slice[s].pick[c] := slice[s].pick[c] - 1;
  for f: FlowId do
    if !isundefined(slice[s].flow_map[f].consumer) & slice[s].flow_map[f].consumer = c then
      slice[s].flow_map[f].number := (slice[s].flow_map[f].number + NUMBER_MOD - 1) % NUMBER_MOD;
    end;
  end;
end;
end;

ruleset s: SliceId do
rule "slice takes a FIFO credit"
  fifo_credit_msgs[s] > 0
==>
begin
  fifo_credit_msgs[s] := fifo_credit_msgs[s] - 1;
  assert "FIFO credit beyond the FIFO depth" slice[s].fifo_credits < FIFO_DEPTH;
  slice[s].fifo_credits := slice[s].fifo_credits + 1;
end;

rule "slice takes a reorder credit"
  rob_credit_msgs[s] > 0
==>
begin
  rob_credit_msgs[s] := rob_credit_msgs[s] - 1;
  assert "reorder credit beyond the share" slice[s].rob_credits < ROB_SHARE;
  slice[s].rob_credits := slice[s].rob_credits + 1;
end;
end;

-- Delivery merge

ruleset s: SliceId do
rule "merge a slice entry"
  fifo[s].count > 0
  & history[fifo[s].item[0].consumer].count < history_limit(fifo[s].item[0].consumer)
  & (fifo[s].item[0].kind != ORDERED | rob.count < ROB_SLOTS)
==>
var
  e: Entry;
  h: HistoryEntry;
  tail: RobIndex;
begin
  e := fifo[s].item[0];
  for i: FifoIndex do
    if i + 1 < fifo[s].count then
      fifo[s].item[i] := fifo[s].item[i + 1];
    end;
  end;
  undefine fifo[s].item[fifo[s].count - 1];
  fifo[s].count := fifo[s].count - 1;

  undefine h;
  h.source := s;
  h.queue := e.queue;
  h.kind := e.kind;
  if e.kind = ATOMIC then
    h.flow := e.flow;
  end;

  -- take the reorder slot at the tail
  if e.kind = ORDERED then
    tail := (rob.head + rob.count) % ROB_SLOTS;
    h.slot := tail;
    rob.slot[tail].done := false;
    rob.slot[tail].entry := e;
    rob.slot[tail].source := s;
    undefine rob.slot[tail].entry.consumer;
    rob.count := rob.count + 1;
  end;

  -- return the producer and FIFO credits
  credit_msgs[port_of(e.queue)][e.queue] := credit_msgs[port_of(e.queue)][e.queue] + 1;
  fifo_credit_msgs[s] := fifo_credit_msgs[s] + 1;

  deliver(e.consumer, e, h);
end;
end;

rule "merge the release register"
  release.valid
  & releases[successor_of(release.entry.queue)] < RELEASE_SHARE
  & history[successor_of(release.entry.queue)].count < history_limit(successor_of(release.entry.queue))
==>
var
  e: Entry;
  h: HistoryEntry;
  c: ConsumerId;
begin
  e := release.entry;
  c := successor_of(e.queue);
  release.valid := false;
  undefine release.entry;

  assert "release out of sequence order or twice" e.sequence = 0;
  renumber(e.queue);

  e.kind := RELEASE;
  undefine h;
  h.source := SLICES;
  h.queue := e.queue;
  h.kind := RELEASE;
  releases[c] := releases[c] + 1;
  deliver(c, e, h);
end;

-- Reorder buffer

rule "retire the oldest slot"
  rob.count > 0 & rob.slot[rob.head].done & (MUTATION = 2 | !release.valid)
==>
begin
  release.valid := true;
  release.entry := rob.slot[rob.head].entry;
  rob_credit_msgs[rob.slot[rob.head].source] := rob_credit_msgs[rob.slot[rob.head].source] + 1;
  undefine rob.slot[rob.head];
  rob.head := (rob.head + 1) % ROB_SLOTS;
  rob.count := rob.count - 1;
end;

-- Consumers, with the history pop and check folded into the token

ruleset c: ConsumerId do
rule "complete"
  consumer[c].count > 0
==>
var
  e: Entry;
  h: HistoryEntry;
begin
  e := consumer[c].item[0];
  for i: HistoryIndex do
    if i + 1 < consumer[c].count then
      consumer[c].item[i] := consumer[c].item[i + 1];
    end;
  end;
  undefine consumer[c].item[consumer[c].count - 1];
  consumer[c].count := consumer[c].count - 1;

  assert "token for an empty history list" history[c].count > 0;
  h := history[c].item[0];
  for i: HistoryIndex do
    if i + 1 < history[c].count then
      history[c].item[i] := history[c].item[i + 1];
    end;
  end;
  undefine history[c].item[history[c].count - 1];
  history[c].count := history[c].count - 1;

  -- compare the token with the check fields
  assert "token does not match its history entry"
    e.queue = h.queue & e.kind = h.kind & (e.kind != ATOMIC | e.flow = h.flow);

  if h.source < SLICES then
    completion_msgs[h.source][c] := completion_msgs[h.source][c] + 1;
    if h.kind = ORDERED then
      assert "done mark for a free reorder slot" (h.slot + ROB_SLOTS - rob.head) % ROB_SLOTS < rob.count;
      assert "reorder slot marked done twice" !rob.slot[h.slot].done;
      rob.slot[h.slot].done := true;
    end;
  else
    assert "release completion with no release in flight" releases[c] > 0;
    releases[c] := releases[c] - 1;
  end;
end;
end;

-- Properties

-- The census reports the property that fails
invariant "ownership and credits"
  census();

-- Collisions that the run must reach

cover "atomic head held by its pin"
  exists q: QueueId do
    ring[q].count > 0 & ring[q].item[0].kind = ATOMIC & pinned(slice_of(q), ring[q].item[0].flow)
  end;

cover "release competes with a slice entry"
  release.valid & exists s: SliceId do fifo[s].count > 0 end;

cover "every reorder slot held"
  rob.count = ROB_SLOTS;

cover "stale flow map word looks pinned"
  exists s: SliceId do exists f: FlowId do
    !isundefined(slice[s].flow_map[f].consumer) & pinned(s, f) & !flow_in_flight(s, f)
  end end;
