import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))

import spare_naming  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

source, target = sys.argv[1:3]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


islands = {}
functional = []
for inst in block.getInsts():
    spare = spare_naming.parse(inst.getName())
    if spare:
        islands.setdefault(spare[0], []).append(inst)
    elif not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES:
        functional.append(centre(inst))
if len(islands) < 2:
    sys.exit(f"{len(islands)} islands found")

# the island whose loss leaves a functional cell farthest from the others
points = numpy.array(functional)
names = sorted(islands)
places = numpy.array([numpy.mean([centre(inst) for inst in islands[name]], axis=0) for name in names])
distance = numpy.abs(points[:, None, 0] - places[None, :, 0]) + numpy.abs(points[:, None, 1] - places[None, :, 1])
order = numpy.argsort(distance, axis=1)
nearest = order[:, 0]
second = distance[numpy.arange(len(points)), order[:, 1]]
loss = {index: second[nearest == index].max() for index in set(nearest.tolist())}
chosen = max(loss, key=loss.get)
name = names[chosen]

for inst in islands[name]:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
for inst in islands[name]:
    odb.dbInst_destroy(inst)
odb.write_db(database, target)
print(f"island {spare_naming.island_tag(name)} at ({places[chosen][0]:.1f}, {places[chosen][1]:.1f}) removed, "
      f"{len(islands[name])} cells; a cell is then {loss[chosen]:.1f} um from the next island; written to {target}")
