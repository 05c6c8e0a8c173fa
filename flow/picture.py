# ==============================================================================
# picture.py : placement picture coloured by top-level unit
# ==============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

outlines, picture = sys.argv[1], sys.argv[2]

# Colours by the instance's top-level unit; unnamed logic stays grey.
units = [
    (r"^u_front0\.", 0xff4040),
    (r"^u_front1\.", 0x4080ff),
    (r"^u_back0\.", 0xffa000),
    (r"^u_back1\.", 0x00c0c0),
    (r"^u_kernel\.", 0xc000c0),
    (r"^u_(ring|settings|core_reset|ring_reset)\.", 0x40ff40),
    (r"^u_merge\.", 0xffff00),
    (r"^(TAP|PHY_)", 0x505050),
    (r"", 0x9a9a9a),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
unit_layers = [layout.layer(number, 0) for number in range(len(units))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
pin_layer = layout.layer(102, 0)

for line in open(outlines):
    kind, name, *corners = line.split()
    box = db.Box(*map(int, corners))
    if kind == "die":
        top.shapes(die_layer).insert(box)
    elif kind == "pin":
        top.shapes(pin_layer).insert(box.enlarged(300))
    elif kind == "macro":
        top.shapes(macro_layer).insert(box)
    else:
        for number, (pattern, colour) in enumerate(units):
            if re.search(pattern, name):
                top.shapes(unit_layers[number]).insert(box)
                break

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")


def show(layer, colour, dither):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer).layer
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


for number, (pattern, colour) in enumerate(units):
    show(unit_layers[number], colour, 0)
show(macro_layer, 0x8080ff, 1)
show(die_layer, 0xffffff, 1)
show(pin_layer, 0xff00ff, 0)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
