# ============================================================================
# layout_picture.py : draws the placed block, cells coloured by unit
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd cells=LIST -rd picture=PNG
import pya

# Units by instance prefix
units = [
    ("u_front0", 0x1f77b4), ("u_front1", 0x2ca02c),
    ("u_back0", 0x9ecae1), ("u_back1", 0xa1d99b),
    ("u_kernel", 0xff7f0e), ("u_merge", 0xd62728),
    ("u_ring", 0x9467bd), ("u_settings", 0x8c564b),
    ("", 0xb0b0b0),
]
macro_colour = 0x404040

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kindula_ddc")
layers = {prefix: layout.layer(index + 1, 0) for index, (prefix, _) in enumerate(units)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return pya.DBox(x0, y0, x1, y1)


for line in open(cells):
    words = line.split()
    if words[0] == "die":
        top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in [
            (float(words[1]), float(words[2])), (float(words[3]), float(words[2])),
            (float(words[3]), float(words[4])), (float(words[1]), float(words[4])),
            (float(words[1]), float(words[2]))]], 0.3))
    elif words[0] == "macro":
        top.shapes(macro_layer).insert(box(words[2:6]))
    else:
        name = words[1].lstrip("\\")
        prefix = next(prefix for prefix, _ in units if name.startswith(prefix))
        top.shapes(layers[prefix]).insert(box(words[2:6]))

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
for prefix, colour in units:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[prefix]).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, colour, pattern in [("100/0@1", macro_colour, 0), ("101/0@1", 0x000000, 0)]:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
