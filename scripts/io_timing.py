#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_tables import TableError, list_tables, literal  # noqa: E402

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


def pin_paths(routed, sdf):
    cells, names = read_routed(routed)
    interconnect, arcs, checks = read_sdf(sdf)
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
    return rows, len(pads)


# Budgets. The routed figures come from the pin paths above, every other
# figure from the tables of External interface timing whose first column is
# Symbol, so each figure is typed once, in the document.

FIGURES = {"sclk_half", "converter_setup", "converter_valid", "board_delay", "board_skew", "allowance_pins",
           "allowance_skew", "buffer_out", "buffer_enable", "buffer_in", "tck_half", "jtagg_delay"}
SOURCES = ("assumed", "board", "timing database", "design", "specification")
FIGURE_VALUE = re.compile(r"^([\d.]+)(?: to ([\d.]+))? ns$")

# pins whose register sits in the I/O logic cell, which the budgets take as a dedicated path
DEDICATED = [("converter lanes and frame clocks", re.compile(r"^adc_[ab]_(lane\[\d+\]|fco)$"), "IOLOGIC IDDRX2", 18),
             ("board sync", re.compile(r"^board_sync$"), "IOLOGIC IREG", 1),
             ("output link", re.compile(r"^link_(clk|frame|data\[\d+\])$"), "IOLOGIC ODDRX2", 10),
             ("RGMII", re.compile(r"^rgmii_(rxd\[\d+\]|rx_ctl|txd\[\d+\]|tx_ctl|txc)$"), "SIOLOGIC", 11)]


def read_figures(path):
    with open(path) as handle:
        tables = [rows for rows in list_tables(handle.read()) if rows and rows[0] and rows[0][0] == "Symbol"]
    if not tables:
        raise TimingError(f"{path} has no table of figures (first column Symbol)")
    figures = {}
    for rows in tables:
        if rows[0] != ["Symbol", "Figure", "Value", "Source"]:
            raise TimingError(f"figure table header is {rows[0]}")
        for row in rows[1:]:
            symbol = literal(row[0])
            match = FIGURE_VALUE.match(row[2].strip())
            if not match:
                raise TimingError(f"figure {symbol}: value '{row[2]}' is neither 'N ns' nor 'N to M ns'")
            if not row[3].startswith(SOURCES):
                raise TimingError(f"figure {symbol}: source '{row[3]}' is none of {', '.join(SOURCES)}")
            if symbol in figures:
                raise TimingError(f"figure {symbol} is given twice")
            figures[symbol] = (float(match.group(1)), float(match.group(2) or match.group(1)))
    missing = sorted(FIGURES - set(figures))
    if missing:
        raise TimingError(f"{path} gives no figure {', '.join(missing)}")
    return figures


def routed_span(rows, port, kind):
    picked = [(float(row[5]), float(row[6])) for row in rows if row[0] == port and row[2] == kind]
    if not picked:
        raise TimingError(f"the routed design has no {kind} path of {port}")
    return min(low for low, _ in picked), max(high for _, high in picked)


def worst(rows, kind):
    picked = [row for row in rows if row[2] == kind]
    if not picked:
        raise TimingError(f"the routed design has no {kind} path")
    return max(picked, key=lambda row: float(row[6]))


def budgets(rows, figures):
    """Substitutions for the document and the budgets, each with its margin."""
    problems = []
    for name, pattern, mode, count in DEDICATED:
        found = [row for row in rows if pattern.match(row[0])]
        ports = {row[0] for row in found}
        if len(ports) != count:
            problems.append(f"{name}: {len(ports)} pins in the routed design, {count} expected")
        for row in found:
            if not row[2].startswith(mode):
                problems.append(f"{name}: {row[0]} is on a {row[2]} path, not in its {mode} cell")
    if problems:
        raise TimingError("; ".join(problems))

    def buffered(span, buffer):
        return span[0] + figures[buffer][0], span[1] + figures[buffer][1]

    spi = {"spi_sclk": buffered(routed_span(rows, "adc_spi_sclk", "fabric out"), "buffer_out"),
           "spi_sdio_out": buffered(routed_span(rows, "adc_spi_sdio", "fabric out"), "buffer_out"),
           "spi_sdio_enable": buffered(routed_span(rows, "adc_spi_sdio", "fabric enable"), "buffer_enable"),
           "spi_cs_a": buffered(routed_span(rows, "adc_a_spi_cs_n", "fabric out"), "buffer_out"),
           "spi_cs_b": buffered(routed_span(rows, "adc_b_spi_cs_n", "fabric out"), "buffer_out"),
           "spi_sdio_in": buffered(routed_span(rows, "adc_spi_sdio", "fabric in"), "buffer_in")}
    launches = [spi[name] for name in ("spi_sclk", "spi_sdio_out", "spi_sdio_enable", "spi_cs_a", "spi_cs_b")]
    pins = spi["spi_sclk"][1] + spi["spi_sdio_in"][1]
    spread = max(high for _, high in launches) - min(low for low, _ in launches)
    skew = spread + figures["board_skew"][1]
    half = figures["sclk_half"][0]
    read = half - (spi["spi_sclk"][1] + figures["board_delay"][1] + figures["converter_valid"][1]
                   + spi["spi_sdio_in"][1])

    jtag_in, jtag_out = worst(rows, "JTAG in"), worst(rows, "JTAG out")
    tck = figures["tck_half"][0]
    reset = routed_span(rows, "board_reset_n", "fabric in")[1]

    values = {name: f"{low:.2f} to {high:.2f} ns" for name, (low, high) in spi.items()}
    checked = [("spi_pins_margin", "SCLK clock to pad and SDIO pad to flop (o + i) within its allowance",
                figures["allowance_pins"][0] - pins),
               ("spi_skew_margin", "launch spread and board skew (d) within its allowance",
                figures["allowance_skew"][0] - skew),
               ("spi_write_margin", "SDIO and chip select setup and hold at the converter",
                half - skew - figures["converter_setup"][1]),
               ("spi_read_margin", "SDIO read setup at the FPGA", read),
               ("jtag_in_margin", "JTAGG output to its flop within half a TCK period",
                tck - figures["jtagg_delay"][1] - float(jtag_in[6])),
               ("jtag_out_margin", "flop to JTDO1 within a TCK period",
                2 * tck - figures["jtagg_delay"][1] - float(jtag_out[6]))]
    values.update({"spi_pins": f"{pins:.2f} ns", "spi_spread": f"{spread:.2f} ns", "spi_skew": f"{skew:.2f} ns",
                   "spi_write_window": f"{half - skew:.2f} ns",
                   "jtag_in_worst": f"{float(jtag_in[6]):.2f} ns", "jtag_in_pin": jtag_in[0].split("/")[-1],
                   "jtag_out_worst": f"{float(jtag_out[6]):.2f} ns",
                   "reset_routed": f"{reset:.2f} ns", "reset_pad": f"{reset + figures['buffer_in'][1]:.2f} ns"})
    values.update({name: f"{margin:.2f} ns" for name, _, margin in checked})
    return values, checked


def write_include(path, values, source):
    lines = [f".. Generated by scripts/io_timing.py from the routed design of {source}.",
             "   A release rewrites it (scripts/release.py); change the figures in External",
             "   interface timing or the generator, not this file.", ""]
    values = dict(values, routed_source=source)
    lines += [f".. |{name}| replace:: {value}" for name, value in sorted(values.items())]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr")
    parser.add_argument("--sdf", required=True, help="delays written by nextpnr for the same routing")
    parser.add_argument("--output", help="pin path table")
    parser.add_argument("--budgets", help="document with the figures that are not routed (External interface timing)")
    parser.add_argument("--include", help="generated substitutions for that document")
    parser.add_argument("--source", default="an unnamed run", help="seed and commit, for the generated file")
    args = parser.parse_args()
    if bool(args.budgets) != bool(args.include) or not (args.output or args.budgets):
        parser.error("give --output, or --budgets with --include, or both")

    try:
        rows, pad_count = pin_paths(args.routed, args.sdf)
        if args.budgets:
            values, checked = budgets(rows, read_figures(args.budgets))
            with open(args.budgets) as handle:
                used = set(re.findall(r"\|(\w+)\|", handle.read()))
            unknown = sorted(used - set(values) - {"routed_source"})
            if unknown:
                raise TimingError(f"{args.budgets} uses figures that are not generated: {', '.join(unknown)}")
    except (OSError, ValueError, KeyError, TimingError, TableError) as error:
        print(f"io_timing: {error}", file=sys.stderr)
        return 1

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\t".join(["port", "site", "path", "register", "clock", "min_ns", "max_ns"]) + "\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        print(f"io_timing: {len(rows)} pin paths of {pad_count} pads written to {args.output}")
    if not args.budgets:
        return 0

    failed = [(name, text, margin) for name, text, margin in checked if margin < 0]
    for name, text, margin in checked:
        print(f"{'FAIL' if margin < 0 else 'PASS'} {name}: {text}, margin {margin:.2f} ns")
    if failed:
        print(f"io_timing: {len(failed)} budgets negative, {args.include} not written", file=sys.stderr)
        return 1
    write_include(args.include, values, args.source)
    print(f"io_timing: {len(checked)} budgets met, {len(values)} figures written to {args.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
