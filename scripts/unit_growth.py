#!/usr/bin/env python3
"""Growth of the beamformers and control since release 1.0, each unit synthesized alone.

Every unit is counted by scripts/unit_cells.py with the same sources at both
commits. The limit is a tenth of the release 1.0 figures counted the same way
(Specification, section Growth estimate). The limit that release 1.0 set from
a count by instance name is printed beside it and not judged.
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BASELINE_COMMIT = "f07a8a0"

# unit, instances in the image, and the modules synthesized for it with their sources after the package;
# the JTAG bridge is counted with control, because the change touched it
UNITS = [
    ("control and JTAG bridge", 1, [("control", ["rtl/sync_bit.sv", "rtl/control.sv"]),
                                    ("jtag_register_bridge", ["rtl/jtag_register_bridge.sv"])]),
    ("beamformer", 2, [("beamformer", ["rtl/board_sync_copy.sv", "rtl/beam_multiplier.sv", "rtl/weight_block.sv",
                                       "rtl/beamformer.sv"])]),
]

# release 1.0 by unit_cells.py (yosys 0.69): cells, flip-flops of one instance; --check-baseline repeats it
BASELINE = {"control": (1806, 802), "jtag_register_bridge": (160, 239), "beamformer": (1353, 2306)}
INSTANCE_LIMIT = (381, 543)

FIGURE = re.compile(r"^(\w+): (\d+) cells \(\d+ LUT4, \d+ CCU2C\), (\d+) flip-flops$")


class Failure(Exception):
    pass


def count(top, sources, commit=None, tree=None):
    argv = [sys.executable, str(ROOT / "scripts" / "unit_cells.py"), "--top", top]
    if commit:
        argv += ["--commit", commit]
    argv += [str(pathlib.Path(tree) / source) if tree else source for source in sources]
    result = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{top}: {result.stderr.strip() or 'unit_cells.py failed'}")
    match = FIGURE.match(result.stdout.splitlines()[0] if result.stdout else "")
    if not match or match.group(1) != top:
        raise Failure(f"{top}: unparsed figure {result.stdout.strip()[:120]!r}")
    return int(match.group(2)), int(match.group(3))


def unit_figures(modules):
    return {unit: tuple(sum(modules[top][index] for top, _ in parts) for index in (0, 1))
            for unit, _, parts in UNITS}


def check_units():
    """Every file that the routed utilization gives to a judged unit alone is synthesized with it."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import unit_utilization
    judged = {"control and JTAG bridge": {unit_utilization.CONTROL},
              "beamformer": {unit_utilization.BEAM_0, unit_utilization.BEAM_1}}
    for unit, _, parts in UNITS:
        sources = {source for _, files in parts for source in files}
        for path, owners in unit_utilization.FILES.items():
            if set(owners) <= judged[unit] and path not in sources:
                raise Failure(f"{path} belongs to {unit} in the utilization by unit but is not synthesized with it")


def judge(baseline, now):
    """Lines of the report and whether the growth is within a tenth of the baseline."""
    lines = [f"{'':<26}{'release 1.0':>22}{'now':>22}{'change':>18}",
             f"{'unit':<26}" + f"{'cells':>11}{'flip-flops':>11}" * 2 + f"{'cells':>9}{'flops':>9}"]
    totals = [0, 0, 0, 0]
    for top, instances, _ in UNITS:
        before, after = baseline[top], now[top]
        totals = [totals[0] + instances * before[0], totals[1] + instances * before[1],
                  totals[2] + instances * after[0], totals[3] + instances * after[1]]
        lines.append(f"{top + (f' x{instances}' if instances > 1 else ''):<26}"
                     f"{before[0]:>11,}{before[1]:>11,}{after[0]:>11,}{after[1]:>11,}"
                     f"{instances * (after[0] - before[0]):>+9,}{instances * (after[1] - before[1]):>+9,}")
    limit = (totals[0] // 10, totals[1] // 10)
    grown = (totals[2] - totals[0], totals[3] - totals[1])
    within = grown[0] <= limit[0] and grown[1] <= limit[1]
    lines.append(f"{'together':<26}{totals[0]:>11,}{totals[1]:>11,}{totals[2]:>11,}{totals[3]:>11,}"
                 f"{grown[0]:>+9,}{grown[1]:>+9,}")
    lines.append(f"limit, a tenth of release 1.0: {limit[0]:,} cells, {limit[1]:,} flip-flops")
    lines.append(f"limit of release 1.0 by instance name (not judged): {INSTANCE_LIMIT[0]:,} cells, "
                 f"{INSTANCE_LIMIT[1]:,} flip-flops")
    lines.append(f"growth {'within' if within else 'over'} the limit: {grown[0]:+,} of {limit[0]:,} cells, "
                 f"{grown[1]:+,} of {limit[1]:,} flip-flops")
    return lines, within


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", help="take the present sources from this folder instead of the working tree")
    parser.add_argument("--check-baseline", action="store_true",
                        help=f"synthesize the units of {BASELINE_COMMIT} as well and fail unless they give the "
                             "typed-in baseline")
    args = parser.parse_args()
    try:
        check_units()
        modules = {top: count(top, sources, tree=args.tree) for _, _, parts in UNITS for top, sources in parts}
        if args.check_baseline:
            for _, _, parts in UNITS:
                for top, sources in parts:
                    found = count(top, sources, commit=BASELINE_COMMIT)
                    if found != BASELINE[top]:
                        raise Failure(f"{top} at {BASELINE_COMMIT} gives {found[0]} cells and {found[1]} "
                                      f"flip-flops, not the baseline {BASELINE[top][0]} and {BASELINE[top][1]}")
            print(f"baseline of {BASELINE_COMMIT} synthesized again: equal to the typed-in figures")
    except Failure as error:
        print(f"unit_growth: {error}", file=sys.stderr)
        return 1
    for top, figure in modules.items():
        print(f"{top}: {figure[0]} cells, {figure[1]} flip-flops")
    lines, within = judge(unit_figures(BASELINE), unit_figures(modules))
    print("\n".join(lines))
    return 0 if within else 1


if __name__ == "__main__":
    sys.exit(main())
