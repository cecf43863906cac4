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
    ("host executor", r"^executor\."),
    ("host crossing and arbiter", r"^(crossing|arbiter)\."),
    ("control and JTAG bridge", r"^(control|jtag_bridge)\."),
]
# release 1.0 (commit f07a8a0), seed 1 of its release run: LUT4 and carry cells, flip-flops
BASELINE = {"beamformer 0": (1392, 2338), "beamformer 1": (1442, 2240), "control and JTAG bridge": (976, 857)}

KINDS = {"TRELLIS_COMB": "LUT4 and carry", "TRELLIS_FF": "flip-flops", "TRELLIS_RAMW": "RAM write",
         "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("--budget", action="store_true",
                        help="also compare the beamformers and control with release 1.0, failing above a tenth")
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
    return growth(counts) if args.budget else 0


def growth(counts):
    print()
    print(f"{'growth over release 1.0':<34}{'LUT4 and carry':>16}{'flip-flops':>16}")
    sums = [0, 0, 0, 0]
    for unit, (cells, flops) in BASELINE.items():
        now = (counts[unit]["TRELLIS_COMB"], counts[unit]["TRELLIS_FF"])
        sums = [sums[0] + cells, sums[1] + flops, sums[2] + now[0], sums[3] + now[1]]
        print(f"{unit:<34}{now[0] - cells:>+16,}{now[1] - flops:>+16,}")
    limit = (sums[0] // 10, sums[1] // 10)
    grown = (sums[2] - sums[0], sums[3] - sums[1])
    over = grown[0] > limit[0] or grown[1] > limit[1]
    print(f"{'together':<34}{grown[0]:>+16,}{grown[1]:>+16,}")
    print(f"{'a tenth of release 1.0':<34}{limit[0]:>16,}{limit[1]:>16,}")
    print(f"growth {'over' if over else 'within'} a tenth: {grown[0]:+,} of {limit[0]:,} cells, "
          f"{grown[1]:+,} of {limit[1]:,} flip-flops")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
