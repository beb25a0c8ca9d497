-- ==========================================================================
-- ownership.m    Store ownership by links, crossbar and sequencer
-- ==========================================================================

-- ==========================================================================
-- Constants
-- ==========================================================================

const
  LINKS:          2;
  FRAMES:         32;
  WINDOWS:        4;     -- timer window number modulo 4
  START_STEP:     10;    -- fragments start in frame 0 or 10
  START_LAST:     10;
  DONE_FRAME:     11;
  SETTLED:        2;     -- an unaligned link counts as done from this frame
  DEADLINE:       29;
  CONFIG_GAP:     12;
  QUEUE_DEPTH:    4;
  QUEUE_HELD:     3;
  RESULT_MARGIN:  4;

  -- Drain steps in frames after the close, at LINES = 40 (one frame is
  -- 200 CLK cycles). The bitmap reads take their earliest frame, which is
  -- the tightest for the results. The end falls in the 28th or 29th frame
  -- depending on where the close fell inside its frame.
  BITMAP1:        12;    -- 12.80
  PACKET2:        14;    -- 14.48
  BITMAP2:        27;    -- 27.28
  END_FIRST:      28;    -- 28.96
  END_LAST:       29;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Link:       0..LINKS-1;
  Half:       0..1;
  Window:     0..WINDOWS-1;
  Frame:      0..FRAMES-1;
  Phase:      -1..2;            -- line card offset in frames, 2 is out of bound
  Mark:       0..4;             -- aligned: 1 slips; not aligned: frame-0 mark
                                -- at phase mark - 2
  Config:     0..8;             -- none, map write, soft reset bits 1 to 7
  Count:      0..4;
  Sequence:   0..2*WINDOWS-1;   -- window x 2 + packet
  Progress:   0..END_LAST;
  HalfState:  enum { Idle, Filling, Draining };
  TxState:    enum { TxIdle, TxPacket, TxDiscard };
  ResetStage: enum { NoReset, InReset, Released };

  LinkState: record
    aligned:  boolean;
    phase:    Phase;
    finished: boolean;
    active:   boolean;
    start:    0..START_LAST;
    landed:   Count;            -- samples written since the half opened
  end;

  HalfRecord: record
    state:    HalfState;
    window:   Window;
    valid:    array [Link] of boolean;
    drop:     array [Link] of boolean;
    earned:   array [Link] of boolean;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  frame:         Frame;
  window:        Window;
  slot:          0..2;          -- next in this frame: link 0, link 1
  links:         array [Link] of LinkState;
  halves:        array [Half] of HalfRecord;
  blockWait:     boolean;
  drainHalf:     Half;
  drainFrames:   Progress;
  queue:         0..QUEUE_DEPTH;
  resetStage:    ResetStage;
  resetTransmit: boolean;
  resetDatapath: boolean;
  resetTicked:   boolean;
  tx:            TxState;
  txSequence:    Sequence;
  started:       Sequence;      -- last packet the sequencer started
  engineLast:    Sequence;

-- ==========================================================================
-- Timing helpers
-- ==========================================================================

function InBound(phase: Phase): boolean;
begin
  return phase >= -1 & phase <= 1;
end;

function TimeAt(phase: Phase): 0..FRAMES*WINDOWS-1;
begin
  return (window * FRAMES + frame + FRAMES * WINDOWS - phase)
         % (FRAMES * WINDOWS);
end;

function LinkFrame(k: Link): Frame;
begin
  return TimeAt(links[k].phase) % FRAMES;
end;

function LinkWindow(k: Link): Window;
begin
  return TimeAt(links[k].phase) / FRAMES;
end;

function DatapathInReset(): boolean;
begin
  return resetStage = InReset & resetDatapath;
end;

function TransmitHeld(): boolean;
begin
  return resetStage != NoReset;
end;

function AnyDraining(): boolean;
begin
  return !isundefined(drainHalf);
end;

-- ==========================================================================
-- Engines
-- ==========================================================================

procedure EngineReceive(sequence: Sequence);
var step: Sequence;
begin
  if !isundefined(engineLast) then
    step := (sequence + 2 * WINDOWS - engineLast) % (2 * WINDOWS);
    if step = 0 then
      error "packet sent twice";
    end;
    assert step = 1 "engine missed a packet without a cut";
  end;
  engineLast := sequence;
end;

-- ==========================================================================
-- Transmitters, both ports in step
-- ==========================================================================

procedure SendFirst(sequence: Sequence);
begin
  if !isundefined(started) then
    if sequence = started then
      error "window sent twice";
    end;
    assert sequence = (started + 1) % (2 * WINDOWS) "packet out of window order";
  end;
  started := sequence;
  if TransmitHeld() then
    undefine engineLast;
    return;
  end;
  switch tx
  case TxIdle, TxDiscard:
    tx := TxPacket;
    txSequence := sequence;
  case TxPacket:
    error "packet start inside a packet";
  endswitch;
end;

procedure SendLast(sequence: Sequence);
begin
  if TransmitHeld() then
    return;
  end;
  switch tx
  case TxIdle:
    error "packet end outside a packet";
  case TxDiscard:
  case TxPacket:
    assert txSequence = sequence "packet end of another packet";
    EngineReceive(sequence);
    tx := TxIdle;
    undefine txSequence;
  endswitch;
end;

procedure CutPacket();
begin
  if tx = TxPacket then
    undefine engineLast;
  end;
  tx := TxDiscard;
  undefine txSequence;
end;

-- ==========================================================================
-- Crossbar
-- ==========================================================================

procedure WriteSample(k: Link; w: Window);
var h: Half;
begin
  if DatapathInReset() then
    return;
  end;
  h := w % 2;
  switch halves[h].state
  case Filling:
    assert halves[h].window = w "sample of another window in a filling half";
    links[k].landed := links[k].landed + 1;
  case Draining:
    halves[h].drop[k] := true;
  case Idle:
  endswitch;
end;

procedure WriteResult(k: Link; w: Window; good: boolean);
var h: Half;
begin
  if DatapathInReset() then
    return;
  end;
  h := w % 2;
  if halves[h].state = Idle then
    return;
  end;
  assert halves[h].window = w "result of another window";
  if halves[h].state = Draining then
    assert drainFrames <= RESULT_MARGIN "result too close to the bitmap";
  end;
  halves[h].valid[k] := good & !halves[h].drop[k];
  halves[h].earned[k] := good & links[k].landed = 4;
  if good then
    assert !halves[h].drop[k] & links[k].landed = 4
           "good fragment of an aligned link lost";
  end;
end;

function LinkDone(k: Link; w: Window): boolean;
var lw: Window;
begin
  if !links[k].aligned then
    return window != w | frame >= SETTLED;
  end;
  lw := LinkWindow(k);
  if lw = w then
    return LinkFrame(k) >= DONE_FRAME & links[k].finished;
  end;
  return lw = (w + 1) % WINDOWS;
end;

function Complete(h: Half): boolean;
begin
  for k: Link do
    if !LinkDone(k, halves[h].window) then
      return false;
    end;
  end;
  return true;
end;

function DeadlinePassed(h: Half): boolean;
begin
  return window != halves[h].window | frame >= DEADLINE;
end;

-- ==========================================================================
-- Sequencer
-- ==========================================================================

procedure CheckBitmap(h: Half);
begin
  for k: Link do
    assert !halves[h].valid[k] | halves[h].earned[k]
           "validity bit without its fragment";
  end;
end;

procedure ClearHalf(h: Half);
begin
  halves[h].state := Idle;
  undefine halves[h].window;
  undefine halves[h].valid;
  undefine halves[h].drop;
  undefine halves[h].earned;
end;

procedure StopDrain();
begin
  undefine drainHalf;
  undefine drainFrames;
end;

procedure Open(h: Half);
begin
  if halves[h].state != Idle then
    error "window lost although every link keeps to the format";
  end;
  halves[h].state := Filling;
  halves[h].window := window;
  for k: Link do
    halves[h].valid[k] := false;
    halves[h].drop[k] := false;
    halves[h].earned[k] := false;
    if links[k].active & LinkWindow(k) % 2 = h then
      links[k].landed := 0;
    end;
  end;
end;

procedure SuperframeStart();
begin
  if DatapathInReset() then
    return;
  end;
  if blockWait & window % 4 != 0 then
    return;
  end;
  blockWait := false;
  Open(window % 2);
end;

procedure Settle();
var ready: array [Half] of boolean;
begin
  if !AnyDraining() then
    queue := 0;
  end;
  if DatapathInReset() then
    return;
  end;
  for h: Half do
    ready[h] := halves[h].state = Filling & !AnyDraining() & queue = 0
                & (Complete(h) | DeadlinePassed(h));
  end;
  if ready[0] & ready[1] then
    error "two halves ready to close";
  end;
  for h: Half do
    if ready[h] then
      halves[h].state := Draining;
      drainHalf := h;
      drainFrames := 0;
      SendFirst(halves[h].window * 2);
    end;
  end;
end;

-- ==========================================================================
-- Links
-- ==========================================================================

procedure DropFragment(k: Link);
begin
  links[k].active := false;
  undefine links[k].start;
  undefine links[k].landed;
end;

procedure LoseAlignment(k: Link);
begin
  links[k].aligned := false;
  undefine links[k].phase;
  undefine links[k].finished;
  DropFragment(k);
end;

function MarkNow(mark: Mark): boolean;
begin
  return TimeAt(mark - 2) = 0;
end;

procedure LinkTimeslot(k: Link; choice: boolean; mark: Mark);
var lf: Frame;
    lw: Window;
    nibble: 0..FRAMES-1;
begin
  -- alignment
  if links[k].aligned then
    if mark != 0 then
      LoseAlignment(k);
      return;
    end;
  else
    if mark = 0 | !MarkNow(mark) | !InBound(mark - 2) then
      return;
    end;
    links[k].aligned := true;
    links[k].phase := mark - 2;
  end;
  lf := LinkFrame(k);
  lw := LinkWindow(k);
  if lf = 0 then
    links[k].finished := false;
  end;

  -- fragment start
  if !links[k].active then
    if !links[k].finished & lf % START_STEP = 0 & lf <= START_LAST then
      if choice then
        links[k].active := true;
        links[k].start := lf;
        links[k].landed := 0;
      elsif lf = START_LAST then
        links[k].finished := true;
      end;
    end;
    return;
  end;

  -- samples and result
  nibble := lf - links[k].start;
  if nibble = 5 | nibble = 9 | nibble = 13 | nibble = 17 then
    WriteSample(k, lw);
    if nibble = 17 then
      links[k].finished := true;
    end;
  elsif nibble = 21 then
    WriteResult(k, lw, choice);
    DropFragment(k);
  end;
end;

-- ==========================================================================
-- Soft reset
-- ==========================================================================

-- The 64-cycle sequence is a third of a frame, so the resets of every
-- selected domain take effect at the write, and only the transmitter holds
-- and the datapath reset itself span the following steps.
procedure SoftReset(receive: boolean; transmit: boolean; datapath: boolean);
begin
  if receive then
    for k: Link do
      LoseAlignment(k);
    end;
  end;
  if datapath then
    for h: Half do
      ClearHalf(h);
    end;
    StopDrain();
    blockWait := true;
    undefine started;
    undefine engineLast;
  end;
  if transmit | datapath then
    resetStage := InReset;
    resetTransmit := transmit;
    resetDatapath := datapath;
    resetTicked := false;
    CutPacket();
  end;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "power-up"
begin
  frame := FRAMES - 1;
  window := WINDOWS - 1;
  slot := 0;
  for k: Link do
    LoseAlignment(k);
  end;
  for h: Half do
    ClearHalf(h);
  end;
  blockWait := false;
  StopDrain();
  queue := 0;
  resetStage := NoReset;
  undefine resetTransmit;
  undefine resetDatapath;
  undefine resetTicked;
  tx := TxIdle;
  undefine txSequence;
  undefine started;
  undefine engineLast;
end;

-- ==========================================================================
-- Frame timer and drain steps
-- ==========================================================================

rule "frame tick"
  slot = 0 & !(AnyDraining() & drainFrames >= END_LAST)
  & (resetStage = NoReset | !resetTicked)
==>
begin
  frame := (frame + 1) % FRAMES;
  if frame = 0 then
    window := (window + 1) % WINDOWS;
  end;
  if resetStage != NoReset then
    resetTicked := true;
  end;

  -- drain steps
  if AnyDraining() then
    drainFrames := drainFrames + 1;
    if drainFrames = BITMAP1 | drainFrames = BITMAP2 then
      CheckBitmap(drainHalf);
    elsif drainFrames = PACKET2 then
      SendLast(halves[drainHalf].window * 2);
      SendFirst(halves[drainHalf].window * 2 + 1);
    end;
  end;

  if frame = 0 then
    SuperframeStart();
  end;
  slot := 1;
  Settle();
end;

rule "drain end"
  AnyDraining() & drainFrames >= END_FIRST
==>
begin
  SendLast(halves[drainHalf].window * 2 + 1);
  ClearHalf(drainHalf);
  StopDrain();
  Settle();
end;

-- ==========================================================================
-- Timeslots
-- ==========================================================================

-- The choice starts a fragment at a start frame and makes the result good
-- at nibble 21. The mark makes an aligned line card slip, or gives an
-- unaligned one its frame-0 mark at phase mark - 2.
--
-- Configuration packets commit in timeslot 0 of link 0. Map writes are at
-- least a packet (12 frames) apart, so the n-th write of a drain comes no
-- earlier than 12 (n - 1) frames into it, which is all the queue depends on.
ruleset choice: boolean; mark: Mark; config: Config do
  rule "link 0 timeslot"
    slot = 1
    & (mark = 0 | (links[0].aligned ? mark = 1 : MarkNow(mark)))
    & (config = 0 | links[0].aligned)
    & (config != 1 | !AnyDraining() | drainFrames >= CONFIG_GAP * queue)
    & (config <= 1 | resetStage = NoReset)
  ==>
  var bits: 1..7;
  begin
    slot := 2;
    if config = 1 then
      queue := queue + 1;
      assert queue <= QUEUE_HELD "map queue holds more than three writes";
    elsif config > 1 then
      bits := config - 1;
      SoftReset(bits % 2 = 1, bits / 2 % 2 = 1, bits / 4 = 1);
    end;
    if config = 0 | config = 1 | bits % 2 = 0 then
      LinkTimeslot(0, choice, mark);
    end;
    Settle();
  end;
end;

ruleset choice: boolean; mark: Mark do
  rule "link 1 timeslot"
    slot = 2
    & (mark = 0 | (links[1].aligned ? mark = 1 : MarkNow(mark)))
  ==>
  begin
    slot := 0;
    LinkTimeslot(1, choice, mark);
    Settle();
  end;
end;

-- ==========================================================================
-- Reset sequence steps
-- ==========================================================================

rule "reset released"
  resetStage = InReset
==>
begin
  resetStage := Released;
  Settle();
end;

rule "holds removed"
  resetStage = Released
==>
begin
  resetStage := NoReset;
  undefine resetTransmit;
  undefine resetDatapath;
  undefine resetTicked;
  Settle();
end;
