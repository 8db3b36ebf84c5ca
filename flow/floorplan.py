import re

# LANE SITES
# Lanes 0-3 take multiplier row 10 and EBR row 22, lanes 4-7 rows 34 and 46,
# lanes 8-11 rows 58 and 70. Each lane owns a slot of its rows, with its
# coefficient RAMs in the EBR sites nearest the centre of its multipliers.
# The sites are bound before placement, so the static placer treats them as
# fixed and its RAM group has nothing left to spread.
MULT_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70)
LANE_CELL = re.compile(r"(?:^|\.)array\.lane\[(\d+)\]\.lane\.")
LANE_MULTS = 8

# Lanes l and l + 2 of a group share a rounder, so they take neighbouring
# slots (lanes 0, 2, 1, 3 from left to right) to keep the raw sums short.
# Row 10 spreads its lanes over the width, with the output stages and the
# demodulator in the gaps. Rows 34 and 58 pack their slots from the left, so
# that the compensation unit gets the right-hand ends of both rows as one
# block instead of the gaps between lanes (run 17 smeared it over the whole
# width). Row 34 keeps a slot for the thirteenth lane, which takes 8
# multipliers and 6 EBRs, and row 58 puts each engine's four multipliers
# beside its lane.
SPARE_LANE = 12
SPARE_SITES = {"MULT18X18D": 8, "DP16KD": 6}
ROW34_ORDER = (4, 6, SPARE_LANE, 5, 7)
ROW58_ORDER = (8, 10, 9, 11)
ENGINE_MULTS = 4
COMP_ROW34 = 12


rows = {}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type in ("MULT18X18D", "DP16KD"):
        rows.setdefault((bel_type, ctx.getBelLocation(bel).y), []).append(bel)


def row_sites(bel_type, row):
    return sorted(rows[(bel_type, row)], key=lambda bel: ctx.getBelLocation(bel).x)


def mult_slot(lane):
    sites = row_sites("MULT18X18D", MULT_ROWS[lane // 4] if lane != SPARE_LANE else MULT_ROWS[1])
    if lane in ROW34_ORDER:
        start = ROW34_ORDER.index(lane) * LANE_MULTS
    elif lane in ROW58_ORDER:
        start = ROW58_ORDER.index(lane) * (LANE_MULTS + ENGINE_MULTS)
    else:
        slot = (0, 2, 1, 3).index(lane % 4)
        start = int(round((slot + 0.5) * len(sites) / 4 - LANE_MULTS / 2.0))
    return sites[start:start + LANE_MULTS]


def slot_centre(lane):
    xs = [ctx.getBelLocation(bel).x for bel in mult_slot(lane)]
    return sum(xs) / float(len(xs))


taken = set()


def ebr_slot(lane, count):
    row = EBR_ROWS[1] if lane == SPARE_LANE else EBR_ROWS[lane // 4]
    centre = slot_centre(lane)
    free = [bel for bel in row_sites("DP16KD", row) if bel not in taken]
    nearest = sorted(free, key=lambda bel: abs(ctx.getBelLocation(bel).x - centre))[:count]
    taken.update(nearest)
    return sorted(nearest, key=lambda bel: ctx.getBelLocation(bel).x)


def lane_sites(cell_type, lane, count):
    if cell_type == "MULT18X18D":
        return mult_slot(lane)[:count]
    return ebr_slot(lane, count)


# The spare lane's sites are kept out of every other unit's reach.
reserved = set(mult_slot(SPARE_LANE)) | set(ebr_slot(SPARE_LANE, SPARE_SITES["DP16KD"]))


lane_cells = {}
for item in ctx.cells:
    name, cell = item.first, item.second
    match = LANE_CELL.search(name)
    if match and cell.type in ("MULT18X18D", "DP16KD"):
        lane_cells.setdefault((int(match.group(1)), cell.type), []).append(cell)

bound = 0
for (lane, cell_type), cells in sorted(lane_cells.items(), key=lambda entry: entry[0]):
    if lane == SPARE_LANE:
        sites = sorted((bel for bel in reserved if ctx.getBelType(bel) == cell_type),
                       key=lambda bel: ctx.getBelLocation(bel).x)
    elif lane // 4 < len(MULT_ROWS):
        sites = lane_sites(cell_type, lane, len(cells))
    else:
        continue
    for cell, bel in zip(sorted(cells, key=lambda cell: cell.name), sites):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            bound += 1
        else:
            ctx.unbindBel(bel)

print("floorplan: %d lane cells bound" % bound)


# UNIT SITES
# Left to the placer, the engines' and other units' multipliers landed up to
# 70 rows from their logic (run 09), which filled the vertical wires. Each
# engine core takes the four multiplier sites beside its lane in row 58 and
# EBR sites in the same quarter of row 82, and the output stages and the
# demodulator the free sites of row 10 from the left, next to their links.
# The compensation unit takes the right-hand end of row 34 and the last four
# sites of row 58 below it. The four in row 58 are the lower bank's
# imaginary products, so only the final sum of the two banks crosses between
# the rows.
def mult_range(row, start, count):
    return row_sites("MULT18X18D", row)[start:start + count]


def quarter(bel_type, row, index):
    sites = row_sites(bel_type, row)
    size = len(sites) // 4
    return sites[index * size:(index + 1) * size]


def engine_mults(index):
    return mult_range(MULT_ROWS[2], index * (LANE_MULTS + ENGINE_MULTS) + LANE_MULTS, ENGINE_MULTS)


row34 = row_sites("MULT18X18D", MULT_ROWS[1])
row58 = row_sites("MULT18X18D", MULT_ROWS[2])
row10_free = [bel for index in range(4) for bel in quarter("MULT18X18D", MULT_ROWS[0], index)]
comp_row34 = row34[len(row34) - COMP_ROW34:]
comp_row58 = row58[len(ROW58_ORDER) * (LANE_MULTS + ENGINE_MULTS):]

UNIT_SITES = (
    (r"^engines\.engine\[0\]\.", (engine_mults(0), quarter("DP16KD", 82, 0))),
    (r"^engines\.engine\[1\]\.", (engine_mults(1), quarter("DP16KD", 82, 1))),
    (r"^engines\.engine\[2\]\.", (engine_mults(2), quarter("DP16KD", 82, 2))),
    (r"^engines\.engine\[3\]\.", (engine_mults(3), quarter("DP16KD", 82, 3))),
    (r"^out_stage0\.", (row10_free,)),
    (r"^out_stage1\.", (row10_free,)),
    (r"^demod\.", (row10_free,)),
    (r"^solver\.datapath\.comp\.mult\[1[0-3]\]\.", (comp_row58,)),
    (r"^solver\.datapath\.comp\.", (comp_row34,)),
)

# The cell map's iterator works only in a plain for statement.
all_cells = []
for item in ctx.cells:
    all_cells.append((item.first, item.second))

unit_bound = 0
unit_left = 0
for pattern, groups in UNIT_SITES:
    matcher = re.compile(pattern)
    for group in groups:
        cell_type = ctx.getBelType(group[0])
        cells = sorted((cell for name, cell in all_cells
                        if matcher.search(name) and cell.type == cell_type and cell.bel is None),
                       key=lambda cell: cell.name)
        sites = [bel for bel in group if ctx.checkBelAvail(bel) and bel not in reserved]
        for cell in cells:
            placed = False
            while sites and not placed:
                bel = sites.pop(0)
                ctx.bindBel(bel, cell, STRENGTH_USER)
                placed = ctx.isBelLocationValid(bel, False)
                if not placed:
                    ctx.unbindBel(bel)
            if placed:
                unit_bound += 1
            else:
                unit_left += 1

print("floorplan: %d unit cells bound, %d left to the placer" % (unit_bound, unit_left))


# SPARE LANE
# Every multiplier and EBR left to the placer is held to the sites outside
# the spare lane's slot.
ctx.createRectangularRegion("outside_spare_lane", 0, 0, 0, 0)
for key, bels in rows.items():
    for bel in bels:
        if bel not in reserved:
            ctx.addBelToRegion("outside_spare_lane", bel)
held = 0
for name, cell in all_cells:
    if cell.type in ("MULT18X18D", "DP16KD") and cell.bel is None:
        ctx.constrainCellToRegion(name, "outside_spare_lane")
        held += 1
free = sum(1 for bel in reserved if ctx.checkBelAvail(bel))
print("floorplan: %d cells held outside the spare lane's slot, %d of its %d sites free" % (held, free, len(reserved)))
