#!/usr/bin/env python3
"""Testbench output of an ideal design, written from a case's inputs, for testing the checker.

The ideal design sets each epoch on the first sync pulse after its trigger,
trains a converter in a fixed time, loses it on the first disturbed sample and
sends frame ``f`` so that its slot ends a fixed time after the reference edge
of its first sample. ``--fault`` plants one fault in the output.
"""

import argparse
import json
from dataclasses import replace
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "refmodel"))
sys.path.insert(0, str(ROOT / "scripts"))

import ussuri_model as model  # noqa: E402
from run_case import boundary_edge  # noqa: E402
from run_case import (ACTIVATE, CONTROL, FRAMES_LOST, IDENTITY, OP_BOARD_RESET, OP_CYCLES,  # noqa: E402
                      OP_LATE, OP_MARK, OP_READ, OP_WAIT_RESET, OP_WRITE, OUTPUT_SHIFT, POINTING, RESET, STATUS,
                      SYNC_MISMATCH, WEIGHT_ADDRESS, WEIGHT_Q)
from run_case import JOIN as JOIN_BY_LETTER  # noqa: E402
from run_case import LOSS as LOSS_BY_LETTER  # noqa: E402

JOIN = {0: JOIN_BY_LETTER["A"], 1: JOIN_BY_LETTER["B"]}
LOSS = {0: LOSS_BY_LETTER["A"], 1: LOSS_BY_LETTER["B"]}

CYCLE = 10000
SLOT = 160000
OUTPUT_AFTER_REFERENCE = 1_234_567
# retraining after a loss, about what the image takes; the first training at power-on is immediate
TRAINING_PS = 142_500_000
DETECTION_PS = 700_000
# a bit clock gap shorter than the supervisor's detection leaves the converter locked; only the release of the
# first missing sample fails, and the converter realigns once a clean edge map window has followed that release
STALL_PS = 640_000
RELEASE_CYCLE = 18
EDGE_MAP_WINDOW_PS = 640_000
FAULTS = ["none", "latency", "beam", "mask", "slip", "check_code", "first_cycle", "loss", "phase", "aligned",
          "pointing", "idle_payload", "read_delay", "clock_gap", "sync_count", "config_reset", "edge_alarm",
          "detection", "training", "short_training", "rejoin_pulse", "spi_violation", "activation_pending",
          "running_release", "late_stall_join", "switched", "switch_late", "switch_extra", "switch_result",
          "switch_count", "epoch_count", "flush_event", "idle_epoch", "held_change", "frames_lost"]
SWITCH_READ = {model.switching.STATUS, model.switching.EVENTS, model.switching.POINTING} | set(range(0x070, 0x07B))


def switch_state_at(reads, cycle):
    return next(state for at, state in reads if at == cycle + 1)


def load(directory):
    stimulus = np.load(directory / "stimulus.npz")
    case = json.loads((directory / "case.json").read_text())
    script = []
    for line in (directory / "script.txt").read_text().splitlines():
        at, opcode, first, second = line.split()
        script.append((int(at), int(opcode), int(first, 16), int(second, 16)))
    return case, stimulus, script


def with_header_bits(pairs, bits):
    """The frame with header bits set and its check code formed again."""
    half = model.frame.HEADER_BITS_PER_PAIR
    mask = (1 << half) - 1
    header_word = payload = 0
    for word in pairs:
        header_word = (header_word << half) | (word >> half)
        payload = (payload << half) | (word & mask)
    header_word = (header_word | bits) & ~0xFFFFFFFF
    header_word |= model.check_code(header_word, payload)
    shifts = [half * (len(pairs) - 1 - pair) for pair in range(len(pairs))]
    return [((header_word >> shift & mask) << half) | (payload >> shift & mask) for shift in shifts]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--fault", choices=FAULTS, default="none")
    args = parser.parse_args()
    case, stimulus, script = load(args.directory)
    config = case["resolved_config"]
    pulses = [int(pulse) for pulse in stimulus["pulses"]]
    flags = stimulus["flags"]
    run_ps = int(round(case["run_us"] * 1e6))
    events = [f"start {stimulus['samples'].shape[1]} {run_ps} 0", "board_reset_release 200000", "led 900000 0001"]
    events += [f"sync {pulse} {pulse * CYCLE}" for pulse in pulses]
    for converter in (0, 1):
        previous = 0
        for sample in range(flags.shape[1]):
            if flags[converter, sample] != previous:
                previous = int(flags[converter, sample])
                base = sample * CYCLE + 80000 + int(stimulus["tpd"][converter, sample])
                events.append(f"converter_flags {converter} {sample} {previous} {base}")

    # register engine: writes one cycle, reads three
    registers = {POINTING: 0, OUTPUT_SHIFT: 0x44, CONTROL: 2, WEIGHT_ADDRESS: 0, IDENTITY: 0x55424630}
    time_ps = 0
    cycle = 0
    writes = []
    register_lines = []
    for at, opcode, first, second in script:
        if at > time_ps:
            time_ps = -(-at // CYCLE) * CYCLE
        cycle = time_ps // CYCLE
        if opcode == OP_WRITE:
            writes.append((time_ps, cycle, first, second))
            register_lines.append(("W", time_ps, cycle, first, second))
            time_ps += CYCLE
        elif opcode == OP_READ:
            register_lines.append(("R", time_ps, cycle, first, None))
            time_ps += 3 * CYCLE
        elif opcode == OP_CYCLES:
            time_ps += (first + 1) * CYCLE
        elif opcode == OP_WAIT_RESET:
            time_ps += 2 * CYCLE
        elif opcode == OP_MARK:
            events.append(f"mark {time_ps} {cycle} {first} {second}")
        elif opcode == OP_BOARD_RESET:
            events.append(f"board_reset {time_ps}")
            time_ps += first * 1000
            events.append(f"board_reset_release {time_ps}")
        elif opcode == OP_LATE:
            events.append(f"late_mode {time_ps} {first}")

    # array resets hold the register port for 16 cycles
    for kind, at, cycle, address, data in list(register_lines):
        if kind == "W" and address == RESET and data & 4:
            events.append(f"ready {at + CYCLE + 5000} {cycle + 1} 0")
            events.append(f"ready {at + 17 * CYCLE + 5000} {cycle + 17} 1")
    shifted = []
    hold_until = {}
    for kind, at, cycle, address, data in register_lines:
        for reset_at, reset_cycle, reset_address, reset_data in writes:
            if reset_address == RESET and reset_data & 4 and reset_at < at <= reset_at + 17 * CYCLE:
                hold_until[(kind, at)] = reset_cycle + 17
        shifted.append((kind, at, cycle, address, data))

    # epochs
    triggers = [(900000, "power-on")]
    triggers += [(int(line.split()[1]), "power-on") for line in events if line.startswith("board_reset_release ")][1:]
    triggers += [(at + 16 * CYCLE, "array") for at, _, address, data in writes if address == RESET and data & 4]
    triggers += [(at, "resync") for at, _, address, data in writes if address == CONTROL and data & 1]
    triggers.sort()
    epochs = []
    for trigger_ps, _ in triggers:
        following = [pulse for pulse in pulses if pulse * CYCLE > trigger_ps + 300000]
        if following:
            epochs.append(following[0])
    epochs = sorted(set(epochs))

    def training_ps(converter):
        if args.fault == "training" and converter == 0:
            return 300_000_000
        if args.fault == "short_training":
            return 3_000_000
        return TRAINING_PS

    # converter validity per epoch, in epoch sample indices
    def validity(origin, end):
        result = []
        for converter in (0, 1):
            disturbances = []
            for sample in np.nonzero(flags[converter])[0]:
                if not disturbances or sample != disturbances[-1][1]:
                    disturbances.append([int(sample), int(sample) + 1, int(flags[converter, sample])])
                else:
                    disturbances[-1][1] = int(sample) + 1
            for at, _, address, data in writes:
                if address == RESET and data & (1 << converter):
                    disturbances.append([at // CYCLE, at // CYCLE + 1, 8])
            disturbances = sorted(item for item in disturbances if origin <= item[0] < end)
            for start, stop, kind in disturbances:
                if kind == 1 and (stop - start) * CYCLE < STALL_PS:
                    continue
                unlocked.setdefault(converter, set()).add(
                    (start * CYCLE + (15_000_000 if args.fault == "detection" and converter == 0 else DETECTION_PS),
                     stop * CYCLE + training_ps(converter)))
            intervals = []
            ready_at = origin * CYCLE - 1
            stalled = False
            for start, stop, kind in disturbances + [[None, None, 0]]:
                joins = [pulse for pulse in pulses if pulse * CYCLE >= ready_at and (pulse - origin) >= 0
                         and (pulse - origin) % 16 == 0 and pulse < end]
                if not joins:
                    break
                join = joins[0]
                if args.fault == "rejoin_pulse" and converter == 0 and ready_at > origin * CYCLE and len(joins) > 1:
                    join = joins[1]
                if args.fault == "late_stall_join" and converter == 0 and stalled and len(joins) > 1:
                    join = joins[1]
                if start is not None and start < join:
                    ready_at = stop * CYCLE + training_ps(converter)
                    continue
                loss = None if start is None else start - (2 if kind & 1 else 0)
                intervals.append((join - origin, None if loss is None else loss - origin))
                if start is None:
                    break
                stalled = kind == 1 and (stop - start) * CYCLE < STALL_PS
                if stalled:
                    ready_at = (loss + 1 + RELEASE_CYCLE) * CYCLE + 2 * EDGE_MAP_WINDOW_PS
                else:
                    ready_at = stop * CYCLE + training_ps(converter)
            result.append(intervals)
        return result

    # switch entries, boundaries and epoch starts through the switch model
    switching = bool(case.get("switching"))
    switch_frames = {}
    switch_reads = []
    if switching:
        lag = boundary_edge()
        timeline = []
        stops = sorted([at // CYCLE for at, _, address, data in writes if address == RESET and data & 4])
        for number, origin in enumerate(epochs):
            timeline.append((origin + 2, 0, "epoch_start", number))
            events.append(f"epoch_start {(origin + 2) * CYCLE - 5000} {origin + 2}")
            end = min([epochs[number + 1] + 2 if number + 1 < len(epochs) else run_ps // CYCLE] +
                      [stop for stop in stops if stop > origin])
            frame = 0
            while origin + lag + 16 * frame < end:
                cycle = origin + lag + 16 * frame
                timeline.append((cycle, 0, "boundary", (number, frame)))
                events.append(f"boundary {cycle * CYCLE - 5000} {cycle}")
                frame += 1
        for at, cycle, address, data in writes:
            if address == RESET and data & 4:
                timeline.append((cycle + 1, 1, "array_reset", None))
            elif address in SWITCH_READ | {ACTIVATE}:
                timeline.append((cycle + 1, 1, "write", (address, data)))
        for kind, at, cycle, address, data in register_lines:
            if kind == "R" and address in SWITCH_READ:
                timeline.append((hold_until.get((kind, at), cycle) + 1, 2, "read", None))
        timeline.sort(key=lambda item: (item[0], item[1]))
        state = model.SwitchState()
        for cycle, _, kind, item in timeline:
            if kind == "epoch_start":
                state = state.epoch_start()
            elif kind == "boundary":
                state, settings = state.boundary()
                switch_frames[item] = settings
            elif kind == "array_reset":
                state = state.array_reset()
            elif kind == "write":
                state, _ = state.write_register(*item)
            else:
                switch_reads.append((cycle, state))

    unlocked = {}
    off_epoch = []
    for number, origin in enumerate(epochs):
        end = epochs[number + 1] if number + 1 < len(epochs) else 1 << 40
        off_epoch += [pulse for pulse in pulses if origin < pulse < end and (pulse - origin) % 16]
    weights = (stimulus["weights_i"], stimulus["weights_q"])
    board_resets = [int(line.split()[1]) for line in events if line.startswith("board_reset ")]
    slots = []
    frames_by_time = {}
    for number, origin in enumerate(epochs):
        end = epochs[number + 1] if number + 1 < len(epochs) else stimulus["samples"].shape[1]
        last_frame = (min(end, run_ps // CYCLE) - origin) // 16
        frames = max(last_frame - 8, 0)
        if switching:
            # an array reset ends the boundaries, and the ideal design sends no frame after it
            frames = min(frames, sum(1 for key in switch_frames if key[0] == number))
        if frames == 0:
            continue
        valid = validity(origin, end)
        history = 16
        samples = np.zeros((8, frames * 16 + history), dtype=np.int64)
        first = origin - history
        count = samples.shape[1]
        available = stimulus["samples"][:, max(first, 0):first + count]
        samples[:, count - available.shape[1]:] = available
        if args.fault == "slip" and number == 0:
            samples[:4] = np.roll(samples[:4], 1, axis=1)
        configs = []
        for frame in range(frames):
            if switching:
                settings = switch_frames.get((number, frame))
                shift = 0x44
                for at, _, address, data in writes:
                    if address == OUTPUT_SHIFT and at <= (origin + 16 * frame) * CYCLE:
                        shift = data
                configs.append(model.FrameConfig(settings.bank, settings.pointing, (shift & 0xF, shift >> 4),
                                                 settings.switched))
                continue
            taken = (origin + 16 * frame) * CYCLE
            bank = 0
            pointing = 0
            shift = 0x44
            for at, _, address, data in sorted(writes + [(reset, 0, -1, 0) for reset in board_resets]):
                if at <= taken:
                    if address == -1:
                        bank, pointing, shift = 0, 0, 0x44
                    elif address == ACTIVATE:
                        bank = data & 1
                    elif address == POINTING:
                        pointing = data
                    elif address == OUTPUT_SHIFT:
                        shift = data
            configs.append(model.FrameConfig(bank, (pointing & 0x7F, pointing >> 8 & 0x7F), (shift & 0xF, shift >> 4)))
        if args.fault == "pointing" and number == 0:
            configs = [model.FrameConfig(config.bank, (1, 2), config.shift) for config in configs]
        switched = [frame for frame, config in enumerate(configs) if config.switched]
        if args.fault in ("switch_late", "held_change") and number == 0 and switched:
            frame = switched[0]
            entry = configs[frame]
            if args.fault == "switch_late":
                configs[frame] = replace(configs[frame - 1], switched=False)
                configs[frame + 1] = entry
            else:
                configs[frame] = replace(configs[frame + 1], switched=True)
        if args.fault == "switch_extra" and number == 0 and switched:
            configs[switched[0] + 1] = replace(configs[switched[0] + 1], switched=True)
        count = sum(1 for other in epochs[:number + 1]
                    if other * CYCLE > max([reset for reset in board_resets if reset < origin * CYCLE] + [-1]))
        if args.fault == "epoch_count" and number == 0:
            count += 1
        result = model.run_segment(samples, valid, config["align_delay"], configs, weights,
                                   dc_enable=config["dc_enable"], first_index=-history, frames=frames, epoch=count)
        for frame in range(frames):
            end_ps = (origin + 16 * frame) * CYCLE + OUTPUT_AFTER_REFERENCE
            if args.fault == "latency" and number == 1 and frame > 20:
                end_ps += 3333
            if end_ps + 1000 > run_ps or (number + 1 < len(epochs) and end_ps > epochs[number + 1] * CYCLE + 500000):
                continue
            sample = (end_ps - 1_000_000) // CYCLE - origin
            header = result.headers[frame]
            aligned = [any(join <= sample and (loss is None or sample < loss) for join, loss in valid[c]) for c in (0, 1)]
            if args.fault == "aligned" and frame == 30:
                aligned[0] = not aligned[0]
            mismatch = any(pulse * CYCLE + 1_000_000 <= end_ps - SLOT < pulse * CYCLE + 1_000_000 + SLOT
                           for pulse in off_epoch)
            header = model.FrameHeader(**{**header.__dict__, "aligned_a": aligned[0], "aligned_b": aligned[1],
                                          "sync_mismatch": mismatch,
                                          "phase_alarm_a": args.fault == "phase" and frame == 40,
                                          "activation_pending": args.fault == "activation_pending" and
                                          number == 0 and 100 <= frame < 110})
            beams = result.beams(frame)
            if args.fault == "beam" and number == 0 and frame == 30:
                beams = (beams[0] + 1, beams[1])
            if args.fault == "mask" and number == 0 and frame == 31:
                header = model.FrameHeader(**{**header.__dict__, "element_valid": header.element_valid ^ 1})
            pairs = model.encode_frame(header, beams)
            if args.fault == "check_code" and frame == 40:
                pairs[7] ^= 1
            if args.fault == "switched" and number == 0 and frame == 45:
                pairs = with_header_bits(pairs, 1 << 277)
            frames_by_time[end_ps - SLOT] = pairs

    # idle slots fill the grid before the first frame of each epoch
    start_ps = 2_000_000
    idle = model.idle_frame(0, (0, 0), (4, 4))
    idle_after = {}
    if switching:
        for number, origin in enumerate(epochs):
            idle_after[origin * CYCLE + 2 * CYCLE] = model.idle_frame(0, (0, 0), (4, 4), epoch=(
                number + 1 if args.fault != "idle_epoch" else 0))
    if args.fault == "idle_payload":
        one = np.zeros((2, 8), dtype=np.int64)
        one[0, 3] = 1
        idle = model.encode_frame(model.FrameHeader(idle=True, shift=(4, 4)), (one, one * 0))
    # an activation made before the first epoch waits for its first frame boundary
    activated = min([at for at, _, address, _ in writes if address == ACTIVATE] or [1 << 62])
    first_boundary = epochs[0] * CYCLE if epochs else 1 << 62
    waiting = model.idle_frame(0, (0, 0), (4, 4), activation_pending=True)
    times = sorted(frames_by_time)
    current = start_ps
    for frame_start in times:
        while current + SLOT <= frame_start:
            later = [time for time in idle_after if time <= current]
            quiet = idle_after[max(later)] if later else idle
            slots.append((current, waiting if activated <= current < first_boundary else quiet))
            current += SLOT
        slots.append((frame_start, frames_by_time[frame_start]))
        current = frame_start + SLOT
    while current + SLOT < run_ps:
        later = [time for time in idle_after if time <= current]
        slots.append((current, idle_after[max(later)] if later else idle))
        current += SLOT

    # register values at read time
    loss_join = {}
    # both registers restart at 0 on the first release of every epoch
    restarts = {converter: [] for converter in (0, 1)}
    for number, origin in enumerate(epochs):
        for converter in (0, 1):
            for address in (LOSS[converter], JOIN[converter]):
                restarts[converter].append((origin * CYCLE + 500000 - 1, address, 0))
        end = epochs[number + 1] if number + 1 < len(epochs) else 1 << 40
        for converter, intervals in enumerate(validity(origin, end)):
            for join, loss in intervals:
                loss_join.setdefault(converter, []).append(((origin + join) * CYCLE + 500000, JOIN[converter], join))
                if loss is not None:
                    loss_join[converter].append(((origin + loss) * CYCLE + 500000, LOSS[converter], loss))
    for kind, at, cycle, address, data in shifted:
        taken_cycle = hold_until.get((kind, at), cycle)
        taken_ps = taken_cycle * CYCLE
        if args.fault == "first_cycle" and (kind, at) in hold_until:
            taken_cycle += 1
        if kind == "W":
            registers[address] = data
            if address == WEIGHT_Q:
                registers[WEIGHT_ADDRESS] += 1
            events.append(f"register W {at + 1} {cycle} {taken_ps} {taken_cycle} {address:04x} {data:08x} 1")
            continue
        value = registers.get(address, 0)
        if address in (LOSS[0], JOIN[0], LOSS[1], JOIN[1]):
            converter = 0 if address in (LOSS[0], JOIN[0]) else 1
            value = 0
            for when, which, number in sorted(loss_join.get(converter, []) + restarts[converter]):
                if when <= taken_ps and which == address:
                    value = number
            if args.fault == "loss" and address == LOSS[0] and value:
                value += 3
        elif address == STATUS:
            value = 0
            for converter in (0, 1):
                late = 14_500_000 if args.fault == "detection" and converter == 0 else 0
                events_before = sorted(item for item in loss_join.get(converter, [])
                                       if item[0] + (late if item[1] == LOSS[converter] else 0) <= taken_ps)
                if events_before and events_before[-1][1] == JOIN[converter]:
                    value |= 1 << (3 + converter)
                if not any(lost <= taken_ps < back for lost, back in unlocked.get(converter, ())):
                    value |= 1 << (1 + converter)
            since = max([reset for reset in board_resets if reset < taken_ps] + [-1])
            value |= (sum(1 for origin in epochs if since < (origin + 2) * CYCLE <= taken_ps) & 0xFF) << 16
        elif address == 0x012 and args.fault == "edge_alarm":
            value = 0xFF
        elif address == SYNC_MISMATCH:
            value = sum(1 for pulse in off_epoch if pulse * CYCLE < taken_ps) + (args.fault == "sync_count")
        elif address == POINTING and args.fault == "config_reset" and (kind, at) in hold_until:
            value = 0
        elif address == FRAMES_LOST:
            # the ideal design sends every frame of an epoch's stream
            value = int(args.fault == "frames_lost")
        if switching and address in SWITCH_READ:
            state = switch_state_at(switch_reads, taken_cycle)
            switch_value, mask = state.read_register(address)
            value = (value & ~mask) | (switch_value & mask)
            if args.fault == "switch_result" and address == model.switching.SWITCH_RESULT and switch_value:
                value += 1
            if args.fault == "switch_count" and address == model.switching.SWITCH_APPLIED and switch_value:
                value += 1
            if args.fault == "flush_event" and address == model.switching.EVENTS:
                value &= ~(1 << 12)
        events.append(f"read_valid {taken_ps + 35000} {4 if args.fault == 'read_delay' else 3}")
        events.append(f"register R {at + 1} {cycle} {taken_ps} {taken_cycle} {address:04x} {value:08x} 1")

    if args.fault == "spi_violation":
        events.append(f"spi_violation B {run_ps // 2} setup: SDIO changed 1900 ps before the SCLK rising edge of bit 3")
    events.append("link_phase 833.0 834.0 1000 0")
    if args.fault == "clock_gap":
        events.append(f"link_clock_gap {run_ps // 2} {run_ps // 2 + 50000}")
    events.append(f"link_clock {50000 if args.fault == 'clock_gap' else 1667}.0 {int(args.fault == 'clock_gap')} {run_ps}")
    events.append(f"edge_clock_releases {int(args.fault == 'running_release')} 24 0")
    events.append(f"end {run_ps} {run_ps // CYCLE} {len(slots)}")
    (args.directory / "events.txt").write_text("\n".join(events) + "\n")
    (args.directory / "slots.txt").write_text("".join(
        f"slot {index} {start} {start + SLOT} 0 " + " ".join(f"{word:024x}" for word in pairs) + "\n"
        for index, (start, pairs) in enumerate(slots)))


if __name__ == "__main__":
    main()
