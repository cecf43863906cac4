"""Lint the RGMII MAC modules and run their unit testbenches.

Every testbench run must end with "N passed, N failed" and exit cleanly, or it
counts as failed. With --mutants each check is shown to fail on a faulty copy
of the RTL or of the testbench instead.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

RESET = "rtl/sync_reset.sv"
SYNC_BIT = "rtl/sync_bit.sv"
BUS = "rtl/bus_synchronizer.sv"
RGMII_RECEIVER = "rtl/rgmii_receiver.sv"
MAC_RECEIVER = "rtl/mac_receiver.sv"
MAC_TRANSMITTER = "rtl/mac_transmitter.sv"
RGMII_TRANSMITTER = "rtl/rgmii_transmitter.sv"
PRIMITIVES = "sim/ecp5/ecp5_primitives.v"
RECEIVE_TB = "tb/unit/mac/mac_receive_tb.sv"
TRANSMIT_TB = "tb/unit/mac/mac_transmit_tb.sv"

BENCHES = {
    "mac_receive_tb": [RESET, SYNC_BIT, BUS, RGMII_RECEIVER, MAC_RECEIVER, PRIMITIVES, RECEIVE_TB],
    "mac_transmit_tb": [RESET, SYNC_BIT, BUS, RGMII_RECEIVER, MAC_RECEIVER, MAC_TRANSMITTER, RGMII_TRANSMITTER,
                        PRIMITIVES, TRANSMIT_TB],
}

# run: simulator, testbench, plusargs
RUNS = [
    ("receive_plus_100ppm", "verilator", "mac_receive_tb", ["+ppm=100", "+seed=11"]),
    ("receive_minus_100ppm", "verilator", "mac_receive_tb", ["+ppm=-100", "+seed=12"]),
    ("receive_plus_200ppm", "verilator", "mac_receive_tb", ["+ppm=200", "+seed=13"]),
    ("receive_minus_200ppm", "verilator", "mac_receive_tb", ["+ppm=-200", "+seed=14"]),
    ("receive_overflow_plus_1000ppm", "verilator", "mac_receive_tb", ["+ppm=1000", "+seed=15", "+overflow"]),
    ("receive_underflow_minus_1000ppm", "verilator", "mac_receive_tb", ["+ppm=-1000", "+seed=16", "+overflow"]),
    ("receive_four_state", "icarus", "mac_receive_tb", ["+ppm=150", "+seed=17", "+burst=4"]),
    ("transmit", "verilator", "mac_transmit_tb", ["+seed=21"]),
    ("transmit_four_state", "icarus", "mac_transmit_tb", ["+seed=22", "+frames=4"]),
]

SHORT_RECEIVE = ["+ppm=150", "+seed=31", "+burst=4", "+timeout_us=600"]
SHORT_TRANSMIT = ["+seed=32", "+frames=4", "+timeout_us=200"]

# mutant: file, text replaced (exactly once), replacement, testbench, plusargs, check that must fail
MUTANTS = [
    (RECEIVE_TB, "~crc == 32'hCBF43926", "~crc == 32'hCBF43927", "mac_receive_tb", SHORT_RECEIVE, "crc_reference"),
    (MAC_RECEIVER, "stored_length[target] <= length - 11'(FCS_BYTES);", "stored_length[target] <= length - 11'd3;",
     "mac_receive_tb", SHORT_RECEIVE, "good_frames"),
    (MAC_RECEIVER, "count_good <= accept;", "count_good <= accept && length != 11'd64;",
     "mac_receive_tb", SHORT_RECEIVE, "count_good"),
    (MAC_RECEIVER, "(errored || (length >= 11'(SHORTEST) && crc != RESIDUE))",
     "(length >= 11'(SHORTEST) && crc != RESIDUE)", "mac_receive_tb", SHORT_RECEIVE, "count_bad_fcs"),
    (MAC_RECEIVER, "localparam int SHORTEST = 64;", "localparam int SHORTEST = 63;",
     "mac_receive_tb", SHORT_RECEIVE, "count_runt"),
    (MAC_RECEIVER, "localparam int LONGEST = 1522;", "localparam int LONGEST = 1523;",
     "mac_receive_tb", SHORT_RECEIVE, "count_too_long"),
    (MAC_RECEIVER, "&& !too_long && !errored && length < 11'(SHORTEST);", "&& !too_long && length < 11'(SHORTEST);",
     "mac_receive_tb", SHORT_RECEIVE, "count_pulses"),
    (MAC_RECEIVER, "count_too_long <= frame_end && !discard && too_long;",
     "count_too_long <= frame_end && (discard || too_long);", "mac_receive_tb", SHORT_RECEIVE, "count_too_long"),
    (MAC_RECEIVER, "count_overrun <= frame_end && discard;", "count_overrun <= frame_end && discard && !too_long;",
     "mac_receive_tb", SHORT_RECEIVE, "count_overrun"),
    (RGMII_RECEIVER, "delay_tap <= delay_direction ? delay_tap - 1'b1 : delay_tap + 1'b1;",
     "delay_tap <= delay_direction ? delay_tap + 1'b1 : delay_tap - 1'b1;", "mac_receive_tb", SHORT_RECEIVE,
     "input_delay"),
    (RGMII_RECEIVER, "    .MOVE     (delay_move),\n    .DIRECTION(delay_direction),\n    .Z        (delayed_control),",
     "    .MOVE     (1'b0),\n    .DIRECTION(delay_direction),\n    .Z        (delayed_control),", "mac_receive_tb",
     SHORT_RECEIVE, "input_delay"),
    (RGMII_RECEIVER, "rx_first <= read_enable && read_entry.first;", "rx_first <= read_enable;",
     "mac_receive_tb", SHORT_RECEIVE, "stream_framing"),
    (RGMII_RECEIVER, "localparam int START_WAIT = 3;", "localparam int START_WAIT = 0;",
     "mac_receive_tb", ["+ppm=-200", "+seed=33", "+burst=4", "+timeout_us=600"], "stream_contiguous"),
    (RGMII_RECEIVER, "      else if (data_error || !room) begin\n        write_entry.last = 1'b1;\n"
                     "        write_entry.error = 1'b1;",
     "      else if (data_error || !room) begin\n        write_entry.last = 1'b1;\n"
     "        write_entry.error = 1'b0;", "mac_receive_tb", SHORT_RECEIVE, "cut_marked"),
    (MAC_RECEIVER, "assign rx_frame_ready = ready[head];", "assign rx_frame_ready = ready[head] || ethernet_reset;",
     "mac_receive_tb", SHORT_RECEIVE, "reset_quiet"),
    (RGMII_RECEIVER, "      frame_open <= 1'b0;\n      receive_in_reset <= 1'b1;\n    end else begin",
     "      frame_open <= 1'b0;\n      receive_in_reset <= 1'b0;\n    end else begin",
     "mac_receive_tb", SHORT_RECEIVE, "reset_taken"),
    (RECEIVE_TB, "    wait (!receive_in_reset);\n    if (symbols.size() != 0)",
     "    repeat (2) @(posedge ethernet_clk);\n    if (symbols.size() != 0)",
     "mac_receive_tb", SHORT_RECEIVE, "first_after_reset"),
    (RGMII_RECEIVER, "else if (data_error || !room) begin", "else if (data_error) begin",
     "mac_receive_tb", ["+ppm=1000", "+seed=34", "+overflow", "+timeout_us=600"], "overflow_marked"),
    (MAC_RECEIVER, "      head <= 1'b0;\n      busy <= '0;", "      head <= 1'bx;\n      busy <= '0;",
     "mac_receive_tb", SHORT_RECEIVE, "no_unknown"),
    (MAC_TRANSMITTER, "localparam int PREAMBLE_BYTES = 7;", "localparam int PREAMBLE_BYTES = 6;",
     "mac_transmit_tb", SHORT_TRANSMIT, "tx_preamble"),
    (MAC_TRANSMITTER, "fetched <= fetch_in_frame ? tx_read_data : 8'h00;",
     "fetched <= fetch_in_frame ? tx_read_data ^ 8'h01 : 8'h00;", "mac_transmit_tb", SHORT_TRANSMIT, "tx_data"),
    (MAC_TRANSMITTER, "localparam int SHORTEST_BODY = 60;", "localparam int SHORTEST_BODY = 59;",
     "mac_transmit_tb", SHORT_TRANSMIT, "tx_padding"),
    (MAC_TRANSMITTER, "txd_byte <= ~crc[7:0];", "txd_byte <= crc[7:0];", "mac_transmit_tb", SHORT_TRANSMIT, "tx_fcs"),
    (RGMII_TRANSMITTER, ".D1  (enable_out),", ".D1  (1'b0),", "mac_transmit_tb", SHORT_TRANSMIT, "tx_control"),
    (MAC_TRANSMITTER, "localparam int GAP_BYTES = 12;", "localparam int GAP_BYTES = 11;",
     "mac_transmit_tb", SHORT_TRANSMIT, "tx_gap"),
    (RGMII_TRANSMITTER, ".D0  (1'b1),\n    .D1  (1'b0),", ".D0  (1'b1),\n    .D1  (1'b1),",
     "mac_transmit_tb", SHORT_TRANSMIT, "tx_clock"),
    (RGMII_TRANSMITTER, ".SCLK(ethernet_clk),\n    .RST (1'b0),\n    .D0  (1'b1),",
     ".SCLK(!ethernet_clk),\n    .RST (1'b0),\n    .D0  (1'b1),", "mac_transmit_tb", SHORT_TRANSMIT, "tx_edge_aligned"),
    (MAC_TRANSMITTER, "      tx_done <= 1'b0;\n      if (start)", "      tx_done <= tx_done && !start;\n      if (start)",
     "mac_transmit_tb", SHORT_TRANSMIT, "tx_done"),
    (MAC_TRANSMITTER, "      phase <= IDLE;\n      count <= '0;", "      phase <= GAP;\n      count <= '0;",
     "mac_transmit_tb", SHORT_TRANSMIT, "tx_reset"),
    (RGMII_RECEIVER, "byte_in <= {fall_data, rise_data};", "byte_in <= {rise_data, fall_data};",
     "mac_transmit_tb", SHORT_TRANSMIT, "loopback"),
    (MAC_TRANSMITTER, "      txd_byte <= '0;\n      tx_enable <= 1'b0;\n    end else begin",
     "      txd_byte <= '0;\n      tx_enable <= 1'bx;\n    end else begin", "mac_transmit_tb", SHORT_TRANSMIT, "no_unknown"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run(command, log, timeout=1200):
    """Run a command from the repository root, keep its output in log and return (status, output)."""
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        output, status = result.stdout, result.returncode
    except FileNotFoundError as error:
        output, status = f"cannot run {command[0]}: {error}\n", 127
    except subprocess.TimeoutExpired as error:
        output, status = f"{command[0]} timed out after {timeout} s\n{error.output or ''}", 124
    log.write_text(output)
    return status, output


def require(tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    for tool in missing:
        print(f"FAIL missing tool: {tool}")
    return not missing


def lint(build):
    """Verilator -Wall, slang through yosys and Icarus on each module alone; any finding fails."""
    directory = build / "lint"
    directory.mkdir(parents=True, exist_ok=True)
    blackboxes = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True).stdout.strip()
    blackboxes += "/ecp5/cells_bb.v"
    passed = failed = 0
    for top, files in (("rgmii_receiver", [RESET, SYNC_BIT, BUS, RGMII_RECEIVER]), ("mac_receiver", [MAC_RECEIVER]),
                       ("mac_transmitter", [MAC_TRANSMITTER]), ("rgmii_transmitter", [RGMII_TRANSMITTER])):
        checks = {
            "verilator": ["verilator", "--lint-only", "-Wall", "--timing", "--timescale", "1ps/1ps", "--top-module", top,
                          "rtl/lint.vlt"] + files + [PRIMITIVES],
            "slang": ["yosys", "-p", f"read_slang -v {blackboxes} --top {top} " + " ".join(files)],
            "icarus": ["iverilog", "-g2012", "-o", str(directory / f"{top}.vvp"), "-s", top] + files + [PRIMITIVES],
        }
        for tool, command in checks.items():
            status, output = run(command, directory / f"{top}_{tool}.log")
            if tool == "slang":
                clean = status == 0 and "Build succeeded: 0 errors, 0 warnings" in output
            elif tool == "verilator":
                clean = status == 0 and not re.search(r"^%(Warning|Error)", output, re.MULTILINE)
            else:
                clean = status == 0 and output.strip() == ""
            if clean:
                passed += 1
                print(f"PASS lint {tool} {top}")
            else:
                failed += 1
                print(f"FAIL lint {tool} {top} (see {directory / f'{top}_{tool}.log'})")
    return passed, failed


def build_bench(simulator, bench, build, sources):
    """Compile a testbench; return the command that runs it, or None."""
    directory = build / f"{simulator}_{bench}"
    directory.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        binary = directory / f"{bench}.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", bench] + sources
        runner = ["vvp", "-n", str(binary)]
    else:
        jobs = os.environ.get("JOBS", "3")
        command = ["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ps/1ps", "--top-module", bench, "-Mdir", str(directory / "obj"),
                   "-o", bench] + sources
        runner = [str(directory / "obj" / bench)]
    status, _ = run(command, directory / "build.log")
    if status != 0:
        print(f"FAIL build {simulator} {bench} (see {directory / 'build.log'})")
        return None
    return runner


def simulate(runner, plusargs, log):
    """Run one testbench; return (passed, failed, failing check names, output)."""
    status, output = run(runner + plusargs, log)
    found = SUMMARY.findall(output)
    if not found:
        return 0, 1, ["no summary line"], output
    passed, failures = (int(value) for value in found[-1])
    names = re.findall(r"^FAIL (\w+)", output, re.MULTILINE)
    if status != 0 and failures == 0:
        return passed, 1, [f"exit status {status}"], output
    if passed + failures == 0:
        return 0, 1, ["no check ran"], output
    return passed, failures, names, output


def tests(build):
    passed, failed = lint(build)
    runners = {}
    for name, simulator, bench, plusargs in RUNS:
        key = (simulator, bench)
        if key not in runners:
            runners[key] = build_bench(simulator, bench, build, BENCHES[bench])
        if runners[key] is None:
            failed += 1
            print(f"FAIL {name}: no build")
            continue
        run_passed, run_failed, names, output = simulate(runners[key], plusargs, build / f"{name}.log")
        passed += run_passed
        failed += run_failed
        state = "PASS" if run_failed == 0 else "FAIL"
        detail = "" if run_failed == 0 else " (" + ", ".join(sorted(set(names))) + ")"
        figures = re.findall(r"^(\d+ frames sent at the minimum gap|.*deepest buffer fill.*)$", output, re.MULTILINE)
        print(f"{state} {name}: {run_passed} passed, {run_failed} failed{detail}")
        for line in figures:
            print(f"  {name}: {line}")
    return passed, failed


def mutants(build):
    passed = failed = 0
    for index, (path, original, replacement, bench, plusargs, target) in enumerate(MUTANTS):
        directory = build / "mutants" / f"{index:02d}_{target}"
        directory.mkdir(parents=True, exist_ok=True)
        text = (ROOT / path).read_text()
        if text.count(original) != 1:
            print(f"FAIL mutant {index} {target}: the text to replace occurs {text.count(original)} times in {path}")
            failed += 1
            continue
        mutated = directory / Path(path).name
        mutated.write_text(text.replace(original, replacement))
        sources = [str(mutated) if name == path else name for name in BENCHES[bench]]
        runner = build_bench("icarus", bench, directory, sources)
        if runner is None:
            failed += 1
            continue
        _, _, names, _ = simulate(runner, plusargs, directory / "run.log")
        if target in names:
            passed += 1
            print(f"PASS mutant {index} caught by {target} ({path})")
        else:
            failed += 1
            print(f"FAIL mutant {index} not caught by {target} (failing: {', '.join(sorted(set(names))) or 'none'})")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", action="store_true", help="show that each check fails on its planted fault")
    parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")) + "/mac/unit")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if not require(["iverilog", "vvp", "verilator", "yosys", "yosys-config"]):
        print("mac: 0 passed, 1 failed")
        return 1
    if args.mutants:
        passed, failed = mutants(build)
        print(f"mac mutants: {passed} passed, {failed} failed")
    else:
        passed, failed = tests(build)
        print(f"mac: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
