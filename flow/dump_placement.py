# ============================================================================
# dump_placement.py : nextpnr hook writing cell locations
# ============================================================================

import json
import os

out = os.environ.get("PLACEMENT_OUT", "placement.json")
cells = []
for name, cell in ctx.cells:
    bel = cell.bel
    if bel is None:
        continue
    loc = ctx.getBelLocation(bel)
    cells.append([name, cell.type, loc.x, loc.y])
with open(out, "w") as handle:
    json.dump({"width": ctx.getGridDimX(), "height": ctx.getGridDimY(), "cells": cells}, handle)
