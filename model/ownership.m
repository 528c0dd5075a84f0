-- Queue-pair ownership protocol

-- Queue pairs A and B share directory entry 0 (they differ only in qpn[9]),
-- C maps to entry 1 and D to entry 2. Each lane has one slot, so slot = lane.
-- VARIANT 0 is the protocol with the decisions that the model notes list.
-- Variants 1 to 6 each undo one rule and must fail:
--   1 invalidate frees the slot when done but clears the entry at once
--   2 no forwarding of a directory write into a lookup between read and compare
--   3 slot busy from lane arrival instead of from the directory hit
--   4 lane ignores the first-fragment flag and keeps the old window
--   5 waiting lookups are never woken when the busy slot goes idle
--   6 residue kept after every non-last fragment and eviction waits for it

const
  VARIANT: 0;
  ONLY_SCENARIO: 3;
  INVALIDATE: 1;
  STREAMS: 2;
  FRAGS: 3;
  LANES: 2;
  ENTRIES: 3;
  QPS: 4;
  WINDOWS: 2;
  INBOUND: 2;
  SCENARIOS: 3;
  QP_A: 0;
  QP_B: 1;
  QP_C: 2;
  QP_D: 3;

type
  Stream: 0..STREAMS-1;
  Index: 0..FRAGS-1;
  Count: 0..FRAGS;
  FragId: 0..STREAMS*FRAGS-1;
  Slot: 0..LANES-1;
  SlotOrAny: 0..LANES;
  Entry: 0..ENTRIES-1;
  Qp: 0..QPS-1;
  Window: 0..WINDOWS-1;
  Busy: 0..STREAMS*FRAGS;
  Depth: 0..INBOUND;
  Position: 0..INBOUND-1;
  Scenario: 0..SCENARIOS-1;

  Phase: enum { FREE, COMPARE, WAITING, RETRY };

  DirectoryEntry: record
    valid: boolean;
    draining: boolean;
    tag: Qp;
    slot: Slot;
  end;

  Lookup: record
    phase: Phase;
    snapshot: DirectoryEntry;
    waitSlot: SlotOrAny;
  end;

  LastLookup: record
    valid: boolean;
    qp: Qp;
    slot: Slot;
  end;

  Transfer: record
    valid: boolean;
    fragment: FragId;
    slot: Slot;
    fresh: boolean;
  end;

  InboundEntry: record
    fragment: FragId;
    fresh: boolean;
  end;

  SlotState: enum { SLOT_FREE, SLOT_INSTALLED, SLOT_ORPHAN };

  RefillStage: enum { REFILL_IDLE, REFILL_REQUESTED, REFILL_FETCHING, REFILL_DELIVERING };

  SlotRecord: record
    state: SlotState;
    entry: Entry;
    busy: Busy;
    doneInFlight: Busy;
  end;

  LaneRecord: record
    inbound: array [Position] of InboundEntry;
    depth: Depth;
    accepted: boolean;
    windowValid: boolean;
    windowNumber: Window;
    windowQp: Qp;
    waitingWindow: boolean;
    held: boolean;
    refillStage: RefillStage;
    refillQp: Qp;
    refillNumber: Window;
  end;

var
  scenario: Scenario;
  next: array [Stream] of Count;
  lookup: array [Stream] of Lookup;
  lastLookup: array [Stream] of LastLookup;
  crossbar: array [Stream] of Transfer;
  directory: array [Entry] of DirectoryEntry;
  slots: array [Slot] of SlotRecord;
  lanes: array [Slot] of LaneRecord;
  written: array [Qp] of Count;
  lastInstallLane: Slot;
  evictPointer: Slot;
  invalidateState: 0..2;
  evictedForSpace: boolean;

-- Scenario tables

function FragCount(st: Stream): Count;
begin
  if scenario = 0 then
    if st = 0 then return 3; else return 0; endif;
  endif;
  return 2;
end;

function StreamOf(f: FragId): Stream;
begin
  return f / FRAGS;
end;

function IndexOf(f: FragId): Index;
begin
  return f % FRAGS;
end;

function FragQp(f: FragId): Qp;
var st: Stream; i: Index;
begin
  st := StreamOf(f);
  i := IndexOf(f);
  switch scenario
  case 0:
    if i = 1 then return QP_B; else return QP_A; endif;
  case 1:
    if st = 0 then return QP_A; endif;
    if i = 0 then return QP_C; else return QP_D; endif;
  else
    if st = 0 then return QP_A; else return QP_B; endif;
  endswitch;
end;

function FragWindow(f: FragId): Window;
var st: Stream; i: Index;
begin
  st := StreamOf(f);
  i := IndexOf(f);
  if st = 0 & i = FragCount(0) - 1 then return 1; endif;
  return 0;
end;

function FragLast(f: FragId): boolean;
var st: Stream; i: Index;
begin
  st := StreamOf(f);
  i := IndexOf(f);
  if scenario = 0 then return i != 0; endif;
  if scenario = 1 & st = 1 then return true; endif;
  return i = FragCount(st) - 1;
end;

-- Order of the fragment among its own queue pair's fragments
function FragSeq(f: FragId): Count;
var st: Stream; i: Index;
begin
  st := StreamOf(f);
  i := IndexOf(f);
  if scenario = 0 then
    if i = 2 then return 1; else return 0; endif;
  endif;
  if scenario = 1 & st = 1 then return 0; endif;
  return i;
end;

function QpEntry(q: Qp): Entry;
begin
  if q = QP_A | q = QP_B then return 0; endif;
  if q = QP_C then return 1; endif;
  return 2;
end;

function StreamFragment(st: Stream): FragId;
begin
  return st * FRAGS + next[st];
end;

-- Directory writes

-- Clear the matching last-lookup registers and forward the write into every
-- lookup that has read this entry but not yet compared.
procedure EntryWritten(e: Entry);
begin
  for st: Stream do
    if lastLookup[st].valid then
      if QpEntry(lastLookup[st].qp) = e then
        lastLookup[st].valid := false;
        undefine lastLookup[st].qp;
        undefine lastLookup[st].slot;
      endif;
    endif;
    if VARIANT != 2 & lookup[st].phase = COMPARE then
      if QpEntry(FragQp(StreamFragment(st))) = e then
        lookup[st].snapshot := directory[e];
      endif;
    endif;
  endfor;
end;

procedure ClearEntry(e: Entry);
begin
  directory[e].valid := false;
  directory[e].draining := false;
  undefine directory[e].tag;
  undefine directory[e].slot;
  EntryWritten(e);
end;

procedure WakeWaiters(s: Slot);
begin
  if VARIANT = 5 then return; endif;
  for st: Stream do
    if lookup[st].phase = WAITING then
      if lookup[st].waitSlot = s | lookup[st].waitSlot = LANES then
        lookup[st].phase := RETRY;
        undefine lookup[st].waitSlot;
      endif;
    endif;
  endfor;
end;

-- Lookup outcome helpers

function OtherWaiter(st: Stream; e: Entry): SlotOrAny;
begin
  for t: Stream do
    if t != st & lookup[t].phase = WAITING then
      if QpEntry(FragQp(StreamFragment(t))) = e then
        return lookup[t].waitSlot;
      endif;
    endif;
  endfor;
  return LANES;
end;

function HasOtherWaiter(st: Stream; e: Entry): boolean;
begin
  for t: Stream do
    if t != st & lookup[t].phase = WAITING then
      if QpEntry(FragQp(StreamFragment(t))) = e then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Wait(st: Stream; s: SlotOrAny);
begin
  lookup[st].phase := WAITING;
  undefine lookup[st].snapshot;
  lookup[st].waitSlot := s;
end;

procedure Dispatch(st: Stream; s: Slot; fresh: boolean);
var f: FragId;
begin
  f := StreamFragment(st);
  if VARIANT != 3 then
    slots[s].busy := slots[s].busy + 1;
  endif;
  crossbar[st].valid := true;
  crossbar[st].fragment := f;
  crossbar[st].slot := s;
  crossbar[st].fresh := fresh;
  lastLookup[st].valid := true;
  lastLookup[st].qp := FragQp(f);
  lastLookup[st].slot := s;
  next[st] := next[st] + 1;
  lookup[st].phase := FREE;
  undefine lookup[st].snapshot;
end;

procedure Install(st: Stream; e: Entry; s: Slot);
var q: Qp;
begin
  q := FragQp(StreamFragment(st));
  assert !lanes[s].held "eviction of a slot with held bytes";
  assert slots[s].busy = 0 "install on a busy slot";
  directory[e].valid := true;
  directory[e].draining := false;
  directory[e].tag := q;
  directory[e].slot := s;
  slots[s].state := SLOT_INSTALLED;
  slots[s].entry := e;
  lastInstallLane := s;
  EntryWritten(e);
  Dispatch(st, s, true);
end;

function FreeSlot(): SlotOrAny;
var s: Slot;
begin
  for k: Slot do
    s := (lastInstallLane + 1 + k) % LANES;
    if slots[s].state = SLOT_FREE then return s; endif;
  endfor;
  return LANES;
end;

function IdleInstalledSlot(): SlotOrAny;
var s: Slot;
begin
  for k: Slot do
    s := (evictPointer + k) % LANES;
    if slots[s].state = SLOT_INSTALLED & slots[s].busy = 0 then return s; endif;
  endfor;
  return LANES;
end;

-- Directory stage 2: read the bank or the last-lookup register

ruleset st: Stream do
  rule "directory read"
    lookup[st].phase = FREE & next[st] < FragCount(st)
  ==>
  var q: Qp;
  begin
    q := FragQp(StreamFragment(st));
    if lastLookup[st].valid & lastLookup[st].qp = q then
      lookup[st].snapshot.valid := true;
      lookup[st].snapshot.draining := false;
      lookup[st].snapshot.tag := q;
      lookup[st].snapshot.slot := lastLookup[st].slot;
    else
      lookup[st].snapshot := directory[QpEntry(q)];
    endif;
    lookup[st].phase := COMPARE;
  end;

  rule "directory retry after wake"
    lookup[st].phase = RETRY
  ==>
  begin
    lookup[st].snapshot := directory[QpEntry(FragQp(StreamFragment(st)))];
    lookup[st].phase := COMPARE;
  end;

  -- Directory stage 3: compare, allocate, mark busy
  rule "directory compare"
    lookup[st].phase = COMPARE & !crossbar[st].valid
  ==>
  var q: Qp; e: Entry; snap: DirectoryEntry; s: SlotOrAny;
  begin
    q := FragQp(StreamFragment(st));
    e := QpEntry(q);
    snap := lookup[st].snapshot;
    if HasOtherWaiter(st, e) then
      Wait(st, OtherWaiter(st, e));
    elsif snap.valid & snap.tag = q & !snap.draining then
      Dispatch(st, snap.slot, false);
    elsif snap.valid then
      if slots[snap.slot].busy > 0 | (VARIANT = 6 & lanes[snap.slot].held) then
        Wait(st, snap.slot);
      else
        assert !snap.draining "draining entry with an idle slot";
        Install(st, e, snap.slot);
      endif;
    else
      s := FreeSlot();
      if s != LANES then
        Install(st, e, s);
      else
        s := IdleInstalledSlot();
        if s != LANES then
          evictPointer := (s + 1) % LANES;
          evictedForSpace := true;
          ClearEntry(slots[s].entry);
          Install(st, e, s);
        else
          Wait(st, LANES);
        endif;
      endif;
    endif;
  end;

  -- Crossbar: move the fragment into its lane when there is a credit
  rule "crossbar transfer"
    crossbar[st].valid & lanes[crossbar[st].slot].depth < INBOUND
  ==>
  var s: Slot; d: Depth;
  begin
    s := crossbar[st].slot;
    d := lanes[s].depth;
    lanes[s].inbound[d].fragment := crossbar[st].fragment;
    lanes[s].inbound[d].fresh := crossbar[st].fresh;
    lanes[s].depth := d + 1;
    if VARIANT = 3 then
      slots[s].busy := slots[s].busy + 1;
    endif;
    crossbar[st].valid := false;
    undefine crossbar[st].fragment;
    undefine crossbar[st].slot;
    undefine crossbar[st].fresh;
  end;
endruleset;

-- Management invalidate of queue pair A

rule "apb invalidate write"
  invalidateState = 0 & INVALIDATE = 1
==>
begin
  invalidateState := 1;
end;

rule "directory invalidate"
  invalidateState = 1
==>
var e: Entry; s: Slot;
begin
  invalidateState := 2;
  e := QpEntry(QP_A);
  if directory[e].valid & directory[e].tag = QP_A & !directory[e].draining then
    s := directory[e].slot;
    if slots[s].busy = 0 then
      slots[s].state := SLOT_FREE;
      undefine slots[s].entry;
      ClearEntry(e);
    elsif VARIANT = 1 then
      slots[s].state := SLOT_ORPHAN;
      undefine slots[s].entry;
      ClearEntry(e);
    else
      directory[e].draining := true;
      EntryWritten(e);
    endif;
  endif;
end;

-- Lane

ruleset l: Slot do
  rule "lane accept header"
    lanes[l].depth > 0 & !lanes[l].accepted
  ==>
  begin
    if lanes[l].inbound[0].fresh & VARIANT != 4 then
      lanes[l].windowValid := false;
      undefine lanes[l].windowNumber;
      undefine lanes[l].windowQp;
    endif;
    lanes[l].accepted := true;
  end;

  rule "lane request window"
    lanes[l].depth > 0 & lanes[l].accepted & !lanes[l].waitingWindow &
    !(lanes[l].windowValid & lanes[l].windowNumber = FragWindow(lanes[l].inbound[0].fragment))
  ==>
  var n: Window;
  begin
    if lanes[l].windowValid & lanes[l].windowNumber < FragWindow(lanes[l].inbound[0].fragment) then
      n := lanes[l].windowNumber + 1;
    else
      n := 0;
    endif;
    assert lanes[l].refillStage = REFILL_IDLE "second window request for one slot";
    lanes[l].waitingWindow := true;
    lanes[l].refillStage := REFILL_REQUESTED;
    lanes[l].refillQp := FragQp(lanes[l].inbound[0].fragment);
    lanes[l].refillNumber := n;
  end;

  rule "refill request taken"
    lanes[l].refillStage = REFILL_REQUESTED
  ==>
  begin
    lanes[l].refillStage := REFILL_FETCHING;
  end;

  rule "refill read returns"
    lanes[l].refillStage = REFILL_FETCHING
  ==>
  begin
    lanes[l].refillStage := REFILL_DELIVERING;
  end;

  rule "refill entries delivered"
    lanes[l].refillStage = REFILL_DELIVERING
  ==>
  begin
    if !lanes[l].waitingWindow then
      error "window delivered to a slot that did not ask";
    endif;
    lanes[l].windowValid := true;
    lanes[l].windowNumber := lanes[l].refillNumber;
    lanes[l].windowQp := lanes[l].refillQp;
    lanes[l].waitingWindow := false;
    lanes[l].refillStage := REFILL_IDLE;
    undefine lanes[l].refillQp;
    undefine lanes[l].refillNumber;
  end;

  rule "lane place fragment"
    lanes[l].depth > 0 & lanes[l].accepted & !lanes[l].waitingWindow &
    lanes[l].windowValid & lanes[l].windowNumber = FragWindow(lanes[l].inbound[0].fragment)
  ==>
  var f: FragId; q: Qp; g: FragId;
  begin
    f := lanes[l].inbound[0].fragment;
    q := FragQp(f);
    if lanes[l].windowQp != q then
      error "fragment placed through another queue pair's window";
    endif;
    if written[q] != FragSeq(f) then
      error "writes of one queue pair out of order";
    endif;
    written[q] := written[q] + 1;

    -- Write the held line with this fragment's first line
    lanes[l].held := false;

    -- Hold the last line only for a contiguous follower already in the lane
    if VARIANT = 6 then
      lanes[l].held := !FragLast(f);
    elsif lanes[l].depth > 1 & !FragLast(f) then
      g := lanes[l].inbound[1].fragment;
      if FragQp(g) = q & FragSeq(g) = FragSeq(f) + 1 then
        lanes[l].held := true;
      endif;
    endif;

    if FragLast(f) then
      lanes[l].windowValid := false;
      undefine lanes[l].windowNumber;
      undefine lanes[l].windowQp;
    endif;

    -- Shift the inbound buffer
    for p: Position do
      if p + 1 < lanes[l].depth then
        lanes[l].inbound[p] := lanes[l].inbound[p + 1];
      endif;
    endfor;
    lanes[l].depth := lanes[l].depth - 1;
    undefine lanes[l].inbound[lanes[l].depth];
    lanes[l].accepted := false;
    slots[l].doneInFlight := slots[l].doneInFlight + 1;
  end;

  -- Allocator takes the lane's done report
  rule "slot done"
    slots[l].doneInFlight > 0
  ==>
  var e: Entry;
  begin
    if slots[l].busy = 0 then
      error "done report for a slot that is not busy";
    endif;
    slots[l].doneInFlight := slots[l].doneInFlight - 1;
    slots[l].busy := slots[l].busy - 1;
    if slots[l].busy = 0 then
      if slots[l].state = SLOT_ORPHAN then
        slots[l].state := SLOT_FREE;
      elsif slots[l].state = SLOT_INSTALLED then
        e := slots[l].entry;
        if directory[e].draining then
          slots[l].state := SLOT_FREE;
          undefine slots[l].entry;
          ClearEntry(e);
        endif;
      endif;
      WakeWaiters(l);
    endif;
  end;
endruleset;

-- Completion

function AllDone(): boolean;
begin
  return forall st: Stream do next[st] = FragCount(st) & lookup[st].phase = FREE & !crossbar[st].valid endforall
       & forall l: Slot do lanes[l].depth = 0 & slots[l].busy = 0 & slots[l].doneInFlight = 0 endforall;
end;

rule "traffic finished"
  AllDone()
==>
begin
end;

ruleset sc: Scenario do
  startstate "reset"
  begin
    if ONLY_SCENARIO < SCENARIOS & sc != ONLY_SCENARIO then
      -- Start every filtered scenario from the chosen one
      scenario := ONLY_SCENARIO;
    else
      scenario := sc;
    endif;
    for st: Stream do
      next[st] := 0;
      lookup[st].phase := FREE;
      undefine lookup[st].snapshot;
      undefine lookup[st].waitSlot;
      lastLookup[st].valid := false;
      undefine lastLookup[st].qp;
      undefine lastLookup[st].slot;
      crossbar[st].valid := false;
      undefine crossbar[st].fragment;
      undefine crossbar[st].slot;
      undefine crossbar[st].fresh;
    endfor;
    for e: Entry do
      directory[e].valid := false;
      directory[e].draining := false;
      undefine directory[e].tag;
      undefine directory[e].slot;
    endfor;
    for l: Slot do
      slots[l].state := SLOT_FREE;
      undefine slots[l].entry;
      slots[l].busy := 0;
      slots[l].doneInFlight := 0;
      undefine lanes[l].inbound;
      lanes[l].depth := 0;
      lanes[l].accepted := false;
      lanes[l].windowValid := false;
      undefine lanes[l].windowNumber;
      undefine lanes[l].windowQp;
      lanes[l].waitingWindow := false;
      lanes[l].held := false;
      lanes[l].refillStage := REFILL_IDLE;
      undefine lanes[l].refillQp;
      undefine lanes[l].refillNumber;
    endfor;
    for q: Qp do
      written[q] := 0;
    endfor;
    lastInstallLane := LANES - 1;
    evictPointer := 0;
    invalidateState := 0;
    evictedForSpace := false;
  end;
endruleset;

-- Properties

cover "last line held for the next fragment"
  exists l: Slot do lanes[l].held endexists;

cover "miss waits on a busy entry"
  exists st: Stream do lookup[st].phase = WAITING & lookup[st].waitSlot != LANES endexists;

cover "hit waits behind a waiting miss of its entry"
  exists st: Stream do exists t: Stream do
    st != t & lookup[st].phase = WAITING & lookup[t].phase = WAITING
  endexists endexists;

cover "miss waits with every slot busy"
  exists st: Stream do lookup[st].phase = WAITING & lookup[st].waitSlot = LANES endexists;

cover "idle slot evicted for space"
  evictedForSpace;

cover "entry draining after invalidate"
  exists e: Entry do directory[e].draining endexists;

cover "only a fragment in the crossbar keeps its slot from eviction"
  exists st: Stream do exists t: Stream do
    crossbar[st].valid & lanes[crossbar[st].slot].depth = 0 & slots[crossbar[st].slot].busy = 1
    & lookup[t].phase = WAITING & lookup[t].waitSlot = LANES
  endexists endexists;

cover "window walk after a mid-message install"
  exists l: Slot do lanes[l].refillStage != REFILL_IDLE & lanes[l].refillNumber = 0 & lanes[l].depth > 0
    & FragWindow(lanes[l].inbound[0].fragment) = 1 endexists;

invariant "one owner per slot"
  forall e1: Entry do forall e2: Entry do
    (e1 != e2 & directory[e1].valid & directory[e2].valid) -> directory[e1].slot != directory[e2].slot
  endforall endforall;

invariant "directory and allocator agree"
  forall e: Entry do
    directory[e].valid -> (slots[directory[e].slot].state = SLOT_INSTALLED & slots[directory[e].slot].entry = e)
  endforall;

invariant "held bytes only with a follower in the lane"
  forall l: Slot do
    (VARIANT != 6 & lanes[l].held) -> (lanes[l].depth > 0 & slots[l].busy > 0)
  endforall;

invariant "a waiting lookup waits on a busy slot"
  VARIANT = 6 | forall st: Stream do
    lookup[st].phase = WAITING ->
      forall l: Slot do lookup[st].waitSlot = l -> slots[l].busy > 0 endforall
  endforall;

invariant "a waiting lookup on a full allocator has no idle slot to take"
  forall st: Stream do
    (lookup[st].phase = WAITING & lookup[st].waitSlot = LANES) ->
      forall l: Slot do slots[l].state != SLOT_FREE & slots[l].busy > 0 endforall
  endforall;

liveness "every fragment completes"
  AllDone();
