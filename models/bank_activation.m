-- Each rule that fires is one clock edge of one domain, or an asynchronous
-- reset edge, so the two clocks interleave without any ratio bound.
-- Synchronizers are two flops deep. Pointers are kept in binary. Their Gray
-- code only ever changes by one step, or is cleared while the far side is out
-- of Run, so a synchronizer sees either the old or the new value. A pointer's
-- first stage samples on every edge and its second stage is held at zero
-- outside Run. A first stage that samples a clear as it happens is loaded
-- again before its side returns to Run, which the model does not show.
-- A RAM slot is undefined once it has been read or discarded.

const
  EntryDepth: 2;
  AnswerDepth: 1;
  WordCount: 2;
  BankCount: 2;
  SerialCount: 4;
  ResetLimit: 2;

  -- design choices, switched one at a time by the mutant targets
  UnitReset: true;
  HandshakeOnFreeClock: true;
  ResetHeldForHandshake: true;
  ResetDropsPending: true;
  AnswerAfterEffect: true;
  RefuseActiveBank: true;

type
  Bank: 0..BankCount-1;
  Word: 0..WordCount-1;
  Serial: 0..SerialCount-1;
  EntryPointer: 0..2*EntryDepth-1;
  AnswerPointer: 0..2*AnswerDepth-1;
  EntrySlot: 0..EntryDepth-1;
  AnswerSlot: 0..AnswerDepth-1;
  Stage: 0..1;

  Opcode: enum { WeightWrite, Activate };

  Entry: record
    opcode: Opcode;
    bank: Bank;
    word: Word;
    value: boolean;
    serial: Serial;
  end;

  AnswerKind: enum { Written, Refused, Activated };
  Answer: record
    kind: AnswerKind;
    bank: Bank;
  end;

  Command: record
    opcode: Opcode;
    bank: Bank;
    value: boolean;
  end;

  Belief: record
    active: Bank;
    weights: array [Bank] of boolean;
  end;

  MasterState: enum { MasterRun, MasterClear, MasterRelease };
  SlaveState: enum { SlaveRun, SlaveHold, SlaveClear };
  EngineState: enum { EngineIdle, EngineSending, EngineWaiting };

  -- write side of the entry FIFO, read side of the answer FIFO
  EthernetSide: record
    reset: boolean;
    state: MasterState;
    request: boolean;
    acknowledge_sync: array [Stage] of boolean;
    need_sync: array [Stage] of boolean;
    entry_write: EntryPointer;
    entry_read_sync: array [Stage] of EntryPointer;
    answer_read: AnswerPointer;
    answer_write_sync: array [Stage] of AnswerPointer;
    engine: EngineState;
    command: Command;
    word: Word;
    belief: Belief;
  end;

  -- read side of the entry FIFO, write side of the answer FIFO
  ArraySide: record
    reset: boolean;
    state: SlaveState;
    acknowledge: boolean;
    need: boolean;
    request_sync: array [Stage] of boolean;
    entry_read: EntryPointer;
    entry_write_sync: array [Stage] of EntryPointer;
    answer_write: AnswerPointer;
    answer_read_sync: array [Stage] of AnswerPointer;
    pending: Bank;
    refused: boolean;
    last_serial: Serial;
    active: Bank;
    weights: array [Bank] of array [Word] of boolean;
  end;

var
  ethernet: EthernetSide;
  array_side: ArraySide;

  -- dual-port RAMs
  entries: array [EntrySlot] of Entry;
  answers: array [AnswerSlot] of Answer;

  -- ghost
  next_serial: Serial;
  resets: 0..ResetLimit;

function EntryCount(write: EntryPointer; read: EntryPointer): EntryPointer;
begin
  return (write + 2*EntryDepth - read) % (2*EntryDepth);
end;

function AnswerCount(write: AnswerPointer; read: AnswerPointer): AnswerPointer;
begin
  return (write + 2*AnswerDepth - read) % (2*AnswerDepth);
end;

function OtherBank(bank: Bank): Bank;
begin
  return BankCount - 1 - bank;
end;

-- ethernet side

procedure DropCommand();
begin
  if ethernet.engine != EngineIdle then
    switch ethernet.command.opcode
    case Activate:
      undefine ethernet.belief.active;
    case WeightWrite:
      undefine ethernet.belief.weights[ethernet.command.bank];
    endswitch;
  end;
  ethernet.engine := EngineIdle;
  undefine ethernet.command;
  undefine ethernet.word;
end;

procedure ClearEthernetPointers();
begin
  ethernet.entry_write := 0;
  ethernet.answer_read := 0;
  ethernet.entry_read_sync[1] := 0;
  ethernet.answer_write_sync[1] := 0;
  undefine answers;
end;

procedure ReceiveAnswer();
var
  slot: AnswerSlot;
  answer: Answer;
begin
  slot := ethernet.answer_read % AnswerDepth;
  if isundefined(answers[slot].kind) then
    error "answer read twice or after a reset discarded it";
  end;
  answer := answers[slot];
  undefine answers[slot];
  ethernet.answer_read := (ethernet.answer_read + 1) % (2*AnswerDepth);

  if ethernet.engine != EngineWaiting then
    error "answer with no command waiting";
  end;
  if answer.bank != ethernet.command.bank then
    error "answer names another bank";
  end;

  switch ethernet.command.opcode
  case Activate:
    if answer.kind != Activated then
      error "answer to another command";
    end;
    ethernet.belief.active := answer.bank;
  case WeightWrite:
    switch answer.kind
    case Written:
      for w: Word do
        assert array_side.weights[answer.bank][w] = ethernet.command.value
          "write answered before all its words landed";
      end;
      ethernet.belief.weights[answer.bank] := ethernet.command.value;
      ethernet.belief.active := OtherBank(answer.bank);
    case Refused:
      ethernet.belief.active := answer.bank;
    case Activated:
      error "answer to another command";
    endswitch;
  endswitch;

  ethernet.engine := EngineIdle;
  undefine ethernet.command;
end;

procedure PushEntry();
var
  slot: EntrySlot;
begin
  slot := ethernet.entry_write % EntryDepth;
  if !isundefined(entries[slot].opcode) then
    error "entry overwritten before it was read";
  end;
  entries[slot].opcode := ethernet.command.opcode;
  entries[slot].bank := ethernet.command.bank;
  entries[slot].serial := next_serial;
  next_serial := (next_serial + 1) % SerialCount;
  ethernet.entry_write := (ethernet.entry_write + 1) % (2*EntryDepth);

  if ethernet.command.opcode = WeightWrite then
    entries[slot].word := ethernet.word;
    entries[slot].value := ethernet.command.value;
    if ethernet.word = WordCount - 1 then
      ethernet.engine := EngineWaiting;
      undefine ethernet.word;
    else
      ethernet.word := ethernet.word + 1;
    end;
  else
    ethernet.engine := EngineWaiting;
  end;
end;

rule "ethernet clock"
var
  acknowledge_seen: boolean;
  need_seen: boolean;
  entry_read_seen: EntryPointer;
  answer_write_seen: AnswerPointer;
begin
  acknowledge_seen := ethernet.acknowledge_sync[1];
  need_seen := ethernet.need_sync[1];
  entry_read_seen := ethernet.entry_read_sync[1];
  answer_write_seen := ethernet.answer_write_sync[1];

  -- synchronizers
  ethernet.acknowledge_sync[1] := ethernet.acknowledge_sync[0];
  ethernet.acknowledge_sync[0] := array_side.acknowledge;
  ethernet.need_sync[1] := ethernet.need_sync[0];
  ethernet.need_sync[0] := array_side.need;
  if ethernet.state = MasterRun then
    ethernet.entry_read_sync[1] := ethernet.entry_read_sync[0];
    ethernet.answer_write_sync[1] := ethernet.answer_write_sync[0];
  else
    ethernet.entry_read_sync[1] := 0;
    ethernet.answer_write_sync[1] := 0;
  end;
  ethernet.entry_read_sync[0] := array_side.entry_read;
  ethernet.answer_write_sync[0] := array_side.answer_write;

  switch ethernet.state
  case MasterRun:
    if UnitReset & (ethernet.reset | need_seen) then
      ethernet.state := MasterClear;
      ethernet.request := true;
      DropCommand();
    elsif !ethernet.reset then
      if answer_write_seen != ethernet.answer_read then
        ReceiveAnswer();
      end;
      if ethernet.engine = EngineSending
         & EntryCount(ethernet.entry_write, entry_read_seen) != EntryDepth then
        PushEntry();
      end;
    end;

  -- once acknowledged, the array side is in Clear and does not sample the pointers
  case MasterClear:
    if acknowledge_seen & !ethernet.reset then
      ClearEthernetPointers();
      ethernet.request := false;
      ethernet.state := MasterRelease;
    end;

  case MasterRelease:
    if !acknowledge_seen then
      ethernet.state := MasterRun;
    end;
  endswitch;
end;

ruleset opcode: Opcode; bank: Bank; value: boolean do
  rule "host port starts a command"
    !ethernet.reset & ethernet.state = MasterRun & ethernet.engine = EngineIdle
    & (opcode = WeightWrite | !value)
  ==>
  begin
    ethernet.command.opcode := opcode;
    ethernet.command.bank := bank;
    switch opcode
    case Activate:
      undefine ethernet.belief.active;
    case WeightWrite:
      ethernet.command.value := value;
      ethernet.word := 0;
      undefine ethernet.belief.weights[bank];
    endswitch;
    ethernet.engine := EngineSending;
  end;
end;

-- array side

procedure ClearArrayPointers();
begin
  array_side.entry_read := 0;
  array_side.answer_write := 0;
  array_side.entry_write_sync[1] := 0;
  array_side.answer_read_sync[1] := 0;
  undefine entries;
  undefine array_side.last_serial;
end;

procedure PushAnswer(kind: AnswerKind; bank: Bank; answer_read_seen: AnswerPointer);
var
  slot: AnswerSlot;
begin
  if AnswerCount(array_side.answer_write, answer_read_seen) = AnswerDepth then
    error "answer FIFO overflow";
  end;
  slot := array_side.answer_write % AnswerDepth;
  if !isundefined(answers[slot].kind) then
    error "answer overwritten before it was read";
  end;
  answers[slot].kind := kind;
  answers[slot].bank := bank;
  array_side.answer_write := (array_side.answer_write + 1) % (2*AnswerDepth);
end;

procedure ExecuteEntry(answer_read_seen: AnswerPointer);
var
  slot: EntrySlot;
  entry: Entry;
begin
  slot := array_side.entry_read % EntryDepth;
  if isundefined(entries[slot].opcode) then
    error "entry read twice or after a reset discarded it";
  end;
  entry := entries[slot];
  undefine entries[slot];
  array_side.entry_read := (array_side.entry_read + 1) % (2*EntryDepth);

  if !isundefined(array_side.last_serial) then
    assert entry.serial = (array_side.last_serial + 1) % SerialCount "entries out of order";
  end;
  array_side.last_serial := entry.serial;

  switch entry.opcode
  case Activate:
    array_side.pending := entry.bank;
    if !AnswerAfterEffect then
      PushAnswer(Activated, entry.bank, answer_read_seen);
    end;

  case WeightWrite:
    if entry.word = 0 | isundefined(array_side.refused) then
      array_side.refused := false;
    end;
    if RefuseActiveBank & entry.bank = array_side.active then
      array_side.refused := true;
    else
      assert entry.bank != array_side.active "write landed in the active bank";
      assert isundefined(array_side.pending) | array_side.pending != entry.bank
        "write reached a bank with an activation pending";
      array_side.weights[entry.bank][entry.word] := entry.value;
    end;
    if entry.word = WordCount - 1 then
      if array_side.refused then
        PushAnswer(Refused, entry.bank, answer_read_seen);
      else
        PushAnswer(Written, entry.bank, answer_read_seen);
      end;
      undefine array_side.refused;
    end;
  endswitch;
end;

ruleset boundary: boolean do
  rule "array clock"
  var
    request_seen: boolean;
    entry_write_seen: EntryPointer;
    answer_read_seen: AnswerPointer;
  begin
    request_seen := array_side.request_sync[1];
    entry_write_seen := array_side.entry_write_sync[1];
    answer_read_seen := array_side.answer_read_sync[1];

    -- synchronizers
    array_side.request_sync[1] := array_side.request_sync[0];
    array_side.request_sync[0] := ethernet.request;
    if array_side.state = SlaveRun then
      array_side.entry_write_sync[1] := array_side.entry_write_sync[0];
      array_side.answer_read_sync[1] := array_side.answer_read_sync[0];
    else
      array_side.entry_write_sync[1] := 0;
      array_side.answer_read_sync[1] := 0;
    end;
    array_side.entry_write_sync[0] := ethernet.entry_write;
    array_side.answer_read_sync[0] := ethernet.answer_read;

    switch array_side.state
    case SlaveRun:
      if request_seen then
        -- the ethernet side is in Clear and does not sample the pointers
        ClearArrayPointers();
        if ResetDropsPending then
          undefine array_side.pending;
          undefine array_side.refused;
        end;
        array_side.acknowledge := true;
        array_side.state := SlaveClear;

      elsif array_side.reset then
        if UnitReset then
          array_side.need := true;
          array_side.state := SlaveHold;
        end;

      elsif !isundefined(array_side.pending) & boundary then
        -- frame boundary
        array_side.active := array_side.pending;
        undefine array_side.pending;
        if AnswerAfterEffect then
          PushAnswer(Activated, array_side.active, answer_read_seen);
        end;

      elsif entry_write_seen != array_side.entry_read then
        ExecuteEntry(answer_read_seen);
      end;

    case SlaveHold:
      if request_seen then
        ClearArrayPointers();
        array_side.acknowledge := true;
        array_side.need := false;
        array_side.state := SlaveClear;
      end;

    case SlaveClear:
      if !request_seen & !array_side.reset then
        array_side.acknowledge := false;
        array_side.state := SlaveRun;
      end;
    endswitch;
  end;
end;

-- Domain resets are asserted asynchronously. With the unit reset they reach
-- the crossing only through its handshake, which runs on the free-running
-- clocks, so the handshake is never cut short. The reset synchronizer holds a
-- reset until the handshake has taken it.

rule "ethernet reset asserted"
  !ethernet.reset & resets < ResetLimit
==>
begin
  resets := resets + 1;
  ethernet.reset := true;
  DropCommand();
  if !UnitReset then
    ClearEthernetPointers();
  elsif !HandshakeOnFreeClock then
    ethernet.state := MasterClear;
    ethernet.request := true;
    for s: Stage do
      ethernet.acknowledge_sync[s] := false;
      ethernet.need_sync[s] := false;
    end;
  end;
end;

rule "ethernet reset released"
  ethernet.reset
  & (ethernet.state = MasterClear | !UnitReset | !ResetHeldForHandshake)
==>
begin
  ethernet.reset := false;
end;

-- configuration (active bank, weights) keeps its value through an array reset
rule "array reset asserted"
  !array_side.reset & resets < ResetLimit
==>
begin
  resets := resets + 1;
  array_side.reset := true;
  undefine array_side.pending;
  undefine array_side.refused;
  if !UnitReset then
    ClearArrayPointers();
  elsif !HandshakeOnFreeClock then
    array_side.state := SlaveHold;
    array_side.need := true;
    array_side.acknowledge := false;
    for s: Stage do
      array_side.request_sync[s] := false;
    end;
  end;
end;

rule "array reset released"
  array_side.reset
  & (array_side.state != SlaveRun | !UnitReset | !ResetHeldForHandshake)
==>
begin
  array_side.reset := false;
end;

startstate
begin
  ethernet.reset := false;
  ethernet.state := MasterRun;
  ethernet.request := false;
  for s: Stage do
    ethernet.acknowledge_sync[s] := false;
    ethernet.need_sync[s] := false;
    ethernet.entry_read_sync[s] := 0;
    ethernet.answer_write_sync[s] := 0;
  end;
  ClearEthernetPointers();
  ethernet.engine := EngineIdle;
  undefine ethernet.command;
  undefine ethernet.word;

  array_side.reset := false;
  array_side.state := SlaveRun;
  array_side.acknowledge := false;
  array_side.need := false;
  for s: Stage do
    array_side.request_sync[s] := false;
    array_side.entry_write_sync[s] := 0;
    array_side.answer_read_sync[s] := 0;
  end;
  ClearArrayPointers();
  undefine array_side.pending;
  undefine array_side.refused;
  array_side.active := 0;
  for b: Bank do
    for w: Word do
      array_side.weights[b][w] := false;
    end;
  end;

  ethernet.belief.active := 0;
  for b: Bank do
    ethernet.belief.weights[b] := false;
  end;

  next_serial := 0;
  resets := 0;
end;

-- checks

invariant "host port view of the banks is correct"
  (isundefined(ethernet.belief.active) | ethernet.belief.active = array_side.active)
  & forall b: Bank do
      isundefined(ethernet.belief.weights[b])
      | forall w: Word do array_side.weights[b][w] = ethernet.belief.weights[b] end
    end;

liveness "commands complete and the crossing runs"
  ethernet.engine = EngineIdle & ethernet.state = MasterRun & array_side.state = SlaveRun;
