-- Camas-EVS slice pick pipeline, cycle by cycle

const
  QUEUES: 2;
  CONSUMERS: 2;
  FLOWS: 2;
  RING: 5;
  CACHE: 3;
  MAX_SHARE: 2;

  -- pick and completion numbers wrap at this modulus
  NUMBER_MOD: 3;

  -- 0 is the design as specified. Each other value breaks one rule:
  -- 1 no enqueue forward, 2 no forward of the previous pick into stage 3,
  -- 3 no forward of this cycle's pick, 4 the pick issues no read,
  -- 5 stage 3 uses the pick count before this cycle's pick,
  -- 6 a parallel pick writes the flow map and pins.
  MUTATION: 0;

type
  QueueId: 0..QUEUES - 1;
  ConsumerId: 0..CONSUMERS - 1;
  ConsumerChoice: 0..CONSUMERS;
  FlowId: 0..FLOWS - 1;
  Offset: 0..RING - 1;
  Count: 0..RING;
  Number: 0..NUMBER_MOD - 1;
  CacheIndex: 0..CACHE - 1;
  CacheCount: 0..CACHE;
  EnqueueChoice: 0..QUEUES * FLOWS;
  PickChoice: 0..QUEUES * CONSUMERS;

  -- ALONE: atomic queue 0 with five slots and one flow, queue 1 unused.
  -- SHARED: two atomic queues of two slots, two flows.
  -- MIXED: atomic queue 0 and parallel queue 1 of one slot each, two flows.
  Layout: enum {ALONE, SHARED, MIXED};

  FlowWord: record
    consumer: ConsumerId;
    number: Number;
  end;

  -- Pin fields are undefined while the entry is not pinned
  CacheEntry: record
    valid: boolean;
    atomic: boolean;
    flow: FlowId;
    pinned: boolean;
    consumer: ConsumerId;
    number: Number;
  end;

  -- Read-ahead stage 2 (flow) with the macro 3 read data. Data read on
  -- the edge that writes the slot, or from a slot not in use, is unknown.
  FlowStage: record
    valid: boolean;
    queue: QueueId;
    slot: Offset;
    forwarded: boolean;
    forward_atomic: boolean;
    forward_flow: FlowId;
    known: boolean;
    data_atomic: boolean;
    data: FlowId;
  end;

  -- Read-ahead stage 3 (pin) with the flow map read data
  PinStage: record
    valid: boolean;
    queue: QueueId;
    slot: Offset;
    atomic: boolean;
    flow: FlowId;
    forwarded: boolean;
    forward: FlowWord;
    known: boolean;
    word: FlowWord;
  end;

-- Slots are numbered from the head of their ring and renumbered when the
-- head advances. Every comparison is between slots of one ring, so this is
-- exact, and it keeps the head position out of the state.
var
  layout: Layout;
  count: array [QueueId] of Count;
  contents: array [QueueId] of array [Offset] of FlowId;

  enqueue: record
    valid: boolean;
    queue: QueueId;
    slot: Offset;
    atomic: boolean;
    flow: FlowId;
  end;

  cache: array [QueueId] of array [CacheIndex] of CacheEntry;
  flow_stage: FlowStage;
  pin_stage: PinStage;
  read_turn: QueueId;

  flow_map: array [FlowId] of FlowWord;
  pick: array [ConsumerId] of Number;
  completion: array [ConsumerId] of Number;

  -- reference: entries in flight at each consumer, oldest first, with the
  -- flow of an atomic entry and FLOWS for a parallel one
  owed: array [ConsumerId] of record
    count: 0..MAX_SHARE;
    flow: array [0..MAX_SHARE - 1] of 0..FLOWS;
  end;

  -- set while a queue that has held three cached entries keeps four in its ring
  primed: array [QueueId] of boolean;

-- Configuration

function size_of(q: QueueId): Count;
begin
  if layout = ALONE then
    if q = 0 then
      return RING;
    end;
    return 0;
  elsif layout = MIXED then
    return 1;
  end;
  return 2;
end;

function flows_used(): FlowId;
begin
  if layout = ALONE then
    return 0;
  end;
  return FLOWS - 1;
end;

-- The configured type of the queue, which every entry in its ring carries
function atomic_queue(q: QueueId): boolean;
begin
  return layout != MIXED | q = 0;
end;

-- Consumer 0 may hold two entries of the slice, consumer 1 one
function share_of(c: ConsumerId): 1..MAX_SHARE;
begin
  if c = 0 then
    return MAX_SHARE;
  end;
  return 1;
end;

-- Queue state

function cached(q: QueueId): CacheCount;
var
  n: CacheCount;
begin
  n := 0;
  for i: CacheIndex do
    if cache[q][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function reading(q: QueueId): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if flow_stage.valid & flow_stage.queue = q then
    n := n + 1;
  end;
  if pin_stage.valid & pin_stage.queue = q then
    n := n + 1;
  end;
  return n;
end;

-- A slot reads back as written once the enqueue register has left it
function written(q: QueueId; slot: Count): boolean;
begin
  return slot < count[q] & !(enqueue.valid & enqueue.queue = q & enqueue.slot = slot);
end;

-- Pick numbers

function in_flight(c: ConsumerId): Number;
begin
  return (pick[c] + NUMBER_MOD - completion[c]) % NUMBER_MOD;
end;

function in_window(n: Number; picks: Number; completions: Number): boolean;
var
  distance: Number;
begin
  distance := (n + NUMBER_MOD - completions) % NUMBER_MOD;
  return distance > 0 & distance <= (picks + NUMBER_MOD - completions) % NUMBER_MOD;
end;

function owes_flow(c: ConsumerId; f: FlowId): boolean;
begin
  for i: 0..MAX_SHARE - 1 do
    if i < owed[c].count & owed[c].flow[i] = f then
      return true;
    end;
  end;
  return false;
end;

-- Pick and read choices

function eligible(q: QueueId; c: ConsumerId): boolean;
begin
  return cache[q][0].valid & in_flight(c) < share_of(c)
       & (!cache[q][0].atomic | !cache[q][0].pinned | cache[q][0].consumer = c);
end;

function read_candidate(q: QueueId): boolean;
var
  held: 0..CACHE + 2;
begin
  held := cached(q) + reading(q);
  return held < CACHE & count[q] > held;
end;

function pick_issues(q: QueueId): boolean;
begin
  return MUTATION != 4 & cached(q) + reading(q) = CACHE & count[q] > CACHE;
end;

function legal(enq: EnqueueChoice; cc: ConsumerChoice; sel: PickChoice): boolean;
begin
  if enq < QUEUES * FLOWS then
    if enq % FLOWS > flows_used() | count[enq / FLOWS] >= size_of(enq / FLOWS) then
      return false;
    end;
  end;
  if cc < CONSUMERS then
    if in_flight(cc) = 0 then
      return false;
    end;
  end;
  if sel < QUEUES * CONSUMERS then
    return eligible(sel / CONSUMERS, sel % CONSUMERS);
  end;
  return true;
end;

-- Start states. Macro contents are never reset, so the flow map starts with
-- any words, which also stand for the words left behind by a core reset.

ruleset start: Layout; consumer0: ConsumerId; number0: Number; consumer1: ConsumerId; number1: Number do
startstate "reset"
begin
  layout := start;
  for q: QueueId do
    count[q] := 0;
    primed[q] := false;
    for i: CacheIndex do
      undefine cache[q][i];
      cache[q][i].valid := false;
    end;
  end;
  undefine contents;
  undefine enqueue;
  enqueue.valid := false;
  undefine flow_stage;
  flow_stage.valid := false;
  undefine pin_stage;
  pin_stage.valid := false;
  read_turn := 0;
  flow_map[0].consumer := consumer0;
  flow_map[0].number := number0;
  flow_map[1].consumer := consumer1;
  flow_map[1].number := number1;

  -- any flow map content only for two atomic queues
  if layout = ALONE then
    undefine flow_map[1];
  elsif layout = MIXED then
    for f: FlowId do
      flow_map[f].consumer := 0;
      flow_map[f].number := 0;
    end;
  end;
  for c: ConsumerId do
    pick[c] := 0;
    completion[c] := 0;
    owed[c].count := 0;
    undefine owed[c].flow;
  end;
end;
end;

-- One clock cycle. The inputs are an entry entering the enqueue register
-- (enq), a completion (cc) and the pick (sel). Every value is computed from
-- the state before the edge, then the edge updates the state.

ruleset enq: EnqueueChoice; cc: ConsumerChoice; sel: PickChoice do
rule "cycle"
  legal(enq, cc, sel)
==>
var
  picked: boolean;
  pinning: boolean;
  pq: QueueId;
  pc: ConsumerId;
  pick_flow: FlowId;
  pick_number: Number;
  issue: boolean;
  issue_queue: QueueId;
  issue_slot: Offset;
  next_flow_stage: FlowStage;
  next_pin_stage: PinStage;
  land: CacheEntry;
  word: FlowWord;
  atomic: boolean;
  flow: FlowId;
  picks_after: Number;
  completions_after: Number;
  position: CacheCount;
begin
  undefine pq;
  undefine pc;
  undefine pick_flow;
  undefine pick_number;
  undefine issue_queue;
  undefine issue_slot;
  undefine land;
  undefine word;
  undefine atomic;
  undefine flow;

  -- Pick. Only an atomic pick writes the flow map and pins.
  picked := sel < QUEUES * CONSUMERS;
  pinning := false;
  if picked then
    pq := sel / CONSUMERS;
    pc := sel % CONSUMERS;
    pinning := cache[pq][0].atomic;
    pick_flow := cache[pq][0].flow;
    pick_number := (pick[pc] + 1) % NUMBER_MOD;
    if pinning then
      for c: ConsumerId do
        assert "atomic flow picked while in flight at another consumer" c = pc | !owes_flow(c, pick_flow);
      end;
    end;
    assert "pick reads macros 0 to 2 on the edge that writes the slot" written(pq, 0);
    assert "picked entry differs from its ring slot" contents[pq][0] = pick_flow;
  end;

  -- Read-ahead stage 1, issue
  issue := false;
  if picked then
    if pick_issues(pq) then
      issue := true;
      issue_queue := pq;
    end;
  end;
  if !issue then
    if read_candidate(read_turn) then
      issue := true;
      issue_queue := read_turn;
      read_turn := (read_turn + 1) % QUEUES;
    elsif read_candidate((read_turn + 1) % QUEUES) then
      issue := true;
      issue_queue := (read_turn + 1) % QUEUES;
    end;
  end;
  if issue then
    issue_slot := cached(issue_queue) + reading(issue_queue);
  end;

  -- Read-ahead stage 3, pin state of the entry that lands on this edge
  land.valid := false;
  if pin_stage.valid then
    land.valid := true;
    land.atomic := pin_stage.atomic;
    land.flow := pin_stage.flow;
    land.pinned := false;
  end;
  if pin_stage.valid & pin_stage.atomic then
    if pinning & pick_flow = pin_stage.flow & MUTATION != 3 then
      word.consumer := pc;
      word.number := pick_number;
    elsif pin_stage.forwarded then
      word := pin_stage.forward;
    else
      assert "flow map word read on its writing edge is used" pin_stage.known;
      word := pin_stage.word;
    end;

    -- the window uses the counters as this edge leaves them
    picks_after := pick[word.consumer];
    if picked & MUTATION != 5 then
      if pc = word.consumer then
        picks_after := pick_number;
      end;
    end;
    completions_after := completion[word.consumer];
    if cc = word.consumer then
      completions_after := (completions_after + 1) % NUMBER_MOD;
    end;

    land.pinned := in_window(word.number, picks_after, completions_after);
    if land.pinned then
      land.consumer := word.consumer;
      land.number := word.number;
    end;
  end;

  -- Read-ahead stage 2, flow
  undefine next_pin_stage;
  next_pin_stage.valid := false;
  if flow_stage.valid then
    if flow_stage.forwarded & MUTATION != 1 then
      atomic := flow_stage.forward_atomic;
      flow := flow_stage.forward_flow;
    else
      assert "macro 3 data of a slot written on the reading edge or not in use is used" flow_stage.known;
      atomic := flow_stage.data_atomic;
      flow := flow_stage.data;
    end;
    next_pin_stage.valid := true;
    next_pin_stage.queue := flow_stage.queue;
    next_pin_stage.slot := flow_stage.slot;
    next_pin_stage.atomic := atomic;
    next_pin_stage.flow := flow;
    next_pin_stage.forwarded := false;
    next_pin_stage.known := true;
    if pinning then
      if pick_flow = flow then
        next_pin_stage.forwarded := MUTATION != 2;
        next_pin_stage.known := false;
      end;
    end;
    if next_pin_stage.forwarded then
      next_pin_stage.forward.consumer := pc;
      next_pin_stage.forward.number := pick_number;
    end;
    if next_pin_stage.known then
      next_pin_stage.word := flow_map[flow];
    end;
  end;

  -- Macro 3 read on this edge
  undefine next_flow_stage;
  next_flow_stage.valid := false;
  if issue then
    next_flow_stage.valid := true;
    next_flow_stage.queue := issue_queue;
    next_flow_stage.slot := issue_slot;
    next_flow_stage.forwarded := enqueue.valid & enqueue.queue = issue_queue & enqueue.slot = issue_slot;
    if next_flow_stage.forwarded then
      next_flow_stage.forward_atomic := enqueue.atomic;
      next_flow_stage.forward_flow := enqueue.flow;
    end;
    next_flow_stage.known := written(issue_queue, issue_slot);
    if next_flow_stage.known then
      next_flow_stage.data_atomic := atomic_queue(issue_queue);
      next_flow_stage.data := contents[issue_queue][issue_slot];
    end;
  end;

  -- Edge: a completion unpins the entries pinned to the new completion number
  if cc < CONSUMERS then
    completion[cc] := (completion[cc] + 1) % NUMBER_MOD;
    for q: QueueId do
      for i: CacheIndex do
        if cache[q][i].valid & cache[q][i].pinned then
          if cache[q][i].consumer = cc & cache[q][i].number = completion[cc] then
            cache[q][i].pinned := false;
            undefine cache[q][i].consumer;
            undefine cache[q][i].number;
          end;
        end;
      end;
    end;
    for i: 0..MAX_SHARE - 2 do
      if i + 1 < owed[cc].count then
        owed[cc].flow[i] := owed[cc].flow[i + 1];
      end;
    end;
    undefine owed[cc].flow[owed[cc].count - 1];
    owed[cc].count := owed[cc].count - 1;
  end;

  -- Edge: the pick advances the head, shifts the cache and pins its flow
  if picked then
    for i: Offset do
      if i + 1 < count[pq] then
        contents[pq][i] := contents[pq][i + 1];
      end;
    end;
    undefine contents[pq][count[pq] - 1];
    count[pq] := count[pq] - 1;
    if next_flow_stage.valid & next_flow_stage.queue = pq then
      next_flow_stage.slot := next_flow_stage.slot - 1;
    end;
    if next_pin_stage.valid & next_pin_stage.queue = pq then
      next_pin_stage.slot := next_pin_stage.slot - 1;
    end;

    for i: CacheIndex do
      if i < CACHE - 1 then
        cache[pq][i] := cache[pq][i + 1];
      end;
    end;
    undefine cache[pq][CACHE - 1];
    cache[pq][CACHE - 1].valid := false;

    pick[pc] := pick_number;
    owed[pc].flow[owed[pc].count] := FLOWS;
    if pinning then
      owed[pc].flow[owed[pc].count] := pick_flow;
    end;
    if pinning | MUTATION = 6 then
      flow_map[pick_flow].consumer := pc;
      flow_map[pick_flow].number := pick_number;
      for q: QueueId do
        for i: CacheIndex do
          if cache[q][i].valid & cache[q][i].atomic & cache[q][i].flow = pick_flow then
            cache[q][i].pinned := true;
            cache[q][i].consumer := pc;
            cache[q][i].number := pick_number;
          end;
        end;
      end;
    end;
    owed[pc].count := owed[pc].count + 1;
  end;

  -- Edge: the pin stage writes its entry behind the cached ones
  if land.valid then
    position := cached(pin_stage.queue);
    assert "read-ahead entry lands in a full cache" position < CACHE;
    cache[pin_stage.queue][position] := land;
  end;

  -- Edge: the enqueue register takes the next entry at the tail
  undefine enqueue;
  enqueue.valid := false;
  if enq < QUEUES * FLOWS then
    enqueue.valid := true;
    enqueue.queue := enq / FLOWS;
    enqueue.slot := count[enq / FLOWS];
    enqueue.atomic := atomic_queue(enq / FLOWS);
    enqueue.flow := enq % FLOWS;
    contents[enq / FLOWS][count[enq / FLOWS]] := enq % FLOWS;
    count[enq / FLOWS] := count[enq / FLOWS] + 1;
  end;

  flow_stage := next_flow_stage;
  pin_stage := next_pin_stage;

  for q: QueueId do
    primed[q] := count[q] > CACHE & (primed[q] | cached(q) = CACHE);
  end;
end;
end;

-- Properties

-- Every cached entry and read in flight holds its own ring slot, in ring order
invariant "cache and read-ahead follow the ring"
  forall q: QueueId do
    cached(q) + reading(q) <= CACHE & cached(q) + reading(q) <= count[q]
    & (forall i: CacheIndex do
         cache[q][i].valid -> ((i = 0 | cache[q][i - 1].valid)
                              & cache[q][i].atomic = atomic_queue(q) & cache[q][i].flow = contents[q][i])
       end)
    & (pin_stage.valid & pin_stage.queue = q
       -> (pin_stage.slot = cached(q) & pin_stage.atomic = atomic_queue(q) & pin_stage.flow = contents[q][pin_stage.slot]))
    & (flow_stage.valid & flow_stage.queue = q -> flow_stage.slot = cached(q) + reading(q) - 1)
  end;

invariant "cached atomic entry of a flow in flight is pinned to its consumer"
  forall q: QueueId do forall i: CacheIndex do forall c: ConsumerId do
    cache[q][i].valid
    -> ((!(cache[q][i].atomic & owes_flow(c, cache[q][i].flow)) | (cache[q][i].pinned & cache[q][i].consumer = c))
        & (cache[q][i].atomic | !cache[q][i].pinned))
  end end end;

invariant "a queue that has held three entries has a valid head in every cycle"
  forall q: QueueId do
    primed[q] -> cache[q][0].valid
  end;

-- Collisions that the run must reach

cover "read-ahead meets the enqueue register on one slot"
  flow_stage.valid & flow_stage.forwarded;

cover "pin stage takes a pick of the cycle before"
  pin_stage.valid & pin_stage.forwarded;

cover "entry pinned by a stale flow map word"
  exists q: QueueId do exists i: CacheIndex do
    cache[q][i].valid & cache[q][i].pinned & !owes_flow(cache[q][i].consumer, cache[q][i].flow)
  end end;

cover "both queues hold a pinned entry of one flow"
  exists i: CacheIndex do exists j: CacheIndex do
    cache[0][i].valid & cache[1][j].valid & cache[0][i].flow = cache[1][j].flow
    & cache[0][i].pinned & cache[1][j].pinned
  end end;

cover "a queue holds three cached entries and more in its ring"
  exists q: QueueId do primed[q] end;

cover "pick numbers wrap"
  exists c: ConsumerId do pick[c] < completion[c] end;
