import os

kinds = ("EHXPLLL", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DCCA")
lines = []
for name, cell in ctx.cells:
    if cell.type in kinds:
        nets = []
        for port, info in cell.ports:
            if info.net is not None and port in ("CLKI", "ECLKI", "CLKO", "ECLKO", "CDIVX", "CLKFB", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                nets.append(f"{port}={info.net.name}")
        lines.append(f"{cell.type:<16} {cell.bel:<28} {name}  {' '.join(sorted(nets))}")
with open(os.environ.get("CLOCK_SITES", "clock_sites.txt"), "w") as handle:
    handle.write("\n".join(sorted(lines)) + "\n")
