import os
import re
import sys

import odb

from check_report import check, finish, note

MAX_SLVT_SHARE = 0.25
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


database_path = sys.argv[1] if len(sys.argv) > 1 else ""
if not os.path.isfile(database_path):
    check(False, f"database {database_path or '(none given)'} exists")
    finish()
database = odb.read_db(odb.dbDatabase.create(), database_path)
block = database.getChip().getBlock() if database and database.getChip() else None
if block is None:
    check(False, f"database {database_path} holds a block")
    finish()
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() / dbu * master.getHeight() / dbu


# standard cells by threshold voltage, taps and fill aside
macros = []
physical = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() in PHYSICAL_TYPES:
        physical.append(inst)
    else:
        cells.append(inst)
check(bool(cells), f"{len(cells)} standard cells, {len(physical)} taps and fill, {len(macros)} macros")

count = {}
area = {}
for inst in cells:
    match = VT_SUFFIX.search(inst.getMaster().getName())
    flavour = VT_NAMES[match.group(1)] if match else "other"
    count[flavour] = count.get(flavour, 0) + 1
    area[flavour] = area.get(flavour, 0.0) + area_um2(inst.getMaster())
cell_area = sum(area.values())
for flavour in sorted(count):
    note(f"{flavour:5s} {count[flavour]:7d} cells {area[flavour]:10.1f} um2")
unknown = [inst.getMaster().getName() for inst in cells if not VT_SUFFIX.search(inst.getMaster().getName())]
check(not unknown, f"threshold voltage known for every standard cell ({len(unknown)} not"
      f"{', e.g. ' + unknown[0] if unknown else ''})")
slvt_count = count.get("SLVT", 0) / len(cells) if cells else 1.0
slvt_area = area.get("SLVT", 0.0) / cell_area if cell_area else 1.0
check(slvt_count <= MAX_SLVT_SHARE,
      f"SLVT {count.get('SLVT', 0)} of {len(cells)} standard cells, {100 * slvt_count:.2f}% "
      f"(at most {100 * MAX_SLVT_SHARE:.0f}%)")
check(slvt_area <= MAX_SLVT_SHARE,
      f"SLVT {area.get('SLVT', 0.0):.1f} of {cell_area:.1f} um2 of standard cells, "
      f"{100 * slvt_area:.2f}% (at most {100 * MAX_SLVT_SHARE:.0f}%)")

finish()
