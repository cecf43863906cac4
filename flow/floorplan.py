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
