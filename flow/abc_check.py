#!/usr/bin/env python3
"""Check that every ABC run of a yosys synthesis log ran to its end.

synth_ecp5 maps the logic with ABC9, whose script writes the mapped network
before its last optimisation (&mfs) and checks the result with &verify at the
end. If ABC stops part way, for example on an assertion inside &mfs, yosys
reads back the network written before that step and goes on with only a
warning. This check fails unless the log holds at least one ABC run, every
run reaches "Networks are equivalent." after its &verify, no ABC line reports
an assertion, an abort or an error, and yosys reached the end of its script.
"""

import argparse
import re
import sys

RUN_START = "ABC: ======== ABC command line"
BAD = re.compile(r"Assertion|assert\(|Abort|abort|Segmentation|[Ee]rror|return code|core dumped")
END = re.compile(r"^End of script\.")


def runs_of(lines):
    runs = []
    for number, line in enumerate(lines, 1):
        if line.startswith(RUN_START):
            runs.append([])
        elif runs and line.startswith("ABC:"):
            runs[-1].append((number, line.rstrip("\n")))
    return runs


def check(lines):
    problems = []
    runs = runs_of(lines)
    if not runs:
        problems.append("no ABC run in the log")
    for index, run in enumerate(runs, 1):
        text = [line for _, line in run]
        for number, line in run:
            if BAD.search(line):
                problems.append(f"ABC run {index}, line {number}: {line[:160]}")
        commands = [line[len("ABC: + "):].split()[0] for line in text if line.startswith("ABC: + ")]
        if "&verify" not in commands:
            last = commands[-1] if commands else "none"
            problems.append(f"ABC run {index} has no &verify; its last command was {last}")
            continue
        after = text[max(i for i, line in enumerate(text) if line.startswith("ABC: + &verify")):]
        if not any(line.startswith("ABC: Networks are equivalent") for line in after):
            problems.append(f"ABC run {index}: &verify did not report equivalent networks")
    for number, line in enumerate(lines, 1):
        if not line.startswith("ABC:") and re.search(r"ABC.*(Assertion|return code|failed)", line):
            problems.append(f"line {number}: {line.strip()[:160]}")
    if not any(END.match(line) for line in lines):
        problems.append("yosys did not reach the end of its script")
    return len(runs), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="yosys log of the synthesis")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"FAIL abc check: cannot read {args.log}: {error}")
        return 1
    runs, problems = check(lines)
    if problems:
        for problem in problems:
            print(f"FAIL abc check: {problem}")
        return 1
    print(f"PASS abc check: {runs} ABC run{'s' if runs != 1 else ''}, each verified equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
