-- ------------------------------------------------------------------
-- pipeline.m: source slice steering and copy check, per cycle
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  STRIPES : 2;
  ENTRIES : 2;

  -- planted faults, 0 for none:
  --   1 DR-01, first check in the cycle the lock is set
  --   2 DR-02, held request keeps its first decision
  --   3 check waits on a write held in the steer stage
  FAULT   : 0;

type
  Stripe      : 0..STRIPES-1;
  Count       : 0..STRIPES;
  Entry       : 0..ENTRIES-1;
  EntryOrNone : 0..ENTRIES;
  HostChoice  : 0..2*STRIPES;
  Location    : enum { Old, New };
  CopyState   : enum { Idle, Locked, Cleared, Issued };

  -- location is set in the output register, and in the steer register only
  -- by the DR-02 fault. waited marks a write that was held on a lock.
  Request : record
    valid      : boolean;
    write      : boolean;
    stripe     : Stripe;
    mustSeeNew : boolean;
    waited     : boolean;
    location   : Location;
    entry      : Entry;
  end;

  TrackerEntry : record
    valid    : boolean;
    stripe   : Stripe;
    issued   : boolean;
    location : Location;
  end;

var
  -- steering pipeline
  capture    : Request;
  decode     : Request;
  steer      : Request;
  output     : Request;

  -- hazard tracker
  tracker    : array [Entry] of TrackerEntry;

  -- move state
  pointer    : Count;
  copyHead   : Count;
  copy       : array [Stripe] of CopyState;

  -- sequencer pointer, which counts stripes whose copy has landed
  sequencerPointer : Count;

  -- host writes to the old location not yet completed
  oldPending : array [Stripe] of 0..ENTRIES;

  -- a host write to the new location has completed
  newWritten : array [Stripe] of boolean;

-- ------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------

procedure clearRequest(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

function trackerFull() : boolean;
begin
  return forall e : Entry do tracker[e].valid end;
end;

function trackerMatch(s : Stripe) : boolean;
begin
  if FAULT = 3 & steer.valid & steer.write & steer.stripe = s then
    return true;
  end;
  return exists e : Entry do tracker[e].valid & tracker[e].stripe = s end;
end;

function firstFree() : Entry;
begin
  for e : Entry do
    if !tracker[e].valid then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

-- Stripe commands leave in stripe order, so only the lowest stripe in each
-- state is served.
function firstIn(state : CopyState) : Count;
begin
  for s : Stripe do
    if copy[s] = state then
      return s;
    end;
  end;
  return STRIPES;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "move descriptor taken, pointer at 0"
begin
  clearRequest(capture);
  clearRequest(decode);
  clearRequest(steer);
  clearRequest(output);
  for e : Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  pointer := 0;
  copyHead := 0;
  sequencerPointer := 0;
  for s : Stripe do
    copy[s] := Idle;
    oldPending[s] := 0;
    newWritten[s] := false;
  end;
end;

-- ------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------

-- Inputs of the cycle:
--   host           0 none, 1..STRIPES a read, STRIPES+1.. a write
--   ready          chan_req_ready
--   completion     a host write completion for that entry, ENTRIES for none
--   readCommand    READ for the stripe at the copy head
--   pointerStrobe  move_ptr strobe, one stripe further
--   copyDone       DONE of the stripe at the sequencer pointer
ruleset host : HostChoice; ready : boolean; completion : EntryOrNone;
        readCommand : boolean; pointerStrobe : boolean; copyDone : boolean do
  rule "cycle"
    (completion < ENTRIES
       -> tracker[completion].valid & tracker[completion].issued)
    & (readCommand -> copyHead < STRIPES)
    & (pointerStrobe -> pointer < sequencerPointer)
    & (copyDone -> sequencerPointer < STRIPES
                   & copy[sequencerPointer] = Issued)
  ==>
  var
    nextCapture  : Request;
    nextDecode   : Request;
    nextSteer    : Request;
    nextOutput   : Request;
    nextTracker  : array [Entry] of TrackerEntry;
    nextCopy     : array [Stripe] of CopyState;
    outputFree   : boolean;
    steerHeld    : boolean;
    steerFree    : boolean;
    decodeMoves  : boolean;
    captureMoves : boolean;
    location     : Location;
    command      : Count;
    checked      : Count;
    s            : Stripe;
    e            : Entry;
  begin
    nextCapture := capture;
    nextDecode := decode;
    nextSteer := steer;
    nextOutput := output;
    nextTracker := tracker;
    nextCopy := copy;

    -- racing cases that must be reached
    cover "write in the steer stage in the cycle its lock is set"
      readCommand & steer.valid & steer.write & steer.stripe = copyHead;
    cover "write in the steer stage in the cycle the pointer passes it"
      pointerStrobe & steer.valid & steer.write & steer.stripe = pointer;
    cover "write held on a full tracker"
      steer.valid & steer.write & trackerFull()
      & !(pointer <= steer.stripe & steer.stripe < copyHead);
    cover "completion in the cycle its stripe is checked"
      completion < ENTRIES & firstIn(Locked) < STRIPES
      & tracker[completion].stripe = firstIn(Locked);
    cover "stripe read takes the port from a waiting request"
      ready & firstIn(Cleared) < STRIPES & output.valid;
    cover "read of a locked stripe leaves for the old location"
      ready & firstIn(Cleared) = STRIPES & output.valid & !output.write
      & pointer <= output.stripe & output.stripe < copyHead;

    -- channel port, stripe commands first
    outputFree := !output.valid;
    command := firstIn(Cleared);
    if ready & command < STRIPES then
      assert oldPending[command] = 0
        "stripe read issued with a host write to the old location outstanding";
      nextCopy[command] := Issued;
    elsif ready & output.valid then
      s := output.stripe;
      if output.write then
        nextTracker[output.entry].issued := true;
        if output.location = Old then
          assert copy[s] != Issued
            "host write leaves for the old location after the stripe read";
        else
          assert sequencerPointer > s
            "host write leaves for the new location before the copy landed";
        end;
      else
        if output.location = Old then
          assert !output.mustSeeNew
            "host read of the old location misses a completed write";
        else
          assert sequencerPointer > s
            "host read of the new location before the copy landed";
        end;
      end;
      clearRequest(nextOutput);
      outputFree := true;
    end;

    -- steer stage
    steerHeld := false;
    if steer.valid then
      s := steer.stripe;
      if FAULT = 2 & !isundefined(steer.location) then
        location := steer.location;
      elsif s < pointer then
        location := New;
      else
        location := Old;
      end;

      if steer.write & pointer <= s & s < copyHead then
        steerHeld := true;
      end;
      if steer.write & trackerFull() then
        steerHeld := true;
      end;
      if !outputFree then
        steerHeld := true;
      end;

      if steerHeld then
        if FAULT = 2 then
          nextSteer.location := location;
        end;
        if steer.write & pointer <= s & s < copyHead then
          nextSteer.waited := true;
        end;
      else
        cover "held write leaves for the new location"
          steer.write & steer.waited & location = New;
        nextOutput := steer;
        undefine nextOutput.waited;
        nextOutput.location := location;
        if steer.write then
          e := firstFree();
          nextTracker[e].valid := true;
          nextTracker[e].stripe := s;
          nextTracker[e].issued := false;
          nextTracker[e].location := location;
          nextOutput.entry := e;
          if location = Old then
            assert copy[s] != Issued
              "host write steered to the old location after the stripe read";
            oldPending[s] := oldPending[s] + 1;
          else
            assert sequencerPointer > s
              "host write steered to the new location before the copy landed";
          end;
        end;
      end;
    end;
    steerFree := !steer.valid | !steerHeld;

    -- decode and capture advance
    decodeMoves := decode.valid & steerFree;
    if decodeMoves then
      nextSteer := decode;
    elsif steerFree then
      clearRequest(nextSteer);
    end;

    captureMoves := capture.valid & (!decode.valid | decodeMoves);
    if captureMoves then
      nextDecode := capture;
    elsif !decode.valid | decodeMoves then
      clearRequest(nextDecode);
    end;

    if host > 0 & (!capture.valid | captureMoves) then
      clearRequest(nextCapture);
      nextCapture.valid := true;
      if host <= STRIPES then
        nextCapture.write := false;
        nextCapture.stripe := host - 1;
        nextCapture.mustSeeNew := newWritten[host - 1];
      else
        nextCapture.write := true;
        nextCapture.stripe := host - STRIPES - 1;
        nextCapture.waited := false;
      end;
    elsif captureMoves then
      clearRequest(nextCapture);
    end;

    -- write completion frees its entry at the end of the cycle
    if completion < ENTRIES then
      s := tracker[completion].stripe;
      if tracker[completion].location = Old then
        oldPending[s] := oldPending[s] - 1;
      else
        newWritten[s] := true;
      end;
      undefine nextTracker[completion];
      nextTracker[completion].valid := false;
    end;

    -- tracker check of the lowest locked stripe, against this cycle's entries
    checked := firstIn(Locked);
    if checked < STRIPES & !trackerMatch(checked) then
      nextCopy[checked] := Cleared;
    end;
    cover "check waits on a tracked write"
      checked < STRIPES & trackerMatch(checked);

    -- READ sets the lock at the end of the cycle
    if readCommand then
      nextCopy[copyHead] := Locked;
      if FAULT = 1 & checked = STRIPES & !trackerMatch(copyHead) then
        nextCopy[copyHead] := Cleared;
      end;
      copyHead := copyHead + 1;
    end;

    -- pointer broadcast and copy progress
    if pointerStrobe then
      pointer := pointer + 1;
    end;
    if copyDone then
      sequencerPointer := sequencerPointer + 1;
    end;

    capture := nextCapture;
    decode := nextDecode;
    steer := nextSteer;
    output := nextOutput;
    tracker := nextTracker;
    copy := nextCopy;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "pointer never passes the sequencer"
  pointer <= sequencerPointer;

invariant "locked range lies inside the copy"
  pointer <= copyHead;

liveness "move completes"
  pointer = STRIPES;

liveness "pipeline and tracker drain"
  !capture.valid & !decode.valid & !steer.valid & !output.valid
  & (forall e : Entry do !tracker[e].valid end);
