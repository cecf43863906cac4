#!/usr/bin/env python3
"""Check that the board sync copies survived synthesis as flops of their own.

The flops of the synthesized top level are counted by the always_ff block of
control.sv or board_sync_copy.sv that their source attribute names, and each
block must hold exactly the number of flops given in BLOCKS. A merge of two
copies, or of a copy with control, removes a flop from a count, and a copy
that is missing removes five. The board sync i/o register must drive exactly
the D inputs of control's fabric register and of the copies' fabric
registers, and nothing else.
"""

import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# always_ff block, named by the file and the first register it assigns: flops expected
# Five copies; only output_sync uses edge_armed and epoch_armed, so the other
# copies' are removed as unused.
BLOCKS = {
    ("control.sv", "sync_input"): 2,
    ("control.sv", "sync_ready"): 1,
    ("control.sv", "start_wanted"): 5,
    ("board_sync_copy.sv", "sync_registered"): 5,
    ("board_sync_copy.sv", "sync_ready"): 5,
    ("board_sync_copy.sv", "edge_armed"): 7,
}
FABRIC_REGISTERS = 6


def block_of(sources, src):
    for part in src.split("|"):
        match = re.match(r"^(?:.*/)?([\w.]+\.sv):(\d+)\.", part)
        if not match or match.group(1) not in sources:
            continue
        lines = sources[match.group(1)]
        start = int(match.group(2)) - 1
        if not lines[start].lstrip().startswith("always_ff"):
            continue
        for text in lines[start:start + 8]:
            target = re.search(r"(\w+)\s*<=", text)
            if target:
                return match.group(1), target.group(1)
    return None


def check(netlist, top, sources):
    module = netlist["modules"][top]
    cells = module["cells"]
    found = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            block = block_of(sources, cell.get("attributes", {}).get("src", ""))
            if block in BLOCKS:
                found[block].append(name)
    for block, expected in BLOCKS.items():
        if len(found[block]) != expected:
            raise ValueError(f"{len(found[block])} flops from the {block[1]} block of {block[0]}, "
                             f"expected {expected}")

    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                for bit in bits:
                    loads[bit].append((name, port))
    source = module["netnames"].get("control.sync_input", {}).get("bits", [])
    if len(source) != 1:
        raise ValueError("no single-bit net control.sync_input")
    fabric = set(found[("board_sync_copy.sv", "sync_registered")] + found[("control.sv", "sync_input")])
    source_loads = loads[source[0]]
    if (len(source_loads) != FABRIC_REGISTERS or any(port != "DI" or name not in fabric for name, port in source_loads)):
        raise ValueError(f"control.sync_input drives {sorted(source_loads)} instead of {FABRIC_REGISTERS} "
                         f"fabric registers")
    return len(source_loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ussuri_bf_top")
    args = parser.parse_args()
    try:
        sources = {}
        for name in {file for file, _ in BLOCKS}:
            with open(os.path.join(ROOT, "rtl", name)) as handle:
                sources[name] = handle.read().splitlines()
        with open(args.netlist) as handle:
            count = check(json.load(handle), args.top, sources)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL sync_copies: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS sync_copies: the board sync i/o register drives {count} fabric registers, control's and "
          f"{count - 1} copies', and every copy keeps its own sync_ready and start_armed")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
