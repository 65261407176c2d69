import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

lines = []
die = block.getDieArea()
lines.append(f"DIE {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}")
for region in block.getRegions():
    for box in region.getBoundaries():
        lines.append(f"REGION {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}")
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        kind = "MACRO"
    elif master.getName().startswith(("TAP", "FILLER", "DECAP")) or master.isEndCap():
        continue
    elif inst.getGroup() is not None:
        kind = "CELL_W"
    else:
        kind = "CELL"
    lines.append(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}")

with open(sys.argv[2], "w") as out:
    out.write("\n".join(lines) + "\n")
