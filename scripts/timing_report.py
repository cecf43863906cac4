#!/usr/bin/env python3
"""Short excerpt of a nextpnr-ecp5 report: utilization, clocks, crossings and the worst paths."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_tables import TableError, find_list_table, literal  # noqa: E402

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF"]
TOLERANCE = 0.001
PAIR_TOLERANCE = 0.005
CROSSING_COLUMNS = ["kind", "source_clock", "source_edge", "destination_clock", "destination_edge",
                    "launch", "launch_port", "launch_names", "capture", "capture_port", "capture_names",
                    "clock_to_output_ns", "logic_ns", "routing_ns", "setup_ns", "delay_ns", "nets"]
KINDS = ("path", "memory", "untimed")


def clock_name(domain):
    name = re.sub(r"^(posedge|negedge) ", "", domain.strip())
    name = name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def clock_edge(domain):
    match = re.match(r"^(posedge|negedge) ", domain.strip())
    return match.group(1) if match else "-"


def patterns(cell):
    names = re.findall(r"``(.+?)``", cell)
    if names:
        return [re.compile("^" + ".*".join(re.escape(part) for part in name.split("*")) + "$") for name in names]
    if cell.strip().lower() == "any":
        return None
    raise TableError(f"'{cell}' is neither 'any' nor a list of literal names")


def matches(rules, names):
    return rules is None or any(rule.match(name) for rule in rules for name in names)


def load_plan(path):
    with open(path) as handle:
        text = handle.read()
    clocks = {}
    for row in find_list_table(text, "Clock")[1:]:
        net = literal(row[1])
        match = re.match(r"^([0-9.]+) MHz", row[2])
        if not match:
            raise TableError(f"clock {net}: frequency '{row[2]}' is not in MHz")
        clocks[net] = float(match.group(1))
    rows = find_list_table(text, "From")
    if rows[0] != ["From", "To", "Class", "Launch", "Capture", "Bound"]:
        raise TableError(f"crossing table header is {rows[0]}")
    classes = []
    for row in rows[1:]:
        if len(row) != 6:
            raise TableError(f"crossing class row {row} does not have six cells")
        bound = row[5].strip()
        match = re.match(r"^([0-9.]+) ns$", bound)
        if match:
            limit = float(match.group(1))
        elif bound == "reported only":
            limit = None
        else:
            raise TableError(f"crossing class '{row[2]}': bound '{bound}' is neither 'N ns' nor 'reported only'")
        for name in re.findall(r"``(.+?)``", row[0] + row[1]):
            if name not in clocks:
                raise TableError(f"crossing class '{row[2]}': clock {name} is not in the clock table")
        classes.append({"name": row[2].strip(), "source": patterns(row[0]), "target": patterns(row[1]),
                        "launch": patterns(row[3]), "capture": patterns(row[4]), "bound": limit})
    if not classes:
        raise TableError("the crossing table has no class")
    return clocks, classes


def load_crossings(path):
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != CROSSING_COLUMNS:
        raise TableError(f"{path} does not start with the crossing table header")
    crossings = []
    for number, line in lines[1:]:
        cells = line.split("\t")
        if len(cells) != len(CROSSING_COLUMNS):
            raise TableError(f"{path}:{number}: {len(cells)} cells")
        row = dict(zip(CROSSING_COLUMNS, cells))
        if row["kind"] not in KINDS:
            raise TableError(f"{path}:{number}: kind '{row['kind']}'")
        try:
            row["delay"] = None if row["delay_ns"] == "-" else float(row["delay_ns"])
        except ValueError:
            raise TableError(f"{path}:{number}: delay '{row['delay_ns']}'")
        if row["kind"] != "memory" and row["delay"] is None:
            raise TableError(f"{path}:{number}: a {row['kind']} without a delay")
        crossings.append(row)
    return crossings


def classify(row, classes):
    launch = [row["launch"]] + row["launch_names"].split(";")
    capture = [row["capture"]] + row["capture_names"].split(";")
    for rule in classes:
        if (matches(rule["source"], [row["source_clock"]]) and matches(rule["target"], [row["destination_clock"]])
                and matches(rule["launch"], launch) and matches(rule["capture"], capture)):
            return rule
    return None


def describe(row):
    return f"{row['launch']}.{row['launch_port']} -> {row['capture']}.{row['capture_port']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", help="nextpnr log, read for hold violations and failed clocks")
    parser.add_argument("--clock-plan", help="clock plan document with the clock and crossing tables")
    parser.add_argument("--crossings", help="crossing paths of the routed design, required with --clock-plan")
    args = parser.parse_args()
    failures = []
    out = []

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        utilization = report["utilization"]
        fmax = report["fmax"]
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"timing_report: cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    plan_clocks, classes = {}, []
    if args.clock_plan:
        try:
            plan_clocks, classes = load_plan(args.clock_plan)
        except (OSError, TableError, IndexError, re.error) as error:
            print(f"timing_report: cannot read the clock plan: {error}", file=sys.stderr)
            return 1

    crossings = None
    if args.clock_plan:
        if not args.crossings:
            failures.append("no crossing table given")
        else:
            try:
                crossings = load_crossings(args.crossings)
            except (OSError, TableError) as error:
                failures.append(f"crossing table: {error}")

    out.append("utilization")
    for name in RESOURCES:
        if name in utilization:
            used, available = utilization[name]["used"], utilization[name]["available"]
            out.append(f"  {name:<14} {used:>7} / {available:<7} {100.0 * used / available:5.1f}%")

    out.append("clocks")
    periods = {}
    for domain, figures in sorted(fmax.items()):
        name = clock_name(domain)
        achieved, constraint = figures["achieved"], figures["constraint"]
        periods[name] = 1000.0 / constraint
        verdict = "PASS" if achieved >= constraint else "FAIL"
        if verdict == "FAIL":
            failures.append(f"clock {name} reaches {achieved:.2f} MHz of {constraint:.2f} MHz")
        if plan_clocks:
            planned = plan_clocks.get(name)
            if planned is None:
                failures.append(f"clock {name} is not in the clock plan")
                verdict += ", not in plan"
            elif abs(planned - constraint) > TOLERANCE * planned:
                failures.append(f"clock {name} is constrained to {constraint:.3f} MHz, plan says {planned} MHz")
                verdict += ", constraint differs from plan"
        out.append(f"  {name:<24} {constraint:8.2f} MHz constraint {achieved:8.2f} MHz achieved  {verdict}")

    # worst path per clock pair from nextpnr, held against the crossing table
    out.append("crossings reported by nextpnr")
    ranked = []
    reported = set()
    table_worst = {}
    for row in crossings or []:
        if row["kind"] == "path":
            key = (row["source_clock"], row["source_edge"], row["destination_clock"], row["destination_edge"])
            table_worst[key] = max(table_worst.get(key, 0.0), row["delay"])
    for path in paths:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"] if path["path"] else "?"
        end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        if source == target:
            slack = periods[source] - delay if source in periods else None
            ranked.append((slack, source, target, delay, start, end))
            continue
        if "<async>" in (source, target):
            verdict = "I/O or asynchronous, reported only"
        elif crossings is None:
            verdict = "no crossing table" if args.clock_plan else "no plan given"
        else:
            key = (source, clock_edge(path["from"]), target, clock_edge(path["to"]))
            reported.add(key)
            if key not in table_worst:
                verdict = "FAIL, no path in the crossing table"
                failures.append(f"nextpnr reports {path['from']} -> {path['to']}, the crossing table has no path")
            elif table_worst[key] < delay - PAIR_TOLERANCE:
                # a table below nextpnr has missed part of a path, so its bounds prove nothing
                verdict = f"FAIL, crossing table worst {table_worst[key]:.3f} ns"
                failures.append(f"{path['from']} -> {path['to']}: nextpnr {delay:.3f} ns, "
                                f"crossing table {table_worst[key]:.3f} ns")
            elif table_worst[key] > delay + PAIR_TOLERANCE:
                verdict = f"crossing table worst {table_worst[key]:.3f} ns, above nextpnr and so conservative"
            else:
                verdict = "matches the crossing table"
        out.append(f"  {path['from']} -> {path['to']}: {delay:.3f} ns  {verdict}")
    for key in sorted(set(table_worst) - reported):
        failures.append(f"crossing table pair {key[1]} {key[0]} -> {key[3]} {key[2]} is not in nextpnr's report")

    # every crossing path against the bound of its class
    if crossings is not None:
        out.append("crossing classes")
        grouped = collections.OrderedDict((rule["name"], []) for rule in classes)
        unclassified = []
        over = []
        for row in crossings:
            rule = classify(row, classes)
            if rule is None:
                unclassified.append(row)
                continue
            grouped[rule["name"]].append(row)
            if rule["bound"] is not None and (row["delay"] is None or row["delay"] > rule["bound"]):
                over.append((rule, row))
        out.append(f"  {'class':<34} {'paths':>5} {'worst':>9} {'bound':>13}  result  worst path")
        for rule in classes:
            rows = grouped[rule["name"]]
            timed = [row for row in rows if row["delay"] is not None]
            worst = max(timed, key=lambda row: row["delay"]) if timed else None
            bound = f"{rule['bound']:.2f} ns" if rule["bound"] is not None else "reported only"
            if not rows:
                result = "FAIL"
                failures.append(f"crossing class '{rule['name']}' matches no path")
            elif rule["bound"] is None:
                result = "listed"
            else:
                result = "FAIL" if any(item[0] is rule for item in over) else "PASS"
            worst_text = f"{worst['delay']:6.3f} ns" if worst else "        -"
            where = describe(worst) if worst else (describe(rows[0]) if rows else "")
            out.append(f"  {rule['name']:<34} {len(rows):>5} {worst_text} {bound:>13}  {result:<6}  {where}")
        for rule, row in over:
            failures.append(f"{rule['name']}: {row['delay_ns']} ns over {rule['bound']:.2f} ns, {describe(row)}")
        for row in unclassified:
            failures.append(f"unclassified crossing {row['source_clock']} -> {row['destination_clock']} "
                            f"({row['kind']}, {row['delay_ns']} ns): {describe(row)}")
        out.append(f"  {len(crossings)} crossing paths, {len(unclassified)} unclassified, {len(over)} over bound")

    out.append("worst paths inside a clock")
    ranked.sort(key=lambda item: (item[0] is None, item[0] if item[0] is not None else 0.0))
    for slack, source, target, delay, start, end in ranked[:10]:
        slack_text = f"slack {slack:6.2f} ns" if slack is not None else "slack      -"
        out.append(f"  {slack_text}  {delay:6.2f} ns  {source} -> {target}  {start} -> {end}")

    if args.log:
        try:
            with open(args.log) as handle:
                log = handle.read()
        except OSError as error:
            print(f"timing_report: cannot read {args.log}: {error}", file=sys.stderr)
            return 1
        hold = re.search(r"(\d+) Hold/min time violations", log)
        hold_count = int(hold.group(1)) if hold else 0
        out.append(f"hold: {hold_count} violations reported by nextpnr")
        if hold_count:
            failures.append(f"{hold_count} hold violations")
        for line in re.findall(r"^ERROR: .*$", log, re.MULTILINE):
            failures.append(line)

    out.append(f"result: {'FAIL' if failures else 'PASS'}")
    for failure in failures:
        out.append(f"  {failure}")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
