"""Stimulus and expected results for the filterbank and DFT unit testbenches.

Every expected value comes from the reference model (refmodel/ussuri_model).
Files are hexadecimal, one word per line, for $readmemh.
"""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "refmodel"))

import ussuri_model as model  # noqa: E402
from ussuri_model import arithmetic  # noqa: E402

ELEMENTS = 8
BRANCHES = 16
SAMPLE_WIDTH = 12
BRANCH_WIDTH = 18
SUBBAND_WIDTH = 16
TIMESTAMP_WIDTH = 48


def package_constant(name):
    text = (ROOT / "rtl" / "ussuri_pkg.sv").read_text()
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:4] == ["localparam", "int", name, "="] and len(words) == 5:
            return int(words[4])
    raise SystemExit(f"ussuri_pkg.sv has no integer constant {name}")


FILTER_LATENCY = package_constant("FILTER_LATENCY")
FILTER_CYCLE = package_constant("RELEASE_CYCLE") + package_constant("FRONT_END_LATENCY")
DFT_LATENCY = package_constant("DFT_LATENCY")


def pack(fields):
    """Concatenate (value, width) pairs, first pair most significant."""
    word = 0
    for value, width in fields:
        word = (word << width) | (int(value) & ((1 << width) - 1))
    return word


def write_words(path, words, width):
    """One word per line, closed by the end marker that the testbench checks."""
    digits = (width + 3) // 4
    end_marker = int("a" * digits, 16) & ((1 << width) - 1)
    with open(path, "w") as handle:
        for word in list(words) + [end_marker]:
            handle.write(f"{word:0{digits}x}\n")


# stimulus of the element stream

@dataclass
class Stream:
    """Cycle-by-cycle input of the filterbank with the frames the model predicts."""

    cycles: list = field(default_factory=list)
    frames: list = field(default_factory=list)

    def idle(self, count, rng, reset=False):
        for _ in range(count):
            samples = rng.integers(-2048, 2048, ELEMENTS)
            valid = rng.integers(0, 2, ELEMENTS)
            self.cycles.append(dict(reset=reset, first=False, idle=True, timestamp=0, valid=valid, sample=samples))

    def epoch(self, y, sample_valid, coefficients=None):
        """One epoch from sample 0. ``y`` is [sample, element] with zeros where invalid.

        A last frame shorter than 16 samples is cut off by the next epoch. The
        model sees it padded with zeros, which leaves its first branches intact.
        """
        samples = y.shape[0]
        frames = -(-samples // BRANCHES)
        pad = frames * BRANCHES - samples
        padded = np.concatenate([y, np.zeros((pad, ELEMENTS), dtype=np.int64)])
        valid_padded = np.concatenate([sample_valid, np.zeros((pad, ELEMENTS), dtype=bool)])
        u, saturated = model.polyphase(padded, coefficients)
        element_valid = model.window_valid(valid_padded)
        for f in range(frames):
            length = min(BRANCHES, samples - f * BRANCHES)
            self.frames.append(
                dict(
                    in_cycle=len(self.cycles),
                    saturated=saturated[f],
                    length=length,
                    check_tag=length == BRANCHES,
                    idle=False,
                    timestamp=f * BRANCHES,
                    element_valid=element_valid[f],
                    channel_saturated=bool((saturated[f] & element_valid[f]).any()),
                    branches=u[f],
                )
            )
            for p in range(length):
                n = f * BRANCHES + p
                self.cycles.append(
                    dict(
                        reset=False,
                        first=p == 0,
                        idle=False,
                        timestamp=f * BRANCHES,
                        valid=sample_valid[n].astype(int),
                        sample=y[n],
                    )
                )

    def withdrawn_start(self, timestamp, rng):
        """A resync whose S + 1 falls on a frame start of the old epoch.

        Control leaves that start on filter_first in S + 1 with epoch_restart,
        and the front ends send invalid samples until the new epoch's sample 0
        arrives FILTER_CYCLE cycles later. No frame may leave for that start.
        """
        for cycle in range(FILTER_CYCLE):
            self.cycles.append(
                dict(
                    reset=False,
                    restart=cycle == 0,
                    first=cycle == 0,
                    idle=False,
                    timestamp=timestamp,
                    valid=np.full(ELEMENTS, int(cycle == 0)),
                    sample=rng.integers(-2048, 2048, ELEMENTS),
                )
            )

    def reset(self, start, count, latency):
        """Assert reset on cycles start to start + count - 1, which ends the epoch."""
        del self.cycles[start + count :]
        for cycle in range(start, start + count):
            self.cycles[cycle]["reset"] = True
            self.cycles[cycle]["first"] = False
        frames = [frame for frame in self.frames if frame["in_cycle"] < start + count]
        self.frames = cut_by_reset(frames, start, count, latency)


def cut_by_reset(frames, start, count, latency):
    """Frames that still reach the output around a reset on cycles start to start + count - 1.

    A frame whose first output falls after the reset begins is lost, and a frame
    already leaving is compared only up to the reset.
    """
    kept = []
    for frame in frames:
        out_cycle = frame["in_cycle"] + latency
        if frame["in_cycle"] >= start + count:
            kept.append(frame)
        elif out_cycle <= start:
            frame["length"] = min(frame["length"], start - out_cycle)
            if "check_tag" in frame:
                frame["check_tag"] = frame["check_tag"] and frame["length"] == BRANCHES
            kept.append(frame)
    return kept


def element_stream(samples, validity, delays, signal):
    sample_valid = model.element_sample_valid(validity, delays, samples)
    y = np.where(sample_valid, signal.T[:samples], 0)
    return y, sample_valid


def signal_mix(samples, rng, seed):
    """Tones at subband centres and edges, noise and full-scale stretches, one mix per element."""
    signal = np.zeros((ELEMENTS, samples), dtype=np.int64)
    noise = model.band_limited_noise(samples, seed, rms=300.0)
    for e in range(ELEMENTS):
        if e < 4:
            frequency = model.subband_frequency(e * 2 + 1, offset=(e - 1.5) * 2e5)
            signal[e] = model.tone(samples, frequency, amplitude=2047.0 if e != 2 else 1200.0, phase=0.3 * e)
        elif e == 4:
            signal[e] = noise[e]
        elif e == 5:
            signal[e] = np.where((np.arange(samples) // 40) % 2, 2047, -2048)
        elif e == 6:
            signal[e] = model.quantize(model.tone(samples, 0.5 / 16, amplitude=1500.0) + noise[e])
        else:
            signal[e] = rng.integers(-2048, 2048, samples)
    return signal


def filter_case(name, rng):
    stream = Stream()
    coefficients = None
    if name == "filter_random":
        coefficients = rng.integers(-(1 << 17), 1 << 17, 128)
        coefficients[rng.integers(0, 128, 6)] = -(1 << 17)
        coefficients[rng.integers(0, 128, 6)] = (1 << 17) - 1

    stream.idle(37, rng)
    if name == "filter_edges":
        # Single full-scale samples meet a coefficient of -2**17 and clamp one
        # branch only: branch 15 of frame 12 and branch 0 of frame 24, each
        # with clean frames on both sides.
        coefficients = rng.integers(-300, 300, 128)
        coefficients[7 * BRANCHES + 15] = -(1 << 17)
        coefficients[7 * BRANCHES + 0] = -(1 << 17)
        samples = 36 * BRANCHES
        y = np.zeros((samples, ELEMENTS), dtype=np.int64)
        y[12 * BRANCHES + 15, 2] = -2048
        y[24 * BRANCHES + 0, 6] = -2048
        stream.epoch(y, np.ones((samples, ELEMENTS), dtype=bool), coefficients=coefficients)
        flagged = [index for index, frame in enumerate(stream.frames) if frame["channel_saturated"]]
        if flagged != [12, 24]:
            raise SystemExit(f"filter_edges: frames {flagged} report saturation, 12 and 24 expected")
    elif name == "filter_signals":
        samples = 40 * BRANCHES
        validity = [(0, None), [(300, 500), (530, None)]]
        y, sample_valid = element_stream(samples, validity, [0, 3, 7, 15, 0, 1, 2, 15], signal_mix(samples, rng, 11))
        stream.epoch(y, sample_valid)
        stream.withdrawn_start(samples, rng)

        # an early resync cuts the last frame short
        samples = 3 * BRANCHES + 9
        y, sample_valid = element_stream(samples, [True, True], [0] * 8, signal_mix(samples, rng, 12))
        stream.epoch(y, sample_valid)

        samples = 24 * BRANCHES
        validity = [[(0, 200), (210, None)], (64, None)]
        y, sample_valid = element_stream(samples, validity, [5, 0, 0, 9, 0, 0, 0, 4], signal_mix(samples, rng, 13))
        stream.epoch(y, sample_valid)
        # reset in mid-traffic, and the next epoch starts on the first cycle after it
        stream.reset(len(stream.cycles) - 11 * BRANCHES - 5, 16, FILTER_LATENCY)

        samples = 12 * BRANCHES
        y, sample_valid = element_stream(samples, [True, True], [0] * 8, signal_mix(samples, rng, 14))
        stream.epoch(y, sample_valid)
    else:
        # full scale everywhere, then converter A loud while invalid and B quiet,
        # then random levels per element
        for segment in range(3):
            samples = (30 + 5 * segment) * BRANCHES
            level = [np.full(ELEMENTS, 2048), np.repeat([2048, 64], 4), 2 ** rng.integers(5, 12, ELEMENTS)][segment]
            signal = rng.integers(-1, 1, (ELEMENTS, samples), endpoint=True) * level[:, None]
            signal = np.clip(signal + rng.integers(-64, 64, (ELEMENTS, samples)), -2048, 2047)
            validity = []
            for _ in range(2):
                joins = np.sort(rng.integers(0, samples, 3))
                validity.append([(int(joins[0]), int(joins[1])), (int(joins[2]), None)])
            if segment == 1:
                validity = [(samples - 20, None), (0, None)]
            y, sample_valid = element_stream(samples, validity, rng.integers(0, 16, ELEMENTS), signal)
            stream.epoch(y, sample_valid, coefficients=coefficients)
            stream.idle(int(rng.integers(0, 20)), rng)
    stream.idle(FILTER_LATENCY + BRANCHES + 4, rng)
    return stream, coefficients


def write_filter(stream, directory):
    words = []
    for c in stream.cycles:
        fields = [(c["reset"], 1), (c["first"], 1), (c["idle"], 1), (c["timestamp"], TIMESTAMP_WIDTH)]
        fields.append((pack([(v, 1) for v in reversed(c["valid"])]), ELEMENTS))
        fields += [(s, SAMPLE_WIDTH) for s in reversed(c["sample"])]
        words.append(pack(fields))
    write_words(directory / "stimulus.hex", words, 3 + TIMESTAMP_WIDTH + ELEMENTS + ELEMENTS * SAMPLE_WIDTH)
    write_words(directory / "restart.hex", [int(c.get("restart", False)) for c in stream.cycles], 4)

    width = ELEMENTS * BRANCH_WIDTH
    words = []
    for frame in stream.frames:
        words.append(
            pack(
                [
                    (frame["in_cycle"], 32),
                    (frame["check_tag"], 1),
                    (frame["length"], 5),
                    (frame["idle"], 1),
                    (frame["timestamp"], TIMESTAMP_WIDTH),
                    (pack([(v, 1) for v in reversed(frame["element_valid"])]), ELEMENTS),
                    (frame["channel_saturated"], 1),
                ]
            )
        )
        for p in range(BRANCHES):
            words.append(pack([(frame["branches"][p][e], BRANCH_WIDTH) for e in reversed(range(ELEMENTS))]))
    write_words(directory / "expected.hex", words, width)
    return len(stream.cycles), len(stream.frames)


# stimulus of the branch stream

def dft_frame_words(u, element_valid, channel_saturated):
    x_i, x_q, saturated = model.real_dft(u[None])
    header = pack(
        [
            (int(channel_saturated or bool((saturated[0] & element_valid).any())), 1),
            (pack([(v, 1) for v in reversed(element_valid)]), ELEMENTS),
        ]
    )
    rows = []
    for c in range(BRANCHES):
        subband, group = divmod(c, 2)
        elements = range(4 * group, 4 * group + 4)
        rows.append(
            pack([(x_q[0][subband][e], SUBBAND_WIDTH) for e in reversed(elements)])
            << 64
            | pack([(x_i[0][subband][e], SUBBAND_WIDTH) for e in reversed(elements)])
        )
    return header, rows


def dft_case(name, rng):
    cycles = []
    expected = []
    timestamp = 0

    def frame(u, element_valid, channel_saturated, length=BRANCHES, gap=0, idle=False):
        nonlocal timestamp
        start = len(cycles)
        for p in range(length):
            # element_valid and channel_saturated are settled on the last branch only
            last = p == BRANCHES - 1
            cycles.append(
                dict(
                    reset=False,
                    first=p == 0,
                    timestamp=timestamp,
                    idle=idle,
                    element_valid=element_valid if last else rng.integers(0, 2, ELEMENTS),
                    channel_saturated=channel_saturated if last else int(rng.integers(0, 2)),
                    branch=u[p],
                )
            )
        if length == BRANCHES:
            header, rows = dft_frame_words(u, element_valid, channel_saturated)
            expected.append(
                dict(in_cycle=start, length=BRANCHES, timestamp=timestamp, idle=idle, header=header, rows=rows)
            )
        timestamp += BRANCHES
        for _ in range(gap):
            cycles.append(
                dict(reset=False, first=False, timestamp=timestamp, idle=False, element_valid=np.zeros(ELEMENTS, int),
                     channel_saturated=0, branch=rng.integers(-(1 << 17), 1 << 17, ELEMENTS))
            )

    low, high = -(1 << 17), (1 << 17) - 1
    for _ in range(5):
        frame(rng.integers(low, high + 1, (BRANCHES, ELEMENTS)), np.zeros(ELEMENTS, int), 0, gap=0)
    if name == "dft_random":
        # the tag passes through with every bit of the timestamp in use
        timestamp = int(rng.integers(0, 1 << TIMESTAMP_WIDTH)) & ~(BRANCHES - 1)
        for f in range(60):
            u = rng.integers(low, high + 1, (BRANCHES, ELEMENTS))
            u[rng.random((BRANCHES, ELEMENTS)) < 0.05] = low
            u[rng.random((BRANCHES, ELEMENTS)) < 0.05] = high
            frame(u, rng.integers(0, 2, ELEMENTS), int(rng.random() < 0.1), idle=bool(rng.random() < 0.2))
    else:
        p = np.arange(BRANCHES)
        tests = []
        for b in range(9):
            for amplitude in (high, high / 2, 3000.0):
                u = np.zeros((BRANCHES, ELEMENTS), dtype=np.int64)
                for e in range(ELEMENTS):
                    u[:, e] = np.round(amplitude * np.cos(2 * np.pi * b * p / 16 + 0.4 * e))
                tests.append(np.clip(u, low, high))
        tests.append(np.full((BRANCHES, ELEMENTS), high))
        tests.append(np.full((BRANCHES, ELEMENTS), low))
        alternate = np.where(p % 2, low, high)[:, None].repeat(ELEMENTS, 1)
        tests.append(alternate)
        impulse = np.zeros((BRANCHES, ELEMENTS), dtype=np.int64)
        for e in range(ELEMENTS):
            impulse[(3 * e) % 16, e] = low if e % 2 else high
        tests.append(impulse)
        signs = np.where(rng.random((BRANCHES, ELEMENTS)) < 0.5, low, high)
        tests.append(signs)
        for i, u in enumerate(tests):
            gap = [0, 0, 0, 3, 0, 17, 1][i % 7]
            frame(u, np.ones(ELEMENTS, int) if i % 5 else rng.integers(0, 2, ELEMENTS), 0, gap=gap)
            if i == 11:
                frame(rng.integers(low, high + 1, (BRANCHES, ELEMENTS)), np.ones(ELEMENTS, int), 0, length=7)
            if i == 20:
                frame(rng.integers(low, high + 1, (BRANCHES, ELEMENTS)), np.ones(ELEMENTS, int), 0, length=15)

        # a single clamp in the first or the last value the DFT writes, in a valid
        # and in an invalid element, next to quiet elements
        for element, imaginary, valid in ((7, True, True), (0, False, True), (7, True, False), (3, False, False)):
            u = rng.integers(-2000, 2000, (BRANCHES, ELEMENTS))
            wave = np.sin(2 * np.pi * p / 16) if imaginary else np.ones(BRANCHES)
            u[:, element] = np.round(-high * wave if imaginary else high * wave)
            x_i, x_q, saturated = model.real_dft(u[None])
            quiet = np.abs(np.where(imaginary, x_i, x_q)[0, :, element]).max() < 30000
            if not (saturated[0, element] and quiet and saturated[0].sum() == 1):
                raise SystemExit("single-clamp frame does not clamp as intended")
            element_valid = np.ones(ELEMENTS, int)
            element_valid[element] = int(valid)
            frame(u, element_valid, 0)

        # reset in mid-traffic cuts the frames in flight, and a frame starts on
        # the first cycle after it
        start = len(cycles)
        for f in range(4):
            frame(rng.integers(low, high + 1, (BRANCHES, ELEMENTS)), np.ones(ELEMENTS, int), 0)
        reset_cycle = start + 2 * BRANCHES + 11
        reset_length = start + 4 * BRANCHES - reset_cycle
        for c in range(reset_cycle, reset_cycle + reset_length):
            cycles[c]["reset"] = True
            cycles[c]["first"] = False
        expected[:] = cut_by_reset(expected, reset_cycle, reset_length, DFT_LATENCY)
        for u in tests[:6]:
            frame(u, rng.integers(0, 2, ELEMENTS), 1)
    for _ in range(DFT_LATENCY + BRANCHES + 4):
        cycles.append(
            dict(reset=False, first=False, timestamp=timestamp, idle=False, element_valid=np.zeros(ELEMENTS, int),
                 channel_saturated=0, branch=np.zeros(ELEMENTS, int))
        )
    return cycles, expected


def write_dft(cycles, expected, directory):
    words = []
    for c in cycles:
        fields = [(c["reset"], 1), (c["first"], 1), (c["timestamp"], TIMESTAMP_WIDTH), (c["idle"], 1)]
        fields.append((pack([(v, 1) for v in reversed(c["element_valid"])]), ELEMENTS))
        fields.append((c["channel_saturated"], 1))
        fields += [(b, BRANCH_WIDTH) for b in reversed(c["branch"])]
        words.append(pack(fields))
    write_words(directory / "stimulus.hex", words, 2 + TIMESTAMP_WIDTH + 1 + ELEMENTS + 1 + ELEMENTS * BRANCH_WIDTH)
    write_dft_expected(expected, directory)
    return len(cycles), len(expected)


def write_dft_expected(expected, directory):
    words = []
    for e in expected:
        words.append(
            pack(
                [
                    (e["in_cycle"], 32),
                    (e["length"], 5),
                    (e["timestamp"], TIMESTAMP_WIDTH),
                    (e["idle"], 1),
                    (e["header"], 9),
                ]
            )
        )
        words.extend(e["rows"])
    write_words(directory / "expected.hex", words, 128)


def chain_case(rng):
    """Filterbank followed by the DFT, checked at the DFT output."""
    stream = Stream()
    stream.idle(21, rng)
    samples = 30 * BRANCHES
    signal = signal_mix(samples, rng, 21)
    signal[5] = model.channel_overload(samples, 20, 5)[5] + model.channel_overload(samples, 28, 5)[5]
    validity = [(0, None), [(100, 260), (270, None)]]
    y, sample_valid = element_stream(samples, validity, [0, 0, 4, 0, 0, 0, 0, 0], signal)
    stream.epoch(y, sample_valid)
    stream.idle(3, rng)
    samples = 16 * BRANCHES
    y, sample_valid = element_stream(samples, [True, True], [0] * 8, signal_mix(samples, rng, 22))
    stream.epoch(y, sample_valid)
    stream.idle(FILTER_LATENCY + DFT_LATENCY + BRANCHES + 4, rng)

    expected = []
    for frame in stream.frames:
        header, rows = dft_frame_words(frame["branches"], frame["element_valid"], frame["channel_saturated"])
        expected.append(
            dict(in_cycle=frame["in_cycle"], length=BRANCHES, timestamp=frame["timestamp"], idle=False,
                 header=header, rows=rows)
        )
    return stream, expected


def write_package(coefficients, directory):
    with open(directory / "prototype_pkg.sv", "w") as handle:
        handle.write("// generated by tb/unit/dsp/dsp_vectors.py, random test coefficients\n")
        handle.write("package prototype_pkg;\n\n")
        handle.write("  function automatic logic signed [17:0] prototype_coefficient(input int index);\n")
        handle.write("    case (index)\n")
        for index, value in enumerate(coefficients):
            sign = "-" if value < 0 else ""
            handle.write(f"      {index}: return {sign}18'sd{abs(int(value))};\n")
        handle.write("      default: return 18'sd0;\n    endcase\n  endfunction\n\nendpackage\n")


CASES = ("filter_signals", "filter_random", "filter_edges", "dft_random", "dft_structured", "chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.Generator(np.random.PCG64(arguments.seed))
    arguments.directory.mkdir(parents=True, exist_ok=True)
    if arguments.case.startswith("filter"):
        stream, coefficients = filter_case(arguments.case, rng)
        if coefficients is not None:
            arithmetic.check_range("coefficient", coefficients, 18)
            write_package(coefficients, arguments.directory)
        cycles, frames = write_filter(stream, arguments.directory)
        reported = sum(frame["channel_saturated"] for frame in stream.frames)
        hidden = sum(
            bool(frame["saturated"].any()) and not frame["channel_saturated"] for frame in stream.frames
        )
        print(f"{arguments.case}: {reported} frames report saturation, {hidden} saturate invalid elements only")
    elif arguments.case == "chain":
        stream, expected = chain_case(rng)
        write_filter(stream, arguments.directory)
        write_dft_expected(expected, arguments.directory)
        cycles, frames = len(stream.cycles), len(expected)
    else:
        cycles, expected = dft_case(arguments.case, rng)
        cycles, frames = write_dft(cycles, expected, arguments.directory)
    (arguments.directory / "counts.txt").write_text(f"+cycles={cycles} +frames={frames}\n")
    print(f"{arguments.case}: {cycles} cycles, {frames} frames")


if __name__ == "__main__":
    main()
