#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("converter_path[0]", "converter A", (230, 80, 60)),
    ("converter_path[1]", "converter B", (240, 160, 40)),
    ("front_end", "front ends", (200, 200, 40)),
    ("filterbank", "filterbank", (60, 160, 60)),
    ("dft", "DFT", (40, 170, 170)),
    ("beam_path[0]", "beam 0", (60, 90, 220)),
    ("beam_path[1]", "beam 1", (150, 70, 210)),
    ("framer", "framer", (220, 70, 170)),
    ("transmitter", "transmitter", (220, 70, 170)),
    ("control", "control", (120, 120, 120)),
    ("jtag", "JTAG bridge", (90, 90, 90)),
    ("host.", "host port", (140, 80, 30)),
    ("crossing.", "host crossing", (30, 30, 30)),
    ("executor.", "host executor", (30, 30, 30)),
    ("arbiter.", "register arbiter", (30, 30, 30)),
    ("snapshot.", "snapshot buffer", (250, 160, 160)),
    ("power.", "power monitor", (110, 200, 250)),
]
OTHER = (170, 170, 170)
BACKGROUND = (250, 250, 250)
GRID = (228, 228, 228)


def unit_colour(name):
    for prefix, _, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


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
    top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))

    # count cells per tile and unit
    tiles = {}
    width = height = 0
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not found:
            continue
        x, y = int(found.group(1)), int(found.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        tiles.setdefault((x, y), {}).setdefault(unit_colour(name), 0)
        tiles[(x, y)][unit_colour(name)] += 1
        placed += 1
    if placed == 0:
        sys.exit("no placed cell in the netlist")

    scale = arguments.scale
    legend_height = 14 * ((len(UNITS) + 3) // 4) + 4
    image_width, image_height = width * scale, height * scale + legend_height
    pixels = [BACKGROUND] * (image_width * image_height)
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[row * image_width + column] = colour
    for row in range(0, height * scale, scale * 10):
        for column in range(image_width):
            if pixels[row * image_width + column] == BACKGROUND:
                pixels[row * image_width + column] = GRID

    # legend swatches, four to a row, in the order of UNITS
    for index, (_, _, colour) in enumerate(UNITS):
        top_row = height * scale + 4 + 14 * (index // 4)
        left = 4 + (image_width // 4) * (index % 4)
        for row in range(top_row, top_row + 10):
            for column in range(left, left + 10):
                pixels[row * image_width + column] = colour
    write_png(arguments.png, image_width, image_height, pixels)
    print(f"{placed} cells in {len(tiles)} tiles, {width} x {height} grid, legend left to right, top to bottom: "
          + ", ".join(label for _, label, _ in UNITS))


if __name__ == "__main__":
    main()
