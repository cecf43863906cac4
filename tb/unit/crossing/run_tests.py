"""Lint the host path (crossing, executor, register arbiter) and run its testbench.

The testbench replays every bank activation case of the protocol models edge
by edge, runs random traffic with resets of either side, the directed replay
tests, two beam switching counterexamples against a stand-in of control's
switch port, an array reset on every edge around a key write, and an array reset on
every edge around the grant of a register write, a register read and a weight
word, with the registers outside the reset taking either side of the edge in
every mix. A second testbench
fills the answer FIFO of the crossing alone against a stopped and a slow reader.
Every run must end with "N passed, N failed" and exit cleanly,
or it counts as failed. With --mutants each design choice of the bank
activation model is planted, reversed, in a copy of the RTL, and the copy must
fail its case. With --seeds FIRST-LAST the random traffic of every seed in the
range runs in Icarus and in Verilator, and each seed's closing lines must be the
same in both.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

RESET = "rtl/sync_reset.sv"
CROSSING = "rtl/host_crossing.sv"
EXECUTOR = "rtl/host_executor.sv"
ARBITER = "rtl/register_arbiter.sv"
SOURCES = [RESET, CROSSING, EXECUTOR, ARBITER, "tb/unit/crossing/standins.sv", "tb/unit/crossing/crossing_tb.sv"]
# the crossing alone, its answer FIFO filled against a stopped and a slow reader
FILL_SOURCES = [RESET, CROSSING, "tb/unit/crossing/fill_tb.sv"]

CASES = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tests/cases/host").glob("bank_activation_*.txt"))
EXTRA_CASES = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tests/cases/crossing").glob("*.txt"))

# run: name, simulator, plusargs
RUNS = ([(f"case_{Path(case).stem}", "icarus", [f"+case={case}"]) for case in CASES + EXTRA_CASES] +
        [(f"case_{Path(case).stem}_verilator", "verilator", [f"+case={case}"]) for case in CASES] +
        [("directed", "icarus", ["+mode=directed"]),
         ("directed_verilator", "verilator", ["+mode=directed"]),
         ("switch", "icarus", ["+mode=switch"]),
         ("switch_verilator", "verilator", ["+mode=switch"]),
         ("reset_cut", "icarus", ["+mode=cut"]),
         ("grant_cut", "icarus", ["+mode=grant"]),
         ("grant_cut_weight", "icarus", ["+mode=grant_weight"]),
         ("grant_cut_pattern", "icarus", ["+mode=grant_pattern"]),
         ("random_seed1", "icarus", ["+mode=random", "+seed=1", "+commands=3000"]),
         ("random_seed2", "icarus", ["+mode=random", "+seed=2", "+commands=3000"]),
         ("random_seed3_verilator", "verilator", ["+mode=random", "+seed=3", "+commands=20000"])])
FILL_RUNS = [("fill", "icarus", []), ("fill_verilator", "verilator", [])]

# mutant of the bank activation model: replacements in the RTL (each text exactly once), and its cases; at least
# one case must fail on the planted copy
HANDSHAKE_POWER_ON = """  always_ff @(posedge ethernet_clk or posedge ethernet_power_on)
    if (ethernet_power_on) begin
      acknowledge_sync <= '0;
      need_sync <= '0;
      reset_sync <= '1;
      request <= 1'b0;
      ethernet_state <= ETHERNET_RUN;
      ethernet_run <= 1'b1;
    end else begin"""

MUTANTS = [
    ("one_sided_reset", [
        (CROSSING, "          if (reset_seen || need_seen) begin", "          if (1'b0) begin"),
        (CROSSING, "else if (!request_level && ethernet_state == ETHERNET_CLEAR)", "else if (!request_level)"),
        (CROSSING, "assign ethernet_clear = ethernet_state == ETHERNET_CLEAR && acknowledge_seen && !reset_seen;",
         "assign ethernet_clear = reset_seen;"),
        (CROSSING, "          end else if (array_reset_seen) begin", "          end else if (1'b0) begin"),
        (CROSSING, "    else if (array_state != ARRAY_RUN)\n      array_reset_held <= 1'b0;",
         "    else\n      array_reset_held <= 1'b0;"),
        (CROSSING, "assign array_clear = array_state != ARRAY_CLEAR && request_seen;",
         "assign array_clear = array_reset_seen;"),
     ], ["tests/cases/host/bank_activation_one_sided_reset.txt"]),
    ("handshake_on_domain_reset", [
        (CROSSING, HANDSHAKE_POWER_ON,
         HANDSHAKE_POWER_ON.replace("posedge ethernet_power_on)", "posedge ethernet_power_on or posedge ethernet_reset)")
         .replace("    end else begin", "    end else if (ethernet_reset) begin\n      acknowledge_sync <= '0;\n"
                  "      need_sync <= '0;\n      reset_sync <= '1;\n      request <= 1'b1;\n"
                  "      ethernet_state <= ETHERNET_CLEAR;\n      ethernet_run <= 1'b0;\n    end else begin")),
     ], ["tests/cases/host/bank_activation_handshake_on_domain_reset.txt",
         "tests/cases/crossing/bank_activation_handshake_spread.txt"]),
    ("short_reset", [
        (CROSSING, "reset_sync <= {reset_sync[0], ethernet_reset};", "reset_sync <= {reset_sync[0], ethernet_reset_request};"),
        (CROSSING, "else if (!request_level && ethernet_state == ETHERNET_CLEAR)", "else if (!request_level)"),
     ], ["tests/cases/host/bank_activation_short_reset.txt"]),
    ("pending_survives_reset", [
        (EXECUTOR, "host_activate_cancel <= state == ACTIVATE_WAIT;", "host_activate_cancel <= 1'b0;"),
     ], ["tests/cases/host/bank_activation_pending_survives_reset.txt",
         "tests/cases/crossing/bank_activation_pending_write.txt"]),
    ("early_answer", [
        (EXECUTOR, "if (activation_done && activation_age == 2'd2)", "if (1'b1)"),
     ], ["tests/cases/host/bank_activation_early_answer.txt"]),
    ("no_refusal", [
        (EXECUTOR, "assign weight_stop = host_weight_write && host_weight_refused;", "assign weight_stop = 1'b0;"),
     ], ["tests/cases/host/bank_activation_no_refusal.txt"]),
]

# fault planted in a copy of the RTL to show that a check of the testbench fails: name, replacements, plusargs, check
RANDOM = ["+mode=random", "+seed=5", "+commands=400"]
STANDINS = "tb/unit/crossing/standins.sv"
WORD_LANDING = """  logic word_landing;

  always_ff @(posedge array_clk or posedge array_reset)
    if (array_reset)
      word_landing <= 1'b0;
    else
      word_landing <= host_weight_write && !host_weight_refused;

"""
DIRECTED = ["+mode=directed"]
SWITCH = ["+mode=switch"]
CHECK_MUTANTS = [
    ("replay_not_detected", [(EXECUTOR, "replay <= key_match && stored_done != 9'd0 && !bad && plan_accepted;",
                              "replay <= 1'b0;")], DIRECTED, "replay_rule"),
    ("replay_not_passed", [(ARBITER, "      register_replay <= !jtag_active && host_replay;",
                            "      register_replay <= 1'b0;")], DIRECTED, "replay_rule"),
    # the replay rule before the count of operations done: a key once taken skips everything
    ("replay_skips_all", [(EXECUTOR, "      key_valid <= 1'b1;\n      stored_done <= '0;",
                           "      key_valid <= 1'b1;\n      stored_done <= '1;")], DIRECTED, "replay_rule"),
    ("replay_repeats_writes", [(EXECUTOR, "request_load = command_valid && request_free && data_fits && !skipping;",
                                "request_load = command_valid && request_free && data_fits;"),
                               (EXECUTOR, "host_weight_write <= data_fits && !skipping;",
                                "host_weight_write <= data_fits;")], DIRECTED, "replay_rule"),
    ("activation_counted_when_sent", [(EXECUTOR, "(state == ACTIVATE_WAIT && activation_done && activation_age == 2'd2)",
                                       "host_activate")], DIRECTED, "replay_rule"),
    ("no_jtag_hold", [(ARBITER, "assign jtag_active = jtag_request && !weight_block_held;",
                       "assign jtag_active = jtag_request;"),
                      (ARBITER, "assign jtag_ready = register_ready && !weight_block_held;",
                       "assign jtag_ready = register_ready;")], DIRECTED, "jtag_hold"),
    # the key written straight from the logic that the array reset clears
    ("key_from_reset_logic", [(EXECUTOR, "    end else if (take_pending) begin\n      stored_key <= take_key;",
                               "    end else if (key_take && !key_match) begin\n      stored_key <= command_key;"),
                              (EXECUTOR, "    end else if (count_pending)\n", "    end else if (operation_done)\n")],
     ["+mode=cut"], "key_cut"),
    ("read_during_storing", [(EXECUTOR, "if (storing_age == 2'd2 && !snapshot_storing)", "if (1'b1)")],
     DIRECTED, "snapshot_storing"),
    ("replay_result", [(EXECUTOR, "replay ? RESULT_REPLAYED : RESULT_DONE;", "RESULT_DONE;")], RANDOM, "result"),
    ("no_priority", [(ARBITER, "assign host_ready = register_ready && !jtag_active && !slot_request;",
                      "assign host_ready = register_ready && !slot_request;")], RANDOM, "liveness"),
    # the count sampled from the grant by a flop of its own, as in release 1.0
    ("count_from_grant", [(EXECUTOR, "  assign operation_done = host_taken || host_weight_landed ||",
                           "  assign operation_done = (host_request && host_ready && host_counted) || host_weight_landed ||")],
     ["+mode=grant"], "grant_write"),
    # a weight word counted from an executor flop and written from a control flop, both cleared by the array reset,
    # with the table write gated by the reset, as in release 1.0
    ("weight_count_split", [(EXECUTOR, "  assign operation_done = host_taken || host_weight_landed ||",
                             WORD_LANDING + "  assign operation_done = host_taken || word_landing ||"),
                            (STANDINS, "  always_ff @(posedge array_clk or posedge power_on_reset)\n"
                                       "    if (power_on_reset) begin\n      host_weight_landed <= 1'b0;",
                             "  always_ff @(posedge array_clk or posedge array_reset)\n"
                             "    if (array_reset) begin\n      host_weight_landed <= 1'b0;"),
                            (STANDINS, "host_weight_landed <= host_weight_write && !host_weight_refused && !array_reset;",
                             "host_weight_landed <= host_weight_write && !host_weight_refused;"),
                            (STANDINS, "assign table_write = host_weight_landed;",
                             "assign table_write = host_weight_landed && !array_reset;")],
     ["+mode=grant_weight"], "grant_weight"),
    # a host read held in the arbiter's register through an array reset is still sent to control, so the count
    # that the reset cleared is cleared again by a read already counted
    ("held_read_kept", [(ARBITER, "assign register_request = slot_request && !(after_reset && !register_write);",
                         "assign register_request = slot_request;")], ["+mode=grant_pattern"], "grant_read"),
    ("read_not_routed", [(ARBITER, "assign jtag_read_valid = register_read_valid && !host_read_owner[1];",
                          "assign jtag_read_valid = register_read_valid;")], RANDOM, "jtag"),
    ("power_words_not_zeroed", [(EXECUTOR, "read_word_next[5:0] > POWER_LAST_WORD;", "1'b0;")], RANDOM, "read_data"),
    # the ethernet pointers cleared on the way back to Run, when the array side already samples them
    ("late_clear", [(CROSSING, "assign ethernet_clear = ethernet_state == ETHERNET_CLEAR && acknowledge_seen && !reset_seen;",
                     "assign ethernet_clear = ethernet_state == ETHERNET_RELEASE && !acknowledge_seen;")],
     RANDOM, "clear_settled"),
    ("ready_in_reset", [(CROSSING, "assign command_ready = ethernet_run && !ethernet_reset && ",
                         "assign command_ready = ethernet_run && ")], RANDOM, "no_transfer_in_reset"),
    ("running_early", [(CROSSING, "assign crossing_running = ethernet_run;",
                        "assign crossing_running = ethernet_run || ethernet_state == ETHERNET_RELEASE;")],
     RANDOM, "first_cycle_after_reset"),
    ("jtag_ready_late", [(ARBITER, "assign jtag_ready = register_ready && !weight_block_held;",
                          "logic ready_late;\n  always_ff @(posedge array_clk or posedge array_reset)\n"
                          "    if (array_reset) ready_late <= 1'b0; else ready_late <= 1'b1;\n"
                          "  assign jtag_ready = register_ready && !weight_block_held && ready_late;")],
     RANDOM, "first_cycle_after_reset"),
    ("block_not_stopped", [(EXECUTOR, "            refused <= 1'b1;\n            host_weight_write <= 1'b0;\n"
                                      "            host_weight_block <= 1'b0;\n            state <= DISCARD;",
                            "            refused <= 1'b1;")],
     DIRECTED, "refusal_in_block"),
    ("command_read_slot", [(CROSSING, "command_memory_data <= command_memory[command_read_pointer[ADDRESS_WIDTH-1:0]];",
                            "command_memory_data <= command_memory[command_read_pointer[ADDRESS_WIDTH-1:0] ^ 9'd1];")],
     RANDOM, "entry_content"),
    ("answer_read_slot", [(CROSSING, "answer_memory_data <= answer_memory[answer_read_pointer[ADDRESS_WIDTH-1:0]];",
                           "answer_memory_data <= answer_memory[answer_read_pointer[ADDRESS_WIDTH-1:0] ^ 9'd1];")],
     RANDOM, "answer_fifo"),
    ("offer_always", [(CROSSING, "      command_offer <= command_open || command_count_next != commands_taken;",
                       "      command_offer <= 1'b1;")], RANDOM, "command_offer"),
    ("offer_misses_pop", [(CROSSING, "      command_offer <= command_count_next != commands_taken + 1'b1;",
                           "      command_offer <= command_count_next != commands_taken;")], RANDOM, "command_offer"),
    ("pending_misses_read", [(CROSSING, "      answer_pending <= answer_write_landed != answer_read_code_plus;",
                              "      answer_pending <= answer_write_landed != answer_read_code;")],
     RANDOM, "registered_flags"),
    # wrong only at 512 entries, which the executor never fills
    ("space_misses_take", [(CROSSING, "      answer_space <= answer_read_landed != (answer_accept_code_plus ^ DEPTH_CODE);",
                            "      answer_space <= answer_read_landed != (answer_accept_code ^ DEPTH_CODE);")],
     [], "answer_space", "fill_tb"),
    ("space_as_empty", [(CROSSING, "      answer_space <= answer_read_landed != (answer_accept_code ^ DEPTH_CODE);",
                         "      answer_space <= answer_read_landed != answer_accept_code;")],
     RANDOM, "registered_flags"),
    # the beam switching model's count_per_command: a schedule's accepted count is kept only when every entry was
    # accepted, so one cut by a refusal answers 0
    ("count_per_command", [(EXECUTOR, "              schedule_reason <= host_switch_reason;\n              refused <= 1'b1;",
                            "              schedule_reason <= host_switch_reason;\n              refused <= 1'b1;\n"
                            "              schedule_accepted <= '0;")], SWITCH, "trace_count_per_command"),
    # the beam switching model's stale_on_first_entry: a retransmission checks the epoch on its first skipped entry
    # only
    ("stale_on_first_entry", [(EXECUTOR, "end else if (skipping && (!epoch_valid ||",
                               "end else if (skipping && skip_left == stored_done && (!epoch_valid ||")],
     SWITCH, "trace_stale_on_first_entry"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run(command, log, timeout=3000):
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
    passed = failed = 0
    for top, path in (("host_crossing", CROSSING), ("host_executor", EXECUTOR), ("register_arbiter", ARBITER)):
        sources = [RESET, path]
        checks = {
            "verilator": ["verilator", "--lint-only", "-Wall", "--timing", "--timescale", "1ps/1ps", "--top-module", top,
                          "tb/unit/crossing/lint.vlt"] + sources,
            "slang": ["yosys", "-p", f"read_slang --empty-blackboxes --top {top} " + " ".join(sources)],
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


def build_bench(simulator, directory, sources, top="crossing_tb"):
    """Compile the testbench; return the command that runs it, or None."""
    directory.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        command_file = directory / "timescale.f"
        command_file.write_text("+timescale+1ps/1ps\n")
        binary = directory / f"{top}.vvp"
        command = ["iverilog", "-g2012", "-c", str(command_file), "-o", str(binary), "-s", top] + sources
        runner = ["vvp", "-n", str(binary)]
    else:
        jobs = os.environ.get("JOBS", "3")
        command = ["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ps/1ps", "--top-module", top, "-Mdir", str(directory / "obj"),
                   "-o", top] + sources
        runner = [str(directory / "obj" / top)]
    status, _ = run(command, directory / "build.log")
    if status != 0:
        print(f"FAIL build {simulator} (see {directory / 'build.log'})")
        return None
    return runner


def simulate(runner, plusargs, log):
    """Run the testbench once; return (passed, failed, failing check names)."""
    status, output = run(runner + plusargs, log)
    found = SUMMARY.findall(output)
    if not found:
        return 0, 1, ["no summary line"]
    passed, failures = (int(value) for value in found[-1])
    names = sorted(set(re.findall(r"^FAIL (\w+)", output, re.MULTILINE)))
    if status != 0 and failures == 0:
        return passed, 1, [f"exit status {status}"]
    if passed + failures == 0:
        return 0, 1, ["no check ran"]
    return passed, failures, names


def tests(build, names):
    passed, failed = lint(build)
    runners = {}
    for name, simulator, plusargs, top in ([run + ("crossing_tb",) for run in RUNS] +
                                           [run + ("fill_tb",) for run in FILL_RUNS]):
        if names and not any(part in name for part in names):
            continue
        if (simulator, top) not in runners:
            directory = build / simulator if top == "crossing_tb" else build / f"{top}_{simulator}"
            runners[simulator, top] = build_bench(simulator, directory, SOURCES if top == "crossing_tb" else FILL_SOURCES,
                                                  top)
        if runners[simulator, top] is None:
            failed += 1
            print(f"FAIL {name}: no build")
            continue
        run_passed, run_failed, failing = simulate(runners[simulator, top], plusargs, build / f"{name}.log")
        passed += run_passed
        failed += run_failed
        state = "PASS" if run_failed == 0 else "FAIL"
        detail = "" if run_failed == 0 else " (" + ", ".join(failing) + ")"
        print(f"{state} {name}: {run_passed} passed, {run_failed} failed{detail}")
    return passed, failed


def plant(name, replacements, directory, base=SOURCES):
    """Write the mutated copies; return the source list, or None when a text to replace is not found once."""
    texts = {}
    for path, original, replacement in replacements:
        text = texts.get(path, (ROOT / path).read_text())
        if text.count(original) != 1:
            print(f"FAIL mutant {name}: the text to replace occurs {text.count(original)} times in {path}")
            return None
        texts[path] = text.replace(original, replacement)
    sources = []
    for path in base:
        if path in texts:
            mutated = directory / Path(path).name
            mutated.write_text(texts[path])
            sources.append(str(mutated))
        else:
            sources.append(path)
    return sources


def check_mutants(build):
    passed = failed = 0
    for name, replacements, plusargs, target, *bench in CHECK_MUTANTS:
        top = bench[0] if bench else "crossing_tb"
        directory = build / "check_mutants" / name
        directory.mkdir(parents=True, exist_ok=True)
        sources = plant(name, replacements, directory, SOURCES if top == "crossing_tb" else FILL_SOURCES)
        runner = build_bench("icarus", directory, sources, top) if sources else None
        if runner is None:
            failed += 1
            continue
        _, _, failing = simulate(runner, plusargs, directory / "run.log")
        if target in failing:
            passed += 1
            print(f"PASS check mutant {name} caught by {target}")
        else:
            failed += 1
            print(f"FAIL check mutant {name} not caught by {target} (failing: {', '.join(failing) or 'none'})")
    return passed, failed


def mutants(build):
    passed = failed = 0
    for name, replacements, cases in MUTANTS:
        directory = build / "mutants" / name
        directory.mkdir(parents=True, exist_ok=True)
        sources = plant(name, replacements, directory)
        runner = build_bench("icarus", directory, sources) if sources else None
        if runner is None:
            failed += 1
            continue
        catches = 0
        for case in cases:
            _, run_failed, failing = simulate(runner, [f"+case={case}"], directory / f"{Path(case).stem}.log")
            caught = run_failed > 0 and not any(check in ("case_file", "no summary line") for check in failing)
            catches += caught
            print(f"  {name} on {Path(case).stem}: " + ("caught by " + ", ".join(failing) if caught else "not caught"))
        if catches:
            passed += 1
            print(f"PASS mutant {name}: caught by {catches} of {len(cases)} cases")
        else:
            failed += 1
            print(f"FAIL mutant {name}: caught by none of its cases")
    return passed, failed


RANDOM_ANSWERS = re.compile(r"^random: (\d+) answers, ", re.MULTILINE)
RANDOM_FIGURES = re.compile(r"^random: \d+ answers, (\d+) commands dropped, (\d+) ethernet and (\d+) array resets .*\n"
                            r"random: .* (\d+) replayed commands, (\d+) array cycles$", re.MULTILINE)
# the simulators' own notices of $finish, the only lines allowed after the summary
FINISH_NOTICE = re.compile(r"^(\S+: \$finish called at \d+ \(\w+\)|- \S+: Verilog \$finish"
                           r"|- S i m u l a t i o n   R e p o r t: .*|- Verilator: .*)$")


def seed_verdict(status, output, commands):
    """Judge one random run; return (passed, failed, problems, closing lines)."""
    if status == 124:
        return 0, 1, [output.splitlines()[0]], []
    lines = output.splitlines()
    summaries = [index for index, line in enumerate(lines) if SUMMARY.fullmatch(line)]
    if len(summaries) != 1:
        return 0, 1, [f"{len(summaries)} summary lines"], []
    last = summaries[0]
    passed, failures = (int(value) for value in SUMMARY.fullmatch(lines[last]).groups())
    problems = sorted(set(re.findall(r"^FAIL (\w+)", output, re.MULTILINE)))
    trailing = [line for line in lines[last + 1:] if line.strip() and not FINISH_NOTICE.match(line)]
    if trailing:
        problems.append(f"output after the summary line: {trailing[0]!r}")
    if status != 0:
        problems.append(f"exit status {status}")
    if passed + failures == 0:
        problems.append("no check ran")
    firsts = [index for index, line in enumerate(lines) if line.startswith("random: ")]
    answers = RANDOM_ANSWERS.search(output)
    if len(firsts) != 2 or answers is None:
        problems.append("no random summary")
    elif not RANDOM_FIGURES.search(output):
        problems.append("random summary not parsed")
    elif int(answers.group(1)) < commands:
        problems.append(f"{answers.group(1)} of {commands} answers")
    closing = lines[firsts[0]:last + 1] if firsts else lines[last:last + 1]
    if problems and failures == 0:
        failures = 1
    return passed, failures, problems, closing


def sweep(build, first, last, commands, jobs, timeout, simulators=("icarus", "verilator"), reuse=False):
    """Run seeds first to last in the simulators; return (runs passed, runs failed, seeds that differ)."""
    directory = build / "seeds"
    with ThreadPoolExecutor(len(simulators)) as pool:
        builds = {simulator: pool.submit(build_bench, simulator, directory / simulator, SOURCES)
                  for simulator in simulators}
        runners = {simulator: future.result() for simulator, future in builds.items()}

    def one(simulator, seed):
        log = directory / f"{simulator}_seed{seed}.log"
        # a kept log counts only when it passes whole; its exit status was not kept
        if reuse and log.exists():
            kept = seed_verdict(0, log.read_text(), commands)
            if kept[1] == 0:
                return kept[:2] + (["kept log"],) + kept[3:] + (0.0,)
        plusargs = ["+mode=random", f"+seed={seed}", f"+commands={commands}"]
        start = time.monotonic()
        status, output = run(runners[simulator] + plusargs, log, timeout)
        return seed_verdict(status, output, commands) + (time.monotonic() - start,)

    # the Icarus runs are the long ones, so they start first and the Verilator runs fill the tail
    results = {}
    with ThreadPoolExecutor(jobs) as pool:
        futures = {}
        for simulator in simulators:
            for seed in range(first, last + 1):
                if runners[simulator] is None:
                    results[simulator, seed] = (0, 1, ["no build"], [], 0.0)
                else:
                    futures[pool.submit(one, simulator, seed)] = (simulator, seed)
        for simulator, seed in sorted(results):
            print(f"FAIL {simulator} seed {seed}: no build", flush=True)
        for future in as_completed(futures):
            simulator, seed = futures[future]
            results[simulator, seed] = passed, failures, problems, closing, seconds = future.result()
            state = "PASS" if failures == 0 else "FAIL"
            detail = f" ({', '.join(problems)})" if problems else ""
            print(f"{state} {simulator} seed {seed}: {passed} passed, {failures} failed, {seconds:.0f} s{detail}",
                  flush=True)

    failed = sum(1 for result in results.values() if result[1])
    differing = []
    for seed in range(first, last + 1) if len(simulators) == 2 else ():
        icarus, verilator = results["icarus", seed][3], results["verilator", seed][3]
        if not icarus or not verilator:
            print(f"FAIL seed {seed}: not compared, a run has no closing lines")
        elif icarus != verilator:
            differing.append(seed)
            print(f"FAIL seed {seed}: closing lines differ between the simulators")
            for index in range(max(len(icarus), len(verilator))):
                pair = [lines[index] if index < len(lines) else "(none)" for lines in (icarus, verilator)]
                if pair[0] != pair[1]:
                    print(f"  icarus:    {pair[0]}\n  verilator: {pair[1]}")
        else:
            traffic = RANDOM_FIGURES.search("\n".join(icarus))
            figures = ", ".join(f"{value} {name}" for name, value in zip(
                ("dropped", "ethernet resets", "array resets", "replayed", "array cycles"), traffic.groups()))
            print(f"PASS seed {seed}: same closing lines in both simulators ({icarus[-1]}; {figures})")
    return len(results) - failed, failed, differing


def seed_range(text):
    match = re.fullmatch(r"(\d+)-(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise argparse.ArgumentTypeError(f"not a seed range FIRST-LAST: {text}")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", action="store_true", help="show that each planted design fault fails its case")
    parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")) + "/crossing/unit")
    parser.add_argument("--ci", action="store_true", help="the Icarus runs only, random traffic with a fifth of its commands")
    parser.add_argument("--seeds", type=seed_range, metavar="FIRST-LAST",
                        help="random traffic of these seeds in both simulators, closing lines compared")
    parser.add_argument("--commands", type=int, default=20000, help="commands per seed with --seeds")
    parser.add_argument("--jobs", type=int, default=2, help="simulations side by side with --seeds")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds a run of --seeds may take")
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="with --seeds, this simulator only and no comparison")
    parser.add_argument("--reuse", action="store_true",
                        help="with --seeds, take a run's kept log instead of running it when the log passes")
    parser.add_argument("runs", nargs="*", help="run only the runs whose names contain one of these words")
    args = parser.parse_args()
    if args.seeds and (args.ci or args.mutants or args.runs):
        parser.error("--seeds runs alone")
    if args.seeds:
        build = Path(args.build)
        build.mkdir(parents=True, exist_ok=True)
        if not require(["iverilog", "vvp", "verilator"]):
            print("crossing seeds: 0 passed, 1 failed")
            return 1
        simulators = (args.simulator,) if args.simulator else ("icarus", "verilator")
        passed, failed, differing = sweep(build, *args.seeds, args.commands, args.jobs, args.timeout, simulators,
                                          args.reuse)
        print(f"crossing seeds {args.seeds[0]} to {args.seeds[1]}: {passed} passed, {failed} failed, "
              f"{len(differing)} seeds differ between the simulators")
        return 0 if failed == 0 and not differing and passed > 0 else 1
    if args.ci:
        # Verilator takes many minutes to build this testbench on a loaded machine, so CI keeps the Icarus runs
        RUNS[:] = [(name, simulator, [f"+commands={int(argument.split('=')[1]) // 5}"
                                      if argument.startswith("+commands=") else argument for argument in plusargs])
                   for name, simulator, plusargs in RUNS if simulator == "icarus"]
        FILL_RUNS[:] = [run for run in FILL_RUNS if run[1] == "icarus"]
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if not require(["iverilog", "vvp", "verilator", "yosys"]):
        print("crossing: 0 passed, 1 failed")
        return 1
    if not CASES:
        print("FAIL no bank activation case in tests/cases/host")
        print("crossing: 0 passed, 1 failed")
        return 1
    if args.mutants:
        passed, failed = mutants(build)
        check_passed, check_failed = check_mutants(build)
        passed += check_passed
        failed += check_failed
        print(f"crossing mutants: {passed} passed, {failed} failed")
    else:
        passed, failed = tests(build, args.runs)
        print(f"crossing: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
