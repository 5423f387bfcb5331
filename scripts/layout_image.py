import os
import sys

import pya

# Variables come from klayout -rd: gds, layers, out, width and height.
# Only Metal4, Metal5 and TopMetal1 are drawn, two levels deep, so the
# picture shows the grid, the macros and the upper routing, and stays
# small.
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier_levels = 2
view.min_hier_levels = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Metal4, Metal5 and TopMetal1 drawing
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in (50, 67, 126) and node.source_datatype == 0
    layer.next()

view.save_image(out, int(width), int(height))
size = os.path.getsize(out)
print(f"layout_image: {out} {size} bytes")
if size > 200 * 1024:
    print("layout_image: above 200 KB")
    sys.exit(1)
