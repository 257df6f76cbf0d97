import csv
import os
import sys

import numpy
import openroad

from check_report import check, finish, note
import spare_naming

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
FLOP_PASS_PINS = {"SI", "SE", "CLK"}


arguments = sys.argv[1:]
options = {}
for option in ("--table", "--used"):
    if option in arguments:
        at = arguments.index(option)
        options[option] = arguments[at + 1] if at + 1 < len(arguments) else ""
        del arguments[at:at + 2]
table_path = options.get("--table")
used_path = options.get("--used")
database_path = arguments[0] if arguments else ""
if not os.path.isfile(database_path):
    check(False, f"database {database_path or '(none given)'} exists")
    finish()
kinds = spare_naming.ISLAND_CELLS
reach = float(spare_naming.setting("SPARE_REACH"))

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database_path)
block = design.getBlock()
if block is None:
    check(False, f"database {database_path} holds a block")
    finish()
dbu = block.getDbUnitsPerMicron()

# cells that a metal-only change has taken, from the patch's list
used = set()
if used_path is not None:
    if not os.path.isfile(used_path):
        check(False, f"used-cell list {used_path or '(none given)'} exists")
        finish()
    with open(used_path, newline="") as listing:
        reader = csv.DictReader(listing, delimiter="\t")
        rows = [row for row in reader if (row.get("cell") or "").strip()]
    lacking = [column for column in ("cell", "island", "kind") if column not in (reader.fieldnames or [])]
    if lacking:
        check(False, f"used-cell list {used_path} has a header with the columns cell, island and kind "
              f"(lacks {', '.join(lacking)})")
        finish()
    wrong = []
    for row in rows:
        name = row["cell"].strip()
        spare = spare_naming.parse(name)
        island = (row["island"] or "").strip()
        kind = (row["kind"] or "").strip()
        if block.findInst(name) is None:
            wrong.append(f"{name} not in the database")
        elif spare is None:
            wrong.append(f"{name} not a spare cell")
        elif not island.isdigit() or (int(island), kind) != spare:
            wrong.append(f"{name} listed as island {island or '(none)'}, kind {kind or '(none)'}")
        else:
            used.add(name)
    check(not wrong, f"every cell on the used list is a spare of the database, with its own island and kind "
          f"({len(rows)} listed, {len(wrong)} not{', e.g. ' + wrong[0] if wrong else ''})")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


# islands and the functional cells around them
islands = {}
functional = []
for inst in block.getInsts():
    spare = spare_naming.parse(inst.getName())
    if spare:
        island, kind = spare
        islands.setdefault(island, {})[kind] = inst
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
      f"{', e.g. island ' + spare_naming.island_tag(incomplete[0]) if incomplete else ''})")

unplaced = [inst.getName() for cells in islands.values() for inst in cells.values() if not inst.isPlaced()]
check(not unplaced, f"every spare cell placed ({len(unplaced)} not)")

# reach: each functional cell to the nearest spare of each kind, Manhattan
points = numpy.array([centre(inst) for inst in functional])


def nearest_spare(spares):
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in (centre(inst) for inst in spares):
        nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
    return nearest


for kind in sorted(kinds):
    spares = [cells[kind] for cells in islands.values() if kind in cells]
    if not spares:
        check(False, f"spare {kind}: within {reach:g} um of every functional cell (no {kind} spare placed)")
        continue
    nearest = nearest_spare(spares)
    far = numpy.flatnonzero(nearest > reach)
    worst = int(numpy.argmax(nearest))
    check(len(far) == 0,
          f"spare {kind}: within {reach:g} um of every functional cell (farthest {nearest[worst]:.1f} um, "
          f"{functional[worst].getName()}; {len(far)} beyond)")

# the reach that the unused spares leave for the next change, reported only
if used_path is not None:
    for kind in sorted(kinds):
        spares = [cells[kind] for cells in islands.values() if kind in cells and cells[kind].getName() not in used]
        taken = sum(1 for cells in islands.values() if kind in cells and cells[kind].getName() in used)
        if not spares:
            note(f"unused {kind}: none left, {taken} used")
            continue
        nearest = nearest_spare(spares)
        worst = int(numpy.argmax(nearest))
        note(f"unused {kind}: farthest functional cell {nearest[worst]:.1f} um ({functional[worst].getName()}), "
             f"{numpy.count_nonzero(nearest > reach)} beyond {reach:g} um, {taken} used")


# unused spares: inputs on the island's own tie cell, gate outputs open, each
# tie feeding its own island alone, gates untouchable
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


untied = []
driving = []
touchable = []
clock_off = []
for island, cells in islands.items():
    tie = cells.get(spare_naming.TIE_KIND)
    for kind, inst in cells.items():
        if inst.getName() in used:
            continue
        flop = inst.getMaster().isSequential()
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
            elif iterm.isOutputSignal() and kind == spare_naming.TIE_KIND and net is not None:
                fed = [spare_naming.parse(other.getInst().getName()) for other in net.getITerms()]
                if len(net.getBTerms()) > 0 or any(spare is None or spare[0] != island for spare in fed):
                    driving.append(f"{inst.getName()}/{pin}")
            elif iterm.isOutputSignal() and not flop:
                if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                    driving.append(f"{inst.getName()}/{pin}")
check(not untied, f"every spare input on its island's tie cell, flops' scan and clock pins aside "
      f"({len(untied)} not{', e.g. ' + untied[0] if untied else ''})")
check(not driving, f"no spare gate output drives a net, and each tie cell its own island alone ({len(driving)} do"
      f"{', e.g. ' + driving[0] if driving else ''})")
check(not touchable, f"every spare gate and tie cell marked dont_touch ({len(touchable)} not"
      f"{', e.g. ' + touchable[0] if touchable else ''})")


# spare flops on the free clk branch, traced as the clock tree stage does
design.evalTclString("source flow/clock_branch.tcl")
flops = [inst for cells in islands.values() for inst in cells.values() if inst.getMaster().isSequential()]
for inst in flops:
    name = inst.getName()
    head = design.evalTclString(f"lindex [clock_branch [[[[ord::get_db_block] findInst {{{name}}}] findITerm CLK] getNet]] 0")
    if head != "port clk":
        clock_off.append(f"{name} ({head or 'untraced'})")
check(not clock_off, f"every spare flop on the free clk branch, no clock gate or mux on the way ({len(clock_off)} not"
      f"{', e.g. ' + clock_off[0] if clock_off else ''})")

if table_path:
    with open(table_path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["island", "x_um", "y_um", "cell", "kind", "master"])
        for number in sorted(islands):
            cells = islands[number]
            x = sum(centre(inst)[0] for inst in cells.values()) / len(cells)
            y = sum(centre(inst)[1] for inst in cells.values()) / len(cells)
            for kind in sorted(cells):
                writer.writerow([spare_naming.island_tag(number), f"{x:.2f}", f"{y:.2f}", cells[kind].getName(), kind,
                                 cells[kind].getMaster().getName()])
    note(f"spare table written to {table_path}")

finish()
