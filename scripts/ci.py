#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAULT_TABLE = "tests/faults/faults.tsv"
LPF = "constraints/ussuri_bf.lpf"
DEVICE_LUTS = 83640
SUMMARY = re.compile(r"^\s*(?:\w+:\s*)?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")
CASE = re.compile(r"^(PASS|FAIL) (.+)$")
DIAGNOSTIC = re.compile(r"^\s*(%(Error|Warning)[-\w]*:|ERROR:|Error:|Warning:|FAIL\b|TIMEOUT\b|Traceback|"
                        r"\w*Error:|\S+:\d+:(\d+:)?\s*(fatal error|error|warning|sorry)\b)")


class Result:
    def __init__(self, name, status, reason="", seconds=0.0, log="", **extra):
        self.name = name
        self.status = status
        self.reason = reason
        self.seconds = seconds
        self.log = log
        self.extra = extra

    def as_dict(self):
        out = {"status": self.status, "reason": self.reason, "seconds": round(self.seconds, 1), "log": self.log}
        out.update(self.extra)
        return out


# running one command

def run(argv, cwd, timeout, log_path, env=None):
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.monotonic()
    # each check runs as from a shell, not as a sub-make of "make ci"
    full_env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    full_env.setdefault("TMPDIR", "/tmp")
    full_env.update(env or {})
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(argv) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(argv, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=full_env, start_new_session=True)
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            return 127, f"cannot start {argv[0]}: {error}", time.monotonic() - start
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            code = None
    with open(log_path, errors="replace") as log:
        text = log.read()
    return code, text, time.monotonic() - start


def last_line(text, pattern=None):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if pattern is not None:
        picked = [line for line in lines if re.search(pattern, line)]
        if picked:
            return picked[0][:300]
    return lines[-1][:300] if lines else "no output"


def diagnostics(text, root, build):
    found = set()
    for line in text.splitlines():
        if DIAGNOSTIC.search(line):
            line = line.replace(os.path.abspath(build), "<build>").replace(os.path.abspath(root), "<root>")
            line = re.sub(r"(:\d+):\d+:", r"\1:", line)
            found.add(re.sub(r"\s+", " ", line.strip()))
    return sorted(found)


# checks

def check_definitions(root, build):
    make = ["make", "--no-print-directory", f"BUILD={build}"]
    return {
        "synth": (make + ["synth"], 1200, parse_synth),
        "sim": ([sys.executable, "scripts/run_case.py", "--ci"], 1200, parse_sim),
        "lint-verilator": (make + ["lint-verilator"], 600, parse_exit),
        "lint-slang": (make + ["lint-slang"], 600, parse_slang),
        "lint-icarus": (make + ["lint-icarus"], 600, parse_exit),
        "refmodel": (make + ["refmodel"], 600, parse_exit),
        "lpf": ([sys.executable, "scripts/check_lpf.py"], 300, parse_exit),
        "pin-plan": ([sys.executable, "scripts/pin_plan.py", "--check"], 300, parse_exit),
        "ci-machinery": ([sys.executable, "-m", "unittest", "discover", "-s", "scripts/faults", "-p", "test_*.py"],
                            300, parse_unittest),
        "pack": (make + ["-o", "synth", "pack"], 900, parse_pack),
        "unit-capture": (["bash", "tb/unit/capture/run.sh"], 900, parse_sim),
        "unit-dsp": ([sys.executable, "tb/unit/dsp/run_dsp_tests.py", "--simulator", "verilator"], 900, parse_sim),
        "unit-output": ([sys.executable, "tb/unit/output/run_tests.py"], 900, parse_sim),
        "unit-control": ([sys.executable, "tb/unit/control/run_tests.py"], 900, parse_sim),
        "unit-mac": ([sys.executable, "tb/unit/mac/run_tests.py"], 900, parse_sim),
        "unit-host": ([sys.executable, "tb/unit/host/run_tests.py"], 900, parse_sim),
        "unit-crossing": ([sys.executable, "tb/unit/crossing/run_tests.py", "--ci"], 900, parse_sim),
        "unit-snapshot": ([sys.executable, "tb/unit/snapshot/run_tests.py", "--simulator", "verilator"], 900,
                          parse_sim),
        "unit-mult": (["make", "--no-print-directory", "-C", "tb", "mult-model"], 300, parse_sim),
        "unit-dp16kd": (["make", "--no-print-directory", "-C", "tb", "dp16kd-model"], 300, parse_sim),
    }


DEPENDS = {"pack": ["synth"]}


def run_check(name, root, build, log_dir, definitions=None):
    definitions = definitions or check_definitions(root, build)
    argv, timeout, parser = definitions[name]
    log_path = os.path.join(log_dir, f"{name}.log")
    started = time.time()
    code, text, seconds = run(argv, root, timeout, log_path)
    if code is None:
        return Result(name, "fail", f"timed out after {timeout} s", seconds, log_path,
                      diagnostics=["timeout"])
    result = parser(name, code, text, root, build, started)
    result.seconds = seconds
    result.log = log_path
    result.extra.setdefault("diagnostics", diagnostics(text, root, build))
    return result


def first_error(text):
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("$ ")]
    for pattern in (r"\berror:|%Error|^ERROR:(?!.*see full log)|^FAIL", r"(?i)error"):
        picked = [line for line in lines if re.search(pattern, line)]
        if picked:
            return picked[0][:300]
    return lines[0][:300] if lines else "no output"


def parse_exit(name, code, text, root, build, started):
    if code == 0:
        return Result(name, "pass")
    return Result(name, "fail", f"exit {code}: {first_error(text)}")


def with_log(text, path, started):
    # yosys -q keeps slang's messages out of the output, so they are read from its log
    if os.path.exists(path) and os.path.getmtime(path) >= started - 1:
        with open(path, errors="replace") as handle:
            return text + "\n" + handle.read()
    return text


def parse_slang(name, code, text, root, build, started):
    text = with_log(text, os.path.join(build, "lint", "slang.log"), started)
    result = parse_exit(name, code, text, root, build, started)
    result.extra["diagnostics"] = diagnostics(text, root, build)
    return result


def parse_unittest(name, code, text, root, build, started):
    ran = re.search(r"^Ran (\d+) tests?", text, re.MULTILINE)
    if code != 0:
        return Result(name, "fail", f"exit {code}: {first_error(text)}")
    if ran is None or int(ran.group(1)) == 0:
        return Result(name, "fail", "no test ran")
    skipped = re.search(r"^OK \(skipped=(\d+)\)", text, re.MULTILINE)
    if skipped:
        return Result(name, "fail", f"{skipped.group(1)} of {ran.group(1)} tests skipped")
    return Result(name, "pass", f"{ran.group(1)} tests")


def parse_synth(name, code, text, root, build, started):
    text = with_log(text, os.path.join(build, "flow", "synth.log"), started)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if code != 0 or errors:
        result = Result(name, "fail", f"exit {code}: {first_error(text)}")
    else:
        result = Result(name, "pass")
    result.extra["diagnostics"] = diagnostics(text, root, build)
    return result


def parse_cases(text):
    # keyed by the line without its parenthesized figures, which change from run to run
    cases = {}
    for line in text.splitlines():
        found = CASE.match(line.strip())
        if found:
            key = re.sub(r"\s*\([^)]*\)", "", found.group(2)).strip()
            cases[key] = found.group(1) if cases.get(key, "PASS") == "PASS" else "FAIL"
    return cases


def parse_sim(name, code, text, root, build, started):
    summary = None
    for line in text.splitlines():
        found = SUMMARY.match(line)
        if found:
            # a skipped check counts as failed
            summary = (int(found.group(1)), int(found.group(2)) + int(found.group(3) or 0))
    cases = parse_cases(text)
    if summary is None:
        return Result(name, "fail", f"exit {code}, no 'N passed, N failed' line: {last_line(text)}", cases=cases)
    passed, failed = summary
    extra = {"summary": [passed, failed], "cases": cases}
    if failed or code != 0:
        first = next((line.strip() for line in text.splitlines() if line.startswith("FAIL")), "")
        return Result(name, "fail", f"{passed} passed, {failed} failed, exit {code}; {first}"[:300], **extra)
    if passed == 0:
        return Result(name, "fail", "no case ran", **extra)
    return Result(name, "pass", f"{passed} passed", **extra)


def pack_logs(text, build, started):
    texts = [text]
    for folder, _, files in os.walk(os.path.join(build, "flow")):
        for file_name in files:
            path = os.path.join(folder, file_name)
            if file_name.endswith(".log") and os.path.getmtime(path) >= started - 1:
                with open(path, errors="replace") as handle:
                    content = handle.read()
                if "Packing" in content or "utilisation" in content:
                    texts.append(content)
    return "\n".join(texts)


def lpf_ports(root):
    located, typed = set(), set()
    with open(os.path.join(root, LPF)) as handle:
        for line in handle:
            line = line.split("#")[0]
            found = re.search(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"[^"]+"', line)
            if found:
                located.add(found.group(1))
            found = re.search(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*\bIO_TYPE\s*=\s*\w+', line)
            if found:
                typed.add(found.group(1))
    return located, typed


def parse_pack(name, code, text, root, build, started):
    problems = []
    for folder in ("flow",):
        for file_name in sorted(os.listdir(os.path.join(root, folder))):
            with open(os.path.join(root, folder, file_name), errors="replace") as handle:
                if "lpf-allow-unconstrained" in handle.read():
                    problems.append(f"{folder}/{file_name} uses --lpf-allow-unconstrained")
    log = pack_logs(text, build, started)
    for line in log.splitlines():
        if re.search(r"unconstrained", line, re.IGNORECASE) and not line.startswith("$"):
            problems.append(line.strip()[:200])
            break
    if code != 0:
        problems.append(f"exit {code}: {last_line(log, r'ERROR')}")
    luts = re.search(r"Total LUT4s:\s+(\d+)/\s*(\d+)", log)
    device = re.search(r"Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\n?)+)", log)
    if code == 0 and (luts is None or device is None):
        problems.append("no utilisation report in the nextpnr log")
    utilisation = {}
    if luts is not None:
        used, total = int(luts.group(1)), int(luts.group(2))
        utilisation["LUT4"] = [used, total]
        if total != DEVICE_LUTS:
            problems.append(f"device has {total} LUT4s, not the LFE5U-85F's {DEVICE_LUTS}")
        if used > total:
            problems.append(f"LUT4 overflow: {used}/{total}")
    if device is not None:
        for found in re.finditer(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)", device.group(1)):
            resource, used, total = found.group(1), int(found.group(2)), int(found.group(3))
            utilisation[resource] = [used, total]
            if used > total:
                problems.append(f"{resource} overflow: {used}/{total}")
    pins = sorted(set(re.findall(r"pin '([^']+)\$tr_io' constrained to Bel", log)))
    if code == 0:
        located, typed = lpf_ports(root)
        if not pins:
            problems.append("no constrained pin in the nextpnr log")
        for pin in pins:
            if pin not in typed:
                problems.append(f"port {pin} has no IO_TYPE in {LPF}")
                break
        stale = sorted(located - set(pins))
        if stale and pins:
            problems.append(f"{len(stale)} LOCATE entries match no port, first {stale[0]}")
    clocks = re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log)
    extra = {"utilisation": utilisation, "pins": len(pins), "derived_clocks": clocks}
    problems = list(dict.fromkeys(problems))
    if problems:
        return Result(name, "fail", "; ".join(problems[:3]), **extra)
    busiest = max(utilisation.items(), key=lambda item: item[1][0] / max(item[1][1], 1))
    return Result(name, "pass", f"{len(pins)} pins, LUT4 {utilisation['LUT4'][0]}/{utilisation['LUT4'][1]}, "
                  f"fullest {busiest[0]} {busiest[1][0]}/{busiest[1][1]}", **extra)


# fault table and planted faults

def check_fault_table(path, root, allow_uncommitted):
    sys.path.insert(0, os.path.join(ROOT, "scripts", "faults"))
    import table
    if not os.path.exists(path):
        return Result("fault-table", "fail", f"{os.path.relpath(path, root)} is missing"), []
    try:
        _, rows = table.load(path)
    except table.TableError as error:
        return Result("fault-table", "fail", str(error)), []
    active = [row for row in rows if row["status"] == "active"]
    settings = [row for row in active if table.row_kind(row) in table.SETTINGS_KINDS]
    problems = []
    if len(active) < 3:
        problems.append(f"{len(active)} active faults, at least 3 needed")
    if not settings:
        problems.append("no active fault in the constraints or flow settings")
    if not allow_uncommitted:
        relative = os.path.relpath(path, root)
        tracked = subprocess.run(["git", "ls-files", "--error-unmatch", relative], cwd=root,
                                 capture_output=True, text=True)
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", relative], cwd=root,
                                 capture_output=True, text=True)
        if tracked.returncode != 0:
            problems.append(f"{relative} is not committed")
        elif changed.returncode != 0:
            problems.append(f"{relative} has uncommitted changes")
    note = f"{len(active)} active ({len(settings)} in constraints or flow), {len(rows) - len(active)} retired"
    if problems:
        return Result("fault-table", "fail", "; ".join(problems)), active
    return Result("fault-table", "pass", note), active


def run_fault(row, table_path, root, build, results_path, log_dir, timeout):
    name = f"fault-{row['id']}"
    out = os.path.join(build, "faults")
    report = os.path.join(out, f"{row['id']}.json")
    if os.path.exists(report):
        os.remove(report)
    argv = [sys.executable, "scripts/faults/plant.py", "--table", table_path, "--id", row["id"],
            "--out", out, "--baseline", results_path, "--json", report]
    code, text, seconds = run(argv, root, timeout, os.path.join(log_dir, f"{name}.log"))
    label = f"{row['operator']} in {row['file']}"
    if code is None:
        return Result(name, "fail", f"{label}: timed out after {timeout} s", seconds)
    try:
        with open(report) as handle:
            verdict = json.load(handle)
    except (OSError, ValueError):
        return Result(name, "fail", f"{label}: no report, exit {code}: {last_line(text)}", seconds)
    if verdict.get("verdict") == "caught":
        return Result(name, "pass", f"{label}: caught by {verdict['caught_by']}", seconds)
    return Result(name, "fail", f"{label}: {verdict.get('verdict')}: {verdict.get('reason', '')}"[:300], seconds)


# scheduling

class Board:
    # results.json is read by plant.py as the baseline of the planted faults

    def __init__(self, path):
        self.path = path
        self.lock = threading.Lock()
        self.results = {}
        self.write()

    def start(self, name, status="running"):
        with self.lock:
            self.results[name] = {"status": status}
            self.write()

    def finish(self, result):
        with self.lock:
            self.results[result.name] = result.as_dict()
            self.write()
        mark = "PASS" if result.status == "pass" else "FAIL"
        reason = f": {result.reason}" if result.reason else ""
        print(f"{mark}  {result.name} ({result.seconds:.0f} s){reason}", flush=True)

    def write(self):
        temporary = self.path + ".tmp"
        with open(temporary, "w") as handle:
            json.dump(self.results, handle, indent=1)
        os.replace(temporary, self.path)


def main():
    parser = argparse.ArgumentParser(description="Run every CI check of the project.")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", os.cpu_count() or 4)),
                        help="checks run side by side")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ci"))
    parser.add_argument("--only", nargs="*", help="run only these checks ('faults' for the planted faults)")
    parser.add_argument("--faults-table", default=os.path.join(ROOT, FAULT_TABLE))
    parser.add_argument("--uncommitted-table", action="store_true",
                        help="accept a fault table that git does not hold as committed")
    parser.add_argument("--fault-timeout", type=int, default=1500)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    log_dir = os.path.join(build, "logs")
    os.makedirs(log_dir, exist_ok=True)
    board = Board(os.path.join(build, "results.json"))
    definitions = check_definitions(ROOT, build)
    wanted = set(args.only) if args.only else set(definitions) | {"faults"}
    if "faults" in wanted:
        # planted faults are judged against the baseline of every check that can catch them
        wanted |= set(definitions) - {"refmodel", "pin-plan", "ci-machinery"}
    unknown = wanted - set(definitions) - {"faults"}
    if unknown:
        parser.error(f"unknown check {', '.join(sorted(unknown))}")

    # pack reuses the netlist of synth, so the two run as one group
    groups = []
    for name in [name for name in definitions if name in wanted]:
        chained = [group for group in groups if set(DEPENDS.get(name, [])) & set(group)]
        if chained:
            chained[0].append(name)
        else:
            groups.append([name])

    slots = threading.Semaphore(max(1, args.jobs))
    waiting = [len(groups)]
    all_started = threading.Event()
    if not groups:
        all_started.set()

    def run_group(group):
        with slots:
            with board.lock:
                waiting[0] -= 1
                if waiting[0] == 0:
                    all_started.set()
            failed = None
            for name in group:
                if failed is not None:
                    result = Result(name, "fail", f"{failed} failed")
                else:
                    board.start(name)
                    try:
                        result = run_check(name, ROOT, build, log_dir, definitions)
                    except Exception as error:
                        result = Result(name, "fail", f"check crashed: {type(error).__name__}: {error}")
                board.finish(result)
                if result.status != "pass":
                    failed = name

    def run_planted(row, table_path):
        # a planted fault waits for baseline results, so it takes a slot only once
        # every baseline check holds one, or the two could deadlock
        name = f"fault-{row['id']}"
        all_started.wait()
        with slots:
            board.start(name)
            try:
                result = run_fault(row, table_path, ROOT, build, board.path, log_dir, args.fault_timeout)
            except Exception as error:
                result = Result(name, "fail", f"check crashed: {type(error).__name__}: {error}")
        board.finish(result)

    threads = []
    for group in groups:
        for name in group:
            board.start(name, "queued")
        threads.append(threading.Thread(target=run_group, args=(group,)))

    if "faults" in wanted:
        table_path = os.path.abspath(args.faults_table)
        result, active = check_fault_table(table_path, ROOT, args.uncommitted_table)
        board.finish(result)
        for row in active:
            board.start(f"fault-{row['id']}", "queued")
            threads.append(threading.Thread(target=run_planted, args=(row, table_path)))

    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    failed = sum(1 for value in board.results.values() if value["status"] != "pass")
    print(f"{len(board.results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
