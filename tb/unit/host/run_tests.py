"""Lint the host port units and run their unit testbenches.

host_tb drives host_protocol and command_engine with frames built in the
testbench, a transmitter stand-in and a crossing and array stand-in, and
replays the command protocol counterexamples of tests/cases/host. host_port_tb
elaborates host_port with idle stand-ins of the MAC units and checks the PHY
reset, the counters and the address crossing. timer_tb runs host_port with the
real PHY reset and hold-off counts, in Verilator only. Every run must end with
"N passed, N failed" and exit cleanly, or it counts as failed. With --mutants
each check is shown to fail on a faulty copy of the RTL or of the array
stand-in.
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
sys.path.insert(0, str(HERE))
import case_events  # noqa: E402

SYNC_BIT = "rtl/sync_bit.sv"
SYNC_RESET = "rtl/sync_reset.sv"
BUS = "rtl/bus_synchronizer.sv"
PROTOCOL = "rtl/host_protocol.sv"
ENGINE = "rtl/command_engine.sv"
PORT = "rtl/host_port.sv"
STAND_INS = "tb/unit/host/mac_stand_ins.sv"
LINT_WAIVERS = "tb/unit/host/lint.vlt"

BENCHES = {
    "host_tb": [SYNC_BIT, BUS, PROTOCOL, ENGINE, "tb/unit/host/host_tb.sv"],
    "host_port_tb": [SYNC_BIT, SYNC_RESET, BUS, PROTOCOL, ENGINE, PORT, STAND_INS, "tb/unit/host/host_port_tb.sv"],
    "timer_tb": [SYNC_BIT, SYNC_RESET, BUS, PROTOCOL, ENGINE, PORT, STAND_INS, "tb/unit/host/timer_tb.sv"],
}

CASES = sorted((ROOT / "tests/cases/host").glob("command_protocol_*.txt"))

# mutant: file, text replaced (exactly once), replacement, testbench, plusargs, check that must fail
MUTANTS = [
    (PROTOCOL, "destination_broadcast <= destination_broadcast && data == 8'hFF;", "destination_broadcast <= 1'b1;",
     "host_tb", [], "drop_destination"),
    (PROTOCOL, "16'h0002, host_mac, host_ip", "16'h0001, host_mac, host_ip", "host_tb", [], "arp_reply"),
    (PROTOCOL, "arp_ok <= frame_length >= 11'd42 && arp_fixed_ok && arp_target_own;",
     "arp_ok <= frame_length >= 11'd42 && arp_fixed_ok;", "host_tb", [], "arp_ignored"),
    (PROTOCOL, "tx_icmp_checksum <= ~reply_fold;", "tx_icmp_checksum <= reply_fold;", "host_tb", [], "icmp_echo"),
    (PROTOCOL, "assign rx_read_address = tx_state == TX_SEND && tx_source == SOURCE_ICMP ? tx_ahead : read_address;",
     "assign rx_read_address = read_address;", "host_tb", [], "icmp_echo"),
    (PROTOCOL, "tx_ahead <= tx_read_address + 11'd2;", "tx_ahead <= tx_read_address + 11'd1;", "host_tb", [],
     "icmp_echo"),
    (PROTOCOL, ": tx_read_address[0] ? tx_peer_mac[39:32] : tx_peer_mac[47:40];",
     ": tx_read_address[0] ? tx_peer_mac[39:32] : header_ahead;", "host_tb", [], "arp_reply"),
    (PROTOCOL, "&& frame_length >= 11'd34 && ip_destination_own && header_fold == 16'hFFFF;",
     "&& frame_length >= 11'd34 && ip_destination_own;", "host_tb", [], "drop_ipv4"),
    (PROTOCOL, "fragment_ok <= data[5:0] == 6'd0;", "fragment_ok <= data[4:0] == 5'd0;", "host_tb", [], "drop_ipv4"),
    (PROTOCOL, "ip_destination_own <= ip_destination_own && data == address_byte(host_ip, offset[1:0] + 2'd2);",
     "ip_destination_own <= ip_destination_own;", "host_tb", [], "drop_ipv4"),
    (PROTOCOL, "command_port <= transport_second == COMMAND_PORT;", "command_port <= 1'b1;", "host_tb", [],
     "drop_protocol"),
    (PROTOCOL, "(udp_checksum == 16'h0000 || udp_fold == 16'hFFFF)", "1'b1", "host_tb", [], "drop_udp"),
    (PROTOCOL, "(udp_checksum == 16'h0000 || udp_fold == 16'hFFFF)", "udp_fold == 16'hFFFF", "host_tb", [],
     "checksum_zero"),
    (PROTOCOL, "tx_udp_checksum <= ~(udp_accumulator[15:0] + 16'(udp_accumulator[16]));",
     "tx_udp_checksum <= udp_accumulator[15:0] + 16'(udp_accumulator[16]);", "host_tb", [], "response_frame"),
    (PROTOCOL, "        RX_ARP_WAIT:\n          if (!arp_pending) begin", "        RX_ARP_WAIT:\n          if (1'b1) begin",
     "host_tb", [], "arbitration"),
    (PROTOCOL, "        TX_SEND:\n          if (tx_done) begin", "        TX_SEND:\n          if (1'b1) begin", "host_tb", [],
     "transmit_rules"),
    (ENGINE, "end else if (key_valid && same_session && same_sequence) begin", "end else if (1'b0) begin",
     "host_tb", [], "cache"),
    (ENGINE, "end else if (!key_valid || !same_session || next_sequence) begin", "end else if (1'b1) begin",
     "host_tb", [], "reject"),
    (ENGINE, "end else if (!key_valid || !same_session || next_sequence) begin",
     "end else if (!key_valid || next_sequence) begin", "host_tb", [], "new_session"),
    (ENGINE, "assign request_valid = header_ok && 18'(byte_count) == expected_length;",
     "assign request_valid = header_ok;", "host_tb", [], "bad_request"),
    (ENGINE, "word_count <= 16'(MAXIMUM_WORDS)\n", "word_count <= 16'(MAXIMUM_WORDS + 1)\n", "host_tb", [],
     "bad_request"),
    (ENGINE, "hold_off_count <= HOLD_OFF_WIDTH'(HOST_HOLD_OFF_CYCLES);", "hold_off_count <= '0;", "host_tb", [],
     "hold_off"),
    (ENGINE, "response_result <= answer_result;", "response_result <= 8'd0;", "host_tb", [], "replayed"),
    (ENGINE, "            if (answer_held[35]) begin",
     "            if (answer_held[35] || (opcode == OPCODE_STATUS && answer_count == 9'd5)) begin", "host_tb", [],
     "status"),
    (ENGINE, "if (request_start && state == IDLE) begin", "if (request_start) begin", "host_tb", [], "busy_drop"),
    (ENGINE, "if (!running && (copying || state == ANSWER))", "if (1'b0)", "host_tb", [], "crossing_reset"),
    (ENGINE, "stage_entry <= {1'b0, KIND_KEY, session, sequence_number};",
     "stage_entry <= {1'b0, KIND_KEY, sequence_number, session};", "host_tb", [], "command_entries"),
    (ENGINE, "          lead_count <= lead_count + 2'd1;", "          lead_count <= lead_count + 2'd1 + 2'(lead_count == 2'd1);",
     "host_tb", [], "execute"),
    (ENGINE, "4'(push_valid) <= 4'd3;", "4'(push_valid) <= 4'd15;", "host_tb", [], "maximum_payload"),
    (ENGINE, "&& answer_count != 9'(MAXIMUM_WORDS);", "&& answer_count != 9'(MAXIMUM_WORDS - 1);", "host_tb", [],
     "maximum_payload"),
    (ENGINE, "response_word[8 * (3 - 32'(response_address[1:0])) +: 8]",
     "response_word[8 * 32'(response_address[1:0]) +: 8]", "host_tb", [], "read_data"),
    (ENGINE, "response_ahead <= 9'((response_read_address - 11'd10) >> 2);",
     "response_ahead <= 9'((response_read_address - 11'd6) >> 2);", "host_tb", [], "read_data"),
    (PORT, "phy_count <= PHY_COUNT_WIDTH'(PHY_RESET_CYCLES);", "phy_count <= PHY_COUNT_WIDTH'(PHY_RESET_CYCLES / 2);",
     "host_port_tb", [], "phy_reset"),
    (PORT, "assign phy_mdc = 1'b0;", "assign phy_mdc = 1'b0;\n  assign phy_mdio = 1'b1;", "host_port_tb", [],
     "management_idle"),
    (PORT, "if (count_pulse[i] && counter[i] != '1)", "if (count_pulse[i])", "host_port_tb", [], "counter_saturation"),
    (PORT, "count_too_long, count_runt, count_bad_fcs, count_good}", "count_too_long, count_bad_fcs, count_runt, count_good}",
     "host_port_tb", [], "counter_crossing"),
    (PORT, "assign count_pulse = {count_overrun,", "assign count_pulse = {1'b0,", "host_port_tb", [], "counter_crossing"),
    (PORT, "    if (ethernet_reset)\n      counter <= '0;", "    if (power_on_reset)\n      counter <= '0;",
     "host_port_tb", [], "counter_reset"),
    (PORT, ".RESET_VALUE({48'h0255_4246_0001, 32'hC0A8_0A02})", ".RESET_VALUE('0)", "host_port_tb", [],
     "address_crossing"),
    (BUS, "      destination_data <= held;", "      destination_data[31:0] <= held[31:0];", "host_port_tb", [],
     "consistent_word"),
    (BUS, "    end else if (acknowledge_seen == request) begin\n      held <= source_data;\n      request <= !request;\n    end",
     "    end else begin\n      held <= source_data;\n      if (acknowledge_seen == request)\n        request <= !request;\n    end",
     "host_port_tb", [], "stable_capture"),
]

# the port's timers at their real values, run in Verilator only because a run is 4.2 million ethernet_clk cycles
TIMER_MUTANTS = [
    (PORT, "phy_count <= PHY_COUNT_WIDTH'(PHY_RESET_CYCLES);", "phy_count <= PHY_COUNT_WIDTH'(PHY_RESET_CYCLES - 1);",
     "timer_tb", [], "phy_reset_count"),
    (ENGINE, "holding_off <= hold_off_count != '0;", "holding_off <= hold_off_count > HOLD_OFF_WIDTH'(1);",
     "timer_tb", [], "hold_off_drop"),
    (ENGINE, "holding_off <= hold_off_count != '0;", "holding_off <= hold_off_count != '0 || holding_off;",
     "timer_tb", [], "hold_off_end"),
]

# the command protocol mutants of the protocol models, at the engine level: case, file, text, replacement,
# plusargs, check that must fail
CASE_MUTANTS = [
    ("command_protocol_sequence_only", ENGINE, "end else if (key_valid && same_session && same_sequence) begin",
     "end else if (key_valid && same_sequence) begin", [], "case_host_view"),
    ("command_protocol_no_hold_off", ENGINE, "hold_off_count <= HOLD_OFF_WIDTH'(HOST_HOLD_OFF_CYCLES);",
     "hold_off_count <= '0;", [], "case_stale_change"),
    ("command_protocol_toggle_activation", None, None, None, ["+toggle_activation"], "case_stale_change"),
    ("command_protocol_long_lifetime", ENGINE, "next_sequence <= sequence_number == key_sequence + 16'd1;",
     "next_sequence <= 1'b0;", [], "case_outstanding_rejected"),
    ("command_protocol_long_lifetime", ENGINE, "      response_opcode <= opcode;\n",
     "      response_opcode <= 8'h02;\n", [], "case_other_opcode"),
    ("command_protocol_long_lifetime", ENGINE, "response_result <= answer_result;", "response_result <= 8'd2;", [],
     "case_refusal"),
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
    """Verilator -Wall, slang through yosys and Icarus on each module; any finding fails."""
    directory = build / "lint"
    directory.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for top, sources in (("bus_synchronizer", [SYNC_BIT, BUS]),
                         ("host_protocol", [PROTOCOL]),
                         ("command_engine", [ENGINE]),
                         ("host_port", [SYNC_BIT, SYNC_RESET, BUS, PROTOCOL, ENGINE, PORT, STAND_INS])):
        checks = {
            "verilator": ["verilator", "--lint-only", "-Wall", "--top-module", top, LINT_WAIVERS] + sources,
            "slang": ["yosys", "-p", f"read_slang --top {top} " + " ".join(sources)],
            "icarus": ["iverilog", "-g2012", "-o", str(directory / f"{top}.vvp"), "-s", top] + sources,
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
        command_file = directory / "timescale.f"
        command_file.write_text("+timescale+1ns/1ps\n")
        binary = directory / f"{bench}.vvp"
        command = ["iverilog", "-g2012", "-c", str(command_file), "-o", str(binary), "-s", bench] + sources
        runner = ["vvp", "-n", str(binary)]
    else:
        jobs = os.environ.get("JOBS", "3")
        command = ["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", bench, "-Mdir", str(directory / "obj"),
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


def case_arguments(case, build):
    """Write the event file of a case; return its plusargs."""
    scope, violation, events = case_events.convert(case.read_text())
    path = build / "cases" / f"{case.stem}.events"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(" ".join(str(value) for value in event) + "\n" for event in events))
    plusargs = [f"+case={path}"]
    if scope == "host":
        plusargs.append(f"+expect={violation}")
    return plusargs


def report(name, run_passed, run_failed, names):
    state = "PASS" if run_failed == 0 else "FAIL"
    detail = "" if run_failed == 0 else " (" + ", ".join(sorted(set(names))) + ")"
    print(f"{state} {name}: {run_passed} passed, {run_failed} failed{detail}")


def tests(build, simulators):
    passed, failed = lint(build)
    if not CASES:
        print("FAIL no command protocol cases in tests/cases/host")
        failed += 1
    runs = []
    for simulator in simulators:
        runs.append((f"host_{simulator}", simulator, "host_tb", []))
    runs.append(("host_port_icarus", "icarus", "host_port_tb", []))
    runs.append(("timer_verilator", "verilator", "timer_tb", []))
    for case in CASES:
        runs.append((f"{case.stem}_icarus", "icarus", "host_tb", case_arguments(case, build)))
    runners = {}
    for name, simulator, bench, plusargs in runs:
        key = (simulator, bench)
        if key not in runners:
            runners[key] = build_bench(simulator, bench, build, BENCHES[bench])
        if runners[key] is None:
            failed += 1
            print(f"FAIL {name}: no build")
            continue
        run_passed, run_failed, names, _ = simulate(runners[key], plusargs, build / f"{name}.log")
        passed += run_passed
        failed += run_failed
        report(name, run_passed, run_failed, names)
    return passed, failed


def mutant_run(index, target, bench, sources, plusargs, build, simulator="icarus"):
    directory = build / "mutants" / f"{index:02d}_{target}"
    runner = build_bench(simulator, bench, directory, sources)
    if runner is None:
        return False, ["no build"]
    _, _, names, _ = simulate(runner, plusargs, directory / "run.log")
    return target in names, names


def mutated_sources(path, original, replacement, bench, directory):
    text = (ROOT / path).read_text()
    if text.count(original) != 1:
        return None, f"the text to replace occurs {text.count(original)} times in {path}"
    directory.mkdir(parents=True, exist_ok=True)
    mutated = directory / Path(path).name
    mutated.write_text(text.replace(original, replacement))
    return [str(mutated) if name == path else name for name in BENCHES[bench]], None


def mutants(build):
    passed = failed = 0
    index = 0
    for path, original, replacement, bench, plusargs, target in MUTANTS:
        directory = build / "mutants" / f"{index:02d}_{target}"
        sources, problem = mutated_sources(path, original, replacement, bench, directory)
        if sources is None:
            print(f"FAIL mutant {index} {target}: {problem}")
            failed += 1
        else:
            caught, names = mutant_run(index, target, bench, sources, plusargs, build)
            passed, failed = (passed + 1, failed) if caught else (passed, failed + 1)
            print(f"{'PASS' if caught else 'FAIL'} mutant {index} {'caught' if caught else 'not caught'} by {target}"
                  + ("" if caught else f" (failing: {', '.join(sorted(set(names))) or 'none'})"))
        index += 1
    for path, original, replacement, bench, plusargs, target in TIMER_MUTANTS:
        directory = build / "mutants" / f"{index:02d}_{target}"
        sources, problem = mutated_sources(path, original, replacement, bench, directory)
        if sources is None:
            print(f"FAIL mutant {index} {target}: {problem}")
            failed += 1
        else:
            caught, names = mutant_run(index, target, bench, sources, plusargs, build, "verilator")
            passed, failed = (passed + 1, failed) if caught else (passed, failed + 1)
            print(f"{'PASS' if caught else 'FAIL'} mutant {index} {'caught' if caught else 'not caught'} by {target}"
                  + ("" if caught else f" (failing: {', '.join(sorted(set(names))) or 'none'})"))
        index += 1
    for case_name, path, original, replacement, plusargs, target in CASE_MUTANTS:
        directory = build / "mutants" / f"{index:02d}_{target}"
        case = ROOT / "tests/cases/host" / f"{case_name}.txt"
        arguments = case_arguments(case, directory) + plusargs
        if path is None:
            sources, problem = BENCHES["host_tb"], None
        else:
            sources, problem = mutated_sources(path, original, replacement, "host_tb", directory)
        if sources is None:
            print(f"FAIL mutant {index} {target}: {problem}")
            failed += 1
        else:
            caught, names = mutant_run(index, target, "host_tb", sources, arguments, build)
            passed, failed = (passed + 1, failed) if caught else (passed, failed + 1)
            print(f"{'PASS' if caught else 'FAIL'} mutant {index} on {case_name} "
                  f"{'caught' if caught else 'not caught'} by {target}"
                  + ("" if caught else f" (failing: {', '.join(sorted(set(names))) or 'none'})"))
        index += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", action="store_true", help="show that each check fails on its planted fault")
    parser.add_argument("--icarus-only", action="store_true", help="leave out the Verilator run of host_tb")
    parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")) + "/host/unit")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if not require(["iverilog", "vvp", "verilator", "yosys"]):
        print("host: 0 passed, 1 failed")
        return 1
    if args.mutants:
        passed, failed = mutants(build)
        print(f"host mutants: {passed} passed, {failed} failed")
    else:
        simulators = ["icarus"] if args.icarus_only else ["icarus", "verilator"]
        passed, failed = tests(build, simulators)
        print(f"host: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
