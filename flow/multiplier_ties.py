#!/usr/bin/env python3
"""Check that every registered MULT18X18D has CE0 to CE3 tied high and RST0 to RST3 tied low.

The output register's enable select has no bits in the Trellis database, and
its reset select has bits at only two of the four positions of a slice, so
the register may use any of the four. The check reads a synthesized netlist
(constant bits "0" and "1") or the netlist that nextpnr writes after packing
(module top, constant nets driven by $PACKER_VCC and $PACKER_GND). A
multiplier whose five register clock selects are all NONE clocks no register
and is listed as combinational.
"""

import argparse
import json
import sys

ENABLES = ["CE0", "CE1", "CE2", "CE3"]
RESETS = ["RST0", "RST1", "RST2", "RST3"]
REGISTERS = ["REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"]
CONSTANT_DRIVERS = {"$PACKER_VCC": "1", "$PACKER_GND": "0"}


def parameter(cell, name):
    value = cell.get("parameters", {}).get(name, "NONE")
    return str(value).strip()


def constant_drivers(module):
    found = {}
    for name, cell in module["cells"].items():
        if name not in CONSTANT_DRIVERS:
            continue
        init = parameter(cell, "INITVAL") if "INITVAL" in cell.get("parameters", {}) else parameter(cell, "INIT")
        value = CONSTANT_DRIVERS[name]
        if set(init) != {value}:
            raise ValueError(f"{name} has INITVAL {init}, not all {value}")
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    found[bit] = value
    return found


def value_of(bits, constants):
    if not bits or len(bits) != 1:
        return "open"
    bit = bits[0]
    if bit in ("0", "1"):
        return bit
    return constants.get(bit, "net")


def check(netlist, top):
    modules = netlist.get("modules", {})
    if top not in modules:
        raise ValueError(f"no module {top} in the netlist")
    module = modules[top]
    constants = constant_drivers(module)
    registered = 0
    combinational = []
    errors = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "MULT18X18D":
            continue
        clocks = [parameter(cell, register) for register in REGISTERS]
        if all(clock == "NONE" for clock in clocks):
            combinational.append(name)
            continue
        registered += 1
        connections = cell["connections"]
        for port in ENABLES + RESETS:
            wanted = "1" if port in ENABLES else "0"
            found = value_of(connections.get(port), constants)
            if found != wanted:
                errors.append(f"{name}: {port} is {found}, expected constant {wanted}")
    if registered == 0:
        errors.append("no MULT18X18D with a register clock")
    return registered, combinational, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized or packed netlist (JSON)")
    parser.add_argument("--top", default="ussuri_bf_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        registered, combinational, errors = check(netlist, args.top)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL multiplier ties: cannot read {args.netlist}: {error}")
        return 1

    for error in errors:
        print(f"FAIL multiplier ties: {error}")
    if errors:
        return 1
    print(f"PASS multiplier ties: {registered} registered MULT18X18D with CE0 to CE3 tied high and RST0 to RST3 "
          f"tied low; {len(combinational)} without a register clock")
    for name in combinational:
        print(f"  combinational: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
