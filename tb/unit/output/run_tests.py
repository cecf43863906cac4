#!/usr/bin/env python3
import argparse
import dataclasses
import os
import shutil
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "refmodel"))

import ussuri_model as model  # noqa: E402

HERE = os.path.join(ROOT, "tb", "unit", "output")
RTL = [os.path.join(ROOT, "rtl", name) for name in (
    "ussuri_pkg.sv", "sync_bit.sv", "sync_reset.sv", "weight_block.sv", "beam_multiplier.sv", "beamformer.sv",
    "crc32_linear.sv",
    "frame_buffer.sv", "output_sequencer.sv", "output_reader.sv", "output_framer.sv", "lvds_transmitter.sv")]
MODELS = [os.path.join(ROOT, "sim", "ecp5", "ecp5_primitives.v")]
MULTIPLIER_MODEL = os.path.join(ROOT, "sim", "ecp5", "mult18x18d.v")


class Failure(Exception):
    pass


def build_dir(name):
    base = os.environ.get("BUILD", os.path.join(ROOT, "build"))
    path = os.path.join(base, "output", "unit", name)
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


def to_unsigned(value, width):
    return int(value) & ((1 << width) - 1)


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{to_unsigned(word, width):0{digits}x}\n")


# beamformer

def beamformer_test(simulator, seed=5):
    directory = build_dir(f"beamformer_{simulator}")
    rng = np.random.default_rng(seed)
    frames, rewrite, switch = 96, 40, 64
    banks, pointings, subbands, elements = 2, model.POINTINGS, model.SUBBANDS, model.ELEMENTS

    first_i = rng.integers(-(1 << 16), 1 << 16, (banks, pointings, subbands, elements))
    first_q = rng.integers(-(1 << 16), 1 << 16, (banks, pointings, subbands, elements))
    second_i = first_i.copy()
    second_q = first_q.copy()
    second_i[1] = rng.integers(-(1 << 16), 1 << 16, (pointings, subbands, elements))
    second_q[1] = rng.integers(-(1 << 16), 1 << 16, (pointings, subbands, elements))
    # the extremes of the weight range
    first_i[0, 3] = -(1 << 16)
    first_q[0, 3] = (1 << 16) - 1

    # the last frame's first weight is written in the frame's first cycle
    late_bank, late_pointing = 1, 77
    late_index = ((late_bank * pointings + late_pointing) * subbands + 0) * elements + 0
    late_i, late_q = -54321, 43210
    third_i = second_i.copy()
    third_q = second_q.copy()
    third_i[late_bank, late_pointing, 0, 0] = late_i
    third_q[late_bank, late_pointing, 0, 0] = late_q

    x_i = rng.integers(-(1 << 15), 1 << 15, (frames, subbands, elements))
    x_q = rng.integers(-(1 << 15), 1 << 15, (frames, subbands, elements))
    x_i[5:8] = -(1 << 15)
    x_q[5:8] = (1 << 15) - 1
    x_i[8:12] >>= 6
    x_q[8:12] >>= 6
    bank = rng.integers(0, 2, frames)
    bank[rewrite:switch] = 0
    pointing = rng.integers(0, pointings, frames)
    pointing[5:8] = 3
    bank[5:8] = 0
    shift = rng.integers(0, 16, frames)
    shift[0:12] = [0, 15, 4, 8, 2, 0, 1, 15, 0, 1, 2, 3]
    mask = rng.integers(0, 256, frames)
    mask[0:4] = [255, 0, 1, 128]
    idle = rng.random(frames) < 0.05
    channel_saturated = rng.random(frames) < 0.3
    gap = np.where(rng.random(frames) < 0.3, rng.integers(1, 20, frames), 0)
    timestamp = (rng.integers(0, 1 << 44, frames) << 4)
    bank[-1], pointing[-1], mask[-1], idle[-1] = late_bank, late_pointing, 255, False

    def table_words(weights_i, weights_q):
        return [(to_unsigned(wi, 17) << 17) | to_unsigned(wq, 17)
                for wi, wq in zip(weights_i.reshape(-1), weights_q.reshape(-1))]

    write_hex(os.path.join(directory, "table_first.hex"), table_words(first_i, first_q), 34)
    write_hex(os.path.join(directory, "table_second.hex"), table_words(second_i, second_q), 34)
    configs = []
    for f in range(frames):
        tag = (int(timestamp[f]) << 10) | (int(idle[f]) << 9) | (int(mask[f]) << 1) | int(channel_saturated[f])
        configs.append((int(gap[f]) << 72) | (int(bank[f]) << 71) | (int(pointing[f]) << 64) | (int(shift[f]) << 60) | tag)
    write_hex(os.path.join(directory, "frame_config.hex"), configs, 80)
    write_hex(os.path.join(directory, "frame_data.hex"),
              [(to_unsigned(i, 16) << 16) | to_unsigned(q, 16) for i, q in zip(x_i.reshape(-1), x_q.reshape(-1))], 32)

    output = simulate(simulator, "beamformer_tb", [MULTIPLIER_MODEL] + RTL[:1] + [os.path.join(ROOT, "rtl", name) for name in
                      ("weight_block.sv", "beam_multiplier.sv", "beamformer.sv")] + [os.path.join(HERE, "beamformer_tb.sv")],
                      directory, [f"+dir={directory}", f"+frames={frames}", f"+rewrite={rewrite}", f"+switch={switch}",
                                  f"+late_index={late_index}",
                                  f"+late_word={(to_unsigned(late_i, 17) << 17) | to_unsigned(late_q, 17):09x}"])
    if "0 latency errors" not in output:
        raise Failure("latency check did not report")

    # expected beams from the reference model, beam 0 of a table whose beam 1 is unused
    def expected(frame_range, weights_i, weights_q):
        wi = np.zeros((banks, 2, pointings, subbands, elements), dtype=np.int64)
        wq = np.zeros_like(wi)
        wi[:, 0] = weights_i
        wq[:, 0] = weights_q
        valid = np.array([[(int(mask[f]) >> e) & 1 for e in range(elements)] for f in frame_range], dtype=bool)
        beams = model.beamform(x_i[frame_range], x_q[frame_range], valid, wi, wq, bank[frame_range],
                               np.stack([pointing[frame_range], np.zeros(len(frame_range), dtype=np.int64)], axis=1),
                               np.stack([shift[frame_range], np.zeros(len(frame_range), dtype=np.int64)], axis=1))
        return beams[0][:, 0], beams[1][:, 0], beams[2][:, 0]

    parts = [expected(list(range(switch)), first_i, first_q),
             expected(list(range(switch, frames - 1)), second_i, second_q),
             expected([frames - 1], third_i, third_q)]
    beam_i, beam_q, saturated = [np.concatenate(part) for part in zip(*parts)]

    observed = []
    with open(os.path.join(directory, "observed.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "F":
                observed.append({"header": [int(v) for v in fields[1:]], "subbands": []})
            else:
                observed[-1]["subbands"].append([int(v) for v in fields[1:]])
    if len(observed) != frames:
        raise Failure(f"{len(observed)} frames out, {frames} in")
    errors = []
    clamped = 0
    for f, frame in enumerate(observed):
        header = [int(bank[f]), int(pointing[f]), int(shift[f]), int(timestamp[f]), int(mask[f]), int(idle[f]),
                  int(channel_saturated[f])]
        if frame["header"] != header:
            errors.append(f"frame {f}: header {frame['header']}, expected {header}")
        if [row[0] for row in frame["subbands"]] != list(range(subbands)):
            errors.append(f"frame {f}: subband order {[row[0] for row in frame['subbands']]}")
            continue
        for b, (_, value_i, value_q, _) in enumerate(frame["subbands"]):
            if (value_i, value_q) != (beam_i[f, b], beam_q[f, b]):
                errors.append(f"frame {f} subband {b}: ({value_i}, {value_q}), expected ({beam_i[f, b]}, {beam_q[f, b]})")
        if frame["subbands"][-1][3] != int(saturated[f]):
            errors.append(f"frame {f}: saturated {frame['subbands'][-1][3]}, expected {int(saturated[f])}")
        clamped += int(saturated[f])
    if errors:
        raise Failure("; ".join(errors[:6]) + (f" and {len(errors) - 6} more" if len(errors) > 6 else ""))
    if clamped == 0 or clamped == frames:
        raise Failure(f"stimulus saturates {clamped} of {frames} frames, both cases are needed")
    return (f"{frames} frames, {frames * subbands} beam samples bit-exact, {clamped} frames saturated, "
            "a weight written in the first cycle of a frame used by that frame")


# output link: framer, frame buffer, serializers and the ECP5 clock models

IDLE_HEADER = model.FrameHeader(bank=1, pointing=(21, 93), shift=(4, 7), idle=True)
ZERO_BEAMS = (np.zeros((2, 8), dtype=np.int64), np.zeros((2, 8), dtype=np.int64))
SLOT_PS = 160000
CYCLE_PS = 10000
PIN_DELAY_PS = 1


DROPPED = (13, 45)


def frame_table(seed):
    rng = np.random.default_rng(seed)
    frames = []
    for index in range(64):
        beam_i = rng.integers(-2048, 2048, (2, 8))
        beam_q = rng.integers(-2048, 2048, (2, 8))
        if index % 9 == 4:
            beam_i[:, 3] = -2048
            beam_q[:, 5] = 2047
        header = model.FrameHeader(
            element_valid=int(rng.integers(0, 256)), bank=int(rng.integers(0, 2)),
            pointing=(int(rng.integers(0, 128)), int(rng.integers(0, 128))),
            shift=(int(rng.integers(0, 16)), int(rng.integers(0, 16))),
            beam0_saturated=bool(rng.random() < 0.3), beam1_saturated=bool(rng.random() < 0.3),
            channel_saturated=bool(rng.random() < 0.3))
        frames.append((header, (beam_i, beam_q), index in DROPPED))
    return frames


def write_frame_table(directory, frames):
    controls = []
    payloads = []
    for header, beams, dropped in frames:
        controls.append(int(dropped) | (header.bank << 35) | (header.pointing[0] << 28) | (header.pointing[1] << 21) |
                        (header.shift[0] << 17) | (header.shift[1] << 13) | (header.element_valid << 5) |
                        (int(header.channel_saturated) << 4) | (int(header.beam0_saturated) << 3) |
                        (int(header.beam1_saturated) << 2))
        payloads.append(model.payload_bits(*beams))
    write_hex(os.path.join(directory, "frame_control.hex"), controls, 36)
    write_hex(os.path.join(directory, "frame_payload.hex"), payloads, 384)


def parse_link_log(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SLOT":
                events.append(("SLOT", int(fields[1]), [int(word, 16) for word in fields[2:]]))
            else:
                events.append((fields[0], *[int(value) for value in fields[1:]]))
    return events


def link_run(simulator, name, scenario, late=0, skew=0, seed=11):
    directory = build_dir(f"link_{name}_{simulator}")
    frames = frame_table(seed)
    write_frame_table(directory, frames)
    simulate(simulator, "output_link_tb", [MULTIPLIER_MODEL] + RTL + MODELS + [os.path.join(HERE, "output_link_tb.sv")], directory,
             [f"+dir={directory}", f"+scenario={scenario}", f"+late={late}", f"+skew={skew}",
              f"+stop_late_mode={late}", "+stop_late_match=transmitter.data_edge"])
    return check_link(parse_link_log(os.path.join(directory, "link.log")), frames)


def check_link(events, frames):
    config = next(event for event in events if event[0] == "CONFIG")
    slot_cycle, beam_cycle = config[1], config[2]
    end = next((event for event in events if event[0] == "END"), None)
    if end is None:
        raise Failure("no END line in the link log")
    end_time, aligned, clock_gaps, late_count = end[1:]
    errors = []
    if not aligned:
        errors.append("output not aligned at the end")
    if clock_gaps:
        errors.append(f"{clock_gaps} gaps in the forwarded clock")
    phase_errors = [event for event in events if event[0] == "CLOCK_PHASE"]
    if phase_errors:
        errors.append(f"{len(phase_errors)} slots start on a falling edge of the forwarded clock")
    underruns = [event for event in events if event[0] == "UNDERRUN"]
    if underruns:
        errors.append(f"{len(underruns)} output underruns")

    # epochs and disturbances, in time order
    epochs = [event[1] for event in events if event[0] == "EPOCH"]
    stops = sorted([event[1] for event in events if event[0] in ("EPOCH", "ARRAY_RESET")] + [end_time - CYCLE_PS])
    disturbances = [event[1] for event in events if event[0] in ("EPOCH", "ARRAY_RESET", "OUTPUT_RESET",
                                                                  "ARRAY_RESET_END", "OUTPUT_RESET_END")]

    def epoch_of(time):
        earlier = [epoch for epoch in epochs if epoch < time]
        return earlier[-1] if earlier else None

    def stop_after(time):
        return min(stop for stop in stops if stop > time)

    def disturbed(time):
        return any(time - 20000 <= moment <= time + SLOT_PS + 20000 for moment in disturbances)

    good = {}
    idle_slots = 0
    cut_slots = 0
    previous = None
    mismatch_slots = 0
    aligned_b_low = []
    for event in events:
        if event[0] != "SLOT":
            continue
        time, words = event[1], event[2]
        decoded = model.decode_frame(words)
        header = decoded.header
        mismatch_slots += int(header.sync_mismatch)
        aligned_b_low.append((time, not header.aligned_b))
        if header.idle:
            differences = model.compare_frame(IDLE_HEADER, ZERO_BEAMS, words)
            idle_slots += 1
        else:
            epoch = epoch_of(time)
            frame = header.timestamp // 16
            expected_header, beams, _ = frames[frame % len(frames)]
            expected_header = dataclasses.replace(expected_header, timestamp=16 * frame)
            differences = model.compare_frame(expected_header, beams, words)
            expected_time = None if epoch is None else epoch + (slot_cycle + 16 * frame) * CYCLE_PS + PIN_DELAY_PS
            if expected_time != time:
                differences.append(f"frame {frame} starts at {time} ps, expected {expected_time} ps")
            if not differences:
                good[(epoch, frame)] = time
        if differences:
            if disturbed(time):
                cut_slots += 1
            else:
                errors.append(f"slot at {time} ps: " + "; ".join(differences[:4]))
        quiet = not any(previous is not None and previous - 20000 <= moment <= time for moment in disturbances)
        if previous is not None and quiet and time - previous != SLOT_PS:
            errors.append(f"slot at {time} ps follows the one at {previous} ps")
        previous = time

    # every frame of every epoch is either sent or counted lost
    lost_events = [event[1] for event in events if event[0] == "LOST"]
    lost_frames = set()
    for time in lost_events:
        epoch = epoch_of(time - CYCLE_PS)
        cycles_after = (time - epoch) // CYCLE_PS - 2 - slot_cycle
        if epoch is None or (time - epoch) % CYCLE_PS or cycles_after % 16:
            errors.append(f"frame loss reported at {time} ps, not at a slot boundary")
            continue
        lost_frames.add((epoch, cycles_after // 16 - 1))
    if len(lost_frames) != len(lost_events):
        errors.append(f"{len(lost_events)} loss reports for {len(lost_frames)} frames")
    expected_lost = set()
    sent = 0
    for epoch in epochs:
        stop = stop_after(epoch)
        frame = 0
        while epoch + (slot_cycle + 16 * (frame + 1) + 1) * CYCLE_PS < stop:
            if (epoch, frame) in good:
                sent += 1
            else:
                expected_lost.add((epoch, frame))
            frame += 1
    if lost_frames != expected_lost:
        errors.append(f"frames reported lost {sorted(lost_frames)[:6]}, frames not sent {sorted(expected_lost)[:6]}")
    dropped = {key for key in expected_lost if frames[key[1] % len(frames)][2]}
    if not dropped.issubset(lost_frames):
        errors.append(f"frames left out by the beamformer but not reported lost: {sorted(dropped - lost_frames)}")
    aligned_b = [not low for _, low in aligned_b_low]
    if aligned_b != sorted(aligned_b, reverse=True):
        errors.append("aligned_b returns to 1 after the testbench cleared it")
    mismatches = len([event for event in events if event[0] == "MISMATCH"])
    if mismatch_slots != mismatches:
        errors.append(f"{mismatch_slots} slots flag a sync mismatch, {mismatches} pulses were sent")
    if errors:
        raise Failure("; ".join(errors[:5]) + (f" and {len(errors) - 5} more" if len(errors) > 5 else ""))
    shifts = sorted({event[2] for event in events if event[0] == "SHIFT"})
    alignments = len([event for event in events if event[0] == "ALIGNWD"])
    first = {epoch: good.get((epoch, 0)) for epoch in epochs}
    return {
        "note": (f"{sent} data frames bit-exact and on time, {idle_slots} idle ({len(dropped)} for frames left out), "
                 f"{len(lost_frames)} lost as counted, "
                 f"{cut_slots} cut by resets, {alignments} restarts on the other parity, word shift {shifts}, late catches {late_count}"),
        "first_offsets": [None if first[epoch] is None else first[epoch] - epoch for epoch in epochs],
        "late_count": late_count,
        "alignments": alignments,
        "shifts": shifts,
        "aligned_b_low": aligned_b_low,
    }


def link_test(name, scenario, late=0, skew=0, require=None):
    def test(simulator):
        result = link_run(simulator, name, scenario, late, skew)
        if require:
            require(result)
        return result["note"]
    return test


def require_late(result):
    if result["late_count"] == 0:
        raise Failure("the data edge clock never restarted late")


def require_resync(result):
    if result["shifts"] != [0, 1]:
        raise Failure(f"word shift took only the values {result['shifts']}")
    if {low for _, low in result["aligned_b_low"]} != {False, True}:
        raise Failure("aligned_b did not follow the converter status into the headers")


def divider_phase_test(simulator):
    prompt = link_run(simulator, "divider_prompt", "start", late=0)
    late = link_run(simulator, "divider_late", "start", late=1)
    require_late(late)
    if prompt["alignments"] == late["alignments"]:
        raise Failure(f"both runs asked {late['alignments']} times for a restart on the other parity, so the "
                      f"divider started in the same phase")
    if prompt["first_offsets"] != late["first_offsets"] or None in late["first_offsets"]:
        raise Failure(f"first slot {prompt['first_offsets']} ps after the epoch when caught at once, "
                      f"{late['first_offsets']} ps when caught late")
    return (f"frame 0 leaves {late['first_offsets'][0]} ps after the epoch edge in both runs "
            f"({prompt['alignments']} and {late['alignments']} restarts on the other parity)")


TESTS = {
    "beamformer": beamformer_test,
    "divider_phase": divider_phase_test,
    "resync": link_test("resync", "resync", late=2, require=require_resync),
    "resync_skew": link_test("resync_skew", "resync", late=1, skew=2500, require=require_resync),
    "resync_on_slot": link_test("resync_on_slot", "resync_on_slot"),
    "output_reset": link_test("output_reset", "output_reset", late=0),
    "array_reset": link_test("array_reset", "array_reset", late=1, skew=1500),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=("iverilog", "verilator"), default="iverilog")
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
        except (Failure, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL {name} ({time.monotonic() - start:.0f} s): {error}")
            failed += 1
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
