import csv
import os
import re
import sys
import traceback

import numpy
import openroad

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
FLOP_PASS_PINS = {"SI", "SE", "CLK"}

failures = []
passes = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    (passes if condition else failures).append(message)


def finish():
    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    check(False, f"check ran to its end ({kind.__name__}: {value})")
    finish()


sys.excepthook = crashed

arguments = sys.argv[1:]
table_path = None
if "--table" in arguments:
    at = arguments.index("--table")
    table_path = arguments[at + 1]
    del arguments[at:at + 2]
database_path = arguments[0] if arguments else ""
if not os.path.isfile(database_path):
    check(False, f"database {database_path or '(none given)'} exists")
    finish()
for name in ("SPARE_CELLS", "SPARE_TIE", "SPARE_REACH"):
    if not os.environ.get(name):
        check(False, f"setting {name} given")
        finish()
kinds = {item.split(":")[0]: item.split(":")[1] for item in os.environ["SPARE_CELLS"].split()}
tie_master, tie_pin = os.environ["SPARE_TIE"].split(":")
kinds["tie"] = tie_master
reach = float(os.environ["SPARE_REACH"])

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database_path)
block = design.getBlock()
if block is None:
    check(False, f"database {database_path} holds a block")
    finish()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


# islands and the functional cells around them
islands = {}
functional = []
for inst in block.getInsts():
    match = SPARE_NAME.match(inst.getName())
    if match:
        islands.setdefault(match.group(1), {})[match.group(2)] = inst
        continue
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL_TYPES:
        continue
    functional.append(inst)
spare_count = sum(len(cells) for cells in islands.values())
check(bool(islands), f"{len(islands)} spare islands, {spare_count} spare cells, "
      f"{len(functional)} functional cells")

incomplete = [number for number, cells in islands.items() if set(cells) != set(kinds)]
wrong_master = [inst.getName() for cells in islands.values() for kind, inst in cells.items()
                if kind in kinds and inst.getMaster().getName() != kinds[kind]]
check(not incomplete and not wrong_master,
      f"every island holds one cell of each of the {len(kinds)} kinds, as set "
      f"({len(incomplete)} islands incomplete, {len(wrong_master)} cells of another master"
      f"{', e.g. island ' + incomplete[0] if incomplete else ''})")

unplaced = [inst.getName() for cells in islands.values() for inst in cells.values() if not inst.isPlaced()]
check(not unplaced, f"every spare cell placed ({len(unplaced)} not)")

# reach: each functional cell to the nearest spare of each kind, Manhattan
points = numpy.array([centre(inst) for inst in functional])
worst_overall = 0.0
for kind in sorted(kinds):
    spares = numpy.array([centre(cells[kind]) for cells in islands.values() if kind in cells])
    if len(spares) == 0:
        check(False, f"spare {kind}: within {reach:g} um of every functional cell (no {kind} spare placed)")
        continue
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in spares:
        nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    far = numpy.flatnonzero(nearest > reach)
    worst = int(numpy.argmax(nearest))
    worst_overall = max(worst_overall, float(nearest[worst]))
    check(len(far) == 0,
          f"spare {kind}: within {reach:g} um of every functional cell (farthest {nearest[worst]:.1f} um, "
          f"{functional[worst].getName()}; {len(far)} beyond)")


# inputs on the island's own tie cell, gate outputs open, gates untouchable
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


untied = []
driving = []
touchable = []
clock_off = []
for number, cells in islands.items():
    tie = cells.get("tie")
    for kind, inst in cells.items():
        flop = kind == "sdff"
        if not flop and not inst.isDoNotTouch():
            touchable.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal():
                if flop and pin in FLOP_PASS_PINS:
                    continue
                if net is None or tie is None or driver_of(net) != tie:
                    untied.append(f"{inst.getName()}/{pin}")
            elif iterm.isOutputSignal() and kind != "tie" and not flop:
                if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                    driving.append(f"{inst.getName()}/{pin}")
check(not untied, f"every spare input on its island's tie cell, flops' scan and clock pins aside "
      f"({len(untied)} not{', e.g. ' + untied[0] if untied else ''})")
check(not driving, f"no spare gate output drives a net ({len(driving)} do"
      f"{', e.g. ' + driving[0] if driving else ''})")
check(not touchable, f"every spare gate and tie cell marked dont_touch ({len(touchable)} not"
      f"{', e.g. ' + touchable[0] if touchable else ''})")


# spare flops on the free clk branch, traced as the clock tree stage does
design.evalTclString("source flow/clock_branch.tcl")
for cells in islands.values():
    if "sdff" in cells:
        name = cells["sdff"].getName()
        head = design.evalTclString(f"lindex [clock_branch [[[[ord::get_db_block] findInst {{{name}}}] findITerm CLK] getNet]] 0")
        if head != "port clk":
            clock_off.append(f"{name} ({head or 'untraced'})")
check(not clock_off, f"every spare flop on the free clk branch, no clock gate or mux on the way ({len(clock_off)} not"
      f"{', e.g. ' + clock_off[0] if clock_off else ''})")

if table_path:
    with open(table_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["island", "x_um", "y_um", "cell", "kind", "master"])
        for number in sorted(islands, key=int):
            cells = islands[number]
            x = sum(centre(inst)[0] for inst in cells.values()) / len(cells)
            y = sum(centre(inst)[1] for inst in cells.values()) / len(cells)
            for kind in sorted(cells):
                writer.writerow([number, f"{x:.2f}", f"{y:.2f}", cells[kind].getName(), kind,
                                 cells[kind].getMaster().getName()])
    print(f"note  spare table written to {table_path}")

finish()
