import os
import sys

import odb

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "scripts"))
sys.path.insert(0, os.path.join(root, "eco"))

import spare_naming  # noqa: E402
import wires  # noqa: E402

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
    spare = spare_naming.parse(inst.getName())
    if spare:
        islands.setdefault(spare[0], []).append(inst.getBBox())
grow = int(1.2 * dbu)
for boxes in islands.values():
    emit("spare", odb.Rect(min(box.xMin() for box in boxes) - grow, min(box.yMin() for box in boxes) - grow,
                           max(box.xMax() for box in boxes) + grow, max(box.yMax() for box in boxes) + grow))

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() in ("M4", "M5"):
                emit("pin", box)

# nets of a metal patch, each wire widened to a micron so that it shows
if os.environ.get("LAYOUT_NETS"):
    grow = int(0.5 * dbu)
    for name in open(os.environ["LAYOUT_NETS"]).read().split():
        wire = block.findNet(name).getWire()
        for shape in wires.wire_shapes(wire) if wire is not None else []:
            box = shape.getBox()
            emit("patched", odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
