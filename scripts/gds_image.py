"""Picture of a routed GDS.

Usage: $PYTHON_EXE scripts/gds_image.py LAYOUT.gds OUT.png [WIDTH]
"""

import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Show the routing layers only, at every level of the hierarchy
# Metal2 to Metal5 carry the signals and TopMetal1 the supply stripes (GDS layer numbers of the
# kit); the base layers and Metal1 rails would cover the whole core.
SHOWN = {10: 0xff4040, 30: 0x40c040, 50: 0x4080ff, 67: 0xe0a000, 126: 0x808080}
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    colour = SHOWN.get(properties.source_layer)
    properties.visible = colour is not None and properties.source_datatype == 0
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if properties.source_layer != 126 else 2
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()

# Keep the picture's aspect ratio equal to the layout's
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"gds_image: wrote {png} ({width} x {height})")
