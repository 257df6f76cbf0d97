import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
out = open(sys.argv[2], "w")


def emit(layer, box):
    out.write(f"{layer}\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}\n")


points = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
out.write("die\t" + "\t".join(f"{x} {y}" for x, y in points) + "\n")

# cells by the top-level instance that holds them. Synthesis names only the
# registers, so a gate takes the unit of a neighbour, a few passes deep
unit = {}
for inst in block.getInsts():
    name = inst.getName()
    if "." in name:
        unit[name] = name.split(".")[0].replace("\\", "").split("[")[0]
for _ in range(6):
    for inst in block.getInsts():
        name = inst.getName()
        if name in unit or inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            found = [unit[other.getInst().getName()] for other in net.getITerms()
                     if other.getInst().getName() in unit]
            if found:
                unit[name] = found[0]
                break

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        emit("macro", inst.getBBox())
    elif master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
        emit(unit.get(inst.getName(), "other"), inst.getBBox())

# spare islands drawn as a frame round their cells, grown so that they show
islands = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        box = inst.getBBox()
        island = islands.setdefault(name.split("_")[1], [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        island[:] = [min(island[0], box.xMin()), min(island[1], box.yMin()),
                     max(island[2], box.xMax()), max(island[3], box.yMax())]
for x0, y0, x1, y1 in islands.values():
    grow = 1.2 * dbu
    emit("spare", odb.Rect(int(x0 - grow), int(y0 - grow), int(x1 + grow), int(y1 + grow)))

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() in ("M4", "M5"):
                emit("pin", box)
