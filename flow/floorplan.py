# ============================================================================
# floorplan.py : nextpnr hook placing the receive lines beside their banks
# ============================================================================

# Lines 0 and 1 enter in bank 6 and lines 2 and 3 in bank 7, both on the
# left edge. Each region reaches the EBR rows beside its bank, which hold
# the line FIFOs. Regions for the ladder engines made the static placer's
# legaliser stall and HeAP give up, so the engines are placed freely.

regions = {
    "g_rx[0].":   ("segment_0", 2, 47, 40, 80),
    "g_rx[1].":   ("segment_0", 2, 47, 40, 80),
    "g_fifo[0].": ("segment_0", 2, 47, 40, 80),
    "g_fifo[1].": ("segment_0", 2, 47, 40, 80),
    "g_rx[2].":   ("segment_1", 2, 11, 40, 46),
    "g_rx[3].":   ("segment_1", 2, 11, 40, 46),
    "g_fifo[2].": ("segment_1", 2, 11, 40, 46),
    "g_fifo[3].": ("segment_1", 2, 11, 40, 46),
}

for name, x0, y0, x1, y1 in set(regions.values()):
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
