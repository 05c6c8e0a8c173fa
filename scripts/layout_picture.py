# ============================================================================
# layout_picture.py : draws the placed block, cells coloured by unit
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd cells=LIST -rd picture=PNG
import pya

# Colours by unit
beam_units = [
    ("aligner", "u_aligner", 0x08306B, 0x00441B),
    ("edge FIR", "u_fir", 0x3A7BD5, 0x2CA02C),
    ("offset loop", "u_loop", 0x17BECF, 0xBCBD22),
    ("line buffer", "u_line_buffer", 0x9ECAE1, 0xA1D99B),
    ("comparator, packer", "u_comparator u_packer u_record_fifo", 0x54278F, 0x006D5B),
]
shared_units = [
    ("kernel table", "u_kernel", 0xFF7F0E),
    ("record merge", "u_merge", 0xD62728),
    ("register ring", "u_ring", 0xE377C2),
    ("settings", "u_settings", 0x8C564B),
    ("reset synchronizers", "u_core_reset u_ring_reset", 0xFFD92F),
    ("clock trees", "clock", 0x808080),
    ("no unit", "none", 0xD4D4D4),
]
macro_colour = 0x303030

groups = []
unit_group = {}
for title, names, beam0, beam1 in beam_units:
    for beam, colour in ((0, beam0), (1, beam1)):
        groups.append((f"{title}", colour))
        for name in names.split():
            unit_group[f"u_front{beam}.{name}"] = len(groups) - 1
            unit_group[f"u_back{beam}.{name}"] = len(groups) - 1
# Registers directly in a beam's front end are its pixel delay and settings
# registers, drawn with its FIR.
unit_group["u_front0"] = unit_group["u_front0.u_fir"]
unit_group["u_front1"] = unit_group["u_front1.u_fir"]
for title, names, colour in shared_units:
    groups.append((title, colour))
    for name in names.split():
        unit_group[name] = len(groups) - 1

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kindula_ddc")
layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return pya.DBox(x0, y0, x1, y1)


die = None
for line in open(cells):
    words = line.split()
    if words[0] == "die":
        die = box(words[1:5])
        top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in [
            (die.left, die.bottom), (die.right, die.bottom), (die.right, die.top),
            (die.left, die.top), (die.left, die.bottom)]], 0.3))
    elif words[0] == "macro":
        top.shapes(macro_layer).insert(box(words[2:6]))
    else:
        # A clock gate directly under a beam (u_front0.u_settings_gate) takes
        # the beam's colour.
        unit = words[6]
        while unit not in unit_group and "." in unit:
            unit = unit.rsplit(".", 1)[0]
        top.shapes(layers[unit_group[unit]]).insert(box(words[2:6]))

# Legend under the die
# Text is drawn as polygons so that it scales with the picture.
font = pya.TextGenerator.default_generator()
text_size = 2.8


def label(text, x, y):
    region = font.text(text, layout.dbu, text_size)
    top.shapes(text_layer).insert(region.moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu))))


def swatch(layer, x, y):
    top.shapes(layer).insert(pya.DBox(x, y, x + 3.0, y + 2.2))


column_width = (die.width() - 2.0) / 4.0
row_height = 3.6
top_row = die.bottom - 6.0
label("beam 0", die.left + 1.0, top_row)
label("beam 1", die.left + 1.0 + column_width, top_row)
label("shared", die.left + 1.0 + 2 * column_width, top_row)
for index, (title, _, _, _) in enumerate(beam_units):
    y = top_row - (index + 1) * row_height
    for beam in (0, 1):
        x = die.left + 1.0 + beam * column_width
        swatch(layers[2 * index + beam], x, y)
        label(title, x + 4.0, y)
shared_legend = [(title, layers[2 * len(beam_units) + index]) for index, (title, _, _) in enumerate(shared_units)]
shared_legend.append(("SRAM macros", macro_layer))
for index, (title, layer) in enumerate(shared_legend):
    column, row = (2, index) if index < len(beam_units) else (3, index - len(beam_units))
    x = die.left + 1.0 + column * column_width
    y = top_row - (row + 1) * row_height
    swatch(layer, x, y)
    label(title, x + 4.0, y)

# Picture
view = pya.LayoutView()
view.show_layout(layout, False)
styles = [(f"{index + 1}/0@1", colour) for index, (_, colour) in enumerate(groups)]
styles += [("100/0@1", macro_colour), ("101/0@1", 0x000000), ("102/0@1", 0x000000)]
for source, colour in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
extent = top.dbbox()
width = 800
view.save_image(picture, width, round(width * extent.height() / extent.width()) + 10)
