-- Lane FIFOs, lookup and bin stages, and round-robin bank arbitration with retry

-- Each entry carries its age within its lane (the number of older entries of
-- that lane still in flight). The oldest entry must be the one granted, so a
-- lost, repeated or reordered timestamp shows as a wrong age at its grant.
const
  LANES: 2;
  BANK_BITS: 1;
  BANKS: 1 << BANK_BITS;
  FIFO_DEPTH: 2;
  MAX_IN_FLIGHT: FIFO_DEPTH + 3;
  ROTATE_POINTER: true;
  STALL_HEAD: true;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Age: 0..MAX_IN_FLIGHT-1;
  Fill: 0..FIFO_DEPTH;
  Slot: 0..FIFO_DEPTH-1;
  Wait: 0..LANES;

  Stage: record
    valid: boolean;
    age: Age;
  end;

  Request: record
    valid: boolean;
    age: Age;
    bank: Bank;
  end;

  LaneState: record
    fill: Fill;
    fifo: array [Slot] of Age;
    head: Stage;
    lookup: Stage;
    bin: Request;
    waited: Wait;
  end;

var
  lanes: array [Lane] of LaneState;
  pointer: array [Bank] of Lane;

-- helpers
procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.age;
end;

procedure clear_request(var request: Request);
begin
  request.valid := false;
  undefine request.age;
  undefine request.bank;
end;

function lane_empty(lane: Lane): boolean;
begin
  return lanes[lane].fill = 0 & !lanes[lane].head.valid
         & !lanes[lane].lookup.valid & !lanes[lane].bin.valid;
end;

function in_flight(lane: Lane): 0..MAX_IN_FLIGHT;
var count: 0..MAX_IN_FLIGHT;
begin
  count := lanes[lane].fill;
  if lanes[lane].head.valid then count := count + 1; endif;
  if lanes[lane].lookup.valid then count := count + 1; endif;
  if lanes[lane].bin.valid then count := count + 1; endif;
  return count;
end;

function requests(lane: Lane; bank: Bank): boolean;
begin
  return lanes[lane].bin.valid & lanes[lane].bin.bank = bank;
end;

-- round robin from the bank pointer
function winner_of(bank: Bank): 0..LANES;
var lane: Lane;
begin
  for offset: Lane do
    lane := (pointer[bank] + offset) % LANES;
    if requests(lane, bank) then
      return lane;
    endif;
  endfor;
  return LANES;
end;

procedure age_down(var stage: Stage);
begin
  if stage.valid then
    assert stage.age > 0 "two entries of one lane with the same age";
    stage.age := stage.age - 1;
  endif;
end;

-- One clk_tdc edge. Arrivals and bank choices are bit fields, one field per lane.
procedure clock_edge(arrivals: 0..(1 << LANES)-1; banks: 0..(1 << (BANK_BITS * LANES))-1);
var
  winner: array [Bank] of 0..LANES;
  granted: array [Lane] of boolean;
  advance: boolean;
  head_free: boolean;
  arriving: boolean;
  next: LaneState;
  age: 0..MAX_IN_FLIGHT;
begin
  -- arbitration, settled within the cycle
  for lane: Lane do
    granted[lane] := false;
  endfor;
  for bank: Bank do
    winner[bank] := winner_of(bank);
    if winner[bank] != LANES then
      assert !granted[winner[bank]] "one lane granted by two banks";
      assert requests(winner[bank], bank) "grant without a request";
      granted[winner[bank]] := true;
      if ROTATE_POINTER then
        pointer[bank] := (winner[bank] + 1) % LANES;
      endif;
    endif;
  endfor;

  for lane: Lane do
    next := lanes[lane];
    arriving := ((arrivals >> lane) & 1) = 1;

    -- crossbar to the winner register, oldest entry first
    if granted[lane] then
      assert next.bin.age = 0 "timestamp granted out of lane order";
      age_down(next.lookup);
      age_down(next.head);
      for slot: Slot do
        if slot < next.fill then
          assert next.fifo[slot] > 0 "two entries of one lane with the same age";
          next.fifo[slot] := next.fifo[slot] - 1;
        endif;
      endfor;
    endif;

    -- a losing lane holds its request and stalls behind it
    advance := !lanes[lane].bin.valid | granted[lane];
    head_free := !lanes[lane].head.valid | advance | !STALL_HEAD;
    if lanes[lane].bin.valid & !granted[lane] then
      next.waited := lanes[lane].waited + 1;
    else
      next.waited := 0;
    endif;

    if advance then
      clear_request(next.bin);
      if next.lookup.valid then
        next.bin.valid := true;
        next.bin.age := next.lookup.age;
        next.bin.bank := (banks >> (lane * BANK_BITS)) & (BANKS - 1);
      endif;
      next.lookup := next.head;
    endif;

    -- FIFO and head register
    age := in_flight(lane);
    if granted[lane] then
      age := age - 1;
    endif;
    if head_free then
      clear_stage(next.head);
      if next.fill > 0 then
        next.head.valid := true;
        next.head.age := next.fifo[0];
        for slot: Slot do
          if slot + 1 < next.fill then
            next.fifo[slot] := next.fifo[slot + 1];
          endif;
        endfor;
        undefine next.fifo[next.fill - 1];
        next.fill := next.fill - 1;
      endif;
    endif;

    -- full is judged on the fill at the start of the cycle
    if arriving & lanes[lane].fill < FIFO_DEPTH then
      if head_free & !next.head.valid then
        next.head.valid := true;
        next.head.age := age;
      else
        next.fifo[next.fill] := age;
        next.fill := next.fill + 1;
      endif;
    endif;

    lanes[lane] := next;
  endfor;
end;

startstate "after reset"
begin
  for lane: Lane do
    lanes[lane].fill := 0;
    undefine lanes[lane].fifo;
    clear_stage(lanes[lane].head);
    clear_stage(lanes[lane].lookup);
    clear_request(lanes[lane].bin);
    lanes[lane].waited := 0;
  endfor;
  for bank: Bank do
    pointer[bank] := 0;
  endfor;
end;

-- A bank choice only matters for a lane whose lookup stage holds an entry.
ruleset arrivals: 0..(1 << LANES)-1; banks: 0..(1 << (BANK_BITS * LANES))-1 do
  rule "edge"
    forall lane: Lane do
      ((banks >> (lane * BANK_BITS)) & (BANKS - 1)) = 0 | lanes[lane].lookup.valid
    endforall
  ==>
  begin
    clock_edge(arrivals, banks);
  end;
endruleset;

-- properties
invariant "a waiting lane is granted within LANES - 1 retries"
  forall lane: Lane do lanes[lane].waited < LANES endforall;

invariant "the head register fills before the FIFO"
  forall lane: Lane do
    lanes[lane].fill = 0 | lanes[lane].head.valid
  endforall;

liveness "every lane drains"
  forall lane: Lane do lane_empty(lane) endforall;

cover "every lane asks for one bank"
  exists bank: Bank do
    forall lane: Lane do requests(lane, bank) endforall
  endexists;

cover "a full FIFO behind a stalled lane"
  exists lane: Lane do
    lanes[lane].fill = FIFO_DEPTH & lanes[lane].bin.valid & lanes[lane].waited > 0
  endexists;
