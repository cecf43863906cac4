-- The 16-bit sequence number is cut to SequenceCount values. A message is
-- dropped by the network once the host has taken MessageLifetime new numbers
-- since it was sent, which stands for the network's message lifetime.

const
  SequenceCount: 3;
  SessionCount: 2;
  MessageLifetime: 2;
  RequestSlots: 2;
  ResponseSlots: 1;
  BankCount: 2;
  ResetLimit: 2;
  RestartLimit: 1;

  -- design choices, switched one at a time by the mutant targets
  KeyBySession: true;
  NamedActivation: true;
  HoldOffAfterReset: true;
  WaitAfterRestart: true;

type
  Sequence: 0..SequenceCount-1;
  Session: 0..SessionCount-1;
  Bank: 0..BankCount-1;
  Age: 0..MessageLifetime-1;
  RequestSlot: scalarset(RequestSlots);
  ResponseSlot: scalarset(ResponseSlots);

  Opcode: enum { Activate, WeightWrite, RegisterWrite };
  Command: record
    opcode: Opcode;
    bank: Bank;
    value: boolean;
  end;

  Status: enum { Done, Refused, Rejected };

  Request: record
    session: Session;
    sequence: Sequence;
    command: Command;
    age: Age;
  end;

  Response: record
    session: Session;
    sequence: Sequence;
    status: Status;
    opcode: Opcode;
    expected: Sequence;
    age: Age;
  end;

  ArrayState: record
    active: Bank;
    weights: array [Bank] of boolean;
    register: boolean;
  end;

  HostState: enum { HostIdle, HostWaiting };

  Host: record
    state: HostState;
    session: Session;
    sequence: Sequence;
    command: Command;
    belief: ArrayState;
    restarts: 0..RestartLimit;
  end;

  Port: record
    session: Session;
    sequence: Sequence;
    cached: Response;
    resets: 0..ResetLimit;
  end;

var
  array_state: ArrayState;
  host: Host;
  port: Port;
  requests: array [RequestSlot] of Request;
  responses: array [ResponseSlot] of Response;

  -- ghost state for the order check
  executed: boolean;
  session_started: boolean;

function Successor(sequence: Sequence): Sequence;
begin
  return (sequence + 1) % SequenceCount;
end;

function SameKey(session_a: Session; sequence_a: Sequence;
                 session_b: Session; sequence_b: Sequence): boolean;
begin
  return sequence_a = sequence_b & (session_a = session_b | !KeyBySession);
end;

function OtherBank(bank: Bank): Bank;
begin
  return BankCount - 1 - bank;
end;

-- network

procedure AgeMessages();
begin
  for i: RequestSlot do
    if !isundefined(requests[i].session) then
      if requests[i].age = MessageLifetime - 1 then
        undefine requests[i];
      else
        requests[i].age := requests[i].age + 1;
      end;
    end;
  end;
  for i: ResponseSlot do
    if !isundefined(responses[i].session) then
      if responses[i].age = MessageLifetime - 1 then
        undefine responses[i];
      else
        responses[i].age := responses[i].age + 1;
      end;
    end;
  end;
end;

-- a full channel loses the message
procedure SendRequest();
begin
  for i: RequestSlot do
    if isundefined(requests[i].session) then
      requests[i].session := host.session;
      requests[i].sequence := host.sequence;
      requests[i].command := host.command;
      requests[i].age := 0;
      return;
    end;
  end;
end;

procedure SendResponse(response: Response);
begin
  for i: ResponseSlot do
    if isundefined(responses[i].session) then
      responses[i] := response;
      responses[i].age := 0;
      return;
    end;
  end;
end;

ruleset i: RequestSlot do
  rule "network loses a request"
    !isundefined(requests[i].session)
  ==>
  begin
    undefine requests[i];
  end;

  ruleset j: RequestSlot do
    rule "network duplicates a request"
      !isundefined(requests[i].session) & isundefined(requests[j].session)
    ==>
    begin
      requests[j] := requests[i];
    end;
  end;
end;

ruleset i: ResponseSlot do
  rule "network loses a response"
    !isundefined(responses[i].session)
  ==>
  begin
    undefine responses[i];
  end;

  ruleset j: ResponseSlot do
    rule "network duplicates a response"
      !isundefined(responses[i].session) & isundefined(responses[j].session)
    ==>
    begin
      responses[j] := responses[i];
    end;
  end;
end;

-- host port

-- A command is executed once for its request. Any later execution, of the
-- same request or of an older one, must leave the array as it was. A request
-- of an abandoned session may still change the array until the new session's
-- first command executes, because the restarted host knows nothing before it.
procedure Execute(request: Request; var status: Status);
var
  before: ArrayState;
begin
  before := array_state;

  switch request.command.opcode
  case Activate:
    if NamedActivation then
      array_state.active := request.command.bank;
    else
      array_state.active := OtherBank(array_state.active);
    end;
    status := Done;
  case WeightWrite:
    if request.command.bank = array_state.active then
      status := Refused;
    else
      array_state.weights[request.command.bank] := request.command.value;
      status := Done;
    end;
  case RegisterWrite:
    array_state.register := request.command.value;
    status := Done;
  endswitch;

  if host.state = HostWaiting & !executed
     & request.session = host.session & request.sequence = host.sequence then
    executed := true;
    session_started := true;
  elsif request.session = host.session | session_started then
    assert array_state = before "a stale or repeated command changed the array state";
  end;
end;

ruleset i: RequestSlot do
  rule "host port receives a request"
    !isundefined(requests[i].session)
  ==>
  var
    request: Request;
    response: Response;
    status: Status;
    new_session: boolean;
  begin
    request := requests[i];
    undefine requests[i];
    new_session := isundefined(port.sequence)
                   | (KeyBySession & request.session != port.session);

    if !new_session & request.sequence = port.sequence then
      -- repeat
      SendResponse(port.cached);

    elsif new_session | request.sequence = Successor(port.sequence) then
      -- new
      Execute(request, status);
      response.session := request.session;
      response.sequence := request.sequence;
      response.status := status;
      response.opcode := request.command.opcode;
      port.session := request.session;
      port.sequence := request.sequence;
      port.cached := response;
      SendResponse(response);

    else
      -- out of order
      response.session := request.session;
      response.sequence := request.sequence;
      response.status := Rejected;
      response.expected := Successor(port.sequence);
      SendResponse(response);
    end;
  end;
end;

-- The port drops every request for a hold-off time after reset that is
-- longer than the message lifetime, so no request sent before the reset is
-- taken as the first new one.
rule "host port resets"
  port.resets < ResetLimit
==>
begin
  port.resets := port.resets + 1;
  undefine port.session;
  undefine port.sequence;
  undefine port.cached;
  if HoldOffAfterReset then
    undefine requests;
  end;
end;

-- host

ruleset opcode: Opcode; bank: Bank; value: boolean do
  rule "host sends a new command"
    host.state = HostIdle
    -- unused parameters fixed, one rule per command
    & (opcode != Activate | !value)
    & (opcode != RegisterWrite | bank = 0)
    -- a swap can only name the bank that is not active
    & (opcode != Activate | NamedActivation
       | (!isundefined(host.belief.active) & bank != host.belief.active))
  ==>
  begin
    host.command.opcode := opcode;
    switch opcode
    case Activate:
      host.command.bank := bank;
      undefine host.belief.active;
    case WeightWrite:
      host.command.bank := bank;
      host.command.value := value;
      undefine host.belief.weights[bank];
    case RegisterWrite:
      host.command.value := value;
      undefine host.belief.register;
    endswitch;

    host.sequence := Successor(host.sequence);
    AgeMessages();
    executed := false;
    host.state := HostWaiting;
    SendRequest();
  end;
end;

rule "host retransmits"
  host.state = HostWaiting
==>
begin
  SendRequest();
end;

ruleset i: ResponseSlot do
  rule "host receives a response"
    !isundefined(responses[i].session)
  ==>
  var
    response: Response;
  begin
    response := responses[i];
    undefine responses[i];

    -- anything but the answer to the outstanding request is stale
    if host.state = HostWaiting
       & SameKey(response.session, response.sequence, host.session, host.sequence) then
      switch response.status
      case Rejected:
        error "the outstanding request was rejected";

      case Done:
        if response.opcode != host.command.opcode then
          error "response to another command";
        end;
        switch host.command.opcode
        case Activate:
          host.belief.active := host.command.bank;
        case WeightWrite:
          host.belief.weights[host.command.bank] := host.command.value;
          host.belief.active := OtherBank(host.command.bank);
        case RegisterWrite:
          host.belief.register := host.command.value;
        endswitch;
        host.state := HostIdle;
        undefine host.command;

      case Refused:
        if response.opcode != WeightWrite | host.command.opcode != WeightWrite then
          error "refusal of a command that cannot be refused";
        end;
        host.belief.active := host.command.bank;
        host.state := HostIdle;
        undefine host.command;
      endswitch;
    end;
  end;
end;

-- A restarted host waits out the message lifetime before its first request,
-- so nothing of the old session is left in the network.
ruleset session: Session; sequence: Sequence do
  rule "host restarts with a fresh session"
    host.restarts < RestartLimit
    & session != host.session
    & (isundefined(port.session) | session != port.session)
  ==>
  begin
    host.restarts := host.restarts + 1;
    host.state := HostIdle;
    host.session := session;
    host.sequence := sequence;
    undefine host.command;
    undefine host.belief;
    executed := false;
    session_started := false;
    if WaitAfterRestart then
      undefine requests;
      undefine responses;
    end;
  end;
end;

startstate
begin
  array_state.active := 0;
  for b: Bank do
    array_state.weights[b] := false;
  end;
  array_state.register := false;

  host.state := HostIdle;
  host.session := 0;
  host.sequence := 0;
  undefine host.command;
  host.belief := array_state;
  host.restarts := 0;

  undefine port.session;
  undefine port.sequence;
  undefine port.cached;
  port.resets := 0;

  undefine requests;
  undefine responses;
  executed := false;
  session_started := true;
end;

-- checks

invariant "host view of the array is correct"
  (isundefined(host.belief.active) | host.belief.active = array_state.active)
  & (forall b: Bank do
       isundefined(host.belief.weights[b]) | host.belief.weights[b] = array_state.weights[b]
     end)
  & (isundefined(host.belief.register) | host.belief.register = array_state.register);

liveness "host gets an answer"
  host.state = HostIdle;
