-- Lane cursor and residue pipeline

-- One rule is one clock cycle. A line is 4 bytes instead of 32. Each slot
-- receives one message of MESSAGE bytes into one segment at a misaligned
-- destination. Ages count cycles after the header's cursor read (stage 6):
-- age 2 is the cursor add (stage 8), age 7 the residue read (stage 13) and
-- age 9 + k the merge of output line k (stage 15), written at stage 16.
-- VARIANT 0 is the pipeline with the decisions that the model notes list.
-- Variants 1 to 6 each undo one rule and must fail:
--   1 no same-slot cursor forwarding
--   2 no residue forwarding from the last merge result
--   3 no residue forwarding from the write buffer
--   4 the last partial line is held even without a follower in the lane
--   5 a copy of every last partial line is merged into the next first line with its enables
--   6 the next header waits for the input beats only, not for the output lines
--   7 residue writes that land between a header's read and its merge are not
--     copied into its stage 14 residue register (the plan's bypasses alone)

const
  VARIANT: 0;
  LINE: 4;
  SLOTS: 2;
  MESSAGE: 6;
  MAXLINES: 3;
  FLIGHT: 7;
  MERGE_AGE: 9;
  READ_AGE: 7;
  CURSOR_AGE: 2;

type
  Slot: 0..SLOTS-1;
  Offset: 0..MESSAGE;
  Length: 1..MESSAGE;
  Byte: 0..MESSAGE-1;
  LineIndex: 0..3;
  Lane: 0..LINE-1;
  Mask: array [Lane] of boolean;
  Age: 0..15;
  Flight: 0..FLIGHT;
  Position: 0..FLIGHT-1;

  Residue: record
    valid: boolean;
    line: LineIndex;
    mask: Mask;
  end;

  Header: record
    slot: Slot;
    offset: Offset;
    length: Length;
    last: boolean;
    age: Age;
    cursorRead: Offset;
    residueRead: Residue;
  end;

  SlotResidue: record
    valid: boolean;
    slot: Slot;
    residue: Residue;
  end;

  CursorWrite: record
    valid: boolean;
    slot: Slot;
    value: Offset;
  end;

var
  odd: boolean;
  cooldown: 0..MAXLINES+1;
  sent: array [Slot] of Offset;
  flight: array [Position] of Header;
  depth: Flight;
  cursor: array [Slot] of Offset;
  lastCursorWrite: CursorWrite;
  residueValid: array [Slot] of boolean;
  residueMemory: array [Slot] of Residue;
  mergeResult: SlotResidue;
  writeBuffer: SlotResidue;
  memory: array [Slot] of array [Byte] of boolean;
  held: array [Slot] of Residue;

function Base(s: Slot): 0..LINE-1;
begin
  if s = 0 then return 1; else return 3; endif;
end;

function FirstLine(h: Header): LineIndex;
begin
  return (Base(h.slot) + h.offset) / LINE;
end;

function LineCount(h: Header): 1..MAXLINES;
begin
  return (Base(h.slot) + h.offset + h.length - 1) / LINE - FirstLine(h) + 1;
end;

-- Message byte at a line position, or none
function ByteAt(s: Slot; line: LineIndex; lane: Lane; low: Offset; high: Offset): boolean;
var address: 0..15;
begin
  address := line * LINE + lane;
  return address >= Base(s) + low & address < Base(s) + high;
end;

procedure ClearResidue(var r: Residue);
begin
  r.valid := false;
  undefine r.line;
  undefine r.mask;
end;

procedure ClearSlotResidue(var r: SlotResidue);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.residue;
end;

function SameResidue(a: Residue; b: Residue): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  if a.line != b.line then return false; endif;
  return forall i: Lane do a.mask[i] = b.mask[i] endforall;
end;

-- A same-slot fragment behind position p that has not merged its first line
function HasFollower(p: Position): boolean;
begin
  for q: Position do
    if q > p & q < depth then
      if flight[q].slot = flight[p].slot & flight[q].age < MERGE_AGE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure WriteLine(s: Slot; line: LineIndex; mask: Mask);
var m: 0..15;
begin
  for i: Lane do
    if mask[i] then
      m := line * LINE + i - Base(s);
      if m >= MESSAGE then
        error "byte enabled outside the message";
      endif;
      if memory[s][m] then
        error "byte enabled that memory already holds";
      endif;
      memory[s][m] := true;
    endif;
  endfor;
end;

-- Copy a residue write into headers between their read and their merge
procedure SnoopData(s: Slot; r: Residue);
begin
  if VARIANT = 7 then return; endif;
  for p: Position do
    if p < depth then
      if flight[p].slot = s & flight[p].age > READ_AGE & flight[p].age <= MERGE_AGE then
        flight[p].residueRead.line := r.line;
        flight[p].residueRead.mask := r.mask;
      endif;
    endif;
  endfor;
end;

procedure SnoopValid(s: Slot; v: boolean);
begin
  if VARIANT = 7 then return; endif;
  for p: Position do
    if p < depth then
      if flight[p].slot = s & flight[p].age > READ_AGE & flight[p].age <= MERGE_AGE then
        flight[p].residueRead.valid := v;
        if !v then
          undefine flight[p].residueRead.line;
          undefine flight[p].residueRead.mask;
        endif;
      endif;
    endif;
  endfor;
end;

-- One clock cycle
procedure Cycle(start: boolean; s: Slot; len: Length);
var
  h: Header;
  value: Offset;
  newCursor: CursorWrite;
  newMerge: SlotResidue;
  used: Residue;
  mask: Mask;
  line: LineIndex;
  k: 0..15;
  hold: boolean;
  mergedHeld: boolean;
  ending: 0..15;
  retire: Flight;
  merges: 0..FLIGHT;
begin
  merges := 0;
  ClearSlotResidue(newMerge);
  newCursor := lastCursorWrite;

  -- Accept a header at stage 6
  if start then
    assert !odd & cooldown = 0 "header outside its slot";
    h.slot := s;
    h.offset := sent[s];
    h.length := len;
    h.last := sent[s] + len = MESSAGE;
    h.age := 0;
    undefine h.cursorRead;
    undefine h.residueRead;
    flight[depth] := h;
    depth := depth + 1;
    sent[s] := sent[s] + len;
    if VARIANT = 6 then
      cooldown := (len + LINE - 1) / LINE;
    else
      cooldown := LineCount(h);
    endif;
    if cooldown < 2 then cooldown := 2; endif;
    if cooldown % 2 = 1 then
      cooldown := cooldown + 1;
    endif;
  endif;

  for p: Position do
    if p < depth then
      h := flight[p];

      -- Read the cursor register file
      if h.age = 0 then
        h.cursorRead := cursor[h.slot];
      endif;

      -- Add the length, forwarding the last same-slot write
      if h.age = CURSOR_AGE then
        value := h.cursorRead;
        if VARIANT != 1 & lastCursorWrite.valid & lastCursorWrite.slot = h.slot then
          value := lastCursorWrite.value;
        endif;
        if value != h.offset then
          error "cursor value wrong";
        endif;
        newCursor.valid := true;
        newCursor.slot := h.slot;
        if h.last then
          newCursor.value := 0;
        else
          newCursor.value := value + h.length;
        endif;
        undefine h.cursorRead;
      endif;

      -- Read the residue in the odd read slot
      if h.age = READ_AGE then
        if !odd then
          error "residue read outside its read slot";
        endif;
        h.residueRead := residueMemory[h.slot];
        h.residueRead.valid := residueValid[h.slot];
        if !h.residueRead.valid then
          undefine h.residueRead.line;
          undefine h.residueRead.mask;
        endif;
      endif;

      -- Merge one output line
      if h.age >= MERGE_AGE & h.age < MERGE_AGE + LineCount(h) then
        k := h.age - MERGE_AGE;
        merges := merges + 1;
        if merges > 1 then
          error "two lines at the merge stage in one cycle";
        endif;
        line := FirstLine(h) + k;
        for i: Lane do
          mask[i] := ByteAt(h.slot, line, i, h.offset, h.offset + h.length);
        endfor;
        mergedHeld := false;
        if k = 0 then
          used := h.residueRead;
          if writeBuffer.valid & writeBuffer.slot = h.slot & VARIANT != 3 then
            used := writeBuffer.residue;
          endif;
          if mergeResult.valid & mergeResult.slot = h.slot & VARIANT != 2 then
            used := mergeResult.residue;
          endif;
          if VARIANT != 5 & !SameResidue(used, held[h.slot]) then
            error "merge used stale residue";
          endif;
          if used.valid then
            if used.line != line then
              error "held line is not the next fragment's first line";
            endif;
            for i: Lane do
              if used.mask[i] then
                mask[i] := true;
              endif;
            endfor;
            mergedHeld := true;
          endif;
          ClearResidue(held[h.slot]);
          undefine h.residueRead;
        endif;
        if k = LineCount(h) - 1 then
          ending := (Base(h.slot) + h.offset + h.length) % LINE;
          hold := ending != 0 & !h.last & !mergedHeld;
          if VARIANT != 4 & VARIANT != 5 then
            hold := hold & HasFollower(p);
          endif;
          newMerge.valid := true;
          newMerge.slot := h.slot;
          ClearResidue(newMerge.residue);
          if hold then
            newMerge.residue.valid := true;
            newMerge.residue.line := line;
            newMerge.residue.mask := mask;
            if VARIANT != 5 then
              held[h.slot] := newMerge.residue;
            endif;
          endif;
          if VARIANT = 5 & ending != 0 & !h.last then
            -- The copy goes out now and is merged again later
            WriteLine(h.slot, line, mask);
          elsif !hold then
            WriteLine(h.slot, line, mask);
          endif;
        else
          WriteLine(h.slot, line, mask);
        endif;
      endif;

      h.age := h.age + 1;
      flight[p] := h;
    endif;
  endfor;

  -- Write the residue memory in the even write slot
  if !odd & writeBuffer.valid then
    residueMemory[writeBuffer.slot] := writeBuffer.residue;
    SnoopData(writeBuffer.slot, writeBuffer.residue);
    ClearSlotResidue(writeBuffer);
  endif;

  -- Move the last merge result into the valid flip-flops and the write buffer
  if mergeResult.valid then
    residueValid[mergeResult.slot] := mergeResult.residue.valid;
    SnoopValid(mergeResult.slot, mergeResult.residue.valid);
    if mergeResult.residue.valid then
      if writeBuffer.valid & writeBuffer.slot != mergeResult.slot then
        error "residue write buffer overflow";
      endif;
      writeBuffer := mergeResult;
    elsif writeBuffer.valid & writeBuffer.slot = mergeResult.slot then
      ClearSlotResidue(writeBuffer);
    endif;
  endif;
  mergeResult := newMerge;
  lastCursorWrite := newCursor;
  if newCursor.valid then
    cursor[newCursor.slot] := newCursor.value;
  endif;

  -- Retire headers whose last line has merged
  retire := 0;
  for p: Position do
    if p < depth then
      if flight[p].age >= MERGE_AGE + LineCount(flight[p]) then
        retire := retire + 1;
      endif;
    endif;
  endfor;
  if retire > 0 then
    for p: Position do
      if p + retire < depth then
        flight[p] := flight[p + retire];
      endif;
    endfor;
    for p: Position do
      if p >= depth - retire & p < depth then
        undefine flight[p];
      endif;
    endfor;
    depth := depth - retire;
  endif;

  if cooldown > 0 then cooldown := cooldown - 1; endif;
  odd := !odd;
end;

ruleset s: Slot; len: Length do
  rule "cycle with a new header"
    !odd & cooldown = 0 & sent[s] + len <= MESSAGE & depth < FLIGHT
  ==>
  begin
    Cycle(true, s, len);
  end;
endruleset;

rule "cycle"
  true
==>
begin
  Cycle(false, 0, 1);
end;

startstate "reset"
begin
  odd := false;
  cooldown := 0;
  depth := 0;
  undefine flight;
  for s: Slot do
    sent[s] := 0;
    cursor[s] := 0;
    residueValid[s] := false;
    undefine residueMemory[s];
    ClearResidue(held[s]);
    for b: Byte do
      memory[s][b] := false;
    endfor;
  endfor;
  lastCursorWrite.valid := false;
  undefine lastCursorWrite.slot;
  undefine lastCursorWrite.value;
  ClearSlotResidue(mergeResult);
  ClearSlotResidue(writeBuffer);
end;

-- Properties

function Finished(): boolean;
begin
  return depth = 0 & !mergeResult.valid & !writeBuffer.valid
       & forall s: Slot do sent[s] = MESSAGE endforall;
end;

invariant "every byte reaches memory once the traffic is done"
  Finished() -> forall s: Slot do forall b: Byte do memory[s][b] endforall endforall;

invariant "no held bytes once the traffic is done"
  Finished() -> forall s: Slot do !held[s].valid & !residueValid[s] endforall;

invariant "cursor returns to zero after the last fragment"
  Finished() -> forall s: Slot do cursor[s] = 0 endforall;

invariant "a held line waits only for a follower in the lane"
  forall s: Slot do
    held[s].valid -> exists p: Position do
      p < depth & flight[p].slot = s & flight[p].age <= MERGE_AGE
    endexists
  endforall;

cover "held line merged through the last merge result"
  exists p: Position do p < depth & flight[p].age = MERGE_AGE & mergeResult.valid
    & mergeResult.slot = flight[p].slot & mergeResult.residue.valid endexists;

cover "held line merged through the write buffer"
  exists p: Position do p < depth & flight[p].age = MERGE_AGE & writeBuffer.valid
    & writeBuffer.slot = flight[p].slot & !(mergeResult.valid & mergeResult.slot = flight[p].slot) endexists;

cover "held line merged through the residue memory"
  exists p: Position do p < depth & flight[p].age = MERGE_AGE & flight[p].residueRead.valid
    & !(writeBuffer.valid & writeBuffer.slot = flight[p].slot)
    & !(mergeResult.valid & mergeResult.slot = flight[p].slot) endexists;

cover "other slot between a held line and its follower"
  exists p: Position do exists q: Position do
    p < q & q < depth & flight[p].slot != flight[q].slot & held[flight[q].slot].valid
  endexists endexists;

cover "cursor forwarded"
  exists p: Position do p < depth & flight[p].age = CURSOR_AGE & lastCursorWrite.valid
    & lastCursorWrite.slot = flight[p].slot endexists;

liveness "traffic completes"
  Finished();
