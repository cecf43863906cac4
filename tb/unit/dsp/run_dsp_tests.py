"""Lint the filterbank and DFT and run their unit testbenches against the reference model.

Each case writes its vectors with dsp_vectors.py, builds its testbench and
passes only when the testbench prints "N passed, 0 failed" with N above zero
and exits cleanly. A missing tool, file or summary line fails the case.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RTL_ROOT = ROOT

PACKAGE = "rtl/ussuri_pkg.sv"
PROTOTYPE = "rtl/generated/prototype_pkg.sv"
FILTER = ["rtl/filter_multiplier.sv", "rtl/polyphase_filter.sv"]
MULTIPLIER_MODEL = "sim/ecp5/mult18x18d.v"
DFT = ["rtl/dft_rotator.sv", "rtl/dft_core.sv", "rtl/real_dft.sv"]

# case: testbench, RTL, CHAIN parameter, random coefficients
CASES = {
    "filter_signals": ("polyphase_filter_tb", FILTER, None, False),
    "filter_random": ("polyphase_filter_tb", FILTER, None, True),
    "filter_edges": ("polyphase_filter_tb", FILTER, None, True),
    "dft_random": ("real_dft_tb", FILTER + DFT, 0, False),
    "dft_structured": ("real_dft_tb", FILTER + DFT, 0, False),
    "chain": ("real_dft_tb", FILTER + DFT, 1, False),
}

# MULT18X18D inputs that the filterbank leaves open, as synthesis does for an inferred multiply
OPEN_PORTS = re.compile(r"MULT18X18D with dangling input port \d+ \((CLK[123]|CE[123]|RST[123]|SRI[AB]\d+)\) floating")
SUMMARY = re.compile(r"^[\w ]+: (\d+) passed, (\d+) failed$", re.MULTILINE)


def run(command, log, cwd=ROOT, timeout=1200):
    """Run a command, keep its output in log and return (status, output)."""
    try:
        result = subprocess.run(
            command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout
        )
        output, status = result.stdout, result.returncode
    except FileNotFoundError as error:
        output, status = f"cannot run {command[0]}: {error}\n", 127
    except subprocess.TimeoutExpired as error:
        output, status = f"{command[0]} timed out after {timeout} s\n{error.output or ''}", 124
    log.write_text(output)
    return status, output


def require(tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        print(f"missing tools: {', '.join(missing)}")
    return not missing


def lint(build):
    """Verilator -Wall, slang through yosys and Icarus on each unit alone.

    Findings in the shared package belong to its owner and are not counted.
    """
    directory = build / "lint"
    directory.mkdir(parents=True, exist_ok=True)
    failures = 0
    for top, files in (("polyphase_filter", FILTER), ("real_dft", DFT)):
        sources = [str(RTL_ROOT / name) for name in [PACKAGE, PROTOTYPE] + files]
        # the filterbank instantiates MULT18X18D: the simulators take the model, first so that its timescale
        # holds for every file, and slang takes yosys's cell declarations
        models = [str(RTL_ROOT / MULTIPLIER_MODEL)] if files == FILTER else []
        library = f"-v {yosys_cells()} " if files == FILTER else ""
        checks = {
            "verilator": ["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "--top-module", top]
            + models + sources,
            "slang": ["yosys", "-q", "-p", f"read_slang {library}--top {top} " + " ".join(sources)],
            "icarus": ["iverilog", "-g2012", "-Wall", "-o", str(directory / f"{top}.vvp"), "-s", top]
            + (["-Wno-timescale"] if models else []) + models + sources,
        }
        for tool, command in checks.items():
            status, output = run(command, directory / f"{top}_{tool}.log")
            if tool == "verilator":
                reported = [line for line in output.splitlines() if re.match(r"%(Warning|Error)", line)]
                reported = [line for line in reported if "Exiting due to" not in line]
            else:
                reported = [
                    line for line in output.splitlines()
                    if re.search(r"warning|error|sorry", line, re.IGNORECASE) and not OPEN_PORTS.search(line)
                ]
            findings = [line for line in reported if PACKAGE not in line]
            if tool == "verilator" and status != 0 and reported and not findings:
                status = 0
            if status != 0 or findings:
                failures += 1
                print(f"lint {top} {tool}: FAIL")
                for line in (findings or output.splitlines())[:10]:
                    print(f"  {line}")
            else:
                print(f"lint {top} {tool}: clean")
    return failures


def yosys_cells():
    result = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True, check=True)
    return Path(result.stdout.strip()) / "ecp5" / "cells_bb.v"


def build_testbench(simulator, testbench, rtl, chain, package, directory):
    models = [str(RTL_ROOT / MULTIPLIER_MODEL)] if "rtl/filter_multiplier.sv" in rtl else []
    sources = models + [str(RTL_ROOT / PACKAGE), str(package)] + [str(RTL_ROOT / name) for name in rtl]
    sources.append(str(HERE / f"{testbench}.sv"))
    directory.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "-j", "3", "-Wno-fatal", "--top-module", testbench, "-Mdir", str(directory)]
        if chain is not None:
            command.append(f"-GCHAIN={chain}")
        status, _ = run(command + sources, directory / "build.log")
        return status == 0, [str(directory / f"V{testbench}")]
    command = ["iverilog", "-g2012", "-o", str(directory / "testbench.vvp"), "-s", testbench]
    if chain is not None:
        command.append(f"-P{testbench}.CHAIN={chain}")
    status, _ = run(command + sources, directory / "build.log")
    return status == 0, ["vvp", "-n", str(directory / "testbench.vvp")]


def run_case(case, simulator, build, seed):
    testbench, rtl, chain, random_coefficients = CASES[case]
    vectors = build / "vectors" / f"{case}_{seed}"
    status, output = run(
        [sys.executable, str(HERE / "dsp_vectors.py"), case, str(vectors), "--seed", str(seed)],
        build / f"{case}_vectors.log",
    )
    if status != 0:
        print(f"{case}: vector generation failed\n{output}")
        return False
    print(output.strip())
    counts = (vectors / "counts.txt").read_text().split()
    package = vectors / "prototype_pkg.sv" if random_coefficients else RTL_ROOT / PROTOTYPE

    # a case with coefficients of its own compiles them in, so it gets its own build
    key = f"{simulator}_{testbench}_chain{chain}_{case if random_coefficients else 'design'}"
    directory = build / key
    if key not in run_case.built:
        built, executable = build_testbench(simulator, testbench, rtl, chain, package, directory)
        if not built:
            print(f"{case}: {simulator} build failed, see {directory / 'build.log'}")
            return False
        run_case.built[key] = executable
    executable = run_case.built[key]

    status, output = run(executable + [f"+vectors={vectors}"] + counts, build / f"{case}_{simulator}.log")
    summary = SUMMARY.findall(output)
    for line in output.splitlines():
        if line.startswith("mismatch") or SUMMARY.match(line):
            print(f"  {line}")
    if status != 0 or len(summary) != 1:
        print(f"{case}: {simulator} run failed (status {status}), see {build / f'{case}_{simulator}.log'}")
        return False
    passed, failed = (int(value) for value in summary[0])
    return passed > 0 and failed == 0


run_case.built = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="lint and cases to run, all by default: " + ", ".join(CASES))
    parser.add_argument("--simulator", choices=("verilator", "icarus", "both"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=Path, default=ROOT, help="tree that holds rtl/, for testing altered copies")
    parser.add_argument("--build", type=Path, default=Path(os.environ.get("BUILD", ROOT / "build")) / "dsp" / "unit")
    arguments = parser.parse_args()
    global RTL_ROOT
    RTL_ROOT = arguments.rtl.resolve()
    cases = arguments.cases or ["lint"] + list(CASES)
    unknown = [case for case in cases if case != "lint" and case not in CASES]
    if unknown:
        parser.error(f"unknown cases: {', '.join(unknown)}")
    simulators = ["verilator", "icarus"] if arguments.simulator == "both" else [arguments.simulator]
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    tools = {"verilator": ["verilator"], "icarus": ["iverilog", "vvp"]}
    needed = sum((tools[simulator] for simulator in simulators), [])
    if "lint" in cases:
        needed += ["verilator", "yosys", "yosys-config", "iverilog"]
    passed = failed = 0
    if not require(sorted(set(needed))):
        failed += 1
    else:
        for case in cases:
            if case == "lint":
                lint_failures = lint(build)
                passed += lint_failures == 0
                failed += lint_failures != 0
                continue
            for simulator in simulators:
                if run_case(case, simulator, build, arguments.seed):
                    passed += 1
                    print(f"{case} ({simulator}): PASS")
                else:
                    failed += 1
                    print(f"{case} ({simulator}): FAIL")
    print(f"dsp unit tests: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
