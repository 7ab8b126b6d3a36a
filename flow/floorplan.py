# ============================================================================
# floorplan.py : nextpnr hook placing each ladder engine in its own region
# ============================================================================

# Each engine needs 30 EBRs, more than one half of an EBR row holds, so
# it takes one half of two rows (y 22 and 46 above, 70 and 82 below).
# Segment 1 sits above, beside its receive lines in bank 7, and segment 0
# below, beside bank 6. The bid engines take the left half.

regions = {
    "g_eng[0].": ("engine_0", 2, 59, 63, 93),
    "g_eng[1].": ("engine_1", 64, 59, 124, 93),
    "g_eng[2].": ("engine_2", 2, 12, 63, 57),
    "g_eng[3].": ("engine_3", 64, 12, 124, 57),
}

for name, x0, y0, x1, y1 in regions.values():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = dict.fromkeys(regions, 0)
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in regions.items():
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            placed[prefix] += 1

for prefix, count in placed.items():
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matches {prefix}")
    print(f"floorplan: {count} cells of {prefix} constrained")
