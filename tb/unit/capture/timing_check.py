#!/usr/bin/env python3
"""Checks an out-of-context nextpnr-ecp5 report of one capture path unit against its clock targets and crossing classes."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from crossing_paths import NetlistError, identities  # noqa: E402
from rst_tables import TableError  # noqa: E402
from timing_report import load_plan, matches  # noqa: E402

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def clock_name(domain):
    name = re.sub(r"^(posedge|negedge) ", "", domain.strip())
    return name.replace("$glbnet$", "")


def plan_nets(name, plan_clocks):
    # a per-converter clock is one net of the unit and an indexed net in the plan
    return [net for net in plan_clocks if net == name or re.sub(r"\[\d+\]$", "", net) == name]


def register_names(cell, names, instance):
    prefix = instance + "." if instance else ""
    return [prefix + cell] + [name if re.search(r"\.s?vh?$", name) else prefix + name for name in names.get(cell, [])]


def classify(source, target, launch, capture, classes):
    for rule in classes:
        if (matches(rule["source"], source) and matches(rule["target"], target)
                and matches(rule["launch"], launch) and matches(rule["capture"], capture)):
            return rule
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True, help="nextpnr log, read for hold violations and errors")
    parser.add_argument("--clocks", required=True, help="targets as name=MHz,name=MHz")
    parser.add_argument("--clock-plan", required=True, help="clock plan with the clock and crossing tables")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, read for register names")
    parser.add_argument("--instance", default="", help="the unit's instance path in the image")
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
        plan_clocks, classes = load_plan(args.clock_plan)
        names = identities(args.netlist)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, ValueError, KeyError, TableError, NetlistError, IndexError, re.error) as error:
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
    for name in sorted(targets):
        if not plan_nets(name, plan_clocks):
            failures.append(f"clock {name} is not in the clock plan")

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
            source_nets, target_nets = plan_nets(source, plan_clocks), plan_nets(target, plan_clocks)
            rule = classify(source_nets, target_nets, register_names(start, names, args.instance),
                            register_names(end, names, args.instance), classes)

            # nextpnr shows only the worst path of a pair, which vouches for the pair's
            # other classes only where it is within their bounds as well
            hidden = [other for other in classes
                      if other is not rule and other["bound"] is not None and other["bound"] < delay
                      and matches(other["source"], source_nets) and matches(other["target"], target_nets)]
            if rule is None:
                verdict = "FAIL, not in the crossing table"
                failures.append(f"crossing {source} -> {target} ({start} -> {end}) is not listed")
            elif rule["bound"] is not None and delay > rule["bound"]:
                verdict = f"{rule['name']}, FAIL, bound {rule['bound']:.2f} ns"
                failures.append(f"crossing {path['from']} -> {path['to']} is {delay:.2f} ns, "
                                f"over the {rule['bound']:.2f} ns of {rule['name']}")
            elif hidden:
                verdict = f"{rule['name']}, FAIL, hides {hidden[0]['name']} ({hidden[0]['bound']:.2f} ns)"
                failures.append(f"crossing {path['from']} -> {path['to']} is {delay:.2f} ns, so paths of "
                                f"{hidden[0]['name']} on the same clocks are not known to be within "
                                f"{hidden[0]['bound']:.2f} ns")
            elif rule["bound"] is None:
                verdict = f"{rule['name']}, reported only"
            else:
                verdict = f"{rule['name']}, PASS, bound {rule['bound']:.2f} ns"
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
