-- Relaxed pipeline, cycle by cycle

const
  TRAFFIC: 3;
  CONFIGS: 2;
  WAYS: 1;

  -- Start states checked: 0 slot 0 relaxed, 1 off, 2 off with its firmware flag set. run.sh splits them over runs.
  FIRST_START: 0;
  LAST_START: 2;

  -- Set to a nonzero value by run.sh --plant to check that the model fails.
  PLANT: 0;

type
  Slot: 0..1;
  Source: 0..1;
  Bin: 0..1;
  Salt: 0..1;
  Way: 0..WAYS-1;
  OpId: 1..TRAFFIC;
  OpRef: 0..TRAFFIC;
  Count: 0..TRAFFIC;

  -- cycles since the last issue, where 5 stands for 5 or more
  Age: 1..5;

  -- strict mode has no part in this pipeline model
  Mode: enum { OFF, RELAXED, DRAINING };
  Kind: enum { HEADER, RECEIVE, CONFIG, SCAN, FLUSH_END };
  Side: enum { RECEIVES, MESSAGES };
  Fate: enum { IN_FLIGHT, STORED, MATCHED, FIRMWARE };
  ScanState: enum { SCAN_IDLE, SCAN_RUN, SCAN_END_WAIT };

  Word: record
    mode: Mode;
    next: Mode;
    salt: Salt;
    count: Count;
    firmware: boolean;
  end;

  Row: array [Way] of OpRef;

  -- operation fields; each is defined only for the kinds that use it
  Operation: record
    kind: Kind;
    slot: Slot;
    source: Source;
    id: OpId;
    mode: Mode;
    salt: Salt;
    clearFlag: boolean;
    bin: Bin;
  end;

  Stage: record
    valid: boolean;
    op: Operation;
  end;

  -- capture registers beside the RAMs
  Capture: record
    valid: boolean;
    op: Operation;
    word: Word;
    mergeLast: boolean;
    receives: Row;
    messages: Row;
    forward: boolean;
    forwardSide: Side;
    forwardWay: Way;
    forwardHit: boolean;
    drain: boolean;
  end;

  -- decide registers, which drive the writes at the next edge
  Decision: record
    table: boolean;
    slot: Slot;
    word: Word;
    ways: boolean;
    side: Side;
    way: Way;
    bin: Bin;
    data: OpRef;
    drainSet: boolean;
    drainClear: boolean;
    drainSlot: Slot;
    scanDone: boolean;
    scanMore: boolean;
    scanBin: Bin;
  end;

  Traffic: record
    kind: Kind;
    slot: Slot;
    source: Source;
    fate: Fate;
    partner: OpRef;
  end;

var
  issueAge: Age;
  trafficSent: 0..TRAFFIC;
  configsSent: 0..CONFIGS;

  -- issue register, bin register, read stage, capture stage and decide registers
  issueStage: Stage;
  binStage: Stage;
  readStage: Stage;
  captureStage: Capture;
  decideStage: Decision;
  tableRead: Word;
  receiveRead: Row;
  messageRead: Row;
  lastWord: Word;

  -- communicator table with its salt copy, way RAMs and drain flags
  table: array [Slot] of Word;
  salts: array [Slot] of Salt;
  receiveRam: array [Bin] of Row;
  messageRam: array [Bin] of Row;
  drainFlag: array [Slot] of boolean;

  -- flush control
  scanState: ScanState;
  scanSlot: Slot;
  binNext: 0..2;
  outstanding: 0..3;

  -- ghost: the same tables updated atomically at decide, in issue order
  ghostTable: array [Slot] of Word;
  ghostReceives: array [Bin] of Row;
  ghostMessages: array [Bin] of Row;
  ghostDrain: array [Slot] of boolean;
  ops: array [OpId] of Traffic;

function hash(slot: Slot; source: Source; salt: Salt): Bin;
begin
  return (slot + source + salt) % 2;
end;

function sameKey(a: OpId; b: OpId): boolean;
begin
  return ops[a].slot = ops[b].slot & ops[a].source = ops[b].source;
end;

function readsWays(kind: Kind): boolean;
begin
  return kind = HEADER | kind = RECEIVE | kind = SCAN;
end;

function isTraffic(kind: Kind): boolean;
begin
  return kind = HEADER | kind = RECEIVE;
end;

-- slot word after a configuration write; bit 18 acts only in a write of mode 0
function configWord(w: Word; op: Operation): Word;
var
  result: Word;
begin
  result := w;
  if w.mode = OFF then
    if op.mode = OFF then
      result.salt := op.salt;
      if op.clearFlag then
        result.firmware := false;
      end;
    elsif !w.firmware then
      result.mode := op.mode;
      result.salt := op.salt;
      result.count := 0;
    end;
  elsif w.mode = RELAXED then
    result.mode := DRAINING;
    result.salt := op.salt;
    result.next := op.mode;
  end;
  return result;
end;

function emptyStage(): Stage;
var
  s: Stage;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function idleDecision(): Decision;
var
  d: Decision;
begin
  undefine d;
  d.table := false;
  d.ways := false;
  d.drainSet := false;
  d.drainClear := false;
  d.scanDone := false;
  return d;
end;

function entriesOf(s: Slot): Count;
var
  count: Count;
begin
  count := 0;
  for b: Bin do
    for i: Way do
      if ghostReceives[b][i] != 0 then
        if ops[ghostReceives[b][i]].slot = s then count := count + 1; end;
      end;
      if ghostMessages[b][i] != 0 then
        if ops[ghostMessages[b][i]].slot = s then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

procedure send(id: OpId; fate: Fate);
begin
  assert ops[id].fate = IN_FLIGHT "operation decided twice";
  ops[id].fate := fate;
end;

procedure pair(a: OpId; b: OpId);
begin
  assert ops[b].fate = STORED "matched entry was not stored";
  ops[b].fate := MATCHED;
  ops[b].partner := a;
  ops[a].partner := b;
  send(a, MATCHED);
end;

procedure flush(id: OpId);
begin
  assert ops[id].fate = STORED "flushed entry was not stored";
  ops[id].fate := FIRMWARE;
end;

-- Test one way for a matching entry. The forwarded way uses the key compare made at capture.
function searchHit(c: Capture; row: Row; side: Side; i: Way; forwarded: boolean): boolean;
begin
  if forwarded & c.forwardSide = side & c.forwardWay = i then
    return c.forwardHit;
  end;
  if row[i] = 0 then
    return false;
  end;
  return sameKey(c.op.id, row[i]);
end;

-- Decide from the capture registers, check the inputs against the ghost, and update the ghost.
procedure decide(var d: Decision);
var
  c: Capture;
  w: Word;
  receives: Row;
  messages: Row;
  forwarded: boolean;
  searchSide: Side;
  insertSide: Side;
  search: Row;
  insert: Row;
  hit: 0..WAYS;
  free: 0..WAYS;
  hits: 0..2*WAYS;
begin
  c := captureStage;
  d := idleDecision();

  -- merge the table write that landed after the read
  w := c.word;
  if c.mergeLast & PLANT != 2 then
    w := lastWord;
  end;
  assert w = ghostTable[c.op.slot] "decide sees a stale slot word";
  assert c.drain = ghostDrain[c.op.slot] "decide sees a stale drain flag";

  -- forward the way that the previous operation wrote after the read
  forwarded := false;
  if readsWays(c.op.kind) then
    receives := c.receives;
    messages := c.messages;
    forwarded := c.forward & PLANT != 3;
    if forwarded then
      if c.forwardSide = RECEIVES then
        receives[c.forwardWay] := decideStage.data;
      else
        messages[c.forwardWay] := decideStage.data;
      end;
    end;
  end;

  d.slot := c.op.slot;
  d.word := w;
  d.drainSlot := c.op.slot;

  switch c.op.kind
  case HEADER, RECEIVE:
    if w.mode != RELAXED | c.drain then
      send(c.op.id, FIRMWARE);
      d.table := true;
      d.word.firmware := true;
    else
      assert c.op.bin = hash(c.op.slot, c.op.source, w.salt) "bin computed with a stale salt";
      assert receives = ghostReceives[c.op.bin] & messages = ghostMessages[c.op.bin] "decide sees a stale bin";
      if c.op.kind = HEADER then
        searchSide := RECEIVES;
        insertSide := MESSAGES;
        search := receives;
        insert := messages;
      else
        searchSide := MESSAGES;
        insertSide := RECEIVES;
        search := messages;
        insert := receives;
      end;
      if forwarded & c.forwardSide = searchSide then
        if decideStage.data = 0 then
          assert !c.forwardHit "forwarded key compare is stale";
        else
          assert c.forwardHit = sameKey(c.op.id, decideStage.data) "forwarded key compare is stale";
        end;
      end;

      hit := 0;
      free := 0;
      for i: Way do
        if hit = 0 & searchHit(c, search, searchSide, i, forwarded) then
          hit := i + 1;
        end;
        if free = 0 & insert[i] = 0 then
          free := i + 1;
        end;
      end;

      d.bin := c.op.bin;
      if hit != 0 then
        pair(c.op.id, search[hit-1]);
        d.ways := true;
        d.side := searchSide;
        d.way := hit - 1;
        d.data := 0;
        d.table := true;
        assert w.count > 0 "relaxed count below zero";
        d.word.count := w.count - 1;
      elsif free != 0 then
        send(c.op.id, STORED);
        d.ways := true;
        d.side := insertSide;
        d.way := free - 1;
        d.data := c.op.id;
        d.table := true;
        d.word.count := w.count + 1;
      else
        send(c.op.id, FIRMWARE);
        d.table := true;
        d.word.firmware := true;
        d.word.mode := DRAINING;
        d.word.next := RELAXED;
        d.drainSet := true;
      end;
    end;

  case CONFIG:
    d.table := true;
    d.word := configWord(w, c.op);
    d.drainSet := w.mode = RELAXED;

  -- A scan flushes the lowest entry of its slot, posted receives first, and reports whether more remain.
  case SCAN:
    assert receives = ghostReceives[c.op.bin] & messages = ghostMessages[c.op.bin] "decide sees a stale bin";
    hits := 0;
    for i: Way do
      if receives[i] != 0 then
        if ops[receives[i]].slot = c.op.slot then
          if hits = 0 then
            d.side := RECEIVES;
            d.way := i;
          end;
          hits := hits + 1;
        end;
      end;
    end;
    for i: Way do
      if messages[i] != 0 then
        if ops[messages[i]].slot = c.op.slot then
          if hits = 0 then
            d.side := MESSAGES;
            d.way := i;
          end;
          hits := hits + 1;
        end;
      end;
    end;
    d.scanDone := true;
    d.scanBin := c.op.bin;
    d.scanMore := hits > 1;
    if hits > 0 then
      if d.side = RECEIVES then
        flush(receives[d.way]);
      else
        flush(messages[d.way]);
      end;
      d.ways := true;
      d.bin := c.op.bin;
      d.data := 0;
      d.table := true;
      assert w.count > 0 "relaxed count below zero";
      d.word.count := w.count - 1;
      d.word.firmware := true;
    end;

  case FLUSH_END:
    assert entriesOf(c.op.slot) = 0 "flush ends with entries of its slot stored";
    d.table := true;
    d.word.mode := w.next;
    d.word.next := OFF;
    d.word.count := 0;
    d.word.firmware := true;
    d.drainClear := true;
  end;

  -- ghost
  if d.table then
    ghostTable[d.slot] := d.word;
  else
    undefine d.slot;
    undefine d.word;
  end;
  if d.ways then
    if d.side = RECEIVES then
      ghostReceives[d.bin][d.way] := d.data;
    else
      ghostMessages[d.bin][d.way] := d.data;
    end;
  end;
  if d.drainClear then
    ghostDrain[d.drainSlot] := false;
  elsif d.drainSet then
    ghostDrain[d.drainSlot] := true;
  else
    undefine d.drainSlot;
  end;
end;

-- Take one core_clk edge with the operation that issues at it.
procedure edge(incoming: Stage);
var
  nextBin: Stage;
  nextCapture: Capture;
  nextDecision: Decision;
  salt: Salt;
  slot: Slot;
  scanAccept: boolean;
  endAccept: boolean;
begin
  -- single-port RAMs: a read and a write at one edge lose an access
  if binStage.valid & decideStage.table then
    error "communicator table read and written at one edge";
  end;
  if binStage.valid & decideStage.ways then
    if readsWays(binStage.op.kind) then
      error "way RAM read and written at one edge";
    end;
  end;

  -- bin register: salt of a relaxed configuration write two ahead, else of the write landing now, else the copy
  nextBin := issueStage;
  if nextBin.valid & isTraffic(nextBin.op.kind) then
    slot := nextBin.op.slot;
    salt := salts[slot];
    if readStage.valid & PLANT != 4 & readStage.op.kind = CONFIG & readStage.op.mode = RELAXED
       & readStage.op.slot = slot then
      salt := readStage.op.salt;
    elsif decideStage.table & PLANT != 6 & decideStage.slot = slot then
      salt := decideStage.word.salt;
    end;
    nextBin.op.bin := hash(slot, nextBin.op.source, salt);
  end;

  -- capture registers: table word, way data, forward selects and drain flag
  undefine nextCapture;
  nextCapture.valid := readStage.valid;
  if readStage.valid then
    slot := readStage.op.slot;
    nextCapture.op := readStage.op;
    nextCapture.word := tableRead;
    nextCapture.mergeLast := decideStage.table & decideStage.slot = slot;
    nextCapture.drain := (drainFlag[slot] | (decideStage.drainSet & decideStage.drainSlot = slot))
                         & !(decideStage.drainClear & decideStage.drainSlot = slot);
    nextCapture.forward := false;
    if readsWays(readStage.op.kind) then
      nextCapture.receives := receiveRead;
      nextCapture.messages := messageRead;
      if decideStage.ways then
        if decideStage.bin = readStage.op.bin then
          nextCapture.forward := true;
          nextCapture.forwardSide := decideStage.side;
          nextCapture.forwardWay := decideStage.way;
          if isTraffic(readStage.op.kind) then
            nextCapture.forwardHit := false;
            if decideStage.data != 0 then
              nextCapture.forwardHit := sameKey(readStage.op.id, decideStage.data);
            end;
          end;
        end;
      end;
    end;
  end;

  -- decide registers; the way write data and bin stay loaded until the next decision
  if captureStage.valid then
    decide(nextDecision);
  else
    nextDecision := idleDecision();
    if !isundefined(decideStage.data) then
      nextDecision.data := decideStage.data;
      nextDecision.bin := decideStage.bin;
    end;
  end;

  -- flush control sees the scan result and the operation that issues now
  scanAccept := incoming.valid & incoming.op.kind = SCAN;
  endAccept := incoming.valid & incoming.op.kind = FLUSH_END;
  if scanState = SCAN_RUN then
    if decideStage.scanDone & PLANT != 5 & decideStage.scanMore & decideStage.scanBin < binNext then
      binNext := decideStage.scanBin;
    elsif scanAccept then
      binNext := binNext + 1;
    end;
    if scanAccept & !decideStage.scanDone then
      outstanding := outstanding + 1;
    elsif !scanAccept & decideStage.scanDone then
      outstanding := outstanding - 1;
    end;
    if endAccept then
      scanState := SCAN_END_WAIT;
      undefine binNext;
    end;
  elsif scanState = SCAN_END_WAIT then
    if decideStage.drainClear then
      scanState := SCAN_IDLE;
      undefine scanSlot;
    end;
  end;

  -- RAM reads at the bin of the bin register, writes from the decide registers
  if binStage.valid then
    tableRead := table[binStage.op.slot];
  else
    undefine tableRead;
  end;
  if binStage.valid & readsWays(binStage.op.kind) then
    receiveRead := receiveRam[binStage.op.bin];
    messageRead := messageRam[binStage.op.bin];
  else
    undefine receiveRead;
    undefine messageRead;
  end;
  if decideStage.table then
    table[decideStage.slot] := decideStage.word;
    salts[decideStage.slot] := decideStage.word.salt;
    lastWord := decideStage.word;
  end;
  if decideStage.ways then
    if decideStage.side = RECEIVES then
      receiveRam[decideStage.bin][decideStage.way] := decideStage.data;
    else
      messageRam[decideStage.bin][decideStage.way] := decideStage.data;
    end;
  end;
  if decideStage.drainClear then
    drainFlag[decideStage.drainSlot] := false;
  elsif decideStage.drainSet then
    drainFlag[decideStage.drainSlot] := true;
  end;

  -- shift the stages
  decideStage := nextDecision;
  captureStage := nextCapture;
  readStage := binStage;
  binStage := nextBin;
  issueStage := incoming;
  if incoming.valid then
    issueAge := 1;
  elsif issueAge < 5 then
    issueAge := issueAge + 1;
  end;

  -- drop register contents that no later edge can use
  if !captureStage.valid | !captureStage.mergeLast then
    undefine lastWord;
  end;
  if !decideStage.ways & !(captureStage.valid & captureStage.forward) then
    undefine decideStage.data;
    undefine decideStage.bin;
  end;
  if !decideStage.scanDone then
    undefine decideStage.scanMore;
    undefine decideStage.scanBin;
  end;
  if !decideStage.ways then
    undefine decideStage.side;
    undefine decideStage.way;
  end;
end;

function pipelineEmpty(): boolean;
begin
  return !issueStage.valid & !binStage.valid & !readStage.valid & !captureStage.valid
       & !decideStage.table & !decideStage.ways & !decideStage.drainSet & !decideStage.drainClear
       & !decideStage.scanDone;
end;

-- An operation issues 2, 4, or 5 or more cycles after the previous one, never 1 or 3.
function issueOpen(): boolean;
begin
  return issueAge = 2 | issueAge >= 4 | PLANT = 1;
end;

function newStage(kind: Kind; slot: Slot): Stage;
var
  s: Stage;
begin
  s := emptyStage();
  s.valid := true;
  s.op.kind := kind;
  s.op.slot := slot;
  return s;
end;

ruleset start: FIRST_START..LAST_START do
  startstate "reset"
  begin
    issueAge := 5;
    trafficSent := 0;
    configsSent := 0;
    issueStage := emptyStage();
    binStage := emptyStage();
    readStage := emptyStage();
    undefine captureStage;
    captureStage.valid := false;
    decideStage := idleDecision();
    undefine tableRead;
    undefine receiveRead;
    undefine messageRead;
    undefine lastWord;
    for s: Slot do
      table[s].mode := RELAXED;
      table[s].next := OFF;
      table[s].salt := s;
      table[s].count := 0;
      table[s].firmware := false;
      salts[s] := s;
      drainFlag[s] := false;
    end;
    -- slot 0 starts relaxed, off, or off with its firmware flag set
    if start = 1 then
      table[0].mode := OFF;
    elsif start = 2 then
      table[0].mode := OFF;
      table[0].firmware := true;
    end;
    for b: Bin do
      for i: Way do
        receiveRam[b][i] := 0;
        messageRam[b][i] := 0;
      end;
    end;
    scanState := SCAN_IDLE;
    undefine scanSlot;
    undefine binNext;
    outstanding := 0;
    ghostTable := table;
    ghostReceives := receiveRam;
    ghostMessages := messageRam;
    ghostDrain := drainFlag;
    undefine ops;
  end;
end;

rule "edge without issue"
  true
==>
begin
  edge(emptyStage());
end;

ruleset kind: Kind; slot: Slot; source: Source do
  rule "edge issuing a header or posted receive"
    isTraffic(kind) & issueOpen() & trafficSent < TRAFFIC
  ==>
  var
    s: Stage;
  begin
    trafficSent := trafficSent + 1;
    ops[trafficSent].kind := kind;
    ops[trafficSent].slot := slot;
    ops[trafficSent].source := source;
    ops[trafficSent].fate := IN_FLIGHT;
    ops[trafficSent].partner := 0;
    s := newStage(kind, slot);
    s.op.source := source;
    s.op.id := trafficSent;
    edge(s);
  end;
end;

-- Configuration writes go to slot 0 only, and bit 18, which acts only in a write of mode 0, is set only there.
ruleset mode: Mode; salt: Salt; clearFlag: boolean do
  rule "edge issuing a configuration write"
    mode != DRAINING & (mode = OFF | !clearFlag) & issueOpen() & configsSent < CONFIGS
  ==>
  var
    s: Stage;
  begin
    configsSent := configsSent + 1;
    s := newStage(CONFIG, 0);
    s.op.mode := mode;
    s.op.salt := salt;
    s.op.clearFlag := clearFlag;
    edge(s);
  end;
end;

-- flush control

ruleset slot: Slot do
  rule "flush control takes a drained slot"
    scanState = SCAN_IDLE & drainFlag[slot]
  ==>
  begin
    scanState := SCAN_RUN;
    scanSlot := slot;
    binNext := 0;
    outstanding := 0;
  end;
end;

rule "edge issuing a scan operation"
  scanState = SCAN_RUN & binNext < 2 & issueOpen()
==>
var
  s: Stage;
begin
  s := newStage(SCAN, scanSlot);
  s.op.bin := binNext;
  edge(s);
end;

-- The flush ends once every bin was scanned and no scan result is outstanding.
rule "edge issuing the flush end"
  scanState = SCAN_RUN & binNext = 2 & outstanding = 0 & !decideStage.scanDone & issueOpen()
==>
begin
  edge(newStage(FLUSH_END, scanSlot));
end;

-- checks

invariant "RAMs equal the atomic tables at rest"
  pipelineEmpty() ->
    table = ghostTable & receiveRam = ghostReceives & messageRam = ghostMessages & drainFlag = ghostDrain
    & forall s: Slot do salts[s] = table[s].salt end;

invariant "an entry is stored in exactly one way"
  forall id: OpId do
    id <= trafficSent ->
      (ops[id].fate = STORED) =
      (exists b: Bin do exists i: Way do ghostReceives[b][i] = id | ghostMessages[b][i] = id end end)
  end;

invariant "a stored entry is never duplicated"
  forall b: Bin do forall i: Way do forall c: Bin do forall j: Way do
    (ghostReceives[b][i] != 0 -> (ghostMessages[c][j] != ghostReceives[b][i] & ((b != c | i != j) -> ghostReceives[c][j] != ghostReceives[b][i])))
    & (ghostMessages[b][i] != 0 -> ((b != c | i != j) -> ghostMessages[c][j] != ghostMessages[b][i]))
  end end end end;

invariant "matches pair a header and a receive of one key"
  forall id: OpId do
    id <= trafficSent & ops[id].fate = MATCHED ->
      ops[id].partner != 0 & ops[ops[id].partner].partner = id & ops[id].kind != ops[ops[id].partner].kind
      & sameKey(id, ops[id].partner)
  end;

invariant "relaxed count equals the entries held"
  forall s: Slot do
    ghostTable[s].mode = RELAXED -> ghostTable[s].count = entriesOf(s)
  end;

-- While this holds, the drain flag never changes the route of a relaxed operation at decide.
invariant "a slot has its drain flag exactly while it is draining"
  forall s: Slot do
    ghostDrain[s] = (ghostTable[s].mode = DRAINING)
  end;

invariant "next mode only while draining"
  forall s: Slot do
    ghostTable[s].mode != DRAINING -> ghostTable[s].next = OFF
  end;

liveness "every flush can end"
  forall s: Slot do !drainFlag[s] end;
