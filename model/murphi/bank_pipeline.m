-- Bank read-modify-write pipeline, one bank, cycle by cycle

-- Counts saturate at 3 here instead of 65,535, which keeps the state space
-- small and still reaches saturation in a few updates.
const
  WORDS: 2;
  SATURATION: 3;
  HISTORY_DEPTH: 2;
  DROP_READ_ON_CONFLICT: true;
  CLEAR_HISTORY_ON_TAKE: true;

type
  Word: 0..WORDS-1;
  Half: 0..1;
  Count: 0..SATURATION;
  Data: array [Half] of Count;
  Slot: 0..HISTORY_DEPTH-1;
  InFlight: 0..3;

  Update: record
    valid: boolean;
    word: Word;
    half: Half;
  end;

  ReadStage: record
    valid: boolean;
    word: Word;
    half: Half;
    data: Data;
  end;

  Entry: record
    valid: boolean;
    word: Word;
    data: Data;
  end;

  Phase: enum {Binning, Draining, Scanning};
  ScanStep: enum {Unread, Read, Cleared};

var
  memory: array [Word] of Data;
  winner: Update;
  port_a: ReadStage;
  read_data: ReadStage;
  history: array [Slot] of Entry;
  phase: Phase;
  scan: array [Word] of ScanStep;
  accepted: array [Word] of Data;

-- helpers
function saturate(value: 0..SATURATION+3): Count;
begin
  if value > SATURATION then
    return SATURATION;
  endif;
  return value;
end;

function pipeline_empty(): boolean;
begin
  return !winner.valid & !port_a.valid & !read_data.valid;
end;

function in_flight(word: Word; half: Half): InFlight;
var count: InFlight;
begin
  count := 0;
  if winner.valid & winner.word = word & winner.half = half then
    count := count + 1;
  endif;
  if port_a.valid & port_a.word = word & port_a.half = half then
    count := count + 1;
  endif;
  if read_data.valid & read_data.word = word & read_data.half = half then
    count := count + 1;
  endif;
  return count;
end;

procedure clear_update(var stage: Update);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.half;
end;

procedure clear_read(var stage: ReadStage);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.half;
  undefine stage.data;
end;

procedure clear_history();
begin
  for slot: Slot do
    history[slot].valid := false;
    undefine history[slot].word;
    undefine history[slot].data;
  endfor;
end;

-- One clk_tdc edge of the lane path. The increment stage and the port A
-- address are both evaluated from the state before the edge.
procedure clock_edge(arrival: Update);
var
  write_valid: boolean;
  write_word: Word;
  write_data: Data;
  forwarded: boolean;
  read_enable: boolean;
  next_port_a: ReadStage;
  age: 0..HISTORY_DEPTH;
begin
  -- increment with forwarding
  write_valid := read_data.valid;
  if write_valid then
    write_word := read_data.word;
    forwarded := false;
    for slot: Slot do
      if !forwarded & history[slot].valid & history[slot].word = write_word then
        write_data := history[slot].data;
        forwarded := true;
      endif;
    endfor;
    if !forwarded then
      assert !isundefined(read_data.data[0]) "increment uses the data of a dropped read";
      write_data := read_data.data;
    endif;
    write_data[read_data.half] := saturate(write_data[read_data.half] + 1);
  endif;

  -- port A read, dropped on a port B write of the same word
  read_enable := winner.valid;
  if read_enable & write_valid & DROP_READ_ON_CONFLICT then
    if winner.word = write_word then
      read_enable := false;
    endif;
  endif;
  if read_enable & write_valid then
    assert winner.word != write_word "port A read and port B write of one word on one edge";
  endif;

  clear_read(next_port_a);
  if winner.valid then
    next_port_a.valid := true;
    next_port_a.word := winner.word;
    next_port_a.half := winner.half;
    if read_enable then
      next_port_a.data := memory[winner.word];
    endif;
  endif;

  -- port B write and history
  if write_valid then
    memory[write_word] := write_data;
    age := HISTORY_DEPTH - 1;
    while age > 0 do
      history[age] := history[age-1];
      age := age - 1;
    end;
    history[0].valid := true;
    history[0].word := write_word;
    history[0].data := write_data;
  endif;

  -- stage registers
  read_data := port_a;
  port_a := next_port_a;
  winner := arrival;
  if arrival.valid then
    accepted[arrival.word][arrival.half] := saturate(accepted[arrival.word][arrival.half] + 1);
  endif;
end;

startstate "after clear phase"
begin
  for word: Word do
    for half: Half do
      memory[word][half] := 0;
      accepted[word][half] := 0;
    endfor;
    scan[word] := Unread;
  endfor;
  clear_update(winner);
  clear_read(port_a);
  clear_read(read_data);
  clear_history();
  phase := Binning;
end;

-- lane traffic
rule "idle edge"
  phase != Scanning & !pipeline_empty()
==>
var arrival: Update;
begin
  clear_update(arrival);
  clock_edge(arrival);
end;

ruleset word: Word; half: Half do
  rule "update"
    phase = Binning
  ==>
  var arrival: Update;
  begin
    arrival.valid := true;
    arrival.word := word;
    arrival.half := half;
    clock_edge(arrival);
  end;
endruleset;

rule "pass ends"
  phase = Binning
==>
begin
  phase := Draining;
end;

-- The history holds only lane writes. Its valid bits clear when the scan
-- takes the bank, because scan clears go around it.
rule "scan takes bank"
  phase = Draining & pipeline_empty()
==>
begin
  phase := Scanning;
  if CLEAR_HISTORY_ON_TAKE then
    clear_history();
  endif;
end;

-- Any schedule the scan engine may use: at one edge, a port A read of an
-- unread word and a port B clear of a word read on an earlier edge.
ruleset read_word: Word; clear_word: Word; read_now: boolean; clear_now: boolean do
  rule "scan edge"
    phase = Scanning
    & (read_now | clear_now)
    & (!read_now | scan[read_word] = Unread)
    & (!clear_now | scan[clear_word] = Read)
    & (!read_now | !clear_now | read_word != clear_word)
    & (read_now | read_word = 0)
    & (clear_now | clear_word = 0)
  ==>
  begin
    if read_now then
      assert memory[read_word] = accepted[read_word] "scan reads a wrong count";
      scan[read_word] := Read;
    endif;
    if clear_now then
      for half: Half do
        memory[clear_word][half] := 0;
        accepted[clear_word][half] := 0;
      endfor;
      scan[clear_word] := Cleared;
    endif;
  end;
endruleset;

rule "scan releases bank"
  phase = Scanning & forall word: Word do scan[word] = Cleared endforall
==>
begin
  for word: Word do
    scan[word] := Unread;
  endfor;
  phase := Binning;
end;

-- properties
invariant "every accepted update counted exactly once"
  forall word: Word do
    forall half: Half do
      saturate(memory[word][half] + in_flight(word, half)) = accepted[word][half]
    endforall
  endforall;

liveness "bank returns to an empty pipeline in a pass"
  phase = Binning & pipeline_empty();

cover "read dropped for a write of its word"
  port_a.valid & isundefined(port_a.data[0]);

cover "increment takes the older history entry"
  read_data.valid
  & history[HISTORY_DEPTH-1].valid & history[HISTORY_DEPTH-1].word = read_data.word
  & exists slot: Slot do
      slot < HISTORY_DEPTH-1 & history[slot].valid & history[slot].word != read_data.word
    endexists;

cover "both halves of one word in flight"
  winner.valid & read_data.valid & winner.word = read_data.word & winner.half != read_data.half;

cover "saturated count"
  exists word: Word do memory[word][0] = SATURATION endexists;
