-- Glasgow-PSB slice pipeline model

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  PUSH_ENTRIES: 2;
  VICTIM_ENTRIES: 1;
  SLOT_COUNT: 2;
  RSP_CREDITS: 2;
  WAIT_LIMIT: 8;

  -- weakened rules, each false in the real model
  LOAD_IGNORES_ENTRIES: false;
  NO_LOAD_THROTTLE: false;
  WRITE_BEFORE_VICTIM_READ: false;
  LOAD_IGNORES_VICTIMS: false;
  VICTIM_STAYS_VALID: false;
  POST_BEFORE_WRITE: false;

type
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  Entry: 0..PUSH_ENTRIES-1;
  Victim: 0..VICTIM_ENTRIES-1;
  SlotIndex: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  CreditCount: 0..RSP_CREDITS;
  Wait: 0..WAIT_LIMIT;

  -- a push makes every earlier copy of its line older
  Data: enum { NEWEST, OLDER };

  MessageKind: enum { PUSH, TAKE };
  Message: record
    kind: MessageKind;
    line: Line;
    entry: Entry;
  end;

  EntryState: enum { E_FREE, E_ARRIVED, E_LOOKED, E_WRITTEN, E_ANSWER };
  PushEntry: record
    state: EntryState;
    line: Line;
    value: Data;
    way: Way;
    older: Entry;
    flagged: boolean;
    wait: Wait;
  end;

  VictimState: enum { V_FREE, V_UNREAD, V_READY, V_SENDING };
  VictimEntry: record
    state: VictimState;
    line: Line;
    way: Way;
    value: Data;
    wait: Wait;
  end;

  -- tag SRAM, data SRAMs and valid flop of one way
  StashWay: record
    valid: boolean;
    tag: Line;
    dataLine: Line;
    dataValue: Data;
  end;

  LookupPhase: enum { L_IDLE, L_COMPARE, L_READ };
  Access: enum { A_LOOKUP, A_WRITE, A_READ, A_VICTIM, A_NONE };

  EgressSource: enum { S_ANSWER, S_WRITEBACK };
  SliceEgress: record
    busy: boolean;
    beats: 0..2;
    source: EgressSource;
    victim: Victim;
  end;

  ArrivalKind: enum { NO_ARRIVAL, PUSH_ARRIVAL, TAKE_ARRIVAL };
  Input: record
    load: boolean;
    loadLine: Line;
    arrival: ArrivalKind;
    arrivalLine: Line;
    credit: boolean;
    way: Way;
  end;

var
  queue: array [SlotIndex] of Message;
  queued: SlotCount;
  secondBeat: boolean;
  entries: array [Entry] of PushEntry;
  victims: array [Victim] of VictimEntry;
  ways: array [Way] of StashWay;

  -- head lookup: tag read, compare, and a take's data read
  lookup: LookupPhase;
  lookupWay: Way;
  lookupWait: Wait;

  -- arbiter turn, load request register, ld_ready flop
  turn: Access;
  loadValid: boolean;
  loadLine: Line;
  loadReady: boolean;

  postValid: boolean;
  postEntry: Entry;

  egress: SliceEgress;
  credits: CreditCount;

-- table matches

function Looked(e: Entry): boolean;
begin
  return entries[e].state = E_LOOKED | entries[e].state = E_WRITTEN
       | entries[e].state = E_ANSWER;
end;

function Newest(a: Line; n: Entry): boolean;
begin
  return Looked(n) & entries[n].line = a
       & !exists e: Entry do
            Looked(e) & !isundefined(entries[e].older) & entries[e].older = n
          endexists;
end;

function Matches(a: Line): boolean;
begin
  return exists e: Entry do Looked(e) & entries[e].line = a endexists;
end;

-- Loads match push entries in every state and victim entries.
function LoadMatch(a: Line): boolean;
begin
  if LOAD_IGNORES_ENTRIES then
    return false;
  end;
  return (exists e: Entry do entries[e].state != E_FREE & entries[e].line = a endexists)
       | (!LOAD_IGNORES_VICTIMS
          & exists v: Victim do victims[v].state != V_FREE & victims[v].line = a endexists);
end;

function Hit(a: Line; w: Way): boolean;
begin
  return ways[w].valid & ways[w].tag = a;
end;

function Present(a: Line): boolean;
begin
  return exists w: Way do Hit(a, w) endexists;
end;

function Pinned(w: Way): boolean;
begin
  return exists e: Entry do Looked(e) & entries[e].way = w endexists;
end;

function FreeWay(): boolean;
begin
  return exists w: Way do !ways[w].valid & !Pinned(w) endexists;
end;

function Sending(a: Line): boolean;
begin
  return exists v: Victim do victims[v].state = V_SENDING & victims[v].line = a endexists;
end;

-- A write waits for its way's victim read, its older push and a writeback
-- of its line that has begun.
function WriteReady(e: Entry): boolean;
begin
  return entries[e].state = E_LOOKED
       & isundefined(entries[e].older)
       & !Sending(entries[e].line)
       & (WRITE_BEFORE_VICTIM_READ
          | !exists v: Victim do
               victims[v].state = V_UNREAD & victims[v].way = entries[e].way
             endexists);
end;

function AnyWrite(): boolean;
begin
  return exists e: Entry do WriteReady(e) endexists;
end;

-- Serve the write that has waited longest.
function OldestWrite(): Entry;
var best: Entry;
var found: boolean;
begin
  found := false;
  for e: Entry do
    if WriteReady(e) then
      if !found then
        best := e;
        found := true;
      elsif entries[e].wait > entries[best].wait then
        best := e;
      end;
    end;
  end;
  return best;
end;

function VictimRequest(): boolean;
begin
  return exists v: Victim do victims[v].state = V_UNREAD endexists;
end;

function OldestVictim(): Victim;
var best: Victim;
begin
  for v: Victim do
    if victims[v].state = V_UNREAD then
      best := v;
    end;
  end;
  return best;
end;

function Requesting(k: Access): boolean;
begin
  switch k
  case A_LOOKUP:
    return queued > 0 & lookup = L_IDLE;
  case A_READ:
    return lookup = L_READ & !egress.busy;
  case A_WRITE:
    return AnyWrite();
  case A_VICTIM:
    return VictimRequest();
  else
    return false;
  end;
end;

function AnyRequest(): boolean;
begin
  return Requesting(A_LOOKUP) | Requesting(A_READ)
       | Requesting(A_WRITE) | Requesting(A_VICTIM);
end;

function After(k: Access): Access;
begin
  switch k
  case A_LOOKUP: return A_WRITE;
  case A_WRITE: return A_READ;
  case A_READ: return A_VICTIM;
  else return A_LOOKUP;
  end;
end;

-- Grant the first requesting class after the last one served.
function Arbitrate(): Access;
var k: Access;
begin
  k := turn;
  for i: 0..3 do
    k := After(k);
    if Requesting(k) then
      return k;
    end;
  end;
  return A_NONE;
end;

-- channel and table updates

procedure Dequeue();
begin
  for j: SlotIndex do
    if j + 1 < queued then
      queue[j] := queue[j + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure FreeEntry(e: Entry);
begin
  for f: Entry do
    if !isundefined(entries[f].older) then
      if entries[f].older = e then
        undefine entries[f].older;
      end;
    end;
  end;
  undefine entries[e];
  entries[e].state := E_FREE;
  entries[e].wait := 0;
end;

procedure FreeVictim(v: Victim);
begin
  undefine victims[v];
  victims[v].state := V_FREE;
  victims[v].wait := 0;
end;

procedure Claim(source: EgressSource; beats: 0..2);
begin
  if egress.busy then
    error "egress claimed twice";
  end;
  egress.busy := true;
  egress.beats := beats;
  egress.source := source;
end;

procedure Age(a: Line);
begin
  for e: Entry do
    if entries[e].state != E_FREE then
      if entries[e].line = a then
        entries[e].value := OLDER;
      end;
    end;
  end;
  for v: Victim do
    if victims[v].state != V_FREE then
      if victims[v].line = a then
        victims[v].value := OLDER;
      end;
    end;
  end;
  for w: Way do
    if !isundefined(ways[w].dataLine) then
      if ways[w].dataLine = a then
        ways[w].dataValue := OLDER;
      end;
    end;
  end;
end;

procedure Post(e: Entry);
var w: Way;
begin
  w := entries[e].way;
  if entries[e].state != E_WRITTEN | !Hit(entries[e].line, w)
     | ways[w].dataLine != entries[e].line
     | ways[w].dataValue != entries[e].value then
    error "descriptor posted before its write";
  end;
  if entries[e].flagged then
    entries[e].state := E_ANSWER;
  else
    FreeEntry(e);
  end;
  postValid := false;
  undefine postEntry;
end;

-- compare stage of the head message, on the tags read last cycle

procedure ComparePush(way: Way);
var e: Entry;
var a: Line;
var done: boolean;
begin
  e := queue[0].entry;
  a := queue[0].line;
  done := false;

  -- same line in the table: same way, write after it
  for n: Entry do
    if !done & Newest(a, n) then
      entries[e].way := entries[n].way;
      entries[e].older := n;
      done := true;
    end;
  end;

  -- line in the stash: overwrite in place
  for w: Way do
    if !done & Hit(a, w) then
      entries[e].way := w;
      done := true;
    end;
  end;

  -- new line: cancel a writeback that has not begun, then take a way
  if !done then
    for v: Victim do
      if (victims[v].state = V_UNREAD | victims[v].state = V_READY) & victims[v].line = a then
        FreeVictim(v);
      end;
    end;
    if FreeWay() then
      if !ways[way].valid & !Pinned(way) then
        entries[e].way := way;
        done := true;
      end;
    elsif ways[way].valid & !Pinned(way) then
      for v: Victim do
        if !done & victims[v].state = V_FREE then
          victims[v].state := V_UNREAD;
          victims[v].line := ways[way].tag;
          victims[v].way := way;
          victims[v].wait := 0;
          if !VICTIM_STAYS_VALID then
            ways[way].valid := false;
          end;
          entries[e].way := way;
          done := true;
        end;
      end;
    end;
  end;

  if done then
    entries[e].state := E_LOOKED;
    entries[e].wait := 0;
    Dequeue();
  end;
  lookup := L_IDLE;
end;

procedure CompareTake();
var a: Line;
var done: boolean;
begin
  a := queue[0].line;
  done := false;
  lookup := L_IDLE;

  -- flag the newest push entry, or wait while it is flagged
  for n: Entry do
    if Newest(a, n) then
      if !entries[n].flagged then
        entries[n].flagged := true;
        Dequeue();
      end;
      done := true;
    end;
  end;

  -- victim: answer from its buffer once read, or wait for a writeback that has begun
  for v: Victim do
    if !done & victims[v].state != V_FREE & victims[v].line = a then
      if victims[v].state = V_READY & !egress.busy then
        Claim(S_ANSWER, 2);
        FreeVictim(v);
        Dequeue();
      end;
      done := true;
    end;
  end;

  -- stash hit: read the line, or answer miss
  for w: Way do
    if !done & Hit(a, w) then
      lookup := L_READ;
      lookupWay := w;
      done := true;
    end;
  end;
  if !done & !egress.busy then
    Claim(S_ANSWER, 1);
    Dequeue();
  end;
end;

-- one core_clk cycle

procedure Cycle(input: Input);
var grant: Access;
var e: Entry;
var v: Victim;
var w: Way;
var a: Line;
var value: Data;
var accepted: boolean;
var waiting: boolean;
var lookupWaits: boolean;
var writeWaits: array [Entry] of boolean;
var victimWaits: array [Victim] of boolean;
begin
  -- Check a load at its SRAM read: a hit must read a whole, newest line
  -- that no entry is writing or evicting.
  if loadValid then
    a := loadLine;
    if !LoadMatch(a) then
      for x: Way do
        if Hit(a, x) then
          assert ways[x].dataLine = a "load hit on a part-written line";
          assert ways[x].dataValue = NEWEST "load hit on an older copy";
          assert !exists y: Victim do
                    victims[y].state != V_FREE & victims[y].line = a
                  endexists "load hit on a departing line";
        end;
      end;
    end;
  end;

  -- requests before this cycle's updates
  lookupWaits := Requesting(A_LOOKUP) | Requesting(A_READ);
  for x: Entry do
    writeWaits[x] := WriteReady(x);
  end;
  for y: Victim do
    victimWaits[y] := victims[y].state = V_UNREAD;
  end;

  -- Grant the SRAMs: the load in its address stage goes first.
  if loadValid then
    grant := A_NONE;
  else
    grant := Arbitrate();
  end;
  if grant = A_WRITE then
    e := OldestWrite();
    writeWaits[e] := false;
  end;
  if grant = A_VICTIM then
    v := OldestVictim();
    victimWaits[v] := false;
  end;
  if grant = A_LOOKUP | grant = A_READ then
    lookupWaits := false;
  end;

  -- post the descriptor of last cycle's write
  if postValid then
    Post(postEntry);
  end;

  -- send one rsp_ beat
  if egress.busy & credits > 0 then
    credits := credits - 1;
    egress.beats := egress.beats - 1;
    if egress.beats = 0 then
      if egress.source = S_WRITEBACK then
        FreeVictim(egress.victim);
      end;
      undefine egress;
      egress.busy := false;
    end;
  end;

  -- compare stage
  if lookup = L_COMPARE then
    if queue[0].kind = PUSH then
      ComparePush(input.way);
    else
      CompareTake();
    end;
  end;

  -- granted access
  switch grant
  case A_LOOKUP:
    lookup := L_COMPARE;
  case A_READ:
    w := lookupWay;
    assert Hit(queue[0].line, w) & ways[w].dataLine = queue[0].line "take reads another line";
    ways[w].valid := false;
    Claim(S_ANSWER, 2);
    Dequeue();
    lookup := L_IDLE;
    undefine lookupWay;
  case A_WRITE:
    e := OldestWrite();
    w := entries[e].way;
    a := entries[e].line;
    value := entries[e].value;
    -- only in the variant: post in the grant cycle, ahead of the SRAM write
    if POST_BEFORE_WRITE then
      entries[e].state := E_WRITTEN;
      Post(e);
    end;
    ways[w].valid := true;
    ways[w].tag := a;
    ways[w].dataLine := a;
    ways[w].dataValue := value;
    if !POST_BEFORE_WRITE then
      entries[e].state := E_WRITTEN;
      entries[e].wait := 0;
      postValid := true;
      postEntry := e;
    end;
  case A_VICTIM:
    v := OldestVictim();
    w := victims[v].way;
    assert ways[w].dataLine = victims[v].line "victim read finds another line";
    victims[v].state := V_READY;
    victims[v].value := ways[w].dataValue;
    victims[v].wait := 0;
  else
  end;
  if grant != A_NONE then
    turn := grant;
  end;

  -- flagged answer from the line buffer, then a writeback, when the egress is free
  if !egress.busy then
    for x: Entry do
      if !egress.busy & entries[x].state = E_ANSWER then
        Claim(S_ANSWER, 2);
        ways[entries[x].way].valid := false;
        FreeEntry(x);
      end;
    end;
  end;
  if !egress.busy then
    for y: Victim do
      if !egress.busy & victims[y].state = V_READY then
        Claim(S_WRITEBACK, 2);
        egress.victim := y;
        victims[y].state := V_SENDING;
      end;
    end;
  end;

  -- gather frees a beat
  if input.credit & credits < RSP_CREDITS then
    credits := credits + 1;
  end;

  -- channel arrival
  switch input.arrival
  case PUSH_ARRIVAL:
    for x: Entry do
      if !secondBeat & entries[x].state = E_FREE then
        Age(input.arrivalLine);
        entries[x].state := E_ARRIVED;
        entries[x].line := input.arrivalLine;
        entries[x].value := NEWEST;
        entries[x].flagged := false;
        entries[x].wait := 0;
        queue[queued].kind := PUSH;
        queue[queued].line := input.arrivalLine;
        queue[queued].entry := x;
        queued := queued + 1;
        secondBeat := true;
      end;
    end;
  case TAKE_ARRIVAL:
    queue[queued].kind := TAKE;
    queue[queued].line := input.arrivalLine;
    queued := queued + 1;
    secondBeat := false;
  else
    secondBeat := false;
  end;

  -- load request register
  accepted := input.load & loadReady;
  loadValid := accepted;
  if accepted then
    loadLine := input.loadLine;
  else
    undefine loadLine;
  end;

  -- Count every access still waiting for the SRAMs.
  waiting := false;
  if lookupWaits then
    waiting := true;
    if lookupWait = WAIT_LIMIT then
      error "lookup waited past the bound";
    end;
    lookupWait := lookupWait + 1;
  else
    lookupWait := 0;
  end;
  for x: Entry do
    if writeWaits[x] & entries[x].state = E_LOOKED then
      waiting := true;
      if entries[x].wait = WAIT_LIMIT then
        error "line write waited past the bound";
      end;
      entries[x].wait := entries[x].wait + 1;
    elsif entries[x].state = E_LOOKED then
      entries[x].wait := 0;
    end;
  end;
  for y: Victim do
    if victimWaits[y] & victims[y].state = V_UNREAD then
      waiting := true;
      if victims[y].wait = WAIT_LIMIT then
        error "victim read waited past the bound";
      end;
      victims[y].wait := victims[y].wait + 1;
    end;
  end;

  -- Drop ld_ready after a load while an access waits, so the next cycle
  -- has the SRAMs free.
  loadReady := NO_LOAD_THROTTLE | !(accepted & (waiting | AnyRequest()));
end;

startstate "reset"
begin
  undefine queue;
  queued := 0;
  secondBeat := false;
  for e: Entry do
    undefine entries[e];
    entries[e].state := E_FREE;
    entries[e].wait := 0;
  end;
  for v: Victim do
    undefine victims[v];
    victims[v].state := V_FREE;
    victims[v].wait := 0;
  end;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  lookup := L_IDLE;
  undefine lookupWay;
  lookupWait := 0;
  turn := A_VICTIM;
  loadValid := false;
  undefine loadLine;
  loadReady := true;
  postValid := false;
  undefine postEntry;
  undefine egress;
  egress.busy := false;
  credits := RSP_CREDITS;
end;

-- Inputs of one cycle. The way only matters when a new line takes one,
-- and then it must be a way the push may take.

function NeedsWay(): boolean;
var a: Line;
begin
  if lookup != L_COMPARE | queued = 0 then
    return false;
  end;
  if queue[0].kind != PUSH then
    return false;
  end;
  a := queue[0].line;
  return !Matches(a) & !Present(a);
end;

function WayFits(w: Way): boolean;
begin
  if !NeedsWay() then
    return true;
  end;
  if FreeWay() then
    return !ways[w].valid & !Pinned(w);
  end;
  if exists x: Way do ways[x].valid & !Pinned(x) endexists then
    return ways[w].valid & !Pinned(w);
  end;
  return true;
end;

function Room(kind: ArrivalKind): boolean;
begin
  switch kind
  case PUSH_ARRIVAL:
    return !secondBeat & queued < SLOT_COUNT
         & exists e: Entry do entries[e].state = E_FREE endexists;
  case TAKE_ARRIVAL:
    return !secondBeat & queued < SLOT_COUNT;
  else
    return true;
  end;
end;

ruleset credit: boolean; way: Way do
  rule "cycle"
    WayFits(way)
  ==>
  var input: Input;
  begin
    undefine input;
    input.load := false;
    input.arrival := NO_ARRIVAL;
    input.credit := credit;
    input.way := way;
    Cycle(input);
  end;

  ruleset line: Line do
    rule "cycle with a load"
      WayFits(way) & loadReady
    ==>
    var input: Input;
    begin
      undefine input;
      input.load := true;
      input.loadLine := line;
      input.arrival := NO_ARRIVAL;
      input.credit := credit;
      input.way := way;
      Cycle(input);
    end;
  end;

  ruleset kind: ArrivalKind; line: Line do
    rule "cycle with an arrival"
      WayFits(way) & kind != NO_ARRIVAL & Room(kind)
    ==>
    var input: Input;
    begin
      undefine input;
      input.load := false;
      input.arrival := kind;
      input.arrivalLine := line;
      input.credit := credit;
      input.way := way;
      Cycle(input);
    end;
  end;

  ruleset kind: ArrivalKind; line: Line; target: Line do
    rule "cycle with an arrival and a load"
      WayFits(way) & kind != NO_ARRIVAL & Room(kind) & loadReady
    ==>
    var input: Input;
    begin
      undefine input;
      input.load := true;
      input.loadLine := target;
      input.arrival := kind;
      input.arrivalLine := line;
      input.credit := credit;
      input.way := way;
      Cycle(input);
    end;
  end;
end;

-- collisions the run must reach

cover "a load meets a pending push"
  loadValid & exists e: Entry do entries[e].state != E_FREE & entries[e].line = loadLine endexists;

cover "a load meets a departing line"
  loadValid & exists v: Victim do victims[v].state != V_FREE & victims[v].line = loadLine endexists;

cover "a write waits for its victim read"
  exists e: Entry do exists v: Victim do
    entries[e].state = E_LOOKED & victims[v].state = V_UNREAD & victims[v].way = entries[e].way
  endexists endexists;

cover "every access class waits behind a load"
  loadValid & Requesting(A_WRITE) & Requesting(A_VICTIM)
  & (Requesting(A_LOOKUP) | Requesting(A_READ));

cover "a flagged entry answers after its write"
  exists e: Entry do entries[e].state = E_ANSWER endexists;

liveness "every push is written and posted"
  queued = 0 & lookup = L_IDLE & !egress.busy & !postValid
  & (forall e: Entry do entries[e].state = E_FREE endforall)
  & (forall v: Victim do victims[v].state = V_FREE endforall);
