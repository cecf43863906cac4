#!/usr/bin/env python3
"""Run every release part from the committed files and write the summary."""
import argparse
import importlib.util
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = re.compile(r"^\s*(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")
NO_TARGET = re.compile(r"No rule to make target '([^']+)'")
HOUR = 3600


class Part:
    def __init__(self, name, argv, timeout, cores, parser):
        self.name = name
        self.argv = argv
        self.timeout = timeout
        self.cores = cores
        self.parser = parser
        self.status = "queued"
        self.figure = ""
        self.seconds = 0.0
        self.log = ""


# verdicts of single parts

def first_line(text, pattern):
    for line in text.splitlines():
        if re.search(pattern, line):
            return line.strip()[:200]
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("$ ")]
    return lines[-1][:200] if lines else "no output"


def failed_exit(code, text):
    missing = NO_TARGET.search(text)
    if missing:
        return f"target {missing.group(1)} does not exist"
    return f"exit {code}: {first_line(text, r'FAIL|ERROR|%Error|[Ee]rror:')}"


def parse_exit(code, text, build):
    if code == 0:
        return "pass", "exit 0"
    return "fail", failed_exit(code, text)


def parse_counts(code, text, build):
    summary = None
    for line in text.splitlines():
        found = SUMMARY.match(line)
        if found:
            # a skipped check counts as failed
            summary = (int(found.group(1)), int(found.group(2)) + int(found.group(3) or 0))
    if summary is None:
        return "fail", f"no 'N passed, N failed' line; {failed_exit(code, text)}"
    passed, failed = summary
    if code != 0 or failed or not passed:
        first = next((line.strip() for line in text.splitlines() if line.startswith("FAIL")), "")
        return "fail", f"{passed} passed, {failed} failed, exit {code}; {first}"[:300]
    return "pass", f"{passed} passed, 0 failed"


def parse_sim(code, text, build):
    verdict, figure = parse_counts(code, text, build)
    rates = [line.split(" ", 1)[1] for line in text.splitlines()
             if line.startswith(("PASS ", "FAIL ")) and ": rate: " in line]
    if not rates:
        return "fail", f"{figure}; no rate line"
    failed = [line for line in rates if line.startswith("FAIL")]
    longest = max((float(found.group(1)), line.split(":")[0]) for line in rates
                  for found in [re.search(r"continuous stretch ([\d.]+) us", line)] if found) if rates else None
    figure += f"; {len(rates)} rate checks, {len(failed)} failed"
    if longest:
        figure += f", longest continuous stretch {longest[0]:.1f} us ({longest[1]})"
    return verdict, figure


MUTANTS_RUNNER = os.path.join(ROOT, "tb", "unit", "crossing", "run_tests.py")
MUTANT_LINE = re.compile(r"^(PASS|FAIL) (?:check )?mutant (\w+)", re.MULTILINE)
MUTANT_SUMMARY = re.compile(r"^crossing mutants: (\d+) passed, (\d+) failed$", re.MULTILINE)


def defined_mutants(path=MUTANTS_RUNNER):
    """Names of the mutants that the crossing runner plants, read from its own lists."""
    spec = importlib.util.spec_from_file_location("crossing_runner", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [mutant[0] for mutant in module.MUTANTS + module.CHECK_MUTANTS]


def parse_mutants(code, text, build, names=None):
    """Every mutant that the runner defines must have its own PASS line, and the closing line must count them all."""
    try:
        names = defined_mutants() if names is None else names
    except Exception as error:
        return "fail", f"cannot read the mutant list: {type(error).__name__}: {error}"
    verdicts = {}
    for verdict, name in MUTANT_LINE.findall(text):
        verdicts[name] = verdicts.get(name, "PASS") if verdict == "PASS" else "FAIL"
    summary = MUTANT_SUMMARY.findall(text)
    missed = [name for name in names if verdicts.get(name) != "PASS"]
    figure = f"{len(names) - len(missed)} of {len(names)} mutants caught"
    if missed:
        return "fail", f"{figure}, not caught: {', '.join(missed)}"[:300]
    if not summary:
        return "fail", f"{figure}; no 'crossing mutants: N passed, N failed' line; {failed_exit(code, text)}"
    passed, failed = (int(value) for value in summary[-1])
    if code != 0 or failed or passed != len(names):
        return "fail", f"{figure}; closing line {passed} passed, {failed} failed, exit {code}"
    return "pass", figure


def parse_ooc(code, text, build):
    lines = [line.strip() for line in text.splitlines() if re.search(r"MHz constraint .* MHz achieved", line)]
    failed = [line for line in lines if line.endswith("FAIL")]
    units = re.findall(r"ooc\.sh (\w+) (\d+)", text)
    misses = re.findall(r"ooc: (\w+) nextpnr status", text)
    figure = f"{len(units)} units, {len(lines)} clocks, {len(failed)} below target"
    if misses:
        figure += f", failed: {', '.join(misses)}"
    if code != 0 or failed or misses or not lines:
        return "fail", figure if lines else failed_exit(code, text)
    return "pass", figure


def parse_seeds(code, text, build):
    path = os.path.join(build, "flow", "seeds", "seeds.json")
    try:
        with open(path) as handle:
            seeds = json.load(handle)
    except (OSError, ValueError):
        return "fail", failed_exit(code, text)
    figures = []
    for seed, result in seeds["seeds"].items():
        array = result["clocks"].get("array_clk", {}).get("achieved")
        figures.append(f"seed {seed} {result['verdict']}" + (f" (array {array:.2f} MHz)" if array else ""))
    verdict = "pass" if code == 0 and seeds["verdict"] == "pass" else "fail"
    return verdict, ", ".join(figures) + ("" if verdict == "pass" else f"; {'; '.join(seeds['problems'])}")


def derived_parts(build):
    """Crossings and bitstream, judged on the seed folders that pnr-seeds left."""
    path = os.path.join(build, "flow", "seeds", "seeds.json")
    try:
        with open(path) as handle:
            seeds = json.load(handle)
    except (OSError, ValueError):
        return [(name, "fail", "no seed report") for name in ("crossings", "bitstream", "growth", "io-budgets")]
    routed = {seed: result for seed, result in seeds["seeds"].items() if result["routed"]}
    bad = [seed for seed, result in routed.items() if result["crossings"] is None
           or result["crossings"]["unclassified"] or result["crossings"]["over"]]
    paths = sorted({result["crossings"]["paths"] for result in routed.values() if result["crossings"]})
    crossings = ("crossings", "pass" if routed and not bad else "fail",
                 f"{len(routed)} routed seeds, {'/'.join(map(str, paths)) or 'no'} paths each"
                 + (f", failing on seeds {', '.join(bad)}" if bad else ""))
    committed = seeds["seeds"].get(str(seeds["committed"]), {})
    packed = [seed for seed, result in seeds["seeds"].items() if result["packed"]]
    bitstream = ("bitstream", "pass" if committed.get("packed") else "fail",
                 f"packed on seeds {', '.join(packed) or 'none'}")
    return [crossings, bitstream, growth_part(build, seeds["committed"]),
            budgets_part(build, seeds["committed"], commit_of().split()[0])]


# the pins and clocks are frozen at release 1.0
FROZEN = ("f07a8a0", ["constraints", "doc/pin_plan.rst", "scripts/pin_plan.py"])


def frozen_part():
    commit, paths = FROZEN
    diff = subprocess.run(["git", "diff", "--stat", commit, "--", *paths], cwd=ROOT, capture_output=True, text=True)
    if diff.returncode != 0:
        return ("frozen-pins", "fail", f"git diff against {commit} failed: {diff.stderr.strip()[:200]}")
    if diff.stdout.strip():
        return ("frozen-pins", "fail", f"changed since {commit}: {' '.join(diff.stdout.split())[:200]}")
    return ("frozen-pins", "pass", f"{', '.join(paths)} unchanged since {commit}")


def growth_part(build, seed):
    """Judged on each unit synthesized alone; the routed utilization by unit is reported beside it."""
    routed = os.path.join(build, "flow", "seeds", f"seed{seed}", "routed.json")
    utilization = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "unit_utilization.py"), "--budget",
                                  routed], capture_output=True, text=True)
    with open(os.path.join(build, "release", "utilization.txt"), "w") as handle:
        handle.write(utilization.stdout + utilization.stderr)
    routed_line = next((line for line in utilization.stdout.splitlines() if line.startswith("routed growth ")), None)
    if utilization.returncode != 0 or routed_line is None:
        return ("growth", "fail", f"no routed utilization of seed {seed}: {first_line(utilization.stderr, 'rror')}")
    synthesized = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "unit_growth.py"), "--check-baseline"],
                                 cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(build, "release", "growth.txt"), "w") as handle:
        handle.write(synthesized.stdout + synthesized.stderr)
    line = next((line for line in synthesized.stdout.splitlines() if line.startswith("growth ")), None)
    if line is None:
        return ("growth", "fail", f"no growth line from unit synthesis: {first_line(synthesized.stderr, 'rror')}")
    verdict = "pass" if synthesized.returncode == 0 else "fail"
    return ("growth", verdict, f"{line}; seed {seed} {routed_line}")


# the interface budgets take their routed figures from the committed seed, and the generated file is
# rewritten in the checkout so that the release commit carries it
BUDGET_DOCUMENT = "doc/external_timing.rst"
BUDGET_INCLUDE = "doc/generated/external_timing_routed.rst"


def budgets_part(build, seed, commit):
    folder = os.path.join(build, "flow", "seeds", f"seed{seed}")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "io_timing.py"),
                             "--routed", os.path.join(folder, "routed.json"), "--sdf", os.path.join(folder, "routed.sdf"),
                             "--budgets", os.path.join(ROOT, BUDGET_DOCUMENT),
                             "--include", os.path.join(ROOT, BUDGET_INCLUDE),
                             "--source", f"seed {seed} of commit {commit}"], capture_output=True, text=True)
    with open(os.path.join(build, "release", "io_budgets.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        return ("io-budgets", "fail", f"seed {seed}: {'; '.join(failed) or first_line(result.stderr, 'io_timing')}"[:300])
    margins = re.findall(r"^PASS (\w+):.*margin ([-\d.]+) ns$", result.stdout, re.MULTILINE)
    if not margins:
        return ("io-budgets", "fail", f"seed {seed}: no budget line from io_timing.py")
    changed = subprocess.run(["git", "diff", "--quiet", "--", BUDGET_INCLUDE], cwd=ROOT).returncode != 0
    return ("io-budgets", "pass", f"seed {seed}: {len(margins)} budgets met, least "
            f"{min(float(margin) for _, margin in margins):.2f} ns; {BUDGET_INCLUDE} "
            f"{'rewritten' if changed else 'unchanged'}")


def definitions():
    # the targets keep their own output folders under build/, since a BUILD given here would reach the
    # sub-makes of the testbench through MAKEFLAGS
    make = ["make", "--no-print-directory"]
    python = sys.executable
    units = [
        ("unit-capture", ["bash", "tb/unit/capture/run.sh"]),
        ("unit-dsp", [python, "tb/unit/dsp/run_dsp_tests.py", "--simulator", "verilator"]),
        ("unit-output", [python, "tb/unit/output/run_tests.py"]),
        ("unit-control", [python, "tb/unit/control/run_tests.py"]),
        ("unit-mac", [python, "tb/unit/mac/run_tests.py"]),
        ("unit-host", [python, "tb/unit/host/run_tests.py"]),
        ("unit-crossing", [python, "tb/unit/crossing/run_tests.py"]),
        ("unit-snapshot", [python, "tb/unit/snapshot/run_tests.py", "--simulator", "verilator"]),
    ]
    # seeds first, since they take longest; the rest share the cores that are left. nextpnr places on three
    # threads for a few minutes and routes on one, so the four seeds hold four cores.
    parts = [Part("pnr-seeds", make + ["pnr-seeds"], 6 * HOUR, 4, parse_seeds),
             Part("sim", make + ["sim"], 4 * HOUR, 3, parse_sim),
             Part("ooc", make + ["-k", "ooc"], 3 * HOUR, 3, parse_ooc),
             Part("ooc-capture", make + ["ooc-capture"], HOUR, 1, parse_counts),
             Part("lint", make + ["lint"], 1200, 1, parse_exit),
             Part("refmodel", make + ["refmodel"], 1200, 1, parse_exit)]
    parts += [Part(name, argv, 2 * HOUR, 2, parse_counts) for name, argv in units]
    parts.append(Part("crossing-mutants", [python, "tb/unit/crossing/run_tests.py", "--mutants"], HOUR, 1,
                      parse_mutants))
    parts += [Part("coverage", make + ["coverage"], 4 * HOUR, 3, parse_exit),
              Part("netlist-smoke", make + ["netlist-smoke"], 2 * HOUR, 2, parse_exit),
              Part("four-state", make + ["four-state"], 2 * HOUR, 1, parse_exit),
              Part("model", make + ["model"], 2 * HOUR, 3, parse_exit)]
    return parts


def run(part, build, log_dir):
    log_path = os.path.join(log_dir, f"{part.name}.log")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment.setdefault("TMPDIR", "/tmp")
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(part.argv) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(part.argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=environment, start_new_session=True)
            try:
                code = process.wait(timeout=part.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                try:
                    process.wait(timeout=30)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                code = None
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            code = 127
    with open(log_path, errors="replace") as log:
        text = log.read()
    part.seconds = time.monotonic() - started
    part.log = log_path
    if code is None:
        part.status, part.figure = "fail", f"timed out after {part.timeout} s"
        return
    try:
        part.status, part.figure = part.parser(code, text, build)
    except Exception as error:
        part.status, part.figure = "fail", f"verdict crashed: {type(error).__name__}: {error}"


def commit_of():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True)
    commit = head.stdout.strip() or "unknown"
    return commit + (" with uncommitted changes" if dirty.stdout.strip() else "")


def write_summary(path, commit, parts, extra, started):
    lines = [f"release of commit {commit}, started {started}, {time.strftime('%Y-%m-%d %H:%M:%S')} at the end"]
    rows = [(part.name, part.status, part.figure, part.seconds) for part in parts] + \
           [(name, status, figure, 0.0) for name, status, figure in extra]
    for name, status, figure, seconds in rows:
        spent = f" ({seconds / 60:.0f} min)" if seconds else ""
        lines.append(f"{status.upper():<7} {name:<14} {figure}{spent}")
    failed = sum(1 for _, status, _, _ in rows if status != "pass")
    lines.append(f"{len(rows) - failed} passed, {failed} failed")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines), failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cores", type=int, default=int(os.environ.get("RELEASE_CORES", os.cpu_count() or 15)),
                        help="cores shared by the parts that run side by side")
    parser.add_argument("--only", nargs="*", help="run only these parts")
    args = parser.parse_args()

    build = os.path.join(ROOT, "build")
    out = os.path.join(build, "release")
    log_dir = os.path.join(out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    commit = commit_of()
    started = time.strftime("%Y-%m-%d %H:%M:%S")
    parts = definitions()
    if args.only:
        unknown = set(args.only) - {part.name for part in parts}
        if unknown:
            parser.error(f"unknown part {', '.join(sorted(unknown))}")
        parts = [part for part in parts if part.name in args.only]

    # first fit in list order: the first waiting part whose cores are free starts, so a long part that
    # holds some cores does not keep the smaller ones behind it waiting
    lock = threading.Condition()
    free = [args.cores]
    threads = []
    waiting = list(parts)

    def worker(part):
        try:
            run(part, build, log_dir)
        finally:
            with lock:
                free[0] += min(part.cores, args.cores)
                lock.notify_all()
            print(f"{part.status.upper():<5} {part.name} ({part.seconds / 60:.0f} min) {part.figure}", flush=True)

    while waiting:
        with lock:
            fits = [part for part in waiting if min(part.cores, args.cores) <= free[0]]
            while not fits:
                lock.wait()
                fits = [part for part in waiting if min(part.cores, args.cores) <= free[0]]
            part = fits[0]
            waiting.remove(part)
            free[0] -= min(part.cores, args.cores)
        part.status = "running"
        print(f"start {part.name}", flush=True)
        thread = threading.Thread(target=worker, args=(part,))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()

    extra = derived_parts(build) if any(part.name == "pnr-seeds" for part in parts) else []
    if not args.only:
        extra.append(frozen_part())
    text, failed = write_summary(os.path.join(out, "summary.txt"), commit, parts, extra, started)
    print(text, flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
