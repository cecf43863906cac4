#!/usr/bin/env python3
"""LUT4 and carry cells and flip-flops of one unit synthesized alone.

The unit is read with rtl/ussuri_pkg.sv through read_slang and mapped with
synth_ecp5 -nowidelut. A CCU2C counts as two cells, as in the growth estimate
of the specification. Sources are taken from the working tree, or from a
commit with --commit.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = "rtl/ussuri_pkg.sv"
COUNT = re.compile(r"^\s+(\d+)\s+(\S+)$")


class Failure(Exception):
    pass


def export(commit, paths, directory):
    for path in paths:
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{path}"],
                                capture_output=True)
        if result.returncode != 0:
            raise Failure(f"{path} not found at {commit}: {result.stderr.decode().strip()}")
        target = directory / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(result.stdout)
    return directory


def synthesize(top, sources, directory, netlist):
    for tool in ("yosys", "yosys-config"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    library = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    primitives = pathlib.Path(library) / "ecp5" / "cells_bb.v"
    if not primitives.is_file():
        raise Failure(f"{primitives} not found")
    stat = directory / "stat.txt"
    script = f"read_slang -v {primitives} {' '.join(str(source) for source in sources)} --top {top}\n"
    script += f"synth_ecp5 -top {top} -nowidelut"
    if netlist:
        script += f" -json {netlist}"
    script += f"\ntee -q -o {stat} stat\n"
    log = directory / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-20:] if log.exists() else []
        raise Failure("yosys failed:\n" + "\n".join(tail + [result.stderr.strip()]))
    if not stat.exists():
        raise Failure("yosys wrote no statistics")
    return stat.read_text()


def parse(text, top):
    modules = re.findall(r"^=== (\S+) ===$", text, re.MULTILINE)
    if modules != [top]:
        raise Failure(f"expected the one flattened module {top}, found {modules or 'none'}")
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"^\s+\d+\s+cells$", line)), None)
    if start is None:
        raise Failure("no cell total in the statistics")
    total = int(lines[start].split()[0])
    kinds = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = COUNT.match(line)
        if not match:
            raise Failure(f"unparsed statistics line: {line!r}")
        kinds[match.group(2)] = int(match.group(1))
    if sum(kinds.values()) != total:
        raise Failure(f"cell types add up to {sum(kinds.values())}, not the total {total}")
    for kind in ("LUT4", "TRELLIS_FF"):
        if kind not in kinds:
            raise Failure(f"no {kind} line in the statistics")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="unit module")
    parser.add_argument("--commit", help="take the sources from this commit")
    parser.add_argument("--netlist", help="also write the mapped netlist (JSON) here")
    parser.add_argument("--stat", help="parse this saved yosys stat output instead of synthesizing")
    parser.add_argument("sources", nargs="*", help="unit sources after the package, relative to the repository")
    args = parser.parse_args()
    try:
        if args.stat:
            text = pathlib.Path(args.stat).read_text()
        else:
            if not args.sources:
                raise Failure("no sources given")
            paths = [PACKAGE] + args.sources
            with tempfile.TemporaryDirectory() as scratch:
                scratch = pathlib.Path(scratch)
                base = export(args.commit, paths, scratch / "tree") if args.commit else ROOT
                for path in paths:
                    if not (base / path).is_file():
                        raise Failure(f"{path} not found")
                netlist = pathlib.Path(args.netlist).resolve() if args.netlist else None
                text = synthesize(args.top, [base / path for path in paths], scratch, netlist)
        kinds = parse(text, args.top)
    except (Failure, OSError) as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1
    carry = kinds.get("CCU2C", 0)
    cells = kinds["LUT4"] + 2 * carry
    print(f"{args.top}: {cells} cells ({kinds['LUT4']} LUT4, {carry} CCU2C), {kinds['TRELLIS_FF']} flip-flops")
    others = {kind: count for kind, count in kinds.items() if kind not in ("LUT4", "CCU2C", "TRELLIS_FF")}
    if others:
        print("  " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
