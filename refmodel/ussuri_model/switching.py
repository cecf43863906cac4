from dataclasses import dataclass, replace

FRAME_NUMBER_WIDTH = 44
FRAME_MODULUS = 1 << FRAME_NUMBER_WIDTH
HALF_RANGE = 1 << (FRAME_NUMBER_WIDTH - 1)
TIME_MODULUS = 1 << 48
QUEUE_DEPTH = 16
LEAD_FRAMES = 2
COUNT_LIMIT = 0xFFFF
MAX_ENTRIES = 16

ACCEPTED, STALE_EPOCH, NOT_FRAME_START, QUEUE_FULL, OUT_OF_ORDER, TOO_LATE = range(6)
REASONS = {
    ACCEPTED: "accepted",
    STALE_EPOCH: "stale epoch",
    NOT_FRAME_START: "not a frame start",
    QUEUE_FULL: "queue full",
    OUT_OF_ORDER: "out of order",
    TOO_LATE: "too late",
}

# host command results
DONE, REFUSED, REPLAYED = 0, 2, 4

# registers
STATUS = 0x002
EVENTS = 0x003
ACTIVATE = 0x008
POINTING = 0x009
SWITCH_TIME_LOW = 0x070
SWITCH_TIME_HIGH = 0x071
SWITCH_SETTING = 0x072
SWITCH_COMMAND = 0x073
SWITCH_RESULT = 0x074
SWITCH_STATUS = 0x075
SWITCH_HEAD_LOW = 0x076
SWITCH_HEAD_HIGH = 0x077
SWITCH_APPLIED = 0x078
SWITCH_REFUSED = 0x079
SWITCH_FLUSHED = 0x07A
FLUSH_EVENT_BIT = 12


def frame_difference(first, second):
    return (first - second) % FRAME_MODULUS


def later(first, second):
    """Frame number ``first`` is later than ``second`` within the half-range window."""
    return 1 <= frame_difference(first, second) < HALF_RANGE


@dataclass(frozen=True)
class SwitchEntry:
    time: int
    pointing: tuple = (0, 0)
    bank: int = 0

    @property
    def frame(self):
        return (self.time >> 4) % FRAME_MODULUS

    def words(self):
        """The two words of the entry in a schedule switch command."""
        second = (self.time >> 32 & 0xFFFF) | (self.pointing[0] & 0x7F) << 16 | (self.pointing[1] & 0x7F) << 24
        return [self.time & 0xFFFFFFFF, second | (self.bank & 1) << 31]

    @classmethod
    def from_words(cls, first, second):
        time = first | (second & 0xFFFF) << 32
        return cls(time, (second >> 16 & 0x7F, second >> 24 & 0x7F), second >> 31 & 1)

    def setting(self, epoch):
        """SWITCH_SETTING word naming ``epoch``."""
        return (self.pointing[0] & 0x7F) | (self.pointing[1] & 0x7F) << 8 | (self.bank & 1) << 15 | (epoch & 0xFF) << 16

    @classmethod
    def from_registers(cls, time_low, time_high, setting):
        time = time_low | (time_high & 0xFFFF) << 32
        return cls(time, (setting & 0x7F, setting >> 8 & 0x7F), setting >> 15 & 1), setting >> 16 & 0xFF


@dataclass(frozen=True)
class FrameSwitch:
    """Settings of one frame as its boundary leaves them."""
    frame: int
    epoch: int
    bank: int
    pointing: tuple
    switched: bool
    activation_done: bool = False


@dataclass(frozen=True)
class ScheduleAnswer:
    accepted: int
    reason: int
    result: int

    @property
    def word(self):
        return (self.accepted & 0x1F) | (self.reason & 7) << 8


def _count(value):
    return min(value + 1, COUNT_LIMIT)


@dataclass(frozen=True)
class SwitchState:
    """Queue, entry slot, held register changes and counts of the switching logic in ``control``.

    The state is immutable, so a checker can keep several candidates side by side. Every operation returns the
    new state and, where there is one, its answer.
    """
    epoch: int = 0
    epoch_set: bool = False
    frame: int = -1
    queue: tuple = ()
    slot: SwitchEntry = None
    pointing: tuple = (0, 0)
    bank: int = 0
    held_pointing: tuple = None
    pending_bank: int = None
    pending_by_host: bool = False
    applied: int = 0
    refused: int = 0
    flushed: int = 0
    flush_event: bool = False
    result: int = 0
    time_low: int = 0
    time_high: int = 0
    setting: int = 0
    host_key: tuple = None
    host_count: int = 0
    compare_pending: bool = False

    # acceptance
    def reason(self, entry, epoch):
        if not self.epoch_set or epoch != self.epoch:
            return STALE_EPOCH
        if entry.time & 0xF:
            return NOT_FRAME_START
        if len(self.queue) >= QUEUE_DEPTH:
            return QUEUE_FULL
        if self.queue and not later(entry.frame, self.queue[-1].frame):
            return OUT_OF_ORDER
        if not LEAD_FRAMES <= frame_difference(entry.frame, self.frame) < HALF_RANGE:
            return TOO_LATE
        return ACCEPTED

    def push(self, entry, epoch):
        """One entry checked and queued or refused. Returns (state, reason)."""
        reason = self.reason(entry, epoch)
        if reason != ACCEPTED:
            return replace(self, refused=_count(self.refused)), reason
        return replace(self, queue=self.queue + (entry,)), reason

    def register_push(self, entry, epoch):
        state, reason = self.push(entry, epoch)
        return replace(state, result=reason), reason

    def schedule(self, key, entries, epoch, limit=None, skipped=None):
        """A schedule switch command with the host key ``key``. A command with the held key skips the entries
        queued by its earlier attempts. ``limit`` stops the execution after that many entries are looked at, as a
        reset does or as the middle of an execution looks; the answer is then None. An execution continued from
        such a stop names the entries its attempt skipped in ``skipped``. Returns (state, answer)."""
        state = self
        if key != state.host_key:
            state = replace(state, host_key=key, host_count=0)
        done = state.host_count if skipped is None else skipped
        if not state.epoch_set or epoch != state.epoch:
            if limit is not None and limit < 1:
                return state, None
            # a replay with entries done is refused before any entry is checked, so no entry counts as refused
            refused = state.refused if state.host_count else _count(state.refused)
            return replace(state, refused=refused), ScheduleAnswer(state.host_count, STALE_EPOCH, REFUSED)
        looked = 0
        for entry in entries[state.host_count:]:
            if limit is not None and looked >= limit:
                return state, None
            looked += 1
            state, reason = state.push(entry, epoch)
            if reason != ACCEPTED:
                return state, ScheduleAnswer(state.host_count, reason, REFUSED)
            state = replace(state, host_count=state.host_count + 1)
        if limit is not None and looked < limit:
            return state, None
        return state, ScheduleAnswer(state.host_count, ACCEPTED, REPLAYED if done else DONE)

    def clear(self, key=None):
        """Queue and entry slot emptied. With a host key already counted, the clear is skipped (result 4)."""
        if key is not None and key == self.host_key and self.host_count:
            return self, REPLAYED
        state = replace(self, queue=(), slot=None)
        if key is not None:
            state = replace(state, host_key=key, host_count=1)
        return state, DONE

    # register changes held for a boundary
    def entry_possible(self):
        """An entry can still reach the next boundary: the slot holds one or the head compare is still to come."""
        return self.epoch_set and (self.slot is not None or self.compare_pending)

    def write_pointing(self, pointing):
        if self.entry_possible():
            return replace(self, held_pointing=tuple(pointing))
        return replace(self, pointing=tuple(pointing), held_pointing=None)

    def activate(self, bank, by_host=False):
        return replace(self, pending_bank=bank & 1, pending_by_host=by_host)

    def bank_named(self, bank):
        return any(entry.bank == bank for entry in self.queue) or (self.slot is not None and self.slot.bank == bank)

    def weight_refused(self, bank):
        """A weight write to ``bank`` is refused: the bank in force or one a queued entry or the slot names."""
        return bank == self.bank or self.bank_named(bank)

    def block_refused(self, bank):
        """A host weight block to ``bank`` is refused whole at its first word: a weight write would be, or a pending
        activation names the bank."""
        return self.weight_refused(bank) or self.pending_bank == bank

    # frame schedule
    def compare(self):
        """The head moves into the entry slot when it names the next frame. A held pointing change is taken when
        no entry is loaded, because no entry can reach the next boundary after the compare."""
        state = replace(self, compare_pending=False)
        if state.slot is None and state.queue and state.epoch_set and \
                state.queue[0].frame == (state.frame + 1) % FRAME_MODULUS:
            return replace(state, queue=state.queue[1:], slot=state.queue[0])
        if state.slot is None and state.held_pointing is not None:
            return replace(state, pointing=state.held_pointing, held_pointing=None)
        return state

    def boundary(self):
        """Boundary cycle of the next frame. Returns (state, FrameSwitch)."""
        state = self.compare()
        frame = (state.frame + 1) % FRAME_MODULUS
        if state.slot is not None and state.slot.frame == frame:
            entry = state.slot
            state = replace(state, frame=frame, slot=None, pointing=tuple(entry.pointing), bank=entry.bank,
                            applied=_count(state.applied), compare_pending=True)
            return state, FrameSwitch(frame, state.epoch, state.bank, state.pointing, True)
        done = state.pending_bank is not None
        state = replace(state, frame=frame,
                        pointing=state.held_pointing if state.held_pointing is not None else state.pointing,
                        held_pointing=None,
                        bank=state.pending_bank if done else state.bank,
                        pending_bank=None, pending_by_host=False, compare_pending=True)
        return state, FrameSwitch(frame, state.epoch, state.bank, state.pointing, False, done)

    def epoch_start(self):
        count = len(self.queue) + (self.slot is not None)
        return replace(self, epoch=(self.epoch + 1) & 0xFF, epoch_set=True, frame=-1, queue=(), slot=None,
                       flushed=min(self.flushed + count, COUNT_LIMIT), flush_event=self.flush_event or count > 0)

    def array_reset(self):
        withdrawn = self.pending_by_host
        return replace(self, epoch_set=False, frame=-1, queue=(), slot=None, held_pointing=None,
                       pending_bank=None if withdrawn else self.pending_bank,
                       pending_by_host=False, compare_pending=False)

    @classmethod
    def power_on(cls):
        return cls()

    # register port
    def write_register(self, address, data):
        """A register write through the register port. Returns (state, reason or None)."""
        if address == SWITCH_TIME_LOW:
            return replace(self, time_low=data & 0xFFFFFFFF), None
        if address == SWITCH_TIME_HIGH:
            return replace(self, time_high=data & 0xFFFF), None
        if address == SWITCH_SETTING:
            return replace(self, setting=data & 0xFFFFFF), None
        if address == SWITCH_COMMAND:
            if data & 2:
                return self.clear()[0], None
            if data & 1:
                entry, epoch = SwitchEntry.from_registers(self.time_low, self.time_high, self.setting)
                return self.register_push(entry, epoch)
            return self, None
        if address == POINTING:
            return self.write_pointing((data & 0x7F, data >> 8 & 0x7F)), None
        if address == ACTIVATE:
            return self.activate(data & 1), None
        if address == EVENTS and data >> FLUSH_EVENT_BIT & 1:
            return replace(self, flush_event=False), None
        return self, None

    def read_register(self, address):
        """Value of a switching register, or of the switching bits of STATUS and EVENTS with the mask they
        occupy. Returns (value, mask), or None for another register."""
        head = self.queue[0].time if self.queue else 0
        values = {
            SWITCH_TIME_LOW: (0, 0xFFFFFFFF),
            SWITCH_TIME_HIGH: (0, 0xFFFFFFFF),
            SWITCH_SETTING: (0, 0xFFFFFFFF),
            SWITCH_COMMAND: (0, 0xFFFFFFFF),
            SWITCH_RESULT: (self.result, 0xFFFFFFFF),
            SWITCH_STATUS: (len(self.queue) | int(self.slot is not None) << 8, 0xFFFFFFFF),
            SWITCH_HEAD_LOW: (head & 0xFFFFFFFF, 0xFFFFFFFF),
            SWITCH_HEAD_HIGH: (head >> 32 & 0xFFFF, 0xFFFFFFFF),
            SWITCH_APPLIED: (self.applied, 0xFFFFFFFF),
            SWITCH_REFUSED: (self.refused, 0xFFFFFFFF),
            SWITCH_FLUSHED: (self.flushed, 0xFFFFFFFF),
            POINTING: (self.pointing[0] | self.pointing[1] << 8, 0xFFFFFFFF),
            STATUS: (self.epoch << 16 | self.bank << 8 | int(self.pending_bank is not None) << 7, 0xFF0180),
            EVENTS: (int(self.flush_event) << FLUSH_EVENT_BIT, 1 << FLUSH_EVENT_BIT),
        }
        return values.get(address)


def run_schedule(events, state=None):
    """Frame settings from an ordered list of events.

    Each event is a tuple: ``("boundary",)``, ``("epoch_start",)``, ``("array_reset",)``, ``("power_on",)``,
    ``("push", entry, epoch)``, ``("schedule", key, entries, epoch)``, ``("clear",)``, ``("pointing", (p0, p1))``,
    ``("activate", bank)`` or ``("write", address, data)``. Returns (frames, answers, state), where ``frames``
    lists a ``FrameSwitch`` per boundary and ``answers`` the answer of every push, schedule and clear in order.
    """
    state = state or SwitchState()
    frames = []
    answers = []
    for event in events:
        kind = event[0]
        if kind == "boundary":
            state, frame = state.boundary()
            frames.append(frame)
        elif kind == "epoch_start":
            state = state.epoch_start()
        elif kind == "array_reset":
            state = state.array_reset()
        elif kind == "power_on":
            state = SwitchState.power_on()
        elif kind == "push":
            state, reason = state.register_push(event[1], event[2])
            answers.append(reason)
        elif kind == "schedule":
            state, answer = state.schedule(event[1], event[2], event[3])
            answers.append(answer)
        elif kind == "clear":
            state, result = state.clear(event[1] if len(event) > 1 else None)
            answers.append(result)
        elif kind == "pointing":
            state = state.write_pointing(event[1])
        elif kind == "activate":
            state = state.activate(event[1], *event[2:])
        elif kind == "write":
            state, reason = state.write_register(event[1], event[2])
            if reason is not None:
                answers.append(reason)
        else:
            raise ValueError(f"unknown switching event {kind}")
    return frames, answers, state
