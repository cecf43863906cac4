#!/usr/bin/env python3
"""Cells of a routed design by unit, from the source file, connectivity and instance name of each cell in
nextpnr's routed JSON."""

import argparse
import collections
import json
import re
import sys

# unit, pattern of its instance paths
UNITS = [
    ("converter port A", r"^converter_path\[0\]\.(port|supervisor)\."),
    ("converter port B", r"^converter_path\[1\]\.(port|supervisor)\."),
    ("capture crossings", r"^converter_path\[\d\]\.crossing\."),
    ("element front ends", r"^front_end\["),
    ("polyphase filter", r"^filterbank\."),
    ("real DFT", r"^dft\."),
    ("beamformer 0", r"^beam_path\[0\]\."),
    ("beamformer 1", r"^beam_path\[1\]\."),
    ("output framer and transmitter", r"^(framer|transmitter)\."),
    ("snapshot buffer", r"^snapshot\."),
    ("power monitor", r"^power\."),
    ("host port", r"^host\."),
    ("host executor", r"^executor\."),
    ("host crossing and arbiter", r"^(crossing|arbiter)\."),
    ("control and JTAG bridge", r"^(control|jtag_bridge)\."),
]
OTHER = "other"

# units that hold an instance of each module, from the hierarchy of ussuri_bf_top
PORT_A, PORT_B = "converter port A", "converter port B"
BEAM_0, BEAM_1 = "beamformer 0", "beamformer 1"
FRAMER, HOST, CONTROL = "output framer and transmitter", "host port", "control and JTAG bridge"
FILES = {
    "rtl/converter_port.sv": (PORT_A, PORT_B),
    "rtl/clock_supervisor.sv": (PORT_A, PORT_B),
    "rtl/capture_crossing.sv": ("capture crossings",),
    "rtl/element_front_end.sv": ("element front ends",),
    "rtl/polyphase_filter.sv": ("polyphase filter",),
    "rtl/filter_multiplier.sv": ("polyphase filter",),
    "rtl/real_dft.sv": ("real DFT",),
    "rtl/dft_core.sv": ("real DFT",),
    "rtl/dft_rotator.sv": ("real DFT",),
    "rtl/beamformer.sv": (BEAM_0, BEAM_1),
    "rtl/weight_block.sv": (BEAM_0, BEAM_1),
    "rtl/beam_multiplier.sv": (BEAM_0, BEAM_1),
    "rtl/output_framer.sv": (FRAMER,),
    "rtl/output_sequencer.sv": (FRAMER,),
    "rtl/output_reader.sv": (FRAMER,),
    "rtl/frame_buffer.sv": (FRAMER,),
    "rtl/crc32_linear.sv": (FRAMER,),
    "rtl/lvds_transmitter.sv": (FRAMER,),
    "rtl/snapshot_buffer.sv": ("snapshot buffer",),
    "rtl/power_monitor.sv": ("power monitor",),
    "rtl/host_port.sv": (HOST,),
    "rtl/host_protocol.sv": (HOST,),
    "rtl/command_engine.sv": (HOST,),
    "rtl/mac_receiver.sv": (HOST,),
    "rtl/mac_transmitter.sv": (HOST,),
    "rtl/rgmii_receiver.sv": (HOST,),
    "rtl/rgmii_transmitter.sv": (HOST,),
    "rtl/bus_synchronizer.sv": (HOST,),
    "rtl/host_executor.sv": ("host executor",),
    "rtl/host_crossing.sv": ("host crossing and arbiter",),
    "rtl/register_arbiter.sv": ("host crossing and arbiter",),
    "rtl/control.sv": (CONTROL,),
    "rtl/jtag_register_bridge.sv": (CONTROL,),
    "rtl/ussuri_bf_top.sv": (OTHER,),
    "rtl/sync_bit.sv": (PORT_A, PORT_B, "capture crossings", FRAMER, "snapshot buffer", "power monitor", HOST,
                        CONTROL),
    "rtl/sync_reset.sv": (PORT_A, PORT_B, "capture crossings", FRAMER, HOST, "host crossing and arbiter", OTHER),
    "rtl/sync_reset_next.sv": (OTHER,),
    "rtl/board_sync_copy.sv": (BEAM_0, BEAM_1, OTHER),
}
# functions of the packages are used by many units, so their source line says nothing about the unit
PACKAGES = ("rtl/ussuri_pkg.sv", "rtl/generated/prototype_pkg.sv")

# release 1.0 (commit f07a8a0), seed 1 of its release run, by the rules below: LUT4 and carry cells, flip-flops
BASELINE = {"beamformer 0": (1476, 2303), "beamformer 1": (1470, 2198), "control and JTAG bridge": (2044, 1040)}
# The routed share of a unit moves by about 150 cells from one placement to the next, so the change is
# reported and not judged; scripts/unit_growth.py judges the growth on each unit synthesized alone.

KINDS = {"TRELLIS_COMB": "LUT4 and carry", "TRELLIS_FF": "flip-flops", "TRELLIS_RAMW": "RAM write",
         "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}
UNCOUNTED = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS",
             "CLKDIVF", "EHXPLLL", "DLLDELD", "DDRDLL", "DQSBUFM", "JTAGG", "OSCG", "USRMCLK", "GSR", "SGSR", "DTR",
             "EXTREFB", "DCUA", "PCSCLKDIV", "SEDGA"}

RULES = ["source file", "source file and name", "memory name", "fan-out", "fan-in", "name"]


class Malformed(Exception):
    pass


def unit_of_name(name, patterns):
    return next((unit for unit, pattern in patterns if pattern.match(name)), None)


def source_files(cell):
    text = cell.get("attributes", {}).get("src", "")
    files = {part.rsplit(":", 1)[0] for part in text.split("|") if part.startswith("rtl/")}
    return files - set(PACKAGES)


def is_memory(cell):
    if cell["type"] in ("DP16KD", "TRELLIS_RAMW"):
        return True
    return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") in ("DPRAM", "RAMW_BLOCK")


def top_cells(design):
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict):
        raise Malformed("no modules")
    tops = [module for module in modules.values() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise Malformed(f"{len(tops)} modules carry the top attribute, expected exactly one")
    cells = tops[0].get("cells")
    if not isinstance(cells, dict):
        raise Malformed("the top module has no cells")
    return cells


def connectivity(cells):
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for name, cell in cells.items():
        if cell["type"] not in KINDS:
            continue
        directions = cell.get("port_directions")
        connections = cell.get("connections")
        if not isinstance(directions, dict) or not isinstance(connections, dict):
            raise Malformed(f"cell {name} has no port directions or connections")
        for port, bits in connections.items():
            if port not in directions:
                raise Malformed(f"port {port} of cell {name} has no direction")
            for bit in bits:
                if isinstance(bit, int):
                    (drivers if directions[port] == "output" else loads)[bit].add(name)
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for bit, sources in drivers.items():
        for source in sources:
            for load in loads.get(bit, ()):
                if load != source:
                    fanout[source].add(load)
                    fanin[load].add(source)
    return fanout, fanin


def attribute(cells):
    """Unit and deciding rule of every counted cell, and the cells whose name disagrees with their source file."""
    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
    order = {unit: index for index, (unit, _) in enumerate(UNITS + [(OTHER, None)])}
    unit, rule, allowed, named = {}, {}, {}, {}
    disagree = collections.Counter()

    # source file, and the name among the units of a shared module
    for name, cell in cells.items():
        kind = cell.get("type")
        if kind not in KINDS:
            if kind not in UNCOUNTED:
                raise Malformed(f"cell {name} has type {kind}, which is not known")
            continue
        named[name] = unit_of_name(name, patterns) or OTHER
        files = source_files(cell)
        unknown = [file for file in files if file not in FILES]
        if unknown:
            raise Malformed(f"cell {name} comes from {unknown[0]}, which has no entry in the unit table")
        units = sorted({unit for file in files for unit in FILES[file]}, key=order.get)
        if len(units) == 1:
            unit[name], rule[name] = units[0], "source file"
            if named[name] != units[0]:
                disagree[(named[name], units[0])] += 1
        elif units and named[name] in units:
            unit[name], rule[name] = named[name], "source file and name"
        elif units:
            allowed[name] = set(units)
        elif is_memory(cell) and named[name] != OTHER:
            unit[name], rule[name] = named[name], "memory name"

    # connectivity, one layer at a time, so that a cell takes the unit of its nearest decided neighbours
    fanout, fanin = connectivity(cells)
    for label, forward, backward in (("fan-out", fanout, fanin), ("fan-in", fanin, fanout)):
        layer = {name for name in named if name not in unit}
        while layer:
            decided = {}
            for name in layer:
                votes = collections.Counter(unit[other] for other in forward.get(name, ()) if other in unit
                                            and (name not in allowed or unit[other] in allowed[name]))
                if votes:
                    most = max(votes.values())
                    tied = [choice for choice, count in votes.items() if count == most]
                    decided[name] = named[name] if named[name] in tied else min(tied, key=order.get)
            for name, choice in decided.items():
                unit[name], rule[name] = choice, label
            layer = {other for name in decided for other in backward.get(name, ()) if other not in unit}

    # name, where nothing else decides
    for name in named:
        if name not in unit:
            choices = allowed.get(name, {named[name]})
            unit[name] = named[name] if named[name] in choices else min(choices, key=order.get)
            rule[name] = "name"
    return unit, rule, disagree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("--budget", action="store_true",
                        help="also report the change of the beamformers and control from release 1.0")
    args = parser.parse_args()
    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        cells = top_cells(design)
        unit, rule, disagree = attribute(cells)
    except (OSError, ValueError, Malformed) as error:
        print(f"unit_utilization: error in {args.routed}: {error}", file=sys.stderr)
        return 1

    counts = collections.defaultdict(collections.Counter)
    decided = collections.defaultdict(collections.Counter)
    for name, choice in unit.items():
        counts[choice][cells[name]["type"]] += 1
        decided[rule[name]][cells[name]["type"]] += 1
    columns = list(KINDS)
    print(f"{'unit':<34}" + "".join(f"{KINDS[kind]:>16}" for kind in columns))
    total = collections.Counter()
    for name in [name for name, _ in UNITS] + [OTHER]:
        row = counts.get(name, collections.Counter())
        total.update(row)
        print(f"{name:<34}" + "".join(f"{row[kind]:>16,}" for kind in columns))
    print(f"{'total':<34}" + "".join(f"{total[kind]:>16,}" for kind in columns))

    print()
    print(f"{'decided by':<34}" + "".join(f"{KINDS[kind]:>16}" for kind in columns))
    for name in RULES:
        print(f"{name:<34}" + "".join(f"{decided[name][kind]:>16,}" for kind in columns))
    added = sum(1 for name in unit if name.startswith("$nextpnr_"))
    print(f"{added:,} cells were added by nextpnr to carry chains and have no counterpart in synthesis")
    print(f"{sum(disagree.values()):,} cells decided by their source file carry another unit's name")
    for (named, found), count in disagree.most_common(5):
        print(f"  {count:>6,} named {named}, from {found}")
    return growth(counts) if args.budget else 0


def growth(counts):
    print()
    print(f"{'change from release 1.0, routed':<34}{'LUT4 and carry':>16}{'flip-flops':>16}")
    grown = [0, 0]
    for unit, (cells, flops) in BASELINE.items():
        change = (counts[unit]["TRELLIS_COMB"] - cells, counts[unit]["TRELLIS_FF"] - flops)
        grown = [grown[0] + change[0], grown[1] + change[1]]
        print(f"{unit:<34}{change[0]:>+16,}{change[1]:>+16,}")
    print(f"{'together':<34}{grown[0]:>+16,}{grown[1]:>+16,}")
    print(f"routed growth (reported, not judged): {grown[0]:+,} cells, {grown[1]:+,} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
