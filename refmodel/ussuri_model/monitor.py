from dataclasses import dataclass

import numpy as np

from .arithmetic import BEAM_WIDTH, BEAMS, BRANCHES, ELEMENTS, SAMPLE_WIDTH, SUBBANDS, check_range, to_unsigned
from .validity import element_sample_valid

SNAPSHOT_SAMPLES = 4096
SNAPSHOT_WORD_SAMPLES = 8
SNAPSHOT_PAIRS = SNAPSHOT_SAMPLES // 2
SNAPSHOT_WORDS = ELEMENTS * SNAPSHOT_PAIRS
INTEGRATORS = BEAMS * SUBBANDS
INTEGRATOR_WIDTH = 40
POWER_HEADER_WORDS = 5
POWER_WORDS = POWER_HEADER_WORDS + 2 * INTEGRATORS
DEFAULT_POWER_FRAMES = 6250


# snapshot buffer

def raw_samples(converter_samples, converter_validity, align_delay, samples, first_index=0):
    """Raw tap ``[sample, element]`` and its validity for element sample indices 0 to ``samples - 1``.

    Element sample ``n`` is converter sample ``n - d`` after the alignment
    delay ``d``, before DC removal, and zero where it is invalid.
    """
    converter_samples = np.asarray(converter_samples, dtype=np.int64)
    if converter_samples.ndim != 2 or converter_samples.shape[0] != ELEMENTS:
        raise ValueError("converter samples must have shape [element 8, sample]")
    check_range("converter sample", converter_samples, SAMPLE_WIDTH)
    if first_index > 0:
        raise ValueError("the converter samples must start at sample index 0 or before")
    valid = element_sample_valid(converter_validity, align_delay, samples, first_index)
    raw = np.zeros((samples, ELEMENTS), dtype=np.int64)
    for element in range(ELEMENTS):
        source = np.arange(samples) - int(align_delay[element]) - first_index
        inside = (source >= 0) & (source < converter_samples.shape[1])
        raw[inside, element] = converter_samples[element, source[inside]]
    raw[~valid] = 0
    return raw, valid


def snapshot_start(eligible_index, trigger_mode=0, trigger_index=0):
    """Sample index of the first stored sample.

    ``eligible_index`` is the index of the first sample that reaches the buffer
    on or after the cycle the arm is taken (0 when the arm waits for an epoch).
    An immediate arm starts at the next multiple of 8, an arm at an index at
    the first multiple of 8 that is also at or after ``trigger_index``.
    """
    start = max(int(eligible_index), 0)
    if trigger_mode:
        start = max(start, int(trigger_index))
    return -(-start // SNAPSHOT_WORD_SAMPLES) * SNAPSHOT_WORD_SAMPLES


def snapshot_word(even, even_valid, odd, odd_valid):
    return (to_unsigned(even, SAMPLE_WIDTH) | int(bool(even_valid)) << 15 |
            to_unsigned(odd, SAMPLE_WIDTH) << 16 | int(bool(odd_valid)) << 31)


def snapshot_words(raw, valid, first_index, stored=SNAPSHOT_SAMPLES, memory=None):
    """The 16,384 read words after a capture from ``first_index``.

    ``raw`` and ``valid`` are ``[sample, element]`` from element sample index 0.
    Only the first ``stored`` samples (a multiple of 8) are written, so a cut
    capture leaves the rest of ``memory`` (the previous words, zero at
    power-on) as it was. An invalid sample is stored as zero with a clear flag.
    """
    raw = np.asarray(raw, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    if stored % SNAPSHOT_WORD_SAMPLES or not 0 <= stored <= SNAPSHOT_SAMPLES:
        raise ValueError("a capture stores whole words of 8 samples, at most 4,096 samples")
    if first_index % SNAPSHOT_WORD_SAMPLES:
        raise ValueError("a capture starts at a multiple of 8")
    if first_index + stored > raw.shape[0]:
        raise ValueError(f"the capture needs samples up to index {first_index + stored - 1}")
    words = [0] * SNAPSHOT_WORDS if memory is None else list(memory)
    for element in range(ELEMENTS):
        for pair in range(stored // 2):
            even = first_index + 2 * pair
            flags = valid[even, element], valid[even + 1, element]
            values = [raw[even, element] if flags[0] else 0, raw[even + 1, element] if flags[1] else 0]
            words[element * SNAPSHOT_PAIRS + pair] = snapshot_word(values[0], flags[0], values[1], flags[1])
    return words


def snapshot_element_valid(valid, first_index, stored=SNAPSHOT_SAMPLES):
    """Status bits 15:8: bit ``e`` set when every stored sample of element ``e`` is valid."""
    valid = np.asarray(valid, dtype=bool)[first_index:first_index + stored]
    return sum(1 << element for element in range(ELEMENTS) if valid[:, element].all())


# power monitor

@dataclass(frozen=True)
class PowerFrame:
    """One beam frame at the monitor, beams ``[beam, subband]``."""

    timestamp: int
    beam_i: np.ndarray
    beam_q: np.ndarray
    bank: int = 0
    pointing: tuple = (0, 0)
    element_valid: int = 0xFF
    idle: bool = False


@dataclass(frozen=True)
class EpochStart:
    """A new epoch: the period in progress ends, frames wait for the epoch's first frame."""


@dataclass(frozen=True)
class ArrayReset:
    """An array reset: as a new epoch."""


@dataclass(frozen=True)
class FramesWrite:
    """A write of POWER_FRAMES, placed before the frames that start after it."""

    frames: int


@dataclass(frozen=True)
class PowerSet:
    period: int
    first_index: int
    bank_changed: bool
    pointing_changed: bool
    element_invalid: bool
    frames: int
    bank: int
    integrators: tuple

    def words(self):
        flags = int(self.bank_changed) | int(self.pointing_changed) << 1 | int(self.element_invalid) << 2
        words = [
            self.period & 0xFFFFFFFF,
            self.first_index & 0xFFFFFFFF,
            (self.first_index >> 32 & 0xFFFF) | flags << 16,
            self.frames,
            self.bank,
        ]
        for value in self.integrators:
            words += [value & 0xFFFFFFFF, value >> 32 & 0xFF]
        return words


def power_frames(result, frames=None):
    """``PowerFrame`` list of a ``SegmentResult``, frame ``f`` with timestamp ``16f``."""
    count = result.frames if frames is None else frames
    return [
        PowerFrame(
            timestamp=header.timestamp,
            beam_i=result.beam_i[frame],
            beam_q=result.beam_q[frame],
            bank=header.bank,
            pointing=tuple(header.pointing),
            element_valid=header.element_valid,
        )
        for frame, header in enumerate(result.headers[:count])
    ]


class _Period:
    def __init__(self, frame):
        self.first = frame
        self.frames = 0
        self.integrators = np.zeros(INTEGRATORS, dtype=object)
        self.bank_changed = False
        self.pointing_changed = False
        self.element_invalid = False

    def add(self, frame):
        beam_i = np.asarray(frame.beam_i, dtype=np.int64)
        beam_q = np.asarray(frame.beam_q, dtype=np.int64)
        if beam_i.shape != (BEAMS, SUBBANDS) or beam_q.shape != (BEAMS, SUBBANDS):
            raise ValueError("beams must have shape [beam 2, subband 8]")
        check_range("beam sample", beam_i, BEAM_WIDTH)
        check_range("beam sample", beam_q, BEAM_WIDTH)
        power = (beam_i * beam_i + beam_q * beam_q).reshape(INTEGRATORS)
        self.integrators = self.integrators + power.astype(object)
        self.frames += 1
        self.bank_changed |= frame.bank != self.first.bank
        self.pointing_changed |= tuple(frame.pointing) != tuple(self.first.pointing)
        self.element_invalid |= frame.element_valid != (1 << ELEMENTS) - 1

    def result(self, period):
        return PowerSet(
            period=period,
            first_index=self.first.timestamp,
            bank_changed=self.bank_changed,
            pointing_changed=self.pointing_changed,
            element_invalid=self.element_invalid,
            frames=self.frames,
            bank=self.first.bank,
            integrators=tuple(int(value) for value in self.integrators),
        )


def power_sets(events, frames=DEFAULT_POWER_FRAMES, first_period=1):
    """Result sets published by the power monitor, in order.

    ``events`` holds ``PowerFrame``, ``EpochStart``, ``ArrayReset`` and
    ``FramesWrite`` items in the order they reach the monitor; a frame is
    listed only if all its samples reached it. ``frames`` is POWER_FRAMES at
    the start (0 is taken as 1). A period still in progress at the end is not
    returned. Frames are counted from power-on, so the first frame accepted is
    an epoch's first frame (timestamp 0).
    """
    active = max(int(frames), 1)
    pending = active
    waiting = True
    counted = None
    current = None
    sets = []

    def publish():
        nonlocal current
        if current is not None and current.frames:
            sets.append(current.result(first_period + len(sets)))
        current = None

    for event in events:
        if isinstance(event, FramesWrite):
            pending = max(int(event.frames), 1)
            counted = 0
            continue
        if isinstance(event, (EpochStart, ArrayReset)):
            publish()
            waiting = True
            counted = None
            continue
        if not isinstance(event, PowerFrame):
            raise TypeError(f"unknown power monitor event {event!r}")
        if event.idle:
            continue
        number = event.timestamp // BRANCHES
        epoch_first = event.timestamp == 0
        if waiting and not epoch_first:
            continue
        effect = False
        if epoch_first:
            publish()
            waiting = False
            active = pending
            counted = None
        elif counted is not None:
            counted += 1
            if counted == 3:
                effect = True
                counted = None
        if current is None:
            current = _Period(event)
        current.add(event)
        ends = (number + 1) % active == 0 or effect
        if effect:
            active = pending
        if ends:
            publish()
    return sets
