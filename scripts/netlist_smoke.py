#!/usr/bin/env python3
"""Smoke case of the top-level testbench on the synthesized netlist, in Verilator."""

import argparse
import collections
import filecmp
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
    parser.add_argument("--planted", action="store_true",
                        help="invert the INIT of one LUT4 on the data path in a copy; passes only if the case fails")
    parser.add_argument("--planted-register", default="beamformer.out_i",
                        help="name fragment of the flip-flops whose D input the planted LUT4 drives")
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
    directory = BUILD / ("planted" if args.planted else "clean")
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
    report("PASS" if not problems else "FAIL",
           "register port nets and the array clock found by name" + (f" ({'; '.join(problems)})" if problems else ""))
    if problems or missing or duplicates:
        return finish()

    netlist = args.netlist
    if args.planted:
        try:
            netlist, name, before, after = planted_copy(text, args.planted_register, directory)
        except RuntimeError as error:
            report("FAIL", f"planted fault: {error}")
            return finish()
        print(f"INFO planted fault: LUT4 {name} INIT 16'h{before} -> 16'h{after}", flush=True)

    defines = [f"+define+TB_REGISTER_{key}=dut.{net}" for key, net in PORT_NETS.items()]
    defines += ["+define+TB_NETLIST", f"+define+TB_ARRAY_CLK=dut.{ARRAY_CLOCK}"]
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
    name, lines, seconds = run_case.run_one(CASE, build_dir / "Vtb_top", options)
    print(f"INFO {name}: {seconds:.0f} s in all", flush=True)
    if args.planted:
        for verdict, text_line in lines:
            print(f"INFO {verdict} {text_line}")
        ran = any(verdict == "PASS" and "simulation ran to the end" in line for verdict, line in lines)
        beams = [line for verdict, line in lines if verdict == "FAIL" and "beam" in line]
        report("PASS" if ran and beams else "FAIL",
               "planted LUT4 fault caught by the beam check" + (f" ({beams[0]})" if beams else ""))
        return finish()
    for verdict, text_line in lines:
        report(verdict, text_line)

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
