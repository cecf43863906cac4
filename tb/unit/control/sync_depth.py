"""Check that control's board sync i/o register drives one flop, and count the LUT levels behind that flop.

In the synthesized netlist (yosys JSON of control alone) the flop whose output
is sync_input (the i/o register) must drive exactly one load, the D input of a
second flop in the fabric. The check fails when it has any other load or when
either flop is missing. From the second flop the netlist is walked forward
through LUT4 and carry cells, a carry cell counting one level at its sum outputs
and none along its chain, and the levels are reported; they are timed by place
and route, not held to a limit here, and the check fails when no flop is reached.
"""

import argparse
import collections
import json
import sys


def levels(netlist, top):
    module = netlist["modules"][top]
    cells = module["cells"]
    aliases = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            aliases[bit].add(name)
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                for bit in bits:
                    loads[bit].append((name, port))

    start = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF" and
             any("sync_input" in aliases[bit] for bit in cell["connections"]["Q"])]
    if len(start) != 1:
        raise ValueError(f"{len(start)} flops drive sync_input")
    input_loads = [load for bit in cells[start[0]]["connections"]["Q"] for load in loads[bit]]
    if len(input_loads) != 1 or cells[input_loads[0][0]]["type"] != "TRELLIS_FF" or input_loads[0][1] != "DI":
        raise ValueError(f"the sync input register drives {input_loads} instead of one flop's D input")
    second = input_loads[0][0]

    deepest = {}
    seen = {}
    queue = collections.deque((bit, 0) for bit in cells[second]["connections"]["Q"])
    while queue:
        bit, level = queue.popleft()
        if seen.get(bit, -1) >= level:
            continue
        seen[bit] = level
        for name, port in loads[bit]:
            cell = cells[name]
            if cell["type"] == "TRELLIS_FF":
                deepest[(name, port)] = max(deepest.get((name, port), 0), level)
            elif cell["type"] in ("LUT4", "CCU2C"):
                for output, bits in cell["connections"].items():
                    if cell["port_directions"][output] == "output":
                        step = 1 if cell["type"] == "LUT4" or output in ("S0", "S1") else 0
                        queue.extend((out_bit, level + step) for out_bit in bits)
            else:
                raise ValueError(f"sync path through a {cell['type']} cell ({name})")
    return deepest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="control")
    args = parser.parse_args()
    try:
        deepest = levels(json.load(open(args.netlist)), args.top)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL sync_depth: {error}")
        print("0 passed, 1 failed")
        return 1
    histogram = collections.Counter(deepest.values())
    worst = sorted(deepest.items(), key=lambda item: -item[1])[:3]
    detail = ", ".join(f"{port} of {name} at {level}" for (name, port), level in worst)
    summary = ", ".join(f"{count} at {level}" for level, count in sorted(histogram.items()))
    if deepest:
        print(f"PASS sync_depth: sync_input drives one flop; flop inputs by LUT levels from that flop: {summary}; "
              f"deepest {detail}")
        print("1 passed, 0 failed")
        return 0
    print("FAIL sync_depth: no flop reached from the second sync flop")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
