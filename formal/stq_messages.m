-- Doorbell sequencing messages

const
  STREAMS: 2;
  SEQ_MODULO: 8;
  EARLY_LIMIT: 4;
  WINDOW: 3;
  PARK_ENTRIES: 2;
  RING_BUDGET: 4;
  OVERTAKE_LIMIT: 2;
  WRAP_BASE: 6;

  -- Set to 1 to let the host clear and set the slice ENABLE bit at any time.
  SLICE_CONTROL: 0;

type
  Stream: scalarset(STREAMS);
  Sequence: 0..SEQ_MODULO-1;
  Offset: 0..WINDOW-1;
  Count: 0..RING_BUDGET;
  Overtakes: 0..OVERTAKE_LIMIT;
  Base: enum { LOW, HIGH };

  StreamState: record
    enabled: boolean;
    lost: boolean;
    expected: Sequence;
    parked: array[Sequence] of boolean;
    pending: array[Sequence] of boolean;
    overtakes: array[Sequence] of Overtakes;

    -- epoch bookkeeping since the last setup
    base: Sequence;
    rings: Count;
    rung: array[Offset] of boolean;
    released: array[Offset] of boolean;
    late: Count;
    duplicate: Count;
    full: Count;
    lostDrops: Count;
    disabled: Count;
    purged: Count;
    cancelled: Count;
  end;

var
  streams: array[Stream] of StreamState;
  sliceEnabled: boolean;

-- sequence arithmetic
function Distance(sequence: Sequence; expected: Sequence): Sequence;
begin
  return (sequence + SEQ_MODULO - expected) % SEQ_MODULO;
end;

function InWindow(stream: Stream; sequence: Sequence): boolean;
begin
  return Distance(sequence, streams[stream].base) < WINDOW;
end;

function ParkedCount(): Count;
var total: Count;
begin
  total := 0;
  for s: Stream do
    for q: Sequence do
      if streams[s].parked[q] then total := total + 1; endif;
    endfor;
  endfor;
  return total;
end;

function StreamParked(stream: Stream): Count;
var total: Count;
begin
  total := 0;
  for q: Sequence do
    if streams[stream].parked[q] then total := total + 1; endif;
  endfor;
  return total;
end;

function StreamPending(stream: Stream): Count;
var total: Count;
begin
  total := 0;
  for q: Sequence do
    if streams[stream].pending[q] then total := total + 1; endif;
  endfor;
  return total;
end;

function ReleasedCount(stream: Stream): Count;
var total: Count;
begin
  total := 0;
  for k: Offset do
    if streams[stream].released[k] then total := total + 1; endif;
  endfor;
  return total;
end;

function Outcomes(stream: Stream): 0..4*RING_BUDGET;
begin
  alias entry: streams[stream] do
    return ReleasedCount(stream) + StreamParked(stream) + StreamPending(stream)
      + entry.late + entry.duplicate + entry.full + entry.lostDrops
      + entry.disabled + entry.purged + entry.cancelled;
  endalias;
end;

-- A pending re-injection whose overtakes are used up must be processed next.
function Blocked(): boolean;
begin
  return exists s: Stream do exists q: Sequence do
    streams[s].pending[q] & streams[s].overtakes[q] = 0 endexists endexists;
end;

-- count one overtake against every other pending re-injection
procedure Overtake(stream: Stream; sequence: Sequence; reinjected: boolean);
begin
  for s: Stream do
    for q: Sequence do
      if streams[s].pending[q] & !(reinjected & s = stream & q = sequence) then
        assert streams[s].overtakes[q] > 0 "re-injected doorbell overtaken too often";
        streams[s].overtakes[q] := streams[s].overtakes[q] - 1;
      endif;
    endfor;
  endfor;
end;

procedure Purge(stream: Stream);
begin
  for q: Sequence do
    if streams[stream].parked[q] then
      streams[stream].parked[q] := false;
      streams[stream].purged := streams[stream].purged + 1;
    endif;
  endfor;
end;

procedure Release(stream: Stream; sequence: Sequence);
var k: Offset;
begin
  alias entry: streams[stream] do
    assert InWindow(stream, sequence) "release of a number from an earlier setup";
    k := Distance(sequence, entry.base);
    assert entry.rung[k] "release of a number the host never rang";
    assert !entry.released[k] "duplicate release";
    if k > 0 then
      assert entry.released[k - 1] "release out of order";
    endif;
    entry.released[k] := true;
    entry.expected := (entry.expected + 1) % SEQ_MODULO;

    -- take out the successor
    if entry.parked[entry.expected] then
      entry.parked[entry.expected] := false;
      entry.pending[entry.expected] := true;
      entry.overtakes[entry.expected] := OVERTAKE_LIMIT;
    endif;
  endalias;
end;

procedure Match(stream: Stream; sequence: Sequence; reinjected: boolean);
var distance: Sequence;
begin
  alias entry: streams[stream] do
    Overtake(stream, sequence, reinjected);
    if reinjected then
      entry.pending[sequence] := false;
      undefine entry.overtakes[sequence];
    endif;

    distance := Distance(sequence, entry.expected);
    if !entry.enabled | !sliceEnabled then
      assert !reinjected | !sliceEnabled "re-injected doorbell of a disabled stream";
      entry.disabled := entry.disabled + 1;
    elsif entry.lost then
      entry.lostDrops := entry.lostDrops + 1;
    elsif distance = 0 then
      Release(stream, sequence);
    elsif distance < EARLY_LIMIT then
      assert !reinjected "re-injected doorbell is early";
      if entry.parked[sequence] then
        entry.duplicate := entry.duplicate + 1;
      elsif ParkedCount() = PARK_ENTRIES then
        entry.full := entry.full + 1;
        entry.lost := true;
        Purge(stream);
      else
        entry.parked[sequence] := true;
      endif;
    else
      if !reinjected then
        assert InWindow(stream, sequence) "late drop of a number outside the window";
        assert entry.released[Distance(sequence, entry.base)] "late drop of a number that was never released";
      endif;
      entry.late := entry.late + 1;
    endif;
  endalias;
end;

procedure Setup(stream: Stream; expected: Sequence; enable: boolean);
begin
  alias entry: streams[stream] do
    Overtake(stream, 0, false);
    Purge(stream);

    -- cancel taken-out doorbells
    for q: Sequence do
      if entry.pending[q] then
        entry.pending[q] := false;
        undefine entry.overtakes[q];
        entry.cancelled := entry.cancelled + 1;
      endif;
    endfor;
    assert Outcomes(stream) = entry.rings "doorbell lost without a count";

    entry.enabled := enable;
    entry.lost := false;
    entry.expected := expected;
    entry.base := expected;
    entry.rings := 0;
    for k: Offset do
      entry.rung[k] := false;
      entry.released[k] := false;
    endfor;
    entry.late := 0;
    entry.duplicate := 0;
    entry.full := 0;
    entry.lostDrops := 0;
    entry.disabled := 0;
    entry.purged := 0;
    entry.cancelled := 0;
  endalias;
end;

startstate "reset"
begin
  sliceEnabled := true;
  for s: Stream do
    alias entry: streams[s] do
      for q: Sequence do
        entry.parked[q] := false;
        entry.pending[q] := false;
        undefine entry.overtakes[q];
      endfor;
      entry.enabled := false;
      entry.lost := false;
      entry.expected := 0;
      entry.base := 0;
      entry.rings := 0;
      for k: Offset do
        entry.rung[k] := false;
        entry.released[k] := false;
      endfor;
      entry.late := 0;
      entry.duplicate := 0;
      entry.full := 0;
      entry.lostDrops := 0;
      entry.disabled := 0;
      entry.purged := 0;
      entry.cancelled := 0;
    endalias;
  endfor;
end;

-- host doorbell
ruleset s: Stream; k: Offset do
  rule "doorbell"
    !Blocked() & streams[s].rings < RING_BUDGET
  ==>
  var sequence: Sequence;
  begin
    sequence := (streams[s].base + k) % SEQ_MODULO;
    streams[s].rings := streams[s].rings + 1;
    streams[s].rung[k] := true;
    Match(s, sequence, false);
  endrule;
endruleset;

-- host setup
-- Every comparison is modulo SEQ_MODULO, so two initial numbers cover the
-- setups: 0, and WRAP_BASE, whose window wraps through zero.
ruleset s: Stream; base: Base; enable: boolean do
  rule "setup"
    !Blocked()
  ==>
  begin
    Setup(s, (base = LOW ? 0 : WRAP_BASE), enable);
  endrule;
endruleset;

-- re-injection
ruleset s: Stream; q: Sequence do
  rule "reinject"
    streams[s].pending[q]
    & (streams[s].overtakes[q] = 0 | !Blocked())
  ==>
  begin
    Match(s, q, true);
  endrule;
endruleset;

-- slice ENABLE register
rule "slice enable"
  SLICE_CONTROL = 1 & !Blocked()
==>
begin
  sliceEnabled := !sliceEnabled;
endrule;

invariant "parking capacity"
  ParkedCount() <= PARK_ENTRIES;

invariant "doorbells accounted"
  forall s: Stream do Outcomes(s) = streams[s].rings endforall;

invariant "parked entry is early and from this setup"
  forall s: Stream do forall q: Sequence do
    streams[s].parked[q] ->
      (streams[s].enabled & !streams[s].lost
       & Distance(q, streams[s].expected) > 0
       & Distance(q, streams[s].expected) < EARLY_LIMIT
       & InWindow(s, q) & streams[s].rung[Distance(q, streams[s].base)])
  endforall endforall;

-- A parked entry stays reachable when every number between the expected one
-- and the entry is still unrung, parked or taken out, so the host can release
-- it by ringing only numbers it has not rung yet.
invariant "parked entry reachable"
  forall s: Stream do forall q: Sequence do
    streams[s].parked[q] ->
      forall n: Sequence do
        (Distance(n, streams[s].expected) < Distance(q, streams[s].expected)
         & InWindow(s, n))
        -> (!streams[s].rung[Distance(n, streams[s].base)]
            | streams[s].parked[n] | streams[s].pending[n])
      endforall
  endforall endforall;

invariant "taken-out entry is due"
  forall s: Stream do forall q: Sequence do
    streams[s].pending[q] ->
      (Distance(q, streams[s].expected) = 0 | Distance(q, streams[s].expected) >= EARLY_LIMIT)
  endforall endforall;
