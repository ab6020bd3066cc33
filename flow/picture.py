import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# LAYERS BY KIND
colours = {"die": 0x000000, "pad": 0x8c8c8c, "macro": 0x4a78c2, "register": 0xd2452c, "logic": 0x3c9a46}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colours, 1)}

with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        if kind not in layers:
            continue
        shapes = top.shapes(layers[kind])
        box = db.Box(*map(int, corners))
        if kind == "die":
            shapes.insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                   db.Point(box.right, box.top), db.Point(box.left, box.top),
                                   db.Point(box.left, box.bottom)], 2000))
        else:
            shapes.insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()
for number, kind in enumerate(colours, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1100, 1500)
