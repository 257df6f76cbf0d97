import os

import klayout.db as db
import klayout.lay as lay

colours = {
    "u_param_unit": 0xd95f02, "u_lane_math": 0x1b9e77, "u_read_path": 0x7570b3,
    "u_r_output": 0xe7298a, "u_lane_ctrl": 0x66a61e, "u_pass_queue": 0xe6ab02,
    "u_input": 0xa6761d, "u_param_fifo": 0x1f78b4, "u_slot": 0xb2df8a,
    "u_matrix": 0xfb9a99, "u_pivot": 0xfb9a99, "u_param": 0xfb9a99,
    "macro": 0x555555, "pin": 0x000000, "other": 0xbbbbbb, "spare": 0x000000, "patched": 0xff0000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("qrd")
layers = {}
for line in open(os.environ["LAYOUT_DUMP"]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "die":
        points = [db.DPoint(*map(float, point.split())) for point in fields[1:]]
        index = layers.setdefault("die", layout.layer(db.LayerInfo(len(layers) + 1, 0)))
        top.shapes(index).insert(db.DPolygon(points))
        continue
    name = fields[0] if fields[0] in colours else "u_control"
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0))
    index = layers[name]
    top.shapes(index).insert(db.DBox(*map(float, fields[1:5])))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, index in layers.items():
    props = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    colour = colours.get(name, 0x8c564b)
    props.fill_color = colour
    props.frame_color = 0x000000 if name in ("die", "macro") else colour
    props.dither_pattern = 1 if name in ("die", "spare") else 0
    props.width = 2 if name in ("die", "spare") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 1600, 820)
print("wrote", os.environ["LAYOUT_PNG"])
