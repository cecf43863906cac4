import re

# The capture write pointer and its four-phase samplers are on unrelated
# clocks, so nextpnr does not time the path between them and places them
# apart. Their bound in the clock and reset plan is 1.58 ns, so each
# converter's pointer, samplers and read-side reset are kept in a small box
# next to its bank, between the DSP and EBR rows.
regions = {
    0: ("capture_a", 10, 36, 17, 44),
    1: ("capture_b", 10, 48, 17, 56),
}
sampled = re.compile(r"^converter_path\[(\d)\]\.crossing\."
                     r"(write_gray|write_count|rise_first|rise_second|rise90_first|rise90_second|"
                     r"fall_first|fall_second|fall90_first|fall90_second|locked_synchronizer\.reset)")

for converter, (name, x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {converter: 0 for converter in regions}
for cell_name, cell in ctx.cells:
    match = sampled.match(cell_name)
    if match:
        converter = int(match.group(1))
        ctx.constrainCellToRegion(cell_name, regions[converter][0])
        placed[converter] += 1

for converter, count in placed.items():
    if count == 0:
        raise RuntimeError(f"floorplan: no capture sampler cell of converter {converter} found")
    print(f"floorplan: {count} cells of converter {converter} kept in region {regions[converter][0]}")
