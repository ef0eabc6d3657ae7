-- Matcher pipeline

const
  STREAMS: 2;
  SEQ_MODULO: 8;
  EARLY_LIMIT: 4;
  WINDOW: 3;
  PARK_ENTRIES: 2;
  RELEASE_ENTRIES: 3;
  RING_BUDGET: 3;

  -- Stream 1 is enabled from reset, takes no setup and rings OTHER_RINGS
  -- doorbells (0 or 1), which is enough for it to share the parking buffer and
  -- to sit between two entries of stream 0 in the pipeline.
  OTHER_RINGS: 1;

  -- 0 takes a parked successor straight into the input stage; 1 leaves it
  -- due in the parking buffer until the credit rule admits it.
  REINJECT_CREDIT: 1;

  -- 0 forwards the result register as the compare stage computed it; 1
  -- forwards the word written to the counter SRAM, with the lost bit of a full drop.
  FORWARD_WRITE: 1;

  -- seeded faults: 0 none, 1 no cancellation, 2 no F1, 3 no F2,
  -- 4 cancellation in the input stage only
  FAULT: 0;

type
  Stream: 0..STREAMS-1;
  Sequence: 0..SEQ_MODULO-1;
  Offset: 0..WINDOW-1;
  Count: 0..RING_BUDGET;
  Slot: 0..PARK_ENTRIES-1;
  Occupancy: 0..RELEASE_ENTRIES;
  Epoch: 0..1;
  Kind: enum { DOORBELL, SETUP };
  Decision: enum { RELEASE, EARLY, PARK, DUPLICATE, FULL, LATE, LOST_DROP, DISABLED_DROP, CONFIGURE };

  Counter: record
    enabled: boolean;
    lost: boolean;
    expected: Sequence;
  end;

  Entry: record
    valid: boolean;
    kind: Kind;
    stream: Stream;
    sequence: Sequence;
    enable: boolean;
    reinjected: boolean;
    epoch: Epoch;
  end;

  Result: record
    entry: Entry;
    decision: Decision;
    state: Counter;
  end;

  Forward: record
    valid: boolean;
    stream: Stream;
    state: Counter;
  end;

  Parked: record
    valid: boolean;
    due: boolean;
    stream: Stream;
    sequence: Sequence;
    epoch: Epoch;
  end;

  -- message-level state that the pipeline must agree with
  Reference: record
    state: Counter;
    parked: array[Sequence] of boolean;
    pending: array[Sequence] of boolean;
  end;

  -- host bookkeeping of one setup epoch
  Ledger: record
    base: Sequence;
    rings: Count;
    rung: array[Offset] of boolean;
    released: array[Offset] of boolean;
    dropped: Count;
    uncounted: Count;
  end;

var
  input: Entry;
  compare: Entry;
  readData: Counter;
  result: Result;
  second: Forward;
  memory: array[Stream] of Counter;
  slots: array[Slot] of Parked;
  queue: Occupancy;

  reference: array[Stream] of Reference;
  agree: boolean;
  ledgers: array[Stream] of array[Epoch] of Ledger;
  hostEpoch: array[Stream] of Epoch;
  matcherEpoch: array[Stream] of Epoch;
  refused: boolean;

-- sequence arithmetic
function Distance(sequence: Sequence; expected: Sequence): Sequence;
begin
  return (sequence + SEQ_MODULO - expected) % SEQ_MODULO;
end;

function InWindow(stream: Stream; epoch: Epoch; sequence: Sequence): boolean;
begin
  return Distance(sequence, ledgers[stream][epoch].base) < WINDOW;
end;

-- empty registers
procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearSlot(slot: Slot);
begin
  undefine slots[slot];
  slots[slot].valid := false;
end;

procedure ClearLedger(stream: Stream; epoch: Epoch; base: Sequence);
begin
  alias ledger: ledgers[stream][epoch] do
    ledger.base := base;
    ledger.rings := 0;
    for k: Offset do
      ledger.rung[k] := false;
      ledger.released[k] := false;
    endfor;
    ledger.dropped := 0;
    ledger.uncounted := 0;
  endalias;
end;

-- parking buffer queries
function Occupied(): 0..PARK_ENTRIES;
var total: 0..PARK_ENTRIES;
begin
  total := 0;
  for slot: Slot do
    if slots[slot].valid then total := total + 1; endif;
  endfor;
  return total;
end;

function DueCount(): 0..PARK_ENTRIES;
var total: 0..PARK_ENTRIES;
begin
  total := 0;
  for slot: Slot do
    if slots[slot].valid & slots[slot].due then total := total + 1; endif;
  endfor;
  return total;
end;

function Lookup(stream: Stream; sequence: Sequence): boolean;
begin
  return exists slot: Slot do
    slots[slot].valid & !slots[slot].due
    & slots[slot].stream = stream & slots[slot].sequence = sequence endexists;
end;

function InFlight(stream: Stream; epoch: Epoch; sequence: Sequence): boolean;
begin
  return (input.valid & input.kind = DOORBELL & input.stream = stream
          & input.epoch = epoch & input.sequence = sequence)
       | (compare.valid & compare.kind = DOORBELL & compare.stream = stream
          & compare.epoch = epoch & compare.sequence = sequence)
       | (result.entry.valid & result.entry.kind = DOORBELL & result.entry.stream = stream
          & result.entry.epoch = epoch & result.entry.sequence = sequence);
end;

function SetupInFlight(stream: Stream): boolean;
begin
  return (input.valid & input.kind = SETUP & input.stream = stream)
       | (compare.valid & compare.kind = SETUP & compare.stream = stream)
       | (result.entry.valid & result.entry.kind = SETUP & result.entry.stream = stream);
end;

function Accounted(stream: Stream; epoch: Epoch): 0..4*RING_BUDGET;
var total: 0..4*RING_BUDGET;
begin
  total := ledgers[stream][epoch].dropped + ledgers[stream][epoch].uncounted;
  for k: Offset do
    if ledgers[stream][epoch].released[k] then total := total + 1; endif;
  endfor;
  for slot: Slot do
    if slots[slot].valid & slots[slot].stream = stream & slots[slot].epoch = epoch then
      total := total + 1;
    endif;
  endfor;
  if input.valid & input.kind = DOORBELL & input.stream = stream & input.epoch = epoch then
    total := total + 1;
  endif;
  if compare.valid & compare.kind = DOORBELL & compare.stream = stream & compare.epoch = epoch then
    total := total + 1;
  endif;
  if result.entry.valid & result.entry.kind = DOORBELL & result.entry.stream = stream
     & result.entry.epoch = epoch then
    total := total + 1;
  endif;
  return total;
end;

-- compare stage decision
function Compare(entry: Entry; state: Counter): Decision;
var distance: Sequence;
begin
  if entry.kind = SETUP then return CONFIGURE; endif;
  distance := Distance(entry.sequence, state.expected);
  if !state.enabled then return DISABLED_DROP;
  elsif state.lost then return LOST_DROP;
  elsif distance = 0 then return RELEASE;
  elsif distance < EARLY_LIMIT then return EARLY;
  else return LATE;
  endif;
end;

-- a parked entry as a pipeline entry
function ParkedEntry(slot: Slot): Entry;
var entry: Entry;
begin
  ClearEntry(entry);
  entry.valid := true;
  entry.kind := DOORBELL;
  entry.stream := slots[slot].stream;
  entry.sequence := slots[slot].sequence;
  entry.reinjected := false;
  entry.epoch := slots[slot].epoch;
  return entry;
end;

-- message-level rules applied at the result stage
procedure Agree(entry: Entry; decision: Decision; takeout: boolean; taken: Sequence);
var verdict: Decision;
    distance: Sequence;
    occupancy: 0..2*SEQ_MODULO;
begin
  alias model: reference[entry.stream] do
    if entry.kind = SETUP then
      model.state.enabled := entry.enable;
      model.state.lost := false;
      model.state.expected := entry.sequence;
      for q: Sequence do
        model.parked[q] := false;
        model.pending[q] := false;
      endfor;
      if decision != CONFIGURE then agree := false; endif;
    else
      if entry.reinjected then
        if !model.pending[entry.sequence] then agree := false; endif;
        model.pending[entry.sequence] := false;
      endif;

      -- a due entry still holds its slot
      occupancy := DueCount();
      for s: Stream do
        for q: Sequence do
          if reference[s].parked[q] then occupancy := occupancy + 1; endif;
        endfor;
      endfor;

      distance := Distance(entry.sequence, model.state.expected);
      if !model.state.enabled then verdict := DISABLED_DROP;
      elsif model.state.lost then verdict := LOST_DROP;
      elsif distance = 0 then verdict := RELEASE;
      elsif distance >= EARLY_LIMIT then verdict := LATE;
      elsif model.parked[entry.sequence] then verdict := DUPLICATE;
      elsif occupancy >= PARK_ENTRIES then verdict := FULL;
      else verdict := PARK;
      endif;
      if verdict != decision then agree := false; endif;

      switch verdict
      case RELEASE:
        model.state.expected := (model.state.expected + 1) % SEQ_MODULO;
        if model.parked[model.state.expected] then
          model.parked[model.state.expected] := false;
          model.pending[model.state.expected] := true;
          if !takeout then
            agree := false;
          elsif taken != model.state.expected then
            agree := false;
          endif;
        elsif takeout then
          agree := false;
        endif;
      case FULL:
        model.state.lost := true;
        for q: Sequence do model.parked[q] := false; endfor;
      case PARK:
        model.parked[entry.sequence] := true;
      else
      endswitch;
    endif;
  endalias;
end;

procedure Release(entry: Entry);
var k: Offset;
begin
  alias ledger: ledgers[entry.stream][entry.epoch] do
    assert InWindow(entry.stream, entry.epoch, entry.sequence) "release of a number the host never rang";
    k := Distance(entry.sequence, ledger.base);
    assert ledger.rung[k] "release of a number the host never rang";
    assert !ledger.released[k] "duplicate release";
    if k > 0 then
      assert ledger.released[k - 1] "release out of order";
    endif;
    ledger.released[k] := true;
  endalias;
  assert queue < RELEASE_ENTRIES "release queue overflow";
end;

procedure Cancel(entry: Entry);
begin
  ledgers[entry.stream][entry.epoch].uncounted := ledgers[entry.stream][entry.epoch].uncounted + 1;
end;

-- one core clock cycle
procedure Cycle(offer: Entry; drain: boolean);
var decision: Decision;
    write: Counter;
    forward: Counter;
    push: 0..1;
    takeout: boolean;
    taken: Sequence;
    takenSlot: Slot;
    cancelInput: boolean;
    cancelCompare: boolean;
    free: boolean;
    freeSlot: Slot;
    source: Counter;
    nextInput: Entry;
    nextCompare: Entry;
    nextData: Counter;
    nextResult: Result;
    nextSecond: Forward;
    inFlight: 0..3;
    credit: boolean;
    placed: boolean;
    k: Offset;
begin
  push := 0;
  takeout := false;
  taken := 0;
  undefine takenSlot;
  cancelInput := false;
  cancelCompare := false;
  undefine write;
  undefine forward;

  -- result stage
  if result.entry.valid then
    alias entry: result.entry do
      decision := result.decision;
      write := result.state;

      -- resolve an early doorbell against the parking buffer
      if decision = EARLY then
        if Lookup(entry.stream, entry.sequence) then
          decision := DUPLICATE;
        elsif Occupied() >= PARK_ENTRIES then
          decision := FULL;
          write.lost := true;
        else
          decision := PARK;
        endif;
      endif;

      -- search for the successor
      if decision = RELEASE then
        for slot: Slot do
          if !takeout & slots[slot].valid & !slots[slot].due
             & slots[slot].stream = entry.stream
             & slots[slot].sequence = write.expected then
            takeout := true;
            taken := write.expected;
            takenSlot := slot;
          endif;
        endfor;
      endif;

      Agree(entry, decision, takeout, taken);
      if entry.kind = DOORBELL then
        assert entry.epoch = matcherEpoch[entry.stream] "doorbell from before a setup processed after it";
      endif;

      switch decision
      case CONFIGURE:
        for slot: Slot do
          if slots[slot].valid & slots[slot].stream = entry.stream then
            Cancel(ParkedEntry(slot));
            ClearSlot(slot);
          endif;
        endfor;
        if FAULT != 1 & input.valid & input.reinjected & input.stream = entry.stream then
          cancelInput := true;
        endif;
        if FAULT != 1 & FAULT != 4
           & compare.valid & compare.reinjected & compare.stream = entry.stream then
          cancelCompare := true;
        endif;
        matcherEpoch[entry.stream] := entry.epoch;

      case RELEASE:
        Release(entry);
        push := 1;

      case PARK:
        free := false;
        undefine freeSlot;
        for slot: Slot do
          if !free & !slots[slot].valid then
            free := true;
            freeSlot := slot;
          endif;
        endfor;
        slots[freeSlot].valid := true;
        slots[freeSlot].due := false;
        slots[freeSlot].stream := entry.stream;
        slots[freeSlot].sequence := entry.sequence;
        slots[freeSlot].epoch := entry.epoch;

      case FULL:
        ledgers[entry.stream][entry.epoch].dropped := ledgers[entry.stream][entry.epoch].dropped + 1;
        for slot: Slot do
          if slots[slot].valid & !slots[slot].due & slots[slot].stream = entry.stream then
            Cancel(ParkedEntry(slot));
            ClearSlot(slot);
          endif;
        endfor;

      else
        ledgers[entry.stream][entry.epoch].dropped := ledgers[entry.stream][entry.epoch].dropped + 1;
      endswitch;

      if FORWARD_WRITE = 1 then
        forward := write;
      else
        forward := result.state;
      endif;
    endalias;
  endif;

  -- compare stage with forward select
  ClearEntry(nextResult.entry);
  undefine nextResult.decision;
  undefine nextResult.state;
  if compare.valid & cancelCompare then
    Cancel(compare);
  elsif compare.valid then
    source := readData;
    if FAULT != 3 & second.valid & second.stream = compare.stream then
      source := second.state;
    endif;
    if FAULT != 2 & result.entry.valid & result.entry.stream = compare.stream then
      source := forward;
    endif;
    nextResult.entry := compare;
    nextResult.decision := Compare(compare, source);
    nextResult.state := source;
    if compare.kind = SETUP then
      nextResult.state.enabled := compare.enable;
      nextResult.state.lost := false;
      nextResult.state.expected := compare.sequence;
    elsif nextResult.decision = RELEASE then
      nextResult.state.expected := (source.expected + 1) % SEQ_MODULO;
    endif;
  endif;

  -- F2 copies F1
  undefine nextSecond;
  nextSecond.valid := result.entry.valid;
  if result.entry.valid then
    nextSecond.stream := result.entry.stream;
    nextSecond.state := forward;
  endif;

  -- input stage reads the counter before this cycle's write
  ClearEntry(nextCompare);
  undefine nextData;
  if input.valid & cancelInput then
    Cancel(input);
  elsif input.valid then
    nextCompare := input;
    nextData := memory[input.stream];
  endif;

  if result.entry.valid then
    memory[result.entry.stream] := write;
  endif;

  -- release queue
  if drain & queue > 0 then
    queue := queue - 1 + push;
  else
    queue := queue + push;
  endif;

  -- admit a re-injected or new entry under the credit rule
  inFlight := 0;
  if nextResult.entry.valid then inFlight := inFlight + 1; endif;
  if nextCompare.valid then inFlight := inFlight + 1; endif;
  credit := queue + inFlight + 1 <= RELEASE_ENTRIES;
  ClearEntry(nextInput);
  placed := false;
  if takeout then
    slots[takenSlot].due := true;
  endif;
  for slot: Slot do
    if !placed & slots[slot].valid & slots[slot].due & (credit | REINJECT_CREDIT = 0) then
      nextInput := ParkedEntry(slot);
      nextInput.reinjected := true;
      ClearSlot(slot);
      placed := true;
    endif;
  endfor;
  refused := offer.valid & (placed | !credit | DueCount() > 0);
  if !refused & offer.valid then
    nextInput := offer;
    if offer.kind = DOORBELL then
      nextInput.epoch := hostEpoch[offer.stream];
      alias ledger: ledgers[offer.stream][hostEpoch[offer.stream]] do
        nextInput.sequence := (ledger.base + offer.sequence) % SEQ_MODULO;
        k := offer.sequence;
        ledger.rings := ledger.rings + 1;
        ledger.rung[k] := true;
      endalias;
    else
      hostEpoch[offer.stream] := 1 - hostEpoch[offer.stream];
      nextInput.epoch := hostEpoch[offer.stream];
      ClearLedger(offer.stream, nextInput.epoch, offer.sequence);
    endif;
  endif;

  input := nextInput;
  compare := nextCompare;
  readData := nextData;
  result := nextResult;
  second := nextSecond;
end;

startstate "reset"
begin
  ClearEntry(input);
  ClearEntry(compare);
  undefine readData;
  ClearEntry(result.entry);
  undefine result.decision;
  undefine result.state;
  undefine second;
  second.valid := false;
  for slot: Slot do ClearSlot(slot); endfor;
  queue := 0;
  agree := true;
  refused := false;
  for s: Stream do
    memory[s].enabled := (s != 0);
    memory[s].lost := false;
    memory[s].expected := 0;
    reference[s].state := memory[s];
    for q: Sequence do
      reference[s].parked[q] := false;
      reference[s].pending[q] := false;
    endfor;
    hostEpoch[s] := 0;
    matcherEpoch[s] := 0;
    for e: Epoch do ClearLedger(s, e, 0); endfor;
  endfor;
end;

-- idle host
ruleset drain: boolean do
  rule "idle"
    true
  ==>
  var offer: Entry;
  begin
    ClearEntry(offer);
    Cycle(offer, drain);
  endrule;
endruleset;

-- host doorbell
ruleset s: Stream; k: Offset; drain: boolean do
  rule "doorbell"
    (s = 0 & ledgers[s][hostEpoch[s]].rings < RING_BUDGET)
    | (s != 0 & k < 2 & ledgers[s][hostEpoch[s]].rings < OTHER_RINGS)
  ==>
  var offer: Entry;
  begin
    ClearEntry(offer);
    offer.valid := true;
    offer.kind := DOORBELL;
    offer.stream := s;
    offer.sequence := k;
    offer.reinjected := false;
    Cycle(offer, drain);
  endrule;
endruleset;

-- host setup
-- Every setup starts at 0, because the message model covers the wrap of the
-- window. A second setup of a stream waits until the first has left the pipeline.
ruleset s: Stream; enable: boolean; drain: boolean do
  rule "setup"
    s = 0 & !SetupInFlight(s)
  ==>
  var offer: Entry;
  begin
    ClearEntry(offer);
    offer.valid := true;
    offer.kind := SETUP;
    offer.stream := s;
    offer.sequence := 0;
    offer.enable := enable;
    offer.reinjected := false;
    Cycle(offer, drain);
  endrule;
endruleset;

-- A host entry that the input stage cannot take stays in the skid FIFO, which
-- is the same as offering nothing in that cycle.
assume "host entry admitted"
  !refused;

invariant "parked entry is early and from this setup"
  forall slot: Slot do
    (slots[slot].valid & !slots[slot].due) ->
      (slots[slot].epoch = matcherEpoch[slots[slot].stream]
       & memory[slots[slot].stream].enabled & !memory[slots[slot].stream].lost
       & Distance(slots[slot].sequence, memory[slots[slot].stream].expected) > 0
       & Distance(slots[slot].sequence, memory[slots[slot].stream].expected) < EARLY_LIMIT
       & InWindow(slots[slot].stream, slots[slot].epoch, slots[slot].sequence)
       & ledgers[slots[slot].stream][slots[slot].epoch]
           .rung[Distance(slots[slot].sequence, ledgers[slots[slot].stream][slots[slot].epoch].base)])
  endforall;

-- The host can release a parked entry by ringing only numbers it has not rung yet.
invariant "parked entry reachable"
  forall slot: Slot do
    (slots[slot].valid & !slots[slot].due) ->
      forall n: Sequence do
        (Distance(n, memory[slots[slot].stream].expected)
           < Distance(slots[slot].sequence, memory[slots[slot].stream].expected)
         & InWindow(slots[slot].stream, slots[slot].epoch, n))
        -> (!ledgers[slots[slot].stream][slots[slot].epoch]
               .rung[Distance(n, ledgers[slots[slot].stream][slots[slot].epoch].base)]
            | exists other: Slot do slots[other].valid & slots[other].stream = slots[slot].stream
                & slots[other].sequence = n endexists
            | InFlight(slots[slot].stream, slots[slot].epoch, n))
      endforall
  endforall;

invariant "doorbells accounted"
  forall s: Stream do forall e: Epoch do
    Accounted(s, e) = ledgers[s][e].rings
  endforall endforall;

invariant "agreement with the message model"
  agree
  & forall s: Stream do
      memory[s] = reference[s].state
      & forall q: Sequence do
          reference[s].parked[q] = Lookup(s, q)
          & reference[s].pending[q] =
              ((exists slot: Slot do slots[slot].valid & slots[slot].due
                 & slots[slot].stream = s & slots[slot].sequence = q endexists)
               | (input.valid & input.reinjected & input.stream = s & input.sequence = q)
               | (compare.valid & compare.reinjected & compare.stream = s & compare.sequence = q)
               | (result.entry.valid & result.entry.reinjected
                  & result.entry.stream = s & result.entry.sequence = q))
        endforall
    endforall;

liveness "taken-out doorbell re-enters"
  forall slot: Slot do !(slots[slot].valid & slots[slot].due) endforall;
