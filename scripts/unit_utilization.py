#!/usr/bin/env python3
"""Cells of a routed design by unit, from the instance names in nextpnr's routed JSON."""

import argparse
import collections
import json
import re
import sys

UNITS = [
    ("converter port A", r"^converter_path\[0\]\.(port|supervisor)\."),
    ("converter port B", r"^converter_path\[1\]\.(port|supervisor)\."),
    ("capture crossings", r"^converter_path\[\d\]\.crossing\."),
    ("element front ends", r"^front_end\["),
    ("polyphase filter", r"^filterbank\."),
    ("real DFT", r"^dft\."),
    ("beamformer 0", r"^beam_path\[0\]\."),
    ("beamformer 1", r"^beam_path\[1\]\."),
    ("output framer and transmitter", r"^(framer|transmitter)\."),
    ("snapshot buffer", r"^snapshot\."),
    ("power monitor", r"^power\."),
    ("host port", r"^host\."),
    ("host crossing, executor, arbiter", r"^(crossing|executor|arbiter)\."),
    ("control and JTAG bridge", r"^(control|jtag_bridge)\."),
]
KINDS = {"TRELLIS_COMB": "LUT4 and carry", "TRELLIS_FF": "flip-flops", "TRELLIS_RAMW": "RAM write",
         "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    args = parser.parse_args()
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"unit_utilization: {args.routed} must hold exactly one module", file=sys.stderr)
        return 1
    cells = next(iter(modules.values()))["cells"]
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["type"] not in KINDS:
            continue
        unit = next((unit for unit, pattern in patterns if pattern.match(name)), "other")
        counts[unit][cell["type"]] += 1
    columns = list(KINDS)
    print(f"{'unit':<34}" + "".join(f"{KINDS[kind]:>16}" for kind in columns))
    total = collections.Counter()
    for unit in [name for name, _ in UNITS] + ["other"]:
        row = counts.get(unit, collections.Counter())
        total.update(row)
        print(f"{unit:<34}" + "".join(f"{row[kind]:>16,}" for kind in columns))
    print(f"{'total':<34}" + "".join(f"{total[kind]:>16,}" for kind in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
