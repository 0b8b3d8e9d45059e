-- Tag-matching slice messages

const
  HEADERS: 3;
  RECEIVES: 2;
  OPS: 5;
  CONFIG_WRITES: 5;
  FIFO_PLACES: 2;
  MATCH_PLACES: 2;
  EXCEPTION_PLACES: 3;
  STRICT_PLACES: 2;
  WRITEBACK_PLACES: 2;
  POOL: 1;
  WAYS: 1;

  -- Operations that can still issue after a write-back request, because they were already in the pipeline.
  AHEAD: 3;

  -- Set to a nonzero value by run.sh --plant to check that the model fails.
  PLANT: 0;

type
  OpId: 1..OPS;
  OpRef: 0..OPS;
  Source: scalarset(2);
  OpKind: enum { HEADER, RECEIVE };
  Mode: enum { OFF, RELAXED, STRICT, DRAINING };

  -- ghost view of one operation; reposted is known to firmware from the handle
  Op: record
    kind: OpKind;
    source: Source;
    any: boolean;
    reference: OpRef;
    partner: OpRef;
    reposted: boolean;
  end;

  OpList: record
    count: 0..OPS;
    item: array [1..OPS] of OpId;
  end;

  -- a receive word carries the operation of a receive that firmware posts again, else 0
  HostKind: enum { HOST_RECEIVE, HOST_CONFIG };
  HostWord: record
    kind: HostKind;
    id: OpRef;
    source: Source;
    any: boolean;
    mode: Mode;
    clearFlag: boolean;
  end;

  -- REC_OP stands for records 1 and 2, REC_FLUSHED for 3 and 4
  RecordType: enum { REC_OP, REC_FLUSHED, REC_FLUSH_DONE, REC_CONFIG };
  Reason: 0..3;
  ExceptionRecord: record
    recordType: RecordType;
    id: OpRef;
    reason: Reason;
    mode: Mode;
    next: Mode;
    firmware: boolean;
    refused: boolean;
  end;

  StrictEntry: record
    flush: boolean;
    id: OpRef;
  end;

  Writeback: record
    draining: boolean;
    flushEnd: boolean;
    firmware: boolean;
    accepted: boolean;
    hostAhead: 0..FIFO_PLACES;
  end;

  FlushState: enum { FLUSH_IDLE, FLUSH_SCAN, FLUSH_END, FLUSH_WAIT_MODE, FLUSH_STRICT };
  Pending: enum { PENDING_NONE, PENDING_CLEAR, PENDING_ENABLE, PENDING_SWITCH };

var
  -- traffic sources
  declaredStrict: boolean;
  headersSent: 0..HEADERS;
  receivesSent: 0..RECEIVES;
  fifo: record count: 0..FIFO_PLACES; word: array [1..FIFO_PLACES] of HostWord; end;

  -- slot word and drain state
  mode: Mode;
  next: Mode;
  firmwareFlag: boolean;
  drainFlag: boolean;
  drainStrict: boolean;
  drainConfirmed: boolean;
  flushState: FlushState;
  issued: 0..OPS;

  -- relaxed bin of both tables
  receiveWay: array [0..WAYS-1] of OpRef;
  messageWay: array [0..WAYS-1] of OpRef;

  -- strict engine
  strictQueue: record count: 0..STRICT_PLACES; entry: array [1..STRICT_PLACES] of StrictEntry; end;
  receiveList: OpList;
  messageList: OpList;
  walkerFlushing: boolean;
  walkerEnding: boolean;
  writebacks: record count: 0..WRITEBACK_PLACES; entry: array [1..WRITEBACK_PLACES] of Writeback; end;
  ahead: 0..AHEAD;

  -- output queues and the reservations of queued strict operations
  matches: 0..MATCH_PLACES;
  exceptions: record count: 0..EXCEPTION_PLACES; entry: array [1..EXCEPTION_PLACES] of ExceptionRecord; end;
  reservedMatch: 0..MATCH_PLACES;
  reservedException: 0..EXCEPTION_PLACES;

  -- firmware; its mode is the one it expects once the current drain ends
  firmwareMode: Mode;
  firmwareHolding: boolean;
  firmwareFenceDue: boolean;
  firmwarePending: Pending;
  firmwareCleared: boolean;
  firmwareRequest: Mode;
  firmwareHeld: array [OpId] of boolean;
  firmwareReceives: OpList;
  firmwareMessages: OpList;
  firmwareLast: OpRef;
  configWrites: 0..CONFIG_WRITES;

  -- ghost reference matcher in arrival order
  ops: array [OpId] of Op;
  referencePending: OpList;

-- list procedures

procedure listAppend(var list: OpList; id: OpId);
begin
  assert list.count < OPS "list overflow";
  list.count := list.count + 1;
  list.item[list.count] := id;
end;

procedure listRemove(var list: OpList; position: OpId);
begin
  for i: 1..OPS-1 do
    if i >= position & i < list.count then
      list.item[i] := list.item[i+1];
    end;
  end;
  undefine list.item[list.count];
  list.count := list.count - 1;
end;

-- insert in arrival order, which is the order of operation numbers
procedure listInsert(var list: OpList; id: OpId);
var
  position: 1..OPS;
  found: boolean;
begin
  assert list.count < OPS "list overflow";
  position := list.count + 1;
  found := false;
  for i: 1..OPS do
    if !found & i <= list.count then
      if list.item[i] > id then
        position := i;
        found := true;
      end;
    end;
  end;
  for k: 1..OPS-1 do
    if OPS - k >= position & OPS - k <= list.count then
      list.item[OPS - k + 1] := list.item[OPS - k];
    end;
  end;
  list.item[position] := id;
  list.count := list.count + 1;
end;

function keyMatch(kind: OpKind; source: Source; any: boolean; b: OpId): boolean;
begin
  if kind = ops[b].kind then
    return false;
  end;
  if kind = RECEIVE then
    return any | source = ops[b].source;
  end;
  return ops[b].any | source = ops[b].source;
end;

-- A wildcard receive has no source.
function compatible(a: OpId; b: OpId): boolean;
begin
  if ops[a].kind = ops[b].kind then
    return false;
  end;
  if ops[a].kind = RECEIVE then
    return ops[a].any | ops[a].source = ops[b].source;
  end;
  return ops[b].any | ops[a].source = ops[b].source;
end;

-- find the oldest compatible entry, 0 for none
function listFind(list: OpList; id: OpId): OpRef;
var
  position: OpRef;
begin
  position := 0;
  for i: 1..OPS do
    if position = 0 & i <= list.count then
      if compatible(id, list.item[i]) then
        position := i;
      end;
    end;
  end;
  return position;
end;

function inList(list: OpList; id: OpId): 0..1;
var
  count: 0..1;
begin
  count := 0;
  for i: 1..OPS do
    if i <= list.count then
      if list.item[i] = id then
        count := 1;
      end;
    end;
  end;
  return count;
end;

function hardwareMode(m: Mode): boolean;
begin
  return m = RELAXED | m = STRICT;
end;

-- ghost checks

procedure reportMatch(a: OpId; b: OpId);
begin
  assert compatible(a, b) "match of incompatible operations";
  assert ops[a].partner = 0 & ops[b].partner = 0 "operation matched twice";
  if declaredStrict then
    assert ops[a].reference = b "match breaks the arrival order";
  end;
  ops[a].partner := b;
  ops[b].partner := a;
end;

-- Only a strict communicator is held to the reference.
procedure referenceArrive(id: OpId);
var
  position: OpRef;
begin
  if !declaredStrict then
    return;
  end;
  position := listFind(referencePending, id);
  if position = 0 then
    listAppend(referencePending, id);
  else
    ops[id].reference := referencePending.item[position];
    ops[referencePending.item[position]].reference := id;
    listRemove(referencePending, position);
  end;
end;

-- count the places that hold an operation
function places(id: OpId): 0..15;
var
  count: 0..15;
begin
  count := inList(receiveList, id) + inList(messageList, id) + inList(firmwareReceives, id) + inList(firmwareMessages, id);
  if id <= issued then
    if ops[id].partner != 0 then count := count + 1; end;
  end;
  if firmwareHeld[id] then count := count + 1; end;
  for w: 0..WAYS-1 do
    if receiveWay[w] = id then count := count + 1; end;
    if messageWay[w] = id then count := count + 1; end;
  end;
  for i: 1..FIFO_PLACES do
    if i <= fifo.count then
      if fifo.word[i].kind = HOST_RECEIVE then
        if fifo.word[i].id = id then count := count + 1; end;
      end;
    end;
  end;
  for i: 1..STRICT_PLACES do
    if i <= strictQueue.count then
      if !strictQueue.entry[i].flush then
        if strictQueue.entry[i].id = id then count := count + 1; end;
      end;
    end;
  end;
  for i: 1..EXCEPTION_PLACES do
    if i <= exceptions.count then
      if exceptions.entry[i].recordType = REC_OP | exceptions.entry[i].recordType = REC_FLUSHED then
        if exceptions.entry[i].id = id then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

-- output queues

function matchFree(): 0..MATCH_PLACES;
begin
  return MATCH_PLACES - matches - reservedMatch;
end;

function exceptionFree(): 0..EXCEPTION_PLACES;
begin
  return EXCEPTION_PLACES - exceptions.count - reservedException;
end;

procedure pushException(recordType: RecordType; id: OpRef; reason: Reason; refused: boolean);
begin
  assert exceptions.count < EXCEPTION_PLACES "exception queue overflow";
  exceptions.count := exceptions.count + 1;
  exceptions.entry[exceptions.count].recordType := recordType;
  if id != 0 then
    exceptions.entry[exceptions.count].id := id;
  end;
  if recordType = REC_OP then
    exceptions.entry[exceptions.count].reason := reason;
  end;
  if recordType = REC_CONFIG then
    exceptions.entry[exceptions.count].mode := mode;
    exceptions.entry[exceptions.count].next := next;
    exceptions.entry[exceptions.count].firmware := firmwareFlag;
    exceptions.entry[exceptions.count].refused := refused;
  end;
end;

procedure pushMatch();
begin
  assert matches < MATCH_PLACES "match queue overflow";
  matches := matches + 1;

  -- A slot in a hardware mode has its firmware flag set only after a flush end.
  if firmwareFlag & mode = RELAXED then
    cover "relaxed slot matches in hardware after a drain" true;
  elsif firmwareFlag & mode = STRICT then
    cover "strict slot matches in hardware after a drain" true;
  end;
end;

procedure toFirmware(id: OpId; reason: Reason);
begin
  pushException(REC_OP, id, reason, false);
  firmwareFlag := true;
end;

function writebackWaiting(): boolean;
begin
  if writebacks.count = 0 then
    return false;
  end;
  return !writebacks.entry[writebacks.count].accepted;
end;

function canPostWriteback(): boolean;
begin
  return writebacks.count < WRITEBACK_PLACES | writebackWaiting();
end;

-- A request that issue has not accepted yet takes the new flags, because the walker has one request register.
procedure postWriteback(draining: boolean; flushEnd: boolean; firmware: boolean);
var
  last: 1..WRITEBACK_PLACES;
begin
  if writebackWaiting() then
    last := writebacks.count;
    writebacks.entry[last].draining := writebacks.entry[last].draining | draining;
    writebacks.entry[last].flushEnd := writebacks.entry[last].flushEnd | flushEnd;
    writebacks.entry[last].firmware := writebacks.entry[last].firmware | firmware;
  else
    assert writebacks.count < WRITEBACK_PLACES "write-back overflow";
    writebacks.count := writebacks.count + 1;
    writebacks.entry[writebacks.count].draining := draining;
    writebacks.entry[writebacks.count].flushEnd := flushEnd;
    writebacks.entry[writebacks.count].firmware := firmware;
    writebacks.entry[writebacks.count].accepted := false;
    writebacks.entry[writebacks.count].hostAhead := fifo.count;
  end;
end;

-- A drain that a configuration write starts is confirmed at once.
procedure startDrain(strict: boolean; confirmed: boolean);
begin
  assert !drainFlag | drainStrict = strict "drain of both engines";
  if !drainFlag then
    drainConfirmed := confirmed;
  elsif confirmed then
    drainConfirmed := true;
  end;
  drainFlag := true;
  drainStrict := strict;
end;

function hardwareEmpty(): boolean;
begin
  return receiveList.count = 0 & messageList.count = 0
       & forall w: 0..WAYS-1 do receiveWay[w] = 0 & messageWay[w] = 0 end;
end;

-- The slot takes its next mode, and the flush-done record follows every record of the drain.
procedure endFlush();
begin
  assert mode = DRAINING "flush end of a slot that is not draining";
  assert hardwareEmpty() "flush ends with entries of its slot stored";
  if PLANT = 2 then
    -- planted: the slot is left off
    mode := OFF;
  else
    mode := next;
  end;
  next := OFF;
  firmwareFlag := true;
  pushException(REC_FLUSH_DONE, 0, 0, false);
  drainFlag := false;
  drainStrict := false;
  drainConfirmed := false;
  flushState := FLUSH_IDLE;
end;

-- decide of a relaxed operation, atomic at this level
procedure relaxedAction(id: OpId);
var
  hit: 0..WAYS;
  free: 0..WAYS;
begin
  assert !ops[id].any "wildcard receive reached the relaxed table";
  hit := 0;
  free := 0;
  for w: 0..WAYS-1 do
    if ops[id].kind = HEADER then
      if hit = 0 & receiveWay[w] != 0 then
        if compatible(id, receiveWay[w]) then hit := w + 1; end;
      end;
      if free = 0 & messageWay[w] = 0 then free := w + 1; end;
    else
      if hit = 0 & messageWay[w] != 0 then
        if compatible(id, messageWay[w]) then hit := w + 1; end;
      end;
      if free = 0 & receiveWay[w] = 0 then free := w + 1; end;
    end;
  end;

  if hit != 0 then
    if ops[id].kind = HEADER then
      reportMatch(id, receiveWay[hit-1]);
      receiveWay[hit-1] := 0;
    else
      reportMatch(id, messageWay[hit-1]);
      messageWay[hit-1] := 0;
    end;
    pushMatch();
  elsif free != 0 then
    if ops[id].kind = HEADER then
      messageWay[free-1] := id;
    else
      receiveWay[free-1] := id;
    end;
  else
    toFirmware(id, 2);
    mode := DRAINING;
    next := RELAXED;
    startDrain(false, false);
  end;
end;

procedure decideTraffic(id: OpId);
begin
  if mode = OFF then
    toFirmware(id, 0);
  elsif mode = DRAINING | (mode = RELAXED & drainFlag) then
    toFirmware(id, 1);
  elsif mode = RELAXED then
    if ops[id].any then
      toFirmware(id, 3);
    else
      relaxedAction(id);
    end;
  else
    assert strictQueue.count < STRICT_PLACES "strict queue overflow";
    strictQueue.count := strictQueue.count + 1;
    strictQueue.entry[strictQueue.count].flush := false;
    strictQueue.entry[strictQueue.count].id := id;
    reservedMatch := reservedMatch + 1;
    reservedException := reservedException + 1;
  end;
end;

-- A write to a hardware slot drains it and keeps the requested mode for the flush end. Bit 18 clears the firmware
-- flag only in a write of mode 0.
procedure decideConfig(word: HostWord);
var
  refused: boolean;
begin
  refused := false;
  if mode = OFF then
    if word.mode = OFF then
      if word.clearFlag then firmwareFlag := false; end;
    elsif !firmwareFlag then
      assert hardwareEmpty() "hardware mode enabled over stored entries";
      mode := word.mode;
      firmwareFlag := false;
    else
      refused := true;
    end;
  elsif mode = DRAINING then
    refused := true;
    if drainFlag then
      drainConfirmed := true;
    end;
  else
    startDrain(mode = STRICT, true);
    mode := DRAINING;
    if word.mode = DRAINING then
      next := OFF;
    else
      next := word.mode;
    end;
  end;
  pushException(REC_CONFIG, 0, 0, refused);
end;

function issueOpen(): boolean;
begin
  return writebacks.count = 0 | ahead < AHEAD;
end;

-- One exception place is always left to the walker, whose flush records hold no reservation.
function canIssueTraffic(): boolean;
begin
  return issueOpen() & matchFree() >= 1 & exceptionFree() >= 2 & strictQueue.count < STRICT_PLACES;
end;

-- Configuration words wait until the strict engine is idle and its last write-back has landed.
function strictQuiet(): boolean;
begin
  return strictQueue.count = 0 & !walkerFlushing & !walkerEnding & writebacks.count = 0;
end;

function canIssueConfig(): boolean;
begin
  return issueOpen() & exceptionFree() >= 2 & strictQuiet();
end;

-- While a configuration word waits, headers and strict flushes wait behind it.
function configWaiting(): boolean;
begin
  if fifo.count = 0 then
    return false;
  end;
  return fifo.word[1].kind = HOST_CONFIG & !strictQuiet();
end;

procedure passWriteback();
begin
  if writebacks.count > 0 then
    ahead := ahead + 1;
  end;
end;

-- The caller gives the source of a header or of a receive that is not a wildcard.
procedure newOp(kind: OpKind; any: boolean);
begin
  issued := issued + 1;
  ops[issued].kind := kind;
  ops[issued].any := any;
  ops[issued].reference := 0;
  ops[issued].partner := 0;
  ops[issued].reposted := false;
end;

procedure stamp();
begin
  passWriteback();
  referenceArrive(issued);
  decideTraffic(issued);
end;

-- A receive that firmware posts again keeps its place in arrival order.
procedure stampAgain(id: OpId);
begin
  passWriteback();
  decideTraffic(id);
end;

-- firmware matching in software, in arrival order
procedure firmwareArrive(id: OpId);
var
  position: OpRef;
begin
  assert id > firmwareLast "firmware takes an operation out of arrival order";
  firmwareLast := id;
  if ops[id].kind = HEADER then
    position := listFind(firmwareReceives, id);
    if position = 0 then
      listAppend(firmwareMessages, id);
    else
      reportMatch(id, firmwareReceives.item[position]);
      listRemove(firmwareReceives, position);
    end;
  else
    position := listFind(firmwareMessages, id);
    if position = 0 then
      listAppend(firmwareReceives, id);
    else
      reportMatch(id, firmwareMessages.item[position]);
      listRemove(firmwareMessages, position);
    end;
  end;
end;

-- A receive that firmware posted again and that came back takes its old place among firmware's receives.
procedure firmwareTakeBack(id: OpId);
var
  position: OpRef;
begin
  position := listFind(firmwareMessages, id);
  if position = 0 then
    listInsert(firmwareReceives, id);
  else
    reportMatch(id, firmwareMessages.item[position]);
    listRemove(firmwareMessages, position);
  end;
end;

-- planted: a receive posted again that comes back is taken like a new one, behind firmware's older receives
procedure firmwareTakeAsNew(id: OpId);
var
  position: OpRef;
begin
  position := listFind(firmwareMessages, id);
  if position = 0 then
    listAppend(firmwareReceives, id);
  else
    reportMatch(id, firmwareMessages.item[position]);
    listRemove(firmwareMessages, position);
  end;
end;

procedure firmwareTake(id: OpId);
begin
  if !ops[id].reposted then
    firmwareArrive(id);
  elsif PLANT = 10 then
    firmwareTakeAsNew(id);
  else
    firmwareTakeBack(id);
  end;
end;

-- Firmware takes a record of a draining slot when the drain ends, or at once when bug 4 is planted.
procedure firmwareHold(id: OpId);
begin
  if PLANT = 4 then
    firmwareTake(id);
  else
    firmwareHeld[id] := true;
  end;
end;

-- Receives posted again come first, as they are older than every other record held. The others keep their first
-- stamp, so operation numbers give their sequence order.
procedure firmwareEndHold();
begin
  if PLANT != 10 then
    for i: OpId do
      if firmwareHeld[i] & ops[i].reposted then
        firmwareHeld[i] := false;
        firmwareTakeBack(i);
      end;
    end;
  end;
  for i: OpId do
    if firmwareHeld[i] & !ops[i].reposted then
      firmwareHeld[i] := false;
      firmwareArrive(i);
    end;
  end;
  -- take planted bug 10's receives last
  for i: OpId do
    if firmwareHeld[i] then
      firmwareHeld[i] := false;
      firmwareTakeAsNew(i);
    end;
  end;
  firmwareHolding := false;
end;

procedure pushHost(kind: HostKind; mode: Mode; clearFlag: boolean);
begin
  assert fifo.count < FIFO_PLACES "host FIFO overflow";
  fifo.count := fifo.count + 1;
  fifo.word[fifo.count].kind := kind;
  fifo.word[fifo.count].mode := mode;
  fifo.word[fifo.count].clearFlag := clearFlag;
end;

function holdsWildcard(): boolean;
var
  found: boolean;
begin
  found := false;
  for i: 1..OPS do
    if i <= firmwareReceives.count then
      if ops[firmwareReceives.item[i]].any then
        found := true;
      end;
    end;
  end;
  return found;
end;

-- Firmware posts its held receives again before any newer receive once the slot is in a hardware mode.
function repostDue(): boolean;
begin
  return hardwareMode(firmwareMode) & !firmwareHolding & firmwareReceives.count > 0;
end;

-- From the first sign of a drain, and while a configuration write is on its way, new receives wait in software.
function canPost(): boolean;
begin
  return (PLANT = 8 | (!firmwareHolding & !firmwareFenceDue
                       & (firmwarePending = PENDING_NONE | firmwarePending = PENDING_CLEAR)))
       & (PLANT = 7 | !repostDue());
end;

function quiet(): boolean;
begin
  return fifo.count = 0 & strictQueue.count = 0 & !walkerFlushing & !walkerEnding
       & writebacks.count = 0
       & flushState = FLUSH_IDLE & !drainFlag & matches = 0 & exceptions.count = 0
       & firmwarePending = PENDING_NONE & !firmwareHolding & !firmwareFenceDue & !repostDue();
end;

procedure reset(strict: boolean);
begin
  declaredStrict := strict;
  headersSent := 0;
  receivesSent := 0;
  fifo.count := 0;
  mode := OFF;
  next := OFF;
  firmwareFlag := false;
  drainFlag := false;
  drainStrict := false;
  drainConfirmed := false;
  flushState := FLUSH_IDLE;
  issued := 0;
  for w: 0..WAYS-1 do
    receiveWay[w] := 0;
    messageWay[w] := 0;
  end;
  strictQueue.count := 0;
  receiveList.count := 0;
  messageList.count := 0;
  walkerFlushing := false;
  walkerEnding := false;
  writebacks.count := 0;
  ahead := 0;
  matches := 0;
  exceptions.count := 0;
  reservedMatch := 0;
  reservedException := 0;
  firmwareMode := OFF;
  firmwareHolding := false;
  firmwareFenceDue := false;
  firmwarePending := PENDING_NONE;
  firmwareCleared := false;
  for i: OpId do
    firmwareHeld[i] := false;
  end;
  firmwareReceives.count := 0;
  firmwareMessages.count := 0;
  firmwareLast := 0;
  configWrites := 0;
  referencePending.count := 0;
end;

-- A strict communicator may post wildcards; a relaxed one promises none and allows overtaking.
ruleset strict: boolean do
  startstate "reset"
  begin
    reset(strict);
  end;
end;

-- network and host

-- A header waiting on the link changes nothing until it issues, so the network's offer and the issue are one step.
ruleset source: Source do
  rule "issue a header"
    headersSent < HEADERS & canIssueTraffic() & !configWaiting()
  ==>
  begin
    headersSent := headersSent + 1;
    newOp(HEADER, false);
    ops[issued].source := source;
    stamp();
  end;

  -- In a hardware mode, firmware first looks for the oldest unexpected message that it holds.
  ruleset any: boolean do
    rule "host posts a receive"
      fifo.count < FIFO_PLACES & receivesSent < RECEIVES & (declaredStrict | !any) & canPost()
    ==>
    var
      position: OpRef;
    begin
      receivesSent := receivesSent + 1;
      position := 0;
      if hardwareMode(firmwareMode) & !firmwareHolding & PLANT != 6 then
        for i: 1..OPS do
          if position = 0 & i <= firmwareMessages.count then
            if keyMatch(RECEIVE, source, any, firmwareMessages.item[i]) then
              position := i;
            end;
          end;
        end;
      end;
      if position != 0 then
        newOp(RECEIVE, any);
        if !any then
          ops[issued].source := source;
        end;
        referenceArrive(issued);
        reportMatch(issued, firmwareMessages.item[position]);
        listRemove(firmwareMessages, position);
      else
        fifo.count := fifo.count + 1;
        fifo.word[fifo.count].kind := HOST_RECEIVE;
        fifo.word[fifo.count].id := 0;
        if !any then
          fifo.word[fifo.count].source := source;
        end;
        fifo.word[fifo.count].any := any;
      end;
    end;
  end;
end;

rule "receive DMA takes a match result"
  matches > 0
==>
begin
  matches := matches - 1;
end;

-- issue and decide

-- A host word that decides ahead of a write-back was already in the FIFO when the walker asked for it.
rule "issue a host word"
  fifo.count > 0 & (writebacks.count = 0 | writebacks.entry[1].hostAhead > 0)
  & ((fifo.word[1].kind = HOST_RECEIVE & canIssueTraffic()) | (fifo.word[1].kind = HOST_CONFIG & canIssueConfig()))
==>
var
  word: HostWord;
begin
  for i: 1..WRITEBACK_PLACES do
    if i <= writebacks.count then
      writebacks.entry[i].hostAhead := writebacks.entry[i].hostAhead - 1;
    end;
  end;
  word := fifo.word[1];
  for i: 1..FIFO_PLACES-1 do
    if i < fifo.count then
      fifo.word[i] := fifo.word[i+1];
    end;
  end;
  undefine fifo.word[fifo.count];
  fifo.count := fifo.count - 1;

  if word.kind = HOST_RECEIVE then
    if word.id = 0 then
      newOp(RECEIVE, word.any);
      if !word.any then
        ops[issued].source := word.source;
      end;
      stamp();
    else
      stampAgain(word.id);
    end;
  else
    passWriteback();
    decideConfig(word);
  end;
end;

-- Issue takes a write-back ahead of every other operation. The one that ends a flush reserves a place for its record.
rule "issue accepts a write-back"
  writebackWaiting() & (!writebacks.entry[writebacks.count].flushEnd | exceptionFree() >= 2)
==>
begin
  writebacks.entry[writebacks.count].accepted := true;
  if writebacks.entry[writebacks.count].flushEnd then
    walkerEnding := false;
    if PLANT = 1 then
      -- planted: the walker reports flush done itself once issue has taken the write-back
      pushException(REC_FLUSH_DONE, 0, 0, false);
      drainFlag := false;
      drainStrict := false;
      drainConfirmed := false;
      flushState := FLUSH_IDLE;
    else
      reservedException := reservedException + 1;
    end;
  end;
end;

-- A write-back lands behind at most the operations that were already in the pipeline.
rule "write-back lands"
  writebacks.count > 0 & writebacks.entry[1].accepted
==>
var
  writeback: Writeback;
begin
  writeback := writebacks.entry[1];
  for i: 1..WRITEBACK_PLACES-1 do
    if i < writebacks.count then
      writebacks.entry[i] := writebacks.entry[i+1];
    end;
  end;
  undefine writebacks.entry[writebacks.count];
  writebacks.count := writebacks.count - 1;
  ahead := 0;

  if writeback.draining then
    assert mode = STRICT | mode = DRAINING "write-back drains a slot that is not strict";
    if mode = STRICT then
      mode := DRAINING;
      next := STRICT;
    end;
  end;
  if writeback.firmware then
    firmwareFlag := true;
  end;
  if writeback.flushEnd then
    if PLANT = 1 then
      assert mode = DRAINING "write-back ends a flush that is not running";
      mode := next;
      next := OFF;
      firmwareFlag := true;
    else
      reservedException := reservedException - 1;
      endFlush();
    end;
  end;
end;

-- flush engine

-- A flush starts only once a configuration write of the slot has issued since the drain began. Every receive that
-- firmware posted before it saw the drain has then decided, so none can reach the slot after the flush end.
rule "flush engine takes the drain flag"
  flushState = FLUSH_IDLE & drainFlag & (drainConfirmed | PLANT = 11)
==>
begin
  if drainStrict then
    flushState := FLUSH_WAIT_MODE;
  else
    flushState := FLUSH_SCAN;
  end;
end;

-- A scan operation flushes one entry, posted receives first, and the scan returns to the bin while entries remain.
rule "issue a scan operation"
  flushState = FLUSH_SCAN & issueOpen() & exceptionFree() >= 2
==>
var
  found: boolean;
  more: boolean;
begin
  passWriteback();
  assert mode = DRAINING "scan of a slot that is not draining";
  found := false;
  more := false;
  for w: 0..WAYS-1 do
    if receiveWay[w] != 0 then
      if found then
        more := true;
      else
        found := true;
        pushException(REC_FLUSHED, receiveWay[w], 0, false);
        receiveWay[w] := 0;
      end;
    end;
  end;
  for w: 0..WAYS-1 do
    if messageWay[w] != 0 then
      if found then
        more := true;
      else
        found := true;
        pushException(REC_FLUSHED, messageWay[w], 0, false);
        messageWay[w] := 0;
      end;
    end;
  end;
  if found then
    firmwareFlag := true;
  end;
  if !more | PLANT = 5 then
    flushState := FLUSH_END;
  end;
end;

rule "issue the flush end"
  flushState = FLUSH_END & issueOpen() & exceptionFree() >= 2
==>
begin
  passWriteback();
  endFlush();
end;

-- The strict flush issues once the draining write-back has issued, so it decides after that write-back lands.
rule "issue the strict flush"
  flushState = FLUSH_WAIT_MODE & writebacks.count = 0 & canIssueTraffic() & !configWaiting()
==>
begin
  passWriteback();
  flushState := FLUSH_STRICT;
  reservedMatch := reservedMatch + 1;
  reservedException := reservedException + 1;
  strictQueue.count := strictQueue.count + 1;
  strictQueue.entry[strictQueue.count].flush := true;
end;

-- strict walker

rule "walker takes the queue head"
  strictQueue.count > 0 & !walkerFlushing & !walkerEnding & canPostWriteback()
==>
var
  entry: StrictEntry;
  id: OpId;
  position: OpRef;
begin
  entry := strictQueue.entry[1];
  for i: 1..STRICT_PLACES-1 do
    if i < strictQueue.count then
      strictQueue.entry[i] := strictQueue.entry[i+1];
    end;
  end;
  undefine strictQueue.entry[strictQueue.count];
  strictQueue.count := strictQueue.count - 1;

  reservedMatch := reservedMatch - 1;
  reservedException := reservedException - 1;
  if entry.flush then
    assert drainFlag & drainStrict & mode = DRAINING "strict flush without a strict drain";
    walkerFlushing := true;
  else
    id := entry.id;
    if drainFlag & PLANT != 3 then
      pushException(REC_OP, id, 1, false);
      postWriteback(false, false, true);
    else
      if ops[id].kind = HEADER then
        position := listFind(receiveList, id);
      else
        position := listFind(messageList, id);
      end;
      if position != 0 then
        if ops[id].kind = HEADER then
          reportMatch(id, receiveList.item[position]);
          listRemove(receiveList, position);
        else
          reportMatch(id, messageList.item[position]);
          listRemove(messageList, position);
        end;
        pushMatch();
      elsif receiveList.count + messageList.count < POOL then
        if ops[id].kind = HEADER then
          listAppend(messageList, id);
        else
          listAppend(receiveList, id);
        end;
      else
        pushException(REC_OP, id, 2, false);
        startDrain(true, false);
        postWriteback(true, false, true);
      end;
    end;
  end;
end;

-- Flush records use only free places that no operation reserved.
rule "walker flushes an entry"
  walkerFlushing & receiveList.count + messageList.count > 0 & exceptionFree() >= 1
==>
begin
  if receiveList.count > 0 then
    pushException(REC_FLUSHED, receiveList.item[1], 0, false);
    listRemove(receiveList, 1);
  else
    pushException(REC_FLUSHED, messageList.item[1], 0, false);
    listRemove(messageList, 1);
  end;
end;

-- The flush ends at the decide of this write-back, in operation order, and the walker is free once issue takes it.
rule "walker ends the flush"
  walkerFlushing & receiveList.count + messageList.count = 0 & canPostWriteback()
  & (PLANT != 1 | exceptionFree() >= 1)
==>
begin
  postWriteback(false, true, true);
  walkerFlushing := false;
  walkerEnding := true;
end;

-- firmware

rule "firmware clears the flag"
  firmwarePending = PENDING_NONE & firmwareMode = OFF & !firmwareHolding & !firmwareCleared
  & configWrites < CONFIG_WRITES & fifo.count < FIFO_PLACES
==>
begin
  pushHost(HOST_CONFIG, OFF, true);
  configWrites := configWrites + 1;
  firmwarePending := PENDING_CLEAR;
end;

-- Bit 18 of the enabling write has no effect, so firmware may set it or not.
ruleset request: Mode; clearFlag: boolean do
  rule "firmware enables a hardware mode"
    (request = STRICT | (request = RELAXED & !declaredStrict & !holdsWildcard()))
    & firmwarePending = PENDING_NONE & firmwareCleared & firmwareMode = OFF & !firmwareHolding
    & configWrites < CONFIG_WRITES & fifo.count < FIFO_PLACES
  ==>
  begin
    pushHost(HOST_CONFIG, request, clearFlag);
    configWrites := configWrites + 1;
    firmwareRequest := request;
    firmwarePending := PENDING_ENABLE;
    firmwareCleared := false;
  end;
end;

-- Turning the slot off before the held receives are posted again is not counted, so that firmware can always leave
-- a slot that its receives fill again.
ruleset request: Mode do
  rule "firmware switches the slot"
    request != DRAINING & request != firmwareMode & (request != RELAXED | (!declaredStrict & !holdsWildcard()))
    & firmwarePending = PENDING_NONE & hardwareMode(firmwareMode) & !firmwareHolding
    & ((request = OFF & repostDue()) | configWrites < CONFIG_WRITES) & fifo.count < FIFO_PLACES
  ==>
  begin
    pushHost(HOST_CONFIG, request, false);
    if request != OFF | !repostDue() then
      configWrites := configWrites + 1;
    end;
    firmwareRequest := request;
    firmwarePending := PENDING_SWITCH;
  end;
end;

-- The slot is draining, so the fence is refused and only confirms the drain. It requests the slot's own mode, which
-- matters only if it comes after the flush end (bug 11).
rule "firmware sends a fence"
  firmwareFenceDue & fifo.count < FIFO_PLACES
==>
begin
  pushHost(HOST_CONFIG, firmwareMode, false);
  firmwareRequest := firmwareMode;
  firmwarePending := PENDING_SWITCH;
  firmwareFenceDue := false;
end;

rule "firmware posts a held receive again"
  repostDue() & !firmwareFenceDue & firmwarePending = PENDING_NONE & fifo.count < FIFO_PLACES
==>
var
  id: OpId;
begin
  id := firmwareReceives.item[1];
  assert firmwareMode = STRICT | !ops[id].any "wildcard receive posted again to a relaxed slot";
  listRemove(firmwareReceives, 1);
  ops[id].reposted := true;
  fifo.count := fifo.count + 1;
  fifo.word[fifo.count].kind := HOST_RECEIVE;
  fifo.word[fifo.count].id := id;
end;

rule "firmware takes a record"
  exceptions.count > 0
==>
var
  taken: ExceptionRecord;
begin
  taken := exceptions.entry[1];
  for i: 1..EXCEPTION_PLACES-1 do
    if i < exceptions.count then
      exceptions.entry[i] := exceptions.entry[i+1];
    end;
  end;
  undefine exceptions.entry[exceptions.count];
  exceptions.count := exceptions.count - 1;

  switch taken.recordType
  case REC_OP:
    switch taken.reason
    case 0:
      if firmwareHolding then
        error "record of an off slot during a drain";
      elsif hardwareMode(firmwareMode) then
        error "record of an off slot after firmware enabled it";
      end;
      firmwareTake(taken.id);
    case 1:
      if !firmwareHolding then
        error "record of a draining slot outside a drain";
      end;
      firmwareHold(taken.id);
    case 2:
      if !firmwareHolding then
        if !hardwareMode(firmwareMode) then
          error "full bin or pool reported for a slot that firmware owns";
        end;
        firmwareHolding := true;
        if firmwarePending = PENDING_NONE & PLANT != 9 then
          firmwareFenceDue := true;
        end;
      end;
      firmwareHold(taken.id);
    else
      error "refused operation, but no wildcard is posted to a relaxed slot";
    end;

  case REC_FLUSHED:
    if !firmwareHolding then
      error "flushed entry before its slot started to drain";
    end;
    firmwareHold(taken.id);

  -- Without the confirmation (bug 11), a fence can come after the flush end and start another drain, so the hold
  -- goes on until its record.
  case REC_FLUSH_DONE:
    if !firmwareHolding then
      error "flush done without a flush";
    end;
    if firmwarePending = PENDING_NONE & !firmwareFenceDue then
      firmwareEndHold();
    end;

  case REC_CONFIG:
    switch firmwarePending
    case PENDING_CLEAR:
      if taken.refused | taken.mode != OFF then
        error "clearing write found the slot in a hardware mode";
      end;
      firmwareCleared := true;
    case PENDING_ENABLE:
      if !taken.refused then
        assert taken.mode = firmwareRequest "enabling write applied another mode";
        firmwareMode := firmwareRequest;
      else
        assert taken.firmware "enabling write refused with the flag clear";
      end;
    case PENDING_SWITCH:
      if taken.mode != DRAINING then
        error "switching write found the slot off while firmware had it enabled";
      end;
      if !taken.refused then
        assert taken.next = firmwareRequest "switching write kept another mode";
      end;
      firmwareMode := taken.next;
      firmwareHolding := true;
    else
      error "configuration result without a write";
    end;
    firmwarePending := PENDING_NONE;
    undefine firmwareRequest;
  end;
end;

rule "slice is quiet"
  quiet()
==>
begin
end;

-- checks

invariant "every operation is in exactly one place"
  forall i: OpId do
    (i <= issued -> places(i) = 1) & (i > issued -> places(i) = 0)
  end;

-- A compatible pair left unmatched at rest can never meet again.
invariant "no match is lost at rest"
  quiet() ->
  forall a: OpId do forall b: OpId do
    (a <= issued & b <= issued) -> (ops[a].partner = 0 & ops[b].partner = 0 -> !compatible(a, b))
  end end;

invariant "reservations fit the queues"
  matches + reservedMatch <= MATCH_PLACES & exceptions.count + reservedException <= EXCEPTION_PLACES;

invariant "strict drain only of a strict slot"
  drainFlag & drainStrict -> mode = STRICT | mode = DRAINING;

invariant "next mode only while draining"
  mode != DRAINING -> next = OFF;

liveness "the slice can always come to rest"
  quiet();
