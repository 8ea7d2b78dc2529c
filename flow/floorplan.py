# nextpnr-ecp5 pre-place script: one region for each unit, by cell name prefix.
# The device grid is 126 x 95 tiles with row 0 at the top edge.

REGIONS = [
    ("link_a", 1, 18, 33, 56, ["group[0]."]),
    ("link_b", 93, 18, 125, 56, ["group[1]."]),
    ("centre", 34, 18, 92, 56, ["extract.", "rings.", "bin_memory.", "search.search.", "summary."]),
    ("engine_0", 1, 57, 31, 94, ["engines.engine[0].", "search.engine[0]."]),
    ("engine_1", 32, 57, 63, 94, ["engines.engine[1].", "search.engine[1]."]),
    ("engine_2", 64, 57, 95, 94, ["engines.engine[2].", "search.engine[2]."]),
    ("engine_3", 96, 57, 125, 94, ["engines.engine[3].", "search.engine[3]."]),
    ("control", 1, 1, 125, 17, ["occasions.", "registers.", "host_port.", "transmit.", "reports.", "rgmii."]),
]

for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {name: 0 for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        continue
    for name, *_, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            placed[name] += 1
            break

for name, count in placed.items():
    print(f"floorplan: {count} cells in region {name}")
