import re

# The capture write pointer and its four-phase samplers are on unrelated
# clocks, so nextpnr does not time the path between them and places them
# apart. Their bound in the clock and reset plan is 1.58 ns, so each
# converter's pointer, samplers and read-side reset are kept in a small box
# next to its bank, between the DSP and EBR rows.
regions = {
    "capture_a": (10, 36, 17, 44),
    "capture_b": (10, 48, 17, 56),
}
members = [
    (re.compile(r"^converter_path\[0\]\.crossing\.(write_gray|write_count|rise_first|rise_second|rise90_first|"
                r"rise90_second|fall_first|fall_second|fall90_first|fall90_second|locked_synchronizer\.reset)"),
     "capture_a"),
    (re.compile(r"^converter_path\[1\]\.crossing\.(write_gray|write_count|rise_first|rise_second|rise90_first|"
                r"rise90_second|fall_first|fall_second|fall90_first|fall90_second|locked_synchronizer\.reset)"),
     "capture_b"),
]

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    for pattern, region in members:
        if pattern.match(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region] += 1
            break

for region, count in placed.items():
    if count == 0:
        raise RuntimeError(f"floorplan: no cell found for region {region}")
    print(f"floorplan: {count} cells kept in region {region}")

# Multiplier sites. The placer scatters one filter row's eight multipliers
# along all three multiplier rows, and their 30-bit products then cross the
# die to the row's adder tree, which left the router with tens of thousands
# of overused wires on most seeds. Each filter row gets two neighbouring DSP
# blocks instead, converter A's elements on row 34 and converter B's on row
# 58, and each beamformer the three blocks at the right end of one row.
blocks = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
slots = [(0, "MULT18_0"), (1, "MULT18_1"), (4, "MULT18_4"), (5, "MULT18_5")]


def sites(row, first, count):
    return [f"X{blocks[block] + offset}/Y{row}/{slot}"
            for block in range(first, first + count) for offset, slot in slots]


multipliers = {}
for cell_name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multipliers[cell_name] = cell
wanted = []
for element in range(8):
    row_sites = sites(34 if element < 4 else 58, 1 + 2 * (element % 4), 2)
    names = [f"filterbank.row[{element}].tap[{tap}].multiplier.multiplier" for tap in range(8)]
    wanted += zip(names, row_sites)
for beam in range(2):
    names = sorted(name for name in multipliers if name.startswith(f"beam_path[{beam}].beamformer."))
    if len(names) != 12:
        raise RuntimeError(f"floorplan: beamformer {beam} has {len(names)} multipliers, not 12")
    wanted += zip(names, sites(34 if beam == 0 else 58, 10, 3))

for cell_name, site in wanted:
    if cell_name not in multipliers:
        raise RuntimeError(f"floorplan: no multiplier {cell_name}")
    multipliers[cell_name].setAttr("BEL", site)
print(f"floorplan: {len(wanted)} multipliers placed on fixed sites")
