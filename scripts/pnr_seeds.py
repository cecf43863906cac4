#!/usr/bin/env python3
"""Place and route the committed seed and three others side by side on one netlist, and judge them."""

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
# the committed seed is run with the other three of seeds 1 to 4
SEEDS = [1, 2, 3, 4]

CLOCK_LINE = re.compile(r"^\s+(\S+)\s+([\d.]+) MHz constraint\s+([\d.]+) MHz achieved\s+(PASS|FAIL)(.*)$")
HOLD_LINE = re.compile(r"^hold: (\d+) violations")
CROSSING_LINE = re.compile(r"^\s+(\d+) crossing paths, (\d+) unclassified, (\d+) over bound$")
RESULT_LINE = re.compile(r"^result: (PASS|FAIL)$")


def committed_seed():
    return int((ROOT / "flow" / "seed").read_text().split()[0])


def read_timing(path):
    """Clocks, hold, crossings and result of one seed's timing excerpt; a missing part stays None."""
    found = {"clocks": {}, "hold": None, "crossings": None, "result": None}
    if not path.exists():
        return found
    section = None
    for line in path.read_text(errors="replace").splitlines():
        if line and not line.startswith(" "):
            section = line.split(":")[0].strip()
        match = CLOCK_LINE.match(line)
        if section == "clocks" and match:
            found["clocks"][match.group(1)] = {"constraint": float(match.group(2)),
                                               "achieved": float(match.group(3)), "verdict": match.group(4),
                                               "note": match.group(5).strip(", ")}
            continue
        match = HOLD_LINE.match(line)
        if match:
            found["hold"] = int(match.group(1))
            continue
        match = CROSSING_LINE.match(line)
        if match:
            found["crossings"] = {"paths": int(match.group(1)), "unclassified": int(match.group(2)),
                                  "over": int(match.group(3))}
            continue
        match = RESULT_LINE.match(line)
        if match:
            found["result"] = match.group(1)
    return found


def judge_seed(folder, exit_code, started=0.0):
    """Verdict of one seed from its folder: timing excerpt, exit status of pnr.sh and the bitstream."""
    folder = pathlib.Path(folder)
    timing = read_timing(folder / "timing.txt")
    bitstream = folder / "ussuri_bf.bit"
    packed = bitstream.exists() and bitstream.stat().st_size > 0 and bitstream.stat().st_mtime >= started
    problems = []
    if exit_code is None:
        problems.append("did not finish")
    elif exit_code != 0:
        problems.append(f"pnr.sh exit {exit_code}")
    if not timing["clocks"]:
        problems.append("no clock in the timing excerpt")
    failing = [name for name, clock in timing["clocks"].items() if clock["verdict"] != "PASS"]
    if failing:
        problems.append("clock " + ", ".join(failing) + " not met")
    if timing["hold"] is None:
        problems.append("no hold line")
    elif timing["hold"]:
        problems.append(f"{timing['hold']} hold violations")
    crossings = timing["crossings"]
    if crossings is None:
        problems.append("no crossing summary")
    elif crossings["paths"] == 0 or crossings["unclassified"] or crossings["over"]:
        problems.append(f"crossings {crossings['paths']} paths, {crossings['unclassified']} unclassified, "
                        f"{crossings['over']} over bound")
    if timing["result"] != "PASS":
        problems.append(f"timing result {timing['result'] or 'missing'}")
    if not packed:
        problems.append("no bitstream")
    return {"exit": exit_code, "clocks": timing["clocks"], "hold": timing["hold"], "crossings": crossings,
            "routed": (folder / "routed.json").exists(), "packed": packed,
            "verdict": "pass" if not problems else "fail", "problems": problems}


def overall(results, committed):
    """The committed seed and at least one other must pass."""
    problems = []
    if committed not in results:
        problems.append(f"committed seed {committed} was not run")
    elif results[committed]["verdict"] != "pass":
        problems.append(f"committed seed {committed} fails: {'; '.join(results[committed]['problems'])}")
    others = [seed for seed in results if seed != committed]
    passing = [seed for seed in others if results[seed]["verdict"] == "pass"]
    if len(others) < 3:
        problems.append(f"{len(others)} other seeds run, 3 needed")
    if not passing:
        problems.append("no other seed passes")
    return not problems, problems


def short_clock(name):
    return name.replace("jtag_bridge.", "").replace("capture_clk[0]", "capture_a").replace("capture_clk[1]", "capture_b")


def table(results, committed):
    clocks = []
    for result in results.values():
        for name in result["clocks"]:
            if name not in clocks:
                clocks.append(name)
    header = ["seed"] + [short_clock(name) for name in clocks] + ["hold", "crossings", "pack", "verdict"]
    rows = [header]
    for seed, result in results.items():
        row = [f"{seed}{' (committed)' if seed == committed else ''}"]
        for name in clocks:
            clock = result["clocks"].get(name)
            row.append(f"{clock['achieved']:.2f}{'' if clock['verdict'] == 'PASS' else ' FAIL'}" if clock else "-")
        row.append("-" if result["hold"] is None else str(result["hold"]))
        crossings = result["crossings"]
        row.append("-" if crossings is None else
                   f"{crossings['paths']}/{crossings['unclassified']}/{crossings['over']}")
        row.append("yes" if result["packed"] else "no")
        row.append(result["verdict"].upper())
        rows.append(row)
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("Fmax in MHz against the constraint of each clock; hold violations; crossing paths/unclassified/"
                 "over bound; bitstream packed")
    constraints = {}
    for result in results.values():
        for name, clock in result["clocks"].items():
            constraints.setdefault(short_clock(name), clock["constraint"])
    lines.append("constraints: " + ", ".join(f"{name} {value:.2f}" for name, value in constraints.items()))
    return "\n".join(lines)


def run_seeds(seeds, build, netlist, timeout, threads):
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"), THREADS=str(threads))
    processes = {}
    started = time.time()
    for seed in seeds:
        folder = build / f"seed{seed}"
        folder.mkdir(parents=True)
        (folder / "ussuri_bf.json").symlink_to(netlist)
        log = open(folder / "run.out", "w")
        processes[seed] = (subprocess.Popen(["sh", str(ROOT / "flow" / "pnr.sh")], cwd=ROOT, stdout=log,
                                            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                            env=dict(environment, BUILD=str(folder), SEED=str(seed)),
                                            start_new_session=True), log)
        print(f"seed {seed}: started, pid {processes[seed][0].pid}", flush=True)
    codes = {}
    for seed, (process, log) in processes.items():
        remaining = max(1.0, timeout - (time.time() - started))
        try:
            codes[seed] = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            codes[seed] = None
        log.close()
        (build / f"seed{seed}" / "exit.txt").write_text(f"{codes[seed]}\n")
        print(f"seed {seed}: {'timed out' if codes[seed] is None else f'exit {codes[seed]}'} after "
              f"{(time.time() - started) / 60:.0f} min", flush=True)
    return codes, started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "flow")
    parser.add_argument("--seeds", type=int, nargs="*", help="default: the committed seed and the other three of 1 to 4")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for all seeds together")
    parser.add_argument("--threads", type=int, default=3, help="nextpnr threads per seed")
    parser.add_argument("--judge", action="store_true", help="judge the seed folders of an earlier run only")
    args = parser.parse_args()

    committed = committed_seed()
    seeds = args.seeds or [committed] + [seed for seed in SEEDS if seed != committed]
    build = args.build.resolve()
    folder = build / "seeds"
    netlist = build / "ussuri_bf.json"

    if args.judge:
        codes = {}
        for seed in seeds:
            exit_file = folder / f"seed{seed}" / "exit.txt"
            text = exit_file.read_text().strip() if exit_file.exists() else "None"
            codes[seed] = None if text == "None" else int(text)
        started = 0.0
    else:
        if not netlist.exists():
            print(f"FAIL no netlist {netlist}; run make synth first")
            return 1
        # a folder left by an earlier run must not lend its reports to this one
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        codes, started = run_seeds(seeds, folder, netlist, args.timeout, args.threads)

    results = {seed: judge_seed(folder / f"seed{seed}", codes[seed], started) for seed in seeds}
    ok, problems = overall(results, committed)
    text = table(results, committed)
    print(text)
    for seed, result in results.items():
        for problem in result["problems"]:
            print(f"  seed {seed}: {problem}")
    verdict = "PASS" if ok else "FAIL"
    print(f"{verdict} seeds: committed seed {committed} and at least one of the others meet every clock, hold, "
          f"crossing bound and pack" + ("" if ok else f" ({'; '.join(problems)})"))
    (folder / "seeds.txt").write_text(text + "\n" + verdict + "\n")
    (folder / "seeds.json").write_text(json.dumps({"committed": committed, "verdict": verdict.lower(),
                                                   "problems": problems,
                                                   "seeds": {str(seed): result for seed, result in results.items()}},
                                                  indent=1))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
