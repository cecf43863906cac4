#!/usr/bin/env python3
"""Checks an out-of-context nextpnr-ecp5 report of one capture path unit against its clock targets."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from rst_tables import TableError, find_list_table, literal  # noqa: E402

# out-of-context clock name -> clock plan net; both converters share their bounds
PLAN_NETS = {"capture_clk": "capture_clk[0]", "array_clk": "array_clk", "array_clk_90": "array_clk_90"}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def clock_name(domain):
    name = re.sub(r"^(posedge|negedge) ", "", domain.strip())
    return name.replace("$glbnet$", "")


def load_bounds(path):
    with open(path) as handle:
        text = handle.read()
    bounds = {}
    for row in find_list_table(text, "From")[1:]:
        match = re.match(r"^([0-9.]+) ns", row[-1].strip())
        bounds[(literal(row[0]), literal(row[1]))] = float(match.group(1)) if match else None
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True, help="nextpnr log, read for hold violations and errors")
    parser.add_argument("--clocks", required=True, help="targets as name=MHz,name=MHz")
    parser.add_argument("--clock-plan", required=True, help="clock plan with the crossing table")
    args = parser.parse_args()
    failures = []
    out = []

    try:
        targets = {name: float(mhz) for name, mhz in (item.split("=") for item in args.clocks.split(","))}
        with open(args.report) as handle:
            report = json.load(handle)
        utilization = report["utilization"]
        fmax = report["fmax"]
        paths = report["critical_paths"]
        bounds = load_bounds(args.clock_plan)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, ValueError, KeyError, TableError, IndexError) as error:
        print(f"timing_check: cannot read the inputs: {error}", file=sys.stderr)
        print("result: FAIL")
        return 1

    out.append("utilization")
    for name in RESOURCES:
        if utilization.get(name, {}).get("used"):
            out.append(f"  {name:<14} {utilization[name]['used']:>7}")

    out.append("clocks")
    achieved = {clock_name(domain): figures for domain, figures in fmax.items()}
    for name, target in sorted(targets.items()):
        figures = achieved.get(name)
        if figures is None:
            failures.append(f"clock {name} is missing from the report")
            out.append(f"  {name:<14} missing  FAIL")
            continue
        verdict = "PASS"
        if abs(figures["constraint"] - target) > 0.001 * target:
            verdict = "FAIL, constraint differs from the target"
            failures.append(f"clock {name} is constrained to {figures['constraint']:.2f} MHz, not {target} MHz")
        elif figures["achieved"] < target:
            verdict = "FAIL"
            failures.append(f"clock {name} reaches {figures['achieved']:.2f} MHz of {target} MHz")
        out.append(f"  {name:<14} {target:7.2f} MHz target {figures['achieved']:8.2f} MHz achieved  {verdict}")
    for name in sorted(set(achieved) - set(targets)):
        failures.append(f"clock {name} has no target")
        out.append(f"  {name:<14} no target  FAIL")

    out.append("paths")
    for path in paths:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"] if path["path"] else "?"
        end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        if source == target:
            verdict = f"slack {1000.0 / targets.get(source, 1.0e9) - delay:.2f} ns" if source in targets else "?"
        elif "<async>" in (source, target):
            verdict = "I/O, reported only"
        else:
            pair = (PLAN_NETS.get(source, source), PLAN_NETS.get(target, target))
            if pair not in bounds:
                verdict = "FAIL, not in the crossing table"
                failures.append(f"crossing {source} -> {target} is not listed")
            elif bounds[pair] is None:
                verdict = "no bound in plan"
            elif delay <= bounds[pair]:
                verdict = f"PASS, bound {bounds[pair]:.2f} ns"
            else:
                verdict = f"FAIL, bound {bounds[pair]:.2f} ns"
                failures.append(f"crossing {path['from']} -> {path['to']} is {delay:.2f} ns")
        out.append(f"  {path['from']} -> {path['to']}: {delay:.2f} ns  {verdict}")
        out.append(f"    {start} -> {end}")

    hold = re.search(r"(\d+) Hold/min time violations", log)
    hold_count = int(hold.group(1)) if hold else 0
    out.append(f"hold: {hold_count} violations")
    if hold_count:
        failures.append(f"{hold_count} hold violations")
    if not re.search(r"^Info: Program finished normally\.$", log, re.MULTILINE):
        failures.append("nextpnr did not finish normally")
    for line in re.findall(r"^ERROR: .*$", log, re.MULTILINE):
        failures.append(line)

    out.append(f"result: {'FAIL' if failures else 'PASS'}")
    out.extend(f"  {failure}" for failure in failures)
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
