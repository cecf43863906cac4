#!/usr/bin/env python3
"""Merge the line coverage of the top-level cases and report it per RTL file against the bar."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
COVERAGE = ROOT / "build" / "coverage"

# verilator_coverage prefixes every line holding a point with a mark and a count; the mark is % where no point
# of the line was reached and ~ where only some were
ANNOTATED = re.compile(r"^([ %~])(\d{6,}) (.*)$")
RESULT = re.compile(r"^(PASS|FAIL|INFO) ")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def rtl_files():
    return [ROOT / line.strip() for line in (ROOT / "rtl" / "files.f").read_text().splitlines() if line.strip()]


def read_exclusions(path, problems):
    """Exclusions as (file, line texts, reason, list line). A rule is matched by text, not by line number: its
    text is one source line, or consecutive lines joined by \\n, white space collapsed. A rule whose first line
    opens a function or task covers it through its end."""
    exclusions = []
    if not path.exists():
        problems.append(f"exclusion list {path} is missing")
        return exclusions
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        # the line text may itself hold a bar, so the file is cut at the first separator and the reason at the last
        fields = line.split(" | ", 1)
        fields = [fields[0]] + fields[1].rsplit(" | ", 1) if len(fields) == 2 else fields
        fields = [field.strip() for field in fields]
        if len(fields) != 3 or not all(fields):
            problems.append(f"{path.name} line {number}: needs file | line text | reason")
            continue
        texts = tuple(" ".join(part.split()) for part in fields[1].split("\\n"))
        exclusions.append((fields[0], texts, fields[2], number))
    return exclusions


def check_log(log, names, problems):
    """Every listed case ran and passed in the runner's log."""
    if not log.exists():
        problems.append(f"runner log {log} is missing")
        return
    seen = set()
    summary = None
    for line in log.read_text().splitlines():
        if SUMMARY.match(line):
            summary = SUMMARY.match(line)
            continue
        if not RESULT.match(line):
            problems.append(f"runner log: unparsed line: {line[:120]}")
            continue
        verdict, text = line.split(" ", 1)
        name = text.split(":", 1)[0]
        seen.add(name)
        if verdict == "FAIL":
            problems.append(f"runner log: FAIL {text[:160]}")
    if summary is None:
        problems.append("runner log: the closing 'N passed, N failed' line is missing")
    elif int(summary.group(2)):
        problems.append(f"runner log: {summary.group(2)} check(s) failed")
    for name in names:
        if name not in seen:
            problems.append(f"runner log: case {name} did not run")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--data", type=pathlib.Path, default=COVERAGE / "cases",
                        help="directory with one folder per case holding coverage.dat")
    parser.add_argument("--log", type=pathlib.Path, default=COVERAGE / "cases.log", help="the runner's output")
    parser.add_argument("--exclusions", type=pathlib.Path, default=ROOT / "tests" / "coverage_exclusions.txt")
    parser.add_argument("--bar", type=float, default=90.0, help="total line coverage required, in percent")
    parser.add_argument("--output", type=pathlib.Path, default=COVERAGE)
    args = parser.parse_args()
    # annotation runs in tb/, where the testbench was built
    for name in ("data", "log", "exclusions", "output"):
        setattr(args, name, getattr(args, name).resolve())

    problems = []
    names = sorted(path.stem for path in CASES.glob("*.json"))
    if not names:
        problems.append(f"no case in {CASES}")
    check_log(args.log, names, problems)

    # coverage data of every case, newer than the testbench it came from
    binary = COVERAGE / "top" / "Vtb_top"
    built = binary.stat().st_mtime if binary.exists() else None
    if built is None:
        problems.append(f"coverage testbench {binary} is missing")
    data = []
    for name in names:
        path = args.data / name / "coverage.dat"
        if not path.exists() or path.stat().st_size == 0:
            problems.append(f"case {name}: coverage data missing ({path})")
        elif built is not None and path.stat().st_mtime < built:
            problems.append(f"case {name}: coverage data older than the testbench")
        else:
            data.append(path)

    # merge and annotate
    args.output.mkdir(parents=True, exist_ok=True)
    merged = args.output / "merged.dat"
    annotated = args.output / "annotated"
    merged.unlink(missing_ok=True)
    shutil.rmtree(annotated, ignore_errors=True)
    if not shutil.which("verilator_coverage"):
        problems.append("verilator_coverage is not installed")
    elif data:
        write = subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(path) for path in data],
                               capture_output=True, text=True)
        annotate = subprocess.run(["verilator_coverage", "--annotate-all", "--annotate-min", "1",
                                   "--annotate", str(annotated), str(merged)],
                                  capture_output=True, text=True, cwd=ROOT / "tb")
        for step, result in (("merge", write), ("annotate", annotate)):
            if result.returncode:
                problems.append(f"verilator_coverage {step} failed: {(result.stdout + result.stderr).strip()[-300:]}")

    # files holding points; a package of constants holds none
    pointed = set()
    if merged.exists():
        pointed = set(re.findall(r"\x01f\x02([^\x01']*)", merged.read_text(errors="replace")))

    # count per file
    exclusions = read_exclusions(args.exclusions, problems)
    used = {number: 0 for *_, number in exclusions}
    rows = []
    uncovered = []
    for source in rtl_files():
        relative = source.relative_to(ROOT).as_posix()
        path = annotated / source.name
        if merged.exists() and str(source) not in pointed:
            rows.append((relative, 0, 0, 0, 0))
            continue
        if not path.exists():
            problems.append(f"{relative}: no annotated output")
            continue
        lines = path.read_text().splitlines()[1:]
        matches = [ANNOTATED.match(line) for line in lines]
        texts = [" ".join((match.group(3) if match else line).split()) for match, line in zip(matches, lines)]
        rule_of = {}
        for file, parts, _, rule in exclusions:
            if file != relative:
                continue
            for first in range(len(texts) - len(parts) + 1):
                if tuple(texts[first:first + len(parts)]) != parts:
                    continue
                last = first + len(parts) - 1
                closing = {"function": "endfunction", "task": "endtask"}.get(parts[0].split(" ")[0])
                if closing:
                    last = next((index for index in range(first, len(texts)) if texts[index].startswith(closing)),
                                len(texts) - 1)
                for index in range(first, last + 1):
                    rule_of.setdefault(index, rule)
        counted = covered = partial = excluded = 0
        for index, (match, text) in enumerate(zip(matches, texts)):
            number = index + 1
            if not match:
                continue
            reached = match.group(1) != "%"
            if index in rule_of:
                used[rule_of[index]] += 1
                if reached:
                    problems.append(f"{relative}:{number}: excluded line was reached ({text[:80]})")
                excluded += 1
                continue
            counted += 1
            if reached:
                covered += 1
                partial += match.group(1) == "~"
            else:
                uncovered.append(f"{relative}:{number}: {text}")
        rows.append((relative, counted, covered, partial, excluded))
    for file, parts, reason, number in exclusions:
        if not used[number]:
            problems.append(f"{args.exclusions.name} line {number}: matches no annotated line of {file} "
                            f"({parts[0][:60]})")
    if set(path.name for path in (ROOT / "rtl").glob("*.sv")) - set(source.name for source in rtl_files()):
        problems.append("a file in rtl/ is not in rtl/files.f, so it is not in the coverage build")

    # report
    total_counted = sum(row[1] for row in rows)
    total_covered = sum(row[2] for row in rows)
    total_partial = sum(row[3] for row in rows)
    total_excluded = sum(row[4] for row in rows)
    total = 100.0 * total_covered / total_counted if total_counted else 0.0
    width = max([len(row[0]) for row in rows] + [5])
    report = [f"line coverage of the RTL over {len(data)} of {len(names)} top-level cases", "",
              f"{'file':<{width}} {'lines':>6} {'covered':>8} {'partial':>8} {'excluded':>9} {'percent':>8}"]
    for file, counted, covered, partial, excluded in rows:
        percent = f"{100.0 * covered / counted:.1f}" if counted else "-"
        report.append(f"{file:<{width}} {counted:>6} {covered:>8} {partial:>8} {excluded:>9} {percent:>8}")
    report.append(f"{'total':<{width}} {total_counted:>6} {total_covered:>8} {total_partial:>8} {total_excluded:>9} "
                  f"{total:>8.1f}")
    report.append("")
    if total < args.bar:
        problems.append(f"total line coverage {total:.1f}% is below the bar of {args.bar:.1f}%")
    for problem in problems:
        report.append(f"FAIL {problem}")
    report.append(f"{'PASS' if not problems else 'FAIL'} line coverage {total:.1f}% against a bar of {args.bar:.1f}%")
    (args.output / "summary.txt").write_text("\n".join(report) + "\n")
    (args.output / "uncovered.txt").write_text("".join(line + "\n" for line in uncovered))
    print("\n".join(report))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
