#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="write a copy of a GDS with one change")
parser.add_argument("change", choices=["move-cell", "add-wire"])
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--cell", default="SDFH", help="first placed cell whose name starts with this")
parser.add_argument("--step", type=float, default=0.216, help="move to the right, um")
parser.add_argument("--layer", default="30/0", help="layer/datatype of the added wire")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()

if arguments.change == "move-cell":
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(arguments.cell):
            break
    else:
        raise SystemExit(f"no placed cell named {arguments.cell}* in {arguments.source}")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(arguments.step, 0.0))
    print(f"moved {name} from {before} to {instance.dcplx_trans}")
else:
    # a short wire at the die's lower left, away from the placed rows
    layer, datatype = (int(number) for number in arguments.layer.split("/"))
    wire = db.DBox(0.5, 0.5, 0.5 + 2.0, 0.5 + 0.072)
    top.shapes(layout.layer(layer, datatype)).insert(wire)
    print(f"added {wire} on {layer}/{datatype}")

layout.write(arguments.copy)
