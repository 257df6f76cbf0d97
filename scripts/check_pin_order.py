import csv
import os
import re
import sys

from check_report import check, finish

TOLERANCE = 0.0005
NEIGHBOUR_EDGE = {"notch_vertical": "left", "notch_horizontal": "bottom", "bottom": "top"}
OPPOSITE = {"input": "output", "output": "input", "inout": "inout"}
PLACE_PIN = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location "
                       r"\[list \[expr \{([^}]*)\}\] \[expr \{([^}]*)\}\]\] -pin_size \{(\S+) (\S+)\}$")


def table_of(port):
    if port.startswith(("opnd_", "rrow_")):
        return "regfile"
    if port.startswith("rot_"):
        return "detect"
    return "chip"


def edge_of(port):
    if port.startswith("opnd_"):
        return "notch_vertical"
    if port.startswith("rrow_"):
        return "notch_horizontal"
    if port.startswith("rot_") or port in ("clk", "rst_n"):
        return "bottom"
    return "left"


def near(a, b):
    return abs(a - b) <= TOLERANCE


# pins and blockages of the abstract
if len(sys.argv) < 3:
    check(False, "usage: check_pin_order.py LEF TABLE.csv ...")
    finish()
lef_path, table_paths = sys.argv[1], sys.argv[2:]
if not os.path.isfile(lef_path):
    check(False, f"abstract {lef_path} exists")
    finish()
lef = {}
obstructions = []
pin = None
in_obs = False
with open(lef_path) as source:
    for line in source:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
        elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
            lef[pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            pin["layer"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((pin["layer"], *map(float, words[1:5])))
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT":
            obstructions.append((layer, *map(float, words[1:5])))
        elif in_obs and words[0] == "END":
            in_obs = False
signals = {name: pin for name, pin in lef.items() if pin.get("use") == "SIGNAL"}
check(len(signals) > 0, f"{lef_path} has signal pins ({len(signals)})")

# the L from the blockage of its lowest layer: the notch edges are the sides
# of the bands that stop short of the bounding box
bands = [rect[1:] for rect in obstructions if rect[0] == obstructions[0][0]] if obstructions else []
notch = None
if bands:
    left, bottom = min(b[0] for b in bands), min(b[1] for b in bands)
    right, top = max(b[2] for b in bands), max(b[3] for b in bands)
    short_x = [b[2] for b in bands if b[2] < right - TOLERANCE]
    short_y = [b[3] for b in bands if b[3] < top - TOLERANCE]
    if len(short_x) == 1 and len(short_y) == 1:
        notch = (short_x[0], short_y[0])
check(notch is not None, "notch found from the blockage of the L"
      + (f" (inside corner {notch[0]:.3f}, {notch[1]:.3f})" if notch else ""))
if notch is None:
    finish()


def lef_edge(x0, y0, x1, y1):
    if near(x0, left):
        return "left"
    if near(y0, bottom):
        return "bottom"
    if near(x1, notch[0]) and y0 >= notch[1] - TOLERANCE:
        return "notch_vertical"
    if near(y1, notch[1]) and x0 >= notch[0] - TOLERANCE:
        return "notch_horizontal"
    if near(x1, right):
        return "right"
    if near(y1, top):
        return "top"
    return None


# every table against the abstract
listed = {}
for path in table_paths:
    name = re.sub(r"\.csv$", "", os.path.basename(path)).rsplit("_", 1)[-1]
    if name not in ("regfile", "detect", "chip") or not os.path.isfile(path):
        check(False, f"{path} is a regfile, detect or chip table that exists")
        continue
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    neighbour = name != "chip"
    wrong = []
    for row in rows:
        port = row["port"]
        listed.setdefault(port, []).append(name)
        pin = signals.get(port)
        if pin is None or len(pin["rects"]) != 1:
            wrong.append(f"{port} is no single-rectangle pin of the abstract")
            continue
        layer, x0, y0, x1, y1 = pin["rects"][0]
        edge = lef_edge(x0, y0, x1, y1)
        vertical = edge in ("left", "right", "notch_vertical")
        along = (y0 + y1) / 2 if vertical else (x0 + x1) / 2
        start = {"notch_vertical": notch[1], "notch_horizontal": notch[0]}.get(
            edge, bottom if vertical else left)
        width, depth = (y1 - y0, x1 - x0) if vertical else (x1 - x0, y1 - y0)
        expected = {"direction": pin["direction"], "layer": layer, "edge": edge}
        for key, value in expected.items():
            if row[key] != value:
                wrong.append(f"{port} {key} {row[key]}, abstract {value}")
        for key, value in (("x_um", (x0 + x1) / 2), ("y_um", (y0 + y1) / 2), ("offset_um", along - start),
                           ("width_um", width), ("depth_um", depth)):
            if not near(float(row[key]), value):
                wrong.append(f"{port} {key} {row[key]}, abstract {value:.3f}")
        if table_of(port) != name or edge_of(port) != row["edge"]:
            wrong.append(f"{port} on {row['edge']} in the {name} table, "
                         f"belongs on {edge_of(port)} in the {table_of(port)} table")
        if neighbour and (row["neighbour_edge"] != NEIGHBOUR_EDGE.get(row["edge"])
                          or row["neighbour_direction"] != OPPOSITE.get(row["direction"])):
            wrong.append(f"{port} mirrored to {row['neighbour_direction']} on {row['neighbour_edge']}")
    check(rows and not wrong, f"{path}: {len(rows)} pins match the abstract"
          + (f" ({len(wrong)} do not, first: {wrong[0]})" if wrong else ""))

    # order along each edge
    unordered = []
    for edge in sorted({row["edge"] for row in rows}):
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: int(row["order"]))
        orders = [int(row["order"]) for row in on_edge]
        offsets = [float(row["offset_um"]) for row in on_edge]
        if orders != list(range(1, len(on_edge) + 1)) or any(b <= a for a, b in zip(offsets, offsets[1:])):
            unordered.append(edge)
    check(not unordered, f"{path}: order 1 to n rises with position along every edge"
          + (f" (not on {', '.join(unordered)})" if unordered else ""))

    # the neighbour's place_pin script, evaluated on a die with its lower-left at the origin
    if not neighbour:
        continue
    script = path[:-4] + ".tcl"
    if not os.path.isfile(script):
        check(False, f"{script} exists")
        continue
    die_top = 100.0
    values = {"$die_left": 0.0, "$die_bottom": 0.0, "$die_top": die_top, "$shift_x": 0.0, "$shift_y": 0.0}
    placed = []
    with open(script) as source:
        for line in source:
            match = PLACE_PIN.match(line.strip())
            if match:
                port, layer, x_text, y_text, size_x, size_y = match.groups()
                evaluated = []
                for text in (x_text, y_text):
                    for variable, value in values.items():
                        text = text.replace(variable, repr(value))
                    evaluated.append(eval(text, {"__builtins__": {}}))
                placed.append((port, layer, *evaluated, float(size_x), float(size_y)))
    mismatched = []
    if [entry[0] for entry in placed] != [row["port"] for row in rows]:
        mismatched.append("pins or their sequence differ from the table")
    for entry, row in zip(placed, rows):
        port, layer, x, y, size_x, size_y = entry
        offset, width, depth = float(row["offset_um"]), float(row["width_um"]), float(row["depth_um"])
        side = row["neighbour_edge"]
        want = {"left": (depth / 2, offset, depth, width), "bottom": (offset, depth / 2, width, depth),
                "top": (offset, die_top - depth / 2, width, depth)}.get(side)
        if layer != row["layer"] or want is None or not all(map(near, (x, y, size_x, size_y), want)):
            mismatched.append(f"{port} placed at {x:.3f}, {y:.3f} on {layer}")
    check(placed and not mismatched, f"{script}: {len(placed)} place_pin commands mirror the table"
          + (f" ({len(mismatched)} do not, first: {mismatched[0]})" if mismatched else ""))

# every signal pin in exactly one table
missing = sorted(set(signals) - set(listed))
repeated = sorted(port for port, names in listed.items() if len(names) > 1)
check(not missing and not repeated, f"every signal pin of the abstract listed once ({len(signals)} pins, "
      f"{len(missing)} missing, {len(repeated)} listed twice"
      + (f", e.g. {(missing + repeated)[0]}" if missing or repeated else "") + ")")
finish()
