# ==============================================================================
# layout_image.py  Placement density and macros drawn to a PNG by KLayout
# ==============================================================================

# Run as: klayout -zz -r scripts/layout_image.py -rd def=D -rd lefs=A,B -rd png=P

import pya

BIN = 5.0                    # um, side of a density bin
SHADES = [(0.20, 0xdce6f5), (0.35, 0xa9c1e8), (0.50, 0x5b86cf), (0.65, 0xf0a040), (9.99, 0xd02020)]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [path for path in lefs.split(",") if path]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("ghost-cells-visible", "false")):
    view.set_config(key, value)

cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
unit = layout.dbu

# Standard-cell area per bin, by cell centre; macros get a layer of their own.
macros = layout.layer(pya.LayerInfo(98, 0, "MACRO"))
area = {}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if "_ASAP7_75t_" not in name and not name.startswith("fake"):
        continue
    cell_box = layout.cell(inst.cell_index).bbox()
    for trans in inst.cell_inst.each_trans():
        box = cell_box.transformed(trans)
        if name.startswith("fake"):
            top.shapes(macros).insert(box)
            continue
        key = (int(box.center().x * unit // BIN), int(box.center().y * unit // BIN))
        area[key] = area.get(key, 0.0) + box.width() * box.height() * unit * unit

shade_layers = [layout.layer(pya.LayerInfo(100 + index, 0, f"DENSITY{index}")) for index in range(len(SHADES))]
for (x, y), cells in area.items():
    fraction = cells / (BIN * BIN)
    index = next((index for index, (limit, _) in enumerate(SHADES) if fraction <= limit), len(SHADES) - 1)
    box = pya.DBox(x * BIN, y * BIN, (x + 1) * BIN, (y + 1) * BIN)
    top.shapes(shade_layers[index]).insert(box)

# The die outline, an L, is taken from the DEF's DIEAREA.
die = layout.layer(pya.LayerInfo(99, 0, "DIE"))
text = open(globals()["def"]).read()
units = float(text.split("UNITS DISTANCE MICRONS")[1].split(";")[0])
numbers = [float(value) / units for value in text.split("DIEAREA")[1].split(";")[0].replace("(", " ").replace(")", " ").split()]
points = [pya.DPoint(numbers[index], numbers[index + 1]) for index in range(0, len(numbers), 2)]
top.shapes(die).insert(pya.DPath(points + points[:1], 0.6))
view.add_missing_layers()

colours = {"MACRO": 0x707070, "M4.PIN": 0x000000, "M5.PIN": 0x000000, "DIE": 0x000000}
colours.update({f"DENSITY{index}": colour for index, (_, colour) in enumerate(SHADES)})
for properties in view.each_layer():
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "DIE" else 0
        properties.width = 2 if name == "DIE" else 0

view.zoom_fit()
view.save_image(png, 1400, 1320)
