-- ============================================================================
-- messages.m
-- Update, fine test and clear messages of one view
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  CREDITS          : 2;         -- UPDATE_CREDITS, cut from 8
  VIEW_CREDITS     : 2;         -- merger credits, cut from 10
  BINS             : 2;         -- bin b lies in quadrant b
  MAX_CLEARS       : 5;
  EPOCHS           : 4;
  UNKNOWN             : MAX_CLEARS + 1;

-- Switches for the counterexample runs. EPOCH_RULE makes the agent obey the
-- clear and epoch rule. ARRIVAL_FILTER and CLEAR_END_FILTER apply the epoch
-- filter when an update is queued and to every queued update when a clear
-- ends, besides the filter at dispatch.
  EPOCH_RULE       : true;
  ARRIVAL_FILTER   : true;
  CLEAR_END_FILTER : true;

-- ---------------------------------------------------------------- types
type
  CreditCount   : 0..CREDITS;
  QueueIndex    : 0..CREDITS - 1;
  TriangleCount : 0..VIEW_CREDITS;
  TriangleIndex : 0..VIEW_CREDITS - 1;
  BinIndex      : scalarset(BINS);
  Generation    : 0..MAX_CLEARS;
  Value         : 0..UNKNOWN;

  HeadKind      : enum { HEAD_EMPTY, HEAD_TRIANGLE, HEAD_CLEAR };
  FeederState   : enum { FEEDER_STARTUP, FEEDER_RUN, FEEDER_CLEAR };

  -- coarse test, fine test, then out of the tiles
  TriangleStage : enum { TRI_COARSE, TRI_FINE, TRI_MERGER };

  Triangle : record
    stage      : TriangleStage;
    generation : Generation;
    bin        : BinIndex;
  end;

  EntryState : enum { ENTRY_WAITING, ENTRY_DISPATCHED, ENTRY_DONE,
                      ENTRY_DROPPED };

  Entry : record
    state         : EntryState;
    bin           : BinIndex;
    generation    : Generation;
    fineAck       : boolean;
    coarseAck     : boolean;
    fineWritten   : boolean;        -- ghost, set by the macro write
    coarseWritten : boolean;        -- ghost, set by the tile's coarse write
  end;

  DistributorState : enum { DIST_STARTUP, DIST_IDLE, DIST_DRAIN, DIST_WRITE };
  ControllerState  : enum { FC_IDLE, FC_MERGE };
  SweepState       : enum { SWEEP_IDLE, SWEEP_COMMAND, SWEEP_RUN, SWEEP_DONE };

  Message : record
    valid      : boolean;
    generation : Generation;
  end;

-- ---------------------------------------------------------------- state
var
  -- clipper and feeder
  head             : HeadKind;
  feeder           : FeederState;
  generation       : Generation;    -- clears passed, epoch is its low 2 bits

  -- tiles, merger and bins port in input order
  triangles        : array [TriangleIndex] of Triangle;
  triangleCount    : TriangleCount;

  -- once set, no new triangle, clear or update is offered and bin_ready
  -- stays low
  stopped          : boolean;

  -- depth back-end
  backendCredits   : CreditCount;
  backendPending   : array [Generation] of boolean;

  -- update distributor
  queue            : array [QueueIndex] of Entry;
  queueCount       : CreditCount;
  creditsReturning : CreditCount;
  startupCredits   : CreditCount;
  distributor      : DistributorState;
  clearStart       : boolean;
  clearDone        : boolean;

  -- fine controllers and macros, the sweep runs on all of them at once
  controller       : array [BinIndex] of ControllerState;
  controllerGen    : array [BinIndex] of Generation;
  fineWrite        : array [BinIndex] of Message;
  fineAck          : array [BinIndex] of boolean;
  sweep            : SweepState;
  fineLevel        : array [BinIndex] of Value;

  -- coarse level in the tiles
  coarseWrite      : array [BinIndex] of Message;
  coarseClear      : boolean;
  coarseLevel      : array [BinIndex] of Value;

  -- ghost, generation that the levels hold or are being cleared to
  levelGen         : Generation;

-- ---------------------------------------------------------------- helpers
function epochOf(g : Generation) : 0..EPOCHS - 1;
begin
  return g % EPOCHS;
end;

function dispatchedEntry(b : BinIndex) : 0..CREDITS;
begin
  for i : QueueIndex do
    if i < queueCount & queue[i].state = ENTRY_DISPATCHED & queue[i].bin = b then
      return i;
    end;
  end;
  return CREDITS;
end;

function anyDispatched() : boolean;
begin
  for i : QueueIndex do
    if i < queueCount & queue[i].state = ENTRY_DISPATCHED then
      return true;
    end;
  end;
  return false;
end;

function tilesEmpty() : boolean;
begin
  for i : TriangleIndex do
    if i < triangleCount & triangles[i].stage != TRI_MERGER then
      return false;
    end;
  end;
  return true;
end;

-- An update of generation g is held or may still be sent
function outstanding(g : Generation) : boolean;
begin
  if backendPending[g] then
    return true;
  end;
  for i : TriangleIndex do
    if i < triangleCount & triangles[i].generation = g then
      return true;
    end;
  end;
  return false;
end;

-- Clear and epoch rule of the interface
function clearAllowed() : boolean;
begin
  if generation + 1 >= EPOCHS then
    return !outstanding(generation + 1 - EPOCHS);
  end;
  return true;
end;

function quiescent() : boolean;
begin
  return feeder = FEEDER_RUN & tilesEmpty()
         & (head = HEAD_EMPTY
            | (head = HEAD_TRIANGLE & triangleCount = VIEW_CREDITS))
         & queueCount = 0 & creditsReturning = 0 & startupCredits = 0
         & distributor = DIST_IDLE & !clearStart & !clearDone
         & sweep = SWEEP_IDLE & !coarseClear
         & forall b : BinIndex do
             controller[b] = FC_IDLE & !fineWrite[b].valid & !fineAck[b]
             & !coarseWrite[b].valid
           end;
end;

procedure popQueue();
begin
  for i : QueueIndex do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

procedure popTriangle();
begin
  for i : TriangleIndex do
    if i + 1 < triangleCount then
      triangles[i] := triangles[i + 1];
    end;
  end;
  triangleCount := triangleCount - 1;
  undefine triangles[triangleCount];
end;

procedure completeEntry(i : QueueIndex);
begin
  if queue[i].fineAck & queue[i].coarseAck then
    queue[i].state := ENTRY_DONE;
  end;
end;

-- ---------------------------------------------------------------- reset
-- Reset leaves every macro word unknown and sends the start-up sweep
startstate "reset"
begin
  head := HEAD_EMPTY;
  feeder := FEEDER_STARTUP;
  generation := 0;
  undefine triangles;
  triangleCount := 0;
  stopped := false;

  backendCredits := 0;
  for g : Generation do
    backendPending[g] := false;
  end;

  undefine queue;
  queueCount := 0;
  creditsReturning := 0;
  startupCredits := CREDITS;
  distributor := DIST_STARTUP;
  clearStart := false;
  clearDone := false;

  for b : BinIndex do
    controller[b] := FC_IDLE;
    undefine controllerGen[b];
    fineWrite[b].valid := false;
    undefine fineWrite[b].generation;
    fineAck[b] := false;
    fineLevel[b] := UNKNOWN;
    coarseWrite[b].valid := false;
    undefine coarseWrite[b].generation;
    coarseLevel[b] := 0;
  end;
  sweep := SWEEP_COMMAND;
  coarseClear := false;
  levelGen := 0;
end;

-- ---------------------------------------------------------------- environment
rule "clipper sends triangle"
  !stopped & head = HEAD_EMPTY
==>
begin
  head := HEAD_TRIANGLE;
end;

rule "clipper sends clear"
  !stopped & head = HEAD_EMPTY & generation < MAX_CLEARS
  & (!EPOCH_RULE | clearAllowed())
==>
begin
  head := HEAD_CLEAR;
end;

rule "environment stops"
  !stopped
==>
begin
  stopped := true;
end;

-- Enabled only where nothing is left to do, so that the stuck-state check
-- reports every other dead end
rule "unit is quiescent"
  stopped & quiescent()
==>
begin
end;

-- ---------------------------------------------------------------- feeder
ruleset b : BinIndex do
  rule "feeder dispatches triangle"
    feeder = FEEDER_RUN & head = HEAD_TRIANGLE & triangleCount < VIEW_CREDITS
  ==>
  begin
    triangles[triangleCount].stage := TRI_COARSE;
    triangles[triangleCount].generation := generation;
    triangles[triangleCount].bin := b;
    triangleCount := triangleCount + 1;
    head := HEAD_EMPTY;
  end;
end;

-- The epoch advances as the clear leaves the feeder
rule "feeder starts clear"
  feeder = FEEDER_RUN & head = HEAD_CLEAR & tilesEmpty()
==>
begin
  generation := generation + 1;
  clearStart := true;
  feeder := FEEDER_CLEAR;
  head := HEAD_EMPTY;
end;

rule "feeder receives clear done"
  clearDone
==>
begin
  if feeder != FEEDER_CLEAR then
    error "clear done without a clear";
  end;
  clearDone := false;
  feeder := FEEDER_RUN;
end;

-- ---------------------------------------------------------------- tiles
ruleset i : TriangleIndex do
  rule "tile coarse test"
    i < triangleCount & triangles[i].stage = TRI_COARSE
  ==>
  begin
    assert coarseLevel[triangles[i].bin] = triangles[i].generation
      "coarse test sees a value from another clear";
    triangles[i].stage := TRI_FINE;
  end;

  rule "fine test round trip"
    i < triangleCount & triangles[i].stage = TRI_FINE
  ==>
  begin
    if sweep != SWEEP_IDLE then
      error "fine test during a sweep";
    end;
    assert fineLevel[triangles[i].bin] = triangles[i].generation
      "fine test sees a value from another clear";
    triangles[i].stage := TRI_MERGER;
  end;
end;

rule "bins port moves record"
  !stopped & triangleCount > 0 & triangles[0].stage = TRI_MERGER
==>
begin
  backendPending[triangles[0].generation] := true;
  popTriangle();
end;

ruleset b : BinIndex do
  rule "tile takes coarse write"
    coarseWrite[b].valid
  ==>
  begin
    assert coarseWrite[b].generation = levelGen
      "stale update written to the coarse level";
    coarseLevel[b] := coarseWrite[b].generation;
    if dispatchedEntry(b) < CREDITS then
      queue[dispatchedEntry(b)].coarseWritten := true;
      queue[dispatchedEntry(b)].coarseAck := true;
      completeEntry(dispatchedEntry(b));
    end;
    coarseWrite[b].valid := false;
    undefine coarseWrite[b].generation;
  end;
end;

rule "tiles take coarse clear"
  coarseClear
==>
begin
  for b : BinIndex do
    coarseLevel[b] := levelGen;
  end;
  coarseClear := false;
end;

-- ---------------------------------------------------------------- depth back-end
-- An update reaches the queue in the cycle after upd_valid, so no clear can
-- start and end while it is on the wire.
ruleset g : Generation; b : BinIndex do
  rule "back-end sends update"
    !stopped & backendPending[g] & backendCredits > 0
  ==>
  begin
    backendCredits := backendCredits - 1;
    if ARRIVAL_FILTER & epochOf(g) != epochOf(generation) then
      queue[queueCount].state := ENTRY_DROPPED;
    else
      queue[queueCount].state := ENTRY_WAITING;
    end;
    queue[queueCount].bin := b;
    queue[queueCount].generation := g;
    queue[queueCount].fineAck := false;
    queue[queueCount].coarseAck := false;
    queue[queueCount].fineWritten := false;
    queue[queueCount].coarseWritten := false;
    queueCount := queueCount + 1;
  end;
end;

ruleset g : Generation do
  rule "back-end has no more updates of a generation"
    backendPending[g]
  ==>
  begin
    backendPending[g] := false;
  end;
end;

rule "back-end receives credit"
  creditsReturning > 0
==>
begin
  creditsReturning := creditsReturning - 1;
  backendCredits := backendCredits + 1;
end;

-- ---------------------------------------------------------------- distributor
-- The oldest waiting entry is dropped or dispatched, and no entry passes it
ruleset i : QueueIndex do
  rule "distributor dispatches or drops"
    distributor = DIST_IDLE & i < queueCount & queue[i].state = ENTRY_WAITING
    & (forall j : QueueIndex do j < i -> queue[j].state != ENTRY_WAITING end)
    & (epochOf(queue[i].generation) != epochOf(generation)
       | dispatchedEntry(queue[i].bin) = CREDITS)
  ==>
  begin
    if epochOf(queue[i].generation) != epochOf(generation) then
      queue[i].state := ENTRY_DROPPED;
    else
      queue[i].state := ENTRY_DISPATCHED;
      fineWrite[queue[i].bin].valid := true;
      fineWrite[queue[i].bin].generation := queue[i].generation;
      coarseWrite[queue[i].bin].valid := true;
      coarseWrite[queue[i].bin].generation := queue[i].generation;
    end;
  end;
end;

-- Credits go back in acceptance order
rule "distributor returns credit"
  queueCount > 0
  & (queue[0].state = ENTRY_DONE | queue[0].state = ENTRY_DROPPED)
==>
begin
  assert queue[0].state = ENTRY_DROPPED
         | (queue[0].fineWritten & queue[0].coarseWritten)
    "credit returned before both writes";
  popQueue();
  creditsReturning := creditsReturning + 1;
end;

rule "distributor returns start-up credit"
  distributor != DIST_STARTUP & startupCredits > 0
==>
begin
  startupCredits := startupCredits - 1;
  creditsReturning := creditsReturning + 1;
end;

ruleset b : BinIndex do
  rule "distributor receives fine acknowledge"
    fineAck[b]
  ==>
  begin
    fineAck[b] := false;
    if dispatchedEntry(b) = CREDITS then
      error "fine acknowledge without an update";
    end;
    queue[dispatchedEntry(b)].fineAck := true;
    completeEntry(dispatchedEntry(b));
  end;
end;

rule "distributor receives clear start"
  clearStart
==>
begin
  clearStart := false;
  if distributor != DIST_IDLE then
    error "clear start while the distributor is busy";
  end;
  distributor := DIST_DRAIN;
end;

-- Dispatch of the view has stopped, and the updates in flight finish first
rule "distributor clears levels"
  distributor = DIST_DRAIN & !anyDispatched()
==>
begin
  levelGen := generation;
  coarseClear := true;
  sweep := SWEEP_COMMAND;
  distributor := DIST_WRITE;
end;

-- The coarse clear takes a few clocks and the sweep 256, so the clear ends
-- when both are done
rule "distributor ends clear"
  sweep = SWEEP_DONE & !coarseClear
  & (distributor = DIST_STARTUP | distributor = DIST_WRITE)
==>
begin
  if distributor = DIST_STARTUP then
    distributor := DIST_IDLE;
    feeder := FEEDER_RUN;
  else
    if CLEAR_END_FILTER then
      for i : QueueIndex do
        if i < queueCount & queue[i].state = ENTRY_WAITING
           & epochOf(queue[i].generation) != epochOf(generation) then
          queue[i].state := ENTRY_DROPPED;
        end;
      end;
    end;
    clearDone := true;
    distributor := DIST_IDLE;
  end;
  sweep := SWEEP_IDLE;
end;

-- ---------------------------------------------------------------- fine controllers
-- The read happens as the update is taken, and the merged word is written later
ruleset b : BinIndex do
  rule "fine controller takes update"
    fineWrite[b].valid
  ==>
  begin
    if controller[b] != FC_IDLE | sweep = SWEEP_RUN then
      error "update while the controller is busy";
    end;
    controller[b] := FC_MERGE;
    controllerGen[b] := fineWrite[b].generation;
    fineWrite[b].valid := false;
    undefine fineWrite[b].generation;
  end;

  rule "fine controller writes word"
    controller[b] = FC_MERGE
  ==>
  begin
    assert controllerGen[b] = levelGen "stale update written to the macro";
    fineLevel[b] := controllerGen[b];
    if dispatchedEntry(b) < CREDITS then
      queue[dispatchedEntry(b)].fineWritten := true;
    end;
    fineAck[b] := true;
    controller[b] := FC_IDLE;
    undefine controllerGen[b];
  end;
end;

rule "fine controllers take sweep"
  sweep = SWEEP_COMMAND
==>
begin
  sweep := SWEEP_RUN;
end;

rule "fine controllers end sweep"
  sweep = SWEEP_RUN
==>
begin
  for b : BinIndex do
    fineLevel[b] := levelGen;
  end;
  sweep := SWEEP_DONE;
end;

-- ---------------------------------------------------------------- invariants
invariant "credits are conserved"
  backendCredits + queueCount + creditsReturning + startupCredits = CREDITS;

invariant "no value older than the last clear"
  (distributor = DIST_IDLE | distributor = DIST_DRAIN)
  -> forall b : BinIndex do
       fineLevel[b] = levelGen & coarseLevel[b] = levelGen
     end;

invariant "updates to one bin written in acceptance order"
  forall i : QueueIndex do
    forall j : QueueIndex do
      (i < j & j < queueCount & queue[i].bin = queue[j].bin
       & queue[i].state != ENTRY_DROPPED)
      -> ((queue[j].fineWritten -> queue[i].fineWritten)
          & (queue[j].coarseWritten -> queue[i].coarseWritten))
    end
  end;
