#!/usr/bin/env python3
"""Rates of a full-length top-level run, measured from pin activity over its longest continuous stretch."""

import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

SAMPLE_PS = 10000
SLOT_PS = 160000
BIT_PS = 10000 / 6

# a rate passes within the clock tolerance of the clock and reset plan (125 MHz +-100 ppm); the sample reference
# has no tolerance of its own and the testbench drives it exact
TOLERANCE = 100e-6

SAMPLE_RATE = 100e6
FRAME_RATE = 6.25e6
PAIR_RATE = 600e6
BEAM_BITS = 2 * 8 * 24
HEADER_BITS = 384
HOST_BIT_RATE = 1e9
# weight load and snapshot readout against the interface's step figures, as the load time check holds them
HOST_TOLERANCE = 0.02
SNAPSHOT_WORDS = 16384

# signals of the testbench's activity lines
CONVERTER_SIGNALS = 10
PAIRS = range(20, 30)
PAIR_NAMES = [f"data {pair}" for pair in range(8)] + ["clock", "frame"]


def parse_activity(path):
    """Checkpoints (time, per signal: rises, last rise, changes, bits, last change)."""
    checkpoints = []
    for line in path.read_text().splitlines():
        if not line.startswith("activity "):
            continue
        items = [int(item) for item in line.split()[1:]]
        if (len(items) - 1) % 5:
            raise ValueError(f"activity line with {len(items)} numbers")
        signals = [items[1 + 5 * k:6 + 5 * k] for k in range((len(items) - 1) // 5)]
        checkpoints.append((items[0], signals))
    return checkpoints


def off(measured, nominal):
    return measured / nominal - 1.0


def within(measured, nominal, tolerance=TOLERANCE):
    return abs(off(measured, nominal)) <= tolerance


def ppm(measured, nominal):
    return f"{off(measured, nominal) * 1e6:+.1f} ppm"


class RateChecker:
    def __init__(self, checker, scale=1.0):
        self.checker = checker
        self.report = checker.report
        self.name = checker.name
        self.scale = scale
        self.activity = [(round(time_ps * scale), [[rises, round(rise_ps * scale), changes, bits,
                                                    round(change_ps * scale)]
                                                   for rises, rise_ps, changes, bits, change_ps in signals])
                         for time_ps, signals in parse_activity(checker.directory / "events.txt")]
        self.figures = {}

    def check(self, condition, text):
        return self.report.check(condition, f"rate: {text}")

    def run(self):
        stretch = self.output_stretch()
        self.converter_rates()
        if stretch is not None:
            self.pair_rates(*stretch)
        if self.checker.host:
            self.host_rates()
        self.report.figures["rates"] = self.figures

    # window between two checkpoints inside [start, end]
    def window(self, start_ps, end_ps):
        inside = [item for item in self.activity if start_ps <= item[0] <= end_ps]
        if len(inside) < 2:
            return None
        return inside[0], inside[-1]

    # output frames: the longest run of intact frames on consecutive timestamps and slots
    def output_stretch(self):
        slots = [slot for slot in self.checker.slots if not slot.decoded.header.idle]
        if self.scale != 1.0:
            for slot in slots:
                slot.start_ps, slot.end_ps = round(slot.start_ps * self.scale), round(slot.end_ps * self.scale)
        restarts = self.checker.output_restarts()
        runs = []
        current = []
        dropped = []
        for slot in slots:
            if current:
                previous = current[-1]
                step = slot.decoded.header.timestamp - previous.decoded.header.timestamp
                if step == 16 and abs(slot.start_ps - previous.start_ps - SLOT_PS) <= SLOT_PS // 10:
                    current.append(slot)
                    continue
                near = any(low <= slot.start_ps and previous.start_ps <= high + 3_000_000 for low, high in restarts)
                if step > 16 and not near:
                    dropped.append((previous.decoded.header.timestamp, slot.decoded.header.timestamp))
                runs.append(current)
            current = [slot]
        if current:
            runs.append(current)
        missing = sum((after - before) // 16 - 1 for before, after in dropped)
        self.check(not dropped, f"no frame dropped outside an output restart ({missing} frames missing in "
                                f"{len(dropped)} gaps, first {dropped[:2]})")
        if not runs or len(max(runs, key=len)) < 2:
            self.check(False, "output frames per second (no run of two frames on consecutive timestamps)")
            return None
        longest = max(runs, key=len)
        first, last = longest[0], longest[-1]
        span_ps = last.start_ps - first.start_ps
        frames = len(longest)
        rate = (frames - 1) / (span_ps * 1e-12)
        length_us = (last.end_ps - first.start_ps) / 1e6
        self.figures.update(stretch_us=round(length_us, 3), frames=frames, frame_rate=rate)
        wanted = self.checker.expect.get("continuous_us", 0.0)
        self.check(length_us >= wanted, f"longest continuous stretch {length_us:.3f} us, {frames} frames on "
                                        f"consecutive timestamps {first.decoded.header.timestamp} to "
                                        f"{last.decoded.header.timestamp} (at least {wanted:.0f} us)")
        self.check(within(rate, FRAME_RATE), f"output frames per second per beam and subband {rate / 1e6:.6f} M/s "
                                             f"against 6.25 M/s ({ppm(rate, FRAME_RATE)})")
        beam = BEAM_BITS * rate
        header = HEADER_BITS * rate
        self.figures.update(beam_data_rate=beam, header_rate=header)
        self.check(within(beam, BEAM_BITS * FRAME_RATE),
                   f"payload on the eight pairs {beam / 1e9:.6f} Gb/s of beam data against 2.4 Gb/s, plus "
                   f"{header / 1e9:.6f} Gb/s of headers, {(beam + header) / 1e9:.6f} Gb/s in all")
        return first.start_ps, last.end_ps

    # output pairs from their bit activity over the frame stretch
    def pair_rates(self, start_ps, end_ps):
        window = self.window(start_ps, end_ps)
        if window is None:
            self.check(False, "bits per second per output pair (no activity checkpoints in the stretch)")
            return
        (_, before), (_, after) = window
        rates = []
        for index, signal in enumerate(PAIRS):
            bits = after[signal][3] - before[signal][3]
            span_ps = after[signal][4] - before[signal][4]
            rates.append((PAIR_NAMES[index], bits / (span_ps * 1e-12) if span_ps > 0 and bits > 0 else 0.0))
        self.figures["pair_rates"] = {name: rate for name, rate in rates}
        worst = max(rates, key=lambda item: abs(off(item[1], PAIR_RATE)) if item[1] else float("inf"))
        self.check(all(rate and within(rate, PAIR_RATE) for _, rate in rates),
                   f"bits per second per output pair {min(rate for _, rate in rates) / 1e6:.4f} to "
                   f"{max(rate for _, rate in rates) / 1e6:.4f} Mb/s against 600 Mb/s on the eight data pairs, "
                   f"the clock and the frame pair (furthest {worst[0]}, {ppm(worst[1], PAIR_RATE) if worst[1] else 'no bits'})")

    # converter pins, per converter over its longest stretch without a planted pin fault
    def converter_rates(self):
        flags = sorted(self.checker.events["flags"], key=lambda item: item[3])
        end_ps = self.activity[-1][0] if self.activity else 0
        if not self.activity:
            self.check(False, "samples per second per element (no pin activity in the event log)")
            return
        for converter in (0, 1):
            quiet = []
            start = 0
            for flag_converter, _, value, time_ps in flags:
                if flag_converter != converter:
                    continue
                time_ps = round(time_ps * self.scale)
                if value and start is not None:
                    quiet.append((start, time_ps))
                    start = None
                elif not value and start is None:
                    start = time_ps + SAMPLE_PS
            if start is not None:
                quiet.append((start, end_ps))
            windows = [self.window(low, high) for low, high in quiet]
            windows = [item for item in windows if item is not None]
            letter = "AB"[converter]
            if not windows:
                self.check(False, f"converter {letter}: samples per second per element (no stretch without a pin "
                                  f"fault between two checkpoints)")
                continue
            (start_ps, before), (stop_ps, after) = max(windows, key=lambda item: item[1][0] - item[0][0])
            base = converter * CONVERTER_SIGNALS

            def rate(signal, kind):
                first, last = before[base + signal], after[base + signal]
                if kind == "rises":
                    count, span_ps = last[0] - first[0], last[1] - first[1]
                else:
                    count, span_ps = last[3] - first[3], last[4] - first[4]
                return count / (span_ps * 1e-12) if span_ps > 0 and count > 0 else 0.0

            frame_clock = rate(1, "rises")
            bit_clock = rate(0, "bits")
            elements = []
            for element in range(4):
                lanes = [rate(2 + 2 * element + half, "bits") / 6 for half in range(2)]
                elements.append((converter * 4 + element, lanes))
            samples = [value for _, lanes in elements for value in lanes]
            self.figures[f"converter_{letter}"] = dict(stretch_us=(stop_ps - start_ps) / 1e6,
                                                      frame_clock=frame_clock, bit_clock_bits=bit_clock,
                                                      element_rates={element: lanes for element, lanes in elements})
            good = all(value and within(value, SAMPLE_RATE) for value in samples + [frame_clock])
            good = good and bit_clock and within(bit_clock, PAIR_RATE)
            self.check(good, f"converter {letter}: samples per second per element {min(samples) / 1e6:.6f} to "
                             f"{max(samples) / 1e6:.6f} MS/s from the lane bits (elements {4 * converter} to "
                             f"{4 * converter + 3}), frame clock {frame_clock / 1e6:.6f} M/s, bit clock "
                             f"{bit_clock / 1e6:.4f} Mb/s, against 100 MS/s and 600 Mb/s over "
                             f"{(stop_ps - start_ps) / 1e6:.1f} us ({ppm(frame_clock or 1, SAMPLE_RATE)} frame clock)")

    # host port: the load and readout of the case and the port's own bit rate on TXD
    def host_rates(self):
        import check_host
        host = check_host.HostChecker(self.checker.directory, self.report, self.checker)
        plan = host.plan
        sizes = [len(request[3]) for request in plan.get("weights", {}).get("requests", [])]
        for entry in host.log:
            if entry["kind"] != "load_time" or entry.get("reset_at") is not None:
                continue
            seconds = (entry["end"] - entry["start"]) * 1e-12 * self.scale
            rate = entry["words"] / seconds
            figure = sum(check_host.request_time_ps(words) + entry["turnaround"] for words in sizes) * 1e-12
            stated = entry["words"] / figure
            self.figures["weight_load_words_per_second"] = rate
            self.check(len(sizes) == entry["requests"] and abs(off(rate, stated)) <= HOST_TOLERANCE,
                       f"weight load {rate / 1e6:.4f} M words/s ({entry['words']} words in {seconds * 1e6:.1f} us, "
                       f"{rate * 17 / 1e6:.1f} Mb/s of weights), the interface's figure {stated / 1e6:.4f} M words/s "
                       f"({off(rate, stated) * 100:+.2f} %, within {HOST_TOLERANCE:.0%})")
        reads = {}
        for entry in host.log:
            if entry["kind"] == "command" and entry["label"].startswith("snapshot_read "):
                reads.setdefault(entry["label"], []).append(entry)
        for label, entries in sorted(reads.items()):
            first_sent = entries[0]["first_sent"]
            start = first_sent[0] if isinstance(first_sent, list) else first_sent
            seconds = (entries[-1]["answered"][1] - start) * 1e-12 * self.scale
            words = sum(entry["count"] for entry in entries)
            rate = 2 * words / seconds
            self.figures[f"{label.replace(' ', '_')}_samples_per_second"] = rate
            # the interface states no readout figure, so the rate is shown for a complete readout only
            self.check(words == SNAPSHOT_WORDS and seconds > 0,
                       f"snapshot readout {label.split()[-1]}: {2 * words} samples ({words} of {SNAPSHOT_WORDS} "
                       f"words) in {len(entries)} reads in {seconds * 1e6:.1f} us, {rate / 1e6:.4f} M samples/s, "
                       f"{rate * 16 / 1e6:.1f} Mb/s at 16 bits a sample")
        # the port transmits on ethernet_clk, which the testbench derives from the exact reference
        frames = [frame for frame in host.received if frame["raw"] and frame["end"] > frame["start"]]
        if frames:
            bits = sum(8 * len(frame["raw"]) for frame in frames)
            seconds = sum(frame["end"] - frame["start"] for frame in frames) * 1e-12 * self.scale
            rate = bits / seconds
            self.figures["host_transmit_rate"] = rate
            self.check(within(rate, HOST_BIT_RATE), f"host port transmit {rate / 1e9:.6f} Gb/s inside its "
                                                    f"{len(frames)} frames against 1 Gb/s ({ppm(rate, HOST_BIT_RATE)})")
        else:
            self.check(False, "host port transmit rate (no frame received from the port)")


def check(checker, scale=1.0):
    """Hook for the top-level checker."""
    RateChecker(checker, scale).run()
    (checker.directory / "rates.json").write_text(json.dumps(checker.report.figures.get("rates", {}), indent=1,
                                                             default=str))
