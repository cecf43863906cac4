#!/usr/bin/env python3
"""Short excerpt of a nextpnr-ecp5 report: utilization, clocks, crossings and the worst paths."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_tables import TableError, find_list_table, literal  # noqa: E402

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF"]
TOLERANCE = 0.001


def clock_name(domain):
    name = re.sub(r"^(posedge|negedge) ", "", domain.strip())
    name = name.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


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
    bounds = {}
    for row in find_list_table(text, "From")[1:]:
        source, target, bound = literal(row[0]), literal(row[1]), row[-1].strip()
        match = re.match(r"^([0-9.]+) ns", bound)
        bounds[(source, target)] = float(match.group(1)) if match else None
    return clocks, bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", help="nextpnr log, read for hold violations and failed clocks")
    parser.add_argument("--clock-plan", help="clock plan document with the clock and crossing tables")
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

    plan_clocks, bounds = {}, {}
    if args.clock_plan:
        try:
            plan_clocks, bounds = load_plan(args.clock_plan)
        except (OSError, TableError, IndexError) as error:
            print(f"timing_report: cannot read the clock plan: {error}", file=sys.stderr)
            return 1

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

    out.append("crossings")
    ranked = []
    for path in paths:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"] if path["path"] else "?"
        end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        if source == target and source in periods:
            slack = periods[source] - delay
        elif (source, target) in bounds and bounds[(source, target)] is not None:
            slack = bounds[(source, target)] - delay
        else:
            slack = None
        if source != target:
            if "<async>" in (source, target):
                verdict = "I/O or asynchronous, reported only"
            elif not bounds and not args.clock_plan:
                verdict = "no plan given"
            elif (source, target) not in bounds:
                verdict = "FAIL, not in the crossing table"
                failures.append(f"crossing {source} -> {target} is not listed")
            elif bounds[(source, target)] is None:
                verdict = "no bound in plan"
            elif delay <= bounds[(source, target)]:
                verdict = f"PASS, bound {bounds[(source, target)]:.2f} ns"
            else:
                verdict = f"FAIL, bound {bounds[(source, target)]:.2f} ns"
                failures.append(f"crossing {source} -> {target} is {delay:.2f} ns")
            out.append(f"  {path['from']} -> {path['to']}: {delay:.2f} ns  {verdict}")
        ranked.append((slack, source, target, delay, start, end))

    out.append("worst paths")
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
