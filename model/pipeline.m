-- ==========================================================================
-- pipeline.m    Crossbar and sequencer pipeline, cycle by cycle
-- ==========================================================================

-- ==========================================================================
-- Constants
-- ==========================================================================

const
  LINKS:        2;
  TONES:        4;
  ENTRIES:      2;      -- logical lines, one line per link
  WINDOWS:      2;      -- window number modulo 2
  BLOCK:        2;      -- windows from one block start to the next
  QUEUE_DEPTH:  4;

  -- Packet slots at one line per link and one bitmap byte
  SAMPLES:      ENTRIES;
  FIRST_BITMAP: SAMPLES + 1;
  LAST_BITMAP:  SAMPLES + 1;
  EMPTY_SLOT:   LAST_BITMAP + 1;
  TAIL_SLOT:    LAST_BITMAP + 2;
  DRAIN_CYCLES: 4 + 8 * (EMPTY_SLOT + TAIL_SLOT + 1);

  -- Word contents: a sample is coded 1 + link x TONES + tone
  STALE:        0;      -- not written since its half opened
  ERASED:       LINKS * TONES + 1;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Link:      0..LINKS-1;
  Half:      0..1;
  Group:     0..1;
  Window:    0..WINDOWS-1;
  Tone:      0..TONES-1;
  Phase:     0..3;
  Entry:     0..ENTRIES-1;
  MapValue:  0..LINKS;          -- 0 disabled, else link + 1
  Content:   0..ERASED;
  Step:      0..7;
  Slot:      0..TAIL_SLOT;
  Sent:      0..TONES;
  Count:     0..QUEUE_DEPTH;
  Cycles:    0..DRAIN_CYCLES;
  BitIndex:  0..7;
  ToneIndex: 0..15;
  Stage:     enum { FrameEarly, FrameOpen, FrameLate, FrameDeadline };
  Event:     enum { Quiet, SampleOut, Result, SuperframeEnd, LoseAlign, Align };

  -- Receiver and unpacker of one link, abstracted to one line
  LinkState: record
    aligned: boolean;
    window:  Window;
    active:  boolean;
    sent:    Sent;
  end;

  -- Crossbar capture registers of one link
  Capture: record
    smpValid:  boolean;
    smpTone:   Tone;
    smpParity: Half;
    smpWindow: Window;          -- link window of the sample
    resValid:  boolean;
    resGood:   boolean;
    resParity: Half;
    aligned:   boolean;
    parity:    Half;
    done:      boolean;
  end;

  Access: record
    write:  boolean;
    link:   Link;
    tone:   Tone;
    data:   Content;
    window: Window;
  end;

  Bank: record
    input:    Access;           -- write or read, undefined when idle
    macroOut: Content;
    readReg:  Content;
  end;

  Crossbar: record
    capture:  array [Link] of Capture;
    valid:    array [Half] of array [Link] of boolean;
    drop:     array [Half] of array [Link] of boolean;
    fillDone: array [Half] of boolean;
  end;

  Lookup: record
    bitmap: boolean;
    entry:  Entry;
  end;

  Bit: record
    entry: Entry;
    value: boolean;
  end;

  MapEntry: record
    en:   boolean;
    link: Link;
    tag:  Lookup;
  end;

  Sequencer: record
    halfFilling:  array [Half] of boolean;
    draining:     array [Half] of boolean;
    halfClear:    array [Half] of boolean;
    windowOf:     array [Half] of Window;
    blockWait:    boolean;
    newestHalf:   Half;
    drainHalf:    Half;
    seqIdle:      boolean;
    step:         Step;
    slot:         Slot;
    packet:       0..1;

    toneIndex:    ToneIndex;
    tonePort0:    ToneIndex;
    tonePort1:    ToneIndex;

    mapIndex:     Entry;
    mapTag:       Lookup;
    bitmapRun:    boolean;
    entry:        MapEntry;

    readRequest:  Access;       -- rd_en and read_address
    readHalf:     Half;
    sampleBank:   Group;
    sampleKeep:   boolean;
    samplePort:   array [0..1] of Content;

    vqHalf:       Half;
    vq:           MapEntry;
    bitmap:       array [BitIndex] of Bit;
  end;

  QueueItem: record
    index: Entry;
    value: MapValue;
  end;

  Config: record
    queue:      array [0..QUEUE_DEPTH-1] of QueueItem;
    count:      Count;
    applyValid: boolean;
    apply:      QueueItem;
    lineMap:    array [Entry] of MapValue;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  -- Fixed at start: the CLK phase of each link's turn and its SRAM group
  turn:        array [Link] of Phase;
  group:       array [Link] of Group;

  -- Timer and links
  phase:       Phase;
  chipWindow:  Window;
  stage:       Stage;
  tmStart:     boolean;
  links:       array [Link] of LinkState;

  -- Datapath
  xbar:        Crossbar;
  banks:       array [Half] of array [Group] of Bank;
  seq:         Sequencer;
  cfg:         Config;

  -- Checks
  cells:       array [Half] of array [Link] of array [Tone] of Content;
  drainWindow: Window;        -- chip window at the close
  drainCycles: Cycles;
  sentGood:    array [Entry] of array [0..1] of boolean;
  lastWindow:  Window;        -- last packet header sent
  lastPacket:  0..1;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function WordOf(k: Link; t: Tone): Content;
begin
  return 1 + k * TONES + t;
end;

function NextWindow(w: Window): Window;
begin
  return (w + 1) % WINDOWS;
end;

-- A link in the window before the chip's is up to a frame late
function LinkLate(k: Link): boolean;
begin
  return links[k].window != chipWindow | stage = FrameLate
         | stage = FrameDeadline;
end;

function LinkDone(k: Link): boolean;
begin
  if !links[k].aligned then
    return true;
  end;
  return LinkLate(k) & (!links[k].active | links[k].sent = TONES);
end;

function Draining(): boolean;
begin
  return seq.draining[0] | seq.draining[1];
end;

function HalfIdle(h: Half): boolean;
begin
  return !seq.halfFilling[h] & !seq.draining[h];
end;

-- Cells are checked only while their half holds a window. After the
-- drain the half keeps old words, which count as stale.
procedure ForgetHalf(h: Half);
begin
  for k: Link do
    for t: Tone do
      cells[h][k][t] := STALE;
    end;
  end;
end;

procedure IdleBanks(h: Half);
begin
  for g: Group do
    undefine banks[h][g];
  end;
end;

-- ==========================================================================
-- Datapath reset
-- ==========================================================================

procedure ResetCrossbar();
begin
  for k: Link do
    xbar.capture[k].smpValid := false;
    undefine xbar.capture[k].smpTone;
    undefine xbar.capture[k].smpParity;
    undefine xbar.capture[k].smpWindow;
    xbar.capture[k].resValid := false;
    undefine xbar.capture[k].resGood;
    undefine xbar.capture[k].resParity;
    xbar.capture[k].aligned := false;
    xbar.capture[k].parity := 0;
    xbar.capture[k].done := false;
  end;
  for h: Half do
    for k: Link do
      xbar.valid[h][k] := false;
      xbar.drop[h][k] := false;
    end;
    xbar.fillDone[h] := false;
  end;
end;

procedure IdleDrain();
begin
  undefine seq.drainHalf;
  undefine seq.step;
  undefine seq.slot;
  undefine seq.packet;
  undefine seq.toneIndex;
  undefine seq.tonePort0;
  undefine seq.tonePort1;
  undefine seq.mapIndex;
  undefine seq.mapTag;
  seq.bitmapRun := false;
  undefine seq.entry;
  undefine seq.readRequest;
  undefine seq.readHalf;
  undefine seq.sampleBank;
  undefine seq.sampleKeep;
  undefine seq.samplePort;
  undefine seq.vqHalf;
  undefine seq.vq;
  undefine seq.bitmap;
  undefine drainWindow;
  undefine drainCycles;
  undefine sentGood;
end;

procedure ResetSequencer();
begin
  for h: Half do
    seq.halfFilling[h] := false;
    seq.draining[h] := false;
    seq.halfClear[h] := false;
    undefine seq.windowOf[h];
  end;
  seq.blockWait := true;
  undefine seq.newestHalf;
  seq.seqIdle := true;
  IdleDrain();
end;

procedure ResetDatapath();
begin
  ResetCrossbar();
  ResetSequencer();
  for h: Half do
    IdleBanks(h);
    ForgetHalf(h);
  end;
end;

-- ==========================================================================
-- Engines
-- ==========================================================================

-- Headers come in window order, packet 0 then packet 1. After a datapath
-- reset the engine has dropped the cut packet and the next header must be
-- packet 0 of a block start.
procedure CheckHeader(s: Sequencer; w: Window; p: 0..1);
begin
  if isundefined(lastWindow) then
    assert p = 0 "first packet after a reset is not packet 0";
    assert w % BLOCK = 0 "first window after a reset is no block start";
  elsif lastPacket = 0 then
    assert p = 1 & w = lastWindow "packet 0 not followed by its packet 1";
  else
    assert p = 0 & w = NextWindow(lastWindow) "window sent out of order";
  end;
  lastWindow := w;
  lastPacket := p;

  assert s.tonePort0 = 4 * (w % BLOCK) + 2 * p
         "port 0 header with the wrong tone-map entry";
  assert s.tonePort1 = 4 * (w % BLOCK) + 2 * p + 1
         "port 1 header with the wrong tone-map entry";
  for n: Entry do
    undefine sentGood[n];
  end;
end;

-- A disabled entry sends the erased word. An enabled one is good when it
-- carries the word written in this window for its link and tone.
procedure CheckSample(s: Sequencer; n: Entry; p: 0..1);
var entry: MapValue;
    expected: Content;
begin
  entry := cfg.lineMap[n];
  for port: 0..1 do
    if isundefined(s.samplePort[port]) then
      error "sample word taken before its read";
    end;
    if entry = 0 then
      assert s.samplePort[port] = ERASED "disabled line sent a stored word";
      sentGood[n][port] := false;
    else
      expected := WordOf(entry - 1, 2 * p + port);
      sentGood[n][port] := s.samplePort[port] = expected;
    end;
  end;
end;

-- A set bit vouches for both samples that its line sent in this packet
procedure CheckBitmap(s: Sequencer);
begin
  for n: Entry do
    if isundefined(s.bitmap[n].entry) then
      error "bitmap bit taken before its lookup";
    end;
    assert s.bitmap[n].entry = n "bitmap bit of another line";
    if s.bitmap[n].value then
      assert cfg.lineMap[n] != 0 "bitmap bit set for a disabled line";
      assert sentGood[n][0] & sentGood[n][1]
             "valid line sent a sample not written in this window";
    end;
  end;
end;

-- ==========================================================================
-- Clock edge
-- ==========================================================================

-- One CLK rising edge. Every register takes its next value from the values
-- before the edge, which are kept in the locals.
procedure Edge();
var x:           Crossbar;
    s:           Sequencer;
    b:           array [Half] of array [Group] of Bank;
    c:           Config;
    writeNow:    array [Half] of array [Group] of Access;
    sampleWrite: boolean;
    openHalf:    Half;
    sameWindow:  boolean;
    settled:     array [Half] of boolean;
    deadline:    array [Half] of boolean;
    complete:    array [Half] of boolean;
    ready:       array [Half] of boolean;
    openNow:     boolean;
    closeNow:    boolean;
    closeHalf:   Half;
    drainActive: boolean;
    wordEdge:    boolean;
    lastSlot:    boolean;
    drainEnd:    boolean;
    stepNext:    Step;
    slotNext:    Slot;
    packetNext:  0..1;
    halfNext:    Half;
    pending:     boolean;
    pop:         boolean;
    samplePeriod: boolean;
    age:         Cycles;
    entry:       MapValue;
    h:           Half;
begin
  x := xbar;
  s := seq;
  b := banks;
  c := cfg;
  undefine age;
  if !isundefined(drainCycles) then
    age := drainCycles;
  end;
  undefine writeNow;

  -- Configuration queue, in the control domain
  pending := c.count != 0 | c.applyValid;
  pop := s.seqIdle & c.count != 0;
  if c.applyValid then
    assert !Draining() "map write applied during a drain";
    cfg.lineMap[c.apply.index] := c.apply.value;
  end;
  cfg.applyValid := pop;
  if pop then
    cfg.apply := c.queue[0];
    for i: 0..QUEUE_DEPTH-2 do
      cfg.queue[i] := c.queue[i + 1];
    end;
    undefine cfg.queue[QUEUE_DEPTH-1];
    cfg.count := c.count - 1;
  else
    undefine cfg.apply;
  end;

  -- ------------------------------------------------------------------------
  -- Crossbar requests, validity and drop bits
  -- ------------------------------------------------------------------------

  for k: Link do
    if turn[k] = phase then
      alias cap: x.capture[k] do
        if cap.smpValid then
          h := cap.smpParity;
          sampleWrite := s.halfFilling[h];
          if sampleWrite then
            writeNow[h][group[k]].write := true;
            writeNow[h][group[k]].link := k;
            writeNow[h][group[k]].tone := cap.smpTone;
            writeNow[h][group[k]].data := WordOf(k, cap.smpTone);
            writeNow[h][group[k]].window := cap.smpWindow;
          elsif s.draining[h] then
            xbar.drop[h][k] := true;
          end;
        end;
        if cap.resValid then
          h := cap.resParity;
          if s.halfFilling[h] | s.draining[h] then
            xbar.valid[h][k] := cap.resGood & !x.drop[h][k];
          end;
        end;

        -- Consumed: the fields hold until the next capture, unused
        xbar.capture[k].smpValid := false;
        undefine xbar.capture[k].smpTone;
        undefine xbar.capture[k].smpParity;
        undefine xbar.capture[k].smpWindow;
        xbar.capture[k].resValid := false;
        undefine xbar.capture[k].resGood;
        undefine xbar.capture[k].resParity;
      end;
    end;
  end;

  -- A clear wins over a set in the same cycle
  for h2: Half do
    if s.halfClear[h2] then
      for k: Link do
        xbar.valid[h2][k] := false;
        xbar.drop[h2][k] := false;
      end;
      ForgetHalf(h2);
    end;
  end;

  -- Fill done follows the capture, after the turns of the last capture
  if phase = 0 then
    for h2: Half do
      xbar.fillDone[h2] := true;
      for k: Link do
        if x.capture[k].aligned
           & !(x.capture[k].done & x.capture[k].parity = h2) then
          xbar.fillDone[h2] := false;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Window states
  -- ------------------------------------------------------------------------

  openHalf := chipWindow % 2;
  for h2: Half do
    sameWindow := !isundefined(s.windowOf[h2]) & s.windowOf[h2] = chipWindow;
    deadline[h2] := !sameWindow | stage = FrameDeadline;
    settled[h2] := !sameWindow | stage != FrameEarly;
    complete[h2] := x.fillDone[h2] & settled[h2];
    ready[h2] := s.halfFilling[h2] & (complete[h2] | deadline[h2]);
  end;

  openNow := tmStart & !s.halfFilling[openHalf] & !s.draining[openHalf]
             & (!s.blockWait | chipWindow % BLOCK = 0);
  if tmStart & (!s.blockWait | chipWindow % BLOCK = 0) then
    assert openNow "window lost: its half is not idle at its superframe start";
  end;

  drainActive := s.draining[0] | s.draining[1];
  closeNow := (ready[0] | ready[1]) & !drainActive & !pending;
  if ready[0] & ready[1] then
    closeHalf := 1 - s.newestHalf;
  else
    closeHalf := ready[1] ? 1 : 0;
  end;

  -- ------------------------------------------------------------------------
  -- Drain counters
  -- ------------------------------------------------------------------------

  drainEnd := false;
  if closeNow then
    stepNext := phase % 2 = 0 ? 4 : 5;
    slotNext := 0;
    packetNext := 0;
    halfNext := closeHalf;
  elsif drainActive then
    wordEdge := s.step = 7;
    lastSlot := s.slot = (s.packet = 1 ? TAIL_SLOT : EMPTY_SLOT);
    stepNext := (s.step + 1) % 8;
    slotNext := s.slot;
    packetNext := s.packet;
    halfNext := s.drainHalf;
    if wordEdge then
      if !lastSlot then
        slotNext := s.slot + 1;
      elsif s.packet = 0 then
        slotNext := 0;
        packetNext := 1;
      else
        drainEnd := true;
      end;
    end;
  end;
  if !drainActive then
    wordEdge := false;
  end;

  -- ------------------------------------------------------------------------
  -- Window state registers
  -- ------------------------------------------------------------------------

  for h2: Half do
    seq.halfClear[h2] := false;
  end;

  if openNow then
    seq.halfFilling[openHalf] := true;
    seq.halfClear[openHalf] := true;
    seq.newestHalf := openHalf;
    seq.blockWait := false;
    seq.windowOf[openHalf] := chipWindow;
  end;

  if closeNow then
    seq.halfFilling[closeHalf] := false;
    seq.draining[closeHalf] := true;
    drainWindow := chipWindow;
    drainCycles := 0;
  elsif drainActive then
    drainCycles := drainCycles + 1;
    assert drainCycles <= DRAIN_CYCLES "drain does not end";
  end;

  seq.seqIdle := !closeNow & (!drainActive | drainEnd);

  -- ------------------------------------------------------------------------
  -- Header lookups
  -- ------------------------------------------------------------------------

  if closeNow | drainActive then
    if drainActive & s.slot = 0 & s.step = 5 then
      seq.tonePort0 := s.toneIndex;
    end;
    if drainActive & s.slot = 0 & s.step = 6 then
      seq.tonePort1 := s.toneIndex;
    end;
    seq.toneIndex := 4 * (s.windowOf[halfNext] % BLOCK) + 2 * packetNext
                     + (stepNext = 6 ? 1 : 0);
  end;

  -- ------------------------------------------------------------------------
  -- Line-map lookups
  -- ------------------------------------------------------------------------

  if drainActive then
    if wordEdge & s.slot < SAMPLES then
      seq.mapIndex := s.slot;
      seq.mapTag.bitmap := false;
      seq.mapTag.entry := s.slot;
    elsif s.slot = SAMPLES & s.step = 4 then
      seq.mapIndex := 0;
      seq.mapTag.bitmap := true;
      seq.mapTag.entry := 0;
      seq.bitmapRun := true;
    elsif s.bitmapRun then
      if s.mapIndex = ENTRIES - 1 then
        seq.bitmapRun := false;
        undefine seq.mapTag;
      else
        seq.mapIndex := s.mapIndex + 1;
        seq.mapTag.entry := s.mapIndex + 1;
      end;
    end;

    -- Map entry register
    if isundefined(s.mapIndex) then
      undefine seq.entry;
    else
      entry := c.lineMap[s.mapIndex];
      seq.entry.en := entry != 0;
      if entry = 0 then
        undefine seq.entry.link;
      else
        seq.entry.link := entry - 1;
      end;
      seq.entry.tag := s.mapTag;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- SRAM reads
  -- ------------------------------------------------------------------------

  if drainActive then
    samplePeriod := s.slot != 0 & s.slot <= SAMPLES;
    undefine seq.readRequest;
    if samplePeriod & (s.step = 1 | s.step = 2) then
      if isundefined(s.entry.tag.bitmap) then
        error "SRAM read from an unset map entry";
      end;
      assert !s.entry.tag.bitmap & s.entry.tag.entry = s.slot - 1
             "SRAM read for another line";
      seq.readHalf := s.drainHalf;
      seq.sampleKeep := s.entry.en;
      if s.entry.en then
        seq.sampleBank := group[s.entry.link];
        seq.readRequest.write := false;
        seq.readRequest.link := s.entry.link;
        seq.readRequest.tone := 2 * s.packet + (s.step = 2 ? 1 : 0);
      else
        undefine seq.sampleBank;
      end;
    end;

    -- The bank read registers hold their word until the next read
    for port: 0..1 do
      if samplePeriod & s.step = 5 + port then
        if !s.sampleKeep then
          seq.samplePort[port] := ERASED;
        elsif isundefined(b[s.readHalf][s.sampleBank].readReg) then
          error "sample taken from a bank with no read";
        else
          seq.samplePort[port] := b[s.readHalf][s.sampleBank].readReg;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Banks
  -- ------------------------------------------------------------------------

  for h2: Half do
    for g2: Group do
      alias bank: banks[h2][g2] do

        -- Macro. Its output is taken to count only in the cycle after
        -- the read, which the sequencer never needs to exceed.
        if isundefined(b[h2][g2].macroOut) then
          undefine bank.readReg;
        else
          bank.readReg := b[h2][g2].macroOut;
        end;
        undefine bank.macroOut;
        if !isundefined(b[h2][g2].input.write) then
          alias access: b[h2][g2].input do
            if access.write then
              -- A write requested in the last filling cycle reaches the
              -- macro in the first cycle of the drain, well before any read.
              if s.draining[h2] then
                assert age = 0 "SRAM write into a half being drained";
              else
                assert s.halfFilling[h2] "SRAM write into an idle half";
              end;
              assert access.window = s.windowOf[h2]
                     "sample of another window written into a filling half";
              cells[h2][access.link][access.tone] := access.data;
              undefine bank.macroOut;
            else
              assert !s.halfFilling[h2] "SRAM read of a half being written";
              assert s.draining[h2] "SRAM read of a half not draining";
              bank.macroOut := cells[h2][access.link][access.tone];
            end;
          end;
        end;

        -- Input register, write wins
        if !isundefined(writeNow[h2][g2].write) then
          bank.input := writeNow[h2][g2];
        elsif !isundefined(s.readRequest.write) & s.readHalf = h2
              & group[s.readRequest.link] = g2 then
          bank.input := s.readRequest;
        else
          undefine bank.input;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Validity bitmap
  -- ------------------------------------------------------------------------

  if drainActive then
    seq.vqHalf := s.drainHalf;
    seq.vq := s.entry;
    for i: BitIndex do
      if i < 7 then
        seq.bitmap[i] := s.bitmap[i + 1];
      end;
    end;
    undefine seq.bitmap[7];
    if !isundefined(s.vq.tag.bitmap) then
      if s.vq.tag.bitmap then
        seq.bitmap[7].entry := s.vq.tag.entry;
        seq.bitmap[7].value := false;
        if s.vq.en then
          seq.bitmap[7].value := x.valid[s.vqHalf][s.vq.link];
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Words to the transmitters
  -- ------------------------------------------------------------------------

  if wordEdge then
    assert phase % 2 = 0 "word handed over on a CLK2 rising edge";
    if s.slot = 0 then
      CheckHeader(s, s.windowOf[s.drainHalf], s.packet);
    elsif s.slot <= SAMPLES then
      CheckSample(s, s.slot - 1, s.packet);
      undefine seq.samplePort;
    elsif s.slot <= LAST_BITMAP then
      CheckBitmap(s);
      undefine seq.bitmap;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Drain registers
  -- ------------------------------------------------------------------------

  if closeNow then
    seq.step := stepNext;
    seq.slot := slotNext;
    seq.packet := packetNext;
    seq.drainHalf := halfNext;
    undefine seq.samplePort;
    undefine seq.bitmap;
  elsif drainEnd then
    seq.draining[s.drainHalf] := false;
    undefine seq.windowOf[s.drainHalf];
    ForgetHalf(s.drainHalf);
    IdleBanks(s.drainHalf);
    for k: Link do
      xbar.valid[s.drainHalf][k] := false;
      xbar.drop[s.drainHalf][k] := false;
    end;
    IdleDrain();
  elsif drainActive then
    seq.step := stepNext;
    seq.slot := slotNext;
    seq.packet := packetNext;
  end;
end;

-- ==========================================================================
-- Links
-- ==========================================================================

-- What the receiver may do in the CLK4 period that ends at this capture.
-- Samples may come in any cycle of their own window after its first two
-- frames, results from frame 11 until frame 1 of the next.
function Allowed(k: Link; e: Event): boolean;
var l: LinkState;
    same: boolean;
begin
  l := links[k];
  if e = Quiet then
    return true;
  elsif e = Align then
    return !l.aligned & chipWindow % BLOCK = 0 & stage = FrameEarly;
  elsif !l.aligned then
    return false;
  end;
  same := l.window = chipWindow;
  switch e
  case SampleOut:
    if !l.active then
      return !LinkLate(k) & same & stage != FrameEarly;
    end;
    return l.sent < TONES & same & stage != FrameEarly;
  case Result:
    return l.active & l.sent = TONES & LinkLate(k);
  case SuperframeEnd:
    return !l.active & !same;
  case LoseAlign:
    return true;
  endswitch;
  return false;
end;

procedure LinkStep(k: Link; e: Event);
var cap: Capture;
begin
  alias l: links[k] do
    cap.smpValid := false;
    undefine cap.smpTone;
    undefine cap.smpParity;
    undefine cap.smpWindow;
    cap.resValid := false;
    undefine cap.resGood;
    undefine cap.resParity;

    switch e
    case Quiet:
    case SampleOut:
      if !l.active then
        l.active := true;
        l.sent := 0;
      end;
      cap.smpValid := true;
      cap.smpTone := l.sent;
      cap.smpParity := l.window % 2;
      cap.smpWindow := l.window;
      l.sent := l.sent + 1;
    case Result:
      cap.resValid := true;
      cap.resGood := true;
      cap.resParity := l.window % 2;
      l.active := false;
      undefine l.sent;
    case SuperframeEnd:
      l.window := NextWindow(l.window);
    case LoseAlign:
      l.aligned := false;
      undefine l.window;
      l.active := false;
      undefine l.sent;
    case Align:
      l.aligned := true;
      l.window := chipWindow;
      l.active := false;
    endswitch;

    cap.aligned := l.aligned;
    cap.parity := l.aligned ? l.window % 2 : 0;
    cap.done := LinkDone(k);
  end;

  xbar.capture[k] := cap;
end;

-- ==========================================================================
-- Timer
-- ==========================================================================

-- The stages stand for frames 0 to 1, 2 to 10, 11 to 28 and 29 to 31. The
-- timer holds a stage while the links must still act in it, and a drain
-- that started in window w ends before the deadline of window w + 1, as
-- the drain takes 29 of the 32 frames of a superframe.
function TimerMay(): boolean;
begin
  switch stage
  case FrameEarly:
    for k: Link do
      if links[k].aligned & links[k].window != chipWindow then
        return false;
      end;
    end;
  case FrameOpen:
  case FrameLate:
    if Draining() then
      if NextWindow(drainWindow) = chipWindow then
        return false;
      end;
    end;
  case FrameDeadline:
    for k: Link do
      if links[k].aligned & links[k].window = chipWindow
         & links[k].active & links[k].sent < TONES then
        return false;
      end;
    end;
  endswitch;
  return true;
end;

procedure TimerStep();
begin
  switch stage
  case FrameEarly:
    stage := FrameOpen;
  case FrameOpen:
    stage := FrameLate;
  case FrameLate:
    stage := FrameDeadline;
  case FrameDeadline:
    stage := FrameEarly;
    chipWindow := NextWindow(chipWindow);
  endswitch;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

-- The links take the turns of links 3 and 0 of one SRAM group, the turn
-- in the capture cycle and the one after it.
startstate "power-up"
begin
  turn[0] := 0;
  turn[1] := 1;
  group[0] := 0;
  group[1] := 0;

  phase := 0;
  chipWindow := WINDOWS - 1;
  stage := FrameDeadline;
  tmStart := false;
  for k: Link do
    links[k].aligned := false;
    undefine links[k].window;
    links[k].active := false;
    undefine links[k].sent;
  end;

  ResetDatapath();

  undefine cfg.queue;
  cfg.count := 0;
  cfg.applyValid := false;
  undefine cfg.apply;
  for n: Entry do
    cfg.lineMap[n] := n + 1;
  end;

  undefine lastWindow;
  undefine lastPacket;
end;

-- ==========================================================================
-- Clock rules
-- ==========================================================================

-- Phase 0 ends with the capture of both links' unpacker outputs
ruleset event0: Event; event1: Event do
  rule "capture edge"
    phase = 0 & Allowed(0, event0) & Allowed(1, event1)
    & (event0 = Quiet | event1 = Quiet)
  ==>
  begin
    Edge();
    tmStart := false;
    LinkStep(0, event0);
    LinkStep(1, event1);
    phase := 1;
  end;
end;

rule "phase 1 edge"
  phase = 1
==>
begin
  Edge();
  phase := 2;
end;

-- Configuration packets commit in phase 2. A packet takes 12 frames, so
-- the model lets one commit in frames 2 to 10 while the queue is empty.
-- Each write gives the last line its reset value again.
ruleset write: boolean do
  rule "phase 2 edge"
    phase = 2
    & (!write | (stage = FrameOpen & cfg.count = 0))
  ==>
  begin
    Edge();
    if write then
      alias item: cfg.queue[cfg.count] do
        item.index := ENTRIES - 1;
        item.value := LINKS;
      end;
      cfg.count := cfg.count + 1;
    end;
    phase := 3;
  end;
end;

-- The timer steps at the end of phase 3, and tm_start follows a cycle
-- later with the new window number.
ruleset advance: boolean do
  rule "phase 3 edge"
    phase = 3 & (!advance | TimerMay())
  ==>
  begin
    Edge();
    if advance then
      TimerStep();
      tmStart := stage = FrameEarly;
    end;
    phase := 0;
  end;
end;

-- ==========================================================================
-- Datapath reset
-- ==========================================================================

-- The reset is asserted asynchronously in any cycle. While it is held the
-- datapath keeps its reset values and the configuration queue drains, so
-- the model releases it at once. The engines drop the packet that it cuts.
rule "datapath reset"
  true
==>
begin
  ResetDatapath();
  undefine lastWindow;
  undefine lastPacket;
end;

-- ==========================================================================
-- Invariants
-- ==========================================================================

-- A validity bit is set only if all four samples of its line landed in
-- the half since it opened.
invariant "validity bit without its samples"
  forall h: Half do
    forall k: Link do
      ((seq.halfFilling[h] | seq.draining[h]) & !seq.halfClear[h]
       & xbar.valid[h][k])
      -> forall t: Tone do cells[h][k][t] = WordOf(k, t) end
    end
  end;
