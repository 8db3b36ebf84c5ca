import re

# LANE SITES
# Lanes 0-3 take multiplier row 10 and EBR row 22, lanes 4-7 rows 34 and 46,
# lanes 8-11 rows 58 and 70. Each lane owns a slot of its rows, with its
# multipliers and coefficient RAMs in the sites nearest the slot's centre.
# The sites are bound before placement, so the static placer treats them as
# fixed and its RAM group has nothing left to spread.
MULT_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70)
LANE_CELL = re.compile(r"(?:^|\.)array\.lane\[(\d+)\]\.lane\.")

# Lanes l and l + 2 of a group share a rounder, so they take neighbouring
# slots (lanes 0, 2, 1, 3 from left to right) to keep the raw sums short.
# Rows 34 and 46 have a fifth slot in the middle, kept free for the
# thirteenth lane, which takes 8 multipliers and 6 EBRs.
SLOTS = ((0, 2, 1, 3), (0, 2, None, 1, 3), (0, 2, 1, 3))
SPARE_LANE = 12
SPARE_SITES = {"MULT18X18D": 8, "DP16KD": 6}


rows = {}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type in ("MULT18X18D", "DP16KD"):
        rows.setdefault((bel_type, ctx.getBelLocation(bel).y), []).append(bel)


def row_sites(bel_type, row):
    return sorted(rows[(bel_type, row)], key=lambda bel: ctx.getBelLocation(bel).x)


def slot_sites(sites, slot, slots, count):
    start = int(round((slot + 0.5) * len(sites) / slots - count / 2.0))
    return sites[start:start + count]


def lane_sites(cell_type, lane, count):
    group, position = divmod(lane, 4)
    row = MULT_ROWS[group] if cell_type == "MULT18X18D" else EBR_ROWS[group]
    order = SLOTS[group]
    return slot_sites(row_sites(cell_type, row), order.index(position), len(order), count)


# The spare lane's sites are kept out of every other unit's reach.
reserved = set()
for cell_type, count in SPARE_SITES.items():
    group = 1
    order = SLOTS[group]
    row = MULT_ROWS[group] if cell_type == "MULT18X18D" else EBR_ROWS[group]
    for bel in slot_sites(row_sites(cell_type, row), order.index(None), len(order), count):
        reserved.add(bel)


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
# engine core takes the free multiplier sites of one quarter of row 58 and
# EBR sites in the same quarter of row 82, and the output stages and the
# demodulator those of row 10 from the left, next to their links. The
# compensation unit takes the free multiplier sites of row 34 from the right
# and, with the spare lane's slot kept free, its last four those of row 10.
UNIT_SITES = (
    (r"^engines\.engine\[0\]\.", (("MULT18X18D", 58, (0,)), ("DP16KD", 82, (0,)))),
    (r"^engines\.engine\[1\]\.", (("MULT18X18D", 58, (1,)), ("DP16KD", 82, (1,)))),
    (r"^engines\.engine\[2\]\.", (("MULT18X18D", 58, (2,)), ("DP16KD", 82, (2,)))),
    (r"^engines\.engine\[3\]\.", (("MULT18X18D", 58, (3,)), ("DP16KD", 82, (3,)))),
    (r"^out_stage0\.", (("MULT18X18D", 10, (0, 1, 2, 3)),)),
    (r"^out_stage1\.", (("MULT18X18D", 10, (0, 1, 2, 3)),)),
    (r"^demod\.", (("MULT18X18D", 10, (0, 1, 2, 3)),)),
    (r"^solver\.datapath\.comp\.", (("MULT18X18D", 34, (3, 2, 1, 0)), ("MULT18X18D", 10, (3, 2, 1, 0)))),
)


def free_sites(bel_type, row, quarters):
    sites = row_sites(bel_type, row)
    size = len(sites) // 4
    return [bel for quarter in quarters for bel in sites[quarter * size:(quarter + 1) * size]
            if ctx.checkBelAvail(bel) and bel not in reserved]


# The cell map's iterator works only in a plain for statement.
all_cells = []
for item in ctx.cells:
    all_cells.append((item.first, item.second))

unit_bound = 0
for pattern, placements in UNIT_SITES:
    matcher = re.compile(pattern)
    for cell_type, row, quarters in placements:
        cells = sorted((cell for name, cell in all_cells
                        if matcher.search(name) and cell.type == cell_type and cell.bel is None),
                       key=lambda cell: cell.name)
        sites = free_sites(cell_type, row, quarters)
        for cell in cells:
            while sites:
                bel = sites.pop(0)
                ctx.bindBel(bel, cell, STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False):
                    unit_bound += 1
                    break
                ctx.unbindBel(bel)

print("floorplan: %d unit cells bound" % unit_bound)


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
