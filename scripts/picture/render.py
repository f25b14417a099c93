# ---------------------------------------------------------------------------
# render.py    layout picture coloured by unit
# ---------------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

colours = {
    "macro":           0x9a9a9a,
    "u_front_end":     0xe6194b,
    "u_track_loop":    0xf58231,
    "lane0":           0x3cb44b,
    "lane1":           0x4363d8,
    "lane2":           0x911eb4,
    "lane3":           0x42d4f4,
    "u_framer":        0xffe119,
    "u_register_core": 0xf032e6,
    "u_axi_slave":     0xf032e6,
    "u_frame_control": 0xbfef45,
    "other":           0x606060,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tcc")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)
outline = layout.layer(100, 0)

with open(boxes_file) as handle:
    for line in handle:
        unit, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers[-4:])
        box = db.Box(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(outline).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                db.Point(x0, y1), db.Point(x0, y0)], 2000))
        else:
            top.shapes(layers.get(unit, layers["other"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
for unit, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % (list(colours).index(unit) + 1)
    props.fill_color = colours[unit]
    props.frame_color = colours[unit]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0@1"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 600)
