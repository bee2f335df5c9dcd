-- ============================================================================
-- fine_port.m
-- Fine controller port schedule, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  WORDS          : 3;           -- macro words, cut from 256
  ENTRIES        : 2;           -- entries a word, cut from 4
  INTERVAL       : 3;           -- clocks between fine tests of one tile
  UPDATE_CYCLES  : 5;           -- longest port occupancy of one update

  SWEPT          : 2;           -- value written by the sweep
  UNKNOWN        : 3;           -- word content after reset

-- ---------------------------------------------------------------- types
type
  WordIndex  : 0..WORDS - 1;
  EntryIndex : 0..ENTRIES - 1;
  Datum      : 0..UNKNOWN;      -- 0 and 1 are update values
  Word       : array [EntryIndex] of Datum;
  Age        : 1..3;

  -- fine test as seen from the tile, by clocks since fine_req_valid
  Request : record
    valid    : boolean;
    word     : WordIndex;
    snapshot : Word;            -- word content at the port cycle
  end;

  Phase : enum { UPD_IDLE, UPD_READ, UPD_CAPTURE, UPD_WRITE };

  Update : record
    phase  : Phase;
    word   : WordIndex;
    entry  : EntryIndex;
    value  : 0..1;
    merged : Word;
  end;

  Source : enum { Q_NONE, Q_TEST, Q_UPDATE };

-- ---------------------------------------------------------------- state
var
  -- macro
  memory        : array [WordIndex] of Word;
  qSource       : Source;
  qData         : Word;

  -- fine controller registers
  testValid     : boolean;
  testWord      : WordIndex;
  responseValid : boolean;
  responseData  : Word;
  update        : Update;
  sweeping      : boolean;
  sweepWord     : WordIndex;
  ready         : boolean;      -- start-up sweep over, traffic may start

  -- environment
  sinceTest     : 0..INTERVAL;

  -- ghost
  history       : array [Age] of Request;
  expected      : array [WordIndex] of Word;
  updateAge     : 0..UPDATE_CYCLES;

-- ---------------------------------------------------------------- helpers
procedure clearRequest(var r : Request);
begin
  r.valid := false;
  undefine r.word;
  undefine r.snapshot;
end;

function testsOutstanding() : boolean;
begin
  return testValid | qSource = Q_TEST | responseValid
         | exists a : Age do history[a].valid end;
end;

-- Registers go to their reset values, and the port does nothing in a reset
-- cycle. The macro content is unknown until the start-up sweep.
procedure resetUnit();
begin
  for w : WordIndex do
    for e : EntryIndex do
      memory[w][e] := UNKNOWN;
      expected[w][e] := SWEPT;
    end;
  end;
  qSource := Q_NONE;
  undefine qData;
  testValid := false;
  undefine testWord;
  responseValid := false;
  undefine responseData;
  update.phase := UPD_IDLE;
  undefine update.word;
  undefine update.entry;
  undefine update.value;
  undefine update.merged;
  sweeping := false;
  undefine sweepWord;
  ready := false;
  sinceTest := INTERVAL;
  for a : Age do
    clearRequest(history[a]);
  end;
  updateAge := 0;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  resetUnit();
  sweeping := true;
  sweepWord := 0;
end;

-- Reset may come in any cycle, including mid-update and mid-sweep
rule "reset cycle"
  true
==>
begin
  resetUnit();
  sweeping := true;
  sweepWord := 0;
end;

-- ---------------------------------------------------------------- clock
-- One firing is one rising edge. The parameters are the inputs in the cycle
-- before it: the tile's fine_req_valid and address, an update offered by the
-- distributor and a clear's sweep command.
ruleset request : boolean; requestWord : WordIndex;
        offer : boolean; offerWord : WordIndex; offerEntry : EntryIndex;
        offerValue : 0..1; sweepCommand : boolean do
  rule "clock"
    -- one fine test per triangle, none while a sweep runs
    (request -> (ready & !sweeping & sinceTest >= INTERVAL))
    & (!request -> requestWord = 0)
    -- the distributor keeps one update in flight and stops for a sweep
    & (offer -> (ready & !sweeping & update.phase = UPD_IDLE & !sweepCommand))
    & (!offer -> (offerWord = 0 & offerEntry = 0 & offerValue = 0))
    -- a clear sweeps once the tiles are empty and the update has finished
    & (sweepCommand -> (ready & !sweeping & update.phase = UPD_IDLE
                        & !testsOutstanding() & !request))
  ==>
  var
    nextQSource  : Source;
    nextQData    : Word;
    nextMemory   : array [WordIndex] of Word;
    writeGranted : boolean;
    busy         : boolean;
  begin
    nextMemory := memory;
    nextQSource := Q_NONE;
    undefine nextQData;
    writeGranted := false;
    busy := update.phase != UPD_IDLE;

    -- port schedule: sweep, fine test, update read, update write
    if sweeping then
      if testValid then
        error "fine test during a sweep";
      end;
      if update.phase != UPD_IDLE then
        error "update in flight during a sweep";
      end;
      for e : EntryIndex do
        nextMemory[sweepWord][e] := SWEPT;
      end;
    elsif testValid then
      nextQSource := Q_TEST;
      nextQData := memory[testWord];
    elsif update.phase = UPD_READ then
      nextQSource := Q_UPDATE;
      nextQData := memory[update.word];
    elsif update.phase = UPD_WRITE then
      nextMemory[update.word] := update.merged;
      writeGranted := true;
    end;

    -- fine test port cycle and response
    if history[1].valid then
      assert testValid & nextQSource = Q_TEST & testWord = history[1].word
        "fine test did not get the port";
      history[1].snapshot := memory[testWord];
    end;
    assert responseValid = history[3].valid
           & (responseValid -> responseData = history[3].snapshot)
      "fine response not the word four clocks after the request";
    responseValid := qSource = Q_TEST;
    if qSource = Q_TEST then
      responseData := qData;
    else
      undefine responseData;
    end;

    -- update read-modify-write
    switch update.phase
    case UPD_READ:
      if nextQSource = Q_UPDATE then
        update.phase := UPD_CAPTURE;
      end;
    case UPD_CAPTURE:
      update.merged := qData;
      update.merged[update.entry] := update.value;
      update.phase := UPD_WRITE;
    case UPD_WRITE:
      if writeGranted then
        update.phase := UPD_IDLE;
        undefine update.word;
        undefine update.entry;
        undefine update.value;
        undefine update.merged;
      end;
    end;
    if busy then
      assert updateAge < UPDATE_CYCLES "update held past its bound";
      updateAge := updateAge + 1;
    end;
    if update.phase = UPD_IDLE then
      updateAge := 0;
    end;
    if offer then
      update.phase := UPD_READ;
      update.word := offerWord;
      update.entry := offerEntry;
      update.value := offerValue;
      undefine update.merged;
      expected[offerWord][offerEntry] := offerValue;
    end;

    -- sweep counter
    if sweeping then
      if sweepWord = WORDS - 1 then
        sweeping := false;
        undefine sweepWord;
        ready := true;
      else
        sweepWord := sweepWord + 1;
      end;
    end;
    if sweepCommand then
      sweeping := true;
      sweepWord := 0;
      for w : WordIndex do
        for e : EntryIndex do
          expected[w][e] := SWEPT;
        end;
      end;
    end;

    -- request registers and ghost history
    history[3] := history[2];
    history[2] := history[1];
    if request then
      history[1].valid := true;
      history[1].word := requestWord;
      undefine history[1].snapshot;
      sinceTest := 1;
    else
      clearRequest(history[1]);
      if sinceTest < INTERVAL then
        sinceTest := sinceTest + 1;
      end;
    end;
    testValid := request;
    if request then
      testWord := requestWord;
    else
      undefine testWord;
    end;

    memory := nextMemory;
    qSource := nextQSource;
    qData := nextQData;
  end;
end;

-- ---------------------------------------------------------------- invariants
-- Only the entry of the update in flight may differ from the model
invariant "no update lost"
  !sweeping
  -> forall w : WordIndex do
       forall e : EntryIndex do
         (update.phase = UPD_IDLE | w != update.word | e != update.entry)
         -> memory[w][e] = expected[w][e]
       end
     end;
