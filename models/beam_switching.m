-- Each rule that fires is one array clock edge, one step of the host port, or
-- a reset or sync. The crossing is taken as an ordered FIFO that a reset of
-- either side empties at once, which the bank activation model justifies.
-- Frame numbers wrap at FrameCount and are compared over half that range, so
-- the wrap of the 44-bit frame number happens inside every long run.
-- Queue entries are kept head first and shifted up when the head leaves.

const
  FrameCount: 8;
  QueueDepth: 2;
  EntryLimit: 2;
  EpochCount: 2;
  KeyCount: 2;
  PortResetLimit: 1;
  NewEpochLimit: 1;

  -- design choices, switched one at a time by the mutant targets
  Lead: 2;
  CompareAhead: 1;
  StaleBeforeSkip: true;
  RefuseStaleEpoch: true;
  StaleCheckEveryEntry: true;
  CountPerEntry: true;
  RefuseNamedBank: true;
  SlotNamesBank: true;
  HoldActivationOnEntry: true;
  KeepActivationOnEntry: true;
  HoldPointingOnEntry: true;
  LaterEntryKeepsHeldChange: true;
  ResetWithdrawsActivation: true;
  SyncAfterArrayReset: true;
  ApplyActivation: true;

type
  Frame: 0..FrameCount-1;
  Epoch: 0..EpochCount-1;
  EpochSerial: 0..NewEpochLimit;
  Key: 0..KeyCount-1;
  Bank: 0..1;
  Pointing: 0..1;
  EntryIndex: 0..EntryLimit-1;
  EntryCount: 0..EntryLimit;
  QueueIndex: 0..QueueDepth-1;
  QueueCount: 0..QueueDepth;
  NamedCount: 0..QueueDepth+1;

  Entry: record
    frame: Frame;
    bank: Bank;
    pointing: Pointing;
  end;

  Opcode: enum { Schedule, ClearQueue, Activate, PointingWrite, WeightWrite };
  Result: enum { Done, Refused, Replayed };
  Reason: enum { NoReason, Stale, Full, Order, Late };

  Command: record
    opcode: Opcode;
    key: Key;
    epoch: Epoch;
    total: EntryCount;
    entries: array [EntryIndex] of Entry;
    bank: Bank;
    pointing: Pointing;
  end;

  Answer: record
    opcode: Opcode;
    result: Result;
    accepted: EntryCount;
    reason: Reason;
  end;

  HostState: enum { HostIdle, HostSending, HostWaiting, HostDropped };

var
  -- host and host port
  host: HostState;
  command: Command;
  next_key: Key;
  sent: EntryCount;
  answer: Answer;

  -- executor, array side
  held_key: Key;
  done_count: EntryCount;
  taken: EntryCount;
  replay: boolean;
  refusal: Reason;
  skipped: boolean;

  -- control, array side
  epoch_set: boolean;
  epoch: Epoch;
  frame: Frame;
  compared: boolean;
  queue: array [QueueIndex] of Entry;
  queued: QueueCount;
  slot: Entry;
  named: array [Bank] of NamedCount;
  active: Bank;
  pointing: Pointing;
  held_pointing: Pointing;
  pending: Bank;

  -- entries ahead of the held change, kept only by the held_change_dropped_by_later_entry mutant
  held_ahead: NamedCount;

  -- budgets
  port_resets: 0..PortResetLimit;
  new_epochs: 0..NewEpochLimit;

  -- ghost
  epoch_serial: EpochSerial;
  command_serial: EpochSerial;
  queued_entries: array [EntryIndex] of boolean;
  written_pointing: Pointing;

function Later(a: Frame; b: Frame): boolean;
begin
  return (a + FrameCount - b) % FrameCount >= 1
       & (a + FrameCount - b) % FrameCount < FrameCount / 2;
end;

function Distance(a: Frame; b: Frame): Frame;
begin
  return (a + FrameCount - b) % FrameCount;
end;

function SlotValid(): boolean;
begin
  return !isundefined(slot.frame);
end;

function BankNamed(bank: Bank): boolean;
begin
  return (SlotValid() & slot.bank = bank)
       | exists i: QueueIndex do i < queued & queue[i].bank = bank end;
end;

function CommandLength(): EntryCount;
begin
  if command.opcode = Schedule then
    return command.total;
  end;
  return 1;
end;

-- answers

procedure PushAnswer(opcode: Opcode; result: Result; accepted: EntryCount; reason: Reason);
begin
  if !isundefined(answer.opcode) then
    error "answer FIFO overflow";
  end;
  if host != HostWaiting | taken != CommandLength() then
    error "answer to an attempt the array has not received";
  end;
  if opcode != command.opcode then
    error "answer to another command";
  end;
  answer.opcode := opcode;
  answer.result := result;
  answer.accepted := accepted;
  answer.reason := reason;
end;

-- queue

procedure ShiftQueue();
begin
  for i: QueueIndex do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure EmptyQueue();
begin
  undefine queue;
  queued := 0;
  undefine slot;
  for b: Bank do
    named[b] := 0;
  end;
  if !LaterEntryKeepsHeldChange & !isundefined(held_pointing) then
    held_ahead := 0;
  end;
end;

procedure AcceptEntry(index: EntryIndex);
var
  entry: Entry;
begin
  if isundefined(command_serial) | command_serial != epoch_serial then
    error "entry of another epoch accepted";
  end;
  if queued_entries[index] then
    error "entry queued twice";
  end;
  queued_entries[index] := true;

  entry := command.entries[index];
  queue[queued] := entry;
  queued := queued + 1;
  named[entry.bank] := named[entry.bank] + 1;
  if CountPerEntry then
    done_count := done_count + 1;
  end;
end;

function CheckEntry(index: EntryIndex): Reason;
var
  entry: Entry;
begin
  entry := command.entries[index];
  if !epoch_set | (RefuseStaleEpoch & command.epoch != epoch) then
    return Stale;
  end;
  if queued = QueueDepth then
    return Full;
  end;
  if queued > 0 & !Later(entry.frame, queue[queued - 1].frame) then
    return Order;
  end;
  if Distance(entry.frame, frame) < Lead | Distance(entry.frame, frame) >= FrameCount / 2 then
    return Late;
  end;
  return NoReason;
end;

procedure FinishSchedule();
var
  result: Result;
begin
  if refusal = NoReason
     & (!epoch_set | isundefined(command_serial) | command_serial != epoch_serial) then
    error "answer accepts entries of a stale epoch";
  end;
  if !CountPerEntry & refusal = NoReason then
    done_count := command.total;
  end;
  if refusal != NoReason then
    result := Refused;
  elsif skipped then
    result := Replayed;
  else
    result := Done;
  end;
  PushAnswer(Schedule, result, done_count, refusal);
end;

-- executor

procedure ScheduleItem(index: EntryIndex);
var
  reason: Reason;
begin
  -- entries after the first refusal are not looked at
  if refusal = NoReason then
    if replay & StaleBeforeSkip & (index = 0 | StaleCheckEveryEntry)
       & (!epoch_set | (RefuseStaleEpoch & command.epoch != epoch)) then
      refusal := Stale;
    elsif replay & index < done_count then
      skipped := true;
    else
      reason := CheckEntry(index);
      if reason = NoReason then
        AcceptEntry(index);
      else
        refusal := reason;
      end;
    end;
  end;

  if index + 1 = command.total then
    FinishSchedule();
  end;
end;

procedure ExecuteItem(active_before: Bank);
var
  index: EntryIndex;
begin
  index := taken;
  taken := taken + 1;

  if index = 0 then
    if !isundefined(held_key) & held_key = command.key then
      replay := true;
    else
      held_key := command.key;
      done_count := 0;
      replay := false;
    end;
    refusal := NoReason;
    skipped := false;
  end;

  if command.opcode != Schedule & replay & done_count > 0 then
    PushAnswer(command.opcode, Replayed, 0, NoReason);
    return;
  end;

  switch command.opcode
  case Schedule:
    ScheduleItem(index);

  case ClearQueue:
    EmptyQueue();
    done_count := 1;
    PushAnswer(ClearQueue, Done, 0, NoReason);

  case Activate:
    -- answered and counted at the boundary where it takes effect
    pending := command.bank;

  case PointingWrite:
    held_pointing := command.pointing;
    if !LaterEntryKeepsHeldChange then
      held_ahead := queued + (SlotValid() ? 1 : 0);
    end;
    done_count := 1;
    written_pointing := command.pointing;
    PushAnswer(PointingWrite, Done, 0, NoReason);

  case WeightWrite:
    done_count := 1;
    if command.bank = active_before | command.bank = active
       | (RefuseNamedBank & named[command.bank] > 0) then
      PushAnswer(WeightWrite, Refused, 0, NoReason);
    else
      if command.bank = active_before | command.bank = active | BankNamed(command.bank) then
        error "weight write landed in a bank in force or named by a switch";
      end;
      PushAnswer(WeightWrite, Done, 0, NoReason);
    end;
  endswitch;
end;

procedure ApplyHeldChanges();
begin
  if !isundefined(held_pointing) then
    pointing := held_pointing;
    undefine held_pointing;
    undefine held_ahead;
  end;
  -- a lost write is seen here only when its value differs from the pointing in force
  if !isundefined(written_pointing) then
    if pointing != written_pointing then
      error "pointing write not in force after the first boundary without an entry";
    end;
    undefine written_pointing;
  end;

  if !isundefined(pending) & ApplyActivation then
    active := pending;
    undefine pending;
    done_count := 1;
    PushAnswer(Activate, Done, 0, NoReason);
  end;
end;

-- array clock

ruleset event: enum { Plain, Compare, Boundary } do
  rule "array clock"
    (event = Plain & host != HostIdle & taken < sent)
    | (event = Compare & epoch_set & !compared)
    | (event = Boundary & epoch_set & compared)
  ==>
  var
    applied: boolean;
    active_before: Bank;
  begin
    applied := false;
    active_before := active;

    -- boundary, entry in the slot
    if event = Boundary then
      frame := (frame + 1) % FrameCount;
      compared := false;
      if SlotValid() then
        if slot.frame != frame then
          error "entry applied on another frame";
        end;
        active := slot.bank;
        pointing := slot.pointing;
        if SlotNamesBank then
          named[slot.bank] := named[slot.bank] - 1;
        end;
        if !LaterEntryKeepsHeldChange & !isundefined(held_pointing) then
          if held_ahead > 0 then
            held_ahead := held_ahead - 1;
          else
            undefine held_pointing;
            undefine held_ahead;
          end;
        end;
        undefine slot;
        applied := true;
      end;
      if queued > 0 & queue[0].frame = frame then
        error "entry missed its frame";
      end;
    end;

    -- head compare
    if event = Compare then
      compared := true;
      if queued > 0 & queue[0].frame = (frame + CompareAhead) % FrameCount then
        slot := queue[0];
        if !SlotNamesBank then
          named[slot.bank] := named[slot.bank] - 1;
        end;
        ShiftQueue();
      end;
    end;

    if host != HostIdle & taken < sent then
      ExecuteItem(active_before);
    end;

    -- boundary without an entry, or the changes it holds back
    if event = Boundary then
      if !applied then
        ApplyHeldChanges();
      else
        if !HoldPointingOnEntry & !isundefined(held_pointing) then
          undefine held_pointing;
          undefine held_ahead;
        end;
        if !isundefined(pending) & !HoldActivationOnEntry then
          PushAnswer(Activate, Done, 0, NoReason);
          if active != pending then
            error "activation answered before it took effect";
          end;
          undefine pending;
        elsif !KeepActivationOnEntry then
          undefine pending;
        end;
      end;
    end;
  end;
end;

-- host and host port

procedure StartCommand();
begin
  command.key := next_key;
  next_key := (next_key + 1) % KeyCount;
  command.epoch := epoch;
  if epoch_set then
    command_serial := epoch_serial;
  else
    undefine command_serial;
  end;
  for i: EntryIndex do
    queued_entries[i] := false;
  end;
  sent := CommandLength();
  host := HostWaiting;
end;

ruleset total: 1..EntryLimit; offset: 2..3; first: Bank; second: Bank do
  rule "host starts a schedule"
    host = HostIdle & (total = 2 | second = 0)
  ==>
  begin
    command.opcode := Schedule;
    command.total := total;
    command.entries[0].frame := ((epoch_set ? frame : FrameCount - 1) + offset) % FrameCount;
    command.entries[0].bank := first;
    command.entries[0].pointing := first;
    if total = 2 then
      command.entries[1].frame := (command.entries[0].frame + 1) % FrameCount;
      command.entries[1].bank := second;
      command.entries[1].pointing := second;
    end;
    StartCommand();
  end;
end;

ruleset opcode: Opcode; bank: Bank; value: Pointing do
  rule "host starts a command"
    host = HostIdle & opcode != Schedule
    & (opcode = Activate | opcode = WeightWrite | bank = 0)
    & (opcode = PointingWrite | value = 0)
  ==>
  begin
    command.opcode := opcode;
    switch opcode
    case Activate, WeightWrite:
      command.bank := bank;
    case PointingWrite:
      command.pointing := value;
    else
    endswitch;
    StartCommand();
  end;
end;

rule "host port takes the answer"
  !isundefined(answer.opcode)
==>
begin
  if host != HostWaiting then
    error "answer with no command waiting";
  end;
  if answer.opcode = Schedule then
    assert answer.accepted
           = (queued_entries[0] ? 1 : 0) + (queued_entries[1] ? 1 : 0)
      "answered count differs from the entries queued";
  end;
  host := HostIdle;
  undefine answer;
  undefine command;
  undefine done_count;
  undefine command_serial;
  undefine queued_entries;
  sent := 0;
  taken := 0;
  undefine replay;
  undefine refusal;
  undefine skipped;
end;

rule "host retransmits"
  host = HostDropped
==>
begin
  sent := CommandLength();
  host := HostWaiting;
end;

-- resets and syncs

procedure ResetCrossing();
begin
  undefine answer;
  if host != HostIdle then
    host := HostDropped;
  end;
  sent := 0;
  taken := 0;
  undefine replay;
  undefine refusal;
  undefine skipped;
end;

rule "host port reset"
  port_resets < PortResetLimit
==>
begin
  port_resets := port_resets + 1;
  ResetCrossing();
  if ResetWithdrawsActivation then
    undefine pending;
  end;
end;

-- the key and the count survive, and the epoch is lost until the next sync
rule "array reset"
  new_epochs < NewEpochLimit
==>
begin
  new_epochs := new_epochs + 1;
  ResetCrossing();
  EmptyQueue();
  undefine held_pointing;
  undefine held_ahead;
  undefine written_pointing;
  undefine pending;
  epoch_set := false;
  compared := false;
  undefine frame;
end;

rule "sync starts a new epoch"
  (!epoch_set & SyncAfterArrayReset) | (epoch_set & new_epochs < NewEpochLimit)
==>
begin
  if epoch_set then
    new_epochs := new_epochs + 1;
  end;
  EmptyQueue();
  epoch := (epoch + 1) % EpochCount;
  epoch_serial := epoch_serial + 1;
  epoch_set := true;
  frame := FrameCount - 1;
  compared := false;
end;

startstate
begin
  host := HostIdle;
  undefine command;
  next_key := 0;
  sent := 0;
  undefine answer;

  undefine held_key;
  done_count := 0;
  taken := 0;
  undefine replay;
  undefine refusal;
  undefine skipped;

  epoch_set := true;
  epoch := 1;
  frame := FrameCount - 1;
  compared := false;
  undefine queue;
  queued := 0;
  undefine slot;
  for b: Bank do
    named[b] := 0;
  end;
  active := 0;
  pointing := 0;
  undefine held_pointing;
  undefine held_ahead;
  undefine pending;

  port_resets := 0;
  new_epochs := 0;

  epoch_serial := 0;
  undefine command_serial;
  undefine queued_entries;
  undefine written_pointing;
end;

-- checks

invariant "queued entries are ahead of the beamformer"
  forall i: QueueIndex do
    i >= queued | (epoch_set & Later(queue[i].frame, frame))
  end
  & (!SlotValid() | (epoch_set & slot.frame = (frame + 1) % FrameCount));

invariant "a command whose words are all taken is answered or pending"
  host != HostWaiting | taken < sent | !isundefined(answer.opcode)
  | (command.opcode = Activate & !isundefined(pending));

liveness "commands are answered"
  host = HostIdle;
