-- Glasgow-PSB message model

const
  SLICE_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  PUSH_ENTRIES: 1;
  VICTIM_ENTRIES: 1;
  SLOT_COUNT: 2;
  SNOOP_IDS: 1;
  RSP_CREDITS: 2;

  -- weakened rules, each false in the real model
  SNOOP_OWN_QUEUE: false;
  VICTIM_UNMATCHED: false;
  PUSH_IGNORES_VICTIM: false;
  VICTIM_NAMED_AT_ARRIVAL: false;
  HALF_SENT_ANSWERED: false;
  GATHER_MISS_BYPASS: false;
  PUSH_ANY_CONSUMER: false;
  SECOND_TAKER_MISSES: false;

type
  Slice: scalarset(SLICE_COUNT);
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  Entry: scalarset(PUSH_ENTRIES);
  Victim: scalarset(VICTIM_ENTRIES);
  SnoopId: scalarset(SNOOP_IDS);
  -- a push makes every earlier copy of its line older
  Data: enum { NEWEST, OLDER };
  SlotIndex: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  BeatIndex: 0..RSP_CREDITS-1;
  BeatCount: 0..RSP_CREDITS;

  -- channel from the distributor
  MessageKind: enum { PUSH, REFILL, SNOOP };
  ChannelMessage: record
    kind: MessageKind;
    line: Line;
    entry: Entry;
    snoop: SnoopId;
  end;

  -- pending table
  EntryState: enum { E_FREE, E_ARRIVED, E_LOOKED, E_WRITTEN };
  TakerKind: enum { T_NONE, T_SNOOP, T_REFILL };
  PushEntry: record
    state: EntryState;
    line: Line;
    value: Data;
    way: Way;
    older: Entry;
    taker: TakerKind;
    snoop: SnoopId;
  end;

  VictimState: enum { V_FREE, V_WAITING, V_SENDING };
  VictimEntry: record
    state: VictimState;
    line: Line;
    value: Data;
  end;

  -- one set of the stash
  StashWay: record
    valid: boolean;
    line: Line;
    value: Data;
  end;

  -- rsp_ beats and mesh out flits
  FlitKind: enum { WRITEBACK, SNOOP_DATA, SNOOP_MISS, REFILL_DATA, REFILL_MISS };
  Flit: record
    kind: FlitKind;
    second: boolean;
    line: Line;
    value: Data;
    snoop: SnoopId;
  end;

  SliceEgress: record
    busy: boolean;
    flit: Flit;
    victim: Victim;
  end;

  -- gather row per snoop number
  GatherRow: record
    busy: boolean;
    line: Line;
    answered: array [Slice] of boolean;
    data: boolean;
    delivered: boolean;
    final: boolean;
  end;

  FlitHolder: record
    valid: boolean;
    flit: Flit;
  end;

  RefillNotice: record
    busy: boolean;
    line: Line;
    final: boolean;
  end;

var
  queue: array [Slice] of array [SlotIndex] of ChannelMessage;
  queued: array [Slice] of SlotCount;
  entries: array [Slice] of array [Entry] of PushEntry;
  victims: array [Slice] of array [Victim] of VictimEntry;
  ways: array [Slice] of array [Way] of StashWay;
  egress: array [Slice] of SliceEgress;
  gather: array [Slice] of array [BeatIndex] of Flit;
  gathered: array [Slice] of BeatCount;
  rows: array [SnoopId] of GatherRow;
  openMessage: boolean;
  openSlice: Slice;
  meshOut: FlitHolder;

  -- beyond mesh out: directory, memory and the L2s as one observer
  received: FlitHolder;
  outside: array [Line] of Data;

  -- reference: consumer that holds the line, notice in flight
  home: array [Line] of Slice;
  refill: RefillNotice;

-- table lookups

function Looked(c: Slice; e: Entry): boolean;
begin
  return entries[c][e].state = E_LOOKED | entries[c][e].state = E_WRITTEN;
end;

function Matches(c: Slice; a: Line): boolean;
begin
  return exists e: Entry do Looked(c, e) & entries[c][e].line = a endexists;
end;

function Newest(c: Slice; a: Line; n: Entry): boolean;
begin
  return Looked(c, n) & entries[c][n].line = a
       & !exists e: Entry do
            Looked(c, e) & !isundefined(entries[c][e].older) & entries[c][e].older = n
          endexists;
end;

function VictimHolds(c: Slice; v: Victim; a: Line): boolean;
begin
  return victims[c][v].state != V_FREE & victims[c][v].line = a;
end;

function VictimMatch(c: Slice; a: Line): boolean;
begin
  return !VICTIM_UNMATCHED & exists v: Victim do VictimHolds(c, v, a) endexists;
end;

function Sending(c: Slice; a: Line): boolean;
begin
  return exists v: Victim do victims[c][v].state = V_SENDING & victims[c][v].line = a endexists;
end;

function Hit(c: Slice; a: Line; w: Way): boolean;
begin
  return ways[c][w].valid & ways[c][w].line = a;
end;

function Present(c: Slice; a: Line): boolean;
begin
  return exists w: Way do Hit(c, a, w) endexists;
end;

-- A way is pinned by a looked-up entry until that entry retires.
function Pinned(c: Slice; w: Way): boolean;
begin
  if exists e: Entry do Looked(c, e) & entries[c][e].way = w endexists then
    return true;
  end;
  if VICTIM_NAMED_AT_ARRIVAL & ways[c][w].valid then
    return exists e: Entry do
             entries[c][e].state = E_ARRIVED & entries[c][e].line = ways[c][w].line
           endexists;
  end;
  return false;
end;

function FreeWay(c: Slice): boolean;
begin
  return exists w: Way do !ways[c][w].valid & !Pinned(c, w) endexists;
end;

-- channel order

function IsPush(m: ChannelMessage): boolean;
begin
  return m.kind = PUSH;
end;

-- Slot i is next for its lookup. Only the variant with a snoop queue
-- lets a snoop or refill notice pass an older push.
function Next(c: Slice; i: SlotIndex): boolean;
begin
  if i >= queued[c] then
    return false;
  end;
  if i = 0 then
    return true;
  end;
  return SNOOP_OWN_QUEUE
       & forall j: SlotIndex do
           j >= i | IsPush(queue[c][j]) != IsPush(queue[c][i])
         endforall;
end;

procedure Dequeue(c: Slice; i: SlotIndex);
begin
  for j: SlotIndex do
    if j >= i & j + 1 < queued[c] then
      queue[c][j] := queue[c][j + 1];
    end;
  end;
  queued[c] := queued[c] - 1;
  undefine queue[c][queued[c]];
end;

procedure Enqueue(c: Slice; m: ChannelMessage);
begin
  if queued[c] = SLOT_COUNT then
    error "message into a full channel";
  end;
  queue[c][queued[c]] := m;
  queued[c] := queued[c] + 1;
end;

-- rsp_ toward the gather

function Credit(c: Slice): boolean;
begin
  return gathered[c] < RSP_CREDITS;
end;

procedure SendBeat(c: Slice; f: Flit);
begin
  if gathered[c] = RSP_CREDITS then
    error "rsp_ beat without a credit";
  end;
  gather[c][gathered[c]] := f;
  gathered[c] := gathered[c] + 1;
end;

function Pair(kind: FlitKind; a: Line; value: Data): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := kind;
  f.second := false;
  f.line := a;
  f.value := value;
  return f;
end;

function Single(kind: FlitKind; a: Line): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := kind;
  f.second := false;
  f.line := a;
  return f;
end;

-- Send the first beat now and keep the second in the egress.
procedure SendPair(c: Slice; f: Flit);
begin
  if egress[c].busy then
    error "two-beat message while the egress is busy";
  end;
  SendBeat(c, f);
  egress[c].busy := true;
  egress[c].flit := f;
  egress[c].flit.second := true;
end;

procedure FreeEntry(c: Slice; e: Entry);
begin
  for f: Entry do
    if !isundefined(entries[c][f].older) then
      if entries[c][f].older = e then
        undefine entries[c][f].older;
      end;
    end;
  end;
  undefine entries[c][e];
  entries[c][e].state := E_FREE;
end;

procedure FreeVictim(c: Slice; v: Victim);
begin
  undefine victims[c][v];
  victims[c][v].state := V_FREE;
end;

procedure Invalidate(c: Slice; w: Way);
begin
  undefine ways[c][w];
  ways[c][w].valid := false;
end;

-- Answer a snoop or refill notice taken from the channel.
procedure AnswerData(c: Slice; m: ChannelMessage; value: Data);
var f: Flit;
begin
  switch m.kind
  case SNOOP:
    f := Pair(SNOOP_DATA, m.line, value);
    f.snoop := m.snoop;
  case REFILL:
    f := Pair(REFILL_DATA, m.line, value);
  else
    error "data answer for a push";
  end;
  SendPair(c, f);
end;

procedure AnswerMiss(c: Slice; m: ChannelMessage);
var f: Flit;
begin
  switch m.kind
  case SNOOP:
    f := Single(SNOOP_MISS, m.line);
    f.snoop := m.snoop;
  case REFILL:
    f := Single(REFILL_MISS, m.line);
  else
    error "miss answer for a push";
  end;
  SendBeat(c, f);
end;

-- Cancel a writeback that has not begun: the push's full-line write makes
-- the old data dead.
procedure CancelVictim(c: Slice; a: Line);
begin
  if !PUSH_IGNORES_VICTIM then
    for v: Victim do
      if victims[c][v].state = V_WAITING then
        if victims[c][v].line = a then
          FreeVictim(c, v);
        end;
      end;
    end;
  end;
end;

-- gather and mesh out

function TwoBeat(k: FlitKind): boolean;
begin
  return k = WRITEBACK | k = SNOOP_DATA | k = REFILL_DATA;
end;

procedure PopGather(c: Slice; i: BeatIndex);
begin
  for j: BeatIndex do
    if j >= i & j + 1 < gathered[c] then
      gather[c][j] := gather[c][j + 1];
    end;
  end;
  gathered[c] := gathered[c] - 1;
  undefine gather[c][gathered[c]];
end;

function AllAnswered(s: SnoopId): boolean;
begin
  return forall c: Slice do rows[s].answered[c] endforall;
end;

procedure RetireRow(s: SnoopId);
begin
  if AllAnswered(s) & rows[s].delivered then
    undefine rows[s];
    rows[s].busy := false;
  end;
end;

-- A response delivered after the line's last push lets the producer push
-- it to another consumer.
procedure Released(a: Line; final: boolean);
begin
  if final & SLICE_COUNT > 1 then
    undefine home[a];
  end;
end;

-- Data taken for a request is the newest at its ordering, and older once a
-- later push has come.
function Expected(final: boolean): Data;
begin
  if final then
    return NEWEST;
  end;
  return OLDER;
end;

procedure Deliver(f: Flit);
var s: SnoopId;
begin
  switch f.kind
  case WRITEBACK:
    outside[f.line] := f.value;
  case SNOOP_DATA:
    s := f.snoop;
    if !rows[s].busy | rows[s].line != f.line | rows[s].delivered then
      error "snoop data without its snoop";
    end;
    assert f.value = Expected(rows[s].final) "snoop data is not the newest";
    outside[f.line] := f.value;
    rows[s].delivered := true;
    Released(f.line, rows[s].final);
    RetireRow(s);
  case SNOOP_MISS:
    s := f.snoop;
    if !rows[s].busy | rows[s].line != f.line | rows[s].delivered then
      error "snoop miss without its snoop";
    end;
    assert !rows[s].final | outside[f.line] = NEWEST "snoop miss while memory is stale";
    rows[s].delivered := true;
    Released(f.line, rows[s].final);
    RetireRow(s);
  case REFILL_DATA:
    if !refill.busy | refill.line != f.line then
      error "refill data without its notice";
    end;
    assert f.value = Expected(refill.final) "refill data is not the newest";
    outside[f.line] := f.value;
    Released(f.line, refill.final);
    undefine refill;
    refill.busy := false;
  case REFILL_MISS:
    if !refill.busy | refill.line != f.line then
      error "refill miss without its notice";
    end;
    assert !refill.final | outside[f.line] = NEWEST "refill miss while memory is stale";
    Released(f.line, refill.final);
    undefine refill;
    refill.busy := false;
  else
    error "unknown flit";
  end;
end;

procedure AgeFlit(var f: Flit; a: Line);
begin
  if !isundefined(f.value) then
    if f.line = a then
      f.value := OLDER;
    end;
  end;
end;

-- Age every copy of a line when a push for it is ordered. A snoop or
-- notice ordered before the push no longer frees the line.
procedure Age(a: Line);
begin
  for c: Slice do
    for e: Entry do
      if entries[c][e].state != E_FREE then
        if entries[c][e].line = a then
          entries[c][e].value := OLDER;
        end;
      end;
    end;
    for w: Way do
      if Hit(c, a, w) then
        ways[c][w].value := OLDER;
      end;
    end;
    for v: Victim do
      if VictimHolds(c, v, a) then
        victims[c][v].value := OLDER;
      end;
    end;
    if egress[c].busy then
      AgeFlit(egress[c].flit, a);
    end;
    for i: BeatIndex do
      if i < gathered[c] then
        AgeFlit(gather[c][i], a);
      end;
    end;
  end;
  if meshOut.valid then
    AgeFlit(meshOut.flit, a);
  end;
  if received.valid then
    AgeFlit(received.flit, a);
  end;
  outside[a] := OLDER;
  for s: SnoopId do
    if rows[s].busy then
      if rows[s].line = a then
        rows[s].final := false;
      end;
    end;
  end;
  if refill.busy then
    if refill.line = a then
      refill.final := false;
    end;
  end;
end;

-- reset

startstate "reset"
  begin
    for c: Slice do
      undefine queue[c];
      queued[c] := 0;
      for e: Entry do
        undefine entries[c][e];
        entries[c][e].state := E_FREE;
      end;
      for v: Victim do
        undefine victims[c][v];
        victims[c][v].state := V_FREE;
      end;
      for w: Way do
        undefine ways[c][w];
        ways[c][w].valid := false;
      end;
      undefine egress[c];
      egress[c].busy := false;
      undefine gather[c];
      gathered[c] := 0;
    end;
    for s: SnoopId do
      undefine rows[s];
      rows[s].busy := false;
    end;
    openMessage := false;
    undefine openSlice;
    undefine meshOut;
    meshOut.valid := false;
    undefine received;
    received.valid := false;
    for a: Line do
      outside[a] := NEWEST;
      undefine home[a];
    end;
    undefine refill;
    refill.busy := false;
end;

-- distributor: pushes, refill notices and snoops in mesh in order

ruleset c: Slice; e: Entry; a: Line do
  rule "push"
    queued[c] < SLOT_COUNT
    & entries[c][e].state = E_FREE
    & (PUSH_ANY_CONSUMER | isundefined(home[a]) | home[a] = c)
  ==>
  var m: ChannelMessage;
  begin
    undefine m;
    m.kind := PUSH;
    m.line := a;
    m.entry := e;
    Enqueue(c, m);
    Age(a);
    entries[c][e].state := E_ARRIVED;
    entries[c][e].line := a;
    entries[c][e].value := NEWEST;
    entries[c][e].taker := T_NONE;
    if SLICE_COUNT > 1 then
      home[a] := c;
    end;
  end;
end;

ruleset c: Slice; a: Line do
  rule "refill notice"
    queued[c] < SLOT_COUNT
    & !refill.busy
    & (isundefined(home[a]) | home[a] = c)
  ==>
  var m: ChannelMessage;
  begin
    undefine m;
    m.kind := REFILL;
    m.line := a;
    Enqueue(c, m);
    refill.busy := true;
    refill.line := a;
    refill.final := true;
  end;
end;

ruleset s: SnoopId; a: Line do
  rule "snoop"
    !rows[s].busy
    & forall c: Slice do queued[c] < SLOT_COUNT endforall
  ==>
  var m: ChannelMessage;
  begin
    undefine m;
    m.kind := SNOOP;
    m.line := a;
    m.snoop := s;
    for c: Slice do
      Enqueue(c, m);
      rows[s].answered[c] := false;
    end;
    rows[s].busy := true;
    rows[s].line := a;
    rows[s].data := false;
    rows[s].delivered := false;
    rows[s].final := true;
  end;
end;

-- slice: push lookup

ruleset c: Slice; i: SlotIndex; n: Entry do
  rule "push lookup, line in the table"
    Next(c, i) & IsPush(queue[c][i])
    & Newest(c, queue[c][i].line, n)
  ==>
  var e: Entry;
  begin
    e := queue[c][i].entry;
    entries[c][e].state := E_LOOKED;
    entries[c][e].way := entries[c][n].way;
    entries[c][e].older := n;
    Dequeue(c, i);
  end;
end;

ruleset c: Slice; i: SlotIndex; w: Way do
  rule "push lookup, line in the stash"
    Next(c, i) & IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & Hit(c, queue[c][i].line, w)
  ==>
  var e: Entry;
  begin
    e := queue[c][i].entry;
    if Pinned(c, w) & !VICTIM_NAMED_AT_ARRIVAL then
      error "stash hit on a pinned way";
    end;
    entries[c][e].state := E_LOOKED;
    entries[c][e].way := w;
    Dequeue(c, i);
  end;
end;

ruleset c: Slice; i: SlotIndex; w: Way do
  rule "push lookup, new line into a free way"
    Next(c, i) & IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & !Present(c, queue[c][i].line)
    & !ways[c][w].valid & !Pinned(c, w)
  ==>
  var e: Entry;
  begin
    e := queue[c][i].entry;
    CancelVictim(c, queue[c][i].line);
    entries[c][e].state := E_LOOKED;
    entries[c][e].way := w;
    Dequeue(c, i);
  end;
end;

ruleset c: Slice; i: SlotIndex; w: Way; v: Victim do
  rule "push lookup, new line evicts"
    Next(c, i) & IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & !Present(c, queue[c][i].line)
    & !FreeWay(c)
    & ways[c][w].valid & !Pinned(c, w)
    & (victims[c][v].state = V_FREE
       | (!PUSH_IGNORES_VICTIM & victims[c][v].state = V_WAITING
          & victims[c][v].line = queue[c][i].line))
  ==>
  var e: Entry;
  begin
    e := queue[c][i].entry;
    CancelVictim(c, queue[c][i].line);
    victims[c][v].state := V_WAITING;
    victims[c][v].line := ways[c][w].line;
    victims[c][v].value := ways[c][w].value;
    Invalidate(c, w);
    entries[c][e].state := E_LOOKED;
    entries[c][e].way := w;
    Dequeue(c, i);
  end;
end;

-- slice: snoop and refill notice lookup

ruleset c: Slice; i: SlotIndex; n: Entry do
  rule "take, flag the push entry"
    Next(c, i) & !IsPush(queue[c][i])
    & Newest(c, queue[c][i].line, n)
    & entries[c][n].taker = T_NONE
  ==>
  begin
    if queue[c][i].kind = SNOOP then
      entries[c][n].taker := T_SNOOP;
      entries[c][n].snoop := queue[c][i].snoop;
    else
      entries[c][n].taker := T_REFILL;
    end;
    Dequeue(c, i);
  end;
end;

-- A second snoop or notice for a flagged entry waits at the head until the
-- first has been answered. Only the variant answers it miss at once.
ruleset c: Slice; i: SlotIndex; n: Entry do
  rule "take, entry already flagged"
    SECOND_TAKER_MISSES
    & Next(c, i) & !IsPush(queue[c][i])
    & Newest(c, queue[c][i].line, n)
    & entries[c][n].taker != T_NONE
    & !egress[c].busy & Credit(c)
  ==>
  begin
    AnswerMiss(c, queue[c][i]);
    Dequeue(c, i);
  end;
end;

ruleset c: Slice; i: SlotIndex; v: Victim do
  rule "take, victim not begun"
    Next(c, i) & !IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & !VICTIM_UNMATCHED
    & victims[c][v].state = V_WAITING & victims[c][v].line = queue[c][i].line
    & !egress[c].busy & Credit(c)
  ==>
  begin
    AnswerData(c, queue[c][i], victims[c][v].value);
    FreeVictim(c, v);
    Dequeue(c, i);
  end;
end;

-- Only in the variant: answer a half-sent writeback's line and drop its
-- second beat.
ruleset c: Slice; i: SlotIndex; v: Victim do
  rule "take, victim half sent"
    HALF_SENT_ANSWERED
    & Next(c, i) & !IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & victims[c][v].state = V_SENDING & victims[c][v].line = queue[c][i].line
    & Credit(c)
  ==>
  var value: Data;
  begin
    value := victims[c][v].value;
    undefine egress[c];
    egress[c].busy := false;
    FreeVictim(c, v);
    AnswerData(c, queue[c][i], value);
    Dequeue(c, i);
  end;
end;

ruleset c: Slice; i: SlotIndex; w: Way do
  rule "take, stash hit"
    Next(c, i) & !IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & !VictimMatch(c, queue[c][i].line)
    & Hit(c, queue[c][i].line, w)
    & !egress[c].busy & Credit(c)
  ==>
  begin
    if Pinned(c, w) & !VICTIM_NAMED_AT_ARRIVAL then
      error "snoop hit on a pinned way";
    end;
    AnswerData(c, queue[c][i], ways[c][w].value);
    Invalidate(c, w);
    Dequeue(c, i);
  end;
end;

ruleset c: Slice; i: SlotIndex do
  rule "take, miss"
    Next(c, i) & !IsPush(queue[c][i])
    & !Matches(c, queue[c][i].line)
    & !VictimMatch(c, queue[c][i].line)
    & !Present(c, queue[c][i].line)
    & !egress[c].busy & Credit(c)
  ==>
  begin
    AnswerMiss(c, queue[c][i]);
    Dequeue(c, i);
  end;
end;

-- slice: line write, descriptor post and flagged answer

ruleset c: Slice; e: Entry do
  rule "write and post"
    entries[c][e].state = E_LOOKED
    & isundefined(entries[c][e].older)
    & !Sending(c, entries[c][e].line)
  ==>
  var w: Way;
  begin
    w := entries[c][e].way;
    ways[c][w].valid := true;
    ways[c][w].line := entries[c][e].line;
    ways[c][w].value := entries[c][e].value;
    if entries[c][e].taker = T_NONE then
      FreeEntry(c, e);
    else
      entries[c][e].state := E_WRITTEN;
    end;
  end;
end;

ruleset c: Slice; e: Entry do
  rule "answer the flagged taker"
    entries[c][e].state = E_WRITTEN
    & !egress[c].busy & Credit(c)
  ==>
  var w: Way;
  var f: Flit;
  begin
    w := entries[c][e].way;
    if !Hit(c, entries[c][e].line, w) then
      error "flagged line left its way";
    end;
    switch entries[c][e].taker
    case T_SNOOP:
      f := Pair(SNOOP_DATA, entries[c][e].line, entries[c][e].value);
      f.snoop := entries[c][e].snoop;
    case T_REFILL:
      f := Pair(REFILL_DATA, entries[c][e].line, entries[c][e].value);
    else
      error "written entry without a taker";
    end;
    SendPair(c, f);
    Invalidate(c, w);
    FreeEntry(c, e);
  end;
end;

-- slice: writeback and egress

ruleset c: Slice; v: Victim do
  rule "writeback first beat"
    victims[c][v].state = V_WAITING
    & !egress[c].busy & Credit(c)
  ==>
  begin
    assert !Matches(c, victims[c][v].line) "writeback older than a looked-up push";
    SendPair(c, Pair(WRITEBACK, victims[c][v].line, victims[c][v].value));
    egress[c].victim := v;
    victims[c][v].state := V_SENDING;
  end;
end;

ruleset c: Slice do
  rule "second beat"
    egress[c].busy & Credit(c)
  ==>
  begin
    SendBeat(c, egress[c].flit);
    if egress[c].flit.kind = WRITEBACK then
      if victims[c][egress[c].victim].state != V_SENDING then
        error "writeback second beat without its victim";
      end;
      FreeVictim(c, egress[c].victim);
    end;
    undefine egress[c];
    egress[c].busy := false;
  end;
end;

-- gather: per-slice order onto mesh out

ruleset c: Slice do
  rule "gather forward"
    gathered[c] > 0 & gather[c][0].kind != SNOOP_MISS
    & !meshOut.valid
    & (!openMessage | openSlice = c)
  ==>
  var f: Flit;
  begin
    f := gather[c][0];
    if openMessage & !f.second then
      error "first beat inside an open message";
    end;
    if !openMessage & f.second then
      error "second beat without its first";
    end;
    if f.kind = SNOOP_DATA & !f.second then
      if !rows[f.snoop].busy | rows[f.snoop].line != f.line
         | rows[f.snoop].answered[c] | rows[f.snoop].data then
        error "unexpected snoop data";
      end;
      rows[f.snoop].answered[c] := true;
      rows[f.snoop].data := true;
    end;
    if TwoBeat(f.kind) then
      openMessage := !f.second;
      if f.second then
        undefine openSlice;
      else
        openSlice := c;
      end;
    end;
    meshOut.valid := true;
    meshOut.flit := f;
    PopGather(c, 0);
  end;
end;

-- The last miss of a snoop becomes its response, so it needs mesh out.
function LastMiss(c: Slice; s: SnoopId): boolean;
begin
  return !rows[s].data
       & forall d: Slice do d = c | rows[s].answered[d] endforall;
end;

ruleset c: Slice; i: BeatIndex do
  rule "gather miss"
    i < gathered[c] & gather[c][i].kind = SNOOP_MISS
    & (i = 0 | GATHER_MISS_BYPASS)
    & (!openMessage | openSlice != c | i > 0)
    & (!rows[gather[c][i].snoop].busy
       | !LastMiss(c, gather[c][i].snoop)
       | (!meshOut.valid & !openMessage))
  ==>
  var s: SnoopId;
  begin
    s := gather[c][i].snoop;
    if !rows[s].busy | rows[s].line != gather[c][i].line | rows[s].answered[c] then
      error "unexpected snoop miss";
    end;
    if LastMiss(c, s) then
      meshOut.valid := true;
      meshOut.flit := gather[c][i];
    end;
    rows[s].answered[c] := true;
    PopGather(c, i);
    RetireRow(s);
  end;
end;

ruleset c: Slice do
  rule "gather sees an open message"
    gathered[c] > 0 & gather[c][0].kind = SNOOP_MISS
    & openMessage & openSlice = c
  ==>
  begin
    error "snoop miss inside an open message";
  end;
end;

-- outside: accepts a mesh out flit whenever it likes

rule "mesh out transfer"
  meshOut.valid
==>
var f: Flit;
begin
  f := meshOut.flit;
  undefine meshOut;
  meshOut.valid := false;
  if received.valid then
    if !f.second | f.kind != received.flit.kind | f.line != received.flit.line then
      error "flit between the two beats of a message";
    end;
    undefine received;
    received.valid := false;
    Deliver(f);
  elsif f.second then
    error "second flit without its first";
  elsif TwoBeat(f.kind) then
    received.valid := true;
    received.flit := f;
  else
    Deliver(f);
  end;
end;

-- checks

function Copies(a: Line): 0..SLICE_COUNT * (WAY_COUNT + VICTIM_ENTRIES);
var count: 0..SLICE_COUNT * (WAY_COUNT + VICTIM_ENTRIES);
begin
  count := 0;
  for c: Slice do
    for w: Way do
      if Hit(c, a, w) then
        count := count + 1;
      end;
    end;
    for v: Victim do
      if VictimHolds(c, v, a) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "at most one owned copy"
  forall a: Line do Copies(a) <= 1 endforall;

invariant "stash holds the newest data"
  forall a: Line do
    (exists c: Slice do exists e: Entry do
       entries[c][e].state != E_FREE & entries[c][e].line = a
     endexists endexists)
    | forall c: Slice do
        (forall w: Way do Hit(c, a, w) -> ways[c][w].value = NEWEST endforall)
        & (forall v: Victim do VictimHolds(c, v, a) -> victims[c][v].value = NEWEST endforall)
      endforall
  endforall;

-- collisions the runs must reach

function HeadTakes(c: Slice; a: Line): boolean;
begin
  return queued[c] > 0 & queue[c][0].kind != PUSH & queue[c][0].line = a;
end;

function HeadPushes(c: Slice; a: Line): boolean;
begin
  return queued[c] > 0 & queue[c][0].kind = PUSH & queue[c][0].line = a;
end;

cover "every class at its limit"
  exists c: Slice do
    queued[c] = SLOT_COUNT
    & (forall e: Entry do entries[c][e].state != E_FREE endforall)
    & (forall v: Victim do victims[c][v].state != V_FREE endforall)
    & (exists i: SlotIndex do queue[c][i].kind = SNOOP endexists)
    & (exists i: SlotIndex do queue[c][i].kind = PUSH endexists)
  endexists;

cover "a second taker waits for a flagged entry"
  exists c: Slice do exists e: Entry do
    entries[c][e].state != E_FREE
    & entries[c][e].taker != T_NONE & HeadTakes(c, entries[c][e].line)
  endexists endexists;

cover "a taker meets a writeback that has not begun"
  exists c: Slice do exists v: Victim do
    victims[c][v].state = V_WAITING & HeadTakes(c, victims[c][v].line)
  endexists endexists;

cover "a taker meets a half-sent writeback"
  exists c: Slice do exists v: Victim do
    victims[c][v].state = V_SENDING & HeadTakes(c, victims[c][v].line)
  endexists endexists;

cover "a push meets a writeback that has not begun"
  exists c: Slice do exists v: Victim do
    victims[c][v].state = V_WAITING & HeadPushes(c, victims[c][v].line)
  endexists endexists;

cover "a push waits for a writeback that has begun"
  exists c: Slice do exists e: Entry do
    entries[c][e].state = E_LOOKED & Sending(c, entries[c][e].line)
  endexists endexists;

cover "mesh out stalls inside a message"
  received.valid & !meshOut.valid;

liveness "every push, snoop and notice completes"
  forall c: Slice do
    queued[c] = 0 & gathered[c] = 0 & !egress[c].busy
    & (forall e: Entry do entries[c][e].state = E_FREE endforall)
    & (forall v: Victim do victims[c][v].state = V_FREE endforall)
  endforall
  & (forall s: SnoopId do !rows[s].busy endforall)
  & !refill.busy & !meshOut.valid & !received.valid;
