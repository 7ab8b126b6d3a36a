# ============================================================================
# dump_placement.py : nextpnr hook writing cell locations
# ============================================================================

import json
import os

out = os.environ.get("PLACEMENT_OUT", "placement.json")
cells = []
for name, cell in ctx.cells:
    if not cell.bel:
        continue
    loc = ctx.getBelLocation(cell.bel)
    cells.append([str(cell.name), str(cell.type), int(loc.x), int(loc.y)])
width = 1 + max(x for _, _, x, _ in cells)
height = 1 + max(y for _, _, _, y in cells)
with open(out, "w") as handle:
    json.dump({"width": width, "height": height, "cells": cells}, handle)
