# ============================================================================
# route_picture.py : picture of the routed GDS, metal layers only
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]

# M2 to M7 signal metals and the M8, M9 straps, from the kit's layer map
METALS = {
    "M2": (20, 0x3f7fd0), "M3": (30, 0x4caf50), "M4": (40, 0xe08a2c),
    "M5": (50, 0xc0392b), "M6": (60, 0x8e3fa8), "M7": (70, 0x16a085),
    "M8": (80, 0x7f8c8d), "M9": (90, 0x2c3e50),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.clear_layers()
for name, (number, colour) in METALS.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 1170)
