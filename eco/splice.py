import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

patched_path, nets_path, scratch_path, out_path = sys.argv[1:5]
free = {line.strip() for line in open(nets_path) if line.strip()}

# the patched database takes the new wires of the patched nets alone
scratch = odb.read_db(odb.dbDatabase.create(), scratch_path).getChip().getBlock()
database = odb.read_db(odb.dbDatabase.create(), patched_path)
block = database.getChip().getBlock()
for name in sorted(free):
    source = scratch.findNet(name)
    target = block.findNet(name)
    if source is None or target is None:
        sys.exit(f"splice: net {name} is missing from a database")
    if source.isSpecial():
        sys.exit(f"splice: net {name} was held, not routed")
    wires.copy_wire(source, target)
    if wires.encoding(source) != wires.encoding(target):
        sys.exit(f"splice: the wire of {name} changed in the copy")
    if target.getWire() is None and len(target.getITerms()) + len(target.getBTerms()) > 1:
        sys.exit(f"splice: net {name} has no wire")
# every other net must have come through the router unchanged, so that the
# patched wires were routed against the real neighbours
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in free:
        continue
    source = scratch.findNet(net.getName())
    if source is None or wires.geometry(source) != wires.geometry(net):
        sys.exit(f"splice: held net {net.getName()} differs in the scratch database")
    held += 1
print(f"splice: {held} held nets have the same wires in the scratch database")
odb.write_db(database, out_path)
print(f"splice: {len(free)} nets take their new wires, every other net is as in the patched database")
