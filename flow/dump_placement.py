import os

# PLACEMENT DUMP
# Written before routing, so a router run stopped early still leaves the cell
# sites for tools/congestion.py.
path = os.environ.get("PLACEMENT_DUMP", "placement.tsv")
with open(path, "w") as out:
    for item in ctx.cells:
        name, cell = item.first, item.second
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write("%s\t%s\t%d\t%d\t%d\n" % (name, cell.type, loc.x, loc.y, loc.z))
print("placement written to", path)
