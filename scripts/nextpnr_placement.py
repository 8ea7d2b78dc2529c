import json
import os

placement = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        placement[name] = [loc.x, loc.y, cell.type]
with open(os.environ.get("PLACEMENT_JSON", "placement.json"), "w") as f:
    json.dump(placement, f)
