#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}
CLOCK_TYPES = {"CLKDIVF", "ECLKSYNCB", "EHXPLLL", "DCCA", "TRELLIS_ECLKBUF"}
CLOCK_OUTPUTS = ("CDIVX", "ECLKO", "CLKO", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
COLUMNS = ["kind", "source_clock", "source_edge", "destination_clock", "destination_edge",
           "launch", "launch_port", "launch_names", "capture", "capture_port", "capture_names",
           "clock_to_output_ns", "logic_ns", "routing_ns", "setup_ns", "delay_ns", "nets"]
EXTREME_COLUMNS = ["kind", "source_clock", "source_edge", "destination_clock", "destination_edge",
                   "launch", "launch_port", "launch_names", "capture", "capture_port", "capture_names",
                   "minimum_ns", "maximum_ns", "hold_ns", "setup_ns"]


class NetlistError(Exception):
    pass


def clock_name(net):
    # a clock taken straight from its pin keeps the I/O buffer's suffix in nextpnr's names
    return re.sub(r"\$TRELLIS_IO_IN$", "", net.replace("$glbnet$", ""))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"^(.*)/(\w+)$", text)
    if not match:
        raise NetlistError(f"sdf pin '{text}' has no port")
    return unescape(match.group(1)), match.group(2)


def worst(triples):
    values = []
    for triple in triples:
        values.extend(float(value) for value in triple.split(":") if value)
    return max(values)


def best(triples):
    values = []
    for triple in triples:
        values.extend(float(value) for value in triple.split(":") if value)
    return min(values)


def read_sdf(path):
    interconnect = {}
    arcs = collections.defaultdict(list)
    checks = collections.defaultdict(dict)
    instances = set()
    instance = None
    line = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INTERCONNECT "):
                match = re.match(r"^\(INTERCONNECT (\S+) (\S+) \(([\d.:]+)\) \(([\d.:]+)\)\)$", line)
                if not match:
                    raise NetlistError(f"{path}:{number}: unparsed line '{line}'")
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                interconnect[(source, sink)] = (best(match.group(3, 4)), worst(match.group(3, 4)))
            elif line.startswith("(INSTANCE"):
                match = re.match(r"^\(INSTANCE ?(.*)\)$", line)
                instance = unescape(match.group(1))
                instances.add(instance)
            elif line.startswith("(IOPATH "):
                match = re.match(r"^\(IOPATH (\w+) (\w+) \(([\d.:]+)\) \(([\d.:]+)\)\)$", line)
                if not match:
                    raise NetlistError(f"{path}:{number}: unparsed line '{line}'")
                arcs[instance].append((match.group(1), match.group(2),
                                       best(match.group(3, 4)), worst(match.group(3, 4))))
            elif line.startswith("(SETUPHOLD "):
                match = re.match(r"^\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) "
                                 r"\(([\d.:]+)\) \(([\d.:]+)\)\)$", line)
                if not match:
                    raise NetlistError(f"{path}:{number}: unparsed line '{line}'")
                data, edge, clock = match.group(1, 2, 3)
                setup, hold = worst([match.group(4)]), worst([match.group(5)])
                previous = checks[instance].get(data)
                if previous and (previous[0], previous[1]) != (clock, edge):
                    raise NetlistError(f"{instance}.{data} is checked against two clocks")
                if previous:
                    setup, hold = max(setup, previous[2]), max(hold, previous[3])
                checks[instance][data] = (clock, edge, setup, hold)
            elif line.startswith(("(SETUP ", "(HOLD ", "(RECOVERY", "(REMOVAL", "(WIDTH", "(PERIOD")):
                raise NetlistError(f"{path}:{number}: timing check not handled '{line}'")
    if not interconnect or line != ")":
        raise NetlistError(f"{path} is empty or cut short")
    return interconnect, arcs, checks, instances


def read_routed(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise NetlistError(f"{path} must hold exactly one module")
    top = next(iter(modules.values()))
    settings = top.get("settings", {})
    if "route" not in settings:
        raise NetlistError(f"{path} is not a routed design")
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    return top["cells"], names


def identities(path):
    with open(path) as handle:
        design = json.load(handle)
    top = None
    for module in design["modules"].values():
        if module.get("attributes", {}).get("top"):
            top = module
    if top is None:
        raise NetlistError(f"{path} has no top module")

    # names made up by the synthesis tool end in a cell type and a port
    kinds = sorted({cell["type"] for cell in top["cells"].values() if re.match(r"^[A-Z][A-Z0-9_]+$", cell["type"])})
    generated = re.compile(r"_(" + "|".join(kinds) + r")_")
    aliases = collections.defaultdict(list)
    for name, net in top["netnames"].items():
        if generated.search(name):
            continue
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append(f"{name}[{index}]" if width > 1 else name)

    result = {}
    for name, cell in top["cells"].items():
        names = set()
        if cell["type"] == "TRELLIS_FF":
            names.update(aliases.get(cell["connections"]["Q"][0], []))
        for source in cell.get("attributes", {}).get("src", "").split("|"):
            match = re.match(r"^(?:.*/)?([\w.-]+\.s?vh?):", source)
            if match and "share/yosys" not in source:
                names.add(match.group(1))
        result[name] = sorted(names)
    return result


class Design:
    def __init__(self, cells, names, interconnect, arcs, checks, registers):
        self.cells = cells
        self.names = names
        self.arcs = arcs
        self.checks = checks
        self.registers = registers
        self.fanout = collections.defaultdict(list)
        self.fanin = {}
        for (source, sink), delay in interconnect.items():
            self.fanout[source].append((sink, delay))
            self.fanin[sink] = (source, delay)
        self.comb_out = collections.defaultdict(list)
        self.comb_in = collections.defaultdict(list)
        self.launches = []
        for cell, cell_arcs in arcs.items():
            if cell not in cells:
                raise NetlistError(f"sdf instance {cell} is not in the routed netlist")
            clocks = CLOCK_PORTS | {check[0] for check in checks[cell].values()}
            for start, end, shortest, longest in cell_arcs:
                delay = (shortest, longest)
                if start in clocks:
                    self.launches.append(((cell, end), start, delay))
                else:
                    self.comb_out[(cell, start)].append(((cell, end), delay))
                    self.comb_in[(cell, end)].append(((cell, start), delay))

    def check_clocks(self):
        clock_nets = set()
        timed = set()
        for (cell, _), port, _ in self.launches:
            clock_nets.add(self.net(cell, port))
            timed.add((cell, port))
        for cell, checks in self.checks.items():
            for clock, *_ in checks.values():
                clock_nets.add(self.net(cell, clock))
                timed.add((cell, clock))
        clock_nets.discard(None)
        for name, cell in self.cells.items():
            if cell["type"] in CLOCK_TYPES:
                continue
            for port, direction in cell.get("port_directions", {}).items():
                if not self.clock_used(name, port):
                    continue
                if direction == "input" and self.net(name, port) in clock_nets and (name, port) not in timed:
                    if not any(arc[0] == port for arc in self.arcs.get(name, [])):
                        raise NetlistError(f"{name}.{port} takes a clock but has no timing arc in the sdf")

    def clock_used(self, cell, port):
        # The two multipliers of a DSP slice share its clocks, so the packer wires a clock to both; a
        # multiplier takes the clock only where one of its register settings names that port.
        if self.cells[cell]["type"] != "MULT18X18D" or not re.match(r"^CLK[0-3]$", port):
            return True
        parameters = self.cells[cell].get("parameters", {})
        return any(key.startswith("REG_") and key.endswith("_CLK") and value == port
                   for key, value in parameters.items())

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return self.names.get(bits[0])

    def clock(self, cell, port):
        net = self.net(cell, port)
        if net is None:
            raise NetlistError(f"clock port {cell}.{port} is not connected")
        return clock_name(net)

    def edge(self, cell, port):
        for clock, edge, *_ in self.checks[cell].values():
            if clock == port:
                return edge
        inverted = self.cells[cell]["parameters"].get(port + "MUX", port) == "INV"
        return "negedge" if inverted else "posedge"

    def label(self, cell):
        names = self.registers.get(cell, self.registers.get(cell.split("$")[0], []))
        return ";".join([cell] + [name for name in names if name != cell])

    def captures(self):
        result = {}
        for cell, checks in self.checks.items():
            for data, (clock, edge, setup, hold) in checks.items():
                result[(cell, data)] = ("path", self.clock(cell, clock), edge, setup, hold)
        for sink in self.fanin:
            cell, port = sink
            kind = self.cells[cell]["type"]
            if sink in result or sink in self.comb_out or kind not in CLOCK_TYPES:
                continue
            if port in ("CLKI", "ECLKI", "CLKFB"):
                continue
            driven = [self.net(cell, output) for output in CLOCK_OUTPUTS if self.net(cell, output)]
            if not driven:
                raise NetlistError(f"{cell} drives no clock")
            result[sink] = ("untimed", clock_name(driven[0]), "-", 0.0, 0.0)
        return result

    def reach(self, captures):
        reached = collections.defaultdict(set)
        work = collections.deque()
        for pin, (_, clock, *_) in captures.items():
            reached[pin].add(clock)
            work.append(pin)
        while work:
            pin = work.popleft()
            sources = []
            if pin in self.fanin:
                sources.append(self.fanin[pin][0])
            sources.extend(source for source, _ in self.comb_in.get(pin, []))
            for source in sources:
                if not reached[pin] <= reached[source]:
                    reached[source] |= reached[pin]
                    work.append(source)
        return reached

    def successors(self, pin):
        for sink, delay in self.fanout.get(pin, []):
            yield sink, delay, "routing"
        for end, delay in self.comb_out.get(pin, []):
            yield end, delay, "logic"

    def trace(self, start, clock, reached, captures):
        foreign = lambda pin: bool(reached.get(pin, set()) - {clock})
        order = []
        state = {start: 0}
        stack = [(start, iter(list(self.successors(start))))]
        while stack:
            pin, children = stack[-1]
            advanced = False
            for child, _, _ in children:
                if not foreign(child):
                    continue
                if state.get(child) == 0:
                    raise NetlistError(f"combinational loop through {child[0]}.{child[1]}")
                if child not in state:
                    state[child] = 0
                    stack.append((child, iter(list(self.successors(child)))))
                    advanced = True
                    break
            if not advanced:
                state[pin] = 1
                order.append(pin)
                stack.pop()
        arrival = {start: (0.0, 0.0, None, None)}
        earliest = {start: 0.0}
        for pin in reversed(order):
            if pin not in arrival:
                continue
            routing, logic, _, _ = arrival[pin]
            for child, (shortest, delay), kind in self.successors(pin):
                if child not in state:
                    continue
                candidate = (routing + delay, logic) if kind == "routing" else (routing, logic + delay)
                if child not in arrival or sum(candidate) > sum(arrival[child][:2]):
                    arrival[child] = (candidate[0], candidate[1], pin, kind)
                earliest[child] = min(earliest.get(child, float("inf")), earliest[pin] + shortest)
        result = []
        for pin, (routing, logic, _, _) in arrival.items():
            if pin in captures and captures[pin][1] != clock:
                nets = []
                cursor = pin
                while arrival[cursor][2] is not None:
                    previous, kind = arrival[cursor][2], arrival[cursor][3]
                    if kind == "routing":
                        nets.append(self.net(*previous) or "?")
                    cursor = previous
                result.append((pin, routing, logic, earliest[pin], list(reversed(nets))))
        return result

    def memories(self, reached):
        rows = []
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                write = self.clock(name, "WCK")
                for clock in sorted(reached.get((name, "F"), set()) - {write}):
                    rows.append((write, self.edge(name, "WCK"), clock, "-", name, "WCK", name, "F"))
            elif cell["type"] == "DP16KD":
                if self.net(name, "CLKA") and self.net(name, "CLKB"):
                    port_a, port_b = self.clock(name, "CLKA"), self.clock(name, "CLKB")
                    if port_a != port_b:
                        rows.append((port_a, self.edge(name, "CLKA"), port_b, self.edge(name, "CLKB"),
                                     name, "CLKA", name, "CLKB"))
        return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist, read for register names")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr")
    parser.add_argument("--sdf", required=True, help="delays written by nextpnr for the same routing")
    parser.add_argument("--output", required=True)
    parser.add_argument("--extremes", help="also write each path's routed minimum and maximum here")
    args = parser.parse_args()

    try:
        cells, names = read_routed(args.routed)
        interconnect, arcs, checks, instances = read_sdf(args.sdf)
        missing = sorted(set(cells) - instances)
        if missing:
            raise NetlistError(f"{len(missing)} routed cells are not in the sdf, {missing[0]} first")
        registers = identities(args.netlist)
        design = Design(cells, names, interconnect, arcs, checks, registers)
        design.check_clocks()
        captures = design.captures()
        reached = design.reach(captures)
        rows = []
        extremes = []
        for (cell, port), clock_port, (fastest_output, clock_to_output) in design.launches:
            clock = design.clock(cell, clock_port)
            if not reached.get((cell, port), set()) - {clock}:
                continue
            edge = design.edge(cell, clock_port)
            for sink, routing, logic, earliest, nets in design.trace((cell, port), clock, reached, captures):
                kind, target, target_edge, setup, hold = captures[sink]
                total = clock_to_output + logic + routing + setup
                extremes.append([kind, clock, edge, target, target_edge, cell, port, design.label(cell),
                                 sink[0], sink[1], design.label(sink[0]),
                                 f"{(fastest_output + earliest) / 1000:.3f}", f"{total / 1000:.3f}",
                                 f"{hold / 1000:.3f}", f"{setup / 1000:.3f}"])
                rows.append([kind, clock, edge, target, target_edge, cell, port, design.label(cell),
                             sink[0], sink[1], design.label(sink[0]),
                             f"{clock_to_output / 1000:.3f}", f"{logic / 1000:.3f}", f"{routing / 1000:.3f}",
                             f"{setup / 1000:.3f}", f"{total / 1000:.3f}", ";".join(nets)])
        for source, edge, target, target_edge, cell, port, sink, sink_port in design.memories(reached):
            rows.append(["memory", source, edge, target, target_edge, cell, port, design.label(cell),
                         sink, sink_port, design.label(sink),
                         "-", "-", "-", "-", "-", "-"])
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"crossing_paths: {error}", file=sys.stderr)
        return 1

    rows.sort(key=lambda row: (row[0], row[1], row[3], row[8], row[9], row[5]))
    with open(args.output, "w") as handle:
        handle.write("# generated by flow/crossing_paths.py from the routed netlist and its sdf\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"crossing_paths: {len(rows)} crossing paths written to {args.output}")

    if args.extremes:
        spread = sum(1 for delay in interconnect.values() if delay[0] != delay[1])
        spread += sum(1 for cell_arcs in arcs.values() for arc in cell_arcs if arc[2] != arc[3])
        total = len(interconnect) + sum(len(cell_arcs) for cell_arcs in arcs.values())
        extremes.sort(key=lambda row: (row[0], row[1], row[3], row[8], row[9], row[5]))
        with open(args.extremes, "w") as handle:
            handle.write("# generated by flow/crossing_paths.py from the routed netlist and its sdf\n")
            handle.write(f"# sdf delays with a minimum below the maximum: {spread} of {total}\n")
            handle.write("\t".join(EXTREME_COLUMNS) + "\n")
            for row in extremes:
                handle.write("\t".join(row) + "\n")
        print(f"crossing_paths: minimum and maximum of {len(extremes)} paths written to {args.extremes}, "
              f"{spread} of {total} sdf delays have a minimum below the maximum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
