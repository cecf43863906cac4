#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from crossing_paths import Design, NetlistError, identities, read_routed, read_sdf  # noqa: E402

# ECP5 85k fabric, in tiles
DIE_COLUMNS = 126
DIE_ROWS = 95


def location(cell):
    match = re.match(r"^X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    if not match:
        raise NetlistError(f"cell without a placed bel: {cell.get('type')}")
    return int(match.group(1)), int(match.group(2))


def topological(design):
    successors = collections.defaultdict(list)
    count = collections.Counter()
    pins = set()
    # the longest of each routed delay
    for source, sinks in design.fanout.items():
        for sink, (_, delay) in sinks:
            successors[source].append((sink, delay))
            count[sink] += 1
            pins.update((source, sink))
    for source, ends in design.comb_out.items():
        for end, (_, delay) in ends:
            successors[source].append((end, delay))
            count[end] += 1
            pins.update((source, end))
    order = []
    ready = collections.deque(pin for pin in pins if count[pin] == 0)
    while ready:
        pin = ready.popleft()
        order.append(pin)
        for child, _ in successors[pin]:
            count[child] -= 1
            if count[child] == 0:
                ready.append(child)
    if len(order) != len(pins):
        raise NetlistError(f"{len(pins) - len(order)} pins lie on combinational loops")
    return order, successors


def worst_paths(design, order, successors, captures, clock, edge, period):
    arrival = {}
    for (cell, port), clock_port, (_, delay) in design.launches:
        if design.clock(cell, clock_port) == clock and design.edge(cell, clock_port) == edge:
            arrival[(cell, port)] = (delay, None)
    for pin in order:
        if pin not in arrival:
            continue
        time = arrival[pin][0]
        for child, delay in successors[pin]:
            if child not in arrival or time + delay > arrival[child][0]:
                arrival[child] = (time + delay, pin)

    # the worst path into each capture cell of the clock
    endpoints = {}
    for pin, (kind, target, target_edge, setup, _) in captures.items():
        if kind != "path" or target != clock or pin not in arrival:
            continue
        allowed = period if target_edge == edge else period / 2
        slack = allowed - (arrival[pin][0] + setup) / 1000.0
        if pin[0] not in endpoints or slack < endpoints[pin[0]][0]:
            endpoints[pin[0]] = (slack, pin, (arrival[pin][0] + setup) / 1000.0)

    rows = []
    for slack, pin, delay in endpoints.values():
        cells = [pin[0]]
        cursor = pin
        while arrival[cursor][1] is not None:
            cursor = arrival[cursor][1]
            if cursor[0] != cells[-1]:
                cells.append(cursor[0])
        cells.reverse()
        places = [location(design.cells[cell]) for cell in cells]
        span_x = max(x for x, _ in places) - min(x for x, _ in places)
        span_y = max(y for _, y in places) - min(y for _, y in places)
        rows.append((slack, delay, cells[0], pin[0], places[0], places[-1], span_x, span_y, len(cells)))
    rows.sort()
    return rows


def main():
    parser = argparse.ArgumentParser(description="worst register-to-register paths of each clock in a routed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, read for register names")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--report", required=True, help="nextpnr report, read for the clock constraints")
    parser.add_argument("--clock", action="append", required=True, help="clock name as in the crossing table")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            fmax = json.load(handle)["fmax"]
        cells, names = read_routed(args.routed)
        interconnect, arcs, checks, _ = read_sdf(args.sdf)
        design = Design(cells, names, interconnect, arcs, checks, identities(args.netlist))
        captures = design.captures()
        order, successors = topological(design)
        periods = {}
        for domain, figures in fmax.items():
            name = re.sub(r"^(posedge|negedge) ", "", domain)
            name = re.sub(r"\$TRELLIS_IO_IN$", "", name.replace("$glbnet$", ""))
            periods[name] = 1000.0 / figures["constraint"]
        for clock in args.clock:
            if clock not in periods:
                raise NetlistError(f"clock {clock} is not in {args.report}")
            rows = []
            for edge in ("posedge", "negedge"):
                rows.extend(worst_paths(design, order, successors, captures, clock, edge, periods[clock]))
            if not rows:
                raise NetlistError(f"no register path found in clock {clock}")
            rows.sort()
            print(f"{clock}: worst {args.count} of {len(rows)} endpoints, period {periods[clock]:.2f} ns")
            for slack, delay, start, end, first, last, span_x, span_y, hops in rows[:args.count]:
                print(f"  slack {slack:6.2f} ns  {delay:6.2f} ns  span {span_x:3d} x {span_y:2d} "
                      f"({100 * span_x // DIE_COLUMNS:2d} % x {100 * span_y // DIE_ROWS:2d} %)  "
                      f"X{first[0]}/Y{first[1]} -> X{last[0]}/Y{last[1]}  {design.label(start)} -> {design.label(end)}")
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"domain_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
