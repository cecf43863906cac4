#!/usr/bin/env python3
"""Four-state run of the whole top level in Icarus, checked for unknown control outputs after reset."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_case  # noqa: E402

BUILD = ROOT / "build" / "sim" / "four_state"
DOMAINS = ["power_on", "array", "output", "ethernet"]

# the planted fault: the sticky EVENTS register loses its power-on reset
MUTANT_FILE = "rtl/control.sv"
MUTANT_LINE = "events <= '0;"


def sources(directory):
    files = [directory / line for line in (ROOT / "rtl" / "files.f").read_text().split()]
    files += sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    files += [ROOT / "tb" / "top" / name for name in ("rgmii_phy_model.sv", "converter_spi_model.sv", "tb_top.sv",
                                                      "four_state_monitor.sv")]
    return files


def planted_copy(directory):
    """A copy of the RTL with one reset removed; fails unless the line occurs exactly once."""
    copy = directory / "rtl_copy"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    path = copy / MUTANT_FILE
    lines = path.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == MUTANT_LINE]
    if len(hits) != 1:
        raise RuntimeError(f"{MUTANT_FILE}: '{MUTANT_LINE}' found {len(hits)} times, expected once")
    del lines[hits[0]]
    path.write_text("".join(lines))
    return copy, hits[0] + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="four_state", help="case name in tests/cases")
    parser.add_argument("--planted", action="store_true",
                        help=f"run on a copy of the RTL without the reset '{MUTANT_LINE}' in {MUTANT_FILE}; "
                             "passes only if the run fails")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    results = []

    def report(verdict, text):
        results.append((verdict, text))
        print(f"{verdict} {text}", flush=True)

    def finish():
        passed = sum(1 for verdict, _ in results if verdict == "PASS")
        print(f"{passed} passed, {len(results) - passed} failed")
        return 0 if passed == len(results) else 1

    name = args.case + ("_planted" if args.planted else "")
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    rtl_root = ROOT
    if args.planted:
        try:
            rtl_root, line = planted_copy(directory)
        except RuntimeError as error:
            report("FAIL", f"planted fault: {error}")
            return finish()
        print(f"INFO planted fault: {MUTANT_FILE} line {line} '{MUTANT_LINE}' removed", flush=True)

    case_path = ROOT / "tests" / "cases" / f"{args.case}.json"
    case = json.loads(case_path.read_text())
    case_dir = directory / "case"
    try:
        run_case.generate(case, args.case, case_dir)
    except Exception as error:  # a case that cannot be generated fails
        report("FAIL", f"stimulus generation: {error}")
        return finish()

    # same defines as the Verilator build of the top-level testbench
    defines = ["-DTB_ICARUS", "-DTB_REGISTER_PATH=dut.jtag_bridge"]
    if "HOST_HOLD_OFF_CYCLES" in (ROOT / "rtl" / "ussuri_bf_top.sv").read_text():
        defines += ["-DTB_HOST_PARAMETERS", "-DTB_HOST_HOLD_OFF_CYCLES=4096", "-DTB_PHY_RESET_CYCLES=64"]
    binary = directory / "tb.vvp"
    compile_log = directory / "compile.log"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_top", "-s", "four_state_monitor"]
                              + defines + [str(path) for path in sources(rtl_root)],
                              capture_output=True, text=True)
    compile_log.write_text(compiled.stdout + compiled.stderr)
    report("PASS" if compiled.returncode == 0 else "FAIL", f"Icarus compile (log {compile_log})")
    if compiled.returncode != 0:
        return finish()

    started = time.time()
    try:
        with open(case_dir / "sim.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(binary), f"+case_dir={case_dir}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout, cwd=directory)
        events = (case_dir / "events.txt").read_text() if (case_dir / "events.txt").exists() else ""
        ran = result.returncode == 0 and "\nend " in events
        detail = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        ran = False
        detail = f"timed out after {args.timeout} s"
    report("PASS" if ran else "FAIL", f"simulation ran to the end ({detail}, {time.time() - started:.0f} s)")
    if not ran:
        return finish()

    monitor = case_dir / "four_state.txt"
    lines = monitor.read_text().splitlines() if monitor.exists() else []
    summary = [line.split() for line in lines if line.startswith("summary ")]
    if len(summary) != 1 or len(summary[0]) != 5:
        report("FAIL", f"monitor summary missing in {monitor}")
        return finish()
    unknowns, header_bits, reads, released = int(summary[0][1]), int(summary[0][2]), int(summary[0][3]), summary[0][4]
    parsed = {"release", "unknown", "read", "summary"}
    stray = [line for line in lines if line.split(" ", 1)[0] not in parsed]
    if stray:
        report("FAIL", f"unparsed monitor line: {stray[0]}")

    releases = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("release ")}
    missing = [domain for domain in DOMAINS if domain not in releases]
    report("PASS" if not missing and released == "1111" else "FAIL",
           "every domain's reset released (" + ", ".join(f"{domain} {releases[domain] / 1e6:.3f} us"
                                                         for domain in DOMAINS if domain in releases)
           + (f"; never released: {', '.join(missing)}" if missing else "") + ")")

    found = [line for line in lines if line.startswith("unknown ")]
    report("PASS" if unknowns == 0 and not found else "FAIL",
           f"no X or Z on a control output after its domain's reset ({unknowns} found"
           + (f", first: {found[0]}" if found else "") + ")")
    report("PASS" if header_bits > 0 else "FAIL", f"header bits checked at the clock pair edges ({header_bits})")

    swept = {event["address"] for event in case.get("events", []) if event["op"] == "read"}
    read_addresses = {int(line.split()[1], 16) for line in lines if line.startswith("read ")}
    unread = sorted(swept - read_addresses)
    report("PASS" if reads > 0 and not unread else "FAIL",
           f"register reads checked ({reads}, {len(swept)} addresses of the map"
           + (f", never read: {', '.join(f'{address:#05x}' for address in unread)}" if unread else "") + ")")

    # the first beams, against the reference model
    check = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_case.py"), str(case_dir)],
                           capture_output=True, text=True)
    (case_dir / "check.log").write_text(check.stdout + check.stderr)
    checks = [line for line in check.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    failed = [line for line in checks if line.startswith("FAIL ")]
    report("PASS" if check.returncode == 0 and checks and not failed else "FAIL",
           f"beams and registers against the reference model ({len(checks) - len(failed)} of {len(checks)} checks"
           + (f", first failure: {failed[0][5:]}" if failed else "") + f", log {case_dir / 'check.log'})")

    if args.planted:
        caught = any(verdict == "FAIL" and text.startswith("no X or Z") for verdict, text in results)
        print(f"INFO planted fault {'caught' if caught else 'missed'}", flush=True)
        results[:] = [("PASS" if caught else "FAIL", "planted reset removal caught by the four-state check")]
        print(f"{results[0][0]} {results[0][1]}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
