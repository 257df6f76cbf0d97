#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_report import check, failures, finish, note

# cells that KLayout's DEF reader makes for vias; every other child of the
# top cell is a placed cell (logic, spares, taps, fill, macros)
VIA_PREFIX = "VIA_"
EXAMPLES = 5
WINDOWS_MAX = 10000
TILE = 40.0

def read_layer_names(kit):
    names = {}
    with open(os.path.join(kit, "KLayout", "asap7.lyt")) as technology:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()):
            names[(int(layer), int(datatype))] = name
    properties = ElementTree.parse(os.path.join(kit, "KLayout", "asap7.lyp")).getroot()
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if source and name:
            names[(int(source[1]), int(source[2]))] = name
    return names


def signal_layer(name, top_metal):
    match = re.match(r"([MV])(\d+)\b", name)
    if not match:
        return False
    level = int(match[2])
    return 1 <= level <= top_metal if match[1] == "M" else 1 <= level < top_metal


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ("box", box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    if shape.is_text():
        return ("text", shape.text_string, str(shape.text_trans))
    raise ValueError(f"shape type {shape.type()} is not compared")


def key_box(key):
    if key[0] == "box":
        return db.Box(*key[1:])
    if key[0] == "path":
        return db.Path.from_s(key[1]).bbox()
    return db.Polygon.from_s(key[1]).bbox()


def placements(instance):
    if instance.is_regular_array():
        if instance.is_complex():
            return ["complex " + str(trans) for trans in instance.cell_inst.each_cplx_trans()]
        return [str(trans) for trans in instance.cell_inst.each_trans()]
    if instance.is_complex():
        return ["complex " + str(instance.cplx_trans)]
    return [str(instance.trans)]


def transform(placement):
    if placement.startswith("complex "):
        return db.ICplxTrans.from_s(placement[8:])
    return db.ICplxTrans(db.Trans.from_s(placement))


def placement_text(placement, dbu):
    trans = transform(placement)
    mirror = " mirrored" if trans.is_mirror() else ""
    return f"{trans.angle:g} deg{mirror} at ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) um"


class Release:
    # content ids are shared by both releases, so that equal cells get equal
    # ids whatever their names and cell indexes
    content_ids = {}
    summaries = {}

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.layers = {index: (info.layer, info.datatype)
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.contents = {}

        # top cell's own shapes
        self.shapes = {}
        for index, layer in self.layers.items():
            shapes = self.top.shapes(index)
            if not shapes.is_empty():
                self.shapes[layer] = collections.Counter(map(shape_key, shapes.each()))

        # instances: vias by content, placed cells by name
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        via_ids = {}
        self.vias = collections.Counter()
        self.placed = collections.Counter()
        self.placed_cells = {}
        for instance in self.top.each_inst():
            cell_index = instance.cell_index
            name = names[cell_index]
            if name.startswith(VIA_PREFIX):
                if cell_index not in via_ids:
                    via_ids[cell_index] = self.content_id(cell_index)
                if instance.is_regular_array() or instance.is_complex():
                    self.vias.update((via_ids[cell_index], placement) for placement in placements(instance))
                else:
                    self.vias[(via_ids[cell_index], str(instance.trans))] += 1
            else:
                self.placed_cells[name] = cell_index
                if instance.is_regular_array() or instance.is_complex():
                    self.placed.update((name, placement) for placement in placements(instance))
                else:
                    self.placed[(name, str(instance.trans))] += 1
        self.via_counts = collections.Counter()
        for (content, _), count in self.vias.items():
            self.via_counts[content] += count
        self.cell_counts = collections.Counter()
        for (name, _), count in self.placed.items():
            self.cell_counts[name] += count
        self.cell_layers = {name: set(self.summaries[self.content_id(index)])
                            for name, index in self.placed_cells.items()}

    def content_id(self, cell_index):
        if cell_index in self.contents:
            return self.contents[cell_index]
        cell = self.layout.cell(cell_index)
        own = []
        for index, layer in self.layers.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                own.append((layer, tuple(sorted(map(shape_key, shapes.each())))))
        children = []
        for instance in cell.each_inst():
            child = self.content_id(instance.cell_index)
            children.extend((child, placement) for placement in placements(instance))
        content = (tuple(sorted(own)), tuple(sorted(children)))
        identifier = self.content_ids.setdefault(content, len(self.content_ids))
        if identifier not in self.summaries:
            self.summaries[identifier] = self.summary(cell)
        self.contents[cell_index] = identifier
        return identifier

    def summary(self, cell):
        # shapes, texts and extent on each layer, child cells included
        result = {}
        for index, layer in self.layers.items():
            box = cell.bbox(index)
            if box.empty():
                continue
            shapes = texts = 0
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                texts += iterator.shape().is_text()
                iterator.next()
            if shapes:
                result[layer] = (shapes, texts, box)
        return result

    def layers_used(self):
        layers = set(self.shapes)
        for content in self.via_counts:
            layers |= set(self.summaries[content])
        return layers

    def shape_count(self, layer):
        count = sum(self.shapes.get(layer, {}).values())
        for content, instances in self.via_counts.items():
            count += instances * self.summaries[content].get(layer, (0,))[0]
        for name, instances in self.cell_counts.items():
            count += instances * self.summaries[self.content_id(self.placed_cells[name])].get(layer, (0,))[0]
        return count

    def wiring(self, layer, windows=None):
        index = self.layout.find_layer(*layer)
        if index is None:
            index = self.layout.insert_layer(db.LayerInfo(*layer))
        if windows is None:
            iterator = self.top.begin_shapes_rec(index)
        else:
            iterator = db.RecursiveShapeIterator(self.layout, self.top, index, windows, False)
        iterator.unselect_cells(list(self.placed_cells.values()))
        return iterator


def xor_area(old, new, layer, windows=None):
    if windows is not None:
        windows.merge()
        xor = db.Region(old.wiring(layer, windows)) ^ db.Region(new.wiring(layer, windows))
        return xor.area() * old.dbu * old.dbu
    processor = db.TilingProcessor()
    processor.input("old", old.wiring(layer))
    processor.input("new", new.wiring(layer))
    xor = db.Region()
    processor.output("xor", xor)
    processor.dbu = old.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = len(os.sched_getaffinity(0))
    processor.queue("_output(xor, old ^ new)")
    processor.execute("mask comparison")
    return xor.area() * old.dbu * old.dbu


def differences(old, new):
    if old == new:
        return collections.Counter(), collections.Counter()
    return old - new, new - old


def compare_layer(layer, old, new, via_changes, placed_changes, changed_cells):
    old_shapes = old.shapes.get(layer, collections.Counter())
    new_shapes = new.shapes.get(layer, collections.Counter())
    differing = texts = 0
    shape_changes = []
    for only in differences(old_shapes, new_shapes):
        for key, count in only.items():
            differing += count
            if key[0] == "text":
                texts += count
            else:
                shape_changes.append(key)
    via_boxes = []
    for content, placements_changed in via_changes.items():
        shapes, via_texts, box = Release.summaries[content].get(layer, (0, 0, None))
        if shapes:
            count = sum(placements_changed.values())
            differing += count * shapes
            texts += count * via_texts
            if shapes > via_texts:
                via_boxes.append((box, placements_changed))

    # Equal shape lists give equal masks. Where they differ, the masks are
    # compared by XOR over the shapes that touch the differing ones, which
    # gives the same result as an XOR of the whole layer. Past a few thousand
    # differences that search is slower than a tiled XOR of the whole layer.
    area = 0.0
    changes = len(shape_changes) + sum(len(placements_changed) for _, placements_changed in via_boxes)
    if 0 < changes <= WINDOWS_MAX:
        windows = db.Region()
        for key in shape_changes:
            windows.insert(key_box(key).enlarged(1, 1))
        for box, placements_changed in via_boxes:
            for placement in placements_changed:
                windows.insert(box.transformed(transform(placement)).enlarged(1, 1))
        area = xor_area(old, new, layer, windows)
    elif changes:
        area = xor_area(old, new, layer)

    cells = 0
    for release, only in zip((old, new), placed_changes):
        for (name, _), count in only.items():
            if layer in release.cell_layers[name]:
                cells += count
    cells += sum(1 for name in changed_cells
                 if layer in old.cell_layers[name] or layer in new.cell_layers[name])
    changed = area > 0 or texts > 0 or cells > 0
    return {
        "shapes_old": old.shape_count(layer),
        "shapes_new": new.shape_count(layer),
        "routing_differing": differing,
        "xor_area_um2": f"{area:.6f}",
        "cells_differing": cells,
        "status": "changed" if changed else "unchanged",
    }


parser = argparse.ArgumentParser(description="compare two GDS of the block layer by layer")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--table", help="CSV table of the layers")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--top-metal", type=int, default=7, help="highest metal that a metal-only change may touch")
arguments = parser.parse_args()

for path in (arguments.old, arguments.new):
    if not os.path.isfile(path):
        check(False, f"GDS {path} exists")
        finish()
layer_names = read_layer_names(arguments.kit)

old = Release(arguments.old)
new = Release(arguments.new)
check(old.dbu == new.dbu, f"database units equal ({old.dbu:g} and {new.dbu:g} um)")
check(old.top.name == new.top.name, f"top cells equal ({old.top.name} and {new.top.name})")
if failures:
    finish()

# placed cells: the same cells, places and orientations, and the same layouts
only_old, only_new = differences(old.placed, new.placed)
moved = sum(only_old.values()) + sum(only_new.values())
check(moved == 0, f"placed cells unchanged ({sum(old.placed.values())} in OLD, {sum(new.placed.values())} in NEW, "
      f"{sum(only_old.values())} only in OLD, {sum(only_new.values())} only in NEW)")
for label, only, release in (("OLD", only_old, old), ("NEW", only_new, new)):
    for name, placement in sorted(only)[:EXAMPLES]:
        note(f"only in {label}: {name} {placement_text(placement, release.dbu)}")
shared_cells = sorted(set(old.placed_cells) & set(new.placed_cells))
changed_cells = [name for name in shared_cells
                 if old.content_id(old.placed_cells[name]) != new.content_id(new.placed_cells[name])]
check(not changed_cells, f"cell layouts unchanged ({len(shared_cells)} cells in both, {len(changed_cells)} differ"
      + (": " + " ".join(changed_cells[:EXAMPLES]) if changed_cells else "") + ")")

# layers
via_changes = collections.defaultdict(collections.Counter)
for only in differences(old.vias, new.vias):
    for (content, placement), count in only.items():
        via_changes[content][placement] += count
layers = old.layers_used() | new.layers_used()
for release in (old, new):
    for cell_layers in release.cell_layers.values():
        layers |= cell_layers
rows = []
for layer in sorted(layers):
    name = layer_names.get(layer, "unnamed")
    row = {"layer": f"{layer[0]}/{layer[1]}", "name": name,
           "class": "metal" if signal_layer(name, arguments.top_metal) else "frozen"}
    row.update(compare_layer(layer, old, new, via_changes, (only_old, only_new), changed_cells))
    rows.append(row)

columns = list(rows[0]) if rows else ["layer"]
widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
print("  ".join(column.ljust(widths[column]) for column in columns))
for row in rows:
    print("  ".join(str(row[column]).ljust(widths[column]) for column in columns))
if arguments.table:
    with open(arguments.table, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    note(f"table written to {arguments.table}")

changed = [row for row in rows if row["status"] == "changed"]
frozen = [row for row in changed if row["class"] == "frozen"]
check(not frozen, "no layer changed outside metal and via up to "
      f"M{arguments.top_metal}" + (": " + ", ".join(f"{row['name']} ({row['layer']})" for row in frozen) if frozen else ""))
note("changed layers: " + (", ".join(f"{row['name']} ({row['layer']})" for row in changed) if changed else "none"))
finish()
