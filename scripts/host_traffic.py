#!/usr/bin/env python3
"""Host side of the host port in the top-level testbench: frames, the command protocol and the case scenarios."""

import argparse
import json
import os
import pathlib
import random
import shutil
import struct
import subprocess
import sys
import time
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[1]

# addresses of the interface
PORT_MAC = bytes.fromhex("025542460001")
PORT_IP = bytes([192, 168, 10, 2])
HOST_MAC = bytes.fromhex("02000000000a")
HOST_IP = bytes([192, 168, 10, 1])
OTHER_MAC = bytes.fromhex("025542460099")
BROADCAST = b"\xff" * 6
COMMAND_PORT = 4950
HOST_PORT = 50950
MAGIC = 0x5542
MAX_WORDS = 362

# opcodes and results
READ, WRITE, WEIGHTS, ACTIVATE, SNAPSHOT_ARM, SNAPSHOT_READ, POWER_READ, STATUS, SCHEDULE, CLEAR = range(1, 11)
DONE, REJECTED, REFUSED, BAD_REQUEST, REPLAYED = range(5)

# registers
CONTROL, EVENTS, RESET, REPLAYED_COUNT, ACTIVATE_REGISTER = 0x001, 0x003, 0x004, 0x005, 0x008
PATTERN_ERRORS = 0x028
WEIGHT_ADDRESS, WEIGHT_I, WEIGHT_REFUSED = 0x030, 0x031, 0x033
SNAPSHOT_STATUS, SNAPSHOT_FIRST_LOW = 0x043, 0x044
POWER_FRAMES = 0x048
SPI_COMMAND, SPI_STATUS = 0x060, 0x061
STATUS_REGISTER = 0x002
POINTING_REGISTER = 0x009
# answers that the switch model judges
ANY_RESULT = dict(result=None)
SWITCH_TIME_LOW, SWITCH_TIME_HIGH, SWITCH_SETTING, SWITCH_COMMAND = 0x070, 0x071, 0x072, 0x073
SWITCH_RESULT, SWITCH_STATUS = 0x074, 0x075
RESET_BITS = {"capture_a": 0, "capture_b": 1, "array": 2, "output": 3, "ethernet": 4, "receive": 5}

# testbench script opcodes (tb_top.sv)
OP_WRITE, OP_READ, OP_CYCLES, OP_MARK, OP_WAIT_RESET, OP_WORD_EVENT = 1, 2, 3, 5, 6, 9
# word events of a weight block: a register write taken in its cycle, or a sync pulse
WORD_WRITE, WORD_SYNC = 1, 2

NANOSECOND = 1000
MICROSECOND = 1_000_000
BYTE_PS = 8000
GAP_BYTES = 12
# The data leads the receive clock at the pins by the default RGMII_DELAY (64 taps of 25 ps). This stands for
# the receive clock's network delay that the default assumes, which the ECP5 models leave at zero.
DATA_SKEW_PS = -1600.0


# frames
def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ethernet(destination, source, ethertype, payload, pad=True):
    frame = destination + source + struct.pack(">H", ethertype) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + fcs(frame)


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(source, destination, protocol, payload, identification=0, bad_checksum=False):
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification, 0x4000, 64, protocol, 0,
                         source, destination)
    value = checksum(header) ^ (0x5A5A if bad_checksum else 0)
    return header[:10] + struct.pack(">H", value) + header[12:] + payload


def udp(source_ip, destination_ip, source_port, destination_port, payload):
    length = 8 + len(payload)
    pseudo = source_ip + destination_ip + struct.pack(">BBH", 0, 17, length)
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    value = checksum(pseudo + header + payload) or 0xFFFF
    return header[:6] + struct.pack(">H", value) + payload


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip, target_mac, target_ip)


def icmp_echo(kind, identifier, sequence, data):
    header = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence)
    value = checksum(header + data)
    return header[:2] + struct.pack(">H", value) + header[4:] + data


def request_payload(session, sequence, opcode, address, words=(), count=None):
    count = len(words) if count is None else count
    return struct.pack(">HHHBBIHH", MAGIC, session, sequence, opcode, 0, address & 0xFFFFFFFF, count, 0) + b"".join(
        struct.pack(">I", word & 0xFFFFFFFF) for word in words)


def response_payload(session, sequence, opcode, result, expected, words=()):
    return struct.pack(">HHHBBHH", MAGIC, session, sequence, opcode, result, expected, len(words)) + b"".join(
        struct.pack(">I", word & 0xFFFFFFFF) for word in words)


def command_frame(payload, destination=PORT_MAC, port=COMMAND_PORT, bad_ip=False, source_mac=HOST_MAC,
                  identification=0):
    datagram = udp(HOST_IP, PORT_IP, HOST_PORT, port, payload)
    return ethernet(destination, source_mac, 0x0800, ipv4(HOST_IP, PORT_IP, 17, datagram, identification, bad_ip))


# decoding; every field the interface fixes is checked, and the first fault found is returned
class Decoded:
    def __init__(self, raw):
        self.raw = raw
        self.kind = "unknown"
        self.fault = None
        self.fields = {}


def decode(raw, with_fcs=True):
    """Decode a frame from the destination MAC to the FCS."""
    frame = Decoded(raw)
    frame.destination, frame.source = raw[0:6], raw[6:12]
    if with_fcs:
        if len(raw) < 64:
            frame.fault = f"frame of {len(raw)} bytes with FCS, below 64"
            return frame
        if fcs(raw[:-4]) != raw[-4:]:
            frame.fault = "bad FCS"
            return frame
        body = raw[:-4]
    else:
        body = raw
    if len(body) < 14:
        frame.fault = "shorter than an Ethernet header"
        return frame
    frame.destination, frame.source = body[0:6], body[6:12]
    ethertype = struct.unpack(">H", body[12:14])[0]
    payload = body[14:]
    if ethertype == 0x0806:
        frame.kind = "arp"
        if len(payload) < 28:
            frame.fault = "short ARP"
            return frame
        values = struct.unpack(">HHBBH6s4s6s4s", payload[:28])
        frame.fields = dict(zip(("hardware", "protocol", "hardware_length", "protocol_length", "operation",
                                 "sender_mac", "sender_ip", "target_mac", "target_ip"), values))
        if values[:4] != (1, 0x0800, 6, 4):
            frame.fault = "ARP hardware or protocol fields"
        return frame
    if ethertype != 0x0800:
        frame.fault = f"ethertype {ethertype:#06x}"
        return frame
    if len(payload) < 20:
        frame.fault = "short IPv4 header"
        return frame
    version_ihl, _, total, identification, fragment, ttl, protocol, _, source, destination = struct.unpack(
        ">BBHHHBBH4s4s", payload[:20])
    frame.ip = dict(total=total, identification=identification, fragment=fragment, ttl=ttl, protocol=protocol,
                    source=source, destination=destination)
    if version_ihl != 0x45:
        frame.fault = f"IPv4 version and IHL {version_ihl:#x}"
        return frame
    if checksum(payload[:20]) != 0:
        frame.fault = "IPv4 header checksum"
        return frame
    if total < 20 or total > len(payload) or fragment & 0x3FFF:
        frame.fault = f"IPv4 length {total} of {len(payload)} or fragment {fragment:#x}"
        return frame
    if len(body) > 60 and total != len(payload):
        frame.fault = f"IPv4 length {total} but {len(payload)} bytes follow the Ethernet header"
        return frame
    data = payload[20:total]
    if protocol == 1:
        frame.kind = "icmp"
        if checksum(data) != 0:
            frame.fault = "ICMP checksum"
            return frame
        kind, code, _, identifier, sequence = struct.unpack(">BBHHH", data[:8])
        frame.fields = dict(type=kind, code=code, identifier=identifier, sequence=sequence, data=data[8:])
        return frame
    if protocol != 17:
        frame.fault = f"IP protocol {protocol}"
        return frame
    frame.kind = "udp"
    source_port, destination_port, length, value = struct.unpack(">HHHH", data[:8])
    frame.udp = dict(source_port=source_port, destination_port=destination_port, length=length, checksum=value)
    if length != len(data):
        frame.fault = f"UDP length {length} of {len(data)}"
        return frame
    if value:
        pseudo = source + destination + struct.pack(">BBH", 0, 17, length)
        if checksum(pseudo + data) != 0:
            frame.fault = "UDP checksum"
            return frame
    message = data[8:]
    if len(message) >= 12 and destination_port == HOST_PORT:
        frame.kind = "response"
        magic, session, sequence, opcode, result, expected, count = struct.unpack(">HHHBBHH", message[:12])
        frame.fields = dict(magic=magic, session=session, sequence=sequence, opcode=opcode, result=result,
                            expected=expected, count=count)
        if magic != MAGIC:
            frame.fault = f"magic {magic:#x}"
        elif len(message) != 12 + 4 * count:
            frame.fault = f"{count} words but {len(message) - 12} bytes"
        frame.words = [struct.unpack(">I", message[12 + 4 * k:16 + 4 * k])[0] for k in range((len(message) - 12) // 4)]
    elif len(message) >= 16 and destination_port == COMMAND_PORT:
        frame.kind = "request"
        magic, session, sequence, opcode, _, address, count, _ = struct.unpack(">HHHBBIHH", message[:16])
        frame.fields = dict(magic=magic, session=session, sequence=sequence, opcode=opcode, address=address,
                            count=count)
        frame.words = [struct.unpack(">I", message[16 + 4 * k:20 + 4 * k])[0] for k in range((len(message) - 16) // 4)]
    return frame


# link to the PHY model through two named pipes, in lock-step with the simulation
class Link:
    def __init__(self, directory):
        self.directory = directory
        self.commands = open(directory / "to_phy", "w")
        self.reports = open(directory / "from_phy", "r")
        self.now = 0
        self.trigger_ps = -1
        self.next_id = 0
        self.sent = {}
        self.received = []
        self.inbox = []
        self.groups = {}
        self.closed = False
        self.responder = None

    def send(self, frame, at_ps=None, after_trigger_ps=None):
        identifier = self.next_id
        self.next_id += 1
        if after_trigger_ps is not None:
            self.commands.write(f"after_trigger {identifier} {after_trigger_ps} {frame.hex()}\n")
        else:
            self.commands.write(f"frame {identifier} {max(at_ps or 0, 0)} {frame.hex()}\n")
        self.sent[identifier] = None
        return identifier

    def script(self, lines, at_ps):
        """Register accesses through the testbench's JTAG path, run as one group."""
        identifier = self.next_id
        self.next_id += 1
        self.commands.write(f"script {identifier} {len(lines)} {at_ps}\n")
        for opcode, first, second in lines:
            self.commands.write(f"{opcode} {first & 0xFFFFFFFF:x} {second & 0xFFFFFFFF:x}\n")
        self.groups[identifier] = None
        return identifier

    def wait(self, until_ps):
        """Run the simulation until the time given or the next report. Returns False when it has ended."""
        if self.closed:
            return False
        self.commands.write(f"wait {int(until_ps)} 0\n")
        self.commands.flush()
        while True:
            line = self.reports.readline()
            if not line:
                self.closed = True
                return False
            items = line.split()
            if items[0] == "now":
                self.now = int(items[1])
                self.trigger_ps = int(items[2])
                if self.responder is not None:
                    self.responder(self)
                return True
            if items[0] == "sent":
                self.sent[int(items[1])] = (int(items[2]), int(items[3]))
            elif items[0] == "received":
                entry = dict(index=int(items[1]), start=int(items[2]), end=int(items[3]), gap=int(items[4]),
                             error=int(items[5]), raw=bytes.fromhex(items[6]) if len(items) > 6 else b"")
                self.received.append(entry)
                self.inbox.append(entry)
            elif items[0] == "script_done":
                self.groups[int(items[1])] = [int(items[2])] + [int(value, 16) for value in items[3:]]

    def run_until(self, until_ps):
        while self.now < until_ps and self.wait(until_ps):
            pass

    def finish(self):
        if not self.closed:
            self.commands.write("end 0 0\n")
            self.commands.flush()
            self.closed = True


def strip_preamble(raw):
    """Frame bytes after the SFD; the preamble and SFD are checked by the caller."""
    if len(raw) < 8:
        return None, 0
    count = 0
    while count < len(raw) and raw[count] == 0x55:
        count += 1
    if count >= len(raw) or raw[count] != 0xD5:
        return None, count
    return raw[count + 1:], count


class ProtocolError(Exception):
    pass


class Host:
    def __init__(self, link, log, settings):
        self.link = link
        self.log = log
        self.settings = settings
        self.random = random.Random(settings.get("seed", 1))
        self.session = self.random.randrange(1, 0x10000)
        self.sequence = self.random.randrange(0, 0x10000)
        self.turnaround_ps = int(settings.get("turnaround_us", 1.0) * MICROSECOND)
        self.timeout_ps = int(settings.get("timeout_us", 60.0) * MICROSECOND)
        self.lifetime_ps = int(settings.get("lifetime_us", 5.0) * MICROSECOND)
        self.last_frame_end = 0
        self.identification = 1

    def record(self, kind, **fields):
        self.log.write(json.dumps(dict(kind=kind, **fields)) + "\n")
        self.log.flush()

    def send(self, frame, at_ps=None, **fields):
        at_ps = self.link.now + self.turnaround_ps if at_ps is None else at_ps
        identifier = self.link.send(frame, at_ps)
        return identifier

    def take(self, match, keep_others=False):
        """Remove and return the first received frame in the inbox that ``match`` accepts. The frames before it
        are dropped unless ``keep_others`` is set."""
        for entry in list(self.link.inbox):
            body, _ = strip_preamble(entry["raw"])
            frame = decode(body) if body is not None else Decoded(entry["raw"])
            if body is None:
                frame.fault = "preamble or SFD"
            if frame.fault is None and match(frame):
                self.link.inbox.remove(entry)
                return entry, frame
            if not keep_others:
                self.link.inbox.remove(entry)
                self.record("ignored", received=entry["index"], kind_seen=frame.kind, fault=frame.fault)
        return None, None

    def expect_frame(self, match, deadline_ps, keep_others=False):
        while True:
            entry, frame = self.take(match, keep_others)
            if entry is not None:
                return entry, frame
            if self.link.now >= deadline_ps or not self.link.wait(deadline_ps):
                return None, None

    # protocol: one outstanding request, retransmitted until its own response comes back
    def command(self, opcode, address=0, words=(), count=None, label="", expect=None, retries=None,
                at_ps=None, lose_responses=0, expect_no_response=False):
        retries = self.settings.get("retries", 8) if retries is None else retries
        sequence = self.sequence
        payload = request_payload(self.session, sequence, opcode, address, words, count)
        frame = command_frame(payload, identification=self.next_identification())
        requests = []
        started = None
        for attempt in range(retries + 1):
            identifier = self.send(frame, at_ps if attempt == 0 else None)
            requests.append(identifier)
            deadline = max(self.link.now, at_ps or 0) + self.timeout_ps

            def match(candidate):
                return candidate.kind == "response" and candidate.destination == HOST_MAC

            while True:
                entry, response = self.expect_frame(match, deadline)
                if entry is None:
                    break
                key = (response.fields["session"], response.fields["sequence"])
                if key != (self.session, sequence):
                    self.record("stale", received=entry["index"], key=list(key))
                    continue
                if lose_responses > 0:
                    lose_responses -= 1
                    self.record("lost", received=entry["index"], key=list(key))
                    continue
                if response.fields["opcode"] != opcode or response.fields["result"] == REJECTED:
                    self.record("protocol_error", received=entry["index"], fields=response.fields, label=label)
                    self.new_session()
                    return None
                self.sequence = (sequence + 1) & 0xFFFF
                started = self.link.sent.get(requests[0])
                self.last_exchange = dict(requests=requests, sent=started, answered=[entry["start"], entry["end"]])
                self.record("command", label=label, session=self.session, sequence=sequence, opcode=opcode,
                            address=address, count=len(words) if count is None else count, requests=requests,
                            received=entry["index"], result=response.fields["result"], words=response.words[:8],
                            first_sent=started, answered=[entry["start"], entry["end"]], expect=expect)
                return response
            if expect_no_response and attempt == 0:
                self.record("no_response", label=label, session=self.session, sequence=sequence, opcode=opcode,
                            requests=requests, expect=expect)
                return None
            if self.link.closed:
                break
        self.record("unanswered", label=label, session=self.session, sequence=sequence, opcode=opcode,
                    requests=requests, expect=expect)
        return None

    def next_identification(self):
        self.identification = (self.identification + 1) & 0xFFFF
        return self.identification

    def new_session(self, first_sequence=None):
        previous = self.session
        while self.session == previous:
            self.session = self.random.randrange(1, 0x10000)
        self.sequence = self.random.randrange(0, 0x10000) if first_sequence is None else first_sequence
        self.link.run_until(self.link.now + self.lifetime_ps)
        self.record("session", session=self.session, previous=previous, sequence=self.sequence, at=self.link.now)

    def read(self, address, count=1, **options):
        return self.command(READ, address, count=count, **options)

    def write(self, address, words, **options):
        return self.command(WRITE, address, words, **options)


# scenario steps
class Scenario:
    def __init__(self, host, plan, directory):
        self.host = host
        self.link = host.link
        self.plan = plan
        self.directory = directory
        self.offset_ps = int(plan.get("offset_us", 150.0) * MICROSECOND)
        self.snapshot_index = 0

    def at(self, step):
        if "at_us" in step:
            return self.offset_ps + int(step["at_us"] * MICROSECOND)
        return None

    def run(self):
        for number, step in enumerate(self.plan.get("steps", [])):
            if self.link.closed:
                self.host.record("step_skipped", step=number, op=step["op"], reason="simulation ended")
                continue
            start = self.at(step)
            if start is not None:
                if start < self.link.now:
                    self.host.record("late", step=number, op=step["op"], planned=start, now=self.link.now)
                self.link.run_until(start)
            self.host.record("step", step=number, op=step["op"], at=self.link.now, settings=step)
            # register accesses and resets through the JTAG path while the step's command is in flight
            for lines in step.get("jtag_during", []):
                script = [tuple(line) for line in lines.get("lines", [])]
                if "push" in lines:
                    script += self.push_lines(lines["push"], lines.get("epoch", "current"))
                self.link.script(script, self.link.now + int(lines["delay_us"] * MICROSECOND))
            if "reset" in step:
                self.op_reset(step["reset"])
            getattr(self, "op_" + step["op"])(step)
        self.link.finish()

    def op_wait(self, step):
        self.link.run_until(self.link.now + int(step.get("us", 1.0) * MICROSECOND))

    def op_ready(self, step):
        """The port drops requests in its hold-off after power-on; the host retransmits until answered."""
        self.host.command(STATUS, label="ready", retries=step.get("retries", 40), expect=step.get("expect"))

    def op_arp(self, step):
        frame = ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), PORT_IP))
        identifier = self.host.send(frame)
        entry, reply = self.host.expect_frame(
            lambda candidate: candidate.kind == "arp" and candidate.fields["operation"] == 2,
            self.link.now + self.host.timeout_ps)
        self.host.record("arp", request=identifier, received=entry["index"] if entry else None)

    def op_ping(self, step):
        size = step.get("bytes", 56)
        identifier = step.get("identifier", 0x1234)
        sequence = step.get("sequence", 1)
        data = bytes((index * 7 + sequence) & 0xFF for index in range(size))
        packet = ipv4(HOST_IP, PORT_IP, 1, icmp_echo(8, identifier, sequence, data), self.host.next_identification())
        frame = ethernet(PORT_MAC, HOST_MAC, 0x0800, packet)
        after = step.get("after_trigger_ns")
        if after is not None:
            request = self.link.send(frame, after_trigger_ps=int(after * NANOSECOND))
        else:
            request = self.host.send(frame, self.at(step))
        entry, reply = self.host.expect_frame(
            lambda candidate: candidate.kind == "icmp" and candidate.fields["type"] == 0
            and candidate.fields["sequence"] == sequence, self.link.now + self.host.timeout_ps)
        self.host.record("ping", request=request, received=entry["index"] if entry else None, sequence=sequence,
                         expect=step.get("expect", "reply"))

    def op_bad(self, step):
        """A command that the port must drop, sent with a sequence number the host does not use next."""
        kind = step["kind"]
        payload = request_payload(self.host.session, (self.host.sequence + 0x8000) & 0xFFFF, READ, 0, count=1)
        if kind == "fcs":
            frame = command_frame(payload)
            frame = frame[:-1] + bytes([frame[-1] ^ 0x01])
        elif kind == "runt":
            frame = command_frame(payload)[:40]
            frame = frame + fcs(frame)
        elif kind == "destination":
            frame = command_frame(payload, destination=OTHER_MAC)
        elif kind == "port":
            frame = command_frame(payload, port=COMMAND_PORT + 1)
        elif kind == "ip_checksum":
            frame = command_frame(payload, bad_ip=True)
        elif kind == "too_long":
            body = command_frame(payload)[:-4]
            body += bytes(1600 - 4 - len(body))
            frame = body + fcs(body)
        elif kind == "magic":
            frame = command_frame(struct.pack(">H", MAGIC ^ 0xFFFF) + payload[2:])
        elif kind == "short":
            frame = command_frame(payload[:12])
        else:
            raise ValueError(f"unknown bad frame {kind}")
        identifier = self.host.send(frame)
        self.link.run_until(self.link.now + int(step.get("quiet_us", 20.0) * MICROSECOND))
        self.host.record("bad", frame=kind, request=identifier)

    def op_bad_request(self, step):
        """A request answered with result 3. One that fails the command engine's checks leaves the port's key
        unchanged, so the host sends its next request with the same sequence number; one that fails only the
        executor's checks (``key_taken``) moves the key like any executed command."""
        sequence = self.host.sequence
        words = step.get("words", [])
        self.host.command(step["opcode"], step.get("address", 0), words, count=step.get("count", len(words)),
                          label=step.get("label", "bad_request"), expect=dict(result=BAD_REQUEST, words=[]))
        if not step.get("key_taken"):
            self.host.sequence = sequence

    def op_status(self, step):
        self.host.command(STATUS, label=step.get("label", "status"))

    def op_read(self, step):
        self.host.read(step["address"], step.get("count", 1), label=step.get("label", "read"),
                       expect=step.get("expect"), lose_responses=step.get("lose", 0), retries=step.get("retries"))

    def op_write(self, step):
        self.host.write(step["address"], step["words"], label=step.get("label", "write"),
                        expect=step.get("expect"), lose_responses=step.get("lose", 0), retries=step.get("retries"))

    def op_receive_reset(self, step):
        """A receive domain reset in the middle of a long echo request, whose tail must be ignored and the next
        frame received, then a reset between frames with a frame starting just after it ends."""
        start = self.link.now + self.host.turnaround_ps
        long_data = bytes(range(256)) * 5 + bytes(120)
        frames = []
        for sequence, data in ((101, long_data), (102, bytes(32))):
            packet = ipv4(HOST_IP, PORT_IP, 1, icmp_echo(8, 0x4242, sequence, data), self.host.next_identification())
            frames.append(self.link.send(ethernet(PORT_MAC, HOST_MAC, 0x0800, packet), start))
        self.op_reset(dict(domains=["receive"], delay_us=step.get("delay_us", 5.0) + self.host.turnaround_ps / 1e6))
        self.link.run_until(self.link.now + 30 * MICROSECOND)
        for sequence, identifier, expect in ((101, frames[0], "none"), (102, frames[1], "reply")):
            entry, _ = self.host.expect_frame(lambda candidate, sequence=sequence: candidate.kind == "icmp"
                                              and candidate.fields["sequence"] == sequence, self.link.now,
                                              keep_others=True)
            self.host.record("ping", request=identifier, received=entry["index"] if entry else None,
                             sequence=sequence, expect=expect)
        packet = ipv4(HOST_IP, PORT_IP, 1, icmp_echo(8, 0x4242, 103, bytes(32)), self.host.next_identification())
        delay = int(step.get("after_ns", 300) * NANOSECOND)
        identifier = self.link.send(ethernet(PORT_MAC, HOST_MAC, 0x0800, packet), after_trigger_ps=delay)
        self.op_reset(dict(domains=["receive"], delay_us=2.0))
        self.link.run_until(self.link.now + 30 * MICROSECOND)
        entry, _ = self.host.expect_frame(lambda candidate: candidate.kind == "icmp"
                                          and candidate.fields["sequence"] == 103, self.link.now)
        self.host.record("ping", request=identifier, received=entry["index"] if entry else None, sequence=103,
                         expect="reply", after_trigger_ns=delay / NANOSECOND)

    def op_overrun(self, step):
        """A long echo request holds the head receive buffer while its reply is sent, a short one fills the other
        buffer, and a third sent at the minimum gap behind it finds both full and is dropped."""
        start = self.link.now + self.host.turnaround_ps
        frames = []
        for sequence, size in ((201, 1472), (202, 32), (203, 32)):
            data = bytes((index * 5 + sequence) & 0xFF for index in range(size))
            packet = ipv4(HOST_IP, PORT_IP, 1, icmp_echo(8, 0x4242, sequence, data), self.host.next_identification())
            frames.append(self.link.send(ethernet(PORT_MAC, HOST_MAC, 0x0800, packet), start))
        self.link.run_until(self.link.now + int(step.get("quiet_us", 60.0) * MICROSECOND))
        for sequence, identifier, expect in ((201, frames[0], "reply"), (202, frames[1], "reply"),
                                             (203, frames[2], "none")):
            entry, _ = self.host.expect_frame(lambda candidate, sequence=sequence: candidate.kind == "icmp"
                                              and candidate.fields["sequence"] == sequence, self.link.now,
                                              keep_others=True)
            self.host.record("ping", request=identifier, received=entry["index"] if entry else None,
                             sequence=sequence, expect=expect)
        self.host.record("bad", frame="overrun", request=frames[2])

    def op_jtag(self, step):
        """Register accesses through the testbench's JTAG path, for resets in mid-traffic."""
        lines = [tuple(line) for line in step["lines"]]
        at_ps = self.link.now + int(step.get("delay_us", 0.0) * MICROSECOND)
        self.link.script(lines, at_ps)

    def reset_lines(self, domains, marker):
        bits = sum(1 << RESET_BITS[domain] for domain in domains)
        lines = [(OP_MARK, marker, 0), (OP_WRITE, RESET, bits)]
        if "array" in domains:
            lines += [(OP_WAIT_RESET, 64, 0), (OP_WRITE, WEIGHT_ADDRESS, marker), (OP_READ, WEIGHT_ADDRESS, 0),
                      (OP_READ, 0x009, 0), (OP_READ, 0x00A, 0), (OP_READ, 0x002, 0)]
        else:
            lines += [(OP_CYCLES, 14, 0), (OP_WRITE, WEIGHT_ADDRESS, marker), (OP_READ, 0x002, 0),
                      (OP_READ, WEIGHT_ADDRESS, 0), (OP_READ, 0x009, 0)]
        return lines

    def op_reset(self, step):
        """A domain reset through RESET, ``delay_us`` after the next request leaves the host (or now)."""
        marker = 0x2000 + len(self.link.groups)
        delay = int(step.get("delay_us", 0.0) * MICROSECOND)
        self.link.script(self.reset_lines(step["domains"], marker), self.link.now + delay)
        self.last_reset_ps = self.link.now + delay
        self.host.record("reset", domains=step["domains"], planned=self.link.now + delay)

    def op_load_weights(self, step):
        requests = self.plan["weights"]["requests"]
        reset_at = step.get("reset_at_request")
        started = self.link.now
        refused = 0
        for number, (bank, beam, first, values) in enumerate(requests):
            if reset_at is not None and number == reset_at:
                self.op_reset(dict(domains=step.get("reset_domains", ["ethernet"]), delay_us=step.get("delay_us", 4.0)))
            address = bank << 31 | beam << 30 | first
            response = self.host.command(WEIGHTS, address, values, label="weights",
                                         expect=dict(result=DONE, words=[]))
            if response is None:
                break
            refused += response.fields["result"] == REFUSED
        self.host.record("load_time", requests=len(requests), words=sum(len(item[3]) for item in requests),
                         start=started, end=self.link.now, turnaround=self.host.turnaround_ps, refused=refused,
                         reset_at=reset_at)

    def op_activate(self, step):
        self.host.command(ACTIVATE, step["bank"], label="activate", expect=dict(result=DONE))

    def op_snapshot(self, step):
        mode = step.get("mode", 0)
        words = [] if mode == 0 else [step["index"] & 0xFFFFFFFF, step["index"] >> 32]
        arm = self.host.command(SNAPSHOT_ARM, mode, words, label="snapshot_arm", expect=dict(result=DONE))
        if arm is None:
            return
        arm_answered = self.link.now
        deadline = self.link.now + int(step.get("within_us", 200.0) * MICROSECOND)
        status = None
        while self.link.now < deadline:
            response = self.host.read(SNAPSHOT_STATUS, 3, label="snapshot_status")
            if response is None:
                return
            status = response.words
            if status[0] >> 2 & 1:
                break
            self.link.run_until(self.link.now + int(step.get("poll_us", 5.0) * MICROSECOND))
        ranges = []
        if step.get("read", "all") == "all":
            ranges = [(0, 16384)]
        else:
            per_element = step["read"]["per_element"]
            ranges = [(element << 11 | step["read"].get("from", 0), per_element) for element in range(8)]
        for first, count in ranges:
            for start in range(first, first + count, MAX_WORDS):
                size = min(MAX_WORDS, first + count - start)
                self.host.command(SNAPSHOT_READ, start, count=size, label=f"snapshot_read {self.snapshot_index}")
        after = self.host.read(SNAPSHOT_STATUS, 3, label="snapshot_status_after")
        self.host.record("snapshot", number=self.snapshot_index, status=status,
                         status_after=after.words if after else None, mode=mode, index=step.get("index"),
                         armed=arm_answered)
        if status and mode == 0:
            self.immediate_capture = (self.snapshot_index, status[1] | (status[2] & 0xFFFF) << 32, arm_answered)
        self.snapshot_index += 1

    def op_snapshot_race(self, step):
        """An arm at a trigger index that falls inside a read of the previous capture, then the new capture.

        The index is placed ``lead_us`` after the read request leaves the host, reckoned from the latest
        immediate capture, whose first stored sample reached the pins ``arm_latency_us`` before its arm was
        answered."""
        previous, first, answered = self.immediate_capture
        send_ps = self.link.now + 2 * self.host.turnaround_ps + int(step.get("arm_us", 6.0) * MICROSECOND)
        sample_ps = answered - int(step.get("arm_latency_us", 1.0) * MICROSECOND)
        index = first + (send_ps + int(step.get("lead_us", 2.0) * MICROSECOND) - sample_ps) // 10_000
        arm = self.host.command(SNAPSHOT_ARM, 1, [index & 0xFFFFFFFF, index >> 32], label="snapshot_arm",
                                expect=dict(result=DONE))
        if arm is None:
            return
        arm_answered = self.link.now
        read_at = max(send_ps, self.link.now + self.host.turnaround_ps)
        self.host.command(SNAPSHOT_READ, step.get("from", 1900), count=MAX_WORDS, at_ps=read_at,
                          label=f"snapshot_read {previous}")
        self.host.record("snapshot_race", number=self.snapshot_index, previous=previous, index=index,
                         read_planned=send_ps, read_sent=read_at)
        self.op_snapshot_wait(step, index, arm_answered)

    def op_snapshot_wait(self, step, index, arm_answered):
        deadline = self.link.now + int(step.get("within_us", 200.0) * MICROSECOND)
        status = None
        while self.link.now < deadline:
            response = self.host.read(SNAPSHOT_STATUS, 3, label="snapshot_status")
            if response is None:
                return
            status = response.words
            if status[0] >> 2 & 1:
                break
            self.link.run_until(self.link.now + int(step.get("poll_us", 5.0) * MICROSECOND))
        per_element = step.get("per_element", 32)
        for element in range(8):
            self.host.command(SNAPSHOT_READ, element << 11, count=per_element,
                              label=f"snapshot_read {self.snapshot_index}")
        self.host.record("snapshot", number=self.snapshot_index, status=status, status_after=None, mode=1,
                         index=index, armed=arm_answered, race=True)
        self.snapshot_index += 1

    def op_power(self, step):
        """Power reads until ``periods`` new periods have been read."""
        seen = set()
        deadline = self.link.now + int(step.get("within_us", 200.0) * MICROSECOND)
        while len(seen) < step.get("periods", 2) and self.link.now < deadline:
            response = self.host.command(POWER_READ, 0, count=37, label="power")
            if response is None:
                return
            number = response.words[0] if response.words else 0
            if number and number not in seen:
                seen.add(number)
                if step.get("activate_in_period") is not None and len(seen) == 1:
                    self.host.command(ACTIVATE, step["activate_in_period"], label="activate")
            self.link.run_until(self.link.now + int(step.get("poll_us", 2.0) * MICROSECOND))

    def op_spi(self, step):
        converter = 1 if step.get("converter", "A") == "B" else 0
        for read in (False, True):
            command = converter << 31 | int(read) << 30 | (step["address"] & 0x1FFF) << 16 | (
                0 if read else step["value"] & 0xFF)
            self.host.write(SPI_COMMAND, [command], label="spi_read" if read else "spi_write")
            deadline = self.link.now + int(step.get("within_us", 20.0) * MICROSECOND)
            status = None
            while self.link.now < deadline:
                status = self.host.read(SPI_STATUS, label="spi_status")
                if status is None or not status.words[0] >> 31:
                    break
                self.link.run_until(self.link.now + 1 * MICROSECOND)
        self.host.record("spi", converter=converter, address=step["address"], value=step["value"],
                         status=status.words[0] if status else None)

    def op_restart(self, step):
        """A host restart: new session; ``same`` keeps the last sequence number used (DR-16)."""
        last = (self.host.sequence - 1) & 0xFFFF
        self.host.new_session(last if step.get("first_sequence") == "same" else None)

    def op_replay(self, step):
        """A command whose responses are lost, a port reset, then its retransmission after the hold-off."""
        self.host.command(step["opcode"], step.get("address", 0), step.get("words", []), count=step.get("count"),
                          label=step.get("label", "replay"), lose_responses=1, retries=step.get("retries", 12),
                          expect=dict(result=step.get("result", REPLAYED)))

    def op_reset_write(self, step):
        """RESET bit 4 through the host port: no response, the retransmission after the hold-off is a replay."""
        self.host.write(RESET, [1 << RESET_BITS["ethernet"]], label="reset_write", retries=step.get("retries", 12),
                        expect=dict(result=REPLAYED))

    # switch entries
    def origin_sample(self, step):
        """Sample index of the sync pulse that set the epoch the step's entries belong to: the first pulse, or the
        first after ``origin_after_us``."""
        sync = self.plan.get("sync", {})
        first = int(round(sync.get("first_us", 4.0) * 100))
        period = sync.get("period_samples", 256)
        after = step.get("origin_after_us", self.plan.get("origin_after_us"))
        if after is None:
            return first
        if after == "last_reset":
            after_sample = self.last_reset_ps // 10_000
        else:
            after_sample = (self.offset_ps + int(after * MICROSECOND)) // 10_000
        return first + max(0, -(-(after_sample - first) // period)) * period

    def frame_now(self, step):
        return (self.link.now // 10_000 - self.origin_sample(step)) // 16

    def entries(self, step):
        """Switch entries of a step: a list, or a series with ``count``, ``first_ahead`` and ``spacing``."""
        now = self.frame_now(step)
        specs = step.get("entries", [])
        if isinstance(specs, dict):
            series = specs
            pointings = series.get("pointings", [[40, 88]])
            banks = series.get("banks", [1])
            if "first_after_last" in series:
                last = self.last_entries[-1][0] // 16
                firsts = dict(frame=last + series["first_after_last"])
            else:
                firsts = dict(frames_ahead=series["first_ahead"])
            specs = [{key: value + k * series.get("spacing", 1) for key, value in firsts.items()}
                     | dict(pointing=pointings[k % len(pointings)], bank=banks[k % len(banks)])
                     for k in range(series["count"])]
        entries = []
        for spec in specs:
            if "time" in spec:
                time = spec["time"]
            elif "frame" in spec:
                time = 16 * spec["frame"]
            else:
                time = 16 * (now + spec["frames_ahead"])
            time += spec.get("sample_offset", 0)
            entries.append((time & 0xFFFF_FFFF_FFFF, tuple(spec.get("pointing", [40, 88])), spec.get("bank", 1)))
        self.last_entries = entries
        return entries

    def epoch_named(self, epoch):
        if isinstance(epoch, int):
            return epoch & 0xFF
        response = self.host.read(STATUS_REGISTER, label="epoch_read")
        self.current_epoch = response.words[0] >> 16 & 0xFF if response else 0
        offset = int(epoch.split("current", 1)[1] or 0) if epoch.startswith("current") else 0
        return (self.current_epoch + offset) & 0xFF

    @staticmethod
    def entry_words(entries):
        words = []
        for time, pointing, bank in entries:
            words += [time & 0xFFFFFFFF,
                      (time >> 32 & 0xFFFF) | (pointing[0] & 0x7F) << 16 | (pointing[1] & 0x7F) << 24 | (bank & 1) << 31]
        return words

    def push_lines(self, spec, epoch):
        """A register push through the JTAG path: SWITCH_STATUS, the entry, SWITCH_COMMAND, SWITCH_RESULT and
        SWITCH_STATUS. ``after_last`` places the entry that many frames after the host's latest entry."""
        if "after_last" in spec:
            time = self.last_entries[-1][0] + 16 * spec["after_last"]
        else:
            time = 16 * (self.frame_now(spec) + spec["frames_ahead"])
        pointing = spec.get("pointing", [40, 88])
        epoch = epoch if isinstance(epoch, int) else getattr(self, "current_epoch", 1)
        setting = (pointing[0] & 0x7F) | (pointing[1] & 0x7F) << 8 | (spec.get("bank", 1) & 1) << 15 | (epoch & 0xFF) << 16
        return [(OP_READ, SWITCH_STATUS, 0), (OP_WRITE, SWITCH_TIME_LOW, time & 0xFFFFFFFF),
                (OP_WRITE, SWITCH_TIME_HIGH, time >> 32 & 0xFFFF), (OP_WRITE, SWITCH_SETTING, setting),
                (OP_WRITE, SWITCH_COMMAND, 1), (OP_READ, SWITCH_RESULT, 0), (OP_READ, SWITCH_STATUS, 0)]

    def op_schedule(self, step):
        """Schedule switch (opcode 0x09); ``expect`` may name ``accepted`` and ``reason`` as well as the result."""
        epoch = self.epoch_named(step.get("epoch", "current"))
        entries = self.entries(step)
        expect = dict(step.get("expect", {}))
        if "accepted" in expect or "reason" in expect:
            expect["words"] = [expect.pop("accepted", len(entries)) | expect.pop("reason", 0) << 8]
        expect.setdefault("result", DONE)
        self.host.command(SCHEDULE, epoch | step.get("address_bits", 0), self.entry_words(entries),
                          label=step.get("label", "schedule"), expect=expect, lose_responses=step.get("lose", 0),
                          retries=step.get("retries"))

    def op_weights_block(self, step):
        """One weight block request of random values. The case's tables hold them only when the step expects the
        block written (result 0). ``event`` places a clear, a new epoch, an activation or a switch push on one of
        its words through the testbench."""
        first, words = block_words(step)
        address = step["bank"] << 31 | step.get("beam", 0) << 30 | first
        event = step.get("event")
        if event:
            self.link.script(self.word_event_lines(event), self.link.now)
        self.host.command(WEIGHTS, address, words, label=step.get("label", "weights_block"),
                          expect=dict(result=step.get("result", REFUSED), words=[]))

    def word_event_lines(self, event):
        """Script lines of a word event. A clear, an activation or a push is a register write that control takes
        in the cycle before the word named; a flush is a resync request and a sync pulse on the sample that starts
        the new epoch two cycles before it."""
        word = event["word"]
        kind = event["kind"]
        if kind == "flush":
            return [(OP_WORD_EVENT, WORD_SYNC << 30 | word, self.plan.get("control", 2) | 1)]
        if kind == "clear":
            return [(OP_WORD_EVENT, WORD_WRITE << 30 | SWITCH_COMMAND << 16 | word, 2)]
        if kind == "activate":
            return [(OP_WORD_EVENT, WORD_WRITE << 30 | ACTIVATE_REGISTER << 16 | word, event["bank"])]
        if kind == "push":
            entry = self.push_lines(dict(frames_ahead=event.get("frames_ahead", 400), bank=event["bank"],
                                         pointing=event.get("pointing", [40, 88])), "current")
            return entry[1:4] + [(OP_WORD_EVENT, WORD_WRITE << 30 | SWITCH_COMMAND << 16 | word, 1)] + entry[5:]
        raise ValueError(f"unknown word event {kind}")

    def op_clear(self, step):
        self.host.command(CLEAR, 0, label=step.get("label", "clear"), expect=dict(result=step.get("result", DONE)),
                          lose_responses=step.get("lose", 0), retries=step.get("retries"))

    def probe(self, step, delay_ps, first_ahead):
        """A schedule whose response is dropped, a host port reset ``delay_ps`` after the step began, then through
        the JTAG path the queue depth and a push behind the schedule's entries, and the retransmission. Returns
        the entries the first attempt had queued."""
        begin = self.link.now
        epoch = getattr(self, "current_epoch", 1)
        count = step.get("count", 3)
        entries = self.entries(dict(entries=dict(count=count, first_ahead=first_ahead, spacing=step.get("spacing", 2),
                                                 pointings=step.get("pointings", [[30, 31], [32, 33], [34, 35]]),
                                                 banks=step.get("banks", [1]))))
        self.op_reset(dict(domains=["ethernet"], delay_us=delay_ps / MICROSECOND))
        group = self.link.script(self.push_lines(dict(after_last=2, pointing=[77, 78], bank=1), epoch),
                                 begin + delay_ps + int(step.get("push_after_us", 6.0) * MICROSECOND))
        self.host.command(SCHEDULE, epoch, self.entry_words(entries), label="schedule_probe", lose_responses=1,
                          retries=step.get("retries", 4), expect=dict(result=step.get("result_any", None)))
        done = self.link.groups.get(group)
        depth = done[1] & 0x1F if done else None
        self.host.record("schedule_probe", delay=delay_ps, queued_before_push=depth, group=group)
        self.host.command(CLEAR, 0, label="clear_after_probe", expect=dict(result=DONE))
        return depth

    def op_schedule_reset_sweep(self, step):
        """Host port resets after each entry of a schedule: the cut is searched between the end of the request and
        its response, measured first on a command without a reset."""
        self.epoch_named("current")
        first_ahead = step.get("first_ahead", 400)
        count = step.get("count", 3)
        entries = self.entries(dict(entries=dict(count=count, first_ahead=first_ahead, spacing=step.get("spacing", 2))))
        begin = self.link.now
        self.host.command(SCHEDULE, self.current_epoch, self.entry_words(entries), label="schedule_calibration",
                          expect=dict(result=DONE, words=[count]))
        exchange = self.host.last_exchange
        self.host.command(CLEAR, 0, label="clear_after_calibration", expect=dict(result=DONE))
        low = exchange["sent"][1] - begin
        high = exchange["answered"][0] - begin + int(step.get("past_answer_us", 2.0) * MICROSECOND)
        self.host.record("schedule_calibration", request_end=low, answer=high)
        seen = {}
        probes = 0

        def measure(delay):
            nonlocal probes
            probes += 1
            depth = self.probe(step, delay, first_ahead)
            seen[delay] = depth
            return depth

        spans = [(low, measure(low), high, measure(high))]
        while spans and probes < step.get("probes", 14):
            start, done_start, end, done_end = spans.pop(0)
            if done_start is None or done_end is None or done_end - done_start <= 1 or end - start < 10_000:
                continue
            middle = (start + end) // 2 // 1000 * 1000
            done_middle = measure(middle)
            spans += [(start, done_start, middle, done_middle), (middle, done_middle, end, done_end)]
        self.host.record("schedule_sweep", seen=sorted(seen.items()), count=count)

    def op_trace(self, step):
        run_trace(self, ROOT / "tests" / "cases" / "host" / f"{step['file']}.txt", step)

    def op_switch_trace(self, step):
        for name in step["files"]:
            run_switch_trace(self, ROOT / "tests" / "cases" / "host" / f"{name}.txt", step)


def run_trace(scenario, path, step):
    """A counterexample of the command protocol model, with the testbench as host and network."""
    host = scenario.host
    link = scenario.link
    lines = [line.split() for line in path.read_text().splitlines() if line and not line.startswith("#")]
    scope = next((items[1] for items in lines if items[0] == "scope"), "port")
    sessions = {}
    messages = {}
    reset_at = None
    hold_off = int(scenario.plan.get("hold_off_cycles", 4096)) * BYTE_PS
    host.record("trace", file=path.stem, scope=scope)
    for items in lines:
        event = items[0]
        arguments = dict(item.split("=", 1) for item in items[1:] if "=" in item)
        flags = [item for item in items[1:] if "=" not in item]
        if event == "send":
            session = sessions.setdefault(arguments["session"], host.random.randrange(1, 0x10000))
            sequence = int(arguments["sequence"])
            bank = int(arguments.get("bank", 0))
            opcode = ACTIVATE if arguments["opcode"] == "Activate" else WRITE
            payload = request_payload(session, sequence, opcode, bank)
            messages[items[1]] = dict(frame=command_frame(payload, identification=host.next_identification()),
                                      session=session, sequence=sequence, opcode=opcode, bank=bank)
        elif event == "duplicate":
            original = arguments["of"]
            if original in messages:
                messages[items[1]] = dict(messages[original])
        elif event == "deliver":
            message = messages[items[1]]
            if reset_at is not None and "sent_before_reset" not in flags:
                # a request sent after the reset reaches the port after its hold-off
                link.run_until(max(link.now, reset_at + hold_off + 5 * MICROSECOND))
            identifier = host.send(message["frame"])
            entry, response = host.expect_frame(
                lambda candidate: candidate.kind == "response"
                and (candidate.fields["session"], candidate.fields["sequence"]) == (message["session"],
                                                                                  message["sequence"]),
                link.now + host.timeout_ps)
            lost = arguments.get("response") == "lost"
            host.record("trace_deliver", message=items[1], request=identifier, session=message["session"],
                        sequence=message["sequence"], opcode=message["opcode"], bank=message["bank"],
                        received=entry["index"] if entry else None,
                        result=response.fields["result"] if response else None, lost=lost,
                        before_reset="sent_before_reset" in flags, scope=scope)
            if response is not None and not lost:
                messages[arguments["response"]] = dict(response=response.fields)
        elif event == "port_reset":
            scenario.op_reset(dict(domains=["ethernet"]))
            reset_at = link.now
            # the duplicate sent before the reset reaches the port inside the hold-off
            link.run_until(link.now + int(step.get("reset_wait_us", 2.0) * MICROSECOND))
        elif event == "host_restart":
            sessions[arguments["session"]] = host.random.randrange(1, 0x10000)
            host.record("trace_restart", session=sessions[arguments["session"]])
        elif event in ("lose", "expire", "receive"):
            host.record("trace_" + event, message=items[1])
    # the port's state afterwards: the active bank read through the status command, in a session of its own
    link.run_until(link.now + int(step.get("settle_us", 40.0) * MICROSECOND))
    host.new_session()
    response = host.command(STATUS, label="trace_status", retries=12)
    host.record("trace_end", file=path.stem, scope=scope, status=response.words[0] if response else None)


def run_switch_trace(scenario, path, step):
    """A counterexample of the beam switching model in kind: frames count from a base far enough ahead for the
    host's latency, a cut command loses its response and is retransmitted after the resets and syncs that the
    trace places before its answer, and a sync before an answer comes ahead of the command."""
    host = scenario.host
    link = scenario.link
    events = []
    for line in path.read_text().splitlines():
        items = line.split()
        if items and not line.startswith("#") and items[0] not in ("model", "mutant", "violation", "scope", "end"):
            events.append((items[0], dict(item.split("=", 1) for item in items[1:] if "=" in item)))
    pointings = [tuple(pointing) for pointing in step.get("pointings", [[40, 88], [41, 87]])]
    timing = dict(origin_after_us="last_reset") if getattr(scenario, "last_reset_ps", None) is not None else {}
    epoch = scenario.epoch_named("current")
    base = scenario.frame_now(timing) + step.get("frames_ahead", 400)
    passed_ps = link.now
    host.record("switch_trace", file=path.stem, base=base, epoch=epoch)

    def resync(delay_ps, value=None):
        if value is None:
            value = control_value()
        link.script([(OP_WRITE, CONTROL, value)], link.now + delay_ps)
        scenario.last_reset_ps = link.now + delay_ps

    def control_value():
        response = host.read(CONTROL, label="trace_control")
        return (response.words[0] & 6 if response else 2) | 1

    number = 0
    while number < len(events):
        kind, arguments = events[number]
        number += 1
        if kind == "port_reset" or kind == "array_reset":
            domains = ["ethernet"] if kind == "port_reset" else ["array"]
            if number < len(events) and {kind, events[number][0]} == {"port_reset", "array_reset"}:
                domains = ["array", "ethernet"]
                number += 1
            scenario.op_reset(dict(domains=domains))
            link.run_until(link.now + int(step.get("reset_wait_us", 6.0) * MICROSECOND))
            continue
        if kind == "sync":
            resync(0)
            link.run_until(link.now + int(step.get("sync_wait_us", 6.0) * MICROSECOND))
            continue
        if kind != "command":
            continue

        # the command's span, up to its answer, the next command or the end
        span = []
        while number < len(events) and events[number][0] not in ("command", "answer"):
            span.append(events[number][0])
            number += 1
        number += number < len(events) and events[number][0] == "answer"
        opcode = arguments["opcode"]
        named = epoch if arguments.get("epoch") != "stale" else (epoch - 1) & 0xFF
        if "sync" in span and "retransmit" not in span:
            resync(0)
            link.run_until(link.now + int(step.get("sync_wait_us", 6.0) * MICROSECOND))
            span.remove("sync")
        if opcode == "Schedule":
            frames = [int(frame) for frame in arguments["frames"].split(",")]
            settings = [int(setting) for setting in arguments["settings"].split(",")]
            entries = [(16 * (base + frame), pointings[setting], setting) for frame, setting in zip(frames, settings)]
            frames_left = base + max(frames) + 2 - scenario.frame_now(timing)
            passed_ps = max(passed_ps, link.now + frames_left * 16 * 10_000)
            if "retransmit" in span:
                # the cut is placed after the lost response, with the host port reset so that the
                # retransmission is executed again instead of answered from the port's cache
                domains = ["ethernet"] + (["array"] if "array_reset" in span else [])
                delay_ps = int(step.get("cut_us", 5.0) * MICROSECOND)
                value = control_value() if "sync" in span else None
                scenario.op_reset(dict(domains=domains, delay_us=delay_ps / MICROSECOND))
                if value is not None:
                    resync(delay_ps + 4 * MICROSECOND, value)
                host.command(SCHEDULE, named, scenario.entry_words(entries), label=f"trace_schedule {path.stem}",
                             expect=ANY_RESULT, lose_responses=1, retries=step.get("retries", 4))
            else:
                host.command(SCHEDULE, named, scenario.entry_words(entries), label=f"trace_schedule {path.stem}",
                             expect=ANY_RESULT)
        elif opcode == "ClearQueue":
            host.command(CLEAR, 0, label=f"trace_clear {path.stem}", expect=ANY_RESULT)
        elif opcode == "Activate":
            host.command(ACTIVATE, int(arguments["bank"]), label=f"trace_activate {path.stem}",
                         expect=ANY_RESULT)
        elif opcode == "PointingWrite":
            pointing = pointings[int(arguments["pointing"])]
            host.write(POINTING_REGISTER, [pointing[0] | pointing[1] << 8], label=f"trace_pointing {path.stem}",
                       expect=ANY_RESULT)
        elif opcode == "WeightWrite":
            bank = int(arguments["bank"])
            pointing = pointings[bank][0]
            host.command(WEIGHTS, bank << 31 | pointing << 3, [0x1ABCD], label=f"trace_weights {path.stem}",
                         expect=ANY_RESULT)
        else:
            raise ValueError(f"{path.name}: no replay of opcode {opcode}")

    # the entries are left to reach their frames, then the queue is emptied for the next trace
    link.run_until(max(passed_ps, link.now) + int(step.get("settle_us", 4.0) * MICROSECOND))
    host.command(CLEAR, 0, label=f"trace_end {path.stem}", expect=ANY_RESULT)
    host.record("switch_trace_end", file=path.stem)


# plan written at case generation
def weight_requests(bank, table_i, table_q, words):
    """Weight block requests for one bank: ``all`` covers both beams, otherwise the pointings named."""
    requests = []
    for beam in range(2):
        block = []
        for word in range(16384):
            element, part, pointing, subband = word >> 11, word >> 10 & 1, word >> 3 & 0x7F, word & 7
            table = table_q if part else table_i
            block.append(int(table[bank, beam, pointing, subband, element]) & 0x1FFFF)
        if words == "all":
            for first in range(0, 16384, MAX_WORDS):
                requests.append((bank, beam, first, block[first:first + MAX_WORDS]))
        else:
            pointing = words[beam]
            for element in range(8):
                for part in range(2):
                    first = element << 11 | part << 10 | pointing << 3
                    requests.append((bank, beam, first, block[first:first + 8]))
    return requests


def block_words(step):
    """First word and data words of a weights_block step."""
    generator = random.Random(step.get("seed", 99))
    words = [generator.randrange(0, 1 << 17) for _ in range(step.get("words", 8))]
    first = step.get("element", 0) << 11 | step.get("part", 0) << 10 | step["pointing"] << 3
    return first, words


def prepare(case, directory, table_i, table_q):
    """Fill the weights that the host loads into the model's tables and write the host's files."""
    settings = case.get("host")
    host_dir = directory / "host"
    if not settings:
        # a host folder left by an earlier version of the case would be checked as this run's
        if host_dir.exists():
            shutil.rmtree(host_dir)
        return None
    import numpy as np
    sys.path.insert(0, str(ROOT / "refmodel"))
    import ussuri_model as model
    host_dir.mkdir(parents=True, exist_ok=True)
    for stale in host_dir.iterdir():
        stale.unlink()
    plan = dict(settings, offset_us=case.get("offset_us", 150.0), sync=case.get("sync", {}))
    loaded = settings.get("weights")
    if loaded:
        bank = loaded["bank"]
        random_i, random_q = model.random_weights(loaded.get("seed", 5), loaded.get("amplitude", 8192))
        table_i[bank] = 0
        table_q[bank] = 0
        words = loaded.get("words", "all")
        if words == "all":
            table_i[bank] = random_i[bank]
            table_q[bank] = random_q[bank]
        else:
            for beam in range(2):
                table_i[bank, beam, words[beam]] = random_i[bank, beam, words[beam]]
                table_q[bank, beam, words[beam]] = random_q[bank, beam, words[beam]]
        plan["weights"] = dict(loaded, requests=weight_requests(bank, table_i, table_q, words))
    # a block expected to be written whole lands in the model's table, after the load
    for step in settings.get("steps", []):
        if step["op"] == "weights_block" and step.get("result", REFUSED) == DONE:
            first, words = block_words(step)
            for offset, value in enumerate(words):
                index = first + offset
                element, part, pointing, subband = index >> 11, index >> 10 & 1, index >> 3 & 0x7F, index & 7
                table = table_q if part else table_i
                table[step["bank"], step.get("beam", 0), pointing, subband, element] = value - (value >> 16 << 17)
    config = case.get("config", {})
    plan["control"] = (2 if config.get("dc_enable", True) else 0) | (4 if config.get("pattern_check", False) else 0)
    (host_dir / "plan.json").write_text(json.dumps(plan))
    phy = settings.get("phy", {})
    rng = np.random.Generator(np.random.PCG64(case.get("seed", 1)))
    figures = [phy.get("ppm", 100.0), phy.get("start_phase_ps", float(rng.uniform(0, 8000))),
               phy.get("data_lead_ps", 2000.0), phy.get("lead_swing_ps", 800.0),
               phy.get("lead_period_us", 37.0) * 1e6, phy.get("startup_us", 1.0) * 1e6,
               phy.get("sample_delay_ps", 2000.0), phy.get("data_skew_ps", DATA_SKEW_PS)]
    (host_dir / "phy.cfg").write_text(" ".join(f"{value}" for value in figures) + "\n")
    return host_dir


def open_pipes(host_dir):
    for name in ("to_phy", "from_phy"):
        path = host_dir / name
        if path.exists():
            path.unlink()
        os.mkfifo(path)


def run_host(host_dir):
    plan = json.loads((host_dir / "plan.json").read_text())
    with open(host_dir / "host_log.jsonl", "w") as log:
        link = Link(host_dir)
        host = Host(link, log, plan)
        scenario = Scenario(host, plan, host_dir)
        try:
            scenario.run()
        except BrokenPipeError:
            host.record("aborted", reason="the simulation closed its pipe")
        finally:
            try:
                link.finish()
            except BrokenPipeError:
                pass
        host.record("end", now=link.now)


# stand-in for the host port, for the self-test of the PHY model, the host and the checker
class FakePort:
    def __init__(self):
        self.registers = {0x000: 0x55424630, WEIGHT_I: 0}
        self.counters = [0] * 8
        self.key = None
        self.cache = None
        self.bank = 0

    def __call__(self, link):
        for entry in list(link.inbox):
            body, _ = strip_preamble(entry["raw"])
            if body is None or body[6:12] != HOST_MAC:
                continue
            link.inbox.remove(entry)
            reply = self.receive(body)
            if reply is not None:
                link.send(reply, link.now + 500 * NANOSECOND)

    def receive(self, raw):
        if len(raw) < 64:
            self.counters[2] += 1
            return None
        if fcs(raw[:-4]) != raw[-4:]:
            self.counters[1] += 1
            return None
        self.counters[0] += 1
        frame = decode(raw)
        if frame.kind == "arp" and frame.fields["target_ip"] == PORT_IP:
            return ethernet(frame.source, PORT_MAC, 0x0806, arp(2, PORT_MAC, PORT_IP, frame.source, frame.fields["sender_ip"]))
        if frame.destination != PORT_MAC:
            self.counters[4] += 1
            return None
        if frame.fault and frame.fault.startswith("IPv4"):
            self.counters[5] += 1
            return None
        if frame.kind == "icmp":
            fields = frame.fields
            packet = ipv4(PORT_IP, HOST_IP, 1, icmp_echo(0, fields["identifier"], fields["sequence"], fields["data"]))
            return ethernet(HOST_MAC, PORT_MAC, 0x0800, packet)
        if frame.kind != "request":
            self.counters[6] += 1
            return None
        fields = frame.fields
        key = (fields["session"], fields["sequence"])
        if self.key is not None and key == self.key:
            payload = self.cache
        elif self.key is not None and key[0] == self.key[0] and key[1] != (self.key[1] + 1) & 0xFFFF:
            payload = response_payload(key[0], key[1], fields["opcode"], REJECTED, (self.key[1] + 1) & 0xFFFF)
        else:
            words = self.execute(fields, frame.words)
            payload = response_payload(key[0], key[1], fields["opcode"], DONE, (key[1] + 1) & 0xFFFF, words)
            self.key = key
            self.cache = payload
        datagram = udp(PORT_IP, HOST_IP, COMMAND_PORT, HOST_PORT, payload)
        return ethernet(HOST_MAC, PORT_MAC, 0x0800, ipv4(PORT_IP, HOST_IP, 17, datagram))

    def execute(self, fields, words):
        opcode, address, count = fields["opcode"], fields["address"], fields["count"]
        if opcode == READ:
            return [self.registers.get(address + k, 0) for k in range(count)]
        if opcode == WRITE:
            for k, word in enumerate(words):
                self.registers[address + k] = word
        if opcode == ACTIVATE:
            self.bank = address & 1
        if opcode == STATUS:
            return [self.bank << 8, 0, 0, 0, 0, 0] + self.counters
        return []


SELFTEST_PLAN = {
    "turnaround_us": 1.0, "timeout_us": 30.0, "offset_us": 0.0, "seed": 3,
    "steps": [
        {"op": "ready", "at_us": 2.0}, {"op": "arp"}, {"op": "ping", "bytes": 1000},
        {"op": "read", "address": 0, "expect": {"words": [0x55424630]}},
        {"op": "write", "address": WEIGHT_I, "words": [0x1A5A5]},
        {"op": "read", "address": WEIGHT_I, "expect": {"words": [0x1A5A5]}},
        {"op": "status"}, {"op": "bad", "kind": "fcs"}, {"op": "status"}, {"op": "bad", "kind": "runt"},
        {"op": "status"}, {"op": "bad", "kind": "destination"}, {"op": "status"},
        {"op": "bad", "kind": "ip_checksum"}, {"op": "status"}, {"op": "bad", "kind": "port"}, {"op": "status"},
        {"op": "read", "address": 0, "count": 362}, {"op": "restart", "first_sequence": "same"},
        {"op": "write", "address": WEIGHT_I, "words": [0x00777]},
        {"op": "read", "address": WEIGHT_I, "expect": {"words": [0x00777]}},
    ],
}


def plant(source, target, fault):
    """Copy a finished run and corrupt one response at the PHY: its FCS, its sequence number or a data word."""
    import shutil
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("to_phy", "from_phy"))
    path = target / "host" / "phy_received.txt"
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        items = line.split()
        if items[0] != "received":
            continue
        raw = bytes.fromhex(items[6])
        body, _ = strip_preamble(raw)
        frame = decode(body)
        if frame.kind != "response" or frame.source != PORT_MAC or frame.fields["opcode"] != READ:
            continue
        fields = frame.fields
        words = list(frame.words)
        sequence = fields["sequence"]
        if fault == "fcs":
            body = body[:-1] + bytes([body[-1] ^ 0x80])
        else:
            if fault == "sequence":
                sequence = (sequence + 1) & 0xFFFF
            elif fault == "data":
                words[0] ^= 0x100
            payload = response_payload(fields["session"], sequence, fields["opcode"], fields["result"],
                                       fields["expected"], words)
            datagram = udp(PORT_IP, HOST_IP, COMMAND_PORT, HOST_PORT, payload)
            body = ethernet(HOST_MAC, PORT_MAC, 0x0800, ipv4(PORT_IP, HOST_IP, 17, datagram))
        items[6] = (raw[:8] + body).hex()
        lines[number] = " ".join(items)
        break
    path.write_text("\n".join(lines) + "\n")


def selftest(directory):
    """Loopback of the PHY model with a Python port: the host and the checker must agree, and the checker must
    reject each planted fault."""
    results = []
    built = subprocess.run(["make", "-C", str(ROOT / "tb"), "phy-loopback", "JOBS=4"], capture_output=True, text=True)
    if built.returncode != 0:
        return [("FAIL", f"PHY model loopback build ({built.stderr[-300:]})")]
    host_dir = directory / "host"
    host_dir.mkdir(parents=True, exist_ok=True)
    for stale in host_dir.iterdir():
        stale.unlink()
    (host_dir / "plan.json").write_text(json.dumps(SELFTEST_PLAN))
    (host_dir / "phy.cfg").write_text("-100.0 3100.0 2000.0 800.0 7000000.0 1000000.0 0.0 0.0\n")
    open_pipes(host_dir)
    binary = ROOT / "build" / "sim" / "loopback" / "Vrgmii_phy_loopback"
    started = time.time()
    with open(host_dir / "sim.log", "w") as log:
        simulation = subprocess.Popen([str(binary), f"+host_dir={host_dir}", "+run_ps=2000000000"], stdout=log,
                                      stderr=subprocess.STDOUT)
        plan = SELFTEST_PLAN
        with open(host_dir / "host_log.jsonl", "w") as host_log:
            link = Link(host_dir)
            link.responder = FakePort()
            host = Host(link, host_log, plan)
            Scenario(host, plan, host_dir).run()
            host.record("end", now=link.now)
        simulation.wait(timeout=600)
    results.append(("PASS" if simulation.returncode == 0 else "FAIL",
                    f"PHY model loopback ran ({time.time() - started:.0f} s, exit {simulation.returncode})"))
    checker = [sys.executable, str(ROOT / "scripts" / "check_host.py"), str(directory), "--loopback"]
    clean = subprocess.run(checker, capture_output=True, text=True)
    (directory / "check.log").write_text(clean.stdout + clean.stderr)
    failed = [line for line in clean.stdout.splitlines() if line.startswith("FAIL")]
    results.append(("PASS" if clean.returncode == 0 else "FAIL",
                    f"host checker accepts the loopback with the Python port ({clean.stdout.splitlines()[-1]}"
                    f"{'; ' + failed[0] if failed else ''})"))
    for fault in ("fcs", "sequence", "data"):
        target = directory.parent / f"{directory.name}_{fault}"
        plant(directory, target, fault)
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_host.py"), str(target), "--loopback"],
                             capture_output=True, text=True)
        (target / "check.log").write_text(run.stdout + run.stderr)
        failures = [line[5:] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        crashed = any("checker stopped" in line for line in failures)
        results.append(("PASS" if run.returncode == 1 and failures and not crashed else "FAIL",
                        f"host checker rejects a response with a planted {fault} fault "
                        f"({failures[0][:110] if failures else 'not caught'})"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("host_dir", type=pathlib.Path, nargs="?",
                        help="the case's host folder, with plan.json and the pipes")
    parser.add_argument("--selftest", action="store_true", help="PHY model loopback and checker self-test")
    args = parser.parse_args()
    if args.selftest:
        results = selftest(ROOT / "build" / "sim" / "host_selftest")
        for verdict, text in results:
            print(f"{verdict} {text}")
        passed = sum(1 for verdict, _ in results if verdict == "PASS")
        print(f"{passed} passed, {len(results) - passed} failed")
        return 0 if passed == len(results) else 1
    run_host(args.host_dir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
