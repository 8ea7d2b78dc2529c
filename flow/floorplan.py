# nextpnr-ecp5 pre-place script: one region for each unit, by cell name prefix.
# The device grid is 126 x 95 tiles with row 0 at the top edge. Neighbouring
# regions overlap so that carry chains and block RAM columns can be legalised.

REGIONS = [
    ("link_a", 1, 12, 40, 60, ["group[0]."]),
    ("link_b", 86, 12, 125, 60, ["group[1]."]),
    ("centre", 28, 16, 98, 62, ["extract.", "rings.", "bin_memory.", "search.search.", "summary."]),
    ("engine_0", 1, 48, 40, 94, ["engines.engine[0].", "search.engine[0]."]),
    ("engine_1", 28, 48, 70, 94, ["engines.engine[1].", "search.engine[1]."]),
    ("engine_2", 56, 48, 98, 94, ["engines.engine[2].", "search.engine[2]."]),
    ("engine_3", 86, 48, 125, 94, ["engines.engine[3].", "search.engine[3]."]),
    ("control", 1, 1, 125, 24, ["occasions.", "registers.", "host_port.", "transmit.", "reports.", "rgmii."]),
]

for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

region_of = {}
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for name, *_, prefixes in REGIONS:
        if any(cell_name.startswith(prefix) for prefix in prefixes):
            region_of[cell_name] = name
            break

# carry chains split by the packer get new names; they follow the cells that
# they are chained to, or the chain could not be legalised
queue = list(region_of)
while queue:
    cell_name = queue.pop()
    cell = ctx.cells[cell_name]
    for port in ("FCI", "FCO"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        net = cell.ports[port].net
        neighbours = [net.users[i].cell for i in range(len(net.users))]
        if net.driver.cell is not None:
            neighbours.append(net.driver.cell)
        for other in neighbours:
            if other.name not in region_of and other.type in LOGIC:
                region_of[other.name] = region_of[cell_name]
                queue.append(other.name)

placed = {name: 0 for name, *_ in REGIONS}
for cell_name, name in region_of.items():
    ctx.constrainCellToRegion(cell_name, name)
    placed[name] += 1

for name, count in placed.items():
    print(f"floorplan: {count} cells in region {name}")
