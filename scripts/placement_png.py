#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per unit of the utilization by
unit, with a legend."""
import argparse
import json
import re
import struct
import sys
import zlib

import unit_utilization

# colour of each unit of the utilization by unit
COLOURS = {
    "converter port A": (230, 80, 60),
    "converter port B": (240, 160, 40),
    "capture crossings": (170, 60, 40),
    "element front ends": (200, 200, 40),
    "polyphase filter": (60, 160, 60),
    "real DFT": (40, 170, 170),
    "beamformer 0": (60, 90, 220),
    "beamformer 1": (150, 70, 210),
    "output framer and transmitter": (220, 70, 170),
    "snapshot buffer": (250, 160, 160),
    "power monitor": (110, 200, 250),
    "host port": (140, 80, 30),
    "host executor": (80, 50, 20),
    "host crossing and arbiter": (30, 30, 30),
    "control and JTAG bridge": (120, 120, 120),
}
OTHER = (170, 170, 170)
BACKGROUND = (250, 250, 250)
GRID = (228, 228, 228)
TEXT = (20, 20, 20)

# 5 x 7 capitals, one byte per column, bit 0 at the top
FONT = {
    "A": "7c1211127c", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936",
    "9": "064949291e", "[": "007f414100", "]": "0041417f00", "_": "4040404040", ".": "0060600000",
    ",": "0050300000", "(": "001c224100", ")": "0041221c00", "-": "0808080808", " ": "0000000000",
}
LINE_HEIGHT = 11


def draw_text(pixels, image_width, left, top, text):
    for position, character in enumerate(text.upper()):
        columns = bytes.fromhex(FONT.get(character, FONT[" "]))
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    pixels[(top + row) * image_width + left + position * 6 + column] = TEXT


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row * width + column])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    try:
        cells = unit_utilization.top_cells(design)
        units, _, _ = unit_utilization.attribute(cells)
    except unit_utilization.Malformed as error:
        sys.exit(f"placement_png: {arguments.netlist}: {error}")
    labels = list(COLOURS) + [unit_utilization.OTHER]
    if labels[:-1] != [unit for unit, _ in unit_utilization.UNITS]:
        sys.exit("placement_png: the colours do not name the units of unit_utilization.py")
    patterns = [(unit, re.compile(pattern)) for unit, pattern in unit_utilization.UNITS]

    # count cells per tile and unit; cells that the utilization does not count go by their name
    tiles = {}
    counts = [0] * len(labels)
    others = {}
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not found:
            continue
        x, y = int(found.group(1)), int(found.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        label = units.get(name) or unit_utilization.unit_of_name(name, patterns) or unit_utilization.OTHER
        unit = labels.index(label)
        if label == unit_utilization.OTHER:
            instance = name.split(".", 1)[0] if "." in name else ""
            key = re.sub(r"\[\d+\]$", "", instance) or "top level"
            others[key] = others.get(key, 0) + 1
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
        counts[unit] += 1
    placed = sum(counts)
    if placed == 0:
        sys.exit("no placed cell in the netlist")

    # legend entries: unit and cell count, two to a line
    named = sorted(others, key=others.get, reverse=True)
    entries = [(colour, f"{label} {counts[index]}") for index, (label, colour) in enumerate(COLOURS.items())]
    listed = ", ".join(named[:2]) + (", ..." if len(named) > 2 else "")
    entries.append((OTHER, f"other ({listed}) {counts[-1]}"))

    scale = arguments.scale
    image_width = width * scale
    columns = 2
    legend_top = height * scale + 4
    image_height = legend_top + LINE_HEIGHT * ((len(entries) + columns - 1) // columns) + 4
    pixels = [BACKGROUND] * (image_width * image_height)
    colours = list(COLOURS.values()) + [OTHER]
    for (x, y), tile in tiles.items():
        colour = colours[max(tile, key=tile.get)]
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[row * image_width + column] = colour
    for row in range(0, height * scale, scale * 10):
        for column in range(image_width):
            if pixels[row * image_width + column] == BACKGROUND:
                pixels[row * image_width + column] = GRID

    # text longer than its column is cut, so the picture keeps the width of the die
    column_width = image_width // columns
    characters = (column_width - 18) // 6
    for index, (colour, text) in enumerate(entries):
        top_row = legend_top + LINE_HEIGHT * (index // columns)
        left = 4 + column_width * (index % columns)
        for row in range(top_row, top_row + 8):
            for column in range(left, left + 8):
                pixels[row * image_width + column] = colour
        draw_text(pixels, image_width, left + 12, top_row, text[:characters])
    write_png(arguments.png, image_width, image_height, pixels)
    print(f"{placed} cells in {len(tiles)} tiles, {width} x {height} grid; legend: "
          + "; ".join(text for _, text in entries))


if __name__ == "__main__":
    main()
