-- Ledger mask pipeline

const
  WAY_COUNT : 2;
  LEDGER_LATENCY : 5;
  SETTLE_CYCLES : 8;

type
  Slice : 0..1;
  SetIndex : 0..1;
  Way : 0..WAY_COUNT - 1;
  Age : 0..WAY_COUNT - 1;
  Region : scalarset(3);
  Bit : scalarset(2);
  Delay : 0..LEDGER_LATENCY - 1;
  SettleCount : 0..SETTLE_CYCLES;
  Op : enum { OP_QUERY, OP_SET, OP_CLEAR, OP_LOOKUP, OP_INSTALL, OP_MARK, OP_READ_MASK, OP_FREE };
  LoadChoice : enum { LOAD_NONE, LOAD_QUERY, LOAD_SET, LOAD_CLEAR };
  Command : enum { COMMAND_ENABLE, COMMAND_FLUSH };
  RegionState : enum { REGION_FREE, REGION_HELD, REGION_DRAINING };
  Scenario : enum { SCENARIO_TRAFFIC, SCENARIO_REGIONS };
  EngineState : enum { ENGINE_IDLE, ENGINE_LOOKUP, ENGINE_DECIDE, ENGINE_INSTALL, ENGINE_MARK,
                       ENGINE_SETTLE, ENGINE_FENCE, ENGINE_FENCE_WAIT, ENGINE_READ_MASK,
                       ENGINE_WALK, ENGINE_FREE };

  WayEntry : record
    valid : boolean;
    draining : boolean;
    tag : Region;
    age : Age;
  end;

  TagRow : array [Way] of WayEntry;
  Mask : array [Bit] of boolean;
  MaskWord : array [Way] of Mask;

  Slot : record
    valid : boolean;
    engine : boolean;
    slice : Slice;
    op : Op;
    set : SetIndex;
  end;

  Stage : record
    valid : boolean;
    engine : boolean;
    slice : Slice;
    op : Op;
    set : SetIndex;
    region : Region;
    bit : Bit;
    way : Way;
  end;

  LateStage : record
    maskWrite : boolean;
    tagWrite : boolean;
    set : SetIndex;
    op : Op;
    region : Region;
  end;

  Answer : record
    valid : boolean;
    slice : Slice;
  end;

var
  scenario : Scenario;

  -- channel registers
  requestValid : array [Slice] of boolean;
  requestOp : array [Slice] of Op;
  response : Answer;

  -- slot schedule and pipeline registers
  roundRobin : Slice;
  slot1 : Slot;
  slot2 : Slot;
  slot3 : Slot;
  s0 : Stage;
  s1 : Stage;
  s1Bypass : boolean;
  s2 : LateStage;
  s3 : LateStage;
  answer : Answer;
  engineDone : boolean;
  engineHit : array [Way] of boolean;

  -- SRAMs, their output registers and the words held for their writes
  tagSram : TagRow;
  maskSram : array [SetIndex] of MaskWord;
  tagReadData : TagRow;
  maskReadData : MaskWord;
  maskNext : MaskWord;
  engineEntries : TagRow;

  -- drain engine
  engineState : EngineState;
  issued : boolean;
  mode : Command;
  commandTag : Region;
  drainWay : Way;
  drainTag : Region;
  installWay : Way;
  settleCount : SettleCount;
  fenceValid : boolean;
  commandRequest : boolean;
  commandCode : Command;
  commandRegion : Region;

  -- reference and port observers
  refState : array [Region] of RegionState;
  refMask : array [Region] of Mask;
  fenced : array [Region] of boolean;
  due : array [Slice] of array [Delay] of boolean;
  granted : array [Slice] of boolean;

-- Operation classes

function ReadsTags(op : Op) : boolean;
begin
  return op != OP_READ_MASK;
end;

function UsesMask(op : Op) : boolean;
begin
  return op = OP_SET | op = OP_CLEAR | op = OP_READ_MASK | op = OP_FREE;
end;

function UpdatesMask(op : Op) : boolean;
begin
  return op = OP_SET | op = OP_CLEAR | op = OP_FREE;
end;

function UpdatesTags(op : Op) : boolean;
begin
  return op = OP_INSTALL | op = OP_MARK | op = OP_FREE;
end;

function UsesWay(op : Op) : boolean;
begin
  return op = OP_INSTALL | op = OP_MARK | op = OP_READ_MASK | op = OP_FREE;
end;

function OperationState() : boolean;
begin
  return engineState = ENGINE_LOOKUP | engineState = ENGINE_INSTALL | engineState = ENGINE_MARK
       | engineState = ENGINE_READ_MASK | engineState = ENGINE_FREE;
end;

function EngineOp() : Op;
begin
  switch engineState
  case ENGINE_INSTALL:
    return OP_INSTALL;
  case ENGINE_MARK:
    return OP_MARK;
  case ENGINE_READ_MASK:
    return OP_READ_MASK;
  case ENGINE_FREE:
    return OP_FREE;
  else
    return OP_LOOKUP;
  end;
end;

function LoadOp(choice : LoadChoice) : Op;
begin
  switch choice
  case LOAD_QUERY:
    return OP_QUERY;
  case LOAD_SET:
    return OP_SET;
  else
    return OP_CLEAR;
  end;
end;

-- Cycle helpers

-- The registered grant reaches the slice's ready two cycles after the decision
function Accepted(s : Slice) : boolean;
begin
  return slot2.valid & !slot2.engine & slot2.slice = s;
end;

-- The channel register shows a granted request until the fourth cycle after the grant
function Retiring(s : Slice) : boolean;
begin
  return slot3.valid & !slot3.engine & slot3.slice = s;
end;

function CanLoad(s : Slice) : boolean;
begin
  return !requestValid[s] | Retiring(s);
end;

function SetDue() : boolean;
begin
  return slot3.valid & !slot3.engine & isundefined(slot3.set);
end;

function LineDue() : boolean;
begin
  return s1.valid & !s1.engine
       & ((s1.set = 0 & isundefined(s1.region)) | (s1.op != OP_QUERY & isundefined(s1.bit)));
end;

-- A held answer in s1 reaches the slice two cycles later, which must be before the fence
function FenceBy(r : Region) : boolean;
begin
  if isundefined(drainTag) then
    return false;
  elsif drainTag != r then
    return false;
  end;
  return fenced[r] | fenceValid | engineState = ENGINE_FENCE
       | (engineState = ENGINE_SETTLE & settleCount = 1);
end;

function AdvanceAllowed() : boolean;
begin
  return (engineState = ENGINE_FENCE_WAIT & fenced[drainTag]) | engineState = ENGINE_WALK;
end;

function InputsAllowed(load0 : LoadChoice; load1 : LoadChoice; advance : boolean) : boolean;
begin
  return (load0 = LOAD_NONE | CanLoad(0))
       & (load1 = LOAD_NONE | (CanLoad(1) & scenario = SCENARIO_TRAFFIC))
       & (!advance | AdvanceAllowed());
end;

function PipelineEmpty() : boolean;
begin
  return !slot1.valid & !slot2.valid & !slot3.valid & !s0.valid & !s1.valid
       & !s2.maskWrite & !s2.tagWrite & !s3.maskWrite & !s3.tagWrite;
end;

function Quiescent() : boolean;
begin
  return PipelineEmpty()
       & (forall s : Slice do
            !requestValid[s]
            & (forall d : Delay do !due[s][d] endforall)
          endforall)
       & !answer.valid & !response.valid
       & engineState = ENGINE_IDLE & !engineDone;
end;

-- Reference checks on the tag row

procedure CheckRow(row : TagRow);
var
  found : boolean;
  count : 0..WAY_COUNT;
begin
  count := 0;
  for w : Way do
    if row[w].valid then
      count := count + 1;
    end;
  end;

  for r : Region do
    found := false;
    for w : Way do
      if row[w].valid then
        if row[w].tag = r then
          assert !found "region held in two ways";
          found := true;
          assert row[w].draining = (refState[r] = REGION_DRAINING) "draining bit differs from the drain's progress";
        end;
      end;
    end;
    assert found = (refState[r] != REGION_FREE) "tag row differs from the enabled regions";
  end;

  for v : Way do
    for w : Way do
      if v != w & row[v].valid & row[w].valid then
        assert row[v].age != row[w].age "two ways of one age";
      end;
    end;
    if row[v].valid then
      assert row[v].age < count "age beyond the number of valid ways";
    end;
  end;
end;

-- One clock cycle of slices, channel registers, ledger and drain engine

procedure Clock(load0 : LoadChoice; load1 : LoadChoice; advance : boolean);
var
  transfer : array [Slice] of boolean;
  retiring : array [Slice] of boolean;
  arriving : boolean;
  tagPortTaken : boolean;
  maskPortTaken : boolean;
  eligible : array [Slice] of boolean;
  engineEligible : boolean;
  found : boolean;
  pick : Slice;
  other : Slice;
  tagAccesses : 0..2;
  maskAccesses : 0..2;
  hit : array [Way] of boolean;
  held : array [Way] of boolean;
  anyHeld : boolean;
  merged : MaskWord;
  maskLoad : boolean;
  referenceHeld : boolean;
  freeFound : boolean;
  freeWay : Way;
  victimFound : boolean;
  victimWay : Way;
  anyHit : boolean;
  hitWay : Way;
  nextState : EngineState;
begin
  -- Take transfers at the slice ports
  for s : Slice do
    transfer[s] := Accepted(s);
    retiring[s] := Retiring(s);
  end;

  -- Check answers at the slice ports against acceptance
  for s : Slice do
    arriving := response.valid & response.slice = s;
    if due[s][0] then
      assert arriving "answer missing at the fixed latency";
    else
      assert !arriving "answer with no request accepted at the fixed latency before it";
    end;
  end;

  -- Deliver the fence to the slices
  if fenceValid then
    fenced[drainTag] := true;
  end;

  -- Arbitrate four cycles ahead of the tag read
  tagPortTaken := slot3.valid & UpdatesTags(slot3.op);
  maskPortTaken := (slot1.valid & UsesMask(slot1.op)) | (slot3.valid & UpdatesMask(slot3.op));
  for s : Slice do
    eligible[s] := requestValid[s]
                 & !(slot1.valid & !slot1.engine & slot1.slice = s)
                 & !(slot2.valid & !slot2.engine & slot2.slice = s)
                 & !(slot3.valid & !slot3.engine & slot3.slice = s)
                 & !(requestValid[s] & UsesMask(requestOp[s]) & maskPortTaken)
                 & !tagPortTaken;
  end;
  engineEligible := OperationState() & !issued & !tagPortTaken & !(UsesMask(EngineOp()) & maskPortTaken);

  -- Pick a slice in round-robin order
  other := 1 - roundRobin;
  found := false;
  pick := roundRobin;
  if eligible[roundRobin] then
    found := true;
  elsif eligible[other] then
    found := true;
    pick := other;
  end;

  -- Compare the ways in s1
  maskLoad := false;
  if s1.valid then
    anyHeld := false;
    for w : Way do
      hit[w] := false;
      held[w] := false;
    end;
    if s1.op != OP_READ_MASK then
      if s1.set = 0 then
        for w : Way do
          if tagReadData[w].valid & (!s1.engine | s1.op = OP_LOOKUP) then
            hit[w] := tagReadData[w].tag = s1.region;
            held[w] := hit[w] & !tagReadData[w].draining;
          end;
        end;
      else
        -- The second set holds one fixed region in way 0
        hit[0] := true;
        held[0] := true;
      end;
    end;
    for w : Way do
      anyHeld := anyHeld | held[w];
    end;

    -- Merge the mask update
    -- A mask write lands three cycles after its read, so a read two slots behind it on the same
    -- set takes the merged word instead of the SRAM output.
    if UsesMask(s1.op) then
      if s1Bypass then
        merged := maskNext;
      else
        merged := maskReadData;
      end;
      if s1.op = OP_READ_MASK then
        assert merged[s1.way] = refMask[drainTag] "drain read a mask that differs from the updates accepted before it";
      end;
      for w : Way do
        if s1.op = OP_SET & held[w] then
          merged[w][s1.bit] := true;
        end;
        if s1.op = OP_CLEAR & hit[w] then
          merged[w][s1.bit] := false;
        end;
        if s1.op = OP_FREE & s1.way = w then
          for b : Bit do
            merged[w][b] := false;
          end;
        end;
      end;
      maskLoad := UpdatesMask(s1.op);
    end;

    -- Check the answer against the reference and follow the accepted updates
    if s1.engine then
      if s1.op = OP_LOOKUP then
        engineHit := hit;
      end;
    elsif s1.set = 0 then
      referenceHeld := refState[s1.region] = REGION_HELD;
      assert anyHeld = referenceHeld "held answer differs from the region's state at the tag read";
      if anyHeld then
        assert !FenceBy(s1.region) "held answer reaches the slice after its region's fence";
      end;
      if s1.op = OP_SET & referenceHeld then
        refMask[s1.region][s1.bit] := true;
      end;
      if s1.op = OP_CLEAR & refState[s1.region] != REGION_FREE then
        refMask[s1.region][s1.bit] := false;
      end;
    else
      assert anyHeld "held answer differs from the region's state at the tag read";
    end;
  end;

  -- Run the drain engine
  if engineEligible then
    issued := true;
  end;
  if engineDone then
    issued := false;
  end;
  nextState := engineState;

  switch engineState
  case ENGINE_IDLE:
    if commandRequest then
      mode := commandCode;
      commandTag := commandRegion;
      nextState := ENGINE_LOOKUP;
      commandRequest := false;
      undefine commandCode;
      undefine commandRegion;
    end;

  case ENGINE_LOOKUP:
    if engineDone then
      nextState := ENGINE_DECIDE;
    end;

  case ENGINE_DECIDE:
    anyHit := false;
    freeFound := false;
    victimFound := false;
    for w := WAY_COUNT - 1 to 0 by -1 do
      if !engineEntries[w].valid then
        freeFound := true;
        freeWay := w;
      end;
      if engineHit[w] then
        anyHit := true;
        hitWay := w;
      end;
      if engineEntries[w].valid & !engineEntries[w].draining then
        if !victimFound then
          victimFound := true;
          victimWay := w;
        elsif engineEntries[w].age > engineEntries[victimWay].age then
          victimWay := w;
        end;
      end;
    end;
    if mode = COMMAND_ENABLE then
      if anyHit then
        nextState := ENGINE_IDLE;
      elsif freeFound then
        installWay := freeWay;
        nextState := ENGINE_INSTALL;
      elsif victimFound then
        drainWay := victimWay;
        drainTag := engineEntries[victimWay].tag;
        installWay := victimWay;
        nextState := ENGINE_MARK;
      else
        error "no way to enable a region in";
      end;
    else
      if anyHit then
        drainWay := hitWay;
        drainTag := commandTag;
        nextState := ENGINE_MARK;
      else
        nextState := ENGINE_IDLE;
      end;
    end;

  case ENGINE_INSTALL:
    if engineDone then
      nextState := ENGINE_IDLE;
    end;

  case ENGINE_MARK:
    if engineDone then
      settleCount := SETTLE_CYCLES;
      nextState := ENGINE_SETTLE;
    end;

  case ENGINE_SETTLE:
    if settleCount = 1 then
      nextState := ENGINE_FENCE;
    end;
    settleCount := settleCount - 1;

  case ENGINE_FENCE:
    nextState := ENGINE_FENCE_WAIT;

  case ENGINE_FENCE_WAIT:
    if advance then
      nextState := ENGINE_READ_MASK;
    end;

  case ENGINE_READ_MASK:
    if engineDone then
      nextState := ENGINE_WALK;
    end;

  case ENGINE_WALK:
    if advance then
      nextState := ENGINE_FREE;
    end;

  case ENGINE_FREE:
    if engineDone then
      if mode = COMMAND_ENABLE then
        nextState := ENGINE_INSTALL;
      else
        nextState := ENGINE_IDLE;
      end;
    end;
  end;

  -- Write the SRAMs from s3
  tagAccesses := 0;
  maskAccesses := 0;
  if s3.tagWrite then
    tagAccesses := tagAccesses + 1;
    assert s3.set = 0 "tag write to the fixed set";
    tagSram := engineEntries;
    switch s3.op
    case OP_INSTALL:
      assert refState[s3.region] = REGION_FREE "region installed twice";
      refState[s3.region] := REGION_HELD;
    case OP_MARK:
      assert refState[s3.region] = REGION_HELD "region marked while not held";
      refState[s3.region] := REGION_DRAINING;
    case OP_FREE:
      assert refState[s3.region] = REGION_DRAINING "region freed without a drain";
      refState[s3.region] := REGION_FREE;
      for b : Bit do
        refMask[s3.region][b] := false;
      end;
      fenced[s3.region] := false;
    else
      error "tag write from an operation that keeps the tags";
    end;
    CheckRow(tagSram);
  end;
  if s3.maskWrite then
    maskAccesses := maskAccesses + 1;
    maskSram[s3.set] := maskNext;
  end;

  -- Merge the way entries of an engine operation into the held row
  if s1.valid & s1.engine & ReadsTags(s1.op) then
    engineEntries := tagReadData;
    for w : Way do
      switch s1.op
      case OP_INSTALL:
        if s1.way = w then
          engineEntries[w].valid := true;
          engineEntries[w].draining := false;
          engineEntries[w].tag := s1.region;
          engineEntries[w].age := 0;
        elsif tagReadData[w].valid then
          engineEntries[w].age := tagReadData[w].age + 1;
        end;
      case OP_MARK:
        if s1.way = w then
          engineEntries[w].draining := true;
        end;
      case OP_FREE:
        if s1.way = w then
          undefine engineEntries[w];
          engineEntries[w].valid := false;
        elsif tagReadData[w].valid then
          if tagReadData[w].age > tagReadData[s1.way].age then
            engineEntries[w].age := tagReadData[w].age - 1;
          end;
        end;
      else
      end;
    end;
  elsif s3.tagWrite | engineState = ENGINE_DECIDE then
    undefine engineEntries;
  end;

  -- Hold the merged mask word for its write
  if maskLoad then
    maskNext := merged;
  elsif !s2.maskWrite then
    undefine maskNext;
  end;

  -- Read the SRAMs from s0
  undefine tagReadData;
  undefine maskReadData;
  if s0.valid then
    if ReadsTags(s0.op) then
      tagAccesses := tagAccesses + 1;
      if s0.set = 0 then
        tagReadData := tagSram;
      end;
    end;
    if UsesMask(s0.op) then
      maskAccesses := maskAccesses + 1;
      maskReadData := maskSram[s0.set];
    end;
  end;
  assert tagAccesses <= 1 "tag SRAM accessed twice in one cycle";
  assert maskAccesses <= 1 "mask SRAM accessed twice in one cycle";

  -- Register the answer on its way to the slice
  response := answer;
  undefine answer;
  answer.valid := s1.valid & !s1.engine;
  if answer.valid then
    answer.slice := s1.slice;
  end;
  engineDone := s1.valid & s1.engine;
  if engineState = ENGINE_DECIDE then
    undefine engineHit;
  end;

  -- Flag a mask read that misses the write two slots ahead of it
  s1Bypass := false;
  if s0.valid & s2.maskWrite then
    s1Bypass := s2.set = s0.set;
  end;

  -- Advance s1 into the write stages
  s3 := s2;
  undefine s2;
  s2.maskWrite := s1.valid & UpdatesMask(s1.op);
  s2.tagWrite := s1.valid & UpdatesTags(s1.op);
  if s2.maskWrite | s2.tagWrite then
    s2.set := s1.set;
  end;
  if s2.tagWrite then
    s2.op := s1.op;
    if s1.op = OP_INSTALL then
      s2.region := s1.region;
    else
      s2.region := drainTag;
    end;
  end;

  -- Take the granted request into the tag read stage
  s1 := s0;
  undefine s0;
  s0.valid := slot3.valid;
  if slot3.valid then
    s0.engine := slot3.engine;
    s0.op := slot3.op;
    if slot3.engine then
      s0.set := 0;
      if slot3.op = OP_LOOKUP | slot3.op = OP_INSTALL then
        s0.region := commandTag;
      end;
      if UsesWay(slot3.op) then
        if engineState = ENGINE_INSTALL then
          s0.way := installWay;
        else
          s0.way := drainWay;
        end;
      end;
    else
      s0.slice := slot3.slice;
      s0.set := slot3.set;
    end;
  end;

  -- Advance the slot schedule
  slot3 := slot2;
  slot2 := slot1;
  undefine slot1;
  slot1.valid := engineEligible | found;
  if engineEligible then
    slot1.engine := true;
    slot1.op := EngineOp();
  elsif found then
    assert !granted[pick] "one request granted twice";
    granted[pick] := true;
    slot1.engine := false;
    slot1.slice := pick;
    slot1.op := requestOp[pick];
    roundRobin := 1 - pick;
  end;

  -- Drop engine registers that the next state does not read
  fenceValid := engineState = ENGINE_FENCE;
  if nextState = ENGINE_IDLE then
    undefine mode;
    undefine commandTag;
    undefine installWay;
  end;
  if nextState = ENGINE_IDLE | nextState = ENGINE_INSTALL then
    undefine drainWay;
    undefine drainTag;
  end;
  if nextState != ENGINE_SETTLE then
    undefine settleCount;
  end;
  engineState := nextState;

  -- Track expected answers at the slice ports
  for s : Slice do
    for d := 0 to LEDGER_LATENCY - 2 do
      due[s][d] := due[s][d + 1];
    end;
    due[s][LEDGER_LATENCY - 1] := transfer[s];
  end;

  -- Replace a request in the channel register once the slice has taken the transfer
  for s : Slice do
    if retiring[s] then
      requestValid[s] := false;
      undefine requestOp[s];
      granted[s] := false;
    end;
  end;

  -- Load the channel registers with new requests
  if load0 != LOAD_NONE then
    requestValid[0] := true;
    requestOp[0] := LoadOp(load0);
  end;
  if load1 != LOAD_NONE then
    requestValid[1] := true;
    requestOp[1] := LoadOp(load1);
  end;
end;

-- Start states after the sweep

procedure Sweep();
begin
  for s : Slice do
    requestValid[s] := false;
    undefine requestOp[s];
    granted[s] := false;
    for d : Delay do
      due[s][d] := false;
    end;
  end;
  undefine response;
  response.valid := false;

  roundRobin := 0;
  undefine slot1;
  slot1.valid := false;
  undefine slot2;
  slot2.valid := false;
  undefine slot3;
  slot3.valid := false;
  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.valid := false;
  s1Bypass := false;
  undefine s2;
  s2.maskWrite := false;
  s2.tagWrite := false;
  undefine s3;
  s3.maskWrite := false;
  s3.tagWrite := false;
  undefine answer;
  answer.valid := false;
  engineDone := false;
  undefine engineHit;

  for w : Way do
    tagSram[w].valid := false;
    undefine tagSram[w].draining;
    undefine tagSram[w].tag;
    undefine tagSram[w].age;
  end;
  for i : SetIndex do
    for w : Way do
      for b : Bit do
        maskSram[i][w][b] := false;
      end;
    end;
  end;
  undefine tagReadData;
  undefine maskReadData;
  undefine maskNext;
  undefine engineEntries;

  engineState := ENGINE_IDLE;
  issued := false;
  undefine mode;
  undefine commandTag;
  undefine drainWay;
  undefine drainTag;
  undefine installWay;
  undefine settleCount;
  fenceValid := false;
  commandRequest := false;
  undefine commandCode;
  undefine commandRegion;

  for r : Region do
    refState[r] := REGION_FREE;
    fenced[r] := false;
    for b : Bit do
      refMask[r][b] := false;
    end;
  end;
end;

-- Two regions held in the first set, no region commands, both slices sending
startstate "traffic"
var
  filled : 0..WAY_COUNT;
begin
  Sweep();
  scenario := SCENARIO_TRAFFIC;
  filled := 0;
  for r : Region do
    if filled < WAY_COUNT then
      tagSram[filled].valid := true;
      tagSram[filled].draining := false;
      tagSram[filled].tag := r;
      tagSram[filled].age := WAY_COUNT - 1 - filled;
      refState[r] := REGION_HELD;
      filled := filled + 1;
    end;
  end;
end;

-- Empty ledger, region commands from the host, one slice sending
startstate "regions"
begin
  Sweep();
  scenario := SCENARIO_REGIONS;
end;

-- Clock cycles with their inputs

ruleset load0 : LoadChoice; load1 : LoadChoice; advance : boolean do
  rule "clock"
    InputsAllowed(load0, load1, advance) & !SetDue() & !LineDue()
  ==>
  begin
    Clock(load0, load1, advance);
  end;
end;

-- Choose each part of a request's address when the ledger first uses it
-- Requests to the second set are CLEARs, so its word stays zero and differs from the first set's.
ruleset target : SetIndex do
  rule "slice request set"
    SetDue() & (target = 0 | slot3.op = OP_CLEAR)
  ==>
  begin
    slot3.set := target;
  end;
end;

ruleset r : Region; b : Bit do
  rule "slice request region and line"
    LineDue()
  ==>
  begin
    if s1.set = 0 then
      s1.region := r;
    end;
    if s1.op != OP_QUERY then
      s1.bit := b;
    end;
  end;
end;

ruleset command : Command; r : Region do
  rule "host sends region command"
    scenario = SCENARIO_REGIONS & engineState = ENGINE_IDLE & !commandRequest
  ==>
  begin
    commandRequest := true;
    commandCode := command;
    commandRegion := r;
  end;
end;

-- Properties

invariant "mask updates at most every other cycle"
  !(slot1.valid & slot2.valid & UpdatesMask(slot1.op) & UpdatesMask(slot2.op));

invariant "second set keeps its empty mask"
  forall w : Way do forall b : Bit do !maskSram[1][w][b] endforall endforall;

invariant "settled masks hold exactly the accepted updates"
  PipelineEmpty()
  ->
  ((forall w : Way do
      tagSram[w].valid
      ? maskSram[0][w] = refMask[tagSram[w].tag]
      : (forall b : Bit do !maskSram[0][w][b] endforall)
    endforall)
   & (forall r : Region do
        refState[r] = REGION_FREE -> (forall b : Bit do !refMask[r][b] endforall)
      endforall));

ruleset s : Slice do
  liveness "slice request accepted" !requestValid[s];
end;

liveness "ledger and drain engine settle" Quiescent();
