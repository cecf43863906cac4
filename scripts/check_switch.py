#!/usr/bin/env python3
"""Check the switch entries, frame settings and switching registers of a top-level run against the switch model."""

import pathlib
import sys
from dataclasses import dataclass, replace

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "refmodel"))
sys.path.insert(0, str(ROOT / "scripts"))

from ussuri_model import switching as sw  # noqa: E402

import host_traffic as host  # noqa: E402

CYCLE_PS = 10000
# A register access is taken by the arbiter on its edge and reaches control within this many cycles. Outcomes
# that depend on where a boundary falls inside that window are all accepted, and a case that names an access
# exact requires no boundary inside it.
ACCESS_CYCLES = 3
# an activation is answered within this time after the boundary where it took effect
ANSWER_PS = 5_000_000
# a host activation is executed within this time after its request has arrived, or not at all
ACTIVATE_PS = 5_000_000
# an open host window without a response ends this long after its request
OPEN_PS = 200_000_000
CANDIDATE_LIMIT = 4000
REGISTERS = {sw.STATUS, sw.EVENTS, sw.ACTIVATE, sw.POINTING} | set(range(sw.SWITCH_TIME_LOW, sw.SWITCH_FLUSHED + 1))
STATUS_READS = {sw.SWITCH_STATUS, sw.SWITCH_HEAD_LOW, sw.SWITCH_HEAD_HIGH}
REGISTER_LANE, HOST_LANE = 0, 1


@dataclass(frozen=True)
class Operation:
    number: int
    kind: str
    taken: int
    deadline: int
    lane: int
    address: int = 0
    data: int = 0
    key: tuple = None
    entries: tuple = ()
    epoch: int = 0
    answer: object = None
    label: str = ""
    skipped: int = None


@dataclass(frozen=True)
class Candidate:
    state: sw.SwitchState
    lanes: tuple = ((), ())
    compare_due: bool = False
    answers: tuple = ()
    activation: object = None
    memo: frozenset = frozenset()

    def answered(self, key):
        return next((answer for stored, answer in self.answers if stored == key), None)

    def with_answer(self, key, answer):
        return replace(self, answers=tuple((stored, value) for stored, value in self.answers if stored != key)
                       + ((key, answer),))


class Failure(Exception):
    pass


class SwitchChecker:
    def __init__(self, checker):
        self.checker = checker
        self.case = checker.case
        self.events = checker.events
        self.boundaries = [cycle for _, cycle in self.events.get("boundary", [])]
        self.starts = self.events.get("epoch_start", [])
        self.edge_offset = None
        if self.events.get("boundary"):
            offsets = sorted(time_ps + 5000 - CYCLE_PS * cycle for time_ps, cycle in self.events["boundary"])
            self.edge_offset = offsets[len(offsets) // 2]
        self.operations = []
        self.timeline = []
        self.headers = {}
        self.compared = 0
        self.reads = 0
        self.host_commands = 0
        self.ambiguous = []
        self.first_failure = None
        self.candidates = []
        self.ignored = set()
        self.read_failures = []
        self.read_kills = {}
        self.counting = True
        self.epoch_number = -1
        self.boundary_count = 0
        self.switched_frames = 0
        self.host_activations = []

    def check(self, condition, text):
        return self.checker.check(condition, f"switch: {text}")

    def cycle_of(self, time_ps):
        return -(-(time_ps - self.edge_offset) // CYCLE_PS)

    def ps_of(self, cycle):
        return self.edge_offset + CYCLE_PS * cycle

    # observed frames by epoch start
    def map_headers(self):
        epochs = [epoch for epoch in self.checker.epochs if epoch.origin >= 0]
        for number, (time_ps, cycle) in enumerate(self.starts):
            owner = [epoch for epoch in epochs if epoch.trigger != "continued" and abs(time_ps - epoch.origin_ps) < 100_000]
            if not owner:
                continue
            index = self.checker.epochs.index(owner[0])
            for epoch in self.checker.epochs[index:]:
                if epoch is not owner[0] and epoch.trigger != "continued":
                    break
                for slot in epoch.frames:
                    self.headers[(number, slot.decoded.header.timestamp // 16)] = slot.decoded.header

    # operations from the register log and the host port
    def add(self, kind, taken, deadline, lane, **fields):
        operation = Operation(len(self.operations), kind, taken, deadline, lane, **fields)
        self.operations.append(operation)
        self.timeline.append((taken, 1, "operation", operation))
        return operation

    def register_operations(self):
        for register in self.checker.registers:
            # host writes that the top-level checker dates from their responses carry no cycle
            if register.taken_cycle == 0 and register.request_cycle == 0:
                continue
            cycle = register.taken_cycle
            if register.kind == "W" and register.address == 0x004 and register.data & 4:
                self.add("array_reset", cycle, cycle + ACCESS_CYCLES, REGISTER_LANE, label=f"{register.taken_ps}")
            elif register.address in REGISTERS:
                if register.kind == "R" and not register.ok:
                    continue
                self.add("write" if register.kind == "W" else "read", cycle, cycle + ACCESS_CYCLES, REGISTER_LANE,
                         address=register.address, data=register.data, label=f"{register.taken_ps}")
                self.reads += register.kind == "R"
        # accesses through the JTAG tap land somewhere between the start of the scan and the end of the polls
        for start_ps, end_ps, kind, address, data, result, _ in self.events.get("jtag", []):
            if address not in REGISTERS or not result >> 35 & 1 or result & 7:
                continue
            if kind == "W":
                self.add("write", self.cycle_of(start_ps), self.cycle_of(end_ps), REGISTER_LANE, address=address,
                         data=data, label=f"jtag {start_ps}")
            else:
                self.add("read", self.cycle_of(start_ps), self.cycle_of(end_ps), REGISTER_LANE, address=address,
                         data=result >> 3 & 0xFFFFFFFF, label=f"jtag {start_ps}")
                self.reads += 1
        for time_ps in self.events.get("board_reset", []):
            self.timeline.append((self.cycle_of(time_ps), -1, "power_on", None))
        # an access taken on the edge that ends a boundary cycle comes after that boundary
        for time_ps, cycle in self.starts:
            self.timeline.append((cycle, 0, "epoch_start", time_ps))
        for time_ps, cycle in self.events.get("boundary", []):
            self.timeline.append((cycle, 0, "boundary", time_ps))

    def host_operations(self):
        if not self.checker.host:
            return
        import check_host
        host_dir = self.checker.directory / "host"
        sent, _, _ = check_host.parse_sent(host_dir / "phy_sent.txt")
        received, _, _ = check_host.parse_received(host_dir / "phy_received.txt")
        requests = {}
        for frame in sorted(sent.values(), key=lambda item: item.get("end", 1 << 62)):
            decoded = host.decode(frame["raw"])
            if decoded.kind != "request" or decoded.fault or "end" not in frame:
                continue
            fields = decoded.fields
            if fields["opcode"] in (host.WEIGHTS, host.ACTIVATE, host.SCHEDULE, host.CLEAR):
                requests.setdefault((fields["session"], fields["sequence"], fields["opcode"]), []).append(
                    (frame, decoded))
        responses = {}
        for frame in received:
            body, _ = host.strip_preamble(frame["raw"])
            decoded = host.decode(body) if body is not None else None
            if decoded is None or decoded.fault or decoded.kind != "response":
                continue
            fields = decoded.fields
            responses.setdefault((fields["session"], fields["sequence"], fields["opcode"]), []).append((frame, decoded))
        self.host_activations = []
        self.tampered = False
        for key, attempts in sorted(requests.items(), key=lambda item: item[1][0][0]["end"]):
            opcode = key[2]
            answers = responses.get(key, [])
            self.host_commands += 1
            for number, (frame, decoded) in enumerate(attempts):
                end = frame["end"]
                following = attempts[number + 1][0]["end"] if number + 1 < len(attempts) else 1 << 62
                response = next(((item, words) for item, words in answers if end < item["start"] < following), None)
                close = response[0]["start"] if response else min(following, end + OPEN_PS)
                if opcode == host.ACTIVATE:
                    close = min(close, end + ACTIVATE_PS)
                taken, deadline = self.cycle_of(end), self.cycle_of(close)
                answer = None
                if response is not None:
                    fields = response[1].fields
                    words = tuple(response[1].words)
                    # a negative control: the first answer to this opcode changed
                    tamper = getattr(self.checker, "tamper_answer", None)
                    if tamper and tamper[0] == opcode and words and not self.tampered:
                        words = ((words[0] + tamper[1]) & 0xFFFFFFFF,) + words[1:]
                        self.tampered = True
                    answer = (fields["result"], words)
                label = f"host {opcode:#04x} {key[1]} attempt {number + 1}"
                if opcode == host.SCHEDULE:
                    words = decoded.words
                    entries = tuple(sw.SwitchEntry.from_words(words[2 * k], words[2 * k + 1])
                                    for k in range(len(words) // 2))
                    self.add("schedule", taken, deadline, HOST_LANE, key=key[:2], entries=entries,
                             epoch=decoded.fields["address"] & 0xFF, answer=answer, label=label)
                elif opcode == host.CLEAR:
                    self.add("clear", taken, deadline, HOST_LANE, key=key[:2], answer=answer, label=label)
                elif opcode == host.WEIGHTS:
                    self.add("weights", taken, deadline, HOST_LANE, data=decoded.fields["address"] >> 31 & 1,
                             answer=answer, label=label)
                else:
                    self.add("activate", taken, deadline, HOST_LANE, key=key[:2], data=decoded.fields["address"] & 1,
                             label=label)
            if opcode == host.ACTIVATE:
                for item, words in answers:
                    self.timeline.append((self.cycle_of(item["start"]), 3, "activation_answer", (key[:2], item["start"])))
                    self.host_activations.append((key[:2], attempts[0][0]["end"], item["start"]))

    # candidate steps
    def apply(self, candidate, operation, cycle, forced=False):
        """Every candidate that the operation can leave, given its observation."""
        results = self.apply_one(candidate, operation, cycle, forced)
        if candidate.compare_due and operation.kind in ("write", "read", "schedule", "weights"):
            moved = replace(candidate, state=candidate.state.compare(), compare_due=False)
            if moved.state != candidate.state:
                results += self.apply_one(moved, operation, cycle, forced)
        return results

    def apply_one(self, candidate, operation, cycle, forced=False):
        state = candidate.state
        kind = operation.kind
        if kind == "array_reset":
            withdrawn = state.pending_by_host
            return [replace(candidate, state=state.array_reset(), compare_due=False,
                            activation=None if withdrawn else candidate.activation)]
        if kind == "write":
            state, _ = state.write_register(operation.address, operation.data)
            activation = candidate.activation
            if operation.address == sw.ACTIVATE:
                activation = ("register", operation.label)
            return [replace(candidate, state=state, activation=activation)]
        if kind == "read":
            expected = state.read_register(operation.address)
            if expected is None or operation.number in self.ignored:
                return [candidate]
            value, mask = expected
            if (operation.data & mask) == (value & mask):
                return [candidate]
            self.read_kills.setdefault(operation.number, (
                f"read of {operation.address:#05x} at {self.ps_of(operation.taken) / 1e6:.3f} us gave "
                f"{operation.data:#x}, the model {value & mask:#x} (mask {mask:#x})"))
            return []
        if kind == "schedule":
            # entries are queued one at a time, so a read or a boundary can fall between two of them
            out = []
            started = operation.skipped is not None
            cached = candidate.answered(operation.key)
            if not started and operation.answer is None:
                out.append(candidate)
            elif not started and cached is not None and self.schedule_matches(cached[0], operation.answer):
                out.append(replace(candidate, memo=candidate.memo | {("answered", operation.key, cached[1])}))
            held = state.host_count if state.host_key == operation.key else 0
            skipped = operation.skipped if started else held
            for limit in range(max(len(operation.entries) - held, 0) + 1):
                part, answer = state.schedule(operation.key, operation.entries, operation.epoch, limit=limit,
                                              skipped=skipped)
                if answer is not None:
                    continue
                if operation.answer is None:
                    out.append(replace(candidate, state=part))
                if not forced:
                    lanes = list(candidate.lanes)
                    lanes[HOST_LANE] = (replace(operation, skipped=skipped),) + lanes[HOST_LANE]
                    out.append(replace(candidate, state=part, lanes=tuple(lanes)))
            done, answer = state.schedule(operation.key, operation.entries, operation.epoch, skipped=skipped)
            if operation.answer is None or self.schedule_matches(answer, operation.answer):
                memo = candidate.memo | {("answered", operation.key, skipped)} if operation.answer else candidate.memo
                out.append(replace(candidate, state=done, memo=memo).with_answer(operation.key, (answer, skipped)))
            return out
        if kind == "clear":
            out = []
            cached = candidate.answered(operation.key)
            if operation.answer is None or (cached is not None and cached == operation.answer[0]):
                out.append(candidate)
            cleared, result = state.clear(operation.key)
            if operation.answer is None or (operation.answer[0] == result and not operation.answer[1]):
                out.append(replace(candidate, state=cleared).with_answer(operation.key, result))
            return out
        if kind == "weights":
            if operation.answer is None:
                return [candidate]
            refused = operation.answer[0] == sw.REFUSED
            return [candidate] if refused == state.block_refused(operation.data) else []
        if kind == "activate":
            activated = replace(candidate, state=state.activate(operation.data, by_host=True),
                                activation=("host", operation.key))
            return [candidate, activated]
        raise ValueError(kind)

    @staticmethod
    def schedule_matches(answer, observed):
        result, words = observed
        return result == answer.result and len(words) == 1 and words[0] == answer.word

    def force(self, candidates, cycle):
        """Operations whose window has closed before ``cycle`` take effect, in order."""
        out = []
        for candidate in candidates:
            out += self.drain(candidate, cycle, lambda operation: operation.deadline < cycle)
        return out

    def drain(self, candidate, cycle, due):
        results = [candidate]
        for lane in (REGISTER_LANE, HOST_LANE):
            stepped = []
            for item in results:
                queue = item.lanes[lane]
                current = [item]
                while queue and due(queue[0]):
                    operation, queue = queue[0], queue[1:]
                    following = []
                    for each in current:
                        lanes = list(each.lanes)
                        lanes[lane] = queue
                        following += self.apply(replace(each, lanes=tuple(lanes)), operation, cycle, forced=True)
                    if current and not following:
                        self.killer = (operation, current)
                    current = following
                stepped += current
            results = stepped
        return results

    def branch(self, candidates, cycle):
        """Before a boundary or an epoch start, any leading part of each lane may have taken effect."""
        out = []
        for candidate in candidates:
            firsts = []
            for count in range(len(candidate.lanes[REGISTER_LANE]) + 1):
                firsts += self.take(candidate, REGISTER_LANE, count, cycle)
            for item in firsts:
                for count in range(len(item.lanes[HOST_LANE]) + 1):
                    out += self.take(item, HOST_LANE, count, cycle)
        return out

    def take(self, candidate, lane, count, cycle):
        current = [candidate]
        for _ in range(count):
            following = []
            for item in current:
                operation = item.lanes[lane][0]
                lanes = list(item.lanes)
                lanes[lane] = item.lanes[lane][1:]
                following += self.apply(replace(item, lanes=tuple(lanes)), operation, cycle)
            current = following
        return current

    def boundary(self, candidate, cycle, epoch_number):
        state, frame = candidate.state.boundary()
        memo = candidate.memo
        activation = candidate.activation
        if frame.activation_done:
            memo = memo | {("activated", activation, cycle)}
            activation = None
        observed = self.headers.get((epoch_number, frame.frame))
        if observed is not None:
            seen = (observed.bank, tuple(observed.pointing), observed.switched, observed.epoch)
            if seen != (frame.bank, tuple(frame.pointing), frame.switched, frame.epoch):
                return [], frame
        return [replace(candidate, state=state, memo=memo, activation=activation, compare_due=True)], frame

    def run(self):
        if not self.boundaries or self.edge_offset is None:
            self.check(False, "the testbench logged no beamformer boundary, so the switch model cannot be run")
            return
        self.map_headers()
        self.register_operations()
        self.host_operations()
        self.timeline.sort(key=lambda item: (item[0], item[1]))
        for operation in self.operations:
            if operation.kind == "write" and operation.address == sw.SWITCH_COMMAND or \
                    operation.kind in ("schedule", "clear"):
                if self.window_cycles(operation):
                    self.ambiguous.append(operation)
        candidates = [Candidate(sw.SwitchState())]
        self.epoch_number = -1
        self.boundary_count = 0
        self.switched_frames = 0
        for cycle, _, kind, item in self.timeline:
            self.read_kills = {}
            stepped, failure = self.step(candidates, cycle, kind, item)
            if not stepped and candidates and self.read_kills:
                # a read that no candidate explains is reported, and the run is followed without it
                self.ignored.update(self.read_kills)
                self.read_failures += [text for text in self.read_kills.values()]
                self.counting = False
                stepped, failure = self.step(candidates, cycle, kind, item)
                self.counting = True
            if not stepped and candidates:
                self.fail(cycle, failure, candidates)
                return
            candidates = list(dict.fromkeys(stepped))
            if len(candidates) > CANDIDATE_LIMIT:
                self.check(False, f"the switch model ran out of bounds ({len(candidates)} candidate states at "
                                  f"{self.ps_of(cycle) / 1e6:.3f} us)")
                return
        self.killer = None
        self.read_kills = {}
        finished = list(dict.fromkeys(self.drain_all(candidates)))
        if candidates and not finished and self.read_kills:
            self.ignored.update(self.read_kills)
            self.read_failures += [text for text in self.read_kills.values()]
            finished = list(dict.fromkeys(self.drain_all(candidates)))
        if candidates and not finished:
            operation, states = self.killer
            self.fail(operation.deadline, self.describe("operation", operation, states), states)
            return
        candidates = finished
        self.candidates = candidates
        self.check(not self.read_failures,
                   f"every switching register read follows the switch model ({self.reads} reads, "
                   f"{len(self.read_failures)} that no candidate explains, first {self.read_failures[:2]})")
        self.check(True, f"every frame's bank, pointings, switched bit and epoch count and every schedule, clear, "
                         f"activation and weight answer follow the switch model ({self.boundary_count} boundaries, "
                         f"{self.compared} headers compared, {self.switched_frames} switched, {self.host_commands} "
                         f"host commands, {len(candidates)} candidate states left)")

    def step(self, candidates, cycle, kind, item):
        """Candidates after one event of the timeline, and the reason when none is left."""
        self.killer = None
        forced = self.force(candidates, cycle)
        if candidates and not forced:
            operation, states = self.killer
            return [], self.describe("operation", operation, states)
        candidates = forced
        before = candidates
        if kind == "operation":
            candidates = [self.enqueue(candidate, item) for candidate in candidates]
        elif kind == "power_on":
            candidates = [Candidate(sw.SwitchState())]
        elif kind == "epoch_start":
            self.epoch_number += self.counting
            candidates = [replace(candidate, state=candidate.state.epoch_start(), compare_due=False)
                          for candidate in self.branch(candidates, cycle)]
        elif kind == "boundary":
            stepped = []
            frame = None
            for candidate in self.branch(candidates, cycle):
                result, frame = self.boundary(candidate, cycle, self.epoch_number)
                stepped += result
            if self.counting:
                self.boundary_count += 1
                if frame is not None and (self.epoch_number, frame.frame) in self.headers:
                    self.compared += 1
                    self.switched_frames += self.headers[(self.epoch_number, frame.frame)].switched
            candidates = stepped
            if not candidates and before:
                observed = self.headers.get((self.epoch_number, frame.frame)) if frame else None
                branched = self.branch(before, cycle)
                if not branched:
                    return [], "the operations before a boundary"
                expected = self.boundary(branched[0], cycle, -2)[1]
                return [], (f"frame {expected.frame} of epoch start {self.epoch_number}: the model gives bank "
                            f"{expected.bank}, pointings {expected.pointing}, switched {int(expected.switched)}, "
                            f"epoch count {expected.epoch}; the header shows " +
                            (f"bank {observed.bank}, pointings {observed.pointing}, switched "
                             f"{int(observed.switched)}, epoch count {observed.epoch}" if observed else "nothing"))
        elif kind == "activation_answer":
            key, answer_ps = item
            candidates = [candidate for candidate in candidates if any(
                fact[0] == "activated" and fact[1] == ("host", key) and fact[2] <= cycle
                and answer_ps - self.ps_of(fact[2]) <= ANSWER_PS for fact in candidate.memo)]
            if not candidates and before:
                return [], (f"host activation {key} answered at {answer_ps / 1e6:.3f} us, not within "
                            f"{ANSWER_PS / 1e6:.0f} us after a boundary where the model applies it")
        if not candidates and before:
            return [], self.describe(kind, item, before)
        return candidates, None

    def window_cycles(self, operation):
        return [cycle for cycle in self.boundaries if operation.taken < cycle <= operation.deadline] + \
            [cycle for _, cycle in self.starts if operation.taken < cycle <= operation.deadline]

    def enqueue(self, candidate, operation):
        lanes = list(candidate.lanes)
        lanes[operation.lane] = lanes[operation.lane] + (operation,)
        return replace(candidate, lanes=tuple(lanes))

    def drain_all(self, candidates):
        out = []
        for candidate in candidates:
            out += self.drain(candidate, 1 << 62, lambda operation: True)
        return out

    def describe(self, kind, item, before):
        if kind != "operation":
            return kind
        operation = item
        state = before[0].state
        if operation.kind == "read":
            expected = state.read_register(operation.address)
            return (f"read of {operation.address:#05x} gave {operation.data:#x}, the model "
                    f"{expected[0] & expected[1]:#x} (mask {expected[1]:#x})")
        if operation.kind == "schedule":
            _, answer = state.schedule(operation.key, operation.entries, operation.epoch)
            seen = operation.answer
            return (f"{operation.label} of {len(operation.entries)} entries (epoch {operation.epoch}, first T "
                    f"{operation.entries[0].time if operation.entries else None}) answered "
                    f"{'nothing' if seen is None else f'result {seen[0]}, words {[hex(word) for word in seen[1]]}'}, "
                    f"the model result {answer.result}, word {answer.word:#x}")
        if operation.kind in ("clear", "weights"):
            refused = state.block_refused(operation.data) if operation.kind == "weights" else None
            return (f"{operation.label} answered {operation.answer}" +
                    (f", the model {'refuses' if refused else 'takes'} bank {operation.data}" if refused is not None
                     else ""))
        return f"{operation.kind} {operation.label}"

    def fail(self, cycle, text, before):
        state = before[0].state if before else None
        context = "" if state is None else (
            f"; model before it: epoch {state.epoch}{'' if state.epoch_set else ' (not set)'}, frame {state.frame}, "
            f"{len(state.queue)} queued, slot {'full' if state.slot else 'empty'}, applied {state.applied}, "
            f"refused {state.refused}, flushed {state.flushed}, {len(before)} candidates")
        self.check(False, f"run follows the switch model up to {self.ps_of(cycle) / 1e6:.3f} us: {text}{context}")
        self.first_failure = text


def expected_results(checker, switch):
    """Reasons that the case names for its register pushes, against SWITCH_RESULT read after each push."""
    planned = [event for event in checker.case.get("events", []) if event["op"] == "switch_push"]
    planned += [dict(event["switch_push"], at_us=event["at_us"]) for event in checker.case.get("events", [])
                if event["op"] == "reset" and "switch_push" in event]
    planned.sort(key=lambda event: event["at_us"])
    pushes = [operation for operation in switch.operations if operation.kind == "write" and
              operation.address == sw.SWITCH_COMMAND and operation.data & 3 == 1 and not operation.label.startswith("jtag")]
    reads = [operation for operation in switch.operations
             if operation.kind == "read" and operation.address == sw.SWITCH_RESULT and not operation.label.startswith("jtag")]
    if not planned:
        return
    wrong = []
    inexact = []
    for event, push in zip(planned, pushes):
        after = [read for read in reads if read.number > push.number]
        seen = after[0].data & 7 if after else None
        if "expect" in event and seen != event["expect"]:
            wrong.append((event["at_us"], event["expect"], seen))
        if event.get("exact") and push in switch.ambiguous:
            inexact.append(event["at_us"])
    named = sum(1 for event in planned if "expect" in event)
    switch.check(len(pushes) == len(planned) and not wrong and not inexact,
                 f"{len(planned)} register pushes, {named} answered with the reason the case names in SWITCH_RESULT "
                 f"and {sum(1 for event in planned if event.get('exact'))} of them away from "
                 f"every boundary ({len(pushes)} pushes seen, wrong {wrong[:3]}, too close to a boundary "
                 f"{inexact[:3]})")


def idle_epochs(checker, switch):
    """Idle frames carry the epoch count in force."""
    starts = [time_ps for time_ps, _ in switch.starts]
    powers = checker.events.get("board_reset", [])
    wrong = []
    for slot in checker.idle_slots:
        since = max([time_ps for time_ps in powers if time_ps < slot.start_ps] + [-1])
        allowed = set()
        for lag in (0, 2_500_000):
            allowed.add(sum(1 for time_ps in starts if since < time_ps <= slot.start_ps - lag) & 0xFF)
        if slot.decoded.header.epoch not in allowed:
            wrong.append((slot.index, slot.decoded.header.epoch, sorted(allowed)))
    switch.check(not wrong, f"idle frames carry the epoch count in force ({len(checker.idle_slots)} idle, "
                            f"{len(wrong)} wrong, first {wrong[:3]})")


def case_expectations(checker, switch):
    expect = checker.case.get("expect", {}).get("switch", {})
    if "min_switched" in expect:
        switch.check(switch.compared and switch.switched_frames >= expect["min_switched"],
                     f"at least {expect['min_switched']} frames with the switched bit reached the output "
                     f"({getattr(switch, 'switched_frames', 0)})")
    for name in ("applied", "refused", "flushed"):
        if name in expect:
            values = {getattr(candidate.state, name) for candidate in getattr(switch, "candidates", [])}
            switch.check(values == {expect[name]}, f"SWITCH_{name.upper()} ends at {expect[name]} as the case names "
                                                   f"(model {sorted(values)})")
    if "flush_event" in expect:
        reads = [operation for operation in switch.operations
                 if operation.kind == "read" and operation.address == sw.EVENTS and operation.data >> 12 & 1]
        switch.check(bool(reads) == expect["flush_event"],
                     f"EVENTS bit 12 {'seen' if expect['flush_event'] else 'never'} set ({len(reads)} reads with it)")
    if "held_after_entry" in expect:
        held = 0
        for epoch in checker.epochs:
            frames = sorted(epoch.frames, key=lambda slot: slot.decoded.header.timestamp)
            for previous, slot in zip(frames, frames[1:]):
                first, second = previous.decoded.header, slot.decoded.header
                if second.timestamp == first.timestamp + 16 and first.switched and not second.switched and (
                        (second.bank, second.pointing) != (first.bank, first.pointing)):
                    held += 1
        switch.check(held >= expect["held_after_entry"],
                     f"a held register change takes effect on the frame after an entry's frame at least "
                     f"{expect['held_after_entry']} times ({held})")
    if "host_done" in expect:
        # the queue depth read through the JTAG path between the attempts, which the switch model also checks
        import json
        log = checker.directory / "host" / "host_log.jsonl"
        records = [json.loads(line) for line in log.read_text().splitlines()] if log.exists() else []
        done = {record["queued_before_push"] for record in records
                if record["kind"] == "schedule_probe" and record["queued_before_push"] is not None}
        missing = sorted(set(expect["host_done"]) - done)
        switch.check(not missing and switch.candidates, f"host port resets cut schedules after the numbers of entries "
                                                        f"the case names ({sorted(done)} seen, {missing} missing)")


def activation_effects(checker, switch):
    candidates = getattr(switch, "candidates", None)
    if not candidates:
        return
    for fact in candidates[0].memo:
        if fact[0] != "activated" or fact[1] is None:
            continue
        effect_ps = switch.ps_of(fact[2])
        if fact[1][0] == "register":
            checker.activation_effects[int(fact[1][1])] = (int(fact[1][1]), effect_ps)
        else:
            for key, start_ps, answer_ps in getattr(switch, "host_activations", []):
                if key == fact[1][1] and answer_ps >= effect_ps:
                    checker.activation_effects[answer_ps - 500_000] = (start_ps, effect_ps)


def check(checker):
    """Hook for the top-level checker."""
    switch = SwitchChecker(checker)
    switch.run()
    expected_results(checker, switch)
    idle_epochs(checker, switch)
    case_expectations(checker, switch)
    activation_effects(checker, switch)
    checker.report.figures["switch"] = dict(boundaries=getattr(switch, "boundary_count", 0),
                                            headers=switch.compared, switched=getattr(switch, "switched_frames", 0),
                                            ambiguous_pushes=len(switch.ambiguous),
                                            host_commands=switch.host_commands)
