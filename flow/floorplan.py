# ============================================================================
# floorplan.py : nextpnr hook placing lines, engines and decoders
# ============================================================================

# ----------------------------------------------------------------------------
# Receive line regions
# ----------------------------------------------------------------------------

# Lines 0 and 1 enter in bank 6 and lines 2 and 3 in bank 7, both on the
# left edge. Each region reaches the EBR rows beside its bank, which hold
# the line FIFOs.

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
region_rams = {}
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in regions.items():
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            placed[prefix] += 1
            if str(cell.type) == "DP16KD":
                region_rams[name] = region_rams.get(name, 0) + 1

for prefix, count in placed.items():
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matches {prefix}")
    print(f"floorplan: {count} cells of {prefix} constrained")

# ----------------------------------------------------------------------------
# Engine and decoder sites
# ----------------------------------------------------------------------------

# Only the block RAMs and multipliers are fixed. Regions around the engine
# logic stalled the static placer's legaliser, so the placer is left to
# pull each engine's logic towards its own RAMs.

sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ("DP16KD", "MULT18X18D"):
        loc = ctx.getBelLocation(bel)
        sites.setdefault((kind, loc.y), []).append((loc.x, bel))


def row_sites(kind, row, first_column, count):
    columns = sorted(entry for entry in sites[(kind, row)] if entry[0] >= first_column)
    if len(columns) < count:
        raise RuntimeError(f"floorplan: {kind} row {row} has no {count} sites from column {first_column}")
    return [bel for _, bel in columns[:count]]


def lock(cell_name, bel):
    if cell_name not in ctx.cells:
        raise RuntimeError(f"floorplan: no cell {cell_name}")
    if not ctx.checkBelAvail(bel):
        raise RuntimeError(f"floorplan: site {bel} of {cell_name} is taken")
    ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)


def window(group, lanes=4):
    return [f"u_window.g_group[{group}].g_lane[{lane}].memory.0.0" for lane in range(lanes)]


def bitmap(bank):
    return [f"u_bitmap.g_bank[{bank}].memory.0.{half}" for half in range(2)]


# The bitmap sits mid-row so that the search logic lies between the
# window lanes of both rows.
upper_order = window(0) + window(1) + bitmap(0) + bitmap(1) + window(2)
lower_order = window(3) + window(4) + bitmap(2) + window(5)

engines = {
    "g_eng[0].u_eng.": (70, 82, 42),
    "g_eng[1].u_eng.": (70, 82, 84),
    "g_eng[2].u_eng.": (22, 46, 42),
    "g_eng[3].u_eng.": (22, 46, 84),
}

for prefix, (upper, lower, first_column) in engines.items():
    for row, order in ((upper, upper_order), (lower, lower_order)):
        for suffix, bel in zip(order, row_sites("DP16KD", row, first_column, len(order))):
            lock(prefix + suffix, bel)
    print(f"floorplan: {prefix} EBRs in rows {upper} and {lower} from column {first_column}")

# ----------------------------------------------------------------------------
# Remainder group and fourth bitmap bank
# ----------------------------------------------------------------------------

# With 26 ladders an engine also holds window group 6 (two 1K x 18 EBRs)
# and bitmap bank 3. They take free sites at the left end of the engine's
# own rows, which keeps the sites at the right edge for the SRAM controller
# beside its banks. Engine 3 splits them over its two rows, because
# decoder 1's store sits among the free sites of row 46.
extras = {
    "g_eng[0].u_eng.": ((82, 33, window(6, 2) + bitmap(3)),),
    "g_eng[1].u_eng.": ((82, 75, window(6, 2) + bitmap(3)),),
    "g_eng[2].u_eng.": ((46, 33, window(6, 2) + bitmap(3)),),
    "g_eng[3].u_eng.": ((46, 75, window(6, 2)), (22, 80, bitmap(3))),
}

if "g_eng[0].u_eng." + window(6, 2)[0] in ctx.cells:
    for prefix, placements in extras.items():
        for row, first_column, order in placements:
            for suffix, bel in zip(order, row_sites("DP16KD", row, first_column, len(order))):
                lock(prefix + suffix, bel)
            print(f"floorplan: {prefix} {len(order)} more EBRs in row {row} from column {first_column}")

# A build with other remainder RAMs must stop here rather than place them
# anywhere.
for cell_name, cell in ctx.cells:
    if str(cell.type) == "DP16KD" and cell_name.startswith(tuple(engines)) and not cell.bel:
        raise RuntimeError(f"floorplan: EBR {cell_name} has no site")

# Each decoder's multipliers sit in the DSP row between its two engines.
multipliers = [
    "back_MULT18X18D_P9",
    "s3_partial_low_low_TRELLIS_FF_Q_DI_MULT18X18D_P9",
    "s3_partial_low_high_TRELLIS_FF_Q_DI_MULT18X18D_P9",
    "s3_partial_high_low_TRELLIS_FF_Q_DI_MULT18X18D_P9",
]

decoders = {
    "g_dec[0].u_dec.": (58, 78, 70, 80),
    "g_dec[1].u_dec.": (34, 78, 46, 80),
}

for prefix, (multiplier_row, multiplier_column, store_row, store_column) in decoders.items():
    for suffix, bel in zip(multipliers, row_sites("MULT18X18D", multiplier_row, multiplier_column, 4)):
        lock(prefix + suffix, bel)
    lock(prefix + "store.0.0", row_sites("DP16KD", store_row, store_column, 1)[0])
    print(f"floorplan: {prefix} multipliers in row {multiplier_row}, store in row {store_row}")

# ----------------------------------------------------------------------------
# Publish FIFO
# ----------------------------------------------------------------------------

# The publish FIFO is read in tx_clk by the packetizer beside the transmit
# pins at the top left. Left free, the placer put one of its two EBRs at the
# bottom right, and the read pointer's route to it set tx_clk on grade 7.
# Both take the free sites of row 22 nearest the packetizer, beside the
# receive region of segment 1, which keeps enough sites for its lines
# (checked below).
for suffix, bel in zip(("ram.0.0", "ram.0.1"), row_sites("DP16KD", 22, 33, 2)):
    lock("u_pub.u_fifo." + suffix, bel)
print("floorplan: u_pub.u_fifo EBRs in row 22 from column 33")

# ----------------------------------------------------------------------------
# SRAM fill response FIFO
# ----------------------------------------------------------------------------

# The fill response FIFO is written in sram_clk from the controller's
# pipeline beside the data pins. With the publish FIFO fixed, the placer put
# one of its EBRs at row 22, column 31, and the write data's route across
# the device left sram_clk 0.04 ns on grade 7. Both take the free sites at
# the right end of row 46, beside the controller.
for suffix, bel in zip(("memory.0.0", "memory.0.1"), row_sites("DP16KD", 46, 118, 2)):
    lock("u_sram.u_fill_response.g_block." + suffix, bel)
print("floorplan: u_sram.u_fill_response EBRs in row 46 from column 118")

# ----------------------------------------------------------------------------
# SRAM message response RAMs
# ----------------------------------------------------------------------------

# Each engine's message response crossing is written in sram_clk from the
# data pins' input registers, which lie on the right edge from row 11 to
# row 86, and read in book_clk into a register that may lie beside its
# engine. Left free, the placer spread engine 0's distributed RAM over
# columns 48 to 86, and the capture to the RAM took 7.68 ns of routing on
# grade 7. The RAM cells are kept in a region beside the controller's
# pipeline, and their book_clk read path crosses the device instead.
ctx.createRectangularRegion("sram_response", 98, 34, 124, 64)
response_cells = 0
for cell_name, cell in ctx.cells:
    if ".u_message_response.g_distributed.memory" in cell_name and cell_name.startswith("u_sram.g_engine["):
        ctx.constrainCellToRegion(cell_name, "sram_response")
        response_cells += 1
if response_cells == 0:
    raise RuntimeError("floorplan: no cell of the SRAM message response RAMs")
print(f"floorplan: {response_cells} cells of the SRAM message response RAMs constrained")

# ----------------------------------------------------------------------------
# EBR site budget
# ----------------------------------------------------------------------------

# The fixed sites must leave each region enough EBR sites for its line
# FIFOs and receive RAMs, and the device enough for every other EBR.
free_sites = {}
for (kind, row), entries in sites.items():
    if kind == "DP16KD":
        free_sites[row] = [column for column, bel in entries if ctx.checkBelAvail(bel)]
        print(f"floorplan: EBR row {row} has {len(entries) - len(free_sites[row])} fixed and "
              f"{len(free_sites[row])} free sites")

for name, x0, y0, x1, y1 in sorted(set(regions.values())):
    free = sum(1 for row, columns in free_sites.items() if y0 <= row <= y1
               for column in columns if x0 <= column <= x1)
    needed = region_rams.get(name, 0)
    if needed > free:
        raise RuntimeError(f"floorplan: region {name} holds {needed} EBRs and {free} free EBR sites")
    print(f"floorplan: region {name} holds {needed} EBRs in {free} free EBR sites")

# The cell map's iterator cannot feed a generator expression.
unplaced = 0
for _, cell in ctx.cells:
    if str(cell.type) == "DP16KD" and not cell.bel:
        unplaced += 1
free = sum(len(columns) for columns in free_sites.values())
if unplaced > free:
    raise RuntimeError(f"floorplan: {unplaced} EBRs left for {free} free sites")
print(f"floorplan: {unplaced} EBRs left for {free} free sites")
