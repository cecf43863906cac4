#!/usr/bin/env python3
"""Check one top-level testbench run against the reference model and the timing rules."""

import argparse
import json
import pathlib
import re
import sys
import traceback
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "refmodel"))
sys.path.insert(0, str(ROOT / "scripts"))

import ussuri_model as model  # noqa: E402

SAMPLE_PS = 10000
SLOT_PS = 160000
PIN_OFFSET_PS = 80000
LATENCY_LIMIT_PS = 2_000_000
# LOSS and JOIN count in an epoch's numbering from its first release, RELEASE_CYCLE after the sync cycle
INDEX_SETTLED_PS = 1_000_000
HALF_BIT_PS = 10000 / 12
IDENTITY = 0x55424630

# register addresses
CONTROL, STATUS, RESET, ACTIVATE, POINTING, OUTPUT_SHIFT = 0x001, 0x002, 0x004, 0x008, 0x009, 0x00A
LOSS = {0: 0x014, 1: 0x016}
JOIN = {0: 0x015, 1: 0x017}
SYNC_MISMATCH, FRAMES_LOST, WEIGHT_REFUSED, EDGE_MAP = 0x034, 0x035, 0x033, 0x012
ALIGNED_BIT = {0: 3, 1: 4}
CAPTURE = {0: 0x010, 1: 0x011}
TRAINING = {0: 0x018, 1: 0x019}
# capture phase and sample offset of the image, as CAPTURE words
IMAGE_CAPTURE = {0: 0x0B02, 1: 0x0B03}


def served_offsets():
    """Sample offsets the crossing serves: sample 0 must find between 1 and 10 entries present when it is read,
    RELEASE_CYCLE - 3 writes after the sampled count."""
    package = (ROOT / "rtl" / "ussuri_pkg.sv").read_text()
    found = re.search(r"localparam int RELEASE_CYCLE = (\d+);", package)
    if not found:
        raise ValueError("RELEASE_CYCLE not found in the package")
    first_occupancy = int(found.group(1)) - 3
    return range(first_occupancy - 10, first_occupancy)
RESET_BITS = {"capture_a": 0, "capture_b": 1, "array": 2, "output": 3, "ethernet": 4}

# window after a converter event in which its status bits may be either value
DETECTION_PS = 12_000_000
# a slot may be cut short this long after an output restart
RESTART_PS = 400_000
# and this long after the sync pulse that sets a new epoch
EPOCH_RESTART_PS = 2_000_000
# training, wait for a sync pulse and margin, in the short sync period of the cases
ALIGN_WITHIN_US = 250.0
# event code of a capture reset among the converter pin flags
CAPTURE_RESET = 8
# the first invalid sample may be a few samples before the event at the pins
LEAD_PS = 200_000
# window after a sync pulse or register write in which the frame header may show either value
PROPAGATION_PS = 2_500_000
EVENTS = 0x003
SPI_COMMAND, SPI_STATUS, CONVERTER_RESET = 0x060, 0x061, 0x062
PATTERN_ERRORS = 0x028
SPI_IGNORED_BIT = 9
# a command may wait this long for the bus, a read of SPI_STATUS this close to a transfer end is not decided
SPI_START_PS = 5_000_000
SPI_MARGIN_PS = 300_000
# a sample's ramp check falls this many cycles after the sync cycle, plus the sample index
PATTERN_CYCLE = 22
PATTERN_MARGIN_PS = 200_000
# a bit clock stopped this long must be seen by the clock supervisor itself
SUPERVISOR_STOP_PS = 2_000_000
# sync registration and the crossing of the locked flag, around a STATUS read
LOCK_MARGIN_PS = 100_000
# a lost frame is counted within this time of its slot at the pins, so a FRAMES_LOST read nearer is not decided
FRAMES_LOST_MARGIN_PS = 1_000_000


def loss_bounds(text=None):
    """Detection and training bounds in us from the retrain table of the specification, section Converter loss
    and retrain. Training is every step after the detection and before the wait for a sync pulse, so a divider
    restart that the table gives as its own step is part of it."""
    if text is None:
        text = (ROOT / "doc" / "specification.rst").read_text()
    parts = re.split(r"\n(Converter loss and retrain)\n-+\n", text)
    if len(parts) < 3:
        raise ValueError("the specification has no section Converter loss and retrain")
    section = re.split(r"\n[^\n]+\n-{3,}\n", parts[2])[0]
    for table in re.split(r"\.\. list-table::", section)[1:]:
        rows = []
        for row in re.split(r"\n\s*\* - ", table)[1:]:
            cells = [" ".join(cell.split()) for cell in re.split(r"\n\s+- ", row)]
            found = re.search(r"([\d,.]+) us", cells[-1]) if len(cells) > 1 else None
            if found:
                rows.append((cells[0], float(found.group(1).replace(",", ""))))
        names = [name for name, _ in rows]
        detection = next((index for index, name in enumerate(names) if name.startswith("detection")), None)
        wait = next((index for index, name in enumerate(names) if name.startswith("wait")), None)
        if detection is None or wait is None or wait <= detection + 1:
            continue
        if not any("training" in name for name in names[detection + 1:wait]):
            continue
        return {"detection": rows[detection][1], "training": round(sum(value for _, value in
                                                                          rows[detection + 1:wait]), 3)}
    raise ValueError("no table with detection, training and wait rows in the specification's section Converter "
                     "loss and retrain")


def rejoin_waits(text=None):
    """Longest wait for a usable edge map before a rejoin, from the rejoin table of the specification, section
    Converter loss and retrain: after a retrain from the lock, after a gap that leaves the converter locked from
    the failed release, which lies a fixed time after the reference edge of sample LOSS. Times in ps."""
    if text is None:
        text = (ROOT / "doc" / "specification.rst").read_text()
    parts = re.split(r"\n(Converter loss and retrain)\n-+\n", text)
    if len(parts) < 3:
        raise ValueError("the specification has no section Converter loss and retrain")
    section = re.split(r"\n[^\n]+\n-{3,}\n", parts[2])[0]
    waits = {}
    for table in re.split(r"\.\. list-table::", section)[1:]:
        for row in re.split(r"\n\s*\* - ", table)[1:]:
            cells = [" ".join(cell.split()) for cell in re.split(r"\n\s+- ", row)]
            if len(cells) != 3 or not cells[0].startswith("a "):
                continue
            wait = re.search(r"([\d,.]+) us", cells[2])
            start = re.search(r"([\d,.]+) us", cells[1])
            if cells[0] == "a retrain" and wait:
                waits["retrain"] = (0, round(float(wait.group(1)) * 1e6))
            elif cells[0].startswith("a gap") and "locked" in cells[0] and wait and start:
                waits["gap"] = (round(float(start.group(1)) * 1e6), round(float(wait.group(1)) * 1e6))
    if set(waits) != {"retrain", "gap"}:
        raise ValueError("no rejoin table with a retrain row and a gap row in the specification's section Converter "
                         "loss and retrain")
    return waits


@dataclass
class Register:
    kind: str
    request_ps: int
    request_cycle: int
    taken_ps: int
    taken_cycle: int
    address: int
    data: int
    ok: bool
    read_delay: int = -1
    grant_cycle: int = -1

    @property
    def wait(self):
        """Cycles the access spent in the arbiter's slot while control was not ready."""
        return max(self.grant_cycle - self.taken_cycle - 1, 0) if self.grant_cycle >= 0 else 0


@dataclass
class SpiTransfer:
    converter: int
    read: bool
    address: int
    data: int
    start_ps: int
    end_ps: int


@dataclass
class Slot:
    index: int
    start_ps: int
    end_ps: int
    frame_errors: int
    pairs: list
    decoded: object = None


@dataclass
class Epoch:
    frames: list = field(default_factory=list)
    origin: int = -1
    origin_ps: int = -1
    trigger: str = ""
    trigger_ps: int = -1


class Report:
    def __init__(self, quiet=False):
        self.lines = []
        self.quiet = quiet
        self.figures = {}

    def check(self, condition, text):
        verdict = "PASS" if condition else "FAIL"
        self.lines.append(f"{verdict} {text}")
        print(f"{verdict} {text}", flush=True)
        return condition

    def info(self, text):
        if not self.quiet:
            print(f"INFO {text}", flush=True)

    @property
    def failed(self):
        return sum(1 for line in self.lines if line.startswith("FAIL"))


def parse_events(path):
    events = {"register": [], "ready": [], "sync": [], "mark": [], "flags": [], "led": [], "late_mode": [],
              "ready_low_wait": [], "spi_violation": [], "spi_transfer": [], "converter_reset": [],
              "test_pattern": []}
    pending_delay = []
    for line in path.read_text().splitlines():
        items = line.split()
        if not items:
            continue
        kind = items[0]
        if kind == "register":
            register = Register(items[1], int(items[2]), int(items[3]), int(items[4]), int(items[5]),
                                int(items[6], 16), int(items[7], 16), items[8] == "1")
            if register.kind == "R" and pending_delay:
                register.read_delay = pending_delay.pop(0)
            events["register"].append(register)
        elif kind == "read_valid":
            pending_delay.append(int(items[2]))
        elif kind == "ready":
            events["ready"].append((int(items[1]), int(items[2]), int(items[3])))
        elif kind == "sync":
            events["sync"].append((int(items[1]), int(items[2])))
        elif kind == "mark":
            events["mark"].append((int(items[1]), int(items[2]), int(items[3])))
        elif kind == "converter_flags":
            events["flags"].append((int(items[1]), int(items[2]), int(items[3]), int(items[4])))
        elif kind == "led":
            events["led"].append((int(items[1]), items[2]))
        elif kind == "late_mode":
            events["late_mode"].append((int(items[1]), int(items[2])))
        elif kind == "ready_low_wait":
            events["ready_low_wait"].append((int(items[1]), int(items[2]), int(items[3]), int(items[4])))
        elif kind in ("phy_management", "phy_reset_n", "host_group", "receive_in_reset"):
            events.setdefault(kind, []).append(items[1:])
        elif kind in ("board_reset", "board_reset_release"):
            events.setdefault(kind, []).append(int(items[1]))
        elif kind == "link_clock_gap":
            events.setdefault(kind, []).append((int(items[1]), int(items[2])))
        elif kind == "spi_violation":
            events[kind].append((items[1], int(items[2]), " ".join(items[3:])))
        elif kind == "spi_transfer":
            events[kind].append(SpiTransfer("AB".index(items[1]), items[2] == "R", int(items[3], 16),
                                            int(items[4], 16), int(items[5]), int(items[6])))
        elif kind == "spi_ignored":
            events.setdefault(kind, []).append(("AB".index(items[1]), int(items[2])))
        elif kind == "converter_reset":
            events[kind].append(("AB".index(items[1]), int(items[2]), int(items[3])))
        elif kind == "test_pattern":
            events[kind].append((int(items[1]), int(items[2]), int(items[3])))
        elif kind == "jtag":
            events.setdefault(kind, []).append((int(items[1]), int(items[2]), items[3], int(items[4], 16),
                                                int(items[5], 16), int(items[6], 16), int(items[7])))
        elif kind in ("boundary", "epoch_start"):
            events.setdefault(kind, []).append((int(items[1]), int(items[2])))
        elif kind in ("granted", "switch_hold"):
            events.setdefault(kind, []).append(int(items[2]))
        elif kind == "host_word":
            events.setdefault(kind, []).append((int(items[1]), int(items[2]), int(items[3], 16), int(items[4])))
        elif kind == "word_event":
            events.setdefault(kind, []).append((int(items[1]), int(items[2], 16), int(items[3]), int(items[4]),
                                                int(items[5])))
        elif kind == "word_event_missed":
            events.setdefault(kind, []).append(items[1:])
        elif kind == "divider_phase":
            events.setdefault(kind, []).append(("AB"[int(items[1])], int(items[2]), int(items[3])))
        elif kind in ("start", "end", "link_phase", "link_clock", "clkdivf_late_count", "edge_clock_releases"):
            events[kind] = items[1:]
    pair_grants(events)
    return events


def pair_grants(events):
    """Each testbench access is given the edge on which control takes it from the arbiter's slot, the first
    grant after the arbiter's own and no later than the next access's."""
    grants = sorted(events.get("granted", []))
    if not grants:
        return
    registers = [register for register in events["register"] if register.taken_cycle or register.request_cycle]
    position = 0
    for number, register in enumerate(registers):
        limit = registers[number + 1].taken_cycle if number + 1 < len(registers) else 1 << 62
        while position < len(grants) and grants[position] <= register.taken_cycle:
            position += 1
        if position < len(grants) and grants[position] <= limit:
            register.grant_cycle = grants[position]
            position += 1


def parse_slots(path):
    slots = []
    partial = []
    for line in path.read_text().splitlines():
        items = line.split()
        if len(items) == 5 and items[0] == "partial":
            partial.append((int(items[1]), int(items[2]), int(items[3]), int(items[4])))
            continue
        if len(items) != 13 or items[0] != "slot":
            raise ValueError(f"unparsed slot line: {line}")
        slots.append(Slot(int(items[1]), int(items[2]), int(items[3]), int(items[4]), [int(word, 16) for word in items[5:]]))
    return slots, partial


def reads_of(registers, address):
    return [register for register in registers if register.kind == "R" and register.address == address and register.ok]


def writes_of(registers, address):
    return [register for register in registers if register.kind == "W" and register.address == address]


def value_at(writes, time_ps, initial):
    value = initial
    for write in writes:
        if write.taken_ps <= time_ps:
            value = write.data
    return value


def window_values(writes, start_ps, end_ps, initial, transform):
    """Register values that may apply to a frame whose values were taken between start and end."""
    values = {transform(value_at(writes, start_ps, initial))}
    for write in writes:
        if start_ps < write.taken_ps <= end_ps:
            values.add(transform(write.data))
    return values


class Checker:
    def __init__(self, directory, report, model_shift=None, tamper=None, rate_scale=1.0, drop_frame=False):
        self.directory = directory
        self.report = report
        self.case = json.loads((directory / "case.json").read_text())
        self.name = self.case["name"]
        self.config = self.case["resolved_config"]
        stimulus = np.load(directory / "stimulus.npz")
        self.samples = stimulus["samples"]
        self.tpd = stimulus["tpd"]
        self.flags = stimulus["flags"]
        self.skews = stimulus["skews"]
        self.weights = (stimulus["weights_i"], stimulus["weights_q"])
        self.events = parse_events(directory / "events.txt")
        self.slots, self.partial_slots = parse_slots(directory / "slots.txt")
        # negative controls of the rate check: a time axis stretched by rate_scale, or one frame taken out
        self.rate_scale = rate_scale
        if drop_frame and self.slots:
            del self.slots[len(self.slots) // 2]
        self.registers = self.events["register"]
        self.pulses = self.events["sync"]
        self.model_shift = model_shift or {}
        self.expect = self.case.get("expect", {})
        self.host = (directory / "host" / "plan.json").exists()
        self.switching = bool(self.case.get("switching"))
        self.activation_effects = {}
        if self.host:
            import check_host
            self.registers = sorted(self.registers + check_host.register_writes(directory, Register),
                                    key=lambda register: register.taken_ps)
        # a negative control: the last read of a register is changed by the given amount
        for address, delta in (tamper or {}).items():
            last = reads_of(self.registers, address)[-1]
            last.data = (last.data + delta) & 0xFFFFFFFF
        self.ramp_samples()

    def ramp_samples(self):
        """Samples sent as the converter's ramp test pattern (sample n carries n modulo 4096) replace the case's."""
        self.samples = self.samples.copy()
        changes = sorted(self.events["test_pattern"], key=lambda item: item[1])
        self.ramp_intervals = []
        for converter in (0, 1):
            start = None
            for which, sample, value in changes:
                if which != converter:
                    continue
                if value and start is None:
                    start = sample
                elif not value and start is not None:
                    self.ramp_intervals.append((converter, start, sample))
                    start = None
            if start is not None:
                self.ramp_intervals.append((converter, start, self.samples.shape[1]))
        for converter, start, stop in self.ramp_intervals:
            count = np.arange(start, stop) % 4096
            self.samples[4 * converter:4 * converter + 4, start:stop] = np.where(count >= 2048, count - 4096, count)

    # small utilities
    def pin_ps(self, converter, sample, lane=2):
        return sample * SAMPLE_PS + PIN_OFFSET_PS + int(self.tpd[converter, sample]) + int(self.skews[converter, lane])

    def check(self, condition, text):
        return self.report.check(condition, text)

    def run(self):
        self.check_link()
        self.check_registers()
        self.split_epochs()
        if not self.epochs:
            self.check(False, "no epoch was set: no frame left the output with a timestamp")
            return
        self.find_origins()
        self.find_validity()
        self.check_epoch_indices()
        self.count_epochs()
        self.check_frames()
        if self.switching:
            import check_switch
            check_switch.check(self)
        self.check_grid()
        self.check_latency()
        self.check_status_bits()
        self.check_epoch_status()
        self.check_converter_events()
        self.check_loss_bounds()
        self.check_loss_frames()
        self.check_spi()
        self.check_pattern()
        self.check_capture_registers()
        self.check_offset_refusal()
        self.check_phase_crossing()
        self.check_resets()
        self.check_counters()
        self.check_jtag()
        if self.host:
            import check_host
            check_host.check(self)
        if self.case.get("rates"):
            import check_rates
            check_rates.check(self, self.rate_scale)
        figures = self.report.figures
        releases = self.events.get("edge_clock_releases")
        self.check(releases is not None and int(releases[0]) == 0,
                   f"every divider and gearing cell left reset inside a stop of its edge clock "
                   f"({'no count' if releases is None else f'{releases[0]} on a running clock, {releases[1]} in a stop'})")
        if releases is not None and len(releases) > 2:
            figures["late_edge_clock_restarts"] = int(releases[2])
        phases = {letter: [phase for which, _, phase in self.events.get("divider_phase", []) if which == letter]
                  for letter in "AB"}
        figures["capture_divider_phases"] = phases
        for letter, named in self.expect.get("divider_phases", {}).items():
            self.check(phases[letter] == named, f"converter {letter} locked with its capture divider on the phases "
                                                f"the case names ({phases[letter]}, named {named})")
        # pass count of each lock, from the first TRAINING read with bit 15 set
        passes = {letter: [] for letter in "AB"}
        for converter, letter in enumerate("AB"):
            locked = False
            for read in reads_of(self.registers, TRAINING[converter]):
                if read.data >> 15 & 1 and not locked:
                    passes[letter].append(read.data >> 11 & 3)
                locked = bool(read.data >> 15 & 1)
        figures["training_passes"] = passes
        for letter, named in self.expect.get("training_passes", {}).items():
            self.check(passes[letter] == named, f"converter {letter} locked after the training passes the case "
                                                f"names, TRAINING bits 12:11 ({passes[letter]}, named {named})")
        # frame clock taken two bits off the lanes at each lock, from the same reads
        offsets = {letter: [] for letter in "AB"}
        for converter, letter in enumerate("AB"):
            locked = False
            for read in reads_of(self.registers, TRAINING[converter]):
                if read.data >> 15 & 1 and not locked:
                    offsets[letter].append(read.data >> 7 & 1)
                locked = bool(read.data >> 15 & 1)
        figures["frame_offsets"] = offsets
        for letter, named in self.expect.get("frame_offsets", {}).items():
            self.check(offsets[letter] == named, f"converter {letter} locked with the frame clock offsets the case "
                                                 f"names, TRAINING bit 7 ({offsets[letter]}, named {named})")
        # a case built on late restarts proves nothing if the model's match took none
        late = self.expect.get("late_edge_clock_restarts")
        if late is not None:
            count = int(releases[2]) if releases is not None and len(releases) > 2 else None
            low, high = late.get("min", 0), late.get("max")
            self.check(count is not None and count >= low and (high is None or count <= high),
                       f"edge clock restarts taken one cycle late by the ECLKSYNCB model within the range the case "
                       f"names ({'no count' if count is None else count}, named {low} to "
                       f"{'any' if high is None else high})")
        if self.events.get("clkdivf_late_count"):
            figures["clkdivf_late_catches"] = int(self.events["clkdivf_late_count"][0])
        if not self.model_shift:
            (self.directory / "figures.json").write_text(json.dumps(figures, indent=1))

    # output link
    def check_link(self):
        phase = self.events.get("link_phase")
        self.check(len(self.slots) > 0, f"output slots decoded ({len(self.slots)})")
        if not self.slots:
            return
        restarts = self.output_restarts()

        def near_restart(start_ps, end_ps=None):
            end_ps = start_ps if end_ps is None else end_ps
            return any(start <= end_ps and start_ps <= end for start, end in restarts)

        errors = [slot.index for slot in self.slots
                  if slot.frame_errors and not near_restart(slot.start_ps, slot.end_ps)]
        cut = [item for item in self.partial_slots if not near_restart(item[1], item[2])]
        self.check(not errors and not cut,
                   f"frame pair high for bits 0 to 47 of every slot, slots cut short only by a restart "
                   f"({len(errors)} slots with frame errors, {len(cut)} cut short elsewhere, "
                   f"{len(self.partial_slots)} cut short in all)")
        if phase:
            low, high, count, misaligned = float(phase[0]), float(phase[1]), int(phase[2]), int(phase[3])
            self.report.figures["link_clock_to_data_ps"] = [low, high]
            self.check(count > 0 and abs(low - HALF_BIT_PS) <= 50 and abs(high - HALF_BIT_PS) <= 50 and misaligned == 0,
                       f"link clock edge centred on the data bits ({low:.0f} to {high:.0f} ps after a data change, "
                       f"{count} changes, {misaligned} slots starting on a falling edge)")
        else:
            self.check(False, "link clock to data phase was not reported")
        clock = self.events.get("link_clock")
        if clock:
            # the power-on reset may stop the clock pair
            held = list(zip(self.events.get("board_reset", []), self.events.get("board_reset_release", [])[1:]))
            gaps = [gap for gap in self.events.get("link_clock_gap", [])
                    if not any(start <= gap[1] and gap[0] <= end + 1_000_000 for start, end in held)]
            unlisted = int(clock[1]) > len(self.events.get("link_clock_gap", []))
            self.check(not gaps and not unlisted,
                       f"link clock runs without a gap outside power-on resets ({len(gaps)} gaps, "
                       f"{clock[1]} in all, first {gaps[:2]})")
        else:
            self.check(False, "link clock gaps were not reported")
        bad = []
        for slot in self.slots:
            slot.decoded = model.decode_frame(slot.pairs)
            slot.intact = slot.decoded.check_ok and slot.decoded.marker_ok and slot.frame_errors == 0
            if not (slot.intact and slot.decoded.reserved_zero) and not near_restart(slot.start_ps, slot.end_ps):
                bad.append(slot.index)
        self.check(not bad, f"marker, reserved bits and check code of every slot away from restarts "
                            f"({len(bad)} bad, first {bad[:5]})")
        gaps = self.events.get("link_clock_gap", [])
        for slot in self.slots:
            if any(slot.start_ps < gap_end and gap_start < slot.end_ps for gap_start, gap_end in gaps):
                slot.intact = False
        stretched = [slot.index for slot in self.slots if slot.decoded.check_ok and not slot.intact]
        if stretched:
            self.report.info(f"{self.name}: slots {stretched[:8]} span a stop of the link clock and are left out")
        self.slots = [slot for slot in self.slots if slot.intact]
    def output_restarts(self):
        """Windows (start, end) in ps in which the output link may restart."""
        triggers = []
        for write in writes_of(self.registers, RESET):
            if write.data & ((1 << RESET_BITS["output"]) | (1 << RESET_BITS["array"])):
                triggers.append(write.taken_ps)
        for write in writes_of(self.registers, CONTROL):
            if write.data & 1:
                triggers.append(write.taken_ps)
        triggers += self.events.get("board_reset", [])
        windows = [(time_ps, time_ps + RESTART_PS) for time_ps in triggers]
        # a restart from a new epoch follows the next sync pulse
        for time_ps in triggers + self.events.get("board_reset_release", []):
            following = [pulse_ps for _, pulse_ps in self.pulses if pulse_ps > time_ps]
            for pulse_ps in following[:3]:
                windows.append((pulse_ps, pulse_ps + EPOCH_RESTART_PS))
        return windows

    # register port
    def check_registers(self):
        identity = reads_of(self.registers, 0x000)
        self.check(bool(identity) and all(read.data == IDENTITY for read in identity),
                   f"IDENTITY reads its constant ({[hex(read.data) for read in identity[:2]]})")
        failed = [register for register in self.registers if not register.ok]
        self.check(not failed, f"every register access completed ({len(failed)} without read data)")
        # two cycles in control after it takes the read, and one in the register arbiter's grant register
        reads = [register for register in self.registers if register.kind == "R" and register.ok]
        delays = sorted({register.read_delay - register.wait for register in reads})
        waited = sorted({register.wait for register in reads if register.wait})
        self.check(delays == [3], f"read data valid two cycles after control takes the read, three after the grant "
                                  f"(seen {delays} after the grant, less the cycles held, "
                                  f"{sum(1 for register in reads if register.wait)} reads held {waited} cycles)")
        if self.events.get("granted"):
            holds = set(self.events.get("switch_hold", []))
            reset_cycles = [write.taken_cycle for write in writes_of(self.registers, RESET) if write.data & 4]
            stray = [register.taken_ps for register in self.registers if register.wait and not (
                all(cycle in holds for cycle in range(register.taken_cycle + 1, register.grant_cycle)) or
                any(cycle <= register.grant_cycle <= cycle + 64 for cycle in reset_cycles))]
            self.check(not stray, f"an access waits for control only in a switch entry check or an array reset "
                                  f"({len(stray)} other waits, first {stray[:3]})")
        refused = reads_of(self.registers, WEIGHT_REFUSED)
        self.check(bool(refused) and refused[0].data == 0, "weight writes to the inactive bank accepted (WEIGHT_REFUSED 0)")

    # epochs
    def split_epochs(self):
        self.epochs = []
        current = None
        self.idle_slots = []
        for slot in self.slots:
            header = slot.decoded.header
            if header.idle:
                self.idle_slots.append(slot)
                continue
            if current is None or header.timestamp <= current.frames[-1].decoded.header.timestamp:
                current = Epoch()
                self.epochs.append(current)
            current.frames.append(slot)
        self.epochs = [epoch for epoch in self.epochs if epoch.frames]
        bad_idle = [slot.index for slot in self.idle_slots
                    if slot.decoded.header.timestamp != 0 or slot.decoded.header.element_valid != 0
                    or slot.decoded.beam_i.any() or slot.decoded.beam_q.any()]
        self.check(not bad_idle, f"idle frames carry zero timestamp, mask and payload ({len(self.idle_slots)} idle, "
                                 f"{len(bad_idle)} wrong)")
        self.report.info(f"{self.name}: {len(self.epochs)} epochs with "
                         f"{[len(epoch.frames) for epoch in self.epochs]} frames")

    def triggers(self):
        """Events after which the next sync pulse sets an epoch: power-on, array resets and resyncs."""
        found = [(time_ps, "power-on") for time_ps in self.events.get("board_reset_release", [])]
        rises = [item for item in self.events["ready"] if item[2] == 1]
        for write in writes_of(self.registers, RESET):
            if write.data & (1 << RESET_BITS["array"]):
                # the array leaves reset when the register port is ready again
                after = [time_ps for time_ps, cycle, _ in rises if cycle > write.taken_cycle]
                found.append((after[0] if after else write.taken_ps + 16 * SAMPLE_PS, "array reset"))
        for write in writes_of(self.registers, CONTROL):
            if write.data & 1:
                found.append((write.taken_ps, "resync"))
        return sorted(found)

    def find_origins(self):
        """Sync pulse of each epoch: the first after its trigger, or the second when the first came within the
        guard time after the trigger; the choice between those two is made by the slot timing of the first
        epoch."""
        triggers = self.triggers()
        guard = self.case.get("sync_guard_us", 0.3) * 1_000_000
        reference = None
        for number, epoch in enumerate(self.epochs):
            first = epoch.frames[0]
            if first.decoded.header.timestamp != 0 and number > 0:
                # the output restarted inside an epoch
                epoch.origin = self.epochs[number - 1].origin
                epoch.origin_ps = self.epochs[number - 1].origin_ps
                epoch.trigger = "continued"
                continue
            before = [item for item in triggers if item[0] < first.start_ps]
            if not before:
                self.check(False, f"epoch {number}: no power-on, reset or resync before its first frame")
                continue
            trigger_ps, trigger = before[-1]
            candidates = [pulse for pulse in self.pulses if trigger_ps < pulse[1] < first.start_ps]
            if not candidates:
                self.check(False, f"epoch {number}: no sync pulse between the {trigger} and the first frame")
                continue
            allowed = candidates[:2] if candidates[0][1] - trigger_ps <= guard else candidates[:1]
            chosen = allowed[-1] if reference is None else None
            if reference is not None:
                for pulse in allowed:
                    if first.end_ps - (pulse[0] + first.decoded.header.timestamp) * SAMPLE_PS == reference:
                        chosen = pulse
                if chosen is None:
                    chosen = allowed[-1]
                    matching = [pulse for pulse in candidates
                                if first.end_ps - pulse[0] * SAMPLE_PS == reference]
                    self.check(False, f"epoch {number}: set by the first sync pulse after the {trigger} "
                                      f"(the slot timing fits pulse {matching[:1]} instead of {allowed})")
            epoch.origin, epoch.origin_ps = chosen
            epoch.trigger, epoch.trigger_ps = trigger, trigger_ps
            if reference is None:
                reference = first.end_ps - (epoch.origin + first.decoded.header.timestamp) * SAMPLE_PS
            self.report.info(f"{self.name}: epoch {number} set by the sync pulse at sample {epoch.origin} after the "
                             f"{trigger} at {trigger_ps / 1e6:.3f} us")

    # converter validity from LOSS and JOIN
    def find_validity(self):
        for number, epoch in enumerate(self.epochs):
            if epoch.trigger == "continued":
                epoch.validity = self.epochs[number - 1].validity
                continue
            end_ps = self.epochs[number + 1].origin_ps if number + 1 < len(self.epochs) else 1 << 62
            # registers read after the next reset no longer describe this epoch; after a resync request they
            # do until the new epoch starts
            stops = self.events.get("board_reset", []) + [
                write.taken_ps for write in self.registers if write.kind == "W" and
                write.address == RESET and write.data & (1 << RESET_BITS["array"])]
            end_ps = min([end_ps] + [time_ps for time_ps in stops if time_ps > epoch.origin_ps])
            epoch.validity = []
            epoch.end_ps = end_ps
            poll_ps = int(self.case.get("poll_us", 2.0) * 1_000_000) + 500_000
            for converter in (0, 1):
                status = reads_of(self.registers, STATUS)
                intervals = []
                foreign = []
                # a value counts when it changes; the first JOIN of the epoch also counts while aligned
                for address in (JOIN[converter], LOSS[converter]):
                    previous = None
                    first = True
                    for read in reads_of(self.registers, address):
                        if read.taken_ps <= epoch.origin_ps:
                            previous = read.data
                            continue
                        if read.taken_ps >= end_ps:
                            break
                        index_now = (read.taken_ps - epoch.origin_ps) // SAMPLE_PS
                        changed = read.data != previous
                        previous = read.data
                        # from the epoch's first release on both registers count in its numbering, and a read is
                        # dated at most 0.5 us early
                        settled = read.taken_ps - epoch.origin_ps > INDEX_SETTLED_PS
                        if read.data > index_now:
                            if settled and read.data > index_now + INDEX_SETTLED_PS // SAMPLE_PS:
                                foreign.append(("JOIN" if address == JOIN[converter] else "LOSS", read.data, round(read.taken_ps / 1e6, 3)))
                            continue
                        if address == JOIN[converter]:
                            nearby = [item for item in status if abs(item.taken_ps - read.taken_ps) <= poll_ps
                                      and epoch.origin_ps < item.taken_ps < end_ps]
                            aligned = any(item.data >> ALIGNED_BIT[converter] & 1 for item in nearby)
                            if (changed or first) and aligned and not any(item[0] == read.data for item in intervals):
                                intervals.append([read.data, None])
                            first = False
                        elif changed:
                            closed = False
                            for interval in intervals:
                                if interval[0] < read.data and interval[1] is None:
                                    interval[1] = read.data
                                    closed = True
                            # a loss past sample 0 ends a valid stretch that a JOIN of this epoch opened
                            if settled and read.data and not closed and not any(
                                    interval[1] == read.data for interval in intervals):
                                foreign.append(("JOIN" if address == JOIN[converter] else "LOSS", read.data, round(read.taken_ps / 1e6, 3)))
                intervals.sort()
                epoch.validity.append([tuple(interval) for interval in intervals])
                self.check(not foreign, f"epoch {number}: LOSS and JOIN of converter {'AB'[converter]} count in "
                                        f"the epoch's numbering and give its valid set ({len(foreign)} reads "
                                        f"not, first {foreign[:3]})")
            self.report.info(f"{self.name}: epoch {number} validity A {epoch.validity[0]}, B {epoch.validity[1]}")

            # every converter aligns within the training budget of the epoch's start
            within_ps = int(self.expect.get("align_within_us", ALIGN_WITHIN_US) * 1_000_000)
            last_ps = min(end_ps, self.slots[-1].start_ps if self.slots else 0)
            # an epoch set after the budget finds both converters locked, so they align on its first pulse
            deadline_ps = max(epoch.trigger_ps + within_ps, epoch.origin_ps)
            if last_ps >= deadline_ps:
                late = [letter for converter, letter in enumerate("AB") if not any(
                    epoch.origin_ps + join * SAMPLE_PS <= deadline_ps
                    for join, _ in epoch.validity[converter])]
                self.check(not late, f"epoch {number}: both converters aligned within "
                                     f"{within_ps / 1e6:.0f} us of the {epoch.trigger}, or on the first pulse of an "
                                     f"epoch set later (not aligned: {late})")

    # LOSS and JOIN that the case names for an epoch, at the epoch's last reads
    def check_epoch_indices(self):
        for item in self.expect.get("epoch_indices", []):
            number, letter = item["epoch"], item["converter"]
            converter = "AB".index(letter)
            if number >= len(self.epochs):
                self.check(False, f"epoch {number}: LOSS and JOIN of converter {letter} as the case names "
                                  f"(only {len(self.epochs)} epochs)")
                continue
            epoch = self.epochs[number]
            last = {}
            for name, address in (("loss", LOSS[converter]), ("join", JOIN[converter])):
                reads = [read.data for read in reads_of(self.registers, address)
                         if epoch.origin_ps + INDEX_SETTLED_PS < read.taken_ps < epoch.end_ps]
                last[name] = reads[-1] if reads else None
            named = {"loss": item["loss"], "join": item["join"]}
            validity = epoch.validity[converter]
            expected_validity = [(item["join"], None)] if item["join"] > item["loss"] else None
            self.check(last == named and (expected_validity is None or validity == expected_validity),
                       f"epoch {number}: LOSS and JOIN of converter {letter} give the valid set the case names "
                       f"(last reads {last}, named {named}, valid set {validity})")

    # epoch count of each epoch, from power-on
    def count_epochs(self):
        """Epoch count that the headers of each epoch carry: the epoch starts since the latest power-on, from the
        testbench's log of epoch_start when it has one, otherwise one per epoch."""
        starts = [time_ps for time_ps, _ in self.events.get("epoch_start", [])]
        powers = self.events.get("board_reset", [])
        count = 0
        for number, epoch in enumerate(self.epochs):
            if epoch.trigger == "continued":
                epoch.count = self.epochs[number - 1].count
                continue
            since = max([time_ps for time_ps in powers if time_ps < epoch.origin_ps] + [-1])
            if starts:
                count = sum(1 for time_ps in starts if since < time_ps <= epoch.origin_ps + 100_000)
            else:
                previous = [other for other in self.epochs[:number] if other.origin_ps > since
                            and other.trigger != "continued"]
                count = len(previous) + 1
            epoch.count = count & 0xFF

    # frames against the model
    def with_power_on(self, writes, value):
        """Writes of a configuration register with its reset value at every board reset."""
        resets = [Register("W", time_ps, 0, time_ps, 0, 0, value, True)
                  for time_ps in self.events.get("board_reset", [])]
        return sorted(writes + resets, key=lambda register: register.taken_ps)

    def frame_configs(self, epoch):
        """Bank, pointings and shifts per frame, taken from the headers after checking them against the writes."""
        pointing_writes = self.with_power_on(writes_of(self.registers, POINTING), 0)
        shift_writes = self.with_power_on(writes_of(self.registers, OUTPUT_SHIFT), 0x44)
        activate_writes = self.with_power_on(writes_of(self.registers, ACTIVATE), 0)
        configs = {}
        wrong = []
        for slot in epoch.frames:
            header = slot.decoded.header
            start = slot.start_ps - LATENCY_LIMIT_PS - SLOT_PS
            pointings = window_values(pointing_writes, start, slot.start_ps, 0, lambda v: (v & 0x7F, v >> 8 & 0x7F))
            shifts = window_values(shift_writes, start, slot.start_ps, 0x44, lambda v: (v & 0xF, v >> 4 & 0xF))
            banks = window_values(activate_writes, start, slot.start_ps, 0, lambda v: v & 1)
            # with switching the bank and pointings are checked frame by frame by the switch model
            if self.switching:
                pointings, banks = {header.pointing}, {header.bank}
            if header.pointing not in pointings or header.shift not in shifts or header.bank not in banks:
                wrong.append((slot.index, header.bank, header.pointing, header.shift))
            # without switching no frame is switched; with it the switch model checks the bit
            configs[header.timestamp // 16] = model.FrameConfig(header.bank, tuple(header.pointing), tuple(header.shift),
                                                                header.switched and self.switching)
        return configs, wrong

    def check_frames(self):
        total_wrong = 0
        total_frames = 0
        align_delay = self.config["align_delay"]
        for number, epoch in enumerate(self.epochs):
            if epoch.origin < 0:
                continue
            configs, wrong_config = self.frame_configs(epoch)
            followed = "shifts" if self.switching else "bank, pointings and shifts"
            self.check(not wrong_config, f"epoch {number}: {followed} in the headers follow the "
                                         f"register writes ({len(wrong_config)} wrong, first {wrong_config[:2]})")
            frames = max(configs) + 1
            history = 16
            start = epoch.origin - history
            converter_samples = np.zeros((8, frames * 16 + history), dtype=np.int64)
            for element in range(8):
                shift = self.model_shift.get("AB"[element // 4], 0)
                first = start - shift
                indices = np.arange(first, first + converter_samples.shape[1])
                inside = (indices >= 0) & (indices < self.samples.shape[1])
                converter_samples[element, inside] = self.samples[element, indices[inside]]
            frame_config = [configs.get(frame, model.FrameConfig()) for frame in range(frames)]
            result = model.run_segment(converter_samples, epoch.validity, align_delay, frame_config, self.weights,
                                       dc_enable=self.config["dc_enable"], first_index=-history, frames=frames,
                                       epoch=epoch.count)
            mismatches = {}
            for slot in epoch.frames:
                frame = slot.decoded.header.timestamp // 16
                differences = model.compare_frame(result.headers[frame], result.beams(frame), slot.pairs)
                if differences:
                    mismatches[slot.index] = (frame, differences)
            total_frames += len(epoch.frames)
            total_wrong += len(mismatches)
            kinds = {}
            for frame, differences in mismatches.values():
                for difference in differences:
                    kind = difference.split(":")[0].split("[")[0]
                    kinds[kind] = kinds.get(kind, 0) + 1
            valid_frames = sum(1 for slot in epoch.frames if slot.decoded.header.element_valid)
            detail = ""
            if mismatches:
                index, (frame, differences) = next(iter(mismatches.items()))
                detail = f"; first at slot {index} frame {frame}: {differences[:3]}; kinds {kinds}"
            self.check(not mismatches, f"epoch {number}: every beam sample and header field matches the model "
                                       f"({len(epoch.frames)} frames, {valid_frames} with valid elements, "
                                       f"{len(mismatches)} wrong{detail})")
            epoch.mismatches = mismatches
            epoch.result = result
            if mismatches and not self.model_shift and valid_frames:
                self.diagnose(number, epoch, configs, frames)
        self.report.figures["frames_checked"] = total_frames
        self.report.figures["frames_wrong"] = total_wrong
        if total_frames:
            valid = sum(1 for epoch in self.epochs for slot in epoch.frames
                        if slot.decoded.header.element_valid == 0xFF)
            minimum = self.expect.get("min_valid_frames", 1)
            self.check(valid >= minimum, f"enough frames with all eight elements valid ({valid}, at least {minimum})")

    # slot grid
    def check_grid(self):
        restarts = self.output_restarts()
        starts = {epoch.frames[0].index for epoch in self.epochs}
        odd = []
        for previous, slot in zip(self.slots, self.slots[1:]):
            gap = slot.start_ps - previous.start_ps
            if abs(gap - SLOT_PS) <= 2 or slot.index in starts:
                continue
            if any(start <= slot.start_ps <= end + 3_000_000 for start, end in restarts):
                continue
            odd.append((slot.index, gap))
        self.check(not odd, f"slots every 160 ns except where the output restarts ({len(odd)} other gaps, "
                            f"first {odd[:4]})")

    def diagnose(self, number, epoch, configs, frames):
        """Report the converter sample shifts, if any, under which the epoch matches the model."""
        align_delay = self.config["align_delay"]
        frame_config = [configs.get(frame, model.FrameConfig()) for frame in range(frames)]
        history = 16
        matches = []
        for shift_a in range(-2, 3):
            for shift_b in range(-2, 3):
                converter_samples = np.zeros((8, frames * 16 + history), dtype=np.int64)
                for element in range(8):
                    first = epoch.origin - history - (shift_a if element < 4 else shift_b)
                    indices = np.arange(first, first + converter_samples.shape[1])
                    inside = (indices >= 0) & (indices < self.samples.shape[1])
                    converter_samples[element, inside] = self.samples[element, indices[inside]]
                result = model.run_segment(converter_samples, epoch.validity, align_delay, frame_config,
                                           self.weights, dc_enable=self.config["dc_enable"], first_index=-history,
                                           frames=frames)
                wrong = sum(1 for slot in epoch.frames if slot.decoded.header.element_valid and model.compare_frame(
                    result.headers[slot.decoded.header.timestamp // 16],
                    result.beams(slot.decoded.header.timestamp // 16), slot.pairs))
                if wrong == 0:
                    matches.append((shift_a, shift_b))
        self.report.info(f"{self.name}: epoch {number} frames with valid elements match the model with converter "
                         f"(A, B) samples late by {matches if matches else 'no shift within 2 samples'}")
        self.report.figures.setdefault("sample_shift_matches", []).append([number, matches])

    # latency
    def check_latency(self):
        relative = set()
        pin_to_pin = []
        align_delay = self.config["align_delay"]
        for number, epoch in enumerate(self.epochs):
            if epoch.origin < 0:
                continue
            previous = None
            spacing_wrong = 0
            for slot in epoch.frames:
                timestamp = slot.decoded.header.timestamp
                sample = epoch.origin + timestamp
                relative.add(slot.end_ps - sample * SAMPLE_PS)
                for element in range(8):
                    converter = element // 4
                    source = sample - align_delay[element]
                    if 0 <= source < self.tpd.shape[1]:
                        pin_to_pin.append(slot.end_ps - self.pin_ps(converter, source, 2 + 2 * (element % 4)))
                if previous is not None and slot.start_ps - previous.start_ps != SLOT_PS * (
                        timestamp - previous.decoded.header.timestamp) // 16:
                    spacing_wrong += 1
                previous = slot
            self.check(spacing_wrong == 0, f"epoch {number}: slots follow the frame timestamps at 160 ns per frame "
                                           f"({spacing_wrong} off)")
        if not pin_to_pin:
            self.check(False, "latency could not be measured")
            return
        self.report.figures["output_after_reference_ps"] = sorted(relative)
        self.report.figures["pin_to_pin_ps"] = [min(pin_to_pin), max(pin_to_pin)]
        spread = max(relative) - min(relative)
        self.check(spread == 0, f"slot end after the reference edge of its first sample identical in every frame, "
                                f"reset and resync ({sorted(relative)[:4]} ps, spread {spread} ps)")
        self.check(max(pin_to_pin) < LATENCY_LIMIT_PS,
                   f"pin-to-pin latency below 2 us ({min(pin_to_pin) / 1000:.3f} to {max(pin_to_pin) / 1000:.3f} ns)")
        expected = self.expect.get("output_after_reference_ps")
        if expected is not None:
            self.check(sorted(relative) == [expected],
                       f"slot end after the reference edge equals the figure of the other cases ({expected} ps)")

    # asynchronous status bits
    def converter_event_times(self, converter):
        """Times (ps) at which the converter was disturbed: pin events, capture resets and losses that LOSS shows
        without either, such as a write edge drifting across the held phase."""
        times = [epoch.origin_ps + loss * SAMPLE_PS for epoch in self.epochs if epoch.origin >= 0
                 for _, loss in epoch.validity[converter] if loss is not None]
        for item in self.events["flags"]:
            if item[0] == converter and item[2]:
                times.append(item[3])
        for write in writes_of(self.registers, RESET):
            if write.data & (1 << converter) or write.data & (1 << RESET_BITS["array"]):
                times.append(write.taken_ps)
        times += self.events.get("board_reset", [])
        return sorted(times)

    def check_status_bits(self):
        for converter, name in ((0, "aligned_a"), (1, "aligned_b")):
            disturbances = self.converter_event_times(converter)
            wrong = []
            for epoch in self.epochs:
                if epoch.origin < 0:
                    continue
                joins = [interval[0] for interval in epoch.validity[converter]]
                join_times = [epoch.origin_ps + join * SAMPLE_PS for join in joins]
                for slot in epoch.frames:
                    observed = getattr(slot.decoded.header, name)
                    near = any(-LEAD_PS <= slot.start_ps - time_ps <= DETECTION_PS for time_ps in disturbances) or any(
                        0 <= slot.start_ps - time_ps <= PROPAGATION_PS for time_ps in join_times)
                    if near:
                        continue
                    sample = (slot.start_ps - epoch.origin_ps) // SAMPLE_PS
                    expected = any(join <= sample and (loss is None or sample < loss)
                                   for join, loss in epoch.validity[converter])
                    if observed != expected:
                        wrong.append(slot.index)
            self.check(not wrong, f"{name} follows the converter state away from events ({len(wrong)} frames wrong, "
                                  f"first {wrong[:4]})")

        # phase alarms
        for name in ("phase_alarm_a", "phase_alarm_b"):
            raised = [slot.index for slot in self.slots if getattr(slot.decoded.header, name)]
            expectation = self.expect.get(name)
            if expectation is None:
                self.report.info(f"{self.name}: {name} set in {len(raised)} frames")
            elif expectation:
                self.check(bool(raised), f"{name} raised ({len(raised)} frames)")
            else:
                self.check(not raised, f"{name} never raised ({len(raised)} frames)")

        # an edge in the held quarter must raise the alarm
        status = reads_of(self.registers, STATUS)
        held_phase = {}
        for converter in (0, 1):
            missed = []
            captures = reads_of(self.registers, 0x010 + converter)
            for read in reads_of(self.registers, EDGE_MAP):
                before = [capture for capture in captures if capture.taken_ps < read.taken_ps]
                if not before:
                    continue
                held = before[-1].data & 3
                held_phase[converter] = held
                quarters = read.data >> (4 * converter) & 0xF
                if not quarters >> held & 1:
                    continue
                nearby = [item for item in status if abs(item.taken_ps - read.taken_ps) <= 2_500_000]
                if not any(item.data >> (1 + converter) & 1 for item in nearby):
                    continue
                if not any(item.data >> (5 + converter) & 1 for item in nearby):
                    missed.append(read.taken_ps)
            self.check(not missed, f"phase alarm {'AB'[converter]} raised whenever the edge map has a write edge "
                                   f"in the held quarter ({len(missed)} reads without it, "
                                   f"first at {[round(time_ps / 1e6, 2) for time_ps in missed[:3]]} us)")

        # sync mismatch against pulses off the epoch
        off_epoch = []
        for number, epoch in enumerate(self.epochs):
            if epoch.origin < 0:
                continue
            end_ps = getattr(epoch, "end_ps", 1 << 62)
            for sample, time_ps in self.pulses:
                if epoch.origin_ps < time_ps < end_ps and (sample - epoch.origin) % 16:
                    served = any(epoch2.origin == sample for epoch2 in self.epochs)
                    if not served:
                        off_epoch.append(time_ps)
        flagged = [slot for slot in self.slots if slot.decoded.header.sync_mismatch]
        unexplained = [slot.index for slot in flagged
                       if not any(0 <= slot.start_ps - time_ps <= PROPAGATION_PS for time_ps in off_epoch)]
        missed = [time_ps for time_ps in off_epoch
                  if time_ps < self.slots[-1].start_ps - PROPAGATION_PS and not any(
                      0 <= slot.start_ps - time_ps <= PROPAGATION_PS for slot in flagged)]
        self.check(not unexplained and not missed,
                   f"sync_mismatch flagged after each of {len(off_epoch)} pulses off the epoch and nowhere else "
                   f"({len(unexplained)} unexplained, {len(missed)} missed)")
        self.off_epoch = off_epoch

        # activation pending, from the write to the first frame boundary after it; without an epoch there is
        # no frame boundary, so an activation waits for the first epoch
        running = [(epoch.origin_ps, getattr(epoch, "end_ps", 1 << 62)) for epoch in self.epochs if epoch.origin >= 0]
        windows = []
        for write in writes_of(self.registers, ACTIVATE):
            inside = any(start <= write.taken_ps < end for start, end in running)
            later = [start for start, _ in running if start > write.taken_ps]
            boundary_ps = write.taken_ps if inside else (later[0] if later else 1 << 62)
            # an activation held behind switch entries waits for the boundary the switch model found
            start_ps, effect_ps = self.activation_effects.get(write.taken_ps, (write.taken_ps, boundary_ps))
            windows.append((min(start_ps, write.taken_ps), max(boundary_ps, effect_ps) + PROPAGATION_PS))
        pending = [slot.index for slot in self.slots if slot.decoded.header.activation_pending
                   and not any(start <= slot.start_ps <= end for start, end in windows)]
        waited = max([(end - start) / 1e6 for start, end in windows] or [0.0])
        self.check(not pending, f"activation_pending only between an activation and the first frame boundary after "
                                f"it ({len(pending)} frames outside, longest wait {waited:.1f} us)")

    # epoch count in STATUS
    def check_epoch_status(self):
        """STATUS bits 23:16 read within an epoch show the count its headers carry."""
        status = reads_of(self.registers, STATUS)
        wrong = []
        for number, epoch in enumerate(self.epochs):
            if epoch.origin < 0:
                continue
            end_ps = min(getattr(epoch, "end_ps", 1 << 62), epoch.frames[-1].end_ps)
            shown = {read.data >> 16 & 0xFF for read in status if epoch.frames[0].start_ps < read.taken_ps < end_ps}
            if shown and shown != {epoch.count}:
                wrong.append((number, epoch.count, sorted(shown)))
        self.check(not wrong, f"STATUS bits 23:16 show the epoch count of the epoch's headers ({len(wrong)} epochs "
                              f"wrong, first {wrong[:3]})")

    # converter loss and rejoin
    def check_converter_events(self):
        for converter in (0, 1):
            letter = "AB"[converter]
            flagged = [item for item in self.events["flags"] if item[0] == converter]
            starts = []
            previous = 0
            for _, sample, flags, base_ps in flagged:
                if flags and not previous:
                    starts.append((sample, flags, base_ps))
                if not flags and previous:
                    starts[-1] = starts[-1] + (sample, base_ps)
                previous = flags
            # a capture reset through the register port, taken as an event on the sample at the pins then
            for write in writes_of(self.registers, RESET):
                if write.data & (1 << converter) and not write.data & (1 << RESET_BITS["array"]):
                    starts.append((write.taken_ps // SAMPLE_PS, CAPTURE_RESET, write.taken_ps))
            starts.sort(key=lambda item: item[2])
            for start in starts:
                sample, flags, base_ps = start[:3]
                epoch = next((epoch for epoch in reversed(self.epochs)
                              if epoch.origin >= 0 and epoch.origin_ps <= base_ps), None)
                if epoch is None:
                    continue
                index = sample - epoch.origin
                valid_then = any(join <= index and (loss is None or loss > index - 24)
                                 for join, loss in epoch.validity[converter])
                if not valid_then:
                    self.report.info(f"{self.name}: converter {letter} event at sample {index} found it invalid "
                                     f"already")
                    continue
                losses = [interval[1] for interval in epoch.validity[converter] if interval[1] is not None]
                after = [loss for loss in losses if loss >= index - 24]
                if flags == CAPTURE_RESET:
                    bound = (index - 24, index + 4)
                    label = "capture reset"
                elif flags & 1:
                    bound = (index - 4, index)
                    label = "bit clock stopped"
                else:
                    bound = (index, index)
                    label = "frame clock error" if flags & 2 else "lanes idle"
                loss = after[0] if after else None
                self.check(loss is not None and bound[0] <= loss <= bound[1],
                           f"converter {letter} {label}: LOSS at the first missing sample (event at sample {index}, "
                           f"LOSS {loss}, allowed {bound[0]} to {bound[1]})")
                # rejoin
                restore_ps = start[4] if len(start) > 4 else base_ps
                joins = [interval[0] for interval in epoch.validity[converter] if interval[0] > index]
                if not joins:
                    ended = [other for other in self.epochs if other.origin_ps > epoch.origin_ps]
                    if ended:
                        self.report.info(f"{self.name}: converter {letter} did not rejoin after the {label} before "
                                         f"the next epoch")
                        continue
                    expected = self.expect.get("rejoin", True)
                    self.check(not expected, f"converter {letter} rejoined after the {label} (no JOIN seen)")
                    continue
                join = joins[0]
                join_ps = epoch.origin_ps + join * SAMPLE_PS
                on_pulse = any(pulse == epoch.origin + join for pulse, _ in self.pulses)
                self.check(on_pulse, f"converter {letter} rejoined on a sync pulse after the {label} (JOIN {join})")
                valid = [slot for slot in epoch.frames
                         if (epoch.origin + slot.decoded.header.timestamp) * SAMPLE_PS > base_ps and
                         all(slot.decoded.header.element_valid >> (4 * converter + element) & 1 for element in range(4))]
                if valid:
                    from_loss = valid[0].end_ps - base_ps
                    self.report.figures.setdefault("time_to_valid_us", []).append(
                        [letter, label, round((valid[0].end_ps - restore_ps) / 1e6, 3), round(from_loss / 1e6, 3),
                         round((join_ps - restore_ps) / 1e6, 3)])
                    self.check(from_loss <= 1_000_000_000,
                               f"converter {letter} valid again within 1 ms of the {label} "
                               f"({(valid[0].end_ps - restore_ps) / 1e6:.3f} us after it ended, "
                               f"{from_loss / 1e6:.3f} us after it began)")
                else:
                    self.check(False, f"converter {letter} valid again after the {label} (no valid frame seen)")
            # the other converter is untouched
            other = 1 - converter
            if starts and not [item for item in self.events["flags"] if item[0] == other and item[2]] and not any(
                    write.data & ((1 << other) | (1 << RESET_BITS["array"]))
                    for write in writes_of(self.registers, RESET)) and not self.events.get("board_reset"):
                intervals = [len(epoch.validity[other]) for epoch in self.epochs if epoch.origin >= 0]
                self.check(all(count <= 1 for count in intervals),
                           f"converter {'AB'[other]} kept flowing while converter {letter} was disturbed "
                           f"(intervals per epoch {intervals})")

    def disturbances(self, converter):
        """Pin events and capture resets of a converter as (first sample, flags, start ps, restore ps)."""
        found = []
        for _, sample, flags, base_ps in [item for item in self.events["flags"] if item[0] == converter]:
            if flags and (not found or found[-1][3] is not None):
                found.append([sample, flags, base_ps, None])
            elif flags:
                found[-1][1] |= flags
            elif found and found[-1][3] is None:
                found[-1][3] = base_ps
        for write in writes_of(self.registers, RESET):
            if write.data & (1 << converter) and not write.data & (1 << RESET_BITS["array"]):
                found.append([write.taken_ps // SAMPLE_PS, CAPTURE_RESET, write.taken_ps,
                              write.taken_ps + 16 * SAMPLE_PS])
        return sorted(tuple(item) for item in found)

    # detection, training and rejoin of every loss
    def check_loss_bounds(self):
        """Every loss of a converter, as LOSS shows it, is detected within the specification's detection bound,
        the converter is locked again within its training bound after the disturbance ends, and it rejoins on
        the first sync pulse of the epoch after it is locked again (and on the pulse a case names)."""
        bounds = loss_bounds()
        self.report.figures["loss_bounds_us"] = bounds
        waits = rejoin_waits()
        status = reads_of(self.registers, STATUS)
        events = reads_of(self.registers, EVENTS)
        event_clears = writes_of(self.registers, EVENTS)
        named = self.expect.get("rejoin_pulses", {})
        end_ps = self.registers[-1].taken_ps if self.registers else 0
        for converter, letter in enumerate("AB"):
            disturbances = self.disturbances(converter)
            losses = []
            for number, epoch in enumerate(self.epochs):
                if epoch.origin < 0 or epoch.trigger == "continued":
                    continue
                intervals = sorted(epoch.validity[converter])
                for position, (join, loss) in enumerate(intervals):
                    if loss is None:
                        continue
                    rejoin = intervals[position + 1][0] if position + 1 < len(intervals) else None
                    losses.append((epoch, number, loss, rejoin))
            ordinals = []
            for epoch, number, loss, rejoin in losses:
                loss_ps = epoch.origin_ps + loss * SAMPLE_PS
                cause = None
                for sample, flags, start_ps, restore_ps in disturbances:
                    index = sample - epoch.origin
                    low, high = (index - 24, index + 4) if flags == CAPTURE_RESET else (index - 4, index)
                    if low <= loss <= high:
                        cause = (flags, start_ps, restore_ps if restore_ps is not None else end_ps)
                        break
                if cause is None:
                    flags, start_ps, restore_ps = 0, loss_ps, loss_ps
                    label = f"loss at sample {loss} without a pin event"
                else:
                    flags, start_ps, restore_ps = cause
                    label = ("capture reset" if flags == CAPTURE_RESET else "bit clock stop" if flags & 1 else
                             "frame clock error" if flags & 2 else "lanes idle") + f" at sample {loss}"
                epoch_end = getattr(epoch, "end_ps", 1 << 62)

                # detection: the converter seen out of service
                stopped = flags & 1 and restore_ps - start_ps >= SUPERVISOR_STOP_PS
                status_bits = (1 << (1 + converter)) if stopped else (1 << (1 + converter)) | (1 << (3 + converter))
                event_bits = (1 << (4 + converter)) if stopped else (
                    (1 << converter) | (1 << (4 + converter)) | (1 << (6 + converter)))
                seen = [read.taken_ps for read in status if read.taken_ps >= start_ps and
                        (read.data & status_bits) != status_bits]
                before = [read for read in events if read.taken_ps < start_ps]
                held = before[-1].data if before else 0
                for write in event_clears:
                    if before and before[-1].taken_ps < write.taken_ps < start_ps:
                        held &= ~write.data
                seen += [read.taken_ps for read in events if read.taken_ps >= start_ps and
                         read.data & event_bits & ~held]
                if cause is not None:
                    detected = min(seen) if seen else None
                    if detected is None and end_ps - start_ps < bounds["detection"] * 1e6:
                        self.check(False, f"converter {letter} {label}: the run ended before the detection bound")
                    else:
                        delay = None if detected is None else (detected - start_ps) / 1e6
                        earlier = [read.taken_ps for read in status if start_ps <= read.taken_ps < (detected or 0)]
                        since = (max(earlier) - start_ps) / 1e6 if earlier else 0.0
                        self.report.figures.setdefault("detection_us", []).append(
                            [letter, label, round(since, 3), None if delay is None else round(delay, 3)])
                        # the read that shows a detection is taken up to ten array cycles after it (register
                        # read path and status synchronizers)
                        seen_bound = bounds["detection"] + 0.1
                        self.check(delay is not None and delay <= seen_bound,
                                   f"converter {letter} {label}: out of service within {bounds['detection']:g} us "
                                   f"and the read path ({seen_bound:g} us) "
                                   f"({'STATUS locked or bit clock lost' if stopped else 'STATUS or EVENTS'} seen "
                                   f"{'never' if delay is None else f'between {since:.2f} and {delay:.2f} us'})")

                # training: locked again after the disturbance; a short stall that the frame check does not see
                # leaves the converter locked, and it only realigns
                stalled = False
                rejoin_ps = epoch.origin_ps + rejoin * SAMPLE_PS if rejoin is not None else 1 << 62
                after = [read for read in status if read.taken_ps >= start_ps]
                first_unlocked = next((index for index, read in enumerate(after)
                                       if not read.data >> (1 + converter) & 1), None)
                if first_unlocked is None or after[first_unlocked].taken_ps > rejoin_ps:
                    if rejoin is None and epoch_end >= end_ps:
                        self.check(not self.expect.get("rejoin", True),
                                   f"converter {letter} {label}: rejoined (locked throughout, no JOIN seen)")
                        continue
                    locked_ps = unlocked_ps = restore_ps
                    stalled = True
                    self.report.info(f"{self.name}: converter {letter} {label}: stayed locked, no retraining")
                else:
                    first_locked = next((index for index, read in enumerate(after)
                                         if index > first_unlocked and read.data >> (1 + converter) & 1), None)
                    if first_locked is None:
                        if epoch_end < end_ps:
                            self.report.info(f"{self.name}: converter {letter} {label}: not locked again before "
                                             f"the next epoch")
                            continue
                        self.check(False, f"converter {letter} {label}: locked again within "
                                          f"{bounds['training']:g} us (not locked again, run ends "
                                          f"{(end_ps - restore_ps) / 1e6:.1f} us later)")
                        continue
                    locked_ps = after[first_locked].taken_ps
                    unlocked_ps = max(after[first_locked - 1].taken_ps, restore_ps)
                    training = ((unlocked_ps - restore_ps) / 1e6, (locked_ps - restore_ps) / 1e6)
                    self.report.figures.setdefault("training_us", []).append(
                        [letter, label, round(training[0], 3), round(training[1], 3)])
                    self.check(training[1] <= bounds["training"],
                               f"converter {letter} {label}: locked again within {bounds['training']:g} us of the end "
                               f"of the disturbance ({training[0]:.2f} to {training[1]:.2f} us)")

                # rejoin on the first pulse of the epoch after the lock, or after the CAPTURE write that
                # releases a converter held after a write edge crossed its capture phase
                if rejoin is None:
                    continue
                releases = [write.taken_ps for write in writes_of(self.registers, CAPTURE[converter])
                            if loss_ps < write.taken_ps < rejoin_ps]
                if releases:
                    unlocked_ps = max(unlocked_ps, releases[-1])
                    locked_ps = max(locked_ps, releases[-1])
                on_epoch = [time_ps for sample, time_ps in self.pulses
                            if time_ps > epoch.origin_ps and (sample - epoch.origin) % 16 == 0]
                join_ps = rejoin_ps
                earliest = next((time_ps for time_ps in on_epoch if time_ps > unlocked_ps - LOCK_MARGIN_PS), None)
                # the edge map windows run on through a gap that leaves the converter locked, so the wait
                # counts from the failed release of sample LOSS and ends on a sync cycle
                if stalled:
                    offset_ps, wait_ps = waits["gap"]
                    bound_ps = loss_ps + offset_ps + wait_ps
                    # a crossing holds the converter until its CAPTURE write, and the map stays fresh through
                    # the hold, so the write and its copy into the crossing end the wait
                    held = releases and any(loss_ps <= read.taken_ps < releases[-1] and read.data >> 13 & 1
                                            for read in reads_of(self.registers, TRAINING[converter]))
                    if held:
                        bound_ps = max(bound_ps, releases[-1] + LOCK_MARGIN_PS)
                    latest = next((time_ps for time_ps in on_epoch if time_ps >= bound_ps), None)
                else:
                    bound_ps = locked_ps + waits["retrain"][1] + LOCK_MARGIN_PS
                    latest = next((time_ps for time_ps in on_epoch if time_ps > bound_ps), None)
                self.check(earliest is not None and earliest <= join_ps <= (latest or 1 << 62),
                           f"converter {letter} {label}: rejoined on the first sync pulse after it locked again "
                           f"(JOIN {rejoin} at {join_ps / 1e6:.2f} us, locked between {unlocked_ps / 1e6:.2f} and "
                           f"{locked_ps / 1e6:.2f} us, edge map usable from {bound_ps / 1e6:.2f} us)")
                ordinals.append(sum(1 for time_ps in on_epoch if start_ps < time_ps <= join_ps))
            if letter in named:
                self.check(ordinals == named[letter],
                           f"converter {letter} rejoined on the sync pulses the case names, counted from each loss "
                           f"(pulse {ordinals}, named {named[letter]})")

    # converter SPI against the converter model
    def check_spi(self):
        violations = self.events["spi_violation"]
        transfers = self.events["spi_transfer"]
        self.check(not violations, f"converter SPI within the assumed converter timing ({len(transfers)} transfers, "
                                   f"{len(violations)} violations, first {violations[:2]})")
        planned = {letter: sum(event.get("writes", 1) for event in self.case.get("events", [])
                               if event["op"] == "ignore_pattern" and event["converter"] == letter) for letter in "AB"}
        if any(planned.values()):
            ignored = {letter: sum(1 for which, _ in self.events.get("spi_ignored", []) if which == index)
                       for index, letter in enumerate("AB")}
            self.check(ignored == planned, f"the converter ignored the ramp test pattern writes the case plans "
                                           f"({ignored}, planned {planned})")
        commands = writes_of(self.registers, SPI_COMMAND)
        resets = writes_of(self.registers, CONVERTER_RESET)
        if not commands and not resets and not self.expect.get("spi"):
            return
        self.check(bool(commands), f"SPI commands were issued ({len(commands)})")

        # each command taken while the engine is idle gives one transfer; training may add test pattern writes
        unmatched = list(transfers)
        accepted = []
        ignored = []
        wrong = []
        busy_until = -1
        for command in commands:
            converter = command.data >> 31 & 1
            read = bool(command.data >> 30 & 1)
            address = command.data >> 16 & 0x1FFF
            data = command.data & 0xFF
            if command.taken_ps < busy_until:
                ignored.append(command)
                continue
            if abs(command.taken_ps - busy_until) < SPI_MARGIN_PS:
                wrong.append((round(command.taken_ps / 1e6, 3), "issued at the end of a transfer, not decided"))
                continue
            # a training write of the test pattern register may go ahead of a waiting command
            sent = (converter, read, address, data)

            def training(transfer):
                return (not transfer.read and transfer.address == 0x00D and
                        (transfer.converter, transfer.read, transfer.address, transfer.data) != sent)

            match = next((transfer for transfer in unmatched
                          if transfer.start_ps > command.taken_ps and not training(transfer)), None)
            if match is None or match.start_ps - command.taken_ps > SPI_START_PS:
                wrong.append((round(command.taken_ps / 1e6, 3), "no transfer"))
                continue
            unmatched.remove(match)
            if (match.converter, match.read, match.address) != (converter, read, address) or (
                    not read and match.data != data):
                wrong.append((round(command.taken_ps / 1e6, 3), f"sent {'AB'[match.converter]} "
                              f"{'R' if match.read else 'W'} {match.address:#x} {match.data:#x}"))
            accepted.append((command, match))
            busy_until = match.end_ps
        # training writes the ramp and then the host's own setting back
        training = [transfer for transfer in unmatched if not transfer.read and transfer.address == 0x00D]
        other = [transfer for transfer in unmatched if transfer not in training]
        self.check(not wrong and not other,
                   f"every SPI command taken while idle sent once on its converter with its address and data "
                   f"({len(accepted)} sent, {len(ignored)} ignored as busy, {len(training)} test pattern writes "
                   f"by training, {len(other)} other transfers, wrong {wrong[:3]})")

        expected_reads = self.expect.get("spi_reads")
        if expected_reads is not None:
            seen = [["AB"[match.converter], match.address, match.data] for _, match in accepted if match.read]
            self.check(seen == expected_reads, f"SPI reads return the converter registers the case expects "
                                               f"(read {seen}, expected {expected_reads})")
        # a test pattern write switches the lanes with the first sample decided after its chip select rises
        switches = [match for _, match in accepted if not match.read and match.address == 0x00D]
        if switches:
            late = []
            for match in switches:
                edges = [sample * SAMPLE_PS + PIN_OFFSET_PS - SAMPLE_PS for converter, start, stop in self.ramp_intervals
                         if converter == match.converter for sample in ((start,) if match.data == 0x0F else (stop,))]
                if not any(0 <= edge_ps - match.end_ps <= SAMPLE_PS for edge_ps in edges):
                    late.append((round(match.end_ps / 1e6, 3), "AB"[match.converter], match.data))
            self.check(not late, f"lanes switched to and from the ramp test pattern with the first sample after each "
                                 f"test pattern write ({len(switches)} writes, {len(late)} without a switch {late[:2]})")

        # SPI_STATUS: busy until the transfer has ended, then the data of the last read
        status_reads = reads_of(self.registers, SPI_STATUS)
        bad = []
        last_data = None
        transfer_ends = [(match.end_ps, match) for _, match in accepted]
        for read in status_reads:
            done = [match for end_ps, match in transfer_ends if end_ps + SPI_MARGIN_PS < read.taken_ps]
            running = [match for command, match in accepted
                       if command.taken_ps < read.taken_ps < match.end_ps - SPI_MARGIN_PS]
            undecided = any(abs(read.taken_ps - end_ps) <= SPI_MARGIN_PS for end_ps, _ in transfer_ends)
            if undecided:
                continue
            reads_done = [match for match in done if match.read]
            last_data = reads_done[-1].data if reads_done else None
            busy = bool(read.data >> 31 & 1)
            if busy != bool(running) or (not running and last_data is not None and read.data & 0xFF != last_data):
                bad.append((round(read.taken_ps / 1e6, 3), f"{read.data:#x}", bool(running), last_data))
        self.check(bool(status_reads) and not bad,
                   f"SPI_STATUS busy during each transfer and holding the data of the last read after it "
                   f"({len(status_reads)} reads, {len(bad)} wrong, first {bad[:2]})")

        # a command ignored as busy sets EVENTS bit 9
        events = reads_of(self.registers, EVENTS)
        missed = [command.taken_ps for command in ignored
                  if not any(read.taken_ps > command.taken_ps and read.data >> SPI_IGNORED_BIT & 1 for read in events)]
        early = [read.taken_ps for read in events if read.data >> SPI_IGNORED_BIT & 1
                 and not any(command.taken_ps < read.taken_ps for command in ignored)]
        self.check(not missed and not early,
                   f"EVENTS bit 9 set after each SPI command ignored as busy and not before "
                   f"({len(ignored)} ignored, {len(missed)} not flagged, {len(early)} flagged early)")

        # the converter reset pins follow CONVERTER_RESET
        pins = self.events["converter_reset"]
        wrong_pins = []
        for converter, letter in enumerate("AB"):
            level = 0
            changes = []
            for write in self.with_power_on(resets, 0):
                if write.data >> converter & 1 != level:
                    level = write.data >> converter & 1
                    changes.append((write.taken_ps, level))
            edges = [(edge_ps, edge) for which, edge_ps, edge in pins if which == converter]
            if len(edges) != len(changes) or any(
                    edge != level or not -SAMPLE_PS <= edge_ps - time_ps <= 1_000_000
                    for (time_ps, level), (edge_ps, edge) in zip(changes, edges)):
                wrong_pins.append((letter, changes[:3], edges[:3]))
        self.check(not wrong_pins, f"adc_a_reset and adc_b_reset follow CONVERTER_RESET ({len(resets)} writes, "
                                   f"{len(pins)} pin changes, wrong {wrong_pins[:3]})")

    # ramp pattern check against the samples each element saw
    def check_pattern(self):
        reads = {element: reads_of(self.registers, PATTERN_ERRORS + element) for element in range(8)}
        if not any(reads.values()):
            if self.config.get("pattern_check"):
                self.check(False, "PATTERN_ERRORS was never read while the pattern check is on")
            return
        control = self.with_power_on(writes_of(self.registers, CONTROL), 2)
        clears = self.events.get("board_reset", []) + [
            write.taken_ps for write in writes_of(self.registers, RESET) if write.data & (1 << RESET_BITS["array"])]
        align_delay = self.config["align_delay"]
        wrong = []
        total = 0
        planted = 0
        for element in range(8):
            converter = element // 4
            delay = align_delay[element]
            errors = []
            for epoch in self.epochs:
                if epoch.origin < 0 or epoch.trigger == "continued":
                    continue
                last = (min(getattr(epoch, "end_ps", 1 << 62), self.registers[-1].taken_ps) - epoch.origin_ps) \
                    // SAMPLE_PS
                valid = np.zeros(max(last, 0) + 1, dtype=bool)
                for join, loss in epoch.validity[converter]:
                    valid[max(join + delay, 0):(loss + delay if loss is not None else len(valid))] = True
                index = np.arange(len(valid))
                source = epoch.origin + index - delay
                inside = (source >= 0) & (source < self.samples.shape[1])
                values = np.zeros(len(valid), dtype=np.int64)
                values[inside] = self.samples[element, source[inside]]
                broken = np.zeros(len(valid), dtype=bool)
                broken[1:] = valid[1:] & valid[:-1] & ((values[1:] - values[:-1] - 1) % 4096 != 0)
                for sample in np.nonzero(broken)[0]:
                    time_ps = epoch.origin_ps + (PATTERN_CYCLE + int(sample)) * SAMPLE_PS
                    if time_ps <= getattr(epoch, "end_ps", 1 << 62) and value_at(control, time_ps, 2) >> 2 & 1:
                        errors.append(time_ps)
            errors.sort()
            planted += len(errors)
            previous_ps = -1
            for read in reads[element]:
                start_ps = max([previous_ps] + [time_ps for time_ps in clears if time_ps < read.taken_ps])
                low = sum(1 for time_ps in errors if start_ps + PATTERN_MARGIN_PS < time_ps
                          <= read.taken_ps - PATTERN_MARGIN_PS)
                high = sum(1 for time_ps in errors if start_ps - PATTERN_MARGIN_PS < time_ps
                           <= read.taken_ps + PATTERN_MARGIN_PS)
                seen = read.data & 0xFFFF
                if not min(low, 0xFFFF) <= seen <= min(high, 0xFFFF) or read.data >> 16:
                    wrong.append((element, round(read.taken_ps / 1e6, 3), seen, low, high))
                total += seen
                previous_ps = read.taken_ps
        expected = self.expect.get("pattern_errors")
        self.check(not wrong and (expected is None or planted == expected),
                   f"PATTERN_ERRORS of each element equals the model's count of ramp breaks since the previous read "
                   f"({sum(len(items) for items in reads.values())} reads, {total} errors counted, model {planted}"
                   f"{'' if expected is None else f', case {expected}'}, wrong {wrong[:3]})")

    # element mask around each loss
    def check_loss_frames(self):
        """The element is invalid in the header of the frame holding its first invalid sample (LOSS plus its
        alignment delay) and valid in the frame before, when that frame's window was full."""
        align_delay = self.config["align_delay"]
        masks = {}
        for epoch in self.epochs:
            for slot in epoch.frames:
                masks[(epoch.origin, slot.decoded.header.timestamp // 16)] = slot.decoded.header.element_valid
        minimum = self.expect.get("loss_frames")
        for converter, letter in enumerate("AB"):
            checked = []
            wrong = []
            unseen = []
            for epoch in self.epochs:
                if epoch.origin < 0 or epoch.trigger == "continued":
                    continue
                for join, loss in epoch.validity[converter]:
                    if loss is None:
                        continue
                    for element in range(4 * converter, 4 * converter + 4):
                        delay = align_delay[element]
                        frame = (loss + delay) // 16
                        full_before = join + delay <= 16 * (frame - 1) - 112
                        here = masks.get((epoch.origin, frame))
                        before = masks.get((epoch.origin, frame - 1))
                        if here is None or (full_before and before is None):
                            unseen.append((loss, element))
                            continue
                        checked.append((loss, element, frame, full_before))
                        if here >> element & 1 or (full_before and not before >> element & 1):
                            wrong.append((loss, element, frame, here, before))
            if not checked and not unseen and minimum is None:
                continue
            with_before = sum(1 for item in checked if item[3])
            enough = minimum is None or (with_before >= minimum and not unseen)
            self.check(not wrong and enough,
                       f"converter {letter}: element invalid in the frame holding LOSS plus its alignment delay and "
                       f"valid in the frame before ({len(checked)} element losses checked, {with_before} with the "
                       f"frame before, {len(unseen)} not in the output, {len(wrong)} wrong, first {wrong[:2]})")

    # capture constants after power-on
    def check_capture_registers(self):
        expected = self.expect.get("capture_registers")
        if expected is None:
            return
        releases = self.events.get("board_reset_release", [])
        for converter, letter in enumerate("AB"):
            phase, offset = expected[letter]
            value = (phase & 3) | (offset & 0x1F) << 8
            reads = reads_of(self.registers, CAPTURE[converter])
            other = [f"{read.data:#x}" for read in reads if read.data != value]
            unread = [time_ps for number, time_ps in enumerate(releases) if not any(
                time_ps < read.taken_ps < (releases[number + 1] if number + 1 < len(releases) else 1 << 62)
                for read in reads)]
            self.check(bool(reads) and not other and not unread,
                       f"CAPTURE_{letter} reads phase {phase} and offset {offset} after each of {len(releases)} "
                       f"power-ons ({len(reads)} reads, {len(other)} other values {other[:2]}, "
                       f"{len(unread)} power-ons unread)")

    # sample offsets outside the crossing's range
    def check_offset_refusal(self):
        """TRAINING bit 14 is set exactly while the held sample offset is one the crossing cannot serve, and a
        converter never joins on such an offset."""
        resets = self.events.get("board_reset_release", []) + [
            write.taken_ps for write in writes_of(self.registers, RESET) if write.data & (1 << RESET_BITS["array"])]
        served = served_offsets()
        for converter, letter in enumerate("AB"):
            writes = self.with_power_on(writes_of(self.registers, CAPTURE[converter]), IMAGE_CAPTURE[converter])

            def refused(time_ps):
                return (value_at(writes, time_ps, IMAGE_CAPTURE[converter]) >> 8 & 0x1F) not in served

            settle_ps = 100_000
            reads = [read for read in reads_of(self.registers, TRAINING[converter])
                     if not any(0 <= read.taken_ps - time_ps <= settle_ps for time_ps in resets)
                     and not any(0 <= read.taken_ps - write.taken_ps <= settle_ps for write in writes)]
            wrong = [read.taken_ps for read in reads if bool(read.data >> 14 & 1) != refused(read.taken_ps)]
            flagged = sum(1 for read in reads if read.data >> 14 & 1)
            joined = [join for epoch in self.epochs if epoch.origin >= 0 and epoch.trigger != "continued"
                      for join, _ in epoch.validity[converter] if refused(epoch.origin_ps + join * SAMPLE_PS)]
            self.check(bool(reads) and not wrong and not joined,
                       f"TRAINING_{letter} bit 14 set exactly while the held sample offset is outside "
                       f"{served.start} to {served.stop - 1}, and no join on such an offset "
                       f"({len(reads)} reads, {flagged} flagged, {len(wrong)} wrong, first at "
                       f"{[round(time_ps / 1e6, 2) for time_ps in wrong[:3]]} us, joins {joined[:2]})")
        refusals = self.expect.get("offset_refused")
        if refusals is not None:
            for converter, letter in enumerate("AB"):
                flagged = any(read.data >> 14 & 1 for read in reads_of(self.registers, TRAINING[converter]))
                self.check(flagged == bool(refusals.get(letter)),
                           f"TRAINING_{letter} bit 14 {'seen' if refusals.get(letter) else 'never'} set")

    # write edge across the held capture phase
    def check_phase_crossing(self):
        """Where a case names the converters whose write edge crosses the held capture phase, TRAINING bit 13
        and EVENTS bit 10 (A) or 11 (B) show the crossing in the reads after it and in none before it, and
        TRAINING bit 13 is clear again after the next CAPTURE write. Every other converter shows neither."""
        expected = self.expect.get("phase_crossed")
        if expected is None:
            return
        events = reads_of(self.registers, EVENTS)
        clears = writes_of(self.registers, EVENTS)
        settle_ps = 100_000
        for converter, letter in enumerate("AB"):
            bit = 10 + converter
            training = reads_of(self.registers, TRAINING[converter])
            crossed = [read for read in training if read.data >> 13 & 1]
            flagged = [read for read in events if read.data >> bit & 1]
            if not expected.get(letter):
                self.check(not crossed and not flagged,
                           f"converter {letter}: no crossing of the held capture phase shown ({len(crossed)} "
                           f"TRAINING_{letter} and {len(flagged)} EVENTS reads with it)")
                continue
            if not crossed:
                self.check(False, f"converter {letter}: TRAINING_{letter} bit 13 set in a read after the crossing "
                                  f"({len(training)} reads, none with it)")
                continue
            first = crossed[0].taken_ps
            before = max([read.taken_ps for read in training if read.taken_ps < first] + [0])
            releases = [write.taken_ps for write in writes_of(self.registers, CAPTURE[converter])
                        if write.taken_ps > first]
            release = releases[0] if releases else None
            early = [read.taken_ps for read in flagged if read.taken_ps < before]
            after = [read for read in events if read.taken_ps > first + settle_ps and
                     (release is None or read.taken_ps < release) and
                     not any(first < clear.taken_ps < read.taken_ps and clear.data >> bit & 1 for clear in clears)]
            missing = [read.taken_ps for read in after if not read.data >> bit & 1]
            held = [read for read in training if read.taken_ps > first and (release is None or read.taken_ps < release)]
            lost = [read.taken_ps for read in held if not read.data >> 13 & 1]
            cleared = [read for read in training if release is not None and read.taken_ps > release + settle_ps]
            stuck = [read.taken_ps for read in cleared if read.data >> 13 & 1]
            self.check(not early and after and not missing and not lost,
                       f"converter {letter}: crossing of the held capture phase shown from "
                       f"{(before / 1e6):.2f} to {first / 1e6:.2f} us on: TRAINING_{letter} bit 13 set in "
                       f"{len(held) - len(lost)} of {len(held)} reads and EVENTS bit {bit} in "
                       f"{len(after) - len(missing)} of {len(after)} reads until the CAPTURE write, "
                       f"{len(early)} EVENTS reads with it before")
            if release is not None:
                self.check(cleared and not stuck,
                           f"converter {letter}: TRAINING_{letter} bit 13 clear after the CAPTURE write at "
                           f"{release / 1e6:.2f} us ({len(cleared)} reads, {len(stuck)} still set)")

    # accesses right after resets
    def check_resets(self):
        ready = self.events["ready"]
        for write in writes_of(self.registers, RESET):
            domains = [name for name, bit in RESET_BITS.items() if write.data >> bit & 1]
            label = f"{'+'.join(domains)} reset at {write.taken_ps / 1e6:.3f} us"
            after = [register for register in self.registers if register.taken_ps > write.taken_ps][:6]
            marker_writes = [register for register in after if register.kind == "W" and register.address == 0x030]
            marker_reads = [register for register in after if register.kind == "R" and register.address == 0x030]
            if not marker_writes or not marker_reads:
                self.check(False, f"{label}: accesses after the reset were logged")
                continue
            marker = marker_writes[0]
            self.check(marker_reads[0].data == marker.data,
                       f"{label}: write right after the reset read back ({marker_reads[0].data:#x} vs {marker.data:#x})")
            if "array" in domains:
                lows = [item for item in ready if item[1] >= write.taken_cycle and item[2] == 0]
                highs = [item for item in ready if lows and item[1] > lows[0][1] and item[2] == 1]
                if not lows or not highs:
                    self.check(False, f"{label}: register_ready fell and rose")
                    continue
                self.check(marker is after[0] and marker.taken_cycle == highs[0][1]
                           and lows[0][1] <= marker.request_cycle <= highs[0][1],
                           f"{label}: request held through the reset taken in the first ready cycle "
                           f"(taken in cycle {marker.taken_cycle}, ready from {highs[0][1]}, "
                           f"low for {highs[0][1] - lows[0][1]} cycles)")
                before = [register for register in self.registers if register.taken_ps < write.taken_ps]
                # with switching POINTING reads the entry in force, which the switch model checks
                kept = ((OUTPUT_SHIFT, "OUTPUT_SHIFT"),) if self.switching else (
                    (POINTING, "POINTING"), (OUTPUT_SHIFT, "OUTPUT_SHIFT"))
                for address, name in kept:
                    written = [register for register in before if register.kind == "W" and register.address == address]
                    reads = [register for register in after if register.kind == "R" and register.address == address]
                    if written and reads:
                        self.check(reads[0].data == written[-1].data,
                                   f"{label}: {name} kept through the array reset ({reads[0].data:#x})")
            else:
                # the port is held for the two cycles of a switch entry check, also right after a reset
                holds = set(self.events.get("switch_hold", []))
                dropped = [item for item in ready if write.taken_cycle <= item[1] <= write.taken_cycle + 40
                           and item[2] == 0 and item[1] not in holds]
                offsets = [register.taken_cycle - write.taken_cycle for register in after]
                self.check(not dropped and all(register.ok for register in after) and offsets[:2] == [16, 17],
                           f"{label}: register port kept serving across the end of the reset "
                           f"(accesses {offsets} cycles after the reset write)")

    def check_counters(self):
        final = {}
        for address in (SYNC_MISMATCH, FRAMES_LOST):
            reads = reads_of(self.registers, address)
            final[address] = reads[-1].data if reads else None
        self.report.figures["sync_mismatch_count"] = final[SYNC_MISMATCH]
        self.report.figures["frames_lost_count"] = final[FRAMES_LOST]
        expected = len([time_ps for time_ps in self.off_epoch if time_ps < self.registers[-1].taken_ps])
        self.check(final[SYNC_MISMATCH] == expected,
                   f"SYNC_MISMATCH counts the pulses off the epoch (read {final[SYNC_MISMATCH]}, expected {expected})")
        # FRAMES_LOST counts every frame of an epoch's stream that did not leave the pins whole: a gap between
        # two whole frames, whether its slots were cut, sent as zeros, sent idle or not sent. A board reset
        # clears the counter, so only frames after the last one count.
        cleared_ps = max(self.events.get("board_reset_release", [0]))
        lost = []
        for epoch in self.epochs:
            if epoch.frames[0].start_ps < cleared_ps:
                continue
            for before, after in zip(epoch.frames, epoch.frames[1:]):
                first = before.decoded.header.timestamp // 16
                last = after.decoded.header.timestamp // 16
                lost += [before.start_ps + (frame - first) * SLOT_PS for frame in range(first + 1, last)]
        reads = [read for read in reads_of(self.registers, FRAMES_LOST) if read.taken_ps > cleared_ps]
        decided = [(read, sum(1 for due_ps in lost if due_ps < read.taken_ps)) for read in reads
                   if all(abs(due_ps - read.taken_ps) >= FRAMES_LOST_MARGIN_PS for due_ps in lost)]
        wrong = [(round(read.taken_ps / 1e6, 3), read.data, expected) for read, expected in decided
                 if read.data != expected]
        final_decided = bool(reads) and bool(decided) and decided[-1][0] is reads[-1]
        self.report.figures["frames_lost"] = [round(due_ps / 1e6, 3) for due_ps in lost]
        self.report.info(f"{self.name}: FRAMES_LOST {final[FRAMES_LOST]}, {len(lost)} frames lost at the output")
        self.check(final_decided and not wrong,
                   f"FRAMES_LOST equals the frames lost at the output at every read away from a loss "
                   f"(last read {final[FRAMES_LOST]}, {len(lost)} lost, {len(decided)} of {len(reads)} reads "
                   f"decided{'' if final_decided else ', the last read not decided'}, {len(wrong)} wrong, "
                   f"first {wrong[:2]})")


    # accesses through the JTAG tap, in the order of the case's events
    def check_jtag(self):
        planned = [event for event in self.case.get("events", []) if event["op"] == "jtag"]
        done = self.events.get("jtag", [])
        if not planned and not done:
            return
        self.check(len(done) == len(planned), f"every JTAG access ran ({len(done)} of {len(planned)})")
        for event, (start_ps, end_ps, kind, address, data, result, polls) in zip(planned, done):
            finished = result >> 35 & 1
            read_data = result >> 3 & 0xFFFFFFFF
            flags = result & 0x7
            label = f"JTAG {'write' if event.get('write') else 'read'} of {address:#05x} at {start_ps / 1e6:.3f} us"
            if event.get("write"):
                self.check(finished and flags == 0 and kind == "W" and data == event["data"],
                           f"{label} done, not refused or ignored (result {result:#011x}, {polls} polls)")
            else:
                self.check(finished and flags == 0 and kind == "R" and read_data == event["expect"],
                           f"{label} returns {event['expect']:#x} (read {read_data:#x}, flags {flags}, {polls} polls)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--model-shift", action="append", default=[],
                        help="CONVERTER:SAMPLES, feed the model a converter's samples this many samples late")
    parser.add_argument("--tamper-read", action="append", default=[],
                        help="ADDRESS:DELTA, change the last read of a register by this amount")
    parser.add_argument("--tamper-rate", type=float, default=0.0,
                        help="PPM, stretch the time axis of the rate check by this much")
    parser.add_argument("--drop-frame", action="store_true", help="take the middle output slot out")
    parser.add_argument("--tamper-answer", default=None,
                        help="OPCODE:DELTA, change the first data word of the first answer to a host command")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    shift = {}
    for item in args.model_shift:
        converter, samples = item.split(":")
        shift[converter] = int(samples)
    report = Report(args.quiet)
    try:
        tamper = {int(address, 0): int(delta, 0) for address, delta in
                  (item.split(":") for item in args.tamper_read)}
        checker = Checker(args.directory, report, shift, tamper, 1.0 + args.tamper_rate * 1e-6, args.drop_frame)
        if args.tamper_answer:
            opcode, delta = (int(item, 0) for item in args.tamper_answer.split(":"))
            checker.tamper_answer = (opcode, delta)
        checker.run()
    except Exception as error:
        report.check(False, f"checker stopped: {type(error).__name__}: {error}")
        traceback.print_exc()
    print(f"{len(report.lines) - report.failed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
