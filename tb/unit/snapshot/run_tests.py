#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "refmodel"))

import ussuri_model as model  # noqa: E402

HERE = os.path.join(ROOT, "tb", "unit", "snapshot")
PACKAGE = os.path.join(ROOT, "rtl", "ussuri_pkg.sv")
SYNC = os.path.join(ROOT, "rtl", "sync_bit.sv")
BLACKBOXES = None


class Failure(Exception):
    pass


def package_constant(name):
    text = open(PACKAGE).read()
    match = re.search(rf"localparam int {name} = (\d+);", text)
    if not match:
        raise Failure(f"{name} not found in the package")
    return int(match.group(1))


RELEASE_CYCLE = package_constant("RELEASE_CYCLE")
FILTER_CYCLE = RELEASE_CYCLE + package_constant("FRONT_END_LATENCY")


def build_dir(name):
    base = os.environ.get("BUILD", os.path.join(ROOT, "build"))
    path = os.path.join(base, "snapshot", "unit", name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def run(argv, directory, timeout):
    with open(os.path.join(directory, "run.log"), "a") as log:
        log.write("$ " + " ".join(argv) + "\n")
        log.flush()
        result = subprocess.run(argv, cwd=directory, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, stdin=subprocess.DEVNULL)
        log.write(result.stdout)
    if result.returncode != 0:
        raise Failure(f"{argv[0]} exited with {result.returncode}, see {directory}/run.log")
    for line in result.stdout.splitlines():
        if line.startswith("FAIL") or "ERROR" in line or line.startswith("%Error"):
            raise Failure(line.strip())
    return result.stdout


def simulate(simulator, top, sources, directory, plusargs, timeout=1800):
    if simulator == "iverilog":
        run(["iverilog", "-g2012", "-o", "sim.vvp", "-s", top] + sources, directory, timeout)
        return run(["vvp", "-n", "sim.vvp"] + plusargs, directory, timeout)
    run(["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
         "-o", "sim"] + sources, directory, timeout)
    return run([os.path.join(directory, "obj_dir", "sim")] + plusargs, directory, timeout)


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word) & ((1 << width) - 1):0{digits}x}\n")


def read_log(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                lines.append(fields)
    if not lines or lines[-1][0] != "END":
        raise Failure(f"{path} has no END line, the simulation did not finish")
    errors = [" ".join(fields) for fields in lines if fields[0] == "ERROR"]
    if errors:
        raise Failure("; ".join(errors[:4]))
    return lines


def summary(errors, limit=5):
    return "; ".join(errors[:limit]) + (f" and {len(errors) - limit} more" if len(errors) > limit else "")


# lint of the units alone, until the top instantiates them

def lint_test(simulator):
    directory = build_dir("lint")
    errors = []
    for unit in ("snapshot_buffer", "power_monitor"):
        sources = [PACKAGE, SYNC, os.path.join(ROOT, "rtl", f"{unit}.sv")]
        result = subprocess.run(["verilator", "--lint-only", "-Wall", "--timing", "--top-module", unit,
                                 os.path.join(HERE, "lint.vlt")] + sources, cwd=directory, capture_output=True,
                                text=True)
        if result.returncode != 0:
            errors.append(f"verilator {unit}: {result.stderr.strip().splitlines()[0]}")
        log = os.path.join(directory, f"slang_{unit}.log")
        subprocess.run(["yosys", "-q", "-l", log, "-p", f"read_slang --top {unit} " + " ".join(sources)],
                       cwd=directory, capture_output=True, text=True)
        if not os.path.exists(log) or "Build succeeded: 0 errors, 0 warnings" not in open(log).read():
            errors.append(f"slang {unit}: see {log}")
        result = subprocess.run(["iverilog", "-g2012", "-o", os.path.join(directory, f"{unit}.vvp"), "-s", unit] +
                                sources, cwd=directory, capture_output=True, text=True)
        if result.returncode != 0 or result.stdout.strip() or result.stderr.strip():
            errors.append(f"icarus {unit}: {(result.stdout + result.stderr).strip().splitlines()[0]}")
    if errors:
        raise Failure(summary(errors))
    return "snapshot_buffer and power_monitor clean in Verilator -Wall, slang and Icarus"


# raw tap of the element front end

def check_raw_tap(lines, converter, valid, delay, samples, offset=0):
    raw, raw_valid = model.raw_samples(converter, (valid, valid), [delay] * 8, samples)
    checked = 0
    errors = []
    for epoch_cycle, observed_valid, observed, _, _ in lines:
        # a log line shows the tap of the cycle before
        index = epoch_cycle - 1 - FILTER_CYCLE - offset
        if index < 0 or index >= samples:
            if observed_valid and epoch_cycle > 2 and offset == 0:
                errors.append(f"valid raw sample at epoch_cycle {epoch_cycle - 1}, before sample 0")
            continue
        expected = int(raw[index, 0]) & 0xFFF
        if (observed_valid, observed) != (int(raw_valid[index, 0]), expected):
            errors.append(f"index {index}: ({observed_valid}, {observed}), expected "
                          f"({int(raw_valid[index, 0])}, {expected})")
        checked += 1
    return errors, checked


def raw_tap_test(simulator):
    notes = []
    for delay, seed in ((0, 1), (7, 2), (15, 3)):
        directory = build_dir(f"raw_tap_{delay}_{simulator}")
        rng = np.random.default_rng(seed)
        samples = 600
        values = rng.integers(-2048, 2048, samples)
        valid = np.ones(samples, dtype=bool)
        valid[200:230] = False
        valid[400] = False
        write_hex(os.path.join(directory, "converter.hex"),
                  [(int(ok) << 12) | (int(value) & 0xFFF) for value, ok in zip(values, valid)], 13)
        simulate(simulator, "raw_tap_tb", [PACKAGE, os.path.join(ROOT, "rtl", "element_front_end.sv"),
                                           os.path.join(HERE, "raw_tap_tb.sv")],
                 directory, [f"+dir={directory}", f"+delay={delay}"])
        converter = np.tile(values, (8, 1))
        lines = [[int(field) for field in line.split()] for line in open(os.path.join(directory, "raw.log"))]
        errors, checked = check_raw_tap(lines, converter, valid, delay, samples)
        if errors:
            raise Failure(f"delay {delay}: " + summary(errors))
        if checked < samples - FILTER_CYCLE - 2:
            raise Failure(f"delay {delay}: only {checked} samples checked")
        # negative controls: a delay off by one sample, or the tap one cycle late
        if not check_raw_tap(lines, converter, valid, delay + 1 if delay < 15 else delay - 1, samples)[0] or \
                not check_raw_tap(lines, converter, valid, delay, samples, offset=1)[0]:
            raise Failure(f"delay {delay}: a negative control passed the checks")
        notes.append(f"delay {delay}: {checked}")
    return ("raw sample n is converter sample n - d on epoch_cycle FILTER_CYCLE + n, zero when invalid ("
            + ", ".join(notes) + " samples); a delay or cycle off by one fails as it must")


# snapshot buffer

OP_EPOCH, OP_RESET_ON, OP_RESET_OFF, OP_ARM, OP_BUSY, OP_READ, OP_VALID, OP_END = 1, 2, 3, 4, 5, 6, 7, 8
TABLE_SAMPLES = 16384
# cycles from a read's enable to its data, and so from the last read to the
# end of read_busy in the executor
READ_LATENCY = 3


class SnapshotSchedule:
    def __init__(self):
        self.events = []

    def add(self, cycle, op, argument=0, index=0):
        self.events.append((cycle, op, argument, index))

    def words(self):
        ordered = sorted(self.events, key=lambda event: (event[0], event[1]))
        return [(cycle << 104) | (op << 96) | (argument << 48) | index for cycle, op, argument, index in ordered]


def snapshot_scenario():
    """Events and named check points of the snapshot run."""
    schedule = SnapshotSchedule()
    checks = []
    add = schedule.add

    def read_range(start_cycle, words, busy=False):
        cycle = start_cycle
        if busy:
            add(cycle - 1, OP_BUSY, 1)
        for word in words:
            add(cycle, OP_READ, word)
            cycle += 1
        if busy:
            add(cycle + READ_LATENCY, OP_BUSY, 0)
        return cycle + READ_LATENCY + 1

    add(8, OP_RESET_OFF)
    # 1: immediate arm before any epoch, converter B invalid for a while
    add(20, OP_ARM, 0)
    add(100, OP_EPOCH)
    add(1500, OP_VALID, 0x0F)
    add(2300, OP_VALID, 0xFF)
    checks.append(("immediate arm before the epoch, converter B invalid", 4400))
    after = read_range(4400, range(16384))
    # 2: arm at an index ahead, not a multiple of 8
    add(after + 10, OP_ARM, 1, 24000)
    checks.append(("arm at index 24000 ahead", 29000))
    after = read_range(29000, list(range(0, 2048, 3)) + list(range(10240, 12288, 5)))
    # 3: arm at an index already passed, immediate arm at a random cycle
    add(after + 7, OP_ARM, 1, 5)
    checks.append(("arm at an index already passed", after + 4500))
    after = read_range(after + 4500, range(2048, 4096, 7))
    add(after + 13, OP_ARM, 0)
    checks.append(("immediate arm within the epoch", after + 4600))
    after = read_range(after + 4600, range(4096, 6144, 11))
    # 4: a new epoch while storing
    arm_cycle = after + 20
    add(arm_cycle, OP_ARM, 0)
    add(arm_cycle + 1234, OP_EPOCH)
    checks.append(("new epoch while storing", arm_cycle + 4600))
    after = read_range(arm_cycle + 4600, range(16384))
    # 5: array reset while storing, then an arm before the next epoch
    arm_cycle = after + 300
    add(arm_cycle, OP_ARM, 0)
    add(arm_cycle + 2000, OP_RESET_ON)
    add(arm_cycle + 2020, OP_RESET_OFF)
    checks.append(("array reset while storing", arm_cycle + 2100))
    after = read_range(arm_cycle + 2100, range(0, 16384, 2))
    add(after + 5, OP_ARM, 0)
    add(after + 200, OP_EPOCH)
    checks.append(("arm before the epoch after an array reset", after + 4700))
    after = read_range(after + 4700, range(1, 16384, 9))
    # 6: array reset while armed at an index far ahead
    add(after + 5, OP_ARM, 1, 10**9)
    add(after + 500, OP_RESET_ON)
    add(after + 520, OP_RESET_OFF)
    add(after + 700, OP_EPOCH)
    checks.append(("array reset while armed", after + 900))
    after = after + 900
    # 7: an arm meets a read: the arm waits, the read sees one capture
    busy_start = after + 100
    arm_cycle = busy_start + 40
    read_end = read_range(busy_start, range(100, 400), busy=True)
    add(arm_cycle, OP_ARM, 0)
    checks.append(("arm during a read command", read_end + 4600))
    after = read_range(read_end + 4600, range(0, 16384, 4))
    # 8: reads while storing
    arm_cycle = after + 50
    add(arm_cycle, OP_ARM, 0)
    during = read_range(arm_cycle + 2100, list(range(0, 64)) + list(range(1900, 2048)) + list(range(14000, 14100)))
    checks.append(("reads while storing", during + 3000))
    after = read_range(during + 3000, range(6144, 8192))
    # 9: an immediate arm on the sync cycle of a new epoch, where the old epoch
    # presents an eligible sample that the buffer must not take
    sync_cycle = after + 100
    sync_cycle += -int(InputStream(schedule.events, sync_cycle + 8).index[sync_cycle]) % 8
    add(sync_cycle, OP_ARM, 0)
    add(sync_cycle, OP_EPOCH)
    checks.append(("immediate arm on the sync cycle of a new epoch", sync_cycle + 4200))
    after = read_range(sync_cycle + 4200, range(0, 16384, 13))
    add(after + 10, OP_END)
    return schedule, checks


class InputStream:
    """The inputs of every cycle, as the testbench drives them."""

    def __init__(self, events, cycles):
        self.index = np.full(cycles, -1, dtype=np.int64)
        self.epoch_start = np.zeros(cycles, dtype=bool)
        self.epoch_set = np.zeros(cycles, dtype=bool)
        self.reset = np.zeros(cycles, dtype=bool)
        self.busy = np.zeros(cycles, dtype=bool)
        self.mask = np.zeros(cycles, dtype=np.int64)
        self.epoch_id = np.zeros(cycles, dtype=np.int64)
        by_cycle = {}
        for cycle, op, argument, index in events:
            by_cycle.setdefault(cycle, []).append((op, argument, index))
        self.sync = np.zeros(cycles, dtype=bool)
        tapped = np.zeros(cycles, dtype=bool)
        reset, reset_previous, reset_before = True, True, True
        sync_previous, start_previous, epoch_set, count, busy, mask, epoch_id = False, False, False, 0, False, 0xFF, 0
        for cycle in range(cycles):
            epoch_now = False
            for op, argument, _ in by_cycle.get(cycle, []):
                if op == OP_EPOCH:
                    epoch_now = True
                elif op == OP_RESET_ON:
                    reset = True
                elif op == OP_RESET_OFF:
                    reset = False
                elif op == OP_BUSY:
                    busy = bool(argument)
                elif op == OP_VALID:
                    mask = argument

            # control's epoch outputs for a pulse in sync cycle S
            start_now = sync_previous and not reset_previous and not reset_before
            if reset:
                count = 0
            elif start_previous and not reset_previous:
                count = 1
                epoch_id += 1
            elif epoch_set:
                count += 1
            set_now = not reset and (epoch_set or (start_now and not reset_previous))

            self.reset[cycle] = reset
            self.epoch_set[cycle] = set_now
            self.epoch_start[cycle] = start_now
            self.index[cycle] = count - FILTER_CYCLE
            tapped[cycle] = set_now and count >= FILTER_CYCLE
            self.busy[cycle] = busy
            self.mask[cycle] = mask
            self.epoch_id[cycle] = epoch_id
            reset_before, reset_previous = reset_previous, reset
            sync_previous, start_previous, epoch_set = epoch_now, start_now, set_now

        # The buffer drops the raw samples of S and S + 1, which the front end
        # still presents from the old epoch.
        self.sync[:-1] = self.epoch_start[1:]
        self.exists = tapped & ~self.epoch_start & ~self.sync


def expected_snapshots(schedule, samples, cycles, defer=True):
    """Captures by the specification's rules: arm taken, first index, stored samples, status, memory.

    With defer, a sample that reaches the buffer while a read command executes starts no capture."""
    stream = InputStream(schedule.events, cycles)
    arms = sorted((cycle, argument, index) for cycle, op, argument, index in schedule.events if op == OP_ARM)
    captures = []
    memory = [0] * model.SNAPSHOT_WORDS
    for number, (pulse, mode, trigger) in enumerate(arms, start=1):
        taken = next(cycle for cycle in range(pulse, cycles) if not stream.busy[cycle] and not stream.reset[cycle])
        following = [cycle for cycle, _, _ in arms if cycle > pulse]
        end = min(following + [cycles])
        first_cycle, cut_cycle, started = None, None, False
        for cycle in range(taken, end):
            replaced = stream.sync[cycle] and stream.epoch_set[cycle] and cycle > taken
            if stream.reset[cycle] or replaced or (started and not stream.exists[cycle]):
                cut_cycle = cycle
                break
            if not started and stream.exists[cycle] and stream.index[cycle] % 8 == 0 and \
                    (not mode or stream.index[cycle] >= trigger) and not (defer and stream.busy[cycle]):
                first_cycle, started = cycle, True
            if started and cycle - first_cycle + 1 == model.SNAPSHOT_SAMPLES:
                break
        capture = {"number": number, "taken": taken, "first_cycle": first_cycle, "cut": cut_cycle is not None,
                   "first_index": 0, "stored": 0, "mask": 0xFF, "memory_before": list(memory), "end": end}
        if started:
            last = first_cycle + model.SNAPSHOT_SAMPLES if cut_cycle is None else min(cut_cycle, first_cycle +
                                                                                          model.SNAPSHOT_SAMPLES)
            stored = min(model.SNAPSHOT_SAMPLES, (last - first_cycle) // 8 * 8)
            first_index = int(stream.index[first_cycle])
            length = first_index + model.SNAPSHOT_SAMPLES
            raw = np.zeros((length, 8), dtype=np.int64)
            valid = np.zeros((length, 8), dtype=bool)
            for offset in range(model.SNAPSHOT_SAMPLES):
                cycle = first_cycle + offset
                if cycle >= cycles:
                    break
                index = first_index + offset
                for element in range(8):
                    valid[index, element] = bool(stream.mask[cycle] >> element & 1)
                    raw[index, element] = samples[element, index % TABLE_SAMPLES]
            raw[~valid] = 0
            memory = model.snapshot_words(raw, valid, first_index, stored=stored, memory=memory)
            capture.update(first_index=first_index, stored=stored,
                           mask=model.snapshot_element_valid(valid, first_index, stored),
                           write_cycle0=first_cycle)
        capture["memory"] = list(memory)
        captures.append(capture)
    return captures, stream


def status_at(lines, cycle):
    value = None
    for fields in lines:
        if fields[0] == "S" and int(fields[1]) <= cycle:
            value = (int(fields[2], 16), int(fields[3], 16))
    return value


def check_snapshot(lines, schedule, checks, captures, stream):
    errors = []
    # status and first index at each check point
    for (name, cycle), capture in zip(checks, captures):
        observed = status_at(lines, cycle)
        complete = capture["stored"] == model.SNAPSHOT_SAMPLES and not capture["cut"]
        expected_status = (capture["number"] << 16 | capture["mask"] << 8 | int(capture["cut"]) << 3 |
                           int(complete) << 2)
        expected = (expected_status, capture["first_index"])
        if observed != expected:
            errors.append(f"{name}: status {observed[0]:08x} first {observed[1]}, expected {expected[0]:08x} "
                          f"first {expected[1]}" if observed else f"{name}: no status")
    # the capture number advances a fixed three cycles after the arm is taken
    numbers = {}
    for fields in lines:
        if fields[0] == "S":
            number = int(fields[2], 16) >> 16
            numbers.setdefault(number, int(fields[1]))
    for capture in captures:
        seen = numbers.get(capture["number"])
        if seen != capture["taken"] + 3:
            errors.append(f"capture {capture['number']}: number shown at cycle {seen}, arm taken at {capture['taken']}")
    # every read against the memory at the time of the read
    reads = 0
    for fields in lines:
        if fields[0] != "R":
            continue
        cycle, word, data = int(fields[1]), int(fields[2]), int(fields[3], 16)
        issued = cycle - READ_LATENCY
        current = None
        for capture in captures:
            if capture["taken"] <= issued:
                current = capture
        if current is None:
            expected = 0
        else:
            # word j of a capture is written on the cycle after its last sample reaches stage 2
            written = None
            if current["first_cycle"] is not None and 8 * ((word & 2047) // 4) + 8 <= current["stored"]:
                written = current["first_cycle"] + 8 * ((word & 2047) // 4) + 10
            if written is not None and abs(issued - written) <= 2:
                continue
            recent = written is not None and written < issued
            expected = (current["memory"] if recent else current["memory_before"])[word]
        reads += 1
        if data != expected:
            errors.append(f"read of word {word} at cycle {issued}: {data:08x}, expected {expected:08x}")
    return errors, reads


def snapshot_test(simulator, seed=21):
    directory = build_dir(f"snapshot_{simulator}")
    rng = np.random.default_rng(seed)
    samples = rng.integers(-2048, 2048, (8, TABLE_SAMPLES))
    samples[:, 100:108] = -2048
    samples[:, 200:208] = 2047
    schedule, checks = snapshot_scenario()
    write_hex(os.path.join(directory, "samples.hex"), samples.reshape(-1), 12)
    write_hex(os.path.join(directory, "events.hex"), schedule.words(), 136)
    simulate(simulator, "snapshot_buffer_tb", [PACKAGE, SYNC, os.path.join(ROOT, "rtl", "snapshot_buffer.sv"),
                                               os.path.join(HERE, "snapshot_buffer_tb.sv")],
             directory, [f"+dir={directory}"])
    lines = read_log(os.path.join(directory, "snapshot.log"))
    cycles = int(lines[-1][1]) + 1
    captures, stream = expected_snapshots(schedule, samples, cycles)
    errors, reads = check_snapshot(lines, schedule, checks, captures, stream)
    if errors:
        raise Failure(summary(errors))

    # negative controls: the same checks on a wrong expectation must fail
    controls = []
    shifted = [dict(capture) for capture in captures]
    shifted[0]["memory"] = model.snapshot_words(
        np.tile(samples.T, (2, 1)), np.ones((2 * TABLE_SAMPLES, 8), dtype=bool), 8)
    controls.append(("first index moved by 8", shifted))
    flipped = [dict(capture) for capture in captures]
    flipped[0]["memory"] = list(flipped[0]["memory"])
    flipped[0]["memory"][5] ^= 1 << 31
    controls.append(("one valid flag flipped", flipped))
    swapped = [dict(capture) for capture in captures]
    swapped[4]["cut"] = False
    controls.append(("cut capture expected complete", swapped))
    early = [dict(capture) for capture in captures]
    early[8]["taken"] -= 30
    controls.append(("arm taken during the read", early))
    for name, wrong in controls:
        if not check_snapshot(lines, schedule, checks, wrong, stream)[0]:
            raise Failure(f"negative control '{name}' passed the checks")
    cut = [capture["number"] for capture in captures if capture["cut"]]
    return (f"{len(captures)} captures ({len(cut)} cut: {cut}), {reads} read words and every status check "
            f"against the model; {len(controls)} negative controls fail as they must")


def race_scenario():
    """A capture armed at an index that falls inside a read of the previous capture."""
    schedule = SnapshotSchedule()
    add = schedule.add
    add(8, OP_RESET_OFF)
    add(20, OP_ARM, 0)
    add(100, OP_EPOCH)
    checks = [("capture read afterwards", 5000)]
    add(5000, OP_ARM, 1, 10000)
    busy_start = 6000
    add(busy_start - 1, OP_BUSY, 1)
    for word in range(16384):
        add(busy_start + word, OP_READ, word)
    read_end = busy_start + 16384
    add(read_end + READ_LATENCY, OP_BUSY, 0)
    checks.append(("trigger index inside the read", read_end + 4700))
    for word in range(0, 16384, 5):
        add(read_end + 4700 + word // 5, OP_READ, word)
    add(read_end + 4700 + 16384 // 5 + 10, OP_END)
    return schedule, checks, (busy_start - 1, read_end + READ_LATENCY)


def snapshot_race_test(simulator, seed=23):
    directory = build_dir(f"snapshot_race_{simulator}")
    rng = np.random.default_rng(seed)
    samples = rng.integers(-2048, 2048, (8, TABLE_SAMPLES))
    schedule, checks, (busy_from, busy_to) = race_scenario()
    write_hex(os.path.join(directory, "samples.hex"), samples.reshape(-1), 12)
    write_hex(os.path.join(directory, "events.hex"), schedule.words(), 136)
    simulate(simulator, "snapshot_buffer_tb", [PACKAGE, SYNC, os.path.join(ROOT, "rtl", "snapshot_buffer.sv"),
                                               os.path.join(HERE, "snapshot_buffer_tb.sv")],
             directory, [f"+dir={directory}"])
    lines = read_log(os.path.join(directory, "snapshot.log"))
    cycles = int(lines[-1][1]) + 1
    captures, stream = expected_snapshots(schedule, samples, cycles)
    errors, reads = check_snapshot(lines, schedule, checks, captures, stream)

    # every word of the read equals the earlier capture, whatever the model
    earlier = captures[0]["memory"]
    during = [(int(fields[1]) - READ_LATENCY, int(fields[2]), int(fields[3], 16)) for fields in lines
              if fields[0] == "R" and busy_from < int(fields[1]) - READ_LATENCY < busy_to]
    mixed = [f"word {word} at cycle {cycle}: {data:08x}, earlier capture {earlier[word]:08x}"
             for cycle, word, data in during if data != earlier[word]]
    if len(during) != 16384:
        errors.append(f"{len(during)} words read during the read command, 16384 sent")
    if mixed:
        errors.append(f"{len(mixed)} words of the read differ from the earlier capture: " + "; ".join(mixed[:2]))
    trigger_cycle = next(cycle for cycle in range(cycles) if stream.exists[cycle] and stream.index[cycle] == 10000)
    if not busy_from < trigger_cycle < busy_to:
        errors.append(f"trigger index reached at cycle {trigger_cycle}, outside the read ({busy_from} to {busy_to})")
    if errors:
        raise Failure(summary(errors))

    # negative control: a capture that starts inside the read
    undeferred, _ = expected_snapshots(schedule, samples, cycles, defer=False)
    if not check_snapshot(lines, schedule, checks, undeferred, stream)[0]:
        raise Failure("negative control 'capture started inside the read' passed the checks")
    return (f"trigger index 10000 reached at cycle {trigger_cycle} inside the read of cycles {busy_from} to "
            f"{busy_to}; the read returned the earlier capture in all 16384 words and the capture started at "
            f"index {captures[1]['first_index']} after it; a model that starts it inside the read fails")


# power monitor

P_EPOCH, P_RESET_ON, P_RESET_OFF, P_WRITE, P_READ, P_END = 1, 2, 3, 4, 5, 8
TABLE_FRAMES = 256
PUBLISH_LATENCY = 22
EARLY_END_BOUND = 40


def power_scenario():
    events = []

    def add(cycle, op, argument=0):
        events.append((cycle, op, argument))

    add(8, P_RESET_OFF)
    add(20, P_WRITE, 1)
    add(100, P_EPOCH)
    add(400, P_READ, 2)
    add(611, P_READ, 0)
    add(700, P_READ, 5)
    add(1000, P_WRITE, 3)
    for cycle in range(1100, 2500, 203):
        add(cycle, P_READ, 1)
    add(2500, P_WRITE, 0)
    add(2800, P_READ, 3)
    add(3207, P_WRITE, 3)
    for cycle in range(3300, 5000, 157):
        add(cycle, P_READ, 2)
    add(5003, P_WRITE, 1000)
    for cycle in range(6000, 40000, 3111):
        add(cycle, P_READ, 7)
    add(40100, P_WRITE, 1000)
    add(41000, P_READ, 0)
    add(44009, P_EPOCH, 3)
    add(44300, P_READ, 0)
    add(60005, P_RESET_ON)
    add(60030, P_RESET_OFF)
    add(60200, P_READ, 0)
    add(61000, P_WRITE, 3)
    add(62000, P_EPOCH)
    for cycle in range(62500, 63800, 171):
        add(cycle, P_READ, 3)
    # These epochs come when the last sample of a period's last frame is on
    # the sync cycle (62992, the frame is dropped) or on the cycle before
    # (63889, the frame counts). The reads at 63013 and 63915 take those two
    # sets, and the one at 64100 the new epoch's.
    add(62992, P_EPOCH)
    add(63889, P_EPOCH)
    add(63915, P_READ, 0)
    add(64100, P_READ, 0)
    add(64500, P_END)
    return events


def frame_tables(seed):
    rng = np.random.default_rng(seed)
    beams_i = rng.integers(-2048, 2048, (TABLE_FRAMES, 2, 8))
    beams_q = rng.integers(-2048, 2048, (TABLE_FRAMES, 2, 8))
    beams_i[17] = -2048
    beams_q[17] = -2048
    bank = np.zeros(TABLE_FRAMES, dtype=np.int64)
    pointing = np.tile([[10, 20]], (TABLE_FRAMES, 1))
    valid = np.full(TABLE_FRAMES, 0xFF)
    # frames 205, 215 and 224 fall inside periods of three frames
    bank[205] = 1
    pointing[215] = [11, 20]
    valid[224] = 0xEF
    return beams_i, beams_q, bank, pointing, valid


def power_events(lines, scenario, tables):
    beams_i, beams_q, bank, pointing, valid = tables
    starts = {}
    keyed = []
    frame_order = []
    for fields in lines:
        if fields[0] == "F":
            frame_order.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "C":
            starts[(int(fields[1]) - 14, int(fields[2]))] = int(fields[1])
    for start, number in frame_order:
        if (start, number) not in starts:
            continue
        slot = number % TABLE_FRAMES
        frame = model.PowerFrame(timestamp=16 * number, beam_i=beams_i[slot], beam_q=beams_q[slot],
                                 bank=int(bank[slot]), pointing=tuple(int(value) for value in pointing[slot]),
                                 element_valid=int(valid[slot]))
        keyed.append((start, frame, starts[(start, number)]))
    for cycle, op, argument in scenario:
        # a write counts the frames that start after it, an epoch or a reset
        # drops the frames whose last sample arrives on its cycle or later
        if op == P_WRITE:
            keyed.append((cycle + 0.5, model.FramesWrite(argument), cycle))
        elif op == P_EPOCH:
            keyed.append((cycle - 14.5, model.EpochStart(), cycle))
        elif op == P_RESET_ON:
            keyed.append((cycle - 14.5, model.ArrayReset(), cycle))
    keyed.sort(key=lambda item: item[0])
    return keyed


def check_power(lines, keyed, latency=PUBLISH_LATENCY):
    errors = []
    sets = model.power_sets([item for _, item, _ in keyed])
    # sets whose last frame ends too close to the end of the run are not yet published
    end = int(lines[-1][1])
    completions = {}
    for _, item, cycle in keyed:
        if isinstance(item, model.PowerFrame):
            completions.setdefault(item.timestamp, []).append(cycle)
    while sets:
        last = (sets[-1].first_index // 16 + sets[-1].frames - 1) * 16
        if max(completions.get(last, [0])) + EARLY_END_BOUND <= end:
            break
        sets.pop()
    # publication times: 22 cycles after the last sample of a period's last
    # frame, within 40 cycles of an epoch or a reset that ends it early
    published = [(int(fields[1]), int(fields[2])) for fields in lines if fields[0] == "P"]
    if [number for _, number in published] != list(range(1, len(published) + 1)):
        errors.append(f"period numbers {[number for _, number in published][:8]} do not count up by one")
    if len(published) != len(sets):
        errors.append(f"{len(published)} periods published, the model publishes {len(sets)}")
    last_frame_cycle = []
    ends = []
    current = []
    for _, item, cycle in keyed:
        if isinstance(item, model.PowerFrame):
            current.append(cycle)
        elif isinstance(item, (model.EpochStart, model.ArrayReset)):
            ends.append(cycle)
    frames_of = {}
    for _, item, cycle in keyed:
        if isinstance(item, model.PowerFrame):
            frames_of.setdefault(item.timestamp, []).append(cycle)
    for (cycle, number), result in zip(published, sets):
        last = (result.first_index // 16 + result.frames - 1) * 16
        candidates = [complete for complete in frames_of.get(last, []) if complete < cycle]
        if not candidates:
            errors.append(f"period {number}: no last frame before its publication")
            continue
        complete = max(candidates)
        early = [end for end in ends if complete < end < cycle]
        if cycle - complete != latency and not (early and cycle - max(early) <= EARLY_END_BOUND):
            errors.append(f"period {number} published at {cycle}, {cycle - complete} cycles after its last frame")
    # every read command returns one whole set, the latest at its start
    reads = []
    for fields in lines:
        if fields[0] == "S":
            reads.append({"cycle": int(fields[1]), "period": int(fields[2]), "words": []})
        elif fields[0] == "R":
            reads[-1]["words"].append(int(fields[3], 16))
    for read in reads:
        # a set completed in the cycle of read_start is already the latest
        latest = max([number for cycle, number in published if cycle <= read["cycle"] + 1] + [0])
        period = read["words"][0] if read["words"] else None
        if period != latest:
            errors.append(f"read at {read['cycle']} took period {period}, latest {latest}")
        if period is None or period > len(sets):
            continue
        expected = [0] * model.POWER_WORDS if period == 0 else sets[period - 1].words()
        if read["words"] != expected:
            wrong = [index for index, (a, b) in enumerate(zip(read["words"], expected)) if a != b]
            errors.append(f"read at {read['cycle']} of period {period}: words {wrong[:6]} differ")
    return errors, sets, reads


def power_test(simulator, seed=31):
    directory = build_dir(f"power_{simulator}")
    tables = frame_tables(seed)
    beams_i, beams_q, bank, pointing, valid = tables
    scenario = power_scenario()
    beam_words = []
    for slot in range(TABLE_FRAMES):
        for beam in range(2):
            for subband in range(8):
                beam_words.append((int(beams_i[slot, beam, subband]) & 0xFFF) << 12 |
                                  (int(beams_q[slot, beam, subband]) & 0xFFF))
    write_hex(os.path.join(directory, "beams.hex"), beam_words, 24)
    write_hex(os.path.join(directory, "frames.hex"),
              [int(bank[s]) << 22 | int(pointing[s, 0]) << 15 | int(pointing[s, 1]) << 8 | int(valid[s])
               for s in range(TABLE_FRAMES)], 23)
    write_hex(os.path.join(directory, "events.hex"),
              [cycle << 40 | op << 32 | argument for cycle, op, argument in sorted(scenario)], 72)
    simulate(simulator, "power_monitor_tb", [PACKAGE, SYNC, os.path.join(ROOT, "rtl", "power_monitor.sv"),
                                             os.path.join(HERE, "power_monitor_tb.sv")],
             directory, [f"+dir={directory}"])
    lines = read_log(os.path.join(directory, "power.log"))
    keyed = power_events(lines, scenario, tables)
    errors, sets, reads = check_power(lines, keyed)
    if errors:
        raise Failure(summary(errors))
    sizes = sorted({result.frames for result in sets})
    flagged = sum(1 for result in sets if result.bank_changed or result.pointing_changed or result.element_invalid)
    if not {1, 3, 1000} <= set(sizes) or flagged < 3:
        raise Failure(f"the run covers periods of {sizes} frames and {flagged} flagged sets")

    # negative controls
    controls = []
    wrong_n = [(key, model.FramesWrite(item.frames + 1) if isinstance(item, model.FramesWrite) else item, cycle)
               for key, item, cycle in keyed]
    controls.append(("N one larger", lambda: check_power(lines, wrong_n)[0]))
    no_epoch = [entry for entry in keyed if not isinstance(entry[1], model.EpochStart)]
    controls.append(("new epoch ignored", lambda: check_power(lines, no_epoch)[0]))
    mixed = [list(fields) for fields in lines]
    first_read = next(index for index, fields in enumerate(mixed) if fields[0] == "S" and int(fields[2]) > 1)
    target = first_read + 1 + 20
    mixed[target][3] = f"{int(mixed[target][3], 16) ^ 1:08x}"
    controls.append(("one integrator word from another set", lambda: check_power(mixed, keyed)[0]))
    controls.append(("publication latency of 21", lambda: check_power(lines, keyed, latency=21)[0]))
    for name, control in controls:
        if not control():
            raise Failure(f"negative control '{name}' passed the checks")
    return (f"{len(sets)} periods of {sizes[0]} to {sizes[-1]} frames ({flagged} with flags), {len(reads)} read "
            f"commands each equal to one model set; {len(controls)} negative controls fail as they must")


TESTS = {
    "lint": lint_test,
    "raw_tap": raw_tap_test,
    "snapshot": snapshot_test,
    "snapshot_race": snapshot_race_test,
    "power": power_test,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=("iverilog", "verilator"), default="verilator")
    parser.add_argument("tests", nargs="*")
    arguments = parser.parse_args()
    names = arguments.tests or list(TESTS)
    passed = failed = 0
    for name in names:
        if name not in TESTS:
            print(f"FAIL {name}: no such test")
            failed += 1
            continue
        start = time.monotonic()
        try:
            note = TESTS[name](arguments.simulator)
            print(f"PASS {name} ({time.monotonic() - start:.0f} s): {note}")
            passed += 1
        except (Failure, subprocess.TimeoutExpired, OSError, ValueError) as error:
            print(f"FAIL {name} ({time.monotonic() - start:.0f} s): {error}")
            failed += 1
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
