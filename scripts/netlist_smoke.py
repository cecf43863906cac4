#!/usr/bin/env python3
"""Smoke case of the top-level testbench on the synthesized netlist, in Verilator."""

import argparse
import collections
import filecmp
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_case  # noqa: E402

BUILD = ROOT / "build" / "sim" / "netlist"
NETLIST = ROOT / "build" / "flow" / "ussuri_bf_netlist.v"
CASE = ROOT / "tests" / "cases" / "netlist_smoke.json"

# register port of the JTAG bridge, kept by name in synthesis; the first four are forced
PORT_NETS = {"REQUEST": "jtag_request", "WRITE": "jtag_write", "ADDRESS": "jtag_address",
             "WRITE_DATA": "jtag_write_data", "READY": "jtag_ready", "READ_VALID": "jtag_read_valid",
             "READ_DATA": "jtag_read_data"}
FORCED = ("REQUEST", "WRITE", "ADDRESS", "WRITE_DATA")
ARRAY_CLOCK = "array_clk"

# settings that read back as written: CONTROL, POINTING, OUTPUT_SHIFT and the alignment delays
READ_BACK = {0x001, 0x009, 0x00A} | set(range(0x020, 0x028))

# the JTAGG cell, whose pins the testbench drives
JTAG_TAP = "jtag_bridge.tap"

# Host port counters that the top-level testbench shortens by parameter: the statement that counts each one
# down, the top-level parameter that sets its full count in the netlist and the variable of tb/Makefile that
# holds the testbench's count.
HOST_TIMERS = [("phy_count", "rtl/host_port.sv", "phy_count <= phy_count - 1'b1;", "PHY_RESET_CYCLES"),
               ("hold_off_count", "rtl/command_engine.sv", "hold_off_count <= hold_off_count - 1'b1;",
                "HOST_HOLD_OFF_CYCLES")]

# planted faults: the name fragment of the flip-flops whose D input the planted LUT4 drives, and the text of
# the failed check that must show it
PLANTED = {"beam": ("beamformer.out_i", "beam"), "host": ("host.command_engine.stage_entry [9]", "host:")}

CELL = re.compile(r"^  (\\?\S+)\s+(?:#\(|\\?\S+\s+\()")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)


def yosys_datdir():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    return pathlib.Path(result.stdout.strip())


def module_names(path, include_dir=None):
    """Module names defined in a file, following its includes, with NO_INCLUDES defined."""
    text = re.sub(r"^`ifndef NO_INCLUDES\n.*?^`endif\n", "", path.read_text(), flags=re.S | re.M)
    names = [name.lstrip("\\") for name in MODULE.findall(text)]
    for include in re.findall(r'^`include "([^"]+)"', text, re.M):
        names += module_names((include_dir or yosys_datdir() / "ecp5") / include, include_dir)
    return names


def netlist_cells(text):
    """Instance count per cell type and the parameter settings of every MULT18X18D."""
    counts = collections.Counter()
    multipliers = collections.Counter()
    lines = text.splitlines()
    for number, line in enumerate(lines):
        found = CELL.match(line)
        if not found or found.group(1) in ("wire", "input", "output", "inout", "assign", "module", "reg", ")"):
            continue
        cell = found.group(1).lstrip("\\")
        counts[cell] += 1
        if cell == "MULT18X18D":
            settings = []
            if "#(" in line:
                for following in lines[number + 1:]:
                    if following.startswith("  )"):
                        break
                    settings.append(following.strip().rstrip(","))
            ports = {}
            for following in lines[number + 1:]:
                if following.startswith("  );"):
                    break
                port = re.match(r"\s*\.(\w+)\((.*)\),?$", following)
                if port:
                    ports[port.group(1)] = port.group(2)
            controls = [f"{name}={ports.get(name, 'open')}" for name in ("SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB")]
            clocks = sorted(name for name in ("CLK0", "CLK1", "CLK2", "CLK3") if name in ports)
            multipliers[(tuple(settings) or ("all registers NONE",)) + tuple(controls)
                        + (f"clocks {','.join(clocks) or 'none'}",)] += 1
    return counts, multipliers


def top_parameter(name):
    """Default of a parameter of the top level, written as an integer or a power of two."""
    top = (ROOT / "rtl" / "ussuri_bf_top.sv").read_text()
    found = re.search(rf"parameter int {name} = (?:2 \*\* (\d+)|(\d+))[,)\s]", top)
    if not found:
        raise RuntimeError(f"parameter {name} not found in rtl/ussuri_bf_top.sv")
    return 2 ** int(found.group(1)) if found.group(1) else int(found.group(2))


def testbench_count(name):
    """A host port count as tb/Makefile gives it to the RTL build of the testbench."""
    found = re.search(rf"^{name} \?= (\d+)$", (ROOT / "tb" / "Makefile").read_text(), re.M)
    if not found:
        raise RuntimeError(f"{name} not found in tb/Makefile")
    return int(found.group(1))


def counter_flops(design, source, statement, width):
    """Flip-flops of a down counter of ``width`` bits in the JSON netlist, by bit: those whose D input is a bit
    of the difference that ``statement`` forms, found by its source position. Returns the cell names by bit and
    the reset value that their REGSET parameters give."""
    lines = (ROOT / source).read_text().splitlines()
    numbers = [index + 1 for index, line in enumerate(lines) if line.strip() == statement]
    if len(numbers) != 1:
        raise RuntimeError(f"'{statement}' found {len(numbers)} times in {source}")
    position = re.compile(rf"(^|/){re.escape(source)}:{numbers[0]}\.")
    differences = [net["bits"] for net in design["netnames"].values() if len(net["bits"]) == width
                   and position.search(net["attributes"].get("src", "").split("|")[0])]
    if len(differences) != 1:
        raise RuntimeError(f"{len(differences)} nets of {width} bits named from {source} line {numbers[0]}, "
                           f"expected one")
    bit_of = {bit: index for index, bit in enumerate(differences[0]) if isinstance(bit, int)}
    flops = {}
    value = 0
    for name, cell in design["cells"].items():
        if cell["type"] != "TRELLIS_FF" or cell["connections"]["DI"][0] not in bit_of:
            continue
        index = bit_of[cell["connections"]["DI"][0]]
        if index in flops:
            raise RuntimeError(f"bit {index} of the count of {source} line {numbers[0]} drives two flip-flops")
        flops[index] = name
        value |= (cell["parameters"].get("REGSET", "RESET") == "SET") << index
    if sorted(flops) != list(range(width)):
        raise RuntimeError(f"flip-flops found for bits {sorted(flops)} of the {width}-bit count of {source} "
                           f"line {numbers[0]}")
    return flops, value


def reset_value_copy(text, flops, value):
    """The netlist with the reset value of a counter's flip-flops changed to ``value``."""
    for index, name in sorted(flops.items()):
        escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
        end = text.find(f"\n  ) {escaped} (")
        start = text.rfind("\n  TRELLIS_FF #(", 0, end)
        if end < 0 or start < 0 or ";" in text[start:end] or text[start:end].count('.REGSET("') != 1:
            raise RuntimeError(f"flip-flop {name} or its REGSET not found in the netlist")
        setting = '.REGSET("SET")' if value >> index & 1 else '.REGSET("RESET")'
        text = text[:start] + re.sub(r'\.REGSET\("\w+"\)', setting, text[start:end]) + text[end:]
    return text


def planted_copy(text, register, directory):
    """The netlist with the INIT of one LUT4 inverted: the first, in name order, that drives the D input of a
    flip-flop whose output net holds ``register``."""
    flop_inputs = {}
    for block in re.finditer(r"^  TRELLIS_FF #\(.*?^  \);", text, re.S | re.M):
        data = re.search(r"\.DI\(([^)]*)\)", block.group(0))
        output = re.search(r"\.Q\(([^)]*)\)", block.group(0))
        if data and output and register in output.group(1):
            flop_inputs[data.group(1).strip()] = output.group(1).strip()
    candidates = []
    for block in re.finditer(r"^  LUT4 #\(\n    \.INIT\(16'h([0-9a-fA-F]{4})\)\n  \) (\S+)\s*\(.*?^  \);", text,
                             re.S | re.M):
        output = re.search(r"\.Z\(([^)]*)\)", block.group(0))
        if output and output.group(1).strip() in flop_inputs and block.group(1).lower() not in ("0000", "ffff"):
            candidates.append((block.group(2), block.start(), block.group(1), flop_inputs[output.group(1).strip()]))
    if not candidates:
        raise RuntimeError(f"no LUT4 drives a flip-flop of '{register}' in the netlist")
    name, start, init, flop = sorted(candidates)[0]
    inverted = f"{int(init, 16) ^ 0xFFFF:04x}"
    old = f".INIT(16'h{init})"
    position = text.index(old, start)
    changed = text[:position] + f".INIT(16'h{inverted})" + text[position + len(old):]
    path = directory / "netlist_planted.v"
    path.write_text(changed)
    return path, f"{name} (driving {flop})", init, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, default=NETLIST)
    parser.add_argument("--json", type=pathlib.Path,
                        help="JSON netlist of the same synthesis (default: ussuri_bf.json beside the netlist)")
    parser.add_argument("--planted", nargs="?", const="beam", choices=sorted(PLANTED),
                        help="invert the INIT of one LUT4 in a copy, on a beamformer output (beam) or in the host "
                             "port's command engine (host); passes only if the case fails on that check")
    parser.add_argument("--planted-register",
                        help="name fragment of the flip-flops whose D input the planted LUT4 drives, in place of "
                             "the one that --planted names")
    parser.add_argument("--case", type=pathlib.Path, default=CASE)
    parser.add_argument("--no-build", action="store_true", help="run the testbench already built")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=14400)
    args = parser.parse_args()

    results = []

    def report(verdict, text):
        results.append((verdict, text))
        print(f"{verdict} {text}", flush=True)

    def finish():
        passed = sum(1 for verdict, _ in results if verdict == "PASS")
        print(f"{passed} passed, {len(results) - passed} failed")
        return 0 if passed == len(results) else 1

    if not args.netlist.exists():
        report("FAIL", f"netlist {args.netlist} missing (make synth writes it)")
        return finish()
    text = args.netlist.read_text()
    directory = BUILD / (f"planted_{args.planted}" if args.planted else "clean")
    directory.mkdir(parents=True, exist_ok=True)

    # models: yosys's ECP5 cells, the project's primitives and the one tristate cell of yosys's library
    # cells_sim.v includes the flip-flop and I/O wrappers twice unless NO_INCLUDES is set, and the netlist
    # uses none of them
    datdir = yosys_datdir()
    cells_sim = datdir / "ecp5" / "cells_sim.v"
    project_models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    tristate = directory / "yosys_tbuf.v"
    simcells = (datdir / "simcells.v").read_text()
    found = re.search(r"^module \\\$_TBUF_ .*?^endmodule\n", simcells, re.S | re.M)
    if not found:
        report("FAIL", f"no $_TBUF_ model in {datdir / 'simcells.v'}")
        return finish()
    tristate.write_text(found.group(0))

    # cells_sim.v declares DP16KD with its parameters only, so the project's model replaces it in a copy
    replaced = sorted(set(module_names(cells_sim)) & {name for path in project_models for name in module_names(path)})
    cells_text = cells_sim.read_text()
    for name in replaced:
        cells_text = re.sub(rf"^module {name}\(.*?^endmodule\n", "", cells_text, flags=re.S | re.M)
    cells_sim = directory / "cells_sim.v"
    cells_sim.write_text(cells_text)
    print(f"INFO yosys cell models replaced by the project's: {', '.join(replaced) or 'none'}", flush=True)

    defined = collections.defaultdict(list)
    for path in [cells_sim, tristate] + project_models:
        for name in module_names(path):
            defined[name].append(path.name)
    duplicates = {name: files for name, files in defined.items() if len(files) > 1}
    report("PASS" if not duplicates else "FAIL",
           "no module defined twice among the models" + (f" ({duplicates})" if duplicates else ""))

    counts, multipliers = netlist_cells(text)
    missing = sorted(cell for cell in counts if cell not in defined)
    report("PASS" if counts and not missing else "FAIL",
           f"a model for every cell type of the netlist ({len(counts)} types, {sum(counts.values())} cells"
           + (f"; no model: {', '.join(missing)}" if missing else "") + ")")
    for cell, count in sorted(counts.items()):
        print(f"INFO cell {cell} {count} ({', '.join(defined.get(cell, ['no model']))})")
    for setting, count in multipliers.items():
        print(f"INFO MULT18X18D x{count}: {'; '.join(setting)}")

    # the forced nets must be the ones the cells connect to, not aliases of them
    declared = set(re.findall(r"^  wire (?:\[\d+:\d+\] )?(\\?\S+) ?;", text, re.M))
    aliased = {re.sub(r"\[[\d:]+\]$", "", name) for name in re.findall(r"^  assign (\\?\S+) = ", text, re.M)}
    problems = []
    for key, net in PORT_NETS.items():
        if net not in declared:
            problems.append(f"{net} not in the netlist")
        elif key in FORCED and net in aliased:
            problems.append(f"{net} is an alias, so a force would not reach its loads")
    if ARRAY_CLOCK not in declared:
        problems.append(f"{ARRAY_CLOCK} not in the netlist")
    taps = re.findall(r"^  JTAGG #\([^;]*?^  \) (\\?\S+) +\(", text, re.M)
    if taps != ["\\" + JTAG_TAP]:
        problems.append(f"JTAGG cells {taps}, expected one named {JTAG_TAP}")
    report("PASS" if not problems else "FAIL",
           "register port nets, the array clock and the JTAG tap found by name"
           + (f" ({'; '.join(problems)})" if problems else ""))
    if problems or missing or duplicates:
        return finish()

    # The netlist has the host port's full PHY reset and hold-off counts, which the RTL build of the testbench
    # shortens by parameter. The reset value of each count's flip-flops is set to the testbench's count in the
    # copy that is simulated, so the counts load, run and end in the netlist's own logic.
    json_path = args.json or args.netlist.parent / "ussuri_bf.json"
    try:
        if not json_path.exists() or abs(json_path.stat().st_mtime - args.netlist.stat().st_mtime) > 600:
            raise RuntimeError(f"{json_path} missing or not written by the synthesis of {args.netlist}")
        design = json.loads(json_path.read_text())["modules"]["ussuri_bf_top"]
        shortened = []
        for name, source, statement, parameter in HOST_TIMERS:
            full = top_parameter(parameter)
            value = testbench_count(parameter)
            flops, reset_value = counter_flops(design, source, statement, (full + 1).bit_length())
            if reset_value != full:
                raise RuntimeError(f"{name} resets to {reset_value} in the netlist, expected {parameter} = {full}")
            text = reset_value_copy(text, flops, value)
            shortened.append(f"{name} of {len(flops)} flip-flops from {full} to {value}")
        del design
    except (RuntimeError, KeyError, ValueError) as error:
        report("FAIL", f"host port counts in the netlist: {error}")
        return finish()
    report("PASS", f"host port counts set to the testbench's in the simulated copy ({'; '.join(shortened)})")
    netlist = directory / "netlist_host_counts.v"
    netlist.write_text(text)

    if args.planted:
        register, expected = PLANTED[args.planted]
        try:
            netlist, name, before, after = planted_copy(text, args.planted_register or register, directory)
        except RuntimeError as error:
            report("FAIL", f"planted fault: {error}")
            return finish()
        print(f"INFO planted fault: LUT4 {name} INIT 16'h{before} -> 16'h{after}", flush=True)

    # an escaped name ends at white space, which a macro loses at its end, so an empty comment follows it
    defines = [f"+define+TB_REGISTER_{key}=dut.{net}" for key, net in PORT_NETS.items()]
    defines += ["+define+TB_NETLIST", f"+define+TB_ARRAY_CLK=dut.{ARRAY_CLOCK}",
                f"+define+TB_JTAG_TAP=dut.\\{JTAG_TAP} /**/"]
    top = ROOT / "tb" / "top"
    build_dir = directory / "verilator"
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.jobs), "--top-module", "tb_top", f"-I{datdir / 'ecp5'}", "+define+NO_INCLUDES",
               "-Mdir", str(build_dir)]
    command += defines
    command += [str(path) for path in project_models] + [str(cells_sim), str(tristate), str(netlist)]
    command += [str(top / name) for name in ("rgmii_phy_model.sv", "converter_spi_model.sv", "tb_top.sv")]

    # A build starts from the last clean build (the planted netlist differs in one LUT), and generated files
    # that come out the same keep their dates, so make compiles only what changed.
    reference = BUILD / "clean" / "verilator"
    reuse = (reference / "Vtb_top.mk").exists()
    if args.no_build:
        report("PASS" if (build_dir / "Vtb_top").exists() else "FAIL", f"testbench {build_dir / 'Vtb_top'} built")
        reuse = False
    elif reuse and args.planted:
        if build_dir.exists():
            shutil.rmtree(build_dir)
        shutil.copytree(reference, build_dir, symlinks=True)
    elif reuse:
        reference = directory / "previous"
        if reference.exists():
            shutil.rmtree(reference)
        shutil.copytree(build_dir, reference, symlinks=True)
    started = time.time()
    log = directory / "build.log"
    built = argparse.Namespace(returncode=0 if (build_dir / "Vtb_top").exists() else 1)
    with open(log, "a" if args.no_build else "w") as output:
        if args.no_build:
            command = []
        output.write(" ".join(command or ["no build"]) + "\n")
        output.flush()
        if command:
            built = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        if built.returncode == 0 and reuse:
            kept = 0
            for path in build_dir.iterdir():
                original = reference / path.name
                if path.is_file() and original.is_file() and filecmp.cmp(path, original, shallow=False):
                    os.utime(path, ns=(original.stat().st_atime_ns, original.stat().st_mtime_ns))
                    kept += 1
            output.write(f"{kept} generated files unchanged from the clean build\n")
            output.flush()
            changed = [path.name for path in build_dir.glob("*.cpp")
                       if not filecmp.cmp(path, reference / path.name, shallow=False)] \
                if all((reference / path.name).exists() for path in build_dir.glob("*.cpp")) else ["(new files)"]
            if args.planted and not changed:
                report("FAIL", "planted LUT4 changes none of the generated C++, so Verilator removed it as dead logic")
                return finish()
            print(f"INFO generated C++ changed: {', '.join(changed) or 'none'}", flush=True)
        if built.returncode == 0 and command:
            # -O1 for the model code, since -Os took over an hour on its largest unit
            built = subprocess.run(["make", "-C", str(build_dir), "-f", "Vtb_top.mk", "-j", str(args.jobs),
                                    "OPT_FAST=-O1"], stdout=output, stderr=subprocess.STDOUT)
    if command:
        report("PASS" if built.returncode == 0 else "FAIL",
               f"Verilator build of the netlist testbench ({time.time() - started:.0f} s, log {log})")
    if built.returncode != 0:
        return finish()

    run_case.BUILD = directory
    options = argparse.Namespace(timeout=args.timeout, coverage=False)
    name, lines, seconds = run_case.run_one(args.case, build_dir / "Vtb_top", options)
    print(f"INFO {name}: {seconds:.0f} s in all", flush=True)
    if args.planted:
        for verdict, text_line in lines:
            print(f"INFO {verdict} {text_line}")
        ran = any(verdict == "PASS" and "simulation ran to the end" in line for verdict, line in lines)
        caught = [line for verdict, line in lines if verdict == "FAIL" and expected in line]
        report("PASS" if ran and caught else "FAIL",
               f"planted LUT4 fault caught by a check naming '{expected}'" + (f" ({caught[0]})" if caught else ""))
        return finish()
    for verdict, text_line in lines:
        report(verdict, text_line)
    host = [line for _, line in lines if line.startswith(f"{name}: host: ")]
    jtag = [line for _, line in lines if line.startswith(f"{name}: JTAG ")]
    report("PASS" if host and jtag else "FAIL",
           f"the case's host port and JTAG checks ran on the netlist ({len(host)} host, {len(jtag)} JTAG)")

    # each setting written by the case's setup reads back through the register port
    events = directory / "cases" / name / "events.txt"
    accesses = [line.split() for line in events.read_text().splitlines() if line.startswith("register ")] \
        if events.exists() else []
    written = {}
    pairs = []
    for access in accesses:
        kind, address, data = access[1], int(access[6], 16), int(access[7], 16)
        if kind == "W":
            written[address] = data
        elif address in written and address in READ_BACK:
            pairs.append((address, written.pop(address), data))
    wrong = [f"{address:#05x} wrote {value:#x} read {data:#x}" for address, value, data in pairs if value != data]
    report("PASS" if pairs and not wrong else "FAIL",
           f"register writes read back through the register port ({len(pairs)} pairs"
           + (f"; {wrong[0]}" if wrong else "") + ")")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
