-- ------------------------------------------------------------------
-- messages.m: host write and stripe copy message model
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  STRIPES           : 2;
  WRITES_PER_STRIPE : 2;
  ENTRIES           : 2;
  BUFFERS           : 2;
  SLOTS             : 9;
  QUEUE_DEPTH       : 6;
  HOST_READS        : true;

  -- planted faults, 0 for none:
  --   1 pointer advances on every DONE
  --   2 buffer reused with its stripe write outstanding
  --   3 check waits on a write held in the steer stage
  --   4 sequencer drops a DONE that does not name its pointer
  FAULT             : 0;

type
  Stripe      : 0..STRIPES-1;
  Count       : 0..STRIPES;
  WriteId     : 0..STRIPES*WRITES_PER_STRIPE-1;
  Entry       : 0..ENTRIES-1;
  Buffer      : 0..BUFFERS-1;
  Depth       : 0..QUEUE_DEPTH;
  Location    : enum { Old, New };
  Data        : array [WriteId] of boolean;
  Slot        : 0..SLOTS-1;

-- ------------------------------------------------------------------
-- Channel fabric
-- ------------------------------------------------------------------

  MessageKind : enum { HostWrite, HostRead, HostWriteDone,
                       StripeRead, StripeReadData,
                       StripeWrite, StripeWriteDone };

  Message : record
    valid    : boolean;
    kind     : MessageKind;
    stripe   : Stripe;
    location : Location;
    id       : WriteId;
    entry    : Entry;
    buffer   : Buffer;
    data     : Data;
  end;

-- ------------------------------------------------------------------
-- Spine wires
-- ------------------------------------------------------------------

  CommandCode : enum { ReadCommand, StreamCommand };
  EventCode   : enum { Filled, Sent, Drained, Done };

  Command : record
    code   : CommandCode;
    stripe : Stripe;
  end;

  Event : record
    code   : EventCode;
    stripe : Stripe;
  end;

  CommandQueue : record
    count : Depth;
    item  : array [0..QUEUE_DEPTH-1] of Command;
  end;

  EventQueue : record
    count : Depth;
    item  : array [0..QUEUE_DEPTH-1] of Event;
  end;

  PointerQueue : record
    count : Depth;
    item  : array [0..QUEUE_DEPTH-1] of Count;
  end;

  BusBeat : record
    stripe : Stripe;
    data   : Data;
  end;

  BusQueue : record
    count : Depth;
    item  : array [0..QUEUE_DEPTH-1] of BusBeat;
  end;

-- ------------------------------------------------------------------
-- Slice state
-- ------------------------------------------------------------------

  Request : record
    valid    : boolean;
    write    : boolean;
    stripe   : Stripe;
    id       : WriteId;
    mustSee  : Data;
  end;

  TrackerEntry : record
    valid    : boolean;
    stripe   : Stripe;
    id       : WriteId;
  end;

  CopyState   : enum { Idle, Locked, Reading, Loaded, Streamed };
  BufferState : enum { Free, Busy, Full };

  StripeBuffer : record
    state  : BufferState;
    stripe : Stripe;
    data   : Data;
  end;

  PendingWrite : record
    valid  : boolean;
    stripe : Stripe;
  end;

  WriteState : enum { Unissued, Accepted, Issued, Applied, Completed };

var
  -- fabric and memory
  fabric        : array [Slot] of Message;
  memory        : array [Location] of array [Stripe] of Data;

  -- spine
  commands      : CommandQueue;
  pointers      : PointerQueue;
  sourceEvents  : EventQueue;
  destinationEvents    : EventQueue;
  bus           : BusQueue;

  -- host
  writeState    : array [WriteId] of WriteState;
  readPending   : boolean;

  -- source slice
  pointer       : Count;
  copyHead      : Count;
  steer         : Request;
  tracker       : array [Entry] of TrackerEntry;
  copy          : array [Stripe] of CopyState;
  sourceBuffer  : array [Buffer] of StripeBuffer;

  -- destination slice
  destinationBuffer    : array [Buffer] of StripeBuffer;
  pending       : array [Buffer] of array [0..1] of PendingWrite;

  -- sequencer
  readNext      : Count;
  streamNext    : Count;
  sequencerPointer    : Count;
  credits       : 0..BUFFERS;
  filled        : array [Stripe] of boolean;
  done          : array [Stripe] of boolean;

  -- copy landed at the new location
  landed        : array [Stripe] of boolean;

-- ------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------

function stripeOf(id : WriteId) : Stripe;
begin
  return id / WRITES_PER_STRIPE;
end;

function owner(s : Stripe) : Location;
begin
  if s < pointer then
    return New;
  end;
  return Old;
end;

function locked(s : Stripe) : boolean;
begin
  return pointer <= s & s < copyHead;
end;

function trackerMatch(s : Stripe) : boolean;
begin
  if FAULT = 3 & steer.valid & steer.write & steer.stripe = s then
    return true;
  end;
  return exists e : Entry do tracker[e].valid & tracker[e].stripe = s end;
end;

function trackerFull() : boolean;
begin
  return forall e : Entry do tracker[e].valid end;
end;

function inOrder(s : Stripe) : boolean;
begin
  if s = 0 then
    return true;
  end;
  return copy[s-1] != Locked;
end;

procedure clearData(var d : Data);
begin
  for i : WriteId do
    d[i] := false;
  end;
end;

-- The fabric is a bag. Messages are kept sorted by key, valid ones first,
-- so that two orders of the same messages are one state. This replaces
-- symmetry reduction over a scalarset, which ran about a hundred times slower.
function key(m : Message) : 0..65535;
var
  k : 0..65535;
begin
  if !m.valid then
    return 65535;
  end;
  k := 0;
  switch m.kind
  case HostWrite:       k := 0;
  case HostRead:        k := 1;
  case HostWriteDone:   k := 2;
  case StripeRead:      k := 3;
  case StripeReadData:  k := 4;
  case StripeWrite:     k := 5;
  case StripeWriteDone: k := 6;
  end;
  k := k * STRIPES;
  if !isundefined(m.stripe) then
    k := k + m.stripe;
  end;
  k := k * 2;
  if !isundefined(m.location) & m.location = New then
    k := k + 1;
  end;
  k := k * STRIPES * WRITES_PER_STRIPE;
  if !isundefined(m.id) then
    k := k + m.id;
  end;
  k := k * ENTRIES;
  if !isundefined(m.entry) then
    k := k + m.entry;
  end;
  k := k * BUFFERS;
  if !isundefined(m.buffer) then
    k := k + m.buffer;
  end;
  for i : WriteId do
    k := k * 2;
    if !isundefined(m.data[i]) & m.data[i] then
      k := k + 1;
    end;
  end;
  return k;
end;

procedure send(m : Message);
var
  item   : Message;
  moving : boolean;
begin
  assert !fabric[SLOTS-1].valid "fabric capacity exceeded";
  item := m;
  item.valid := true;
  moving := true;
  for s := SLOTS-1 to 1 by -1 do
    if moving & key(fabric[s-1]) > key(item) then
      fabric[s] := fabric[s-1];
    elsif moving then
      fabric[s] := item;
      moving := false;
    end;
  end;
  if moving then
    fabric[0] := item;
  end;
end;

procedure consume(s : Slot);
begin
  for i := 0 to SLOTS-2 do
    if i >= s then
      fabric[i] := fabric[i+1];
    end;
  end;
  undefine fabric[SLOTS-1];
  fabric[SLOTS-1].valid := false;
end;

procedure pushCommand(code : CommandCode; s : Stripe);
begin
  assert commands.count < QUEUE_DEPTH "command queue overflow";
  commands.item[commands.count].code := code;
  commands.item[commands.count].stripe := s;
  commands.count := commands.count + 1;
end;

procedure pushSourceEvent(code : EventCode; s : Stripe);
begin
  assert sourceEvents.count < QUEUE_DEPTH "source event queue overflow";
  sourceEvents.item[sourceEvents.count].code := code;
  sourceEvents.item[sourceEvents.count].stripe := s;
  sourceEvents.count := sourceEvents.count + 1;
end;

procedure pushDestinationEvent(code : EventCode; s : Stripe);
begin
  assert destinationEvents.count < QUEUE_DEPTH "destination event queue overflow";
  destinationEvents.item[destinationEvents.count].code := code;
  destinationEvents.item[destinationEvents.count].stripe := s;
  destinationEvents.count := destinationEvents.count + 1;
end;

procedure popCommand();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < commands.count then
      commands.item[i] := commands.item[i+1];
    end;
  end;
  undefine commands.item[commands.count - 1];
  commands.count := commands.count - 1;
end;

procedure popSourceEvent();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < sourceEvents.count then
      sourceEvents.item[i] := sourceEvents.item[i+1];
    end;
  end;
  undefine sourceEvents.item[sourceEvents.count - 1];
  sourceEvents.count := sourceEvents.count - 1;
end;

procedure popDestinationEvent();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < destinationEvents.count then
      destinationEvents.item[i] := destinationEvents.item[i+1];
    end;
  end;
  undefine destinationEvents.item[destinationEvents.count - 1];
  destinationEvents.count := destinationEvents.count - 1;
end;

procedure popPointer();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < pointers.count then
      pointers.item[i] := pointers.item[i+1];
    end;
  end;
  undefine pointers.item[pointers.count - 1];
  pointers.count := pointers.count - 1;
end;

procedure popBus();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < bus.count then
      bus.item[i] := bus.item[i+1];
    end;
  end;
  undefine bus.item[bus.count - 1];
  bus.count := bus.count - 1;
end;

procedure broadcastPointer();
begin
  assert pointers.count < QUEUE_DEPTH "pointer queue overflow";
  pointers.item[pointers.count] := sequencerPointer;
  pointers.count := pointers.count + 1;
end;

procedure freeBuffer(var b : StripeBuffer);
begin
  undefine b;
  b.state := Free;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "move descriptor taken, pointer at 0"
begin
  for s : Slot do
    undefine fabric[s];
    fabric[s].valid := false;
  end;
  for l : Location do
    for s : Stripe do
      clearData(memory[l][s]);
    end;
  end;

  undefine commands;
  commands.count := 0;
  undefine pointers;
  pointers.count := 0;
  undefine sourceEvents;
  sourceEvents.count := 0;
  undefine destinationEvents;
  destinationEvents.count := 0;
  undefine bus;
  bus.count := 0;

  for i : WriteId do
    writeState[i] := Unissued;
  end;
  readPending := false;

  pointer := 0;
  copyHead := 0;
  undefine steer;
  steer.valid := false;
  for e : Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  for s : Stripe do
    copy[s] := Idle;
    filled[s] := false;
    done[s] := false;
    landed[s] := false;
  end;
  for b : Buffer do
    freeBuffer(sourceBuffer[b]);
    freeBuffer(destinationBuffer[b]);
    for d : 0..1 do
      undefine pending[b][d];
      pending[b][d].valid := false;
    end;
  end;

  readNext := 0;
  streamNext := 0;
  sequencerPointer := 0;
  credits := BUFFERS;
end;

-- ------------------------------------------------------------------
-- Host and ingress
-- ------------------------------------------------------------------

ruleset i : WriteId do
  rule "host write accepted"
    !steer.valid & writeState[i] = Unissued
  ==>
  begin
    steer.valid := true;
    steer.write := true;
    steer.stripe := stripeOf(i);
    steer.id := i;
    undefine steer.mustSee;
    writeState[i] := Accepted;
  end;
end;

-- A read must return every write to its stripe that completed before it
-- was accepted.
ruleset s : Stripe do
  rule "host read accepted"
    HOST_READS & !steer.valid & !readPending
  ==>
  begin
    steer.valid := true;
    steer.write := false;
    steer.stripe := s;
    undefine steer.id;
    for i : WriteId do
      steer.mustSee[i] := stripeOf(i) = s & writeState[i] = Completed;
    end;
    readPending := true;
  end;
end;

-- ------------------------------------------------------------------
-- Steer stage
-- ------------------------------------------------------------------

-- A write to a locked stripe, or with no free entry, stays in the stage and
-- holds ingress. The rule is disabled until the pointer or tracker lets it go.
rule "steer read"
  steer.valid & !steer.write
==>
var
  m : Message;
begin
  undefine m;
  m.kind := HostRead;
  m.stripe := steer.stripe;
  m.location := owner(steer.stripe);
  m.data := steer.mustSee;
  send(m);
  undefine steer;
  steer.valid := false;
end;

rule "steer write"
  steer.valid & steer.write & !locked(steer.stripe) & !trackerFull()
==>
var
  m      : Message;
  placed : boolean;
begin
  undefine m;
  m.kind := HostWrite;
  m.stripe := steer.stripe;
  m.location := owner(steer.stripe);
  m.id := steer.id;

  placed := false;
  for e : Entry do
    if !placed & !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].stripe := steer.stripe;
      tracker[e].id := steer.id;
      m.entry := e;
      placed := true;
    end;
  end;

  send(m);
  writeState[steer.id] := Issued;
  undefine steer;
  steer.valid := false;
end;

-- ------------------------------------------------------------------
-- Channel controllers
-- ------------------------------------------------------------------

ruleset f : Slot do
  rule "controller takes host write"
    fabric[f].valid & fabric[f].kind = HostWrite
  ==>
  var
    m : Message;
  begin
    assert fabric[f].location = owner(fabric[f].stripe)
      "host write reaches a location that does not own the stripe";
    cover "one stripe takes writes at both locations"
      WRITES_PER_STRIPE = 1
      | fabric[f].location = New
      & exists j : WriteId do
          j != fabric[f].id & stripeOf(j) = fabric[f].stripe
          & memory[Old][fabric[f].stripe][j]
        end;
    memory[fabric[f].location][fabric[f].stripe][fabric[f].id] := true;
    writeState[fabric[f].id] := Applied;

    undefine m;
    m.kind := HostWriteDone;
    m.entry := fabric[f].entry;
    m.id := fabric[f].id;
    consume(f);
    send(m);
  end;

  rule "controller takes host read"
    fabric[f].valid & fabric[f].kind = HostRead
  ==>
  begin
    for i : WriteId do
      assert !fabric[f].data[i] | memory[fabric[f].location][fabric[f].stripe][i]
        "host read misses a completed write";
    end;

    readPending := false;
    consume(f);
  end;

  rule "controller takes stripe read"
    fabric[f].valid & fabric[f].kind = StripeRead
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.kind := StripeReadData;
    m.stripe := fabric[f].stripe;
    m.buffer := fabric[f].buffer;
    m.data := memory[Old][fabric[f].stripe];
    consume(f);
    send(m);
  end;

  rule "controller takes stripe write"
    fabric[f].valid & fabric[f].kind = StripeWrite
  ==>
  var
    m : Message;
  begin
    for i : WriteId do
      assert fabric[f].data[i] | !memory[New][fabric[f].stripe][i]
        "stripe write overwrites a host write";
    end;
    memory[New][fabric[f].stripe] := fabric[f].data;
    landed[fabric[f].stripe] := true;

    undefine m;
    m.kind := StripeWriteDone;
    m.buffer := fabric[f].buffer;
    consume(f);
    send(m);
  end;
end;

-- ------------------------------------------------------------------
-- Source slice
-- ------------------------------------------------------------------

ruleset f : Slot do
  rule "source takes host write completion"
    fabric[f].valid & fabric[f].kind = HostWriteDone
  ==>
  begin
    assert tracker[fabric[f].entry].valid
      "unexpected completion for a free tracker entry";
    assert tracker[fabric[f].entry].id = fabric[f].id
      "completion does not match its tracker entry";
    writeState[fabric[f].id] := Completed;
    undefine tracker[fabric[f].entry];
    tracker[fabric[f].entry].valid := false;
    consume(f);
  end;

  rule "source takes stripe read data"
    fabric[f].valid & fabric[f].kind = StripeReadData
  ==>
  begin
    assert sourceBuffer[fabric[f].buffer].state = Busy
      "unexpected read data for a buffer with no read outstanding";
    assert sourceBuffer[fabric[f].buffer].stripe = fabric[f].stripe
      "read data for another stripe";
    sourceBuffer[fabric[f].buffer].state := Full;
    sourceBuffer[fabric[f].buffer].data := fabric[f].data;
    copy[fabric[f].stripe] := Loaded;
    pushSourceEvent(Filled, fabric[f].stripe);
    consume(f);
  end;
end;

-- Stripe reads leave in stripe order, each after its check clears and into
-- any free buffer.
ruleset s : Stripe; b : Buffer do
  rule "source check clears, stripe read issued"
    copy[s] = Locked
    & inOrder(s)
    & !trackerMatch(s)
    & sourceBuffer[b].state = Free
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.kind := StripeRead;
    m.stripe := s;
    m.buffer := b;
    send(m);
    sourceBuffer[b].state := Busy;
    sourceBuffer[b].stripe := s;
    copy[s] := Reading;
  end;
end;

rule "source takes pointer"
  pointers.count > 0
==>
begin
  assert pointers.item[0] = pointer + 1 "unexpected pointer value";
  pointer := pointers.item[0];
  popPointer();
end;

-- ------------------------------------------------------------------
-- Stripe commands, broadcast to both slices
-- ------------------------------------------------------------------

-- The destination fills any free buffer. A STREAM with none is an error,
-- because the sequencer holds a credit for it.
ruleset d : Buffer do
  rule "slices take command"
    commands.count > 0
    & (commands.item[0].code = ReadCommand
       -> d = 0)
    & (commands.item[0].code = StreamCommand
       -> (destinationBuffer[d].state = Free
           | !exists b : Buffer do destinationBuffer[b].state = Free end))
  ==>
  var
    s     : Stripe;
    found : boolean;
  begin
    s := commands.item[0].stripe;

    if commands.item[0].code = ReadCommand then
      assert copy[s] = Idle & copyHead = s "unexpected READ";
      copyHead := s + 1;
      copy[s] := Locked;
    else
      -- source streams its buffer
      assert copy[s] = Loaded "unexpected STREAM at the source";
      found := false;
      for b : Buffer do
        if !found & sourceBuffer[b].state = Full & sourceBuffer[b].stripe = s then
          assert bus.count < QUEUE_DEPTH "copy bus overflow";
          bus.item[bus.count].stripe := s;
          bus.item[bus.count].data := sourceBuffer[b].data;
          bus.count := bus.count + 1;
          freeBuffer(sourceBuffer[b]);
          found := true;
        end;
      end;
      copy[s] := Streamed;
      pushSourceEvent(Sent, s);

      -- destination claims a buffer
      assert destinationBuffer[d].state = Free "unexpected STREAM with no free destination buffer";
      destinationBuffer[d].state := Busy;
      destinationBuffer[d].stripe := s;
    end;

    popCommand();
  end;
end;

-- ------------------------------------------------------------------
-- Destination slice
-- ------------------------------------------------------------------

rule "destination fills from copy bus"
  bus.count > 0
==>
var
  found : boolean;
begin
  found := false;
  for b : Buffer do
    if !found & destinationBuffer[b].state = Busy & destinationBuffer[b].stripe = bus.item[0].stripe then
      destinationBuffer[b].state := Full;
      destinationBuffer[b].data := bus.item[0].data;
      found := true;
    end;
  end;
  assert found "unexpected copy bus data";
  popBus();
end;

-- The credit returns when the buffer has drained to copy write data. The
-- buffer's next stripe write waits for the completion of its previous one,
-- because the completion names only the buffer.
ruleset b : Buffer do
  rule "destination issues stripe write"
    destinationBuffer[b].state = Full
    & (!pending[b][0].valid | (FAULT = 2 & !pending[b][1].valid))
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.kind := StripeWrite;
    m.stripe := destinationBuffer[b].stripe;
    m.buffer := b;
    m.data := destinationBuffer[b].data;
    send(m);

    if !pending[b][0].valid then
      pending[b][0].valid := true;
      pending[b][0].stripe := destinationBuffer[b].stripe;
    else
      pending[b][1].valid := true;
      pending[b][1].stripe := destinationBuffer[b].stripe;
    end;

    freeBuffer(destinationBuffer[b]);
    pushDestinationEvent(Drained, m.stripe);
  end;
end;

ruleset f : Slot do
  rule "destination takes stripe write completion"
    fabric[f].valid & fabric[f].kind = StripeWriteDone
  ==>
  var
    b : Buffer;
  begin
    b := fabric[f].buffer;
    assert pending[b][0].valid "unexpected stripe write completion";
    pushDestinationEvent(Done, pending[b][0].stripe);
    pending[b][0] := pending[b][1];
    undefine pending[b][1];
    pending[b][1].valid := false;
    consume(f);
  end;
end;

-- ------------------------------------------------------------------
-- Sequencer
-- ------------------------------------------------------------------

rule "sequencer sends READ"
  readNext < STRIPES & readNext - streamNext < 2
==>
begin
  pushCommand(ReadCommand, readNext);
  readNext := readNext + 1;
end;

rule "sequencer sends STREAM"
  streamNext < readNext & filled[streamNext] & credits > 0
==>
begin
  pushCommand(StreamCommand, streamNext);
  credits := credits - 1;
  streamNext := streamNext + 1;
end;

rule "sequencer takes source event"
  sourceEvents.count > 0
==>
var
  s : Stripe;
begin
  s := sourceEvents.item[0].stripe;
  switch sourceEvents.item[0].code
  case Filled:
    assert s < readNext & s >= streamNext & !filled[s] "unexpected FILLED";
    filled[s] := true;
  case Sent:
    assert s < streamNext "unexpected SENT";
  else
    error "unexpected event from the source";
  end;
  popSourceEvent();
end;

-- Stripe write completions come back in any order, so DONE can arrive out of
-- order. The pointer only moves over a run of done stripes.
rule "sequencer takes destination event"
  destinationEvents.count > 0
==>
var
  s : Stripe;
begin
  s := destinationEvents.item[0].stripe;
  switch destinationEvents.item[0].code
  case Drained:
    assert credits < BUFFERS "unexpected DRAINED";
    credits := credits + 1;
  case Done:
    assert s < streamNext & s >= sequencerPointer & !done[s] "unexpected DONE";
    cover "DONE arrives out of order" s > sequencerPointer;
    if FAULT != 4 | s = sequencerPointer then
      done[s] := true;
    end;
    if FAULT = 1 then
      sequencerPointer := sequencerPointer + 1;
      broadcastPointer();
    else
      while sequencerPointer < STRIPES & done[sequencerPointer] do
        sequencerPointer := sequencerPointer + 1;
        broadcastPointer();
      end;
    end;
  else
    error "unexpected event from the destination";
  end;
  popDestinationEvent();
end;

-- ------------------------------------------------------------------
-- End of the move
-- ------------------------------------------------------------------

-- The finished state steps to itself, so that deadlock detection flags only
-- states that stop short of it.
rule "move finished"
  pointer = STRIPES
  & !steer.valid
  & !readPending
  & (forall i : WriteId do writeState[i] = Completed end)
  & (forall f : Slot do !fabric[f].valid end)
  & commands.count = 0 & pointers.count = 0
  & sourceEvents.count = 0 & destinationEvents.count = 0 & bus.count = 0
==>
begin
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

cover "write held on a lock"
  steer.valid & steer.write & locked(steer.stripe);

cover "check waits on an outstanding write"
  exists s : Stripe do copy[s] = Locked & inOrder(s) & trackerMatch(s) end;

cover "stripe write waits for the previous one of its buffer"
  exists b : Buffer do destinationBuffer[b].state = Full & pending[b][0].valid end;

cover "host read in flight to the old location after the copy landed"
  !HOST_READS
  | exists f : Slot do
      fabric[f].valid & fabric[f].kind = HostRead
      & fabric[f].location = Old & landed[fabric[f].stripe]
    end;

cover "READ waits for a stripe to stream"
  STRIPES <= 2 | (readNext < STRIPES & readNext - streamNext = 2);

invariant "ownership: host writes in flight target the owner"
  forall f : Slot do
    fabric[f].valid & fabric[f].kind = HostWrite
    -> fabric[f].location = owner(fabric[f].stripe)
  end;

invariant "ownership: the new location owns only copied stripes"
  forall s : Stripe do
    s < pointer -> landed[s]
  end;

invariant "data: every applied write is at the owner"
  forall i : WriteId do
    (writeState[i] = Applied | writeState[i] = Completed)
    -> memory[owner(stripeOf(i))][stripeOf(i)][i]
  end;

invariant "pointer never passes the sequencer"
  pointer <= sequencerPointer;

liveness "move completes"
  pointer = STRIPES;

liveness "ingress drains"
  !steer.valid;

liveness "every accepted write completes"
  forall i : WriteId do
    writeState[i] = Unissued | writeState[i] = Completed
  end;
