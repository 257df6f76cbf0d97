"""The router's design rule check around the patched nets of a spliced
database: writes each violation between a patched net and another net, one a
line, as
'rule layer x1 y1 x2 y2 net net...' in database units, after a first line
'units N' (database units a micron), and exits 0.

Usage: openroad -python -exit eco/drc_check.py DB NETS REPORT_DIR OUT
"""
import os
import re
import sys

import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

db_path, nets_path, report_dir, out_path = sys.argv[1:5]
threads = os.environ.get("THREADS", "1")
free = {line.strip() for line in open(nets_path) if line.strip()}

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(db_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# the check splits a window into worker tiles that start at the window's
# corner, and a violation across a tile's edge can go unseen; so every window
# is checked three times, grown by a different margin around the patched
# nets' wires, and a violation found in any pass counts
MARGINS_UM = (1.0, 1.7, 2.9)

shapes_by_net = {}
for name in sorted(free):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"drc_check: net {name} is missing")
    wire = net.getWire()
    # a via's shape has no box of its own here: it counts by its point
    corners = []
    for shape in wires.wire_shapes(wire) if wire is not None else []:
        if shape.isVia():
            x, y = shape.getViaXY()
            corners += [(x, y), (x, y)]
        else:
            corners += [(shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax())]
    if corners:
        shapes_by_net[name] = [min(x for x, _ in corners), min(y for _, y in corners),
                               max(x for x, _ in corners), max(y for _, y in corners)]
if not shapes_by_net:
    sys.exit("drc_check: no patched net has a wire")


def windows(margin):
    """One window a cluster of patched nets whose boxes, grown by margin,
    overlap."""
    boxes = [[b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin] for b in shapes_by_net.values()]
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i], boxes[j]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    return sorted(boxes)


design.evalTclString(f"set_thread_count {threads}")
os.makedirs(report_dir, exist_ok=True)
pattern = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                     r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
found = []
checked = 0
for pass_index, margin_um in enumerate(MARGINS_UM):
    for index, box in enumerate(windows(round(margin_um * units))):
        name = f"pass{pass_index}_window{index}"
        report = os.path.join(report_dir, f"{name}.rpt")
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report} "
                             f"-marker_name patch_{name}")
        if not os.path.exists(report):
            sys.exit(f"drc_check: the check wrote no report for {name}")
        checked += 1
        text = open(report).read()
        entries = pattern.findall(text)
        if len(entries) != text.count("violation type:"):
            sys.exit(f"drc_check: {report} has entries that were not parsed")
        for rule, sources, x1, y1, x2, y2, layer in entries:
            nets = sorted({s[4:].replace("\\", "") for s in sources.split() if s.startswith("net:")})
            # a violation between a patched net and another net; one within
            # a patched net alone is in the router's own count
            if not free.intersection(nets) or len(nets) < 2:
                continue
            coords = [round(float(v) * units) for v in (x1, y1, x2, y2)]
            found.append(" ".join([rule.replace(" ", "_"), layer] + [str(c) for c in coords] + nets))
found = sorted(set(found))
with open(out_path, "w") as out:
    out.write(f"units {units}\n")
    out.writelines(line + "\n" for line in found)
print(f"drc_check: {checked} windows in {len(MARGINS_UM)} passes, {len(found)} violations between a patched net and another")
