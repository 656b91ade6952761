-- SIZES
const
  MODEMS: 2;
  PROFILES: 2;                          -- one channel, so queue number is the profile
  SLOTS: 1;
  CREDITS: 3;
  POOL: PROFILES + SLOTS + CREDITS;     -- spares of every queue and park list, one slot per credit
  DESCS: 4;                             -- descriptors the MAC sends in one run
  CHANGES: 2;                           -- pending changes software writes in one run
  COUNT: DESCS + 1;                     -- enqueue and finished counts wrap here
  CUT: 2;                               -- packets dequeued and not yet finished, per queue
  NOSOURCE: MODEMS + MODEMS * PROFILES;
  NOQUEUE: PROFILES;

type
  Modem: 0..MODEMS - 1;
  Profile: 0..PROFILES - 1;
  SlotId: 0..SLOTS - 1;
  Ptr: 0..POOL - 1;
  Count: 0..COUNT - 1;
  Seq: 0..DESCS - 1;
  Total: 0..DESCS;
  Credit: 0..CREDITS;
  Depth: 0..CUT;
  Source: 0..NOSOURCE;                  -- descriptor of a modem, map write, or nothing
  Pick: 0..NOQUEUE;
  Kind: enum { DESC, MAPWRITE };
  Step: enum { ENTRY, HOLD };
  Action: enum { ENQUEUE, PARK };

  Word: record
    cur: Profile;
    pend: Profile;                      -- equal to cur when no change is pending
  end;

  Row: record
    ptr: Ptr;                           -- spare slot at the tail
    cnt: Count;                         -- packets enqueued
  end;

  TailWrite: record
    valid: boolean;
    queue: Profile;
    row: Row;
  end;

  Op: record
    valid: boolean;
    kind: Kind;
    modem: Modem;
    seq: Seq;
    prof: Profile;                      -- map write: pending profile
    word: Word;                         -- from E1 on
    step: Step;                         -- E3
    redo: boolean;                      -- E3 starts over after a release
    readq: Profile;                     -- E3: tail row read in flight
    rdata: Row;
    old: Profile;                       -- E3: change being taken
    new: Profile;
    mark: Count;
    drained: boolean;                   -- old queue's finished count has reached the mark
    act: Action;                        -- E4
    queue: Profile;
    slot: SlotId;
    row: Row;
  end;

  Stage5: record
    busy: boolean;
    write: TailWrite;                   -- tail write that landed as the op entered E5
  end;

  Cell: record
    live: boolean;
    modem: Modem;
    seq: Seq;
    next: Ptr;
  end;

  Slot: record
    open: boolean;
    modem: Modem;
    old: Profile;
    new: Profile;
    mark: Count;
    due: boolean;                       -- finished count reached the mark
    head: Ptr;                          -- first parked slot, or the spare
    tail: Ptr;                          -- park list spare
    parked: Total;
  end;

  Packet: record
    modem: Modem;
    seq: Seq;
  end;

  Cutter: record
    n: Depth;
    p: array [0..CUT - 1] of Packet;
  end;

  Rows: array [Profile] of Row;

var
  e0: Op;
  e1: Op;
  e2: Op;
  e3: Op;
  e4: Op;
  e5: Stage5;
  map: array [Modem] of Word;
  tail: Rows;
  head: array [Profile] of Ptr;
  fin: array [Profile] of Count;
  pool: array [Ptr] of Cell;
  free: array [Ptr] of boolean;
  slot: array [SlotId] of Slot;
  cutter: array [Profile] of Cutter;
  credits: Credit;
  total: Total;
  sent: array [Modem] of Total;
  delivered: array [Modem] of Total;
  changes: 0..CHANGES;
  resets: 0..1;
  idle: boolean;

-- FUNCTIONS
procedure Empty(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

procedure NoWrite(var w: TailWrite);
begin
  undefine w;
  w.valid := false;
end;

function Forward(q: Profile; r: Row; older: TailWrite; newer: TailWrite): Row;
var x: Row;
begin
  x := r;
  if older.valid then
    if older.queue = q then
      x := older.row;
      cover true "tail row forwarded from E5";
    endif;
  endif;
  if newer.valid then
    if newer.queue = q then
      x := newer.row;
      cover true "tail row forwarded from E4";
    endif;
  endif;
  return x;
end;

function SlotOf(m: Modem; var s: SlotId): boolean;
var hit: boolean;
begin
  hit := false;
  for i: SlotId do
    if !hit & slot[i].open then
      if slot[i].modem = m then
        hit := true;
        s := i;
      endif;
    endif;
  end;
  return hit;
end;

-- MAP WRITE
-- The word is written whole, so it must be as fresh as the map itself.
-- The op in E0 has not read yet, so only E1 and E2 get the new word.
procedure WriteMap(m: Modem; before: Word; after: Word);
begin
  if map[m] != before then
    error "map word written from a stale copy";
  endif;
  map[m] := after;
  if e1.valid then
    if e1.modem = m then
      e1.word := after;
      cover true "map word forwarded to E1";
    endif;
  endif;
  if e2.valid then
    if e2.modem = m then
      e2.word := after;
      cover true "map word forwarded to E2";
    endif;
  endif;
end;

-- POOL
procedure Store(p: Ptr; m: Modem; s: Seq; next: Ptr);
begin
  if pool[p].live then
    error "pool slot written while it holds a descriptor";
  endif;
  pool[p].live := true;
  pool[p].modem := m;
  pool[p].seq := s;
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

-- E5 ENTRY
-- Pool write into the spare, fresh spare, then the tail row or park list.
procedure Land(o: Op; var w: TailWrite);
var a: Ptr;
begin
  a := Allocate();
  if o.act = ENQUEUE then
    Store(o.row.ptr, o.modem, o.seq, a);
    tail[o.queue].ptr := a;
    tail[o.queue].cnt := (o.row.cnt + 1) % COUNT;
    w.valid := true;
    w.queue := o.queue;
    w.row := tail[o.queue];
  else
    if !slot[o.slot].open then
      error "park into a slot that is not open";
    endif;
    Store(slot[o.slot].tail, o.modem, o.seq, a);
    slot[o.slot].tail := a;
    slot[o.slot].parked := slot[o.slot].parked + 1;
    NoWrite(w);
  endif;
end;

-- SPLICE
-- The first parked slot is copied into the new queue's spare, the park
-- spare becomes the queue's spare, and the emptied first slot becomes the
-- park list's spare. The splice frees no slot and returns no credit.
procedure Splice(s: SlotId);
var q: Profile;
    first: Ptr;
begin
  q := slot[s].new;
  first := slot[s].head;
  if slot[s].parked = 0 then
    error "splice of an empty park list";
  endif;
  cover slot[s].parked >= 2 "splice of two parked descriptors";
  if pool[tail[q].ptr].live then
    error "pool slot written while it holds a descriptor";
  endif;
  pool[tail[q].ptr] := pool[first];
  undefine pool[first];
  pool[first].live := false;
  tail[q].ptr := slot[s].tail;
  tail[q].cnt := (tail[q].cnt + slot[s].parked) % COUNT;
  slot[s].head := first;
  slot[s].tail := first;
  slot[s].parked := 0;
  slot[s].open := false;
  undefine slot[s].modem;
  undefine slot[s].old;
  undefine slot[s].new;
  undefine slot[s].mark;
  undefine slot[s].due;
end;

-- E4 ENTRY
procedure ToEnqueue(o: Op; q: Profile; r: Row);
begin
  Empty(e4);
  e4.valid := true;
  e4.kind := DESC;
  e4.modem := o.modem;
  e4.seq := o.seq;
  e4.act := ENQUEUE;
  e4.queue := q;
  e4.row := r;
end;

procedure ToPark(o: Op; s: SlotId);
begin
  Empty(e4);
  e4.valid := true;
  e4.kind := DESC;
  e4.modem := o.modem;
  e4.seq := o.seq;
  e4.act := PARK;
  e4.slot := s;
end;

-- E3 ENTRY
-- The tail row read is registered on entry and returns the row as it was
-- before any write on the same edge.
procedure Enter(var o: Op; pre: Rows);
begin
  o.step := ENTRY;
  o.redo := false;
  if o.kind = DESC then
    o.readq := o.word.cur;
    o.rdata := pre[o.readq];
  endif;
end;

-- ONE CLOCK EDGE
procedure Clock(src: Source; dq: Pick; fn: Pick);
var
  pre: Rows;
  older: TailWrite;
  landed: TailWrite;
  due: boolean;
  ds: SlotId;
  hs: SlotId;
  fs: SlotId;
  found: boolean;
  stay: boolean;
  held: boolean;
  w: Word;
  r: Row;
  o: Op;
  p: Ptr;
  k: Packet;
begin
  pre := tail;
  NoWrite(landed);

  -- A change waiting in E3 latches its old queue reaching the mark, which
  -- can happen while a release holds E3.
  if e3.valid then
    if e3.kind = DESC then
      if e3.step = HOLD then
        if fin[e3.old] = e3.mark then
          e3.drained := true;
        endif;
      endif;
    endif;
  endif;

  -- release check
  -- The finished count can pass the mark while E4 and E5 drain, so the
  -- equality is latched.
  due := false;
  for s: SlotId do
    if slot[s].open then
      if fin[slot[s].old] = slot[s].mark then
        slot[s].due := true;
      endif;
      if !due & slot[s].due then
        due := true;
        ds := s;
      endif;
    endif;
  end;

  if due then

    -- release: E0 to E3 hold, E4 and E5 drain, then one splice per cycle
    if e4.valid then
      cover e4.act = PARK "release waits for a park in E4";
      Land(e4, landed);
      e5.busy := true;
      e5.write := landed;
      Empty(e4);
    elsif e5.busy then
      undefine e5;
      e5.busy := false;
    else
      Splice(ds);
    endif;
    if e3.valid then
      e3.redo := true;
    endif;

  else

    -- E4 lands, E5 keeps its write one more cycle for forwarding
    if e5.busy then
      older := e5.write;
    else
      NoWrite(older);
    endif;
    undefine e5;
    e5.busy := false;
    if e4.valid then
      Land(e4, landed);
      e5.busy := true;
      e5.write := landed;
      Empty(e4);
    endif;

    -- E3
    stay := false;
    held := false;
    if e3.valid then
      o := e3;
      stay := true;
      if o.redo then
        cover o.kind = DESC & o.step = HOLD "release restarts a change in E3";
        e3.redo := false;
        if o.kind = DESC then
          if o.step = ENTRY then
            e3.readq := o.word.cur;
          else
            e3.readq := o.new;
          endif;
          e3.rdata := pre[e3.readq];
        endif;
      elsif o.kind = MAPWRITE then
        if o.step = ENTRY then
          w := o.word;
          w.pend := o.prof;
          WriteMap(o.modem, o.word, w);
          e3.step := HOLD;
          held := true;
        else
          stay := false;
        endif;
      elsif o.step = ENTRY then
        if SlotOf(o.modem, hs) then
          cover o.word.pend != o.word.cur "second change waits for the open slot";
          ToPark(o, hs);
          stay := false;
        elsif o.word.pend != o.word.cur then
          -- change taken: write back, take the mark, read the new queue's row
          e3.old := o.word.cur;
          e3.new := o.word.pend;
          r := Forward(o.readq, o.rdata, older, landed);
          e3.mark := r.cnt;
          e3.drained := false;
          w := o.word;
          w.cur := o.word.pend;
          WriteMap(o.modem, o.word, w);
          e3.readq := o.word.pend;
          e3.rdata := pre[e3.readq];
          e3.step := HOLD;
          held := true;
        else
          ToEnqueue(o, o.readq, Forward(o.readq, o.rdata, older, landed));
          stay := false;
        endif;
      else
        if o.drained then
          cover true "change taken without a slot";
          ToEnqueue(o, o.new, Forward(o.readq, o.rdata, older, landed));
          stay := false;
        else
          found := false;
          for s: SlotId do
            if !found & !slot[s].open then
              found := true;
              fs := s;
            endif;
          end;
          if found then
            slot[fs].open := true;
            slot[fs].modem := o.modem;
            slot[fs].old := o.old;
            slot[fs].new := o.new;
            slot[fs].mark := o.mark;
            slot[fs].due := false;
            ToPark(o, fs);
            stay := false;
          else
            -- all slots busy: wait here and keep the new queue's row fresh
            cover true "change waits for a free slot";
            e3.rdata := pre[o.new];
          endif;
        endif;
      endif;
      if !stay then
        Empty(e3);
      endif;
    endif;

    -- E0 to E2 advance unless a map write holds them
    if !held then
      if !e3.valid & e2.valid then
        e3 := e2;
        Enter(e3, pre);
        Empty(e2);
      endif;
      if !e2.valid & e1.valid then
        e2 := e1;
        Empty(e1);
      endif;
      if !e1.valid & e0.valid then
        e1 := e0;
        e1.word := map[e1.modem];
        Empty(e0);
      endif;
    endif;

    -- input register
    if !e0.valid & src != NOSOURCE then
      e0.valid := true;
      if src < MODEMS then
        e0.kind := DESC;
        e0.modem := src;
        e0.seq := sent[src];
        sent[src] := sent[src] + 1;
        total := total + 1;
        credits := credits - 1;
      else
        e0.kind := MAPWRITE;
        e0.modem := (src - MODEMS) / PROFILES;
        e0.prof := (src - MODEMS) % PROFILES;
        changes := changes + 1;
      endif;
    endif;

  endif;

  -- filler: last segment of the oldest cut packet
  if fn != NOQUEUE then
    k := cutter[fn].p[0];
    if k.seq != delivered[k.modem] then
      error "descriptor delivered out of order, twice or after a loss";
    endif;
    delivered[k.modem] := delivered[k.modem] + 1;
    fin[fn] := (fin[fn] + 1) % COUNT;
    for i: 0..CUT - 2 do
      if i + 1 < cutter[fn].n then
        cutter[fn].p[i] := cutter[fn].p[i + 1];
      endif;
    end;
    undefine cutter[fn].p[cutter[fn].n - 1];
    cutter[fn].n := cutter[fn].n - 1;
  endif;

  -- cutter: dequeue, free the slot, return the credit
  if dq != NOQUEUE then
    p := head[dq];
    if !pool[p].live then
      error "dequeue of a slot without a descriptor";
    endif;
    cutter[dq].p[cutter[dq].n].modem := pool[p].modem;
    cutter[dq].p[cutter[dq].n].seq := pool[p].seq;
    cutter[dq].n := cutter[dq].n + 1;
    head[dq] := pool[p].next;
    undefine pool[p];
    pool[p].live := false;
    free[p] := true;
    credits := credits + 1;
  endif;
end;

-- INITIALIZATION PASS
-- Queue q gets slot q as its spare, park list s gets slot PROFILES + s, the
-- rest are free. The map is SRAM and keeps its contents.
procedure Init();
begin
  Empty(e0);
  Empty(e1);
  Empty(e2);
  Empty(e3);
  Empty(e4);
  undefine e5;
  e5.busy := false;
  for q: Profile do
    tail[q].ptr := q;
    tail[q].cnt := 0;
    head[q] := q;
    fin[q] := 0;
    undefine cutter[q];
    cutter[q].n := 0;
  end;
  for s: SlotId do
    undefine slot[s];
    slot[s].open := false;
    slot[s].head := PROFILES + s;
    slot[s].tail := PROFILES + s;
    slot[s].parked := 0;
  end;
  for p: Ptr do
    undefine pool[p];
    pool[p].live := false;
    free[p] := p >= PROFILES + SLOTS;
  end;
  credits := CREDITS;
end;

startstate "power up"
begin
  Init();
  for m: Modem do
    map[m].cur := m % PROFILES;
    map[m].pend := m % PROFILES;
    sent[m] := 0;
    delivered[m] := 0;
  end;
  total := 0;
  changes := 0;
  resets := 0;
  idle := false;
end;

-- RULES
ruleset src: Source; dq: Pick; fn: Pick do
  rule "clock"
    (src = NOSOURCE
      | (src < MODEMS & credits > 0 & total < DESCS)
      | (src >= MODEMS & src < NOSOURCE & changes < CHANGES))
    & (dq = NOQUEUE | (head[dq] != tail[dq].ptr & cutter[dq].n < CUT))
    & (fn = NOQUEUE | cutter[fn].n > 0)
  ==>
  begin
    Clock(src, dq, fn);
  end;
end;

-- Descriptors in flight are lost and the MAC restarts from the credit count.
rule "core reset"
  resets = 0
==>
begin
  Init();
  for m: Modem do
    delivered[m] := sent[m];
  end;
  resets := 1;
end;

function Quiet(): boolean;
begin
  return !e0.valid & !e1.valid & !e2.valid & !e3.valid & !e4.valid & !e5.busy
    & (forall q: Profile do head[q] = tail[q].ptr & cutter[q].n = 0 end)
    & (forall s: SlotId do !slot[s].open end);
end;

-- The run is over: step between two idle states so that rumur reports
-- only a state with work left as a deadlock.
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
  for q: Profile do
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
    p := slot[s].head;
    last := false;
    while !last do
      if seen[p] then
        return false;
      endif;
      seen[p] := true;
      if p = slot[s].tail then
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

function Queued(q: Profile): Total;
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

function InFlight(): Total;
var n: Total;
begin
  n := 0;
  if e0.valid & e0.kind = DESC then n := n + 1; endif;
  if e1.valid & e1.kind = DESC then n := n + 1; endif;
  if e2.valid & e2.kind = DESC then n := n + 1; endif;
  if e3.valid & e3.kind = DESC then n := n + 1; endif;
  if e4.valid then n := n + 1; endif;
  return n;
end;

invariant "every pool slot has exactly one owner"
  Owned();

function Held(): Total;
var n: Total;
begin
  n := InFlight();
  for q: Profile do
    n := n + Queued(q);
  end;
  for s: SlotId do
    n := n + slot[s].parked;
  end;
  return n;
end;

invariant "credits match the descriptors held"
  credits + Held() = CREDITS;

invariant "enqueue count less finished count is what the queue holds"
  forall q: Profile do
    (tail[q].cnt + COUNT - fin[q]) % COUNT = Queued(q) + cutter[q].n
  end;

invariant "every accepted descriptor is delivered"
  Quiet() -> forall m: Modem do delivered[m] = sent[m] end;
