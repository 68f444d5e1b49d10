# ============================================================================
# place_picture.py : layout picture of a placed design
# ============================================================================

import pya

STYLES = {
    "die":     (0x202020, 0x808080, 1),
    "ingress": (0x3f7fd0, 0x3f7fd0, 0),
    "bank":    (0x4caf50, 0x4caf50, 0),
    "egress":  (0xe08a2c, 0xe08a2c, 0),
    "other":   (0x9e9e9e, 0x9e9e9e, 0),
    "macro":   (0x8e3fa8, 0xd0a0e0, 0),
    "strap":   (0xb0b0b0, 0xb0b0b0, 1),
    "pin":     (0xe53935, 0xe53935, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ccr")
layers = {}
for number, kind in enumerate(STYLES, start=1):
    layers[kind] = layout.layer(pya.LayerInfo(number, 0, kind))

with open(shapes) as file:
    for line in file:
        kind, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# Layers are drawn in order, so the straps and pins lie over the cells.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (fill, frame, pattern)) in enumerate(STYLES.items(), start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 1100)
