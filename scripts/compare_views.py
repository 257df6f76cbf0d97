#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
import traceback

import check_report
from check_report import check, finish, note

SHOWN = 100

# the pin-order scripts name the database that they were written from in
# their first line, which differs between releases by construction
SOURCE_LINE = re.compile(rb"^(# .* from )\S+(, written by .*)$")

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("files", nargs="+")
parser.add_argument("--used")
parser.add_argument("--report")
options = parser.parse_args()

lines = [f"release 1.1: {options.old}", f"release 1.2: {options.new}"]


def report(condition, message):
    check(condition, message)
    lines.append(("ok    " if condition else "FAIL  ") + message)


def remark(message):
    note(message)
    lines.append("note  " + message)


def shown(line):
    text = line.decode(errors="replace").rstrip("\r\n")
    return repr(text if len(text) <= SHOWN else text[:SHOWN] + "...")


def first_difference(old, new):
    for number, (left, right) in enumerate(zip(old, new), 1):
        if left != right:
            return f"line {number}: {shown(left)} in 1.1, {shown(right)} in 1.2"
    if len(old) > len(new):
        return f"line {1 + len(new)}: {shown(old[len(new)])} in 1.1, end of file in 1.2"
    if len(new) > len(old):
        return f"line {1 + len(old)}: end of file in 1.1, {shown(new[len(old)])} in 1.2"
    return None


def masked(line):
    return SOURCE_LINE.sub(rb"\1<database>\2", line)


def compare_text(name, old, new):
    old_lines = old.splitlines(keepends=True)
    new_lines = new.splitlines(keepends=True)
    if old == new:
        report(True, f"{name}: equal")
        return
    if name.endswith(".tcl") and old_lines and new_lines:
        if masked(old_lines[0]) == masked(new_lines[0]) and old_lines[1:] == new_lines[1:]:
            report(True, f"{name}: equal apart from the database named in line 1")
            return
    report(False, f"{name}: differs at {first_difference(old_lines, new_lines)}")


def read_used(path):
    with open(path, newline="") as listing:
        reader = csv.DictReader(listing, delimiter="\t")
        if reader.fieldnames is None or "cell" not in reader.fieldnames:
            raise ValueError(f"{path} has no column named cell")
        return {row["cell"].strip() for row in reader if (row["cell"] or "").strip()}


def read_rows(data):
    text = data.decode().splitlines(keepends=True)
    rows = list(csv.reader(text))
    if not rows or "cell" not in rows[0]:
        raise ValueError("no header with a column named cell")
    column = rows[0].index("cell")
    return text[0], [(row[column], line.encode()) for row, line in zip(rows[1:], text[1:])]


def compare_spares(name, old, new, used):
    old_header, old_rows = read_rows(old)
    new_header, new_rows = read_rows(new)
    if old_header != new_header:
        report(False, f"{name}: differs at line 1: {shown(old_header.encode())} in 1.1, "
               f"{shown(new_header.encode())} in 1.2")
        return
    old_cells = [cell for cell, line in old_rows]
    new_cells = [cell for cell, line in new_rows]
    for release, cells in (("1.1", old_cells), ("1.2", new_cells)):
        repeated = sorted(cell for cell, count in collections.Counter(cells).items() if count > 1)
        if repeated:
            report(False, f"{name}: release {release} lists {repeated[0]} more than once")
            return

    # the rows of unused cells, in order
    old_kept = [(cell, line) for cell, line in old_rows if cell not in used]
    new_kept = [(cell, line) for cell, line in new_rows if cell not in used]
    difference = None
    for release, kept, other in (("1.1", old_kept, new_cells), ("1.2", new_kept, old_cells)):
        alone = [cell for cell, line in kept if cell not in other]
        if alone and difference is None:
            difference = f"differs, {len(alone)} unused rows in {release} alone, first {alone[0]}"
    for (old_cell, old_line), (new_cell, new_line) in zip(old_kept, new_kept):
        if old_line != new_line and difference is None:
            difference = f"differs at the row of {old_cell}: {shown(old_line)} in 1.1, {shown(new_line)} in 1.2"
    if difference:
        report(False, f"{name}: {difference}")
    else:
        report(True, f"{name}: equal in the {len(old_kept)} rows of unused cells")

    if not used:
        return
    missing = sorted(used - set(old_cells))
    report(not missing, f"{name}: every used cell is a spare of release 1.1 ({len(missing)} not"
           f"{', e.g. ' + missing[0] if missing else ''})")
    old_by_cell = dict(old_rows)
    new_by_cell = dict(new_rows)
    changed = sorted(cell for cell in used if old_by_cell.get(cell) != new_by_cell.get(cell))
    remark(f"{name}: used cells left out: {len(used)} ({', '.join(sorted(used))}), "
           f"{len(changed)} of their rows changed{': ' + ', '.join(changed) if changed else ''}")


def write_report():
    if options.report:
        lines.append(f"{len(check_report.passes)} passed, {len(check_report.failures)} failed")
        with open(options.report, "w") as output:
            output.write("\n".join(lines) + "\n")


# a crash fails the comparison and still leaves its report
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    report(False, f"comparison ran to its end ({kind.__name__}: {value})")
    write_report()
    finish()


sys.excepthook = crashed
if options.report and os.path.exists(options.report):
    os.remove(options.report)

used = set()
if options.used:
    try:
        used = read_used(options.used)
        remark(f"used cells from {options.used}: {len(used)}")
    except (OSError, ValueError) as error:
        report(False, f"list of used cells read ({error})")

for name in options.files:
    paths = [os.path.join(folder, name) for folder in (options.old, options.new)]
    absent = [path for path in paths if not os.path.isfile(path)]
    if absent:
        report(False, f"{name}: differs, {' and '.join(absent)} missing")
        continue
    with open(paths[0], "rb") as old_file, open(paths[1], "rb") as new_file:
        old, new = old_file.read(), new_file.read()
    try:
        if name.endswith("_spares.csv"):
            compare_spares(name, old, new, used)
        else:
            compare_text(name, old, new)
    except (UnicodeDecodeError, ValueError) as error:
        report(False, f"{name}: not compared ({error})")

write_report()
finish()
