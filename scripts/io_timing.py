#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "ECLK", "SCLK", "WCK", "JTCK"}


class TimingError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*)/(\w+)$", text)
    if not match:
        raise TimingError(f"sdf pin '{text}' has no port")
    return unescape(match.group(1)), match.group(2)


def span(triples):
    values = [float(value) for triple in triples for value in triple.split(":") if value]
    if not values:
        raise TimingError(f"sdf delay {triples} holds no figure")
    return min(values), max(values)


# routed delays, with the smallest and the largest figure of every triple

def read_sdf(path):
    interconnect = collections.defaultdict(list)
    arcs = collections.defaultdict(list)
    checks = collections.defaultdict(list)
    instance = None
    line = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INTERCONNECT "):
                match = re.match(r"^\(INTERCONNECT (\S+) (\S+) \(([\d.:]+)\) \(([\d.:]+)\)\)$", line)
                if not match:
                    raise TimingError(f"{path}:{number}: unparsed line '{line}'")
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                interconnect[source].append((sink, span(match.group(3, 4))))
            elif line.startswith("(INSTANCE"):
                instance = unescape(re.match(r"^\(INSTANCE ?(.*)\)$", line).group(1))
            elif line.startswith("(IOPATH "):
                match = re.match(r"^\(IOPATH (\w+) (\w+) \(([\d.:]+)\) \(([\d.:]+)\)\)$", line)
                if not match:
                    raise TimingError(f"{path}:{number}: unparsed line '{line}'")
                arcs[instance].append((match.group(1), match.group(2), span(match.group(3, 4))))
            elif line.startswith("(SETUPHOLD "):
                match = re.match(r"^\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) "
                                 r"\(([\d.:]+)\) \(([\d.:]+)\)\)$", line)
                if not match:
                    raise TimingError(f"{path}:{number}: unparsed line '{line}'")
                checks[instance].append((match.group(1), match.group(3), match.group(2),
                                         span([match.group(4)])[1], span([match.group(5)])[1]))
    if not interconnect or line != ")":
        raise TimingError(f"{path} is empty or cut short")
    return interconnect, arcs, checks


def read_routed(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise TimingError(f"{path} must hold exactly one module")
    top = next(iter(modules.values()))
    if "route" not in top.get("settings", {}):
        raise TimingError(f"{path} is not a routed design")
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    return top["cells"], names


class Paths:
    def __init__(self, cells, names, interconnect, arcs, checks):
        self.cells = cells
        self.names = names
        self.fanout = interconnect
        self.fanin = collections.defaultdict(list)
        for source, sinks in interconnect.items():
            for sink, delay in sinks:
                self.fanin[sink].append((source, delay))
        self.checked = {}
        cell_clocks = collections.defaultdict(set)
        for cell, cell_checks in checks.items():
            for data, clock, edge, setup, hold in cell_checks:
                self.checked[(cell, data)] = (clock, edge, setup, hold)
                cell_clocks[cell].add(clock)
        self.forward = collections.defaultdict(list)
        self.backward = collections.defaultdict(list)
        self.launch = {}
        for cell, cell_arcs in arcs.items():
            clocks = CLOCK_PORTS | cell_clocks[cell]
            for start, end, delay in cell_arcs:
                if start in clocks:
                    self.launch[(cell, end)] = (start, delay)
                else:
                    self.forward[(cell, start)].append(((cell, end), delay))
                    self.backward[(cell, end)].append(((cell, start), delay))

    def clock_net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return "-"
        return self.names.get(bits[0], "-").replace("$glbnet$", "")

    # pad to every timing check reached through logic, smallest and largest delay
    def endpoints(self, start, delay):
        found = {}
        seen = {}
        stack = [(start, delay)]
        while stack:
            pin, (low, high) = stack.pop()
            for sink, (wire_low, wire_high) in self.fanout.get(pin, []):
                reach = (low + wire_low, high + wire_high)
                # a pin is followed again only when it is reached earlier or later than before
                previous = seen.get(sink)
                if previous and previous[0] <= reach[0] and previous[1] >= reach[1]:
                    continue
                seen[sink] = (min(previous[0], reach[0]), max(previous[1], reach[1])) if previous else reach
                if sink in self.checked:
                    found[sink] = seen[sink]
                for output, (arc_low, arc_high) in self.forward.get(sink, []):
                    stack.append((output, (seen[sink][0] + arc_low, seen[sink][1] + arc_high)))
        return found

    # every launching register back to the pad, smallest and largest delay
    def startpoints(self, end, delay):
        found = {}
        seen = {}
        stack = [(end, delay)]
        while stack:
            pin, (low, high) = stack.pop()
            for source, (wire_low, wire_high) in self.fanin.get(pin, []):
                reach = (low + wire_low, high + wire_high)
                previous = seen.get(source)
                if previous and previous[0] <= reach[0] and previous[1] >= reach[1]:
                    continue
                seen[source] = (min(previous[0], reach[0]), max(previous[1], reach[1])) if previous else reach
                reach = seen[source]
                if source in self.launch:
                    clock_port, (arc_low, arc_high) = self.launch[source]
                    total = (reach[0] + arc_low, reach[1] + arc_high)
                    previous = found.get(source, (float("inf"), 0.0, clock_port))
                    found[source] = (min(previous[0], total[0]), max(previous[1], total[1]), clock_port)
                for origin, (arc_low, arc_high) in self.backward.get(source, []):
                    stack.append((origin, (reach[0] + arc_low, reach[1] + arc_high)))
        return found


def io_logic_mode(cells, pad):
    logic = cells.get(f"{pad}$IOL")
    if logic is None:
        return None
    parameters = logic.get("parameters", {})
    mode = parameters.get("MODE", "-")
    for key in ("IDDRXN.MODE", "ODDRXN.MODE"):
        if parameters.get(key, "NONE") != "NONE":
            mode = parameters[key]
    return f"{logic['type']} {mode}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr")
    parser.add_argument("--sdf", required=True, help="delays written by nextpnr for the same routing")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells, names = read_routed(args.routed)
        interconnect, arcs, checks = read_sdf(args.sdf)
        paths = Paths(cells, names, interconnect, arcs, checks)
        pads = {name: cell.get("attributes", {}).get("LOC", "-") for name, cell in cells.items()
                if cell["type"] == "TRELLIS_IO"}
        if not pads:
            raise TimingError("the routed netlist has no I/O cell")
        rows = []
        for pad, site in sorted(pads.items()):
            port = pad.replace("$tr_io", "")
            mode = io_logic_mode(cells, pad)

            # registers in the I/O logic cell take the pad on a dedicated path
            if mode is not None:
                rows.append([port, site, mode, f"{pad}$IOL", "-", "0.000", "0.000"])
                continue

            # a pad read by fabric: the pad to every timing check it reaches
            for (sink, data), (low, high) in sorted(paths.endpoints((pad, "O"), (0.0, 0.0)).items()):
                clock, edge, _, _ = paths.checked[(sink, data)]
                rows.append([port, site, "fabric in", f"{sink}/{data}",
                             f"{edge} {paths.clock_net(sink, clock)}", f"{low / 1000:.3f}", f"{high / 1000:.3f}"])

            # a pad driven or enabled by fabric: every launching register to the pad
            for pin, kind in (("I", "fabric out"), ("T", "fabric enable")):
                for (source, output), (low, high, clock) in sorted(paths.startpoints((pad, pin), (0.0, 0.0)).items()):
                    rows.append([port, site, kind, f"{source}/{output}", paths.clock_net(source, clock),
                                 f"{low / 1000:.3f}", f"{high / 1000:.3f}"])
            if not any(row[0] == port for row in rows):
                rows.append([port, site, "clock or constant", "-", "-", "-", "-"])

        # the JTAG port's cell talks to fabric flops like a pad
        for name, cell in sorted(cells.items()):
            if cell["type"] != "JTAGG":
                continue
            for pin, direction in sorted(cell.get("port_directions", {}).items()):
                if direction == "output" and pin != "JTCK":
                    for (sink, data), (low, high) in sorted(paths.endpoints((name, pin), (0.0, 0.0)).items()):
                        clock, edge, _, _ = paths.checked[(sink, data)]
                        rows.append([f"{name}/{pin}", "-", "JTAG in", f"{sink}/{data}",
                                     f"{edge} {paths.clock_net(sink, clock)}", f"{low / 1000:.3f}", f"{high / 1000:.3f}"])
                elif direction == "input":
                    for (source, output), (low, high, clock) in sorted(paths.startpoints((name, pin), (0.0, 0.0)).items()):
                        rows.append([f"{name}/{pin}", "-", "JTAG out", f"{source}/{output}",
                                     paths.clock_net(source, clock), f"{low / 1000:.3f}", f"{high / 1000:.3f}"])
    except (OSError, ValueError, KeyError, TimingError) as error:
        print(f"io_timing: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("\t".join(["port", "site", "path", "register", "clock", "min_ns", "max_ns"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"io_timing: {len(rows)} pin paths of {len(pads)} pads written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
