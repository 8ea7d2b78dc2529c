# nextpnr-ecp5 pre-place script. The block RAMs and multipliers of each unit
# are bound to sites in the unit's part of the die before placement, and the
# placer then gathers the logic around these fixed cells. Regions on logic
# are not used, because neither the analytical nor the static placer
# legalised them.
#
# The LFE5U-85F has multiplier rows at y = 10, 34 and 58 and block RAM rows at
# y = 22, 46, 70 and 82, each with 52 sites between x = 4 and x = 120. Row 0
# is the top edge, link A enters on the left and link B on the right.

FLOORPLAN = [
    # name pattern, cell type, row, first and last column
    ("group[0].", "MULT18X18D", 34, 4, 33),
    ("group[1].", "MULT18X18D", 34, 90, 120),
    ("extract.", "MULT18X18D", 34, 34, 89),
    ("engines.engine[0].", "MULT18X18D", 58, 4, 60),
    ("engines.engine[3].", "MULT18X18D", 58, 64, 120),
    ("engines.engine[1].", "MULT18X18D", 10, 4, 60),
    ("engines.engine[2].", "MULT18X18D", 10, 64, 120),

    ("extract.", "DP16KD", 46, 50, 76),
    ("group[0].", "DP16KD", 46, 4, 12),
    ("group[1].", "DP16KD", 46, 112, 120),
    ("rings.group[0].", "DP16KD", 46, 4, 62),
    ("rings.group[1].", "DP16KD", 46, 64, 120),
    # The im halves of the stream memories fill the left of the bin store's
    # span and the re halves the right, so that each quarter of the engines'
    # stream select gathers from one side only, not from across the row.
    ("bin_memory.*.im_cells", "DP16KD", 70, 44, 62),
    ("bin_memory.*.re_cells", "DP16KD", 70, 64, 84),
    ("engines.engine[0].", "DP16KD", 70, 4, 39),
    ("search.engine[0].", "DP16KD", 70, 4, 39),
    ("engines.engine[3].", "DP16KD", 70, 85, 120),
    ("search.engine[3].", "DP16KD", 70, 85, 120),
    # Row 22 is packed from both ends, so that control and the 16 memories
    # of the capture path share one unbroken span below the SDRAM pins.
    ("engines.engine[1].", "DP16KD", 22, 4, 13),
    ("search.engine[1].", "DP16KD", 22, 15, 37),
    ("engines.engine[2].", "DP16KD", 22, 107, 120),
    ("search.engine[2].", "DP16KD", 22, 84, 105),
    ("occasions.", "DP16KD", 22, 53, 69),
    ("registers.", "DP16KD", 22, 53, 69),
    ("reports.", "DP16KD", 22, 53, 69),
    ("capture_path.", "DP16KD", 22, 40, 82),
]


# a pattern is a name prefix, in which * stands for any text
def matches(name, pattern):
    first, *rest = pattern.split("*")
    if not name.startswith(first):
        return False
    position = len(first)
    for part in rest:
        position = name.find(part, position)
        if position < 0:
            return False
        position += len(part)
    return True


free = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("MULT18X18D", "DP16KD") and ctx.checkBelAvail(bel):
        loc = ctx.getBelLocation(bel)
        free.setdefault((kind, loc.y), []).append((loc.x, loc.z, bel))

cells = []
for name, cell in ctx.cells:
    if cell.type in ("MULT18X18D", "DP16KD") and cell.bel is None:
        cells.append((name, cell))
cells.sort(key=lambda entry: entry[0])

bound = set()
for prefix, kind, row, first, last in FLOORPLAN:
    members = [(name, cell) for name, cell in cells
               if matches(name, prefix) and cell.type == kind and name not in bound]
    sites = sorted(site for site in free.get((kind, row), []) if first <= site[0] <= last)
    centre = (first + last) / 2
    # fill from the middle of the span outwards, then keep name order along x
    chosen = sorted(sorted(sites, key=lambda site: abs(site[0] - centre))[:len(members)])

    # With 23 offsets a profile bank has one memory more than its span holds,
    # so a span that is too short takes the nearest free sites of the row
    # toward the middle of the die.
    if len(chosen) < len(members):
        outside = sorted((site for site in free.get((kind, row), []) if site not in sites),
                         key=lambda site: min(abs(site[0] - first), abs(site[0] - last)) +
                         (0 if abs(site[0] - 62) < abs(centre - 62) else 1000))
        chosen = sorted(chosen + outside[:len(members) - len(chosen)])
        print(f"floorplan: {prefix} takes {len(members) - len(sites)} more sites of row {row}")
    if len(chosen) < len(members):
        raise RuntimeError(f"floorplan: {len(members)} {kind} of {prefix} do not fit row {row} "
                           f"columns {first} to {last} ({len(sites)} free)")
    for (name, cell), site in zip(members, chosen):
        ctx.bindBel(site[2], cell, STRENGTH_USER)
        free[(kind, row)].remove(site)
        bound.add(name)
    print(f"floorplan: {len(members)} {kind} of {prefix} in row {row} columns {first} to {last}")

# The identity ROM is left to the placer. Bound to a site, it pulled the
# register read path and the occasion controller toward it and the design
# did not route.
PLACED_FREELY = ("identity.",)

left = [name for name, cell in cells if name not in bound and not name.startswith(PLACED_FREELY)]
if left:
    raise RuntimeError(f"floorplan: {len(left)} blocks without a site, first {left[0]}")
