import os
import re
import sys

import odb

from check_report import check, finish

TOLERANCE = 0.01


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


database_path = sys.argv[1]
start_path = sys.argv[2] if len(sys.argv) > 2 else None
settings = flow_settings("flow/config.mk")


def load(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(database_path)
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def area_um2(master):
    return um(master.getWidth()) * um(master.getHeight())


# a 2:1 die with the top-right third of the width and half of the height notched out
die = block.getDieArea()
width, height = um(die.xMax()), um(die.yMax())
notch_x, notch_y = width * 2 / 3, height / 2
outline = sorted((um(point.getX()), um(point.getY()))
                 for point in block.getDieAreaPolygon().getPoints())
expected = sorted([(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height),
                   (0, height)])
check(abs(width - 2 * height) < TOLERANCE, f"die {width:.3f} x {height:.3f} um is 2:1")
check(all(abs(a - c) < TOLERANCE and abs(b - d) < TOLERANCE
          for (a, b), (c, d) in zip(sorted(set(outline)), expected))
      and len(set(outline)) == 6, "die is the L polygon with the notch at the top right")

margin = float(settings["CORE_MARGIN"])
core_points = [(um(point.getX()), um(point.getY()))
               for point in block.getCoreAreaPolygon().getPoints()]
edges = {}
for x, y in core_points:
    edges.setdefault(round(x, 3), []).append(y)
expected_edges = {round(margin, 3): (margin, height - margin),
                  round(notch_x - margin, 3): (notch_y - margin, height - margin),
                  round(width - margin, 3): (margin, notch_y - margin)}
check(set(edges) == set(expected_edges)
      and all(abs(min(edges[x]) - low) < TOLERANCE and abs(max(edges[x]) - high) < TOLERANCE
              for x, (low, high) in expected_edges.items()),
      f"core keeps a margin of {margin} um on every edge of the L, the notch edges too")


def in_notch(x_min, y_min, x_max, y_max, keep=0.0):
    return x_max > notch_x - keep and y_max > notch_y - keep


# utilization of the L's core
core_area = (width - 2 * margin) * (height - 2 * margin) - width * height / 6
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
# fill and decap cells only take up free sites, so the final database is
# judged without them
filling = [inst for inst in instances if re.match(r"(FILLER|DECAP)", inst.getMaster().getName())]
used = sum(area_um2(inst.getMaster()) for inst in instances) - sum(area_um2(inst.getMaster()) for inst in filling)
utilization = used / core_area
check(utilization <= float(settings["MAX_PLACED_UTILIZATION"]),
      f"placed utilization {100 * utilization:.1f}% of the L's core without {len(filling)} fill and decap cells "
      f"(at most {100 * float(settings['MAX_PLACED_UTILIZATION']):.0f}%)")
if start_path:
    start = load(start_path)
    start_used = sum(area_um2(inst.getMaster()) for inst in start.getInsts())
    target = float(settings["CORE_UTILIZATION"])
    check(abs(start_used / core_area - target) <= 0.015,
          f"starting utilization {100 * start_used / core_area:.1f}% (target {100 * target:.0f}%)")

# every instance placed, inside the L and out of the macros' halos
halo = float(settings["MACRO_HALO"])
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} not)")
outside = [inst.getName() for inst in instances if in_notch(*box_um(inst.getBBox()))
           or min(box_um(inst.getBBox())[:2]) < 0 or box_um(inst.getBBox())[2] > width
           or box_um(inst.getBBox())[3] > height]
check(not outside, f"no instance in the notch or off the die ({outside[:3]})")
macro_boxes = [box_um(inst.getBBox()) for inst in macros]
intruders = []
for inst in cells:
    x_min, y_min, x_max, y_max = box_um(inst.getBBox())
    for m_x_min, m_y_min, m_x_max, m_y_max in macro_boxes:
        if (x_max > m_x_min - halo + TOLERANCE and x_min < m_x_max + halo - TOLERANCE
                and y_max > m_y_min - halo + TOLERANCE and y_min < m_y_max + halo - TOLERANCE):
            intruders.append(inst.getName())
            break
check(not intruders, f"no cell within the {halo} um macro halo ({len(intruders)} inside, "
      f"{intruders[:3]})")

# macros legal, upright, on the grid and around the inside corner
grid = block.getTech().getManufacturingGrid()


def overlap(a, b):
    a_x0, a_y0, a_x1, a_y1 = box_um(a.getBBox())
    b_x0, b_y0, b_x1, b_y1 = box_um(b.getBBox())
    return a_x0 < b_x1 and b_x0 < a_x1 and a_y0 < b_y1 and b_y0 < a_y1


overlaps = [(a.getName(), b.getName()) for index, a in enumerate(macros) for b in macros[index + 1:]
            if overlap(a, b)]
check(not overlaps, f"macros overlap nothing ({overlaps[:2]})")
check(all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros),
      "macros are fixed")
off_grid = [inst.getName() for inst in macros
            if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
check(not off_grid, f"macros on the manufacturing grid ({off_grid})")

m4 = block.getTech().findLayer("M4")
m4_grid = block.findTrackGrid(m4)
origin, count, step = m4_grid.getGridPatternY(0)
off_track = []
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        box = iterm.getBBox()
        if ((box.yMin() + box.yMax()) // 2 - origin) % step:
            off_track.append(iterm.getName())
check(not off_track, f"macro signal pins on M4 tracks ({len(off_track)} off, {off_track[:2]})")

matrix = sorted((inst for inst in macros if inst.getName().startswith("u_matrix")),
                key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
pivot = [inst for inst in macros if inst.getName().startswith("u_pivot")]
param = sorted((inst for inst in macros if inst.getName().startswith("u_param")),
               key=lambda inst: inst.getBBox().xMin())
check(all(inst.getOrient() in ("R0", "MY") for inst in macros), "every macro upright (R0 or MY)")
channel = float(settings["MACRO_CHANNEL"])


def pairs_of(group):
    pairs = []
    for left, right in zip(group[0::2], group[1::2]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax())
        pairs.append((left.getOrient() == "MY" and right.getOrient() == "R0"
                      and abs(gap - channel) < TOLERANCE
                      and left.getBBox().yMin() == right.getBBox().yMin(), left, right))
    return pairs


matrix_pairs = pairs_of(matrix)
check(len(matrix) % 2 == 0 and all(ok for ok, _, _ in matrix_pairs),
      f"matrix macros in mirrored pairs, pins facing across a {channel} um channel")
lower = [pair for pair in matrix_pairs
         if um(pair[1].getBBox().yMax()) <= notch_y - margin + TOLERANCE
         and um(pair[1].getBBox().xMin()) >= notch_x - margin - TOLERANCE]
# the macro step moves a pair whose pins land on tracks past the core's top
# edge down by one M4 pitch
step = um(m4.getPitch())
upper = [pair for pair in matrix_pairs
         if -TOLERANCE < (height - margin) - um(pair[1].getBBox().yMax()) < step + TOLERANCE
         and um(pair[2].getBBox().xMax()) <= notch_x - margin + TOLERANCE]
check(len(lower) == (len(matrix_pairs) + 1) // 2 and len(upper) == len(matrix_pairs) // 2,
      f"{len(lower)} pairs under the notch's horizontal edge, {len(upper)} along the top edge "
      f"left of the notch")
corner_reach = float(settings["MACRO_CORNER_REACH"])
check(len(pivot) == 1 and pivot[0].getOrient() == "R0"
      and abs(um(pivot[0].getBBox().xMax()) - (notch_x - margin)) < corner_reach
      and abs(um(pivot[0].getBBox().yMax()) - (notch_y - margin)) < corner_reach,
      f"pivot macro at the inside corner, pins towards the lane")
param_pairs = pairs_of(param)
check(len(param) == 2 and all(ok for ok, _, _ in param_pairs)
      and all(abs(um(inst.getBBox().yMin()) - margin) < TOLERANCE for inst in param)
      and um(param[1].getBBox().xMax()) <= notch_x - margin,
      "parameter macros as a mirrored pair on the bottom edge, left of the corner")

# each interface on its own edge of the L
depth = float(settings["PIN_DEPTH"]) + TOLERANCE
sides = {
    "notch vertical edge": lambda x0, y0, x1, y1: abs(x1 - notch_x) < depth and y0 >= notch_y,
    "notch horizontal edge": lambda x0, y0, x1, y1: abs(y1 - notch_y) < depth and x0 >= notch_x,
    "bottom edge": lambda x0, y0, x1, y1: y0 < depth,
    "left edge": lambda x0, y0, x1, y1: x0 < depth,
}
interfaces = [
    ("opnd_", "notch vertical edge"),
    ("rrow_", "notch horizontal edge"),
    ("rot_", "bottom edge"),
    ("clk", "bottom edge"),
    ("rst_n", "bottom edge"),
    ("op_", "left edge"),
    ("tap_", "left edge"),
    ("scan_", "left edge"),
    ("test_mode", "left edge"),
]
top_layer = block.getTech().findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel()
misplaced = []
high = []
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    name = bterm.getName()
    side = next(side for prefix, side in interfaces if name.startswith(prefix))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if not sides[side](*box_um(box)):
                misplaced.append(name)
            if box.getTechLayer().getRoutingLevel() > top_layer:
                high.append(name)
check(not misplaced, f"every port on its interface's edge ({len(misplaced)} not, {misplaced[:3]})")
clock_pins = [bterm for bterm in block.getBTerms() if bterm.getName() in ("clk", "rst_n")]
check(all(abs(um(bterm.getBBox().xCenter()) - width / 2) < 0.1 * width for bterm in clock_pins),
      "clk and rst_n near the middle of the bottom edge")

# signals on M1 to M7, M8 and M9 for supply only
check(settings["MAX_ROUTING_LAYER"] == "M7", "flow routes signals up to M7")
check(not high, f"signal pins on M7 or below ({high[:3]})")


def wire_top_level(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return top
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            top = max(top, decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())


high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire and wire_top_level(wire) > top_layer:
        high_wires.append(net.getName())
check(not high_wires, f"no signal wire above M7 ({high_wires[:3]})")
supply_low = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              and not any(sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == "M9"
                          for swire in net.getSWires() for sbox in swire.getWires())]
check(not supply_low, f"each supply has M9 straps ({supply_low})")

print("note  scan chains are judged by scripts/check_scan.py")

finish()
