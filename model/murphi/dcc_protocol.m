-- Slice, ledger and drain protocol

const
  ENTRY_COUNT : 2;
  SLOT_COUNT : 2;
  RETURN_DEPTH : 3;
  ANSWER_DEPTH : 2;
  ACK_LIMIT : 1;
  WRITES_A : 2;
  WRITES_B : 1;
  REGION_COMMANDS : 2;

type
  Line : enum { LINE_A, LINE_B };
  Version : 0..2;
  Bit : 0..1;
  Entry : scalarset(ENTRY_COUNT);
  Slot : scalarset(SLOT_COUNT);
  Age : 0..ENTRY_COUNT - 1;
  Kind : enum { KIND_WRITE, KIND_FILL, KIND_DRAIN };
  Phase : enum { PHASE_QUEUED, PHASE_TAG_ISSUED, PHASE_NEED_LEDGER, PHASE_WAIT_ANSWER, PHASE_DECIDED };
  LedgerOp : enum { OP_QUERY, OP_SET };
  HostTransfer : enum { HOST_NONE, HOST_WRITE_THROUGH, HOST_WRITE_DONE, HOST_WRITE_BACK };
  SlotPhase : enum { SLOT_READ_DUE, SLOT_READ_ISSUED, SLOT_RESPONSE_DUE, SLOT_FETCH_DUE, SLOT_WAIT_FILL };
  RegionState : enum { REGION_FREE, REGION_HELD, REGION_DRAINING };
  DrainPhase : enum { DRAIN_IDLE, DRAIN_WAIT_ANSWERS, DRAIN_FENCE, DRAIN_WALK, DRAIN_REQUEST, DRAIN_WAIT_DONE };
  FencePhase : enum { FENCE_IDLE, FENCE_ISSUE, FENCE_DRAIN };

  TagWord : record
    valid : boolean;
    line : Line;
    state : Bit;
    data : Version;
  end;

  TrackerEntry : record
    kind : Kind;
    line : Line;
    data : Version;
    age : Age;
    phase : Phase;
    op : LedgerOp;
    writeDue : boolean;
    writeState : Bit;
    host : HostTransfer;
    victimDue : boolean;
    victimLine : Line;
    victimData : Version;
    clearDue : boolean;
    held : boolean;
    marked : boolean;
    current : boolean;
    forwards : 0..SLOT_COUNT;
  end;

  ReadSlot : record
    phase : SlotPhase;
    line : Line;
    floor : Version;
    data : Version;
    forwarded : boolean;
    source : Entry;
    noFill : boolean;
  end;

  MemoryReturn : record
    toSlot : boolean;
    slot : Slot;
    entry : Entry;
    word : TagWord;
  end;

  LedgerAnswer : record
    entry : Entry;
    op : LedgerOp;
    held : boolean;
  end;

var
  -- write tracker
  entryValid : array [Entry] of boolean;
  tracker : array [Entry] of TrackerEntry;

  -- read tracker and miss table
  slotValid : array [Slot] of boolean;
  slots : array [Slot] of ReadSlot;
  missValid : boolean;
  missSlot : Slot;
  missStale : boolean;

  -- memory side, one HBM index
  hbm : TagWord;
  returns : array [0..RETURN_DEPTH - 1] of MemoryReturn;
  returnCount : 0..RETURN_DEPTH;
  ackPending : array [Bit] of 0..ACK_LIMIT;
  epoch : Bit;
  fencePhase : FencePhase;

  -- ledger and drain engine
  region : RegionState;
  maskA : boolean;
  answers : array [0..ANSWER_DEPTH - 1] of LedgerAnswer;
  answerCount : 0..ANSWER_DEPTH;
  drainPhase : DrainPhase;
  drainAnswers : 0..ANSWER_DEPTH;

  -- host memory and reference values
  host : array [Line] of Version;
  newest : array [Line] of Version;
  acknowledged : array [Line] of Version;
  flushFloor : array [Line] of Version;
  fetched : array [Slot] of boolean;
  commandsLeft : 0..REGION_COMMANDS;

-- Helper functions

function WriteLimit(l : Line) : Version;
begin
  if l = LINE_A then
    return WRITES_A;
  end;
  return WRITES_B;
end;

function EntryCount() : 0..ENTRY_COUNT;
var
  count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if entryValid[e] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- An entry no longer holds back younger entries on its index
function Released(e : Entry) : boolean;
begin
  return tracker[e].phase = PHASE_DECIDED
       & !tracker[e].writeDue
       & tracker[e].host = HOST_NONE
       & !tracker[e].victimDue
       & !tracker[e].clearDue;
end;

function OlderReleased(e : Entry) : boolean;
begin
  for f : Entry do
    if f != e & entryValid[f] then
      if tracker[f].age < tracker[e].age & !Released(f) then
        return false;
      end;
    end;
  end;
  return true;
end;

function Quiescent() : boolean;
begin
  return EntryCount() = 0
       & (forall s : Slot do !slotValid[s] & !fetched[s] endforall)
       & returnCount = 0
       & answerCount = 0
       & ackPending[0] = 0
       & ackPending[1] = 0
       & drainPhase = DRAIN_IDLE
       & fencePhase = FENCE_IDLE
       & !missValid;
end;

-- Host memory updates

procedure HostWrite(l : Line; v : Version);
begin
  assert v >= host[l] "host saw writes to one line out of order";
  host[l] := v;
end;

-- Drain completion and way release

procedure FreeWay();
begin
  for l : Line do
    assert host[l] >= flushFloor[l] "flush finished without the newest data at the host";
  end;
  region := REGION_FREE;
  maskA := false;
  drainPhase := DRAIN_IDLE;
  undefine flushFloor;
end;

procedure DrainDone();
begin
  if drainPhase != DRAIN_WAIT_DONE then
    error "drain completion while no write-back is outstanding";
  end;
  FreeWay();
end;

-- Tracker entry allocation and release

procedure Allocate(e : Entry; k : Kind; l : Line; v : Version);
begin
  -- Supersede older entries of the line so that reads never match them after the newer entry frees
  if k != KIND_DRAIN then
    for f : Entry do
      if entryValid[f] then
        if tracker[f].line = l then
          tracker[f].current := false;
        end;
      end;
    end;
  end;

  tracker[e].kind := k;
  tracker[e].line := l;
  tracker[e].data := v;
  tracker[e].age := EntryCount();
  tracker[e].phase := PHASE_QUEUED;
  undefine tracker[e].op;
  tracker[e].writeDue := false;
  undefine tracker[e].writeState;
  tracker[e].host := HOST_NONE;
  tracker[e].victimDue := false;
  undefine tracker[e].victimLine;
  undefine tracker[e].victimData;
  tracker[e].clearDue := false;
  tracker[e].held := false;
  tracker[e].marked := false;
  tracker[e].current := k != KIND_DRAIN;
  tracker[e].forwards := 0;
  entryValid[e] := true;
end;

procedure Release(e : Entry);
begin
  for f : Entry do
    if f != e & entryValid[f] then
      if tracker[f].age > tracker[e].age then
        tracker[f].age := tracker[f].age - 1;
      end;
    end;
  end;
  undefine tracker[e];
  entryValid[e] := false;
end;

procedure Victim(e : Entry; word : TagWord);
begin
  if word.valid & word.line != tracker[e].line & word.state = 1 then
    tracker[e].victimDue := true;
    tracker[e].victimLine := word.line;
    tracker[e].victimData := word.data;
    tracker[e].clearDue := true;
  end;
end;

-- Tag read result of a tracker entry

procedure Decide(e : Entry; word : TagWord);
var
  hit : boolean;
begin
  if !entryValid[e] then
    error "tag word for a free tracker entry";
  end;
  if tracker[e].phase != PHASE_TAG_ISSUED then
    error "tag word for an entry that sent no tag read";
  end;
  hit := word.valid & word.line = tracker[e].line;
  switch tracker[e].kind
  case KIND_WRITE:
    if hit & word.state = 1 then
      tracker[e].phase := PHASE_NEED_LEDGER;
      tracker[e].op := OP_SET;
    elsif hit then
      tracker[e].phase := PHASE_DECIDED;
      tracker[e].writeDue := true;
      tracker[e].writeState := 0;
      tracker[e].host := HOST_WRITE_THROUGH;
    else
      Victim(e, word);
      tracker[e].phase := PHASE_NEED_LEDGER;
      tracker[e].op := OP_SET;
    end;
  case KIND_FILL:
    if hit then
      tracker[e].phase := PHASE_DECIDED;
    else
      Victim(e, word);
      tracker[e].phase := PHASE_NEED_LEDGER;
      tracker[e].op := OP_QUERY;
    end;
  case KIND_DRAIN:
    tracker[e].phase := PHASE_DECIDED;
    if hit & word.state = 1 then
      tracker[e].data := word.data;
      tracker[e].writeDue := true;
      tracker[e].writeState := 0;
      tracker[e].host := HOST_WRITE_BACK;
    else
      DrainDone();
    end;
  end;
end;

-- Tag read result of a read-tracker slot

procedure ReadReturn(s : Slot; word : TagWord);
begin
  if !slotValid[s] then
    error "read return for a free slot";
  end;
  if slots[s].phase != SLOT_READ_ISSUED then
    error "read return for a slot that sent no read";
  end;
  if word.valid & word.line = slots[s].line then
    slots[s].phase := SLOT_RESPONSE_DUE;
    slots[s].data := word.data;
  else
    slots[s].phase := SLOT_FETCH_DUE;
    if !missValid & !slots[s].noFill & EntryCount() = 0 then
      missValid := true;
      missSlot := s;
      missStale := false;
    end;
  end;
end;

-- Start state

startstate
begin
  for e : Entry do
    entryValid[e] := false;
    undefine tracker[e];
  end;
  for s : Slot do
    slotValid[s] := false;
    undefine slots[s];
    fetched[s] := false;
  end;
  missValid := false;
  undefine missSlot;
  undefine missStale;

  hbm.valid := false;
  hbm.line := LINE_A;
  hbm.state := 0;
  hbm.data := 0;
  undefine returns;
  returnCount := 0;
  ackPending[0] := 0;
  ackPending[1] := 0;
  epoch := 0;
  fencePhase := FENCE_IDLE;

  region := REGION_FREE;
  maskA := false;
  undefine answers;
  answerCount := 0;
  drainPhase := DRAIN_IDLE;
  drainAnswers := 0;

  for l : Line do
    host[l] := 0;
    newest[l] := 0;
    acknowledged[l] := 0;
  end;
  undefine flushFloor;
  commandsLeft := REGION_COMMANDS;
end;

-- Host requests on fab_in

ruleset l : Line; s : Slot do
  rule "host sends READ"
    !slotValid[s] & !fetched[s]
  ==>
  var
    found : boolean;
    best : Entry;
  begin
    found := false;
    for e : Entry do
      if entryValid[e] then
        if tracker[e].current & tracker[e].line = l then
          best := e;
          found := true;
        end;
      end;
    end;
    slotValid[s] := true;
    slots[s].line := l;
    slots[s].floor := newest[l];
    if found then
      slots[s].phase := SLOT_RESPONSE_DUE;
      slots[s].data := tracker[best].data;
      slots[s].forwarded := true;
      slots[s].source := best;
      undefine slots[s].noFill;
      tracker[best].forwards := tracker[best].forwards + 1;
    else
      slots[s].phase := SLOT_READ_DUE;
      undefine slots[s].data;
      slots[s].forwarded := false;
      undefine slots[s].source;
      undefine slots[s].noFill;
    end;
  end;
end;

ruleset l : Line; e : Entry do
  rule "host sends WRITE"
    !entryValid[e] & newest[l] < WriteLimit(l)
  ==>
  begin
    newest[l] := newest[l] + 1;
    Allocate(e, KIND_WRITE, l, newest[l]);
    if missValid then
      missStale := true;
    end;
  end;
end;

ruleset s : Slot do
  rule "host sends FILL"
    fetched[s]
  ==>
  var
    free : boolean;
    target : Entry;
  begin
    fetched[s] := false;
    if !slotValid[s] then
      error "fill for a free slot";
    end;
    if slots[s].phase != SLOT_WAIT_FILL then
      error "fill for a slot that is not waiting for one";
    end;
    slots[s].phase := SLOT_RESPONSE_DUE;
    slots[s].data := host[slots[s].line];
    if missValid then
      if missSlot = s then
        free := false;
        for e : Entry do
          if !entryValid[e] then
            free := true;
            target := e;
          end;
        end;
        if !missStale & free then
          Allocate(target, KIND_FILL, slots[s].line, slots[s].data);
        end;
        missValid := false;
        undefine missSlot;
        undefine missStale;
      end;
    end;
  end;
end;

-- Region commands over AXI4-Lite

rule "host sends ENABLE"
  commandsLeft > 0 & region = REGION_FREE & drainPhase = DRAIN_IDLE
==>
begin
  commandsLeft := commandsLeft - 1;
  region := REGION_HELD;
  maskA := false;
end;

rule "host sends FLUSH"
  commandsLeft > 0 & region = REGION_HELD & drainPhase = DRAIN_IDLE
==>
begin
  commandsLeft := commandsLeft - 1;
  region := REGION_DRAINING;
  drainPhase := DRAIN_WAIT_ANSWERS;
  drainAnswers := answerCount;
  flushFloor := acknowledged;
end;

-- Slice transfers on fab_out, taken in any order

ruleset s : Slot do
  rule "fab_out takes READ_DATA"
    slotValid[s] & slots[s].phase = SLOT_RESPONSE_DUE
  ==>
  begin
    assert slots[s].data >= slots[s].floor "read returned older data than the newest write";
    if slots[s].forwarded then
      tracker[slots[s].source].forwards := tracker[slots[s].source].forwards - 1;
    end;
    undefine slots[s];
    slotValid[s] := false;
  end;

  rule "fab_out takes FETCH"
    slotValid[s] & slots[s].phase = SLOT_FETCH_DUE
  ==>
  begin
    slots[s].phase := SLOT_WAIT_FILL;
    fetched[s] := true;
  end;
end;

ruleset e : Entry do
  rule "fab_out takes victim WRITE_BACK"
    entryValid[e] & tracker[e].victimDue
  ==>
  begin
    HostWrite(tracker[e].victimLine, tracker[e].victimData);
    tracker[e].victimDue := false;
  end;

  rule "fab_out takes entry transfer"
    entryValid[e] & tracker[e].host != HOST_NONE
  ==>
  begin
    switch tracker[e].host
    case HOST_WRITE_THROUGH:
      HostWrite(tracker[e].line, tracker[e].data);
      acknowledged[tracker[e].line] := tracker[e].data;
    case HOST_WRITE_DONE:
      acknowledged[tracker[e].line] := tracker[e].data;
    case HOST_WRITE_BACK:
      HostWrite(tracker[e].line, tracker[e].data);
      DrainDone();
    end;
    tracker[e].host := HOST_NONE;
  end;
end;

-- Memory-side commands

ruleset s : Slot do
  rule "slice issues HBM read"
    slotValid[s] & slots[s].phase = SLOT_READ_DUE & returnCount < RETURN_DEPTH
  ==>
  begin
    slots[s].phase := SLOT_READ_ISSUED;

    -- Refuse a fill allocation when a tracker entry is on the index at issue, because that entry can finish before the return
    slots[s].noFill := EntryCount() != 0;

    returns[returnCount].toSlot := true;
    returns[returnCount].slot := s;
    undefine returns[returnCount].entry;
    returns[returnCount].word := hbm;
    returnCount := returnCount + 1;
  end;
end;

ruleset e : Entry do
  rule "slice issues tag read"
    entryValid[e] & tracker[e].phase = PHASE_QUEUED & OlderReleased(e) & returnCount < RETURN_DEPTH
  ==>
  begin
    tracker[e].phase := PHASE_TAG_ISSUED;
    returns[returnCount].toSlot := false;
    undefine returns[returnCount].slot;
    returns[returnCount].entry := e;
    returns[returnCount].word := hbm;
    returnCount := returnCount + 1;
  end;

  rule "slice issues HBM write"
    entryValid[e] & tracker[e].phase = PHASE_DECIDED & tracker[e].writeDue & !tracker[e].victimDue
    & ackPending[epoch] < ACK_LIMIT
  ==>
  begin
    if hbm.valid & hbm.line = tracker[e].line then
      assert hbm.data <= tracker[e].data "HBM line overwritten with older data";
    end;
    hbm.valid := true;
    hbm.line := tracker[e].line;
    hbm.state := tracker[e].writeState;
    hbm.data := tracker[e].data;
    ackPending[epoch] := ackPending[epoch] + 1;
    tracker[e].writeDue := false;
    tracker[e].marked := false;
  end;

  rule "slice frees tracker entry"
    entryValid[e] & Released(e) & tracker[e].forwards = 0
  ==>
  begin
    Release(e);
  end;
end;

rule "memory returns tag word"
  returnCount > 0
==>
var
  head : MemoryReturn;
begin
  head := returns[0];
  for i := 0 to RETURN_DEPTH - 2 do
    returns[i] := returns[i + 1];
  end;
  undefine returns[RETURN_DEPTH - 1];
  returnCount := returnCount - 1;
  if head.toSlot then
    ReadReturn(head.slot, head.word);
  else
    Decide(head.entry, head.word);
  end;
end;

ruleset b : Bit do
  rule "memory acknowledges write"
    ackPending[b] > 0
  ==>
  begin
    ackPending[b] := ackPending[b] - 1;
  end;
end;

-- Ledger requests and answers

ruleset e : Entry do
  rule "ledger accepts QUERY or SET"
    entryValid[e] & tracker[e].phase = PHASE_NEED_LEDGER & answerCount < ANSWER_DEPTH
  ==>
  var
    held : boolean;
  begin
    held := region = REGION_HELD & tracker[e].line = LINE_A;
    if held & tracker[e].op = OP_SET then
      maskA := true;
    end;
    answers[answerCount].entry := e;
    answers[answerCount].op := tracker[e].op;
    answers[answerCount].held := held;
    answerCount := answerCount + 1;
    tracker[e].phase := PHASE_WAIT_ANSWER;
  end;

  -- Hold a victim's CLEAR until its WRITE_BACK is taken, so a drain that finds the bit clear knows the host has the line
  rule "ledger accepts CLEAR"
    entryValid[e] & tracker[e].clearDue & !tracker[e].victimDue
  ==>
  begin
    if tracker[e].victimLine = LINE_A & region != REGION_FREE then
      maskA := false;
    end;
    tracker[e].clearDue := false;
  end;
end;

rule "slice takes ledger answer"
  answerCount > 0
==>
var
  head : LedgerAnswer;
  e : Entry;
begin
  head := answers[0];
  for i := 0 to ANSWER_DEPTH - 2 do
    answers[i] := answers[i + 1];
  end;
  undefine answers[ANSWER_DEPTH - 1];
  answerCount := answerCount - 1;
  if drainAnswers > 0 then
    drainAnswers := drainAnswers - 1;
  end;

  e := head.entry;
  if !entryValid[e] then
    error "ledger answer for a free tracker entry";
  end;
  if tracker[e].phase != PHASE_WAIT_ANSWER | tracker[e].op != head.op then
    error "ledger answer that the entry does not wait for";
  end;
  if head.held & head.op = OP_SET & fencePhase != FENCE_IDLE then
    error "held answer reached the slice during a fence";
  end;

  tracker[e].phase := PHASE_DECIDED;
  tracker[e].writeDue := true;
  if head.op = OP_SET then
    if head.held then
      tracker[e].writeState := 1;
      tracker[e].host := HOST_WRITE_DONE;
      tracker[e].held := true;
    else
      tracker[e].writeState := 0;
      tracker[e].host := HOST_WRITE_THROUGH;
    end;
  else
    if head.held then
      tracker[e].writeState := 1;
    else
      tracker[e].writeState := 0;
    end;
  end;
end;

-- Drain engine and ordering fence

rule "top sends fence"
  drainPhase = DRAIN_WAIT_ANSWERS & drainAnswers = 0
==>
begin
  if fencePhase != FENCE_IDLE then
    error "fence while the previous fence runs";
  end;
  for e : Entry do
    if entryValid[e] then
      if tracker[e].held & tracker[e].writeDue & tracker[e].line = LINE_A then
        tracker[e].marked := true;
      end;
    end;
  end;
  fencePhase := FENCE_ISSUE;
  drainPhase := DRAIN_FENCE;
end;

rule "slice flips epoch"
  fencePhase = FENCE_ISSUE
  & (forall e : Entry do entryValid[e] -> !tracker[e].marked endforall)
==>
begin
  epoch := 1 - epoch;
  fencePhase := FENCE_DRAIN;
end;

rule "slice completes fence"
  fencePhase = FENCE_DRAIN & ackPending[1 - epoch] = 0
==>
begin
  if drainPhase != DRAIN_FENCE then
    error "fence done while the drain engine waits for none";
  end;
  fencePhase := FENCE_IDLE;
  drainPhase := DRAIN_WALK;
end;

rule "drain engine walks mask"
  drainPhase = DRAIN_WALK
==>
begin
  if maskA then
    drainPhase := DRAIN_REQUEST;
  else
    FreeWay();
  end;
end;

ruleset e : Entry do
  rule "slice accepts drain write-back"
    drainPhase = DRAIN_REQUEST & !entryValid[e]
  ==>
  begin
    Allocate(e, KIND_DRAIN, LINE_A, 0);
    undefine tracker[e].data;
    drainPhase := DRAIN_WAIT_DONE;
  end;
end;

-- Properties

invariant "dirty line has one owner"
  (hbm.valid & hbm.state = 1 & hbm.data > host[hbm.line])
  ->
  ((hbm.line = LINE_A & maskA & region != REGION_FREE)
   | (exists e : Entry do
        entryValid[e]
        & ((tracker[e].victimDue & tracker[e].victimLine = hbm.line)
           | (tracker[e].kind = KIND_DRAIN & tracker[e].host = HOST_WRITE_BACK))
      endexists));

invariant "quiescent cache holds the newest data"
  Quiescent()
  ->
  (forall l : Line do
     (hbm.valid & hbm.line = l)
     ? (hbm.data = newest[l]
        & (hbm.data = host[l] | (hbm.state = 1 & l = LINE_A & maskA & region = REGION_HELD)))
     : host[l] = newest[l]
   endforall);

invariant "quiescent flushed region is clean at the host"
  (Quiescent() & region = REGION_FREE)
  ->
  (forall l : Line do host[l] = newest[l] endforall);
