# ==============================================================================
# layout_picture.py  Routed GDS drawn to a PNG by KLayout
# ==============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=G -rd lyp=L -rd png=P

import pya

WIDTH  = 1400
HEIGHT = 950

# Routing and grid metal only; the cells' own layers would hide the wiring
SHOWN = {"M2": 0x3060c0, "M3": 0xc03030, "M4": 0x30a040, "M5": 0xe09020, "M6": 0x8040b0, "M7": 0x202020,
         "M8": 0x909090, "M9": 0xb0b0b0}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)

for layer in view.each_layer():
    words = (layer.name or "").split()
    layer.visible = len(words) == 5 and words[3] in SHOWN and words[4] == "drawing"
    if layer.visible:
        layer.fill_color = SHOWN[words[3]]
        layer.frame_color = SHOWN[words[3]]
        layer.dither_pattern = 5

view.zoom_fit()
view.save_image(png, WIDTH, HEIGHT)
print(f"layout_picture: {png}")
