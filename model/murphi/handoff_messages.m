-- SIZES
const
  MODEMS: 2;
  CHANNELS: 1;
  PROFILES: 2;
  QUEUES: CHANNELS * PROFILES;
  SLOTS: 1;
  CREDITS: 3;
  POOL: QUEUES + SLOTS + CREDITS;
  DESCS: 4;                             -- descriptors the MAC sends in one run
  CHANGES: 3;                           -- pending changes software writes in one run
  COUNT: DESCS + 1;                     -- enqueue and finished counts wrap here
  CUT: 1;                               -- packets dequeued and not yet finished, per queue
  DEPTH: 2;                             -- classifier to tracker, tracker to queue manager
  FINISHES: 2;                          -- filler to tracker

type
  Modem: 0..MODEMS - 1;
  Channel: 0..CHANNELS - 1;
  Profile: 0..PROFILES - 1;
  Queue: 0..QUEUES - 1;
  SlotId: 0..SLOTS - 1;
  Ptr: 0..POOL - 1;
  Count: 0..COUNT - 1;
  Seq: 0..DESCS - 1;
  Total: 0..DESCS;
  Credit: 0..CREDITS;

  Word: record
    cur: array [Channel] of Profile;
    pch: Channel;                       -- pending change
    pprof: Profile;
  end;

  -- classifier to tracker: a descriptor and what it read from the map
  Lookup: record
    modem: Modem;
    chan: Channel;
    seq: Seq;
    prof: Profile;
    pch: Channel;
    pprof: Profile;
  end;

  Request: enum { ENQ, PARK, MARKREQ, SPLICE };
  Order: record
    kind: Request;
    queue: Queue;
    slot: SlotId;
    modem: Modem;
    seq: Seq;
  end;

  Reply: enum { MARK, SPLICED };
  Answer: record
    kind: Reply;
    mark: Count;
    slot: SlotId;
  end;

  Mode: enum { IDLE, WAITMARK, WAITSLOT, RELEASING };
  SlotState: enum { FREE, OPEN, SPLICING };

  Slot: record
    state: SlotState;
    modem: Modem;
    chan: Channel;
    old: Profile;
    new: Profile;
    mark: Count;
    due: boolean;
  end;

  Taker: record                         -- descriptor taking a change
    modem: Modem;
    chan: Channel;
    seq: Seq;
    old: Profile;
    new: Profile;
    mark: Count;
    drained: boolean;                   -- finished count has reached the mark
  end;

  Row: record
    ptr: Ptr;
    cnt: Count;
  end;

  Cell: record
    live: boolean;
    modem: Modem;
    seq: Seq;
    next: Ptr;
  end;

  List: record
    head: Ptr;
    tail: Ptr;
    parked: Total;
  end;

  Packet: record
    modem: Modem;
    seq: Seq;
  end;

var
  map: array [Modem] of Word;

  -- links
  lookups: array [0..DEPTH - 1] of Lookup;
  nlookups: 0..DEPTH;
  orders: array [0..DEPTH - 1] of Order;
  norders: 0..DEPTH;
  answer: Answer;
  answered: boolean;
  finishes: array [0..FINISHES - 1] of Queue;
  nfinishes: 0..FINISHES;

  -- tracker
  mode: Mode;
  resume: Mode;
  taker: Taker;
  slot: array [SlotId] of Slot;
  fin: array [Queue] of Count;

  -- queue manager and pool
  tail: array [Queue] of Row;
  head: array [Queue] of Ptr;
  pool: array [Ptr] of Cell;
  free: array [Ptr] of boolean;
  list: array [SlotId] of List;
  cut: array [Queue] of array [0..CUT - 1] of Packet;
  ncut: array [Queue] of 0..CUT;

  -- MAC, software and the scoreboard
  credits: Credit;
  total: Total;
  sent: array [Modem] of array [Channel] of Total;
  delivered: array [Modem] of array [Channel] of Total;
  changes: 0..CHANGES;
  resets: 0..1;
  idle: boolean;

-- FUNCTIONS
function QueueOf(c: Channel; p: Profile): Queue;
begin
  return c * PROFILES + p;
end;

function ChannelOf(q: Queue): Channel;
begin
  return q / PROFILES;
end;

function OpenSlot(m: Modem; c: Channel; var s: SlotId): boolean;
begin
  for i: SlotId do
    if slot[i].state != FREE then
      if slot[i].modem = m & slot[i].chan = c then
        s := i;
        return true;
      endif;
    endif;
  end;
  return false;
end;

function FreeSlot(var s: SlotId): boolean;
begin
  for i: SlotId do
    if slot[i].state = FREE then
      s := i;
      return true;
    endif;
  end;
  return false;
end;

procedure Send(k: Request; q: Queue; s: SlotId; m: Modem; n: Seq);
begin
  assert norders < DEPTH "tracker sends to a full link";
  undefine orders[norders];
  orders[norders].kind := k;
  if k != PARK then
    orders[norders].queue := q;
  endif;
  if k = PARK | k = SPLICE then
    orders[norders].slot := s;
  endif;
  if k = ENQ | k = PARK then
    orders[norders].modem := m;
    orders[norders].seq := n;
  endif;
  norders := norders + 1;
end;

procedure PopLookup();
begin
  for i: 0..DEPTH - 2 do
    if i + 1 < nlookups then
      lookups[i] := lookups[i + 1];
    endif;
  end;
  undefine lookups[nlookups - 1];
  nlookups := nlookups - 1;
end;

procedure PopOrder();
begin
  for i: 0..DEPTH - 2 do
    if i + 1 < norders then
      orders[i] := orders[i + 1];
    endif;
  end;
  undefine orders[norders - 1];
  norders := norders - 1;
end;

procedure Respond(k: Reply; v: Count; s: SlotId);
begin
  assert !answered "queue manager answers twice";
  undefine answer;
  answer.kind := k;
  if k = MARK then
    answer.mark := v;
  else
    answer.slot := s;
  endif;
  answered := true;
end;

procedure Store(p: Ptr; m: Modem; n: Seq; next: Ptr);
begin
  if pool[p].live then
    error "pool slot written while it holds a descriptor";
  endif;
  pool[p].live := true;
  pool[p].modem := m;
  pool[p].seq := n;
  pool[p].next := next;
end;

function Allocate(): Ptr;
begin
  for p: Ptr do
    if free[p] then
      free[p] := false;
      return p;
    endif;
  end;
  error "no free pool slot";
end;

procedure OpenFor(s: SlotId; t: Taker);
begin
  slot[s].state := OPEN;
  slot[s].modem := t.modem;
  slot[s].chan := t.chan;
  slot[s].old := t.old;
  slot[s].new := t.new;
  slot[s].mark := t.mark;
  slot[s].due := false;
end;

-- A change-taker with its mark: straight to the new queue when the old one
-- has finished up to the mark, else into a fresh slot, else it waits.
procedure Place(t: Taker);
var s: SlotId;
begin
  if t.drained | fin[QueueOf(t.chan, t.old)] = t.mark then
    cover true "change taken without a slot";
    Send(ENQ, QueueOf(t.chan, t.new), 0, t.modem, t.seq);
    undefine taker;
    mode := IDLE;
  elsif FreeSlot(s) then
    OpenFor(s, t);
    Send(PARK, 0, s, t.modem, t.seq);
    undefine taker;
    mode := IDLE;
  else
    cover true "change waits for a free slot";
    taker := t;
    mode := WAITSLOT;
  endif;
end;

procedure Init();
begin
  undefine lookups;
  nlookups := 0;
  undefine orders;
  norders := 0;
  undefine answer;
  answered := false;
  undefine finishes;
  nfinishes := 0;
  mode := IDLE;
  undefine resume;
  undefine taker;
  for s: SlotId do
    undefine slot[s];
    slot[s].state := FREE;
    list[s].head := QUEUES + s;
    list[s].tail := QUEUES + s;
    list[s].parked := 0;
  end;
  for q: Queue do
    fin[q] := 0;
    tail[q].ptr := q;
    tail[q].cnt := 0;
    head[q] := q;
    undefine cut[q];
    ncut[q] := 0;
  end;
  for p: Ptr do
    undefine pool[p];
    pool[p].live := false;
    free[p] := p >= QUEUES + SLOTS;
  end;
  credits := CREDITS;
end;

startstate "power up"
begin
  Init();
  for m: Modem do
    for c: Channel do
      map[m].cur[c] := m % PROFILES;
      sent[m][c] := 0;
      delivered[m][c] := 0;
    end;
    map[m].pch := 0;
    map[m].pprof := m % PROFILES;
  end;
  total := 0;
  changes := 0;
  resets := 0;
  idle := false;
end;

-- MAC AND CLASSIFIER
ruleset m: Modem; c: Channel do
  rule "descriptor reads the map"
    credits > 0 & total < DESCS & nlookups < DEPTH
  ==>
  begin
    credits := credits - 1;
    total := total + 1;
    lookups[nlookups].modem := m;
    lookups[nlookups].chan := c;
    lookups[nlookups].seq := sent[m][c];
    lookups[nlookups].prof := map[m].cur[c];
    lookups[nlookups].pch := map[m].pch;
    lookups[nlookups].pprof := map[m].pprof;
    nlookups := nlookups + 1;
    sent[m][c] := sent[m][c] + 1;
  end;
end;

-- SOFTWARE
-- A write replaces any change not yet taken.
ruleset m: Modem; c: Channel; p: Profile do
  rule "software writes a pending change"
    changes < CHANGES
  ==>
  begin
    cover map[m].pprof != map[m].cur[map[m].pch] "software replaces a change not yet taken";
    map[m].pch := c;
    map[m].pprof := p;
    changes := changes + 1;
  end;
end;

function Finishing(q: Queue): 0..FINISHES;
var n: 0..FINISHES;
begin
  n := 0;
  for i: 0..FINISHES - 1 do
    if i < nfinishes then
      if finishes[i] = q then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- TRACKER
rule "tracker decides"
  mode = IDLE & nlookups > 0 & norders < DEPTH
==>
var d: Lookup;
    s: SlotId;
begin
  d := lookups[0];
  PopLookup();
  if OpenSlot(d.modem, d.chan, s) then
    cover d.pch = d.chan & d.pprof != d.prof "second change waits for the open slot";
    Send(PARK, 0, s, d.modem, d.seq);
  elsif d.pch = d.chan & d.pprof != d.prof then
    -- take the change: write the current profile back, forward it to the
    -- younger lookups of the same modem and channel, ask for the mark
    assert map[d.modem].cur[d.chan] = d.prof "map changed under a lookup";
    map[d.modem].cur[d.chan] := d.pprof;
    for i: 0..DEPTH - 1 do
      if i < nlookups then
        if lookups[i].modem = d.modem & lookups[i].chan = d.chan then
          cover true "written-back profile forwarded to a younger lookup";
          lookups[i].prof := d.pprof;
        endif;
      endif;
    end;
    taker.modem := d.modem;
    taker.chan := d.chan;
    taker.seq := d.seq;
    taker.old := d.prof;
    taker.new := d.pprof;
    Send(MARKREQ, QueueOf(d.chan, d.prof), 0, 0, 0);
    mode := WAITMARK;
  else
    Send(ENQ, QueueOf(d.chan, d.prof), 0, d.modem, d.seq);
  endif;
end;

rule "tracker takes an answer"
  answered & norders < DEPTH
==>
var t: Taker;
    s: SlotId;
begin
  answered := false;
  if answer.kind = MARK then
    if mode != WAITMARK then
      error "mark while no change is being taken";
    endif;
    t := taker;
    t.mark := answer.mark;
    t.drained := false;
    cover Finishing(QueueOf(t.chan, t.old)) > 0 "mark taken with a finish in flight";
    Place(t);
  else
    s := answer.slot;
    if mode != RELEASING | slot[s].state != SPLICING then
      error "splice done for a slot that was not released";
    endif;
    undefine slot[s];
    slot[s].state := FREE;
    mode := resume;
    undefine resume;
  endif;
  undefine answer;
end;

rule "tracker retries a waiting change"
  mode = WAITSLOT & norders < DEPTH
  & (taker.drained | exists s: SlotId do slot[s].state = FREE end)
==>
begin
  Place(taker);
end;

-- The finished count can pass a mark before the release is sent or while a
-- change waits for a slot, so the equality is latched in both.
rule "tracker counts a finish"
  nfinishes > 0
==>
var q: Queue;
begin
  q := finishes[0];
  for i: 0..FINISHES - 2 do
    if i + 1 < nfinishes then
      finishes[i] := finishes[i + 1];
    endif;
  end;
  undefine finishes[nfinishes - 1];
  nfinishes := nfinishes - 1;
  fin[q] := (fin[q] + 1) % COUNT;
  for s: SlotId do
    if slot[s].state = OPEN then
      if QueueOf(slot[s].chan, slot[s].old) = q then
        cover slot[s].due "finished count passes a mark before the release";
        if slot[s].mark = fin[q] then
          slot[s].due := true;
        endif;
      endif;
    endif;
  end;
  if mode = WAITSLOT | (mode = RELEASING & resume = WAITSLOT) then
    if QueueOf(taker.chan, taker.old) = q & taker.mark = fin[q] then
      taker.drained := true;
    endif;
  endif;
end;

-- Release stops the decisions until the splice is done, so no park follows it.
ruleset s: SlotId do
  rule "tracker releases a slot"
    (mode = IDLE | mode = WAITSLOT) & slot[s].state = OPEN & norders < DEPTH
    & slot[s].due
  ==>
  begin
    cover mode = WAITSLOT "release while a change waits for a slot";
    slot[s].state := SPLICING;
    Send(SPLICE, QueueOf(slot[s].chan, slot[s].new), s, 0, 0);
    resume := mode;
    mode := RELEASING;
  end;
end;

-- QUEUE MANAGER
rule "queue manager takes an order"
  norders > 0 & (!answered | orders[0].kind = ENQ | orders[0].kind = PARK)
==>
var o: Order;
    a: Ptr;
    first: Ptr;
    q: Queue;
    s: SlotId;
begin
  o := orders[0];
  PopOrder();
  switch o.kind
  case ENQ:
    a := Allocate();
    Store(tail[o.queue].ptr, o.modem, o.seq, a);
    tail[o.queue].ptr := a;
    tail[o.queue].cnt := (tail[o.queue].cnt + 1) % COUNT;
  case PARK:
    if slot[o.slot].state = FREE then
      error "park into a slot that is not open";
    endif;
    a := Allocate();
    Store(list[o.slot].tail, o.modem, o.seq, a);
    list[o.slot].tail := a;
    list[o.slot].parked := list[o.slot].parked + 1;
  case MARKREQ:
    Respond(MARK, tail[o.queue].cnt, 0);
  case SPLICE:
    s := o.slot;
    q := o.queue;
    if slot[s].state != SPLICING then
      error "splice of a slot that was not released";
    endif;
    if list[s].parked = 0 then
      error "splice of an empty park list";
    endif;
    cover list[s].parked >= 2 "splice of two parked descriptors";
    first := list[s].head;
    Store(tail[q].ptr, pool[first].modem, pool[first].seq, pool[first].next);
    undefine pool[first];
    pool[first].live := false;
    tail[q].ptr := list[s].tail;
    tail[q].cnt := (tail[q].cnt + list[s].parked) % COUNT;
    list[s].head := first;
    list[s].tail := first;
    list[s].parked := 0;
    Respond(SPLICED, 0, s);
  endswitch;
end;

-- CUTTER AND FILLER
ruleset q: Queue do
  rule "cutter dequeues"
    head[q] != tail[q].ptr & ncut[q] < CUT
  ==>
  var p: Ptr;
  begin
    p := head[q];
    if !pool[p].live then
      error "dequeue of a slot without a descriptor";
    endif;
    cut[q][ncut[q]].modem := pool[p].modem;
    cut[q][ncut[q]].seq := pool[p].seq;
    ncut[q] := ncut[q] + 1;
    head[q] := pool[p].next;
    undefine pool[p];
    pool[p].live := false;
    free[p] := true;
    credits := credits + 1;
  end;

  rule "filler picks a last segment"
    ncut[q] > 0 & nfinishes < FINISHES
  ==>
  var k: Packet;
  begin
    k := cut[q][0];
    if k.seq != delivered[k.modem][ChannelOf(q)] then
      error "descriptor delivered out of order, twice or after a loss";
    endif;
    delivered[k.modem][ChannelOf(q)] := delivered[k.modem][ChannelOf(q)] + 1;
    for i: 0..CUT - 1 do
      if i + 1 < ncut[q] then
        cut[q][i] := cut[q][i + 1];
      endif;
    end;
    undefine cut[q][ncut[q] - 1];
    ncut[q] := ncut[q] - 1;
    finishes[nfinishes] := q;
    nfinishes := nfinishes + 1;
  end;
end;

-- RESET
-- Every unit of the core and every message in flight is cleared at once.
-- The map keeps its contents and the MAC restarts from the credit count.
rule "core reset"
  resets = 0
==>
begin
  Init();
  for m: Modem do
    for c: Channel do
      delivered[m][c] := sent[m][c];
    end;
  end;
  resets := 1;
end;

function Quiet(): boolean;
begin
  return nlookups = 0 & norders = 0 & !answered & nfinishes = 0 & mode = IDLE
    & (forall q: Queue do head[q] = tail[q].ptr & ncut[q] = 0 end)
    & (forall s: SlotId do slot[s].state = FREE end);
end;

rule "run over"
  Quiet() & total = DESCS & changes = CHANGES
==>
begin
  idle := !idle;
end;

-- INVARIANTS
function Owned(): boolean;
var seen: array [Ptr] of boolean;
    p: Ptr;
    last: boolean;
begin
  for i: Ptr do
    seen[i] := free[i];
    if free[i] & pool[i].live then
      return false;
    endif;
  end;
  for q: Queue do
    p := head[q];
    last := false;
    while !last do
      if seen[p] then
        return false;
      endif;
      seen[p] := true;
      if p = tail[q].ptr then
        last := true;
        if pool[p].live then
          return false;
        endif;
      else
        if !pool[p].live then
          return false;
        endif;
        p := pool[p].next;
      endif;
    end;
  end;
  for s: SlotId do
    p := list[s].head;
    last := false;
    while !last do
      if seen[p] then
        return false;
      endif;
      seen[p] := true;
      if p = list[s].tail then
        last := true;
        if pool[p].live then
          return false;
        endif;
      else
        if !pool[p].live then
          return false;
        endif;
        p := pool[p].next;
      endif;
    end;
  end;
  return forall i: Ptr do seen[i] end;
end;

function Queued(q: Queue): Total;
var n: Total;
    p: Ptr;
begin
  n := 0;
  p := head[q];
  while p != tail[q].ptr do
    n := n + 1;
    p := pool[p].next;
  end;
  return n;
end;

function Held(): Total;
var n: Total;
begin
  n := nlookups;
  for i: 0..DEPTH - 1 do
    if i < norders then
      if orders[i].kind = ENQ | orders[i].kind = PARK then
        n := n + 1;
      endif;
    endif;
  end;
  if mode = WAITMARK | mode = WAITSLOT | (mode = RELEASING & resume = WAITSLOT) then
    n := n + 1;
  endif;
  for q: Queue do
    n := n + Queued(q);
  end;
  for s: SlotId do
    n := n + list[s].parked;
  end;
  return n;
end;


invariant "every pool slot has exactly one owner"
  Owned();

invariant "credits match the descriptors held"
  credits + Held() = CREDITS;

invariant "enqueue count less finished count is what the queue holds"
  forall q: Queue do
    (tail[q].cnt + COUNT - fin[q]) % COUNT = (Queued(q) + ncut[q] + Finishing(q)) % COUNT
  end;

invariant "every accepted descriptor is delivered"
  Quiet() -> forall m: Modem do forall c: Channel do delivered[m][c] = sent[m][c] end end;
