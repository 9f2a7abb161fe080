# ----------------------------------------------------------------------
# render_layout.py    KLayout picture of placed outlines
# ----------------------------------------------------------------------

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for kind in ("die", "blockage", "macro", "cell", "pin"):
    layers[kind] = layout.layer(len(layers) + 1, 0)

with open(boxes_file) as boxes:
    for line in boxes:
        kind, x_low, y_low, x_high, y_high = line.split()
        box = pya.Box(int(x_low), int(y_low), int(x_high), int(y_high))
        # Pins are too small to see, so they are drawn enlarged
        if kind == "pin":
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "blockage": 0xffa500, "macro": 0x3050c0,
           "cell": 0xb8b8b8, "pin": 0xd02020}
for kind in layers:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = list(layers).index(kind) + 1
    properties.source_datatype = 0
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = {"die": 1, "blockage": 9}.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1000 * top.bbox().height() // max(top.bbox().width(), 1))
