#!/usr/bin/env python3
import argparse
import fcntl
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))

import ci  # noqa: E402
import table  # noqa: E402

IGNORED = {".git", "build", "__pycache__"}


UNIT_TESTS = [
    ("unit-capture", ("converter_port", "capture_crossing", "clock_supervisor", "element_front_end", "sync_")),
    ("unit-dsp", ("polyphase_filter", "filter_multiplier", "dft_", "real_dft", "prototype_pkg")),
    ("unit-output", ("beamformer", "beam_multiplier", "weight_block", "output_", "frame_buffer", "crc32", "lvds_transmitter")),
    ("unit-control", ("control", "jtag_register_bridge")),
    ("unit-mac", ("rgmii_", "mac_")),
    ("unit-host", ("host_protocol", "command_engine", "host_port", "bus_synchronizer")),
    ("unit-snapshot", ("snapshot_buffer", "power_monitor")),
    ("unit-crossing", ("host_crossing", "host_executor", "register_arbiter")),
]


def unit_test(path):
    name = os.path.basename(path)
    return [check for check, prefixes in UNIT_TESTS if name.startswith(prefixes)]


def catchers(row):
    kind = table.row_kind(row)
    if kind == "rtl":
        return ["lint-slang", "lint-verilator", "lint-icarus"] + unit_test(row["file"]) + ["sim"]
    if kind == "constraints":
        return ["lpf", "pack"]
    return ["synth", "pack"]


def copy_tree(root, destination):
    destination = os.path.abspath(destination)
    if os.path.commonpath([destination, os.path.abspath(root)]) == os.path.abspath(root):
        inside = os.path.relpath(destination, root).split(os.sep)[0]
        if inside not in IGNORED:
            raise RuntimeError(f"copy {destination} would sit in the working tree")
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(root, destination, symlinks=True,
                    ignore=lambda folder, names: [n for n in names if n in IGNORED or n.endswith(".pyc")])
    os.makedirs(os.path.join(destination, "build"))


def caught(check, baseline, mutant):
    # where the unchanged design already fails a check, only a failure it does not have counts
    if mutant["status"] == "pass":
        return False
    if baseline["status"] == "pass":
        return True
    if check == "sim":
        base_cases, cases = baseline.get("cases", {}), mutant.get("cases", {})
        if any(verdict == "PASS" and cases.get(case) != "PASS" for case, verdict in base_cases.items()):
            return True
        if "summary" in baseline and "summary" not in mutant:
            return True
        return "summary" in baseline and mutant["summary"][1] > baseline["summary"][1]
    return bool(set(mutant.get("diagnostics", [])) - set(baseline.get("diagnostics", [])))


def shell_syntax(path):
    if not path.endswith(".sh"):
        return None
    with open(path) as handle:
        first = handle.readline()
    shell = "bash" if "bash" in first else "sh"
    checked = subprocess.run([shell, "-n", path], capture_output=True, text=True)
    if checked.returncode == 0:
        return None
    return (checked.stderr.strip().splitlines() or [f"{shell} -n failed"])[0]


class Baseline:

    def __init__(self, source, root, out, timeout):
        self.source = source
        self.root = root
        self.out = out
        self.timeout = timeout

    def build(self):
        if self.source == "run":
            return os.path.join(self.out, "baseline", "build")
        return os.path.dirname(os.path.abspath(self.source))

    def result(self, check):
        if self.source == "run":
            return self._run(check)
        deadline = time.monotonic() + self.timeout
        while time.monotonic() < deadline:
            try:
                with open(self.source) as handle:
                    results = json.load(handle)
            except (OSError, ValueError):
                results = {}
            entry = results.get(check)
            if entry is not None and entry.get("status") in ("pass", "fail"):
                return entry
            if entry is None and results and check not in results:
                raise RuntimeError(f"baseline run has no {check} check")
            time.sleep(5)
        raise RuntimeError(f"baseline {check} had no result after {self.timeout} s")

    def _run(self, check):
        folder = os.path.join(self.out, "baseline")
        os.makedirs(self.out, exist_ok=True)
        with open(os.path.join(self.out, "baseline.lock"), "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            cache = os.path.join(self.out, "baseline.json")
            results = {}
            if os.path.exists(cache) and os.path.exists(folder):
                with open(cache) as handle:
                    results = json.load(handle)
            else:
                copy_tree(self.root, folder)
            if check not in results:
                if check == "pack" and "synth" not in results:
                    results["synth"] = run_in(folder, "synth").as_dict()
                results[check] = run_in(folder, check).as_dict()
                with open(cache, "w") as handle:
                    json.dump(results, handle, indent=1)
            return results[check]


def run_in(folder, check):
    build = os.path.join(folder, "build")
    return ci.run_check(check, folder, build, os.path.join(build, "logs"))


def plant(row, root, out, baseline):
    report = {"id": row["id"], "file": row["file"], "operator": row["operator"], "checks": []}
    if row["status"] != "active":
        report.update(verdict="retired", reason=f"status {row['status']}: {row['reason']}")
        return report
    try:
        located = table.locate(root, row)
    except table.TableError as error:
        report.update(verdict="lost", reason=str(error))
        return report
    original = located.lines[located.index]
    report.update(located=f"{located.name}:{located.index + 1} ({located.how})",
                  original=original, mutated=located.text)
    folder = os.path.join(out, row["id"])
    copy_tree(root, folder)
    lines = list(located.lines)
    lines[located.index] = located.text
    with open(os.path.join(folder, located.name), "w") as handle:
        handle.write("\n".join(lines))
    print(f"{row['id']}: {row['operator']} at {report['located']}", flush=True)
    print(f"  - {original.strip()}\n  + {located.text.strip()}", flush=True)

    syntax = shell_syntax(os.path.join(folder, located.name))
    if syntax is not None:
        report.update(verdict="does not build", reason=syntax)
        return report

    build = os.path.join(folder, "build")
    for check in catchers(row):
        if check == "pack" and "synth" not in catchers(row):
            base = baseline.result("synth")
            if base["status"] != "pass":
                report.update(verdict="not caught", reason="baseline synthesis failed, so pack cannot judge")
                return report
            shutil.copytree(os.path.join(baseline.build(), "flow"), os.path.join(build, "flow"), symlinks=True)
        mutant = run_in(folder, check).as_dict()
        entry = {"check": check, "status": mutant["status"], "reason": mutant["reason"]}
        report["checks"].append(entry)
        print(f"  {check}: {mutant['status']} {mutant['reason']}", flush=True)
        if mutant["status"] == "pass":
            continue
        base = baseline.result(check)
        entry["baseline"] = base["status"]
        if check == "lint-slang" and base["status"] == "pass":
            report.update(verdict="does not build", reason=mutant["reason"])
            return report
        if caught(check, base, mutant):
            report.update(verdict="caught", caught_by=check)
            return report
        if check == "synth":
            break
    tried = ", ".join(c["check"] for c in report["checks"])
    report.update(verdict="not caught", reason=f"passed or failed as the baseline did: {tried}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Plant faults of the fault table in copies of the "
                                                 "repository and run the checks that should catch them.")
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "faults", "faults.tsv"))
    parser.add_argument("--id", nargs="*", help="fault ids; all active rows when omitted")
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ci", "faults"))
    parser.add_argument("--baseline", default="run",
                        help="results.json of a running ci.py, or 'run' to compute the baseline here")
    parser.add_argument("--baseline-timeout", type=int, default=1500)
    parser.add_argument("--show", action="store_true", help="only locate and print each fault")
    parser.add_argument("--json", help="write the report of the (single) fault here")
    args = parser.parse_args()

    try:
        _, rows = table.load(args.table)
    except (OSError, table.TableError) as error:
        print(f"plant: {error}", file=sys.stderr)
        return 2
    picked = [row for row in rows if (row["id"] in args.id if args.id else row["status"] == "active")]
    missing = set(args.id or []) - {row["id"] for row in picked}
    if missing:
        print(f"plant: no fault {', '.join(sorted(missing))} in {args.table}", file=sys.stderr)
        return 2
    if args.json and len(picked) != 1:
        print("plant: --json takes exactly one fault", file=sys.stderr)
        return 2

    if args.show:
        for row in picked:
            try:
                located = table.locate(args.root, row)
                print(f"{row['id']} {row['operator']} {located.name}:{located.index + 1} ({located.how})")
                print(f"  - {located.lines[located.index].strip()}\n  + {located.text.strip()}")
            except table.TableError as error:
                print(f"{row['id']} lost: {error}")
        return 0

    baseline = Baseline(args.baseline, os.path.abspath(args.root), os.path.abspath(args.out),
                        args.baseline_timeout)
    reports = []
    for row in picked:
        try:
            report = plant(row, os.path.abspath(args.root), os.path.abspath(args.out), baseline)
        except (OSError, RuntimeError) as error:
            report = {"id": row["id"], "verdict": "error", "reason": str(error)}
        reports.append(report)
        detail = f"by {report['caught_by']}" if report.get("caught_by") else report.get("reason", "")
        print(f"{row['id']}: {report['verdict']} {detail}", flush=True)
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(report, handle, indent=1)
    return 0 if all(report["verdict"] == "caught" for report in reports) else 1


if __name__ == "__main__":
    sys.exit(main())
