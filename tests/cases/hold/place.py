import os
import re

# both flops beside the clock pin and the clock gate in the far corner, so that
# the capture clock returns over the whole die
TARGETS = [
    ("launch", "TRELLIS_FF", 2, 44),
    ("capture", "TRELLIS_FF", 2, 44 if os.environ.get("HOLD_CASE_PLACE") == "tile" else 43),
    ("capture_clock", "TRELLIS_COMB", 124, 93),
]

sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        loc = ctx.getBelLocation(bel)
        sites.setdefault(kind, []).append((loc.x, loc.y, loc.z, bel))

for register, kind, x, y in TARGETS:
    found = None
    for name, cell in ctx.cells:
        if cell.type == kind and re.sub(r"_(TRELLIS_FF|LUT4)_\w+$", "", name) == register:
            found = cell
    if found is None:
        continue
    free = [site for site in sites[kind] if ctx.checkBelAvail(site[3])]
    site = min(free, key=lambda site: (abs(site[0] - x) + abs(site[1] - y), site[2]))
    ctx.bindBel(site[3], found, STRENGTH_USER)
