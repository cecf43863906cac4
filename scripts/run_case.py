#!/usr/bin/env python3
"""Run top-level testbench cases from tests/cases and check them against the reference model."""

import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "refmodel"))
sys.path.insert(0, str(ROOT / "scripts"))

import ussuri_model as model  # noqa: E402
import host_traffic  # noqa: E402

CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "sim"
COVERAGE = ROOT / "build" / "coverage"

# register map
IDENTITY = 0x000
CONTROL = 0x001
STATUS = 0x002
EVENTS = 0x003
RESET = 0x004
ACTIVATE = 0x008
POINTING = 0x009
OUTPUT_SHIFT = 0x00A
CAPTURE = {"A": 0x010, "B": 0x011}
EDGE_MAP = 0x012
LOSS = {"A": 0x014, "B": 0x016}
JOIN = {"A": 0x015, "B": 0x017}
TRAINING = {"A": 0x018, "B": 0x019}
ALIGN_DELAY = 0x020
PATTERN_ERRORS = 0x028
WEIGHT_ADDRESS = 0x030
WEIGHT_I = 0x031
WEIGHT_Q = 0x032
WEIGHT_REFUSED = 0x033
SYNC_MISMATCH = 0x034
FRAMES_LOST = 0x035
SWITCH_TIME_LOW = 0x070
SWITCH_TIME_HIGH = 0x071
SWITCH_SETTING = 0x072
SWITCH_COMMAND = 0x073
SWITCH_RESULT = 0x074
SWITCH_STATUS = 0x075
SWITCH_READS = list(range(0x070, 0x07B))
SPI_COMMAND = 0x060
SPI_STATUS = 0x061
CONVERTER_RESET = 0x062
POLLED = [STATUS, EVENTS, LOSS["A"], JOIN["A"], LOSS["B"], JOIN["B"], EDGE_MAP, TRAINING["A"], TRAINING["B"],
          SYNC_MISMATCH, FRAMES_LOST]
RESET_BITS = {"capture_a": 0, "capture_b": 1, "array": 2, "output": 3, "ethernet": 4}

# script opcodes of the testbench
OP_WRITE = 1
OP_READ = 2
OP_CYCLES = 3
OP_LATE = 4
OP_MARK = 5
OP_WAIT_RESET = 6
OP_BOARD_RESET = 7
OP_JTAG = 8

# converter flags per sample
FLAG_DCO_STOP = 1
FLAG_FCO_ERROR = 2
FLAG_LANES_IDLE = 4

SAMPLE_PS = 10000
US = 1_000_000

# time the converters take to train after power-on in simulation; event times in a case count from here
TRAINING_ALLOWANCE_US = 150.0


def sample_of(time_us):
    return int(round(time_us * 100))


def ps_of(time_us):
    return int(round(time_us * US))


class Script:
    def __init__(self):
        self.lines = []

    def add(self, time_us, opcode, first=0, second=0):
        self.lines.append((ps_of(time_us), len(self.lines), opcode, first & 0xFFFFFFFF, second & 0xFFFFFFFF))

    def write(self, time_us, address, data):
        self.add(time_us, OP_WRITE, address, data)

    def read(self, time_us, address):
        self.add(time_us, OP_READ, address)

    def text(self):
        ordered = sorted(self.lines)
        return "".join(f"{at} {opcode} {first:x} {second:x}\n" for at, _, opcode, first, second in ordered)


def drift_ps(drift, times_us):
    """Converter phase drift in ps at the given times."""
    if not drift:
        return np.zeros_like(times_us)
    kind = drift.get("kind", "sine")
    if kind == "sine":
        phase = math.radians(drift.get("phase_deg", 0.0))
        return 1000.0 * drift["amplitude_ns"] * np.sin(2 * np.pi * times_us / drift["period_us"] + phase)
    if kind == "points":
        points = np.array(drift["points"], dtype=np.float64)
        return 1000.0 * np.interp(times_us, points[:, 0], points[:, 1])
    raise ValueError(f"unknown drift kind {kind}")


def signal_samples(signals, count):
    total = np.zeros((model.ELEMENTS, count), dtype=np.int64)
    for signal in signals:
        kind = signal["type"]
        if kind == "plane_wave":
            frequency = model.subband_frequency(signal["subband"], signal.get("offset_hz", 0.0))
            part = model.plane_wave(count, frequency, signal["pointing"], signal.get("amplitude", 1500.0),
                                    math.radians(signal.get("phase_deg", 0.0)))
        elif kind == "tone":
            frequency = model.subband_frequency(signal["subband"], signal.get("offset_hz", 0.0))
            one = model.tone(count, frequency, signal.get("amplitude", 1500.0))
            part = np.zeros((model.ELEMENTS, count), dtype=np.int64)
            for element in signal.get("elements", range(model.ELEMENTS)):
                part[element] = one
        elif kind == "noise":
            part = model.band_limited_noise(count, signal.get("seed", 1), signal.get("rms", 200.0),
                                            signal.get("low", 0.0), signal.get("high", 0.5))
        elif kind == "ramp":
            part = model.ramp(count, start=signal.get("start", 0))
        elif kind == "dc":
            part = np.full((model.ELEMENTS, count), int(signal["value"]), dtype=np.int64)
        else:
            raise ValueError(f"unknown signal type {kind}")
        total = total + part
    return np.clip(total, -2048, 2047)


def weight_tables(weights, pointings):
    """Weight tables as loaded (zero where nothing is loaded) and the list of loaded entries.

    ``pointings`` lists the pointings each beam uses during the case.
    """
    shape = (model.BANKS, model.BEAMS, model.POINTINGS, model.SUBBANDS, model.ELEMENTS)
    table_i = np.zeros(shape, dtype=np.int64)
    table_q = np.zeros(shape, dtype=np.int64)
    loads = []
    kind = weights.get("kind", "steering")
    amplitude = weights.get("amplitude", 8192.0)
    if kind == "steering":
        steering_i, steering_q = model.steering_weights(amplitude)
    else:
        random_i, random_q = model.random_weights(weights.get("seed", 1), weights.get("amplitude"))
    for bank in sorted(set(weights.get("banks", [1])) | set(weights.get("later_banks", []))):
        for beam in range(model.BEAMS):
            for pointing in sorted(set(weights.get("pointings", pointings[beam]))):
                if kind == "steering":
                    values_i, values_q = steering_i[pointing], steering_q[pointing]
                else:
                    values_i, values_q = random_i[bank, beam, pointing], random_q[bank, beam, pointing]
                table_i[bank, beam, pointing] = values_i
                table_q[bank, beam, pointing] = values_q
                loads.append((bank, beam, pointing))
    return table_i, table_q, loads


def capture_setting(tpd_ns):
    """Capture phase and sample offset for a converter delay, by the rule of the specification's section on
    sync and alignment: each sample is written 34.17 or 37.5 ns after its first bit reaches the pins, the phase
    is the quarter cycle farthest from both writes, and the offset counts the writes from that instant to
    sample 0, which is 11 at the nominal timing."""
    writes = [(tpd_ns + 34.0 + 1.0 / 6.0) % 10.0, (tpd_ns + 37.5) % 10.0]

    def distance(phase):
        return min(min(abs(phase * 2.5 - write) % 10.0, 10.0 - abs(phase * 2.5 - write) % 10.0) for write in writes)

    phase = max(range(4), key=distance)
    written = math.ceil((phase * 2.5 - 117.5 - tpd_ns) / 10.0 - 1e-9) - 1
    return phase, 11 - 12 - written


def register_words(value_a, value_b):
    return (value_a & 3) | ((value_b & 0x1F) << 8)


def package_constant(name):
    found = re.search(rf"localparam int {name} = (\d+);", (ROOT / "rtl" / "ussuri_pkg.sv").read_text())
    if not found:
        raise ValueError(f"{name} not found in the package")
    return int(found.group(1))


def boundary_edge():
    """Array edge, counted from the edge of the sync sample, that ends the boundary cycle of frame 0: the pulse
    is registered in the I/O cell and in the fabric, epoch cycle 0 follows, and the beamformer boundary is two
    cycles before the first frame reaches the beamformer."""
    return 2 + package_constant("RELEASE_CYCLE") + package_constant("FRONT_END_LATENCY") + \
        package_constant("FILTER_LATENCY") + package_constant("DFT_LATENCY") - 1


def epoch_origin(pulses, after_sample):
    return next(pulse for pulse in pulses if pulse > after_sample)


def epoch_count(case, at_us):
    """Epoch count in force at a time, when every power-on, array reset and resync sets one epoch."""
    count = 1
    for event in case.get("events", []):
        if event["at_us"] >= at_us:
            continue
        if event["op"] == "board_reset":
            count = 1
        elif event["op"] == "resync" or (event["op"] == "reset" and "array" in event["domains"]):
            count += 1
    return count & 0xFF


def switch_pointings(case):
    found = []
    for step in case.get("host", {}).get("steps", []):
        found += [tuple(pointing) for pointing in step.get("pointings", [])]
        entries = step.get("entries", [])
        if isinstance(entries, dict):
            found += [tuple(pointing) for pointing in entries.get("pointings", [[40, 88]])]
        else:
            found += [tuple(entry["pointing"]) for entry in entries if "pointing" in entry]
    return found


def push(script, event, pulses, case, memory, command=True):
    """A register push of one switch entry. The time, setting and epoch are written 0.2 us ahead, so the
    SWITCH_COMMAND write is taken on the edge that ``at_us`` names; ``mid_frame`` moves that edge to the middle
    of a beamformer frame. ``boundary_ahead`` counts frames from the latest boundary at that edge, and
    ``frames_ahead`` from the frame whose samples reach the pins then."""
    at = event["at_us"]
    after = event.get("origin_after_us")
    origin = epoch_origin(pulses, 0 if after is None else sample_of(after + case["offset_us"]))
    edge = int(math.ceil(at * 100))
    lag = boundary_edge()
    if event.get("mid_frame"):
        edge = origin + lag + 16 * math.ceil((edge - origin - lag - 8) / 16) + 8
    boundary_frame = (edge - origin - lag) // 16
    if event.get("repeat_last"):
        time = memory["time"]
    elif "after_last" in event:
        time = memory["time"] + 16 * event["after_last"]
    elif "time" in event:
        time = event["time"]
    elif "frame" in event:
        time = 16 * event["frame"]
    elif "boundary_ahead" in event:
        time = 16 * (boundary_frame + event["boundary_ahead"])
    else:
        time = 16 * ((edge - origin) // 16 + event.get("frames_ahead", 100))
    if "frame_modulo" in event:
        modulus, residue = event["frame_modulo"]
        time = 16 * ((time // 16 - residue + modulus - 1) // modulus * modulus + residue)
    time = (time + event.get("sample_offset", 0)) % (1 << 48)
    memory["time"] = time
    memory["origin"] = origin
    epoch = event.get("epoch", "current")
    if isinstance(epoch, str):
        epoch = epoch_count(case, at) + int(epoch.split("current", 1)[1] or 0)
    pointing = event.get("pointing", [40, 88])
    setting = (pointing[0] & 0x7F) | (pointing[1] & 0x7F) << 8 | (event.get("bank", 1) & 1) << 15 | (epoch & 0xFF) << 16
    command_at = (edge - 1) * 0.01 - 0.005
    script.write(command_at - 0.2, SWITCH_TIME_LOW, time & 0xFFFFFFFF)
    script.write(command_at - 0.2, SWITCH_TIME_HIGH, time >> 32 & 0xFFFF)
    script.write(command_at - 0.2, SWITCH_SETTING, setting)
    if not command:
        return
    script.write(command_at, SWITCH_COMMAND, 1)
    script.read(command_at, SWITCH_RESULT)
    script.read(command_at, SWITCH_STATUS)


def shifted(case):
    """The case with its event times moved past the converters' first training."""
    offset = case.get("offset_us", TRAINING_ALLOWANCE_US)
    events = [dict(event, at_us=event["at_us"] + offset) for event in case.get("events", [])]
    converters = {}
    for letter, setting in case.get("converters", {}).items():
        drift = setting.get("drift")
        if drift and drift.get("kind") == "points":
            drift = dict(drift, points=[[time + offset, value] for time, value in drift["points"]])
        converters[letter] = dict(setting, drift=drift)
    return dict(case, events=events, converters=converters, run_us=case["run_us"] + offset, offset_us=offset)


def generate(case, name, directory):
    """Write the testbench inputs of a case into ``directory``."""
    case = shifted(case)
    directory.mkdir(parents=True, exist_ok=True)
    for stale in ("events.txt", "slots.txt", "figures.json", "check.log", "sim.log"):
        (directory / stale).unlink(missing_ok=True)
    seed = case.get("seed", 1)
    generator = np.random.Generator(np.random.PCG64(seed))
    run_us = case["run_us"]
    count = sample_of(run_us) + 400
    config = {
        "pointing": [40, 88],
        "shift": [4, 4],
        "align_delay": [0] * 8,
        "dc_enable": True,
        "pattern_check": False,
    }
    config.update(case.get("config", {}))

    # converter timing
    times_us = np.arange(count) / 100.0
    converters = case.get("converters", {})
    skew_limit = case.get("skew_limit_ns", 0.3)
    tpd = np.zeros((2, count), dtype=np.int64)
    base_tpd = []
    capture_log = []
    flags = np.zeros((2, count), dtype=np.int64)
    skews = np.zeros((2, 10), dtype=np.int64)
    nominal = {"A": 4.0, "B": 6.5}
    for index, letter in enumerate("AB"):
        setting = converters.get(letter, {})
        base_ns = np.full(count, setting.get("tpd_ns", nominal[letter]))
        for event in case.get("events", []):
            if event["op"] == "tpd" and event["converter"] == letter:
                base_ns[sample_of(event["at_us"]):] = event["tpd_ns"]
        base_tpd.append(base_ns)
        tpd[index] = np.rint(base_ns * 1000.0 + drift_ps(setting.get("drift"), times_us)).astype(np.int64)
        skew = setting.get("skew_ns", "random")
        if skew == "random":
            skews[index, 1:] = np.rint(generator.uniform(-skew_limit, skew_limit, 9) * 1000.0)
        else:
            skews[index] = np.rint(np.array(skew, dtype=np.float64) * 1000.0)
    if tpd.min() < 0 or tpd.max() >= 1 << 24:
        raise ValueError("converter delay out of range")

    # events on the converter pins
    for event in case.get("events", []):
        op = event["op"]
        if op in ("dco_stop", "fco_error", "lanes_idle"):
            index = "AB".index(event["converter"])
            start = sample_of(event["at_us"])
            length = sample_of(event["for_us"]) if "for_us" in event else event.get("samples", 1)
            flag = {"dco_stop": FLAG_DCO_STOP, "fco_error": FLAG_FCO_ERROR, "lanes_idle": FLAG_LANES_IDLE}[op]
            # a repeated error: one sample in every so many, across the length
            step = event.get("every_samples", 1)
            flags[index, start:start + length:step] |= flag

    # sync pulses
    sync = case.get("sync", {})
    period = sync.get("period_samples", 256)
    if period % 16:
        raise ValueError("the sync period must be a multiple of 16 samples")
    shifts = sorted((sample_of(event["at_us"]), event["samples"]) for event in case.get("events", [])
                    if event["op"] == "sync_shift")
    pulses = set()
    pulse = sample_of(sync.get("first_us", 4.0))
    while pulse < count - 200:
        offset = sum(samples for at, samples in shifts if at <= pulse)
        pulses.add(pulse + offset)
        pulse += period
    for event in case.get("events", []):
        if event["op"] == "sync_extra":
            pulses.add(sample_of(event["at_us"]) + event.get("offset_samples", 0))
        if event["op"] == "sync_drop":
            dropped = sample_of(event["at_us"])
            pulses = {p for p in pulses if abs(p - dropped) >= period // 2}
    pulses = sorted(pulses)
    for first, second in zip(pulses, pulses[1:]):
        if second - first < 2:
            raise ValueError(f"sync pulses at {first} and {second} overlap")

    # samples, with errors planted on single elements
    samples = signal_samples(case.get("signal", [{"type": "noise", "rms": 200.0, "seed": seed}]), count)
    for event in case.get("events", []):
        if event["op"] == "sample_error":
            element = event["element"]
            span = slice(sample_of(event["at_us"]), sample_of(event["at_us"]) + event.get("samples", 1))
            changed = (samples[element, span] ^ event.get("xor", 0x555)) & 0xFFF
            samples[element, span] = np.where(changed >= 2048, changed - 4096, changed)

    # register script
    script = Script()
    control = (2 if config["dc_enable"] else 0) | (4 if config["pattern_check"] else 0)
    weights = case.get("weights", {"kind": "steering", "banks": [1]})
    weights = dict(weights, later_banks=[event["bank"] for event in case.get("events", [])
                                         if event["op"] == "load_weights"])
    used = [{config["pointing"][beam]} | {event["pointing"][beam] for event in case.get("events", [])
                                           if event["op"] in ("pointing", "switch_push")} for beam in range(2)]
    for pointing in switch_pointings(case):
        for beam in range(2):
            used[beam].add(pointing[beam])
    table_i, table_q, loads = weight_tables(weights, used)

    def load(at, banks):
        for bank, beam, pointing in loads:
            if bank not in banks:
                continue
            script.write(at, WEIGHT_ADDRESS, (bank << 14) | (beam << 13) | (pointing << 6))
            for subband in range(8):
                for element in range(8):
                    script.write(at, WEIGHT_I, int(table_i[bank, beam, pointing, subband, element]) & 0x1FFFF)
                    script.write(at, WEIGHT_Q, int(table_q[bank, beam, pointing, subband, element]) & 0x1FFFF)

    def setup(at):
        script.read(at, IDENTITY)
        for index, letter in enumerate("AB"):
            script.read(at, CAPTURE[letter])
            setting = config.get(f"capture_{letter.lower()}")
            if config.get("capture_rule"):
                setting = capture_setting(base_tpd[index][min(sample_of(at), count - 1)])
                capture_log.append([round(at, 3), letter, float(base_tpd[index][sample_of(at)]), setting[0], setting[1]])
            if setting is not None:
                phase, offset = setting
                script.write(at, CAPTURE[letter], register_words(phase, offset))
                script.read(at, CAPTURE[letter])
        script.write(at, CONTROL, control)
        script.write(at, OUTPUT_SHIFT, config["shift"][0] | (config["shift"][1] << 4))
        for element in range(8):
            script.write(at, ALIGN_DELAY + element, config["align_delay"][element])
        load(at, weights.get("banks", [1]))
        script.write(at, ACTIVATE, weights.get("activate", 1))
        script.write(at, POINTING, config["pointing"][0] | (config["pointing"][1] << 8))
        script.read(at, WEIGHT_REFUSED)
        for address in [CONTROL, OUTPUT_SHIFT, POINTING] + [ALIGN_DELAY + element for element in range(8)]:
            script.read(at, address)

    setup(case.get("setup_us", 1.0))

    poll = case.get("poll_us", 2.0)
    at = case.get("setup_us", 1.0) + 0.5
    polled = POLLED + ([SWITCH_STATUS] if case.get("switching") else [])
    while at < run_us - 0.5:
        for address in polled:
            script.read(at, address)
        at += poll
    for address in POLLED + [CAPTURE["A"], CAPTURE["B"], WEIGHT_REFUSED, POINTING, OUTPUT_SHIFT, CONTROL]:
        script.read(run_us - 0.4, address)
    # the switching registers before the last reads, which take the last 0.4 us
    if case.get("switching"):
        for address in SWITCH_READS:
            script.read(run_us - 1.2, address)

    # STATUS back to back (one read in three cycles) for about 1.5 us after each converter disturbance, then
    # EVENTS, so the detection time of a loss is resolved finely enough for the specification's bound; a case
    # that reads other registers right after a disturbance turns the burst off for it
    for event in case.get("events", []):
        if event["op"] in ("dco_stop", "fco_error", "lanes_idle") or (
                event["op"] == "reset" and {"capture_a", "capture_b"} & set(event["domains"])):
            for step in range(50 if event.get("status_burst", True) else 0):
                script.read(event["at_us"] + 0.01 * step, STATUS)
            script.read(event["at_us"] + 0.5, EVENTS)

    pointing = list(config["pointing"])
    pushed = {}
    for number, event in enumerate(case.get("events", [])):
        op = event["op"]
        at = event.get("at_us")
        if "entry_boundary_minus" in event:
            # taken that many edges before the edge that ends the boundary cycle of the latest pushed entry
            edge = pushed["origin"] + boundary_edge() + pushed["time"] - event["entry_boundary_minus"]
            at = (edge - 1) * 0.01 - 0.005
        if op in ("reset", "resync", "write", "read", "activate", "pointing", "shift", "late_mode", "mark",
                  "board_reset", "load_weights", "spi", "converter_reset", "switch_push", "switch_clear",
                  "switch_read"):
            script.add(at, OP_MARK, number, 0)
        if op == "reset":
            bits = sum(1 << RESET_BITS[domain] for domain in event["domains"])
            script.write(at, RESET, bits)
            marker = 0x1000 + number
            entry = event.get("switch_push")
            if entry is not None:
                push(script, dict(entry, at_us=at), pulses, case, pushed, command=False)
            if "array" in event["domains"]:
                # a request raised while the array is in reset is taken in its first ready cycle
                script.add(at, OP_WAIT_RESET, 64)
                script.write(at, WEIGHT_ADDRESS, marker)
                if entry is not None:
                    script.write(at, SWITCH_COMMAND, 1)
                script.read(at, WEIGHT_ADDRESS)
                script.read(at, POINTING)
                script.read(at, OUTPUT_SHIFT)
                script.read(at, STATUS)
            else:
                # accesses 16 and 17 cycles after the reset write, the last cycle of the 16-cycle pulse and
                # the first after it
                script.add(at, OP_CYCLES, 14)
                script.write(at, WEIGHT_ADDRESS, marker)
                if entry is not None:
                    script.write(at, SWITCH_COMMAND, 1)
                script.read(at, STATUS)
                script.read(at, WEIGHT_ADDRESS)
                script.read(at, POINTING)
                for letter in "AB":
                    if f"capture_{letter.lower()}" in event["domains"]:
                        script.read(at, TRAINING[letter])
            if entry is not None:
                script.read(at, SWITCH_RESULT)
        elif op == "board_reset":
            script.add(at, OP_BOARD_RESET, int(event.get("for_us", 0.2) * 1000))
            setup(at + event.get("setup_after_us", 1.0))
        elif op == "resync":
            script.write(at, CONTROL, control | 1)
            script.read(at, CONTROL)
        elif op == "write":
            script.write(at, event["address"], event["data"])
        elif op == "read":
            script.read(at, event["address"])
        elif op == "load_weights":
            load(at, [event["bank"]])
            script.read(at, WEIGHT_REFUSED)
        elif op == "activate":
            script.write(at, ACTIVATE, event["bank"])
        elif op == "pointing":
            pointing = list(event["pointing"])
            script.write(at, POINTING, pointing[0] | (pointing[1] << 8))
        elif op == "shift":
            script.write(at, OUTPUT_SHIFT, event["shift"][0] | (event["shift"][1] << 4))
        elif op == "late_mode":
            script.add(at, OP_LATE, event["mode"])
        elif op == "spi":
            # converter, read, 13-bit address and data as SPI_COMMAND carries them
            command = ("AB".index(event["converter"]) << 31) | (int(event.get("read", False)) << 30)
            script.write(at, SPI_COMMAND, command | (event["address"] & 0x1FFF) << 16 | event.get("data", 0) & 0xFF)
            for delay in event.get("status_us", []):
                script.read(at + delay, SPI_STATUS)
        elif op == "converter_reset":
            script.write(at, CONVERTER_RESET, event["value"])
            script.read(at, CONVERTER_RESET)
        elif op == "switch_push":
            push(script, event, pulses, case, pushed)
        elif op == "switch_clear":
            script.write(at, SWITCH_COMMAND, 2 | event.get("also_push", 0))
            script.read(at, SWITCH_STATUS)
        elif op == "switch_read":
            for address in SWITCH_READS + [STATUS, POINTING]:
                script.read(at, address)
        elif op == "jtag":
            # an ER1 access through the JTAG tap; the checker compares a read with the event's "expect"
            write = bool(event.get("write", False))
            script.add(at, OP_JTAG, int(write) << 16 | event["address"] & 0xFFFF, event.get("data", 0) if write else 0)

    # files
    (directory / "script.txt").write_text(script.text())
    (directory / "samples.hex").write_text(
        "".join(
            "".join(f"{int(samples[element, n]) & 0xFFF:03x}" for element in reversed(range(8))) + "\n"
            for n in range(count)
        )
    )
    for index, letter in enumerate("ab"):
        words = (flags[index] << 24) | tpd[index]
        (directory / f"timing_{letter}.hex").write_text("".join(f"{int(word):08x}\n" for word in words))
    (directory / "sync.hex").write_text("".join(f"{pulse:08x}\n" for pulse in pulses))
    (directory / "spi_model.txt").write_text("".join(
        f"{event['converter']} {ps_of(event['at_us'])} {event.get('writes', 1)}\n"
        for event in case.get("events", []) if event["op"] == "ignore_pattern"))
    settings = [count, ps_of(run_us), ps_of(case.get("board_reset_us", 0.2)), case.get("pll_lock_cycles", 64),
                case.get("iddr_setup_ps", 30), case.get("late_mode", 3), len(pulses)]
    settings += [int(value) for value in skews.reshape(-1)]
    (directory / "tb.cfg").write_text("".join(f"{value}\n" for value in settings))
    host_traffic.prepare(case, directory, table_i, table_q)
    np.savez_compressed(directory / "stimulus.npz", samples=samples, tpd=tpd, flags=flags, skews=skews,
                        pulses=np.array(pulses, dtype=np.int64), weights_i=table_i, weights_q=table_q)
    (directory / "case.json").write_text(json.dumps(dict(case, name=name, resolved_config=config,
                                                         capture_settings=capture_log), indent=1))


def build(jobs, coverage=False):
    started = time.time()
    target = "top-coverage" if coverage else "top"
    result = subprocess.run(["make", "-C", str(ROOT / "tb"), target, f"JOBS={jobs}"], capture_output=True, text=True)
    elapsed = time.time() - started
    log = (COVERAGE if coverage else BUILD) / "top" / "build.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode == 0, elapsed, log


CHECKER_FAULTS = [("none", "domain_resets"), ("beam", "domain_resets"), ("mask", "domain_resets"),
                  ("slip", "domain_resets"), ("check_code", "domain_resets"), ("first_cycle", "domain_resets"),
                  ("aligned", "domain_resets"), ("pointing", "domain_resets"), ("latency", "dr08_resync_late"),
                  ("loss", "dr12_dco_loss"), ("phase", "nominal"), ("idle_payload", "ci_array_events"),
                  ("read_delay", "ci_array_events"), ("clock_gap", "ci_array_events"),
                  ("sync_count", "ci_array_events"), ("config_reset", "domain_resets"),
                  ("edge_alarm", "ci_array_events"), ("running_release", "nominal")]
# converter loss bounds; the full-length case keeps its offset, so its loss falls where it does in simulation
CHECKER_FAULTS += [("detection", "dr12_dco_loss"), ("rejoin_pulse", "dr12_dco_loss"),
                   ("none", "dr12_full_length", 150.0), ("training", "dr12_full_length", 150.0),
                   ("short_training", "dr12_full_length", 150.0), ("spi_violation", "nominal"),
                   ("none", "late_epoch", 150.0), ("activation_pending", "late_epoch", 150.0)]
# a bit clock gap that leaves converter A locked, with the rejoin on its bound and one sync pulse after it
CHECKER_FAULTS += [("none", "ci_mixed"), ("late_stall_join", "ci_mixed")]
# the switched bit without a switch entry
CHECKER_FAULTS += [("switched", "domain_resets")]
# FRAMES_LOST one above the frames lost at the output
CHECKER_FAULTS += [("frames_lost", "domain_resets")]
# switch entries, their answers, the switched bit and the epoch count
CHECKER_FAULTS += [("none", "switch_refusals", 150.0), ("switch_late", "switch_refusals", 150.0), ("switch_extra", "switch_refusals", 150.0),
                   ("switch_result", "switch_refusals", 150.0), ("switch_count", "switch_refusals", 150.0),
                   ("epoch_count", "switch_refusals", 150.0), ("idle_epoch", "switch_refusals", 150.0),
                   ("none", "switch_held_changes", 150.0), ("held_change", "switch_held_changes", 150.0),
                   ("none", "switch_resync", 150.0), ("flush_event", "switch_resync", 150.0)]


def checker_selftest(fault, case_name, offset_us=0.0):
    """Run the checker on the output of an ideal design, with or without a planted fault."""
    directory = BUILD / "checker" / f"{case_name}_{fault}"
    case = json.loads((CASES / f"{case_name}.json").read_text())
    # the ideal design trains at once
    case["offset_us"] = offset_us
    # it has no pins, so the rate check is left to the negative controls of the full-length cases
    case["rates"] = False
    generate(case, case_name, directory)
    synthetic = subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "synthetic_run.py"), str(directory),
                                f"--fault={fault}"], capture_output=True, text=True)
    check = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_case.py"), str(directory), "--quiet"],
                           capture_output=True, text=True)
    (directory / "check.log").write_text(check.stdout + check.stderr)
    failures = [line[5:] for line in check.stdout.splitlines() if line.startswith("FAIL ")]
    if synthetic.returncode != 0 or check.returncode not in (0, 1):
        return "FAIL", f"checker self-test {fault} on {case_name}: did not run ({synthetic.stderr[-200:]})"
    if fault == "none":
        return ("PASS" if check.returncode == 0 else "FAIL",
                f"checker self-test: ideal output of {case_name} accepted ({len(failures)} failed checks)")
    caught = check.returncode == 1 and failures
    first = failures[0].split("(")[0].strip() if failures else "nothing"
    return ("PASS" if caught else "FAIL", f"checker self-test: planted fault {fault} caught ({first})")


def model_selftest(simulator, jobs):
    """Self-test of the ECP5 primitive models in one simulator."""
    started = time.time()
    result = subprocess.run(["make", "-C", str(ROOT / "tb"), f"ecp5-{simulator}", f"JOBS={jobs}"],
                            capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.endswith(" failed") and " passed, " in line]
    verdict = "PASS" if result.returncode == 0 and summary else "FAIL"
    return verdict, f"ECP5 model self-test in {simulator} ({summary[-1] if summary else 'no summary'}, " \
                     f"{time.time() - started:.0f} s)"


def run_one(path, binary, args):
    """Generate, simulate and check one case. Returns (name, lines of check results, seconds)."""
    name = path.stem
    case = json.loads(path.read_text())
    directory = (COVERAGE if args.coverage else BUILD) / "cases" / name
    results = []
    started = time.time()
    try:
        generate(case, name, directory)
    except Exception as error:  # a case that cannot be generated fails
        return name, [("FAIL", f"{name}: stimulus generation: {error}")], time.time() - started
    command = [str(binary), f"+case_dir={directory}", f"+release_seed={case.get('seed', 1)}"]
    if case.get("late_match"):
        command.append(f"+late_match={case['late_match']}")
    command += case.get("plusargs", [])
    if args.coverage:
        (directory / "coverage.dat").unlink(missing_ok=True)
        command.append(f"+verilator+coverage+file+{directory / 'coverage.dat'}")
    timeout = case.get("timeout_s", args.timeout)
    simulated = time.time()
    # the host runs beside the simulation, in lock-step through the PHY model's pipes
    host = None
    if case.get("host"):
        host_traffic.open_pipes(directory / "host")
        command.append(f"+host_dir={directory / 'host'}")
        host = subprocess.Popen([sys.executable, str(ROOT / "scripts" / "host_traffic.py"), str(directory / "host")],
                                stdout=open(directory / "host.log", "w"), stderr=subprocess.STDOUT)
    try:
        with open(directory / "sim.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        sim_ok = result.returncode == 0 and "end " in (directory / "events.txt").read_text()
        detail = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        sim_ok = False
        detail = f"timed out after {timeout} s"
    except OSError as error:
        # the simulator did not start (a missing binary, say): the host process would wait on its pipes
        sim_ok = False
        detail = f"cannot start the simulator: {error}"
        if host is not None:
            host.kill()
    if host is not None:
        try:
            host_exit = host.wait(timeout=60)
        except subprocess.TimeoutExpired:
            host.kill()
            host_exit = "time-out"
        results.append(("PASS" if host_exit == 0 else "FAIL", f"{name}: host process ended (exit {host_exit})"))
    sim_seconds = time.time() - simulated
    results.append(("PASS" if sim_ok else "FAIL", f"{name}: simulation ran to the end ({detail}, {sim_seconds:.0f} s)"))
    if not sim_ok:
        return name, results, time.time() - started

    check = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_case.py"), str(directory)],
                           capture_output=True, text=True)
    (directory / "check.log").write_text(check.stdout + check.stderr)
    lines = [line for line in check.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    if check.returncode not in (0, 1) or not lines:
        results.append(("FAIL", f"{name}: checker crashed (exit {check.returncode}), see {directory / 'check.log'}"))
    for line in lines:
        verdict, text = line.split(" ", 1)
        results.append((verdict, f"{name}: {text}"))

    # negative control: the checker must reject the run when the model is set wrong on purpose
    for control in case.get("negative_controls", []):
        arguments = [sys.executable, str(ROOT / "scripts" / "check_case.py"), str(directory)]
        if "read" in control:
            arguments += [f"--tamper-read={control['read']}:{control.get('delta', 1)}", "--quiet"]
            text = f"checker rejects the run with the last read of register {control['read']:#05x} changed by " \
                   f"{control.get('delta', 1)}"
        elif "rate_ppm" in control:
            arguments += [f"--tamper-rate={control['rate_ppm']}", "--quiet"]
            text = f"checker rejects the run with its time axis stretched by {control['rate_ppm']} ppm"
        elif "answer" in control:
            arguments += [f"--tamper-answer={control['answer']}:{control.get('delta', 1)}", "--quiet"]
            text = f"checker rejects the run with the first answer to opcode {control['answer']:#04x} changed by " \
                   f"{control.get('delta', 1)}"
        elif "drop_frame" in control:
            arguments += ["--drop-frame", "--quiet"]
            text = "checker rejects the run with its middle output frame taken out"
        else:
            arguments += [f"--model-shift={control['converter']}:{control['samples']}", "--quiet"]
            text = f"checker rejects a model with converter {control['converter']} shifted by " \
                   f"{control['samples']} sample(s)"
        wrong = subprocess.run(arguments, capture_output=True, text=True)
        caught = wrong.returncode == 1 and any(
            line.startswith("FAIL ") and control.get("expect", "beam sample") in line for line in wrong.stdout.splitlines())
        results.append(("PASS" if caught else "FAIL", f"{name}: {text}"))
    return name, results, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case files or names in tests/cases")
    parser.add_argument("--all", action="store_true", help="every case")
    parser.add_argument("--ci", action="store_true", help="the cases marked for CI")
    parser.add_argument("--checker", action="store_true", help="the checker's self-test on an ideal design's output")
    parser.add_argument("--models", action="store_true", help="the self-test of the ECP5 primitive models")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--jobs", type=int, default=3, help="cases run side by side")
    parser.add_argument("--build-jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--coverage", action="store_true",
                        help="run the line coverage build, each case writing coverage.dat in build/coverage/cases")
    args = parser.parse_args()

    paths = []
    for item in args.cases:
        path = pathlib.Path(item)
        paths.append(path if path.exists() else CASES / f"{item}.json")
    if args.all or args.ci:
        for path in sorted(CASES.glob("*.json")):
            case = json.loads(path.read_text())
            if args.all or case.get("ci"):
                paths.append(path)
    if not paths and not (args.checker or args.models):
        print("FAIL no case selected")
        print("0 passed, 1 failed")
        return 1

    results = []
    if args.ci or args.models:
        for simulator in ("icarus", "verilator"):
            verdict, text = model_selftest(simulator, args.build_jobs)
            print(f"{verdict} {text}", flush=True)
            results.append((verdict, text))
        spi = subprocess.run(["make", "-C", str(ROOT / "tb"), "spi-model"], capture_output=True, text=True)
        summary = [line for line in spi.stdout.splitlines() if line.endswith(" failed") and " passed, " in line]
        results.append(("PASS" if spi.returncode == 0 and summary else "FAIL",
                        f"converter SPI model self-test in icarus ({summary[-1] if summary else 'no summary'})"))
        print(f"{results[-1][0]} {results[-1][1]}", flush=True)
    if args.ci or args.checker:
        for verdict, text in host_traffic.selftest(BUILD / "host_selftest"):
            print(f"{verdict} {text}", flush=True)
            results.append((verdict, text))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for verdict, text in pool.map(lambda item: checker_selftest(*item), CHECKER_FAULTS):
                print(f"{verdict} {text}", flush=True)
                results.append((verdict, text))
    if not paths:
        passed = sum(1 for verdict, _ in results if verdict == "PASS")
        print(f"{passed} passed, {len(results) - passed} failed")
        return 0 if passed == len(results) else 1
    binary = (COVERAGE if args.coverage else BUILD) / "top" / "Vtb_top"
    if not args.no_build:
        ok, seconds, log = build(args.build_jobs, args.coverage)
        results.append(("PASS" if ok else "FAIL", f"testbench build ({seconds:.0f} s, log {log})"))
        print(f"{results[-1][0]} {results[-1][1]}", flush=True)
        if not ok:
            print("0 passed, 1 failed")
            return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, path, binary, args) for path in paths]
        for future in concurrent.futures.as_completed(futures):
            name, lines, seconds = future.result()
            for verdict, text in lines:
                print(f"{verdict} {text}", flush=True)
            print(f"INFO {name}: {seconds:.0f} s in all", flush=True)
            results.extend(lines)

    # the output time after the reference edge is a constant of the image
    figures = {}
    for path in paths:
        figure_file = (COVERAGE if args.coverage else BUILD) / "cases" / path.stem / "figures.json"
        if figure_file.exists():
            values = json.loads(figure_file.read_text()).get("output_after_reference_ps")
            if values:
                figures[path.stem] = values
    if len(figures) > 1:
        distinct = sorted({value for values in figures.values() for value in values})
        verdict = "PASS" if len(distinct) == 1 else "FAIL"
        results.append((verdict, f"slot end after the reference edge equal in all {len(figures)} cases ({distinct} ps)"))
        print(f"{verdict} {results[-1][1]}")

    passed = sum(1 for verdict, _ in results if verdict == "PASS")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
