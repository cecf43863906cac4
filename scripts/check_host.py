#!/usr/bin/env python3
"""Check the host port's side of a top-level run: the frames at the PHY, the command protocol and the data."""

import argparse
import json
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import host_traffic as host  # noqa: E402

SAMPLE_PS = 10000
LATENCY_PS = 2_000_000
GAP_PS = host.GAP_BYTES * host.BYTE_PS
# a frame whose preamble starts this long after a RESET bit 5 write is received whole
RECEIVE_RETURN_PS = 300_000
# weight block request of n words, from the interface's load time figure: the request frame on the wire, the pass
# over the stored frame, the copy into the command FIFO, the execution, the fixed latency of the port and the
# 72-byte response frame
LOAD_FIXED_PS = 680_000
LOAD_TOLERANCE = 0.02


def request_time_ps(words):
    return ((70 + 4 * words) * 8000 + (58 + 4 * words) * 8000 + (words + 3) * 8000 + (words + 3) * 10000
            + LOAD_FIXED_PS + 72 * 8000)


# counter index of each dropped frame kind in HOST_COUNTERS
COUNTER_OF = {"fcs": 1, "runt": 2, "too_long": 3, "destination": 4, "ip_checksum": 5, "port": 6, "overrun": None,
              "magic": 7, "short": 7}
COUNTER_NAMES = ["good", "bad FCS", "runt", "too long", "wrong destination", "bad IPv4 header",
                 "wrong protocol or port", "bad UDP"]
# outcome of each command protocol counterexample on a correct port: the active bank at the end, and the
# results of the delivered messages (None: no response)
TRACE_OUTCOMES = {
    "command_protocol_long_lifetime": dict(bank=1, results={"R1": 0, "R3": 0, "R4": 0, "R2": host.REJECTED}),
    "command_protocol_no_hold_off": dict(bank=1, results={"R1": 0, "R3": 0, "R2": None}),
    "command_protocol_sequence_only": dict(bank=1, results={"R1": 0, "R2": 0}),
    "command_protocol_toggle_activation": dict(bank=1, results={"R1": 0, "R2": (None, host.REPLAYED)}),
    # scope host: the restarted host skipped its wait, so the old session's request is taken as new
    "command_protocol_restart_without_wait": dict(bank=0, results={"R2": 0, "R1": 0}),
}


class Report:
    """Stand-in for the top-level checker's report when this script runs alone."""

    def __init__(self):
        self.lines = []

    def check(self, condition, text):
        verdict = "PASS" if condition else "FAIL"
        self.lines.append(f"{verdict} {text}")
        print(f"{verdict} {text}", flush=True)
        return condition

    def info(self, text):
        print(f"INFO {text}", flush=True)

    @property
    def failed(self):
        return sum(1 for line in self.lines if line.startswith("FAIL"))


def parse_sent(path):
    frames = {}
    settings = None
    phy = {}
    for line in path.read_text().splitlines():
        items = line.split()
        if not items:
            continue
        if items[0] == "queued":
            frames[int(items[1])] = dict(queued=int(items[2]), at=int(items[3]), raw=bytes.fromhex(items[5]))
        elif items[0] == "sent":
            frames[int(items[1])].update(start=int(items[2]), end=int(items[3]))
        elif items[0] == "settings":
            settings = [float(value) for value in items[1:]]
        elif items[0] in ("phy_reset", "phy_reset_release", "clock_start", "host_end"):
            phy.setdefault(items[0], []).append(int(items[1]))
        else:
            raise ValueError(f"unparsed line in the PHY's send log: {line}")
    return frames, settings, phy


def parse_received(path):
    frames = []
    summary = None
    timing = []
    for line in path.read_text().splitlines():
        items = line.split()
        if not items:
            continue
        if items[0] == "received":
            frames.append(dict(index=int(items[1]), start=int(items[2]), end=int(items[3]), gap=int(items[4]),
                               error=int(items[5]), raw=bytes.fromhex(items[6]) if len(items) > 6 else b""))
        elif items[0] == "summary":
            summary = [int(value) for value in items[1:]]
        elif items[0] == "timing":
            timing.append(line)
        else:
            raise ValueError(f"unparsed line in the PHY's receive log: {line}")
    return frames, summary, timing


class HostChecker:
    def __init__(self, directory, report, checker=None, loopback=False):
        self.directory = directory
        self.host_dir = directory / "host"
        self.report = report
        self.checker = checker
        self.loopback = loopback
        self.plan = json.loads((self.host_dir / "plan.json").read_text())
        self.sent, self.settings, self.phy = parse_sent(self.host_dir / "phy_sent.txt")
        self.received, self.summary, self.timing = parse_received(self.host_dir / "phy_received.txt")
        self.log = [json.loads(line) for line in (self.host_dir / "host_log.jsonl").read_text().splitlines()]
        self.resets = self.reset_windows()

    def check(self, condition, text):
        return self.report.check(condition, f"host: {text}")

    def reset_windows(self):
        """Times after which frames of the host port may be cut or dropped: Ethernet resets and the hold-off."""
        hold_off = int(self.plan.get("hold_off_cycles", 4096)) * host.BYTE_PS
        windows = []
        if self.checker is not None:
            for register in self.checker.registers:
                if register.kind == "W" and register.address == host.RESET and register.data & 0x10:
                    windows.append((register.taken_ps, register.taken_ps + hold_off + 4_000_000, "ethernet"))
                if register.kind == "W" and register.address == host.RESET and register.data & 0x20:
                    windows.append((register.taken_ps, register.taken_ps + 400_000, "receive"))
        for entry in self.log:
            if entry["kind"] == "command" and entry["label"] == "reset_write":
                request = self.sent[entry["requests"][0]]
                windows.append((request["start"], request["start"] + hold_off + 4_000_000, "ethernet"))
        return windows

    def near_reset(self, start, end, kinds=("ethernet",)):
        return any(low <= end and start <= high for low, high, kind in self.resets if kind in kinds)

    def run(self):
        self.decoded = {}
        self.check_phy()
        self.check_frames()
        self.check_matching()
        self.check_log()
        self.check_counters()
        self.check_load_time()
        self.check_traces()
        if self.checker is not None:
            self.check_receive_return()
            self.check_activation()
            self.check_word_events()
            self.check_snapshots()
            self.check_power()

    # the receive side after RESET bit 5; the echo request sent at the interface's figure is what is checked
    def check_receive_return(self):
        edges = [(int(time_ps), level == "1") for time_ps, level in self.checker.events.get("receive_in_reset", [])]
        for register in self.checker.registers:
            if register.kind != "W" or register.address != host.RESET or not register.data & 0x20:
                continue
            falls = [time_ps for time_ps, level in edges if not level and time_ps > register.taken_ps]
            back = f"{(falls[0] - register.taken_ps) / 1e3:.0f} ns" if falls else "never"
            self.report.info(f"host: receive_in_reset fell {back} after the RESET bit 5 write at "
                             f"{register.taken_ps / 1e6:.3f} us (frames starting {RECEIVE_RETURN_PS / 1e3:.0f} ns "
                             f"after the write must be received)")

    # the PHY
    def check_phy(self):
        if self.summary is None:
            self.check(False, "the PHY model's summary line is missing")
            return
        count, errors, period_min, period_max, high_min, high_max, left, sent = self.summary
        self.check(errors == 0 and not self.timing,
                   f"transmit data stable 1 ns either side of the PHY's sampling edge ({errors} violations "
                   f"{self.timing[:2]})")
        if count:
            self.check(7990 <= period_min <= period_max <= 8010 and 3500 <= high_min <= high_max <= 4500,
                       f"TXC at 125 MHz ({period_min} to {period_max} ps, high {high_min} to {high_max} ps)")
        self.check(left == 0 and sent == len(self.sent),
                   f"every frame of the host was sent ({sent} of {len(self.sent)}, {left} left in the queue)")
        ppm = self.settings[0] if self.settings else None
        self.report.info(f"PHY receive clock {ppm} ppm, data {self.settings[2] - self.settings[3]:.0f} to "
                         f"{self.settings[2] + self.settings[3]:.0f} ps before each RXC edge" if self.settings else
                         "PHY settings missing")
        if self.checker is not None:
            release = self.phy.get("phy_reset_release", [])
            management = [item for item in self.checker.events.get("phy_management", [])]
            first = min((frame["start"] for frame in self.sent.values() if "start" in frame), default=None)
            self.check(bool(release) and (first is None or release[0] < first) and not management,
                       f"phy_reset_n released ({release[:1]} ps) before the first frame, MDC low and MDIO "
                       f"released throughout ({len(management)} changes)")

    def check_frames(self):
        bad = []
        cut = []
        for frame in self.received:
            body, preamble = host.strip_preamble(frame["raw"])
            fault = None
            if frame["error"]:
                fault = "TX_ER or an unknown level"
            elif body is None or preamble != 7:
                fault = f"preamble of {preamble} bytes or no SFD"
            elif frame["gap"] >= 0 and frame["gap"] < GAP_PS:
                fault = f"gap {frame['gap']} ps"
            elif len(body) > 1522:
                fault = f"{len(body)} bytes"
            decoded = host.decode(body) if body is not None else None
            if fault is None and decoded.fault:
                fault = decoded.fault
            if fault is None and not self.loopback:
                fault = self.addressing(decoded)
            if decoded is not None and decoded.source == host.HOST_MAC and self.loopback:
                continue
            self.decoded[frame["index"]] = decoded
            if fault:
                if self.near_reset(frame["start"], frame["end"]):
                    cut.append((frame["index"], fault))
                else:
                    bad.append((frame["index"], round(frame["start"] / 1e6, 3), fault))
        self.check(not bad, f"every frame from the port has 7 preamble bytes, the SFD, a good FCS, at least 64 bytes, "
                            f"a gap of 12 bytes and correct ARP, IPv4, ICMP and UDP fields ({len(self.received)} "
                            f"frames, {len(bad)} bad, first {bad[:3]}, {len(cut)} cut by a reset {cut[:2]})")

    def addressing(self, frame):
        if frame.source != host.PORT_MAC:
            return f"source MAC {frame.source.hex()}"
        if frame.kind == "arp":
            fields = frame.fields
            if (fields["operation"], fields["sender_mac"], fields["sender_ip"], fields["target_mac"],
                    fields["target_ip"]) != (2, host.PORT_MAC, host.PORT_IP, host.HOST_MAC, host.HOST_IP):
                return "ARP reply fields"
            return None if frame.destination == host.HOST_MAC else "ARP reply destination"
        if frame.destination != host.HOST_MAC:
            return f"destination MAC {frame.destination.hex()}"
        if frame.ip["source"] != host.PORT_IP or frame.ip["destination"] != host.HOST_IP:
            return "IPv4 addresses"
        if frame.kind == "icmp":
            return None if frame.fields["type"] == 0 and frame.fields["code"] == 0 else "ICMP type"
        if frame.kind == "response":
            if frame.udp["source_port"] != host.COMMAND_PORT:
                return f"UDP source port {frame.udp['source_port']}"
            return None
        return f"a {frame.kind} frame from the port"

    # every response answers a request that was sent before it
    def check_matching(self):
        requests = {}
        for identifier, frame in sorted(self.sent.items()):
            decoded = host.decode(frame["raw"])
            frame["decoded"] = decoded
            if decoded.kind == "request" and decoded.fault is None:
                key = (decoded.fields["session"], decoded.fields["sequence"], decoded.fields["opcode"])
                requests.setdefault(key, []).append(frame)
        self.requests = requests
        orphans = []
        wrong_expected = []
        pings = []
        for frame in self.received:
            decoded = self.decoded.get(frame["index"])
            if decoded is None or decoded.fault:
                continue
            if decoded.kind == "response":
                fields = decoded.fields
                key = (fields["session"], fields["sequence"], fields["opcode"])
                earlier = [item for item in requests.get(key, []) if item.get("end", 1 << 62) < frame["start"]]
                if not earlier:
                    orphans.append((frame["index"], key))
                elif fields["result"] in (host.DONE, host.REFUSED, host.REPLAYED) and \
                        fields["expected"] != (fields["sequence"] + 1) & 0xFFFF:
                    wrong_expected.append((frame["index"], fields["sequence"], fields["expected"]))
                elif fields["result"] == host.REJECTED and fields["expected"] == fields["sequence"]:
                    wrong_expected.append((frame["index"], fields["sequence"], fields["expected"]))
            if decoded.kind == "icmp":
                echoes = [item for item in self.sent.values() if item["decoded"].kind == "icmp"
                          and item["decoded"].fields["sequence"] == decoded.fields["sequence"]
                          and item["decoded"].fields["identifier"] == decoded.fields["identifier"]
                          and item["decoded"].fields["data"] == decoded.fields["data"]
                          and item.get("end", 1 << 62) < frame["start"]]
                if not echoes:
                    pings.append(frame["index"])
        self.check(not orphans, f"every response echoes the session, sequence number and opcode of a request sent "
                                f"before it ({len(orphans)} others, first {orphans[:3]})")
        self.check(not wrong_expected, f"expected number is the sequence number plus one in every executed "
                                       f"response ({len(wrong_expected)} wrong, first {wrong_expected[:3]})")
        self.check(not pings, f"every echo reply carries the identifier, sequence number and data of an echo "
                              f"request ({len(pings)} others)")
        late = []
        for low, high, kind in self.resets:
            if kind != "ethernet":
                continue
            # a request that arrived after the reset and in the hold-off must not be answered
            for key, frames in requests.items():
                inside = [item for item in frames if low + 1_000_000 < item.get("end", 0) < high - 4_000_000]
                for item in inside:
                    answered = [frame for frame in self.received if self.decoded.get(frame["index"]) is not None
                                and self.decoded[frame["index"]].kind == "response"
                                and (self.decoded[frame["index"]].fields["session"],
                                     self.decoded[frame["index"]].fields["sequence"],
                                     self.decoded[frame["index"]].fields["opcode"]) == key
                                and item["end"] < frame["start"] < item["end"] + 8_000_000
                                and not any(other["end"] < frame["start"] and other["end"] > item["end"]
                                            for other in frames)]
                    if answered:
                        late.append((key, item["end"]))
        if any(kind == "ethernet" for _, _, kind in self.resets):
            self.check(not late, f"no request reaching the port in the hold-off after an Ethernet reset is answered "
                                 f"({len(late)} answered, first {late[:2]})")

    def response_of(self, entry):
        frame = self.received[entry["received"]] if entry.get("received") is not None else None
        return frame, self.decoded.get(entry["received"]) if frame is not None else None

    # the host's steps against the frames the PHY saw
    def check_log(self):
        wrong = []
        unanswered = []
        for entry in self.log:
            kind = entry["kind"]
            if kind == "command":
                frame, decoded = self.response_of(entry)
                if decoded is None or decoded.fault or decoded.kind != "response":
                    wrong.append((entry["label"], entry["sequence"], "response frame not decodable"))
                    continue
                fields = decoded.fields
                if (fields["session"], fields["sequence"], fields["opcode"]) != (entry["session"], entry["sequence"],
                                                                                 entry["opcode"]):
                    wrong.append((entry["label"], entry["sequence"], "key"))
                    continue
                expect = entry.get("expect") or {}
                result = expect.get("result", host.DONE)
                # a result left open is judged by the switch model
                if result is None:
                    result = fields["result"]
                if fields["result"] != result:
                    wrong.append((entry["label"], entry["sequence"], f"result {fields['result']}, expected {result}"))
                    continue
                if result == host.BAD_REQUEST:
                    if fields["count"]:
                        wrong.append((entry["label"], entry["sequence"], f"{fields['count']} words in a bad request"))
                    continue
                if entry["opcode"] in (host.READ, host.SNAPSHOT_READ, host.POWER_READ) and \
                        fields["count"] != entry["count"]:
                    wrong.append((entry["label"], entry["sequence"], f"{fields['count']} words for {entry['count']}"))
                if entry["opcode"] == host.STATUS and fields["count"] != 14:
                    wrong.append((entry["label"], entry["sequence"], f"status of {fields['count']} words"))
                if entry["opcode"] in (host.WRITE, host.WEIGHTS, host.ACTIVATE, host.SNAPSHOT_ARM, host.CLEAR) and \
                        fields["count"]:
                    wrong.append((entry["label"], entry["sequence"], f"{fields['count']} words in a write response"))
                if entry["opcode"] == host.SCHEDULE and fields["count"] != 1:
                    wrong.append((entry["label"], entry["sequence"], f"schedule answer of {fields['count']} words"))
                if "words" in expect and expect["words"] and decoded.words != expect["words"]:
                    wrong.append((entry["label"], entry["sequence"],
                                  f"words {[hex(word) for word in decoded.words[:4]]}, expected "
                                  f"{[hex(word) for word in expect['words'][:4]]}"))
                if expect.get("first_try") and len(entry["requests"]) != 1:
                    wrong.append((entry["label"], entry["sequence"], f"{len(entry['requests'])} transmissions"))
                if expect.get("nonzero") and not any(decoded.words):
                    wrong.append((entry["label"], entry["sequence"], "zero"))
                if "same_as" in expect:
                    others = [self.words_of(other) for other in self.log if other["kind"] == "command"
                              and other["label"] == expect["same_as"]]
                    if not others or others[0] != decoded.words:
                        wrong.append((entry["label"], entry["sequence"], f"words differ from {expect['same_as']}"))
                for index, mask, value in expect.get("masked", []):
                    if index >= len(decoded.words) or decoded.words[index] & mask != value:
                        wrong.append((entry["label"], entry["sequence"], f"word {index} & {mask:#x} != {value:#x}"))
            elif kind == "spi":
                if entry["status"] is None or entry["status"] >> 31 or entry["status"] & 0xFF != entry["value"]:
                    wrong.append(("spi", entry["address"], f"status {entry['status']}, value {entry['value']:#x}"))
            elif kind == "unanswered":
                unanswered.append((entry["label"], entry["sequence"], len(entry["requests"])))
            elif kind == "arp" and entry["received"] is None:
                unanswered.append(("arp", None, 1))
            elif kind == "ping":
                if (entry["received"] is not None) != (entry["expect"] == "reply"):
                    wrong.append(("ping", entry["sequence"], f"reply {entry['received']}, expected {entry['expect']}"))
            elif kind == "protocol_error":
                wrong.append((entry.get("label"), entry["fields"]["sequence"], f"protocol error {entry['fields']}"))
            elif kind in ("late", "step_skipped", "aborted"):
                wrong.append((kind, None, json.dumps(entry)[:120]))
        commands = sum(1 for entry in self.log if entry["kind"] == "command")
        self.check(commands > 0 and not wrong, f"every command answered with its key, the expected result and data "
                                              f"({commands} commands, {len(wrong)} wrong, first {wrong[:3]})")
        self.check(not unanswered, f"every request answered after retransmission ({len(unanswered)} unanswered, "
                                   f"first {unanswered[:3]})")
        planned = [entry for entry in self.log if entry["kind"] == "step"]
        self.check(bool(planned) and self.log[-1]["kind"] == "end",
                   f"the host ran its {len(self.plan.get('steps', []))} steps to the end "
                   f"({len(planned)} started, last record {self.log[-1]['kind'] if self.log else None})")

    # HOST_COUNTERS from the status responses around the dropped frames
    def check_counters(self):
        bad = [entry for entry in self.log if entry["kind"] == "bad"]
        if not bad:
            return
        statuses = [entry for entry in self.log if entry["kind"] == "command" and entry["opcode"] == host.STATUS]
        # a frame dropped at full receive buffers counts only in HOST_COUNTERS_8, which the status leaves out
        overrun = {entry["request"] for entry in bad if entry["frame"] == "overrun"}
        for kind in COUNTER_OF:
            sent = [entry for entry in bad if entry["frame"] == kind]
            if not sent:
                continue
            time = self.sent[sent[0]["requests"] if "requests" in sent[0] else sent[0]["request"]]["start"]
            before = [entry for entry in statuses if self.sent[entry["requests"][-1]]["start"] < time]
            after = [entry for entry in statuses if self.sent[entry["requests"][-1]]["start"] > time]
            if not before or not after:
                self.check(False, f"HOST_COUNTERS read before and after the {kind} frame")
                continue
            first = self.words_of(before[-1])
            second = self.words_of(after[0])
            if first is None or second is None:
                self.check(False, f"status responses around the {kind} frame decodable")
                continue
            low = self.sent[before[-1]["requests"][-1]]["start"]
            high = self.sent[after[0]["requests"][-1]]["start"]
            between = [frame for identifier, frame in self.sent.items() if low < frame.get("start", 0) < high
                       and frame["raw"][6:12] != host.PORT_MAC and identifier not in overrun]
            expected = [0] * 8
            for frame in between:
                for index in self.category(frame["raw"]):
                    expected[index] += 1
            deltas = [(second[6 + k] - first[6 + k]) & 0xFFFFFFFF for k in range(8)]
            counter = COUNTER_OF[kind]
            # the status request itself is counted good on arrival, before or after its own read
            good_ok = expected[0] <= deltas[0] <= expected[0] + 1
            others = all(deltas[k] == expected[k] for k in range(1, 8))
            if counter is None:
                self.check(others and good_ok, f"{kind} frame dropped without a response and counted in none of the "
                                               f"eight status counters (counter changes {deltas}, expected "
                                               f"{expected} with good up to one more)")
                continue
            self.check(deltas[counter] >= 1 and others and good_ok,
                       f"{kind} frame dropped without a response and counted as {COUNTER_NAMES[counter]} "
                       f"(counter changes {deltas}, expected {expected} with good up to one more)")
        if overrun:
            reads = [entry for entry in self.log if entry["kind"] == "command" and entry["label"] == "overrun_count"]
            counts = [self.words_of(entry) for entry in reads]
            ok = len(counts) >= 2 and None not in counts and counts[-1][0] - counts[0][0] == len(overrun)
            self.check(ok, f"HOST_COUNTERS_8 counts each of the {len(overrun)} frames dropped at full receive buffers "
                           f"exactly (read {[words[0] if words else None for words in counts]})")
        answered = []
        for entry in bad:
            frame = self.sent[entry["request"]]
            decoded = host.decode(frame["raw"], with_fcs=False) if entry["frame"] != "fcs" else None
            fields = decoded.fields if decoded is not None and decoded.kind == "request" else None
            if fields is None:
                continue
            for received in self.decoded.values():
                if received is not None and received.kind == "response" and (
                        received.fields["session"], received.fields["sequence"]) == (fields["session"],
                                                                                    fields["sequence"]):
                    answered.append(entry["frame"])
        self.check(not answered, f"no response to a dropped frame ({answered})")

    def category(self, raw):
        """The HOST_COUNTERS entries that a frame sent by the host counts in: the MAC's verdict, then the
        protocol's drop reason for a good frame."""
        if len(raw) < 64:
            return [2]
        if len(raw) > 1522:
            return [3]
        if host.fcs(raw[:-4]) != raw[-4:]:
            return [1]
        frame = host.decode(raw)
        if frame.destination not in (host.PORT_MAC, host.BROADCAST):
            return [0, 4]
        if frame.kind == "arp":
            return [0]
        if frame.fault and frame.fault.startswith("IPv4"):
            return [0, 5]
        if frame.kind == "udp" and frame.udp["destination_port"] == host.COMMAND_PORT and frame.fault is None:
            return [0, 7]
        if frame.kind == "request" and request_fault(frame):
            return [0, 7]
        if frame.kind not in ("request", "icmp"):
            return [0, 6]
        return [0]

    def words_of(self, entry):
        frame, decoded = self.response_of(entry)
        if decoded is None or decoded.fault:
            return None
        return decoded.words

    def check_load_time(self):
        sizes = [len(request[3]) for request in self.plan.get("weights", {}).get("requests", [])]
        for entry in self.log:
            if entry["kind"] != "load_time":
                continue
            measured = entry["end"] - entry["start"]
            turnaround = entry["turnaround"]
            figure = sum(request_time_ps(words) + turnaround for words in sizes)
            full = figure if sizes and len(sizes) == entry["requests"] else None
            self.report.info(f"weight load of {entry['words']} words in {entry['requests']} requests took "
                             f"{measured / 1e6:.1f} us, {measured / max(entry['requests'], 1) / 1e6:.2f} us per "
                             f"request; the interface's figure is {figure / 1e6:.1f} us with T = "
                             f"{turnaround / 1e6:.1f} us")
            if entry.get("reset_at") is not None or full is None:
                continue
            self.check(abs(measured - full) <= LOAD_TOLERANCE * full and entry["refused"] == 0,
                       f"{entry['words']} weight words in {entry['requests']} requests loaded in "
                       f"{measured / 1e6:.1f} us, within {LOAD_TOLERANCE:.0%} of the interface's figure "
                       f"{full / 1e6:.1f} us ({entry['refused']} refused)")

    def check_traces(self):
        traces = {}
        current = None
        for entry in self.log:
            if entry["kind"] == "trace":
                current = entry["file"]
                traces[current] = dict(scope=entry["scope"], delivered={}, end=None)
            elif entry["kind"] == "trace_deliver" and current:
                traces[current]["delivered"][entry["message"]] = entry
            elif entry["kind"] == "trace_end" and current:
                traces[current]["end"] = entry
        for name, trace in traces.items():
            outcome = TRACE_OUTCOMES.get(name)
            if outcome is None:
                self.check(False, f"{name}: no expected outcome is listed for this counterexample")
                continue
            status = trace["end"]["status"] if trace["end"] else None
            bank = status >> 8 & 1 if status is not None else None
            results = {}
            for message, entry in trace["delivered"].items():
                results[message] = entry["result"]
            wrong = []
            for message, expected in outcome["results"].items():
                allowed = expected if isinstance(expected, tuple) else (expected,)
                if results.get(message, "missing") not in allowed:
                    wrong.append((message, results.get(message, "missing"), expected))
            purpose = "the check holds on a correct port" if trace["scope"] == "port" else \
                "the broken host obligation changes the array on a correct port"
            self.check(bank == outcome["bank"] and not wrong,
                       f"{name} (scope {trace['scope']}): {purpose} (active bank {bank}, expected {outcome['bank']}; "
                       f"results {results}, {len(wrong)} unexpected {wrong[:2]})")

    # bank switch
    def check_activation(self):
        slots = self.checker.slots
        for entry in self.log:
            if entry["kind"] != "command" or entry["opcode"] != host.ACTIVATE or entry["label"] != "activate":
                continue
            bank = entry["address"] & 1
            request_end = self.sent[entry["requests"][0]].get("end", 0)
            answer = entry["answered"][0]
            switched = [slot for slot in slots if slot.start_ps > request_end and slot.decoded.header.bank == bank
                        and not slot.decoded.header.idle]
            if not switched:
                self.check(False, f"bank {bank} used in a frame after its activation")
                continue
            first = switched[0]
            before = [slot for slot in slots if request_end < slot.start_ps < first.start_ps
                      and slot.decoded.header.bank != bank]
            epoch = next((epoch for epoch in reversed(self.checker.epochs) if epoch.origin_ps <= first.start_ps), None)
            sample_ps = epoch.origin_ps + first.decoded.header.timestamp * SAMPLE_PS if epoch else None
            self.check(sample_ps is not None and sample_ps < answer < first.end_ps + LATENCY_PS,
                       f"activation of bank {bank} answered after the boundary of frame "
                       f"{first.decoded.header.timestamp // 16}, the first whose header names bank {bank} "
                       f"(its first sample at {sample_ps / 1e6 if sample_ps else 0:.3f} us, answer at "
                       f"{answer / 1e6:.3f} us, slot end {first.end_ps / 1e6:.3f} us, {len(before)} frames of the "
                       f"old bank after the request)")

    # weight blocks with a clear, a new epoch, an activation or a push placed on one of their words
    def check_word_events(self):
        steps = [step for step in self.plan.get("steps", []) if step["op"] == "weights_block" and step.get("event")]
        if not steps:
            return
        events = self.checker.events
        fired = events.get("word_event", [])
        missed = events.get("word_event_missed", [])
        self.check(len(fired) == len(steps) and not missed,
                   f"every word event found its weight block ({len(fired)} of {len(steps)}, {len(missed)} missed)")
        starts = {cycle for _, cycle in events.get("epoch_start", [])}
        commands = {entry["label"]: entry for entry in self.log
                    if entry["kind"] == "command" and entry["opcode"] == host.WEIGHTS}
        for step, (kind, address, word, header, due) in zip(steps, fired):
            event = step["event"]
            label = step.get("label", "weights_block")
            first, values = host.block_words(step)
            words = [item for item in events.get("host_word", []) if header < item[0] <= header + len(values) + 16]
            # control takes the write, or epoch_start falls, so that the event acts from the word named on; a
            # write that the JTAG hold keeps back is taken after the last word of the block
            if kind == host.WORD_WRITE:
                takes = [register.grant_cycle for register in self.checker.registers
                         if register.kind == "W" and register.address == address and register.grant_cycle >= due
                         and register.taken_cycle >= header]
                take = min(takes) if takes else None
                landed = take is not None and (take == due or all(cycle < take for cycle, _, _, _ in words))
                where = f"taken {take - header if take else None} cycles after the header"
            else:
                landed = due + 2 in starts
                where = f"epoch_start {due + 2 - header} cycles after the header"
            indices = [index for _, _, index, _ in words]
            refusals = [refused for _, _, _, refused in words]
            whole = (indices == list(range(first, first + len(values))) and not any(refusals) and
                     [cycle for cycle, _, _, _ in words] == list(range(words[0][0], words[0][0] + len(values))))
            refused = indices == [first] and refusals == [1]
            expected = step.get("result", host.REFUSED)
            entry = commands.get(label)
            result = entry["result"] if entry else None
            outcome = "written whole" if whole else "refused whole" if refused else \
                f"{len(words) - sum(refusals)} of {len(values)} words written, {sum(refusals)} refused"
            self.check(word == event["word"] and landed and result == expected and
                       (whole if expected == host.DONE else refused),
                       f"{label}: {event['kind']} on word {event['word']} of {len(values)} "
                       f"({where}{'' if landed else ', not as planned'}, first word "
                       f"{words[0][0] - header if words else None} cycles after it): {outcome}, answered {result}, "
                       f"expected "
                       f"{'written whole' if expected == host.DONE else 'refused whole'} with result {expected}")

    def responses(self, label_prefix):
        found = []
        for entry in self.log:
            if entry["kind"] == "command" and entry["label"].startswith(label_prefix):
                frame, decoded = self.response_of(entry)
                if decoded is not None and not decoded.fault:
                    found.append((entry, decoded))
        return found

    # snapshot against the stimulus
    def check_snapshots(self):
        snapshots = [entry for entry in self.log if entry["kind"] == "snapshot"]
        samples = self.checker.samples
        align_delay = self.checker.config["align_delay"]
        for snapshot in snapshots:
            status = snapshot["status"]
            if not status:
                self.check(False, f"snapshot {snapshot['number']} completed")
                continue
            complete = status[0] >> 2 & 1
            first_index = status[1] | (status[2] & 0xFFFF) << 32
            reads = self.responses(f"snapshot_read {snapshot['number']}")
            epoch = next((epoch for epoch in reversed(self.checker.epochs) if epoch.origin >= 0), None)
            wrong = []
            compared = 0
            flags_clear = 0
            for entry, decoded in reads:
                for offset, word in enumerate(decoded.words):
                    address = entry["address"] + offset
                    element = address >> 11
                    for half in range(2):
                        index = first_index + 2 * (address & 0x7FF) + half
                        value = word >> (16 * half) & 0xFFF
                        valid = word >> (16 * half + 15) & 1
                        source = epoch.origin + index - align_delay[element]
                        expected_valid = self.valid(epoch, element // 4, index)
                        expected = int(samples[element, source]) & 0xFFF if expected_valid else 0
                        if word >> (16 * half + 12) & 7:
                            wrong.append((element, index, "unused bits"))
                        if expected_valid is None:
                            continue
                        compared += 1
                        flags_clear += not valid
                        if valid != expected_valid or value != expected:
                            wrong.append((element, index, f"{value:#05x}/{valid}", f"{expected:#05x}/{expected_valid}"))
            if snapshot.get("race") and epoch is not None:
                self.check_race(snapshot, first_index, epoch)
            elif snapshot.get("mode") == 1 and epoch is not None:
                # storing starts at the first multiple of 8 at or after the trigger index, or at once if passed
                trigger = snapshot["index"]
                start = (trigger + 7) // 8 * 8
                trigger_ps = epoch.origin_ps + trigger * SAMPLE_PS
                exact = snapshot["armed"] < trigger_ps
                self.check(first_index == start if exact else first_index >= start,
                           f"snapshot {snapshot['number']}: armed for sample index {trigger} at "
                           f"{snapshot['armed'] / 1e6:.3f} us ({trigger_ps / 1e6:.3f} us), first stored sample "
                           f"{first_index}, expected {'' if exact else 'at least '}{start}")
            self.check(complete and first_index % 8 == 0 and compared and not wrong,
                       f"snapshot {snapshot['number']}: {compared} samples of {len(reads)} reads equal the stimulus "
                       f"at sample index {first_index} for all eight elements ({len(wrong)} wrong, first "
                       f"{wrong[:3]}, {flags_clear} flagged invalid)")

    def check_race(self, snapshot, first_index, epoch):
        """A trigger index inside a read of the previous capture: the capture starts after the read."""
        race = next((entry for entry in self.log if entry["kind"] == "snapshot_race"
                     and entry["number"] == snapshot["number"]), None)
        reads = [entry for entry, _ in self.responses(f"snapshot_read {race['previous']}")
                 if entry.get("first_sent") and entry["first_sent"][1] >= race["read_sent"]] if race else []
        if not reads:
            self.check(False, f"snapshot {snapshot['number']}: no read of capture {race and race['previous']} "
                              f"around its trigger index")
            return
        read = reads[0]
        trigger = snapshot["index"]
        trigger_ps = epoch.origin_ps + trigger * SAMPLE_PS
        first_ps = epoch.origin_ps + first_index * SAMPLE_PS
        start = (trigger + 7) // 8 * 8
        self.check(read["first_sent"][1] < trigger_ps < read["answered"][0],
                   f"snapshot {snapshot['number']}: trigger index {trigger} reached the pins at "
                   f"{trigger_ps / 1e6:.3f} us, between the end of the read request at "
                   f"{read['first_sent'][1] / 1e6:.3f} us and "
                   f"its response at {read['answered'][0] / 1e6:.3f} us")
        self.check(first_index > start and first_ps < read["answered"][0],
                   f"snapshot {snapshot['number']}: capture deferred past the read, first stored sample "
                   f"{first_index} ({first_ps / 1e6:.3f} us), after the trigger's {start} and before the read's "
                   f"response")

    def valid(self, epoch, converter, index):
        """Validity of a converter's sample, None within 4 samples of a loss or join."""
        for join, loss in epoch.validity[converter]:
            if abs(index - join) <= 4 or (loss is not None and abs(index - loss) <= 4):
                return None
        return int(any(join <= index and (loss is None or index < loss) for join, loss in epoch.validity[converter]))

    # power against the model's beams
    def check_power(self):
        reads = self.responses("power")
        if not reads:
            return
        epoch = next((epoch for epoch in reversed(self.checker.epochs) if getattr(epoch, "result", None)), None)
        seen = {}
        for entry, decoded in reads:
            words = decoded.words
            if len(words) == 37 and words[0]:
                seen[words[0]] = words
        checked = []
        wrong = []
        for number, words in sorted(seen.items()):
            first = words[1] | (words[2] & 0xFFFF) << 32
            flags = words[2] >> 16
            frames = words[3]
            integrators = [words[5 + 2 * k] | (words[6 + 2 * k] & 0xFF) << 32 for k in range(16)]
            start = first // 16
            if epoch is None or start + frames > epoch.result.frames:
                wrong.append((number, "frames outside the checked epoch"))
                continue
            expected = [0] * 16
            banks = set()
            pointings = set()
            for frame in range(start, start + frames):
                beam_i, beam_q = epoch.result.beams(frame)
                banks.add(epoch.result.headers[frame].bank)
                pointings.add(tuple(epoch.result.headers[frame].pointing))
                for beam in range(2):
                    for subband in range(8):
                        expected[beam * 8 + subband] += int(beam_i[beam, subband]) ** 2 + int(beam_q[beam, subband]) ** 2
            bank_changed = len(banks) > 1
            pointing_changed = len(pointings) > 1
            if integrators != expected or bool(flags & 1) != bank_changed or \
                    bool(flags >> 1 & 1) != pointing_changed or (words[4] & 1) != epoch.result.headers[start].bank:
                wrong.append((number, first, frames, flags, integrators[:2], expected[:2]))
            checked.append((number, frames, bank_changed, pointing_changed))
        with_change = sum(1 for item in checked if item[2])
        with_pointing = sum(1 for item in checked if item[3])
        need_pointing = self.checker.expect.get("power_pointing_change", False)
        self.check(len(checked) >= 2 and with_change >= 1 and (with_pointing >= 1 or not need_pointing) and not wrong,
                   f"power of {len(checked)} periods equals the sum of I^2 + Q^2 of the model's beams, bank and "
                   f"pointing flags and first bank as the headers ({with_change} with a bank change, {with_pointing} "
                   f"with a pointing change{', at least one named' if need_pointing else ''}, {len(wrong)} wrong, "
                   f"first {wrong[:2]})")


def register_writes(directory, register_class):
    """Writes that took effect through the host port, from every executed response at the PHY, for the top-level
    checker's bank and epoch rules. An activation or resync lands between its request and its response, and the
    response leaves soon after, so it is dated half a microsecond before the response. A replay (result 4) runs
    its activation again and writes CONTROL without the resync request, so it is taken the same way."""
    host_dir = directory / "host"
    if not (host_dir / "phy_received.txt").exists():
        return []
    sent, _, _ = parse_sent(host_dir / "phy_sent.txt")
    received, _, _ = parse_received(host_dir / "phy_received.txt")
    requests = {}
    for frame in sent.values():
        decoded = host.decode(frame["raw"])
        if decoded.kind == "request" and decoded.fault is None:
            fields = decoded.fields
            requests.setdefault((fields["session"], fields["sequence"], fields["opcode"]), []).append((frame, decoded))
    writes = []
    for frame in received:
        body, _ = host.strip_preamble(frame["raw"])
        decoded = host.decode(body) if body is not None else None
        if decoded is None or decoded.fault or decoded.kind != "response" or \
                decoded.fields["result"] not in (host.DONE, host.REPLAYED):
            continue
        replayed = decoded.fields["result"] == host.REPLAYED
        fields = decoded.fields
        candidates = [item for item in requests.get((fields["session"], fields["sequence"], fields["opcode"]), [])
                      if item[0].get("end", 1 << 62) < frame["start"]]
        if not candidates:
            continue
        request = candidates[-1][1]
        time_ps = frame["start"] - 500_000
        if fields["opcode"] == host.ACTIVATE:
            writes.append(register_class("W", time_ps, 0, time_ps, 0, host.ACTIVATE_REGISTER,
                                         request.fields["address"] & 1, True))
        elif fields["opcode"] == host.WRITE:
            for offset, word in enumerate(request.words):
                address = request.fields["address"] + offset
                if address == host.CONTROL and replayed:
                    word &= ~1
                if address in (host.CONTROL, host.ACTIVATE_REGISTER):
                    writes.append(register_class("W", time_ps, 0, time_ps, 0, address, word, True))
    return writes


def request_fault(frame):
    """A request that the port drops or answers as a bad request, by the Interface's rules."""
    fields = frame.fields
    opcode, count, words = fields["opcode"], fields["count"], len(frame.words)
    if fields["magic"] != host.MAGIC or not 1 <= opcode <= 10 or count > host.MAX_WORDS:
        return True
    if opcode == host.SCHEDULE:
        return count % 2 or not 2 <= count <= 32 or fields["address"] >> 8 or words != count
    if opcode == host.CLEAR:
        return count or fields["address"] or words
    if opcode in (host.ACTIVATE, host.STATUS) and count or opcode == host.SNAPSHOT_ARM and count not in (0, 2):
        return True
    return words != (count if opcode in (host.WRITE, host.WEIGHTS, host.SNAPSHOT_ARM) else 0)


def check(checker):
    """Hook for the top-level checker."""
    HostChecker(checker.directory, checker.report, checker).run()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--loopback", action="store_true", help="a run of the PHY model with its directions joined")
    args = parser.parse_args()
    report = Report()
    try:
        HostChecker(args.directory, report, loopback=args.loopback).run()
    except Exception as error:
        report.check(False, f"host checker stopped: {type(error).__name__}: {error}")
    print(f"{len(report.lines) - report.failed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
