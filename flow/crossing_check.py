#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from rst_tables import TableError, find_list_table, literal  # noqa: E402

EXTREME_COLUMNS = ["kind", "source_clock", "source_edge", "destination_clock", "destination_edge",
                   "launch", "launch_port", "launch_names", "capture", "capture_port", "capture_names",
                   "minimum_ns", "maximum_ns", "hold_ns", "setup_ns"]
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_"}
MEMORIES = {"DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"}
CLOCK_BUFFERS = {"DCCA", "DCSC"}
GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|PFUMX|L6MUX21)_")


class CheckError(Exception):
    pass


def name_rules(cell):
    if cell.strip().lower() == "any":
        return None
    names = re.findall(r"``(.+?)``", cell)
    if not names:
        raise TableError(f"'{cell}' is neither 'any' nor a list of literal names")
    rules = []
    for name in names:
        parts = [re.escape(part) for part in name.split("*")]
        # the text taken by a leading star names the instance, so that paired paths stay within one instance
        text = "^(.*?)" + ".*".join(parts[1:]) if name.startswith("*") else "^()" + ".*".join(parts)
        rules.append(re.compile(text + "$"))
    return rules


def match(rules, names):
    if rules is None:
        return ""
    for rule in rules:
        for name in names:
            found = rule.match(name)
            if found:
                return found.group(1)
    return None


def clock_rules(cell, clocks):
    if cell.strip().lower() == "any":
        return None
    names = re.findall(r"``(.+?)``", cell)
    if not names:
        raise TableError(f"clock cell '{cell}' is neither 'any' nor a list of clock nets")
    for name in names:
        if name not in clocks:
            raise TableError(f"clock {name} is not in the clock table")
    return set(names)


def path_rules(cell):
    match_text = re.match(r"^(.*?) to (.*)$", cell.strip())
    if not match_text:
        raise TableError(f"path '{cell}' is not '<launch> to <capture>'")
    return name_rules(match_text.group(1)), name_rules(match_text.group(2))


def title(cell):
    text = re.sub(r"\(?``.*", "", cell).strip().rstrip(",")
    return text or literal(cell)


def table(text, header, columns):
    rows = find_list_table(text, header)
    if rows[0] != columns:
        raise TableError(f"table '{header}' has the header {rows[0]}, expected {columns}")
    for row in rows[1:]:
        if len(row) != len(columns):
            raise TableError(f"table '{header}': row {row} does not have {len(columns)} cells")
    if len(rows) < 2:
        raise TableError(f"table '{header}' has no row")
    return rows[1:]


def load_plan(path):
    with open(path) as handle:
        text = handle.read()
    clocks = {literal(row[1]) for row in find_list_table(text, "Clock")[1:]}

    pairs = []
    for row in table(text, "Pair", ["Pair", "From", "To", "Earlier", "Later", "Bound", "Reason"]):
        bound = re.match(r"^([0-9.]+) ns$", row[5].strip())
        if not bound:
            raise TableError(f"pair '{row[0]}': bound '{row[5]}' is not 'N ns'")
        pairs.append({"name": row[0], "source": clock_rules(row[1], clocks), "target": clock_rules(row[2], clocks),
                      "earlier": path_rules(row[3]), "later": path_rules(row[4]), "bound": float(bound.group(1))})

    minimums = []
    for row in table(text, "Minimum path", ["Minimum path", "From", "To", "Launch", "Capture", "Bound", "Reason"]):
        bound = re.match(r"^(hold ?([+−-]) ?)?([0-9.]+) ns$", row[5].strip())
        if not bound:
            raise TableError(f"minimum '{row[0]}': bound '{row[5]}' is neither 'N ns' nor 'hold ± N ns'")
        value = float(bound.group(3)) * (-1 if bound.group(2) in ("−", "-") else 1)
        minimums.append({"name": row[0], "source": clock_rules(row[1], clocks), "target": clock_rules(row[2], clocks),
                         "launch": name_rules(row[3]), "capture": name_rules(row[4]), "bound": value,
                         "hold": bool(bound.group(1))})

    memories = []
    for row in table(text, "Memory", ["Memory", "Unit", "Write clock", "Read clock", "Rule"]):
        memories.append({"name": title(row[0]), "instances": name_rules(row[0]), "unit": literal(row[1]),
                         "write": clock_rules(row[2], clocks), "read": clock_rules(row[3], clocks)})

    synchronizers = []
    for row in table(text, "First stage", ["First stage", "Class", "From", "To", "Source"]):
        kind = row[1].strip().lower()
        if kind not in ("bit", "gray", "held", "reset"):
            raise TableError(f"synchronizer '{row[0]}': class '{row[1]}' is not bit, Gray, held or reset")
        source = row[4].strip()
        synchronizers.append({"name": title(row[0]), "stage": name_rules(row[0]), "kind": kind,
                              "source_clocks": None if kind == "reset" else clock_rules(row[2], clocks),
                              "target": clock_rules(row[3], clocks),
                              "source": None if kind == "reset" else name_rules(source)})
        if kind == "reset" and row[2].strip().lower() != "asynchronous":
            raise TableError(f"reset synchronizer '{row[0]}' must be taken from 'asynchronous'")
    return clocks, pairs, minimums, memories, synchronizers


def load_extremes(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    spread = None
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            found = re.match(r"^# sdf delays with a minimum below the maximum: (\d+) of (\d+)$", line)
            if found:
                spread = (int(found.group(1)), int(found.group(2)))
            continue
        cells = line.split("\t")
        if header is None:
            if cells != EXTREME_COLUMNS:
                raise CheckError(f"{path} does not start with the extremes header")
            header = cells
            continue
        if len(cells) != len(EXTREME_COLUMNS):
            raise CheckError(f"{path}:{number}: {len(cells)} cells")
        row = dict(zip(EXTREME_COLUMNS, cells))
        try:
            for key in ("minimum_ns", "maximum_ns", "hold_ns", "setup_ns"):
                row[key] = float(row[key])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable delay")
        row["launch_all"] = [row["launch"]] + row["launch_names"].split(";")
        row["capture_all"] = [row["capture"]] + row["capture_names"].split(";")
        rows.append(row)
    if header is None or spread is None:
        raise CheckError(f"{path} has no header or no sdf spread line")
    if not rows:
        raise CheckError(f"{path} lists no path")
    return rows, spread


def clocks_match(rules, clock):
    return rules is None or clock in rules


def describe(row):
    return f"{row['launch']}.{row['launch_port']} -> {row['capture']}.{row['capture_port']}"


def check_pairs(rows, pairs, out, failures):
    out.append("ordered pairs (earlier maximum less later minimum)")
    for pair in pairs:
        earlier = collections.defaultdict(list)
        later = collections.defaultdict(list)
        # with any launch on both sides, one launch reaches both places, so paths pair by their launching cell
        one_launch = pair["earlier"][0] is None and pair["later"][0] is None
        for row in rows:
            if row["kind"] not in ("path", "untimed") or row["source_clock"] == row["destination_clock"]:
                continue
            if not (clocks_match(pair["source"], row["source_clock"])
                    and clocks_match(pair["target"], row["destination_clock"])):
                continue
            for side, found in ((pair["earlier"], earlier), (pair["later"], later)):
                launch = match(side[0], row["launch_all"])
                capture = match(side[1], row["capture_all"])
                if launch is not None and capture is not None:
                    found[row["launch"] if one_launch else launch or capture].append(row)
        if not earlier or not later:
            failures.append(f"pair '{pair['name']}' matches no {'earlier' if not earlier else 'later'} path")
            out.append(f"  {pair['name']:<44} FAIL  no {'earlier' if not earlier else 'later'} path")
            continue
        for key in sorted(set(earlier) | set(later)):
            label = f"{pair['name']} ({key})" if key else pair["name"]
            if key not in earlier or key not in later:
                failures.append(f"pair '{label}' has only its {'earlier' if key in earlier else 'later'} path")
                out.append(f"  {label:<44} FAIL  one path missing")
                continue
            slowest = max(earlier[key], key=lambda row: row["maximum_ns"])
            fastest = min(later[key], key=lambda row: row["minimum_ns"])
            difference = slowest["maximum_ns"] - fastest["minimum_ns"]
            result = "PASS" if difference <= pair["bound"] else "FAIL"
            if result == "FAIL":
                failures.append(f"pair '{label}': {difference:.3f} ns over {pair['bound']:.2f} ns, "
                                f"{describe(slowest)} against {describe(fastest)}")
            out.append(f"  {label:<44} {len(earlier[key]):>4} {len(later[key]):>4}  "
                       f"{slowest['maximum_ns']:6.3f} - {fastest['minimum_ns']:6.3f} = {difference:6.3f} ns"
                       f"  bound {pair['bound']:5.2f} ns  {result}")


def check_minimums(rows, minimums, out, failures):
    out.append("routed minimums")
    for rule in minimums:
        found = [row for row in rows if row["kind"] == "path"
                 and clocks_match(rule["source"], row["source_clock"])
                 and clocks_match(rule["target"], row["destination_clock"])
                 and match(rule["launch"], row["launch_all"]) is not None
                 and match(rule["capture"], row["capture_all"]) is not None]
        if not found:
            failures.append(f"minimum '{rule['name']}' matches no path")
            out.append(f"  {rule['name']:<44} FAIL  no path")
            continue
        margin = lambda row: row["minimum_ns"] - (row["hold_ns"] if rule["hold"] else 0.0)
        worst = min(found, key=margin)
        result = "PASS" if margin(worst) >= rule["bound"] else "FAIL"
        if result == "FAIL":
            failures.append(f"minimum '{rule['name']}': {margin(worst):.3f} ns under {rule['bound']:.2f} ns, "
                            f"{describe(worst)}")
        what = "minimum less hold" if rule["hold"] else "minimum"
        out.append(f"  {rule['name']:<44} {len(found):>4}  {what} {margin(worst):6.3f} ns"
                   f"  bound {rule['bound']:6.2f} ns  {result}  {describe(worst)}")


class Netlist:
    def __init__(self, path, clocks):
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path} must hold exactly one top module")
        top = tops[0]
        self.cells = top["cells"]
        self.clocks = clocks
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        for name, port in top["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] == "input":
                    self.driver[bit] = ("$pin", name)
        self.aliases = collections.defaultdict(list)
        self.asynchronous = set()
        for name, net in top["netnames"].items():
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                self.aliases[bit].append(f"{name}[{index}]" if width > 1 else name)
                if "async_reg" in net.get("attributes", {}):
                    self.asynchronous.add(bit)
        self.source_memo = {}
        self.root_memo = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def names(self, cell, port="Q"):
        result = [cell]
        bit = self.bit(cell, port)
        if isinstance(bit, int):
            result.extend(name for name in self.aliases.get(bit, []) if not GENERATED.search(name))
        for source in self.cells[cell].get("attributes", {}).get("src", "").split("|"):
            found = re.match(r"^(?:.*/)?([\w.-]+\.s?vh?):", source)
            if found and "share/yosys" not in source:
                result.append(found.group(1))
        return result

    def label(self, cell, port="Q"):
        bit = self.bit(cell, port)
        if isinstance(bit, int):
            good = [name for name in self.aliases.get(bit, []) if not GENERATED.search(name)]
            if good:
                return min(good, key=len)
        return cell

    def root(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        start = bit
        for _ in range(16):
            if bit in self.root_memo:
                return self.root_memo[bit]
            for name in self.aliases.get(bit, []):
                if name in self.clocks:
                    self.root_memo[start] = name
                    return name
            cell, port = self.driver.get(bit, (None, None))
            if cell == "$pin":
                return f"pin {port}"
            if cell is None:
                return "undriven"
            if self.cells[cell]["type"] in CLOCK_BUFFERS:
                bit = self.bit(cell, "CLKI")
                continue
            return f"{self.cells[cell]['type']} {cell}.{port}"
        return "clock buffer loop"

    def flop_clock(self, cell):
        clock = self.root(self.bit(cell, "CLK"))
        inverted = self.cells[cell]["parameters"].get("CLKMUX") == "INV"
        return clock, "negedge" if inverted else "posedge"

    def port_clock(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return self.flop_clock(cell)[0]
        if kind == "DP16KD":
            side = "A" if port.endswith("A") or re.match(r"^[A-Z]+A\d+$", port) else "B"
            if wide(self.cells[cell]):
                side = "B" if port.startswith("DO") else "A"
            return self.root(self.bit(cell, "CLK" + side))
        if kind == "TRELLIS_DPR16X4":
            return self.root(self.bit(cell, "WCK"))
        if kind in ("IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"):
            return self.root(self.bit(cell, "SCLK"))
        if kind == "MULT18X18D" and self.registered(cell):
            return self.root(self.bit(cell, "CLK0"))
        return None

    def registered(self, cell):
        parameters = self.cells[cell]["parameters"]
        return any(key.startswith("REG_") and value not in ("NONE", "") for key, value in parameters.items())

    def combinational(self, cell):
        kind = self.cells[cell]["type"]
        return kind in COMBINATIONAL or (kind in ("MULT18X18D", "DELAYF") and not self.registered(cell))

    def sources(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.source_memo:
            return self.source_memo[bit]
        self.source_memo[bit] = frozenset()
        cell, port = self.driver.get(bit, (None, None))
        if cell is None:
            result = frozenset({"undriven"})
        elif cell == "$pin":
            result = frozenset({f"pin {port}"})
        else:
            kind = self.cells[cell]["type"]
            if self.combinational(cell):
                result = set()
                directions = self.cells[cell]["port_directions"]
                for name, bits in self.cells[cell]["connections"].items():
                    if directions[name] == "input":
                        for each in bits:
                            result |= self.sources(each)
                result = frozenset(result)
            elif kind == "TRELLIS_FF":
                result = frozenset({self.flop_clock(cell)[0]})
            elif kind == "DP16KD":
                side = "B" if port.startswith("DOB") or wide(self.cells[cell]) else "A"
                result = frozenset({self.root(self.bit(cell, "CLK" + side))})
            elif kind == "TRELLIS_DPR16X4":
                result = frozenset({self.root(self.bit(cell, "WCK"))})
            elif kind in ("IDDRX1F", "IDDRX2F") or (kind == "MULT18X18D"):
                result = frozenset({self.port_clock(cell, port) or f"{kind} {cell}"})
            elif kind == "EHXPLLL" and port == "LOCK":
                result = frozenset({"pll lock"})
            elif kind == "JTAGG":
                result = frozenset({self.root(self.bit(cell, "JTCK"))})
            else:
                result = frozenset({f"{kind} {cell}.{port}"})
        self.source_memo[bit] = result
        return result

    def through_buffers(self, bit):
        buffers = 0
        while isinstance(bit, int):
            cell, _ = self.driver.get(bit, (None, None))
            if cell is None or cell == "$pin" or self.cells[cell]["type"] != "LUT4":
                break
            passed = lut_buffer(self.cells[cell])
            if passed is None:
                break
            bit = self.bit(cell, passed)
            buffers += 1
        return bit, buffers

    def flops_reached(self, bit, limit=64):
        reached = set()
        work = [bit]
        seen = set()
        while work:
            current = work.pop()
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            if len(seen) > 20000:
                raise CheckError("fan-out search from a memory output ran away")
            for cell, port in self.sinks.get(current, []):
                if self.combinational(cell):
                    directions = self.cells[cell]["port_directions"]
                    for name, bits in self.cells[cell]["connections"].items():
                        if directions[name] == "output":
                            work.extend(bits)
                else:
                    reached.add((cell, port))
        return reached


def wide(cell):
    widths = []
    for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"):
        text = str(cell["parameters"].get(key, "0"))
        widths.append(int(text, 2) if set(text) <= {"0", "1"} and len(text) > 8 else int(text))
    return 36 in widths


def lut_function(cell):
    init = cell["parameters"]["INIT"]
    value = int(init, 2) if set(init) <= {"0", "1"} else int(init)
    connections = cell["connections"]
    used = [port for port in "ABCD" if isinstance(connections[port][0], int)]
    fixed = {port: int(connections[port][0]) for port in "ABCD"
             if not isinstance(connections[port][0], int) and connections[port][0] in ("0", "1")}
    for port in "ABCD":
        if port not in used and port not in fixed:
            fixed[port] = 0

    def evaluate(assignment):
        index = 0
        for position, port in enumerate("ABCD"):
            level = assignment[port] if port in assignment else fixed[port]
            index |= level << position
        return (value >> index) & 1

    table = {}
    for code in range(1 << len(used)):
        assignment = {port: (code >> position) & 1 for position, port in enumerate(used)}
        table[code] = evaluate(assignment)
    return used, table


def lut_buffer(cell):
    used, table = lut_function(cell)
    for position, port in enumerate(used):
        if all(table[code] == (code >> position) & 1 for code in table):
            return port
    return None


def lut_literals(cell, polarity):
    used, table = lut_function(cell)
    odd = [code for code in table if table[code] != polarity]
    if len(odd) != 1:
        return None
    depends = [port for position, port in enumerate(used)
               if any(table[code] != table[code ^ (1 << position)] for code in table)]
    if len(depends) != len(used):
        return None
    # an OR is 0 exactly when every literal is 0, so a true input polarity is the opposite of that input's level there
    return [(port, 1 - ((odd[0] >> position) & 1) if polarity else (odd[0] >> position) & 1)
            for position, port in enumerate(used)]


def check_memories(netlist, memories, out, failures):
    out.append("memories written and read on different clocks")
    used = collections.Counter()
    listed = 0
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind not in MEMORIES:
            if re.search(r"RAM|^DP|^PDP|^SP\d", kind):
                failures.append(f"memory {name} of type {kind} is not handled by the check")
            continue
        connections = cell["connections"]
        writes, reads = set(), set()
        if kind == "DP16KD":
            for side in "AB":
                clock = netlist.root(netlist.bit(name, "CLK" + side))
                enable = connections.get("WE" + side, ["0"])[0]
                if isinstance(enable, int) or enable == "1":
                    writes.add(clock)
                # in the 36-bit mode port A only writes and both output halves belong to port B
                prefixes = ("DOA", "DOB") if wide(cell) and side == "B" else () if wide(cell) else ("DO" + side,)
                outputs = [bit for port, bits in connections.items() if port.startswith(prefixes) for bit in bits]
                if any(isinstance(bit, int) and netlist.sinks.get(bit) for bit in outputs):
                    reads.add(clock)
        elif kind == "PDPW16KD":
            writes.add(netlist.root(netlist.bit(name, "CLKW")))
            reads.add(netlist.root(netlist.bit(name, "CLKR")))
        else:
            writes.add(netlist.root(netlist.bit(name, "WCK")))
            for bit in [bit for port, bits in connections.items() if port.startswith("DO") for bit in bits]:
                for sink, port in netlist.flops_reached(bit):
                    reads.add(netlist.port_clock(sink, port) or f"{netlist.cells[sink]['type']} {sink}")
        if len(writes | reads) <= 1:
            rows = [row for row in memories if match(row["instances"], [name]) is not None]
            if rows:
                failures.append(f"memory {name} is listed as '{rows[0]['name']}' but uses one clock, "
                                f"{', '.join(sorted(writes | reads)) or 'none'}")
            continue
        listed += 1
        rows = [row for row in memories if match(row["instances"], [name]) is not None]
        if not rows:
            failures.append(f"memory {name} ({kind}) is written on {', '.join(sorted(writes))} and read on "
                            f"{', '.join(sorted(reads))}, and the plan does not list it")
            out.append(f"  {name:<48} {','.join(sorted(writes)):>16} -> {','.join(sorted(reads)):<28} FAIL, not listed")
            continue
        row = rows[0]
        used[row["name"]] += 1
        result = "PASS"
        if row["write"] is not None and writes != row["write"]:
            result = "FAIL"
            failures.append(f"memory {name}: written on {', '.join(sorted(writes))}, "
                            f"the plan says {', '.join(sorted(row['write']))}")
        if row["read"] is not None and reads != row["read"]:
            result = "FAIL"
            failures.append(f"memory {name}: read on {', '.join(sorted(reads))}, "
                            f"the plan says {', '.join(sorted(row['read']))}")
        out.append(f"  {name:<48} {','.join(sorted(writes)):>16} -> {','.join(sorted(reads)):<28} "
                   f"{result}  {row['unit']}")
    for row in memories:
        if not used[row["name"]]:
            failures.append(f"memory row '{row['name']}' matches no memory written and read on different clocks")
    out.append(f"  {listed} dual-clock memory primitives, {sum(used.values())} matched to the plan")


def followers(netlist, name):
    result = set()
    for sink, port in netlist.sinks[netlist.bit(name, "Q")]:
        kind = netlist.cells[sink]["type"]
        if kind == "TRELLIS_FF" and port == "DI":
            result.add(sink)
        elif kind == "LUT4":
            after = netlist.sinks[netlist.bit(sink, "Z")]
            if after and all(netlist.cells[cell]["type"] == "TRELLIS_FF" and pin == "DI" for cell, pin in after):
                result.update(cell for cell, _ in after)
            else:
                result.add(None)
        else:
            result.add(None)
    return result


def foreign_flops(netlist, name, clock):
    origin, _ = netlist.through_buffers(netlist.bit(name, "DI"))
    if not isinstance(origin, int):
        return []
    cell, _ = netlist.driver.get(origin, (None, None))
    if cell is None or cell == "$pin":
        return []
    candidates = [cell]
    if netlist.cells[cell]["type"] == "LUT4":
        candidates = []
        for port in "ABCD":
            bit, _ = netlist.through_buffers(netlist.bit(cell, port))
            if isinstance(bit, int) and netlist.driver.get(bit, ("$pin",))[0] != "$pin":
                candidates.append(netlist.driver[bit][0])
    return [each for each in candidates
            if netlist.cells[each]["type"] == "TRELLIS_FF" and netlist.flop_clock(each)[0] != clock]


def first_stages(netlist, synchronizers):
    flops = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"}
    marked = {name for name in flops if netlist.bit(name, "Q") in netlist.asynchronous}
    result = {}
    for name in sorted(flops):
        clock = netlist.flop_clock(name)[0]
        if name in marked:
            # a later stage takes a marked flop of its own clock that feeds nothing but marked flops
            data = netlist.bit(name, "DI")
            driver = netlist.driver.get(data, (None, None))[0] if isinstance(data, int) else None
            if (driver in marked and netlist.flop_clock(driver)[0] == clock
                    and all(sink in marked for sink, _ in netlist.sinks[netlist.bit(driver, "Q")])):
                continue
            result[name] = "async_reg"
            continue
        after = followers(netlist, name)
        if len(after) != 1 or None in after or netlist.flop_clock(next(iter(after)))[0] != clock:
            continue
        if foreign_flops(netlist, name, clock):
            result[name] = "two-flop chain"
    return result


def reset_leaves(netlist, bit, polarity, leaves, depth=0):
    if depth > 12:
        return "is deeper than twelve gates"
    if not isinstance(bit, int):
        leaves.add(f"constant {bit}")
        return None
    cell, port = netlist.driver.get(bit, (None, None))
    if cell is None:
        return "is undriven"
    if cell == "$pin":
        leaves.add(f"pin {port}")
        return None
    kind = netlist.cells[cell]["type"]
    if kind == "TRELLIS_FF":
        leaves.add(f"flop {netlist.label(cell)} ({netlist.flop_clock(cell)[0]})")
        return None
    if kind == "EHXPLLL" and port == "LOCK":
        leaves.add(f"lock of {cell}")
        return None
    if kind != "LUT4":
        return f"comes from {kind} {cell}.{port}"
    literals = lut_literals(netlist.cells[cell], polarity)
    if literals is None:
        return f"passes through {cell}, which is not an {'OR' if polarity else 'AND'} of its inputs"
    for name, sign in literals:
        # a literal used inverted must itself be the opposite gate for the whole to stay an OR
        problem = reset_leaves(netlist, netlist.bit(cell, name), polarity if sign else 1 - polarity, leaves, depth + 1)
        if problem:
            return problem
    return None


def data_source(netlist, name):
    origin, buffers = netlist.through_buffers(netlist.bit(name, "DI"))
    if not isinstance(origin, int):
        return None, buffers, "a constant"
    driver = netlist.driver.get(origin, (None, None))[0]
    if driver is None:
        return None, buffers, "nothing"
    if driver == "$pin":
        return None, buffers, "a pin"
    if netlist.cells[driver]["type"] != "TRELLIS_FF":
        return None, buffers, f"logic ({netlist.cells[driver]['type']} {driver})"
    return driver, buffers, None


def find_row(netlist, synchronizers, name, driver):
    names = netlist.names(name)
    # behind logic, the flops of another clock that feed it stand in for the source when the row is looked up
    drivers = [driver] if driver else foreign_flops(netlist, name, netlist.flop_clock(name)[0])
    sources = [each for cell in drivers for each in netlist.names(cell)]
    for row in synchronizers:
        if match(row["stage"], names) is None:
            continue
        if row["kind"] != "reset" and row["source"] is not None and match(row["source"], sources) is None:
            continue
        return row
    return None


def register(name, rules, names):
    names = [each for each in names if not GENERATED.search(each)]
    for rule in rules or []:
        for each in names:
            if rule.match(each):
                return re.sub(r"\[\d+\]$", "", each)
    return re.sub(r"\[\d+\]$", "", name)


def check_synchronizers(netlist, synchronizers, out, failures):
    out.append("synchronizer first stages")
    stages = first_stages(netlist, synchronizers)
    groups = collections.defaultdict(list)
    used = collections.Counter()
    buffers_seen = 0
    for name, found in sorted(stages.items()):
        label = netlist.label(name)
        driver, buffers, missing = data_source(netlist, name)
        buffers_seen += buffers
        row = find_row(netlist, synchronizers, name, driver)
        if row is None:
            source = netlist.label(driver) if driver else missing
            failures.append(f"synchronizer {label} ({found}, from {source}) is not in the plan's synchronizer table")
            continue
        used[row["name"]] += 1
        clock, edge = netlist.flop_clock(name)
        problems = []
        if not clocks_match(row["target"], clock):
            problems.append(f"is clocked by {clock}, the plan says {', '.join(sorted(row['target']))}")
        after = followers(netlist, name)
        if row["kind"] != "held" and (len(after) != 1 or None in after
                                      or netlist.flop_clock(next(iter(after)))[0] != clock):
            problems.append("drives more than its own second stage")

        if row["kind"] == "reset":
            cell = netlist.cells[name]
            if isinstance(netlist.bit(name, "DI"), int):
                problems.append("takes data, a reset synchronizer must shift a constant")
            if cell["parameters"].get("SRMODE") != "ASYNC":
                problems.append("has no asynchronous set or reset")
            leaves = set()
            inverted = cell["parameters"].get("LSRMUX") == "INV"
            problem = reset_leaves(netlist, netlist.bit(name, "LSR"), 0 if inverted else 1, leaves)
            if problem:
                problems.append(f"reset input {problem}")
            source = "; ".join(sorted(leaves))
            group = (row["name"], label, clock)
        elif driver is None:
            problems.append(f"is driven by {missing}, not by one flop")
            behind = sorted({netlist.flop_clock(cell)[0] for cell in foreign_flops(netlist, name, clock)})
            source = f"logic, from {', '.join(behind) or 'no flop'}"
            group = (row["name"], source, clock, edge)
        else:
            source_clock = netlist.flop_clock(driver)[0]
            source = netlist.label(driver)
            if not clocks_match(row["source_clocks"], source_clock):
                problems.append(f"takes {source} on {source_clock}, the plan says "
                                f"{', '.join(sorted(row['source_clocks']))}")
            enable = {each for each in netlist.sources(netlist.bit(name, "CE")) if each != clock}
            if enable:
                problems.append(f"has an enable from {', '.join(sorted(enable))}")
            source = register(source, row["source"], netlist.names(driver))
            stage_register = re.sub(r"\[\d+\]$", "", label) if label != name else ""
            group = (row["name"], source, source_clock, clock, edge, stage_register)
        groups[group].append((label, source, problems))
        for problem in problems:
            failures.append(f"synchronizer {label} ({row['name']}): {problem}")

    out.append(f"  {'first stage':<64} {'class':<6} {'bits':>4}  result  source")
    for group, members in sorted(groups.items()):
        row = next(row for row in synchronizers if row["name"] == group[0])
        result = "FAIL" if any(problems for _, _, problems in members) else "PASS"
        if row["kind"] == "bit" and len(members) > 1:
            result = "FAIL"
            failures.append(f"synchronizer group {members[0][0]} ({row['name']}) carries {len(members)} bits "
                            f"of one register from one clock, and the plan names it neither Gray nor held")
        first = re.sub(r"\[\d+\]$", "", members[0][0]) if len(members) > 1 else members[0][0]
        if all(GENERATED.search(label) for label, _, _ in members):
            first = f"{row['name']}, unnamed"
        out.append(f"  {first:<64} {row['kind']:<6} {len(members):>4}  {result:<6}  {members[0][1]}")
    for row in synchronizers:
        if not used[row["name"]]:
            failures.append(f"synchronizer row '{row['name']}' matches no first stage")
    out.append(f"  {len(stages)} first stages in {len(groups)} groups, {buffers_seen} pass-through LUTs followed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-plan", required=True, help="clock and reset plan with the crossing tables")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--extremes", help="routed minimum and maximum of each crossing path")
    args = parser.parse_args()
    out = []
    failures = []
    sys.setrecursionlimit(100000)

    try:
        clocks, pairs, minimums, memories, synchronizers = load_plan(args.clock_plan)
    except (OSError, TableError, IndexError, re.error) as error:
        print(f"crossing_check: cannot read the clock plan: {error}", file=sys.stderr)
        return 1

    try:
        if args.extremes:
            rows, spread = load_extremes(args.extremes)
            if spread[0] == 0:
                out.append(f"sdf: minimum equals maximum on all {spread[1]} delays, the minimums below use them")
            else:
                out.append(f"sdf: minimum below maximum on {spread[0]} of {spread[1]} delays")
            check_pairs(rows, pairs, out, failures)
            check_minimums(rows, minimums, out, failures)
        else:
            out.append("routed minimums: not run, no routed design given")
        netlist = Netlist(args.netlist, clocks)
        check_memories(netlist, memories, out, failures)
        check_synchronizers(netlist, synchronizers, out, failures)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"crossing_check: {error}", file=sys.stderr)
        return 1

    out.append(f"result: {'FAIL' if failures else 'PASS'}")
    out.extend(f"  {failure}" for failure in failures)
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
