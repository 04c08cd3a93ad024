#!/usr/bin/env python3
"""Layout picture from a shape dump, drawn with KLayout."""
import sys
import klayout.db as kdb
import klayout.lay as klay

dump_file, png_file = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("huila_sre")
layers = {}
styles = {
    "die": (0x000000, 1, 1), "core": (0x808080, 1, 1), "cell": (0x3a7bd5, 0, 0),
    "macro": (0xd55e00, 0, 2), "blockage": (0xcc0000, 5, 2), "pin": (0x009e73, 0, 3),
    "mark": (0xe6007e, 0, 2),
}
# A marked cell is drawn as a square of this size in um, centred on it,
# so that a single cell shows at the picture's scale
MARK_SIZE = 1.6
for kind in styles:
    layers[kind] = layout.layer(len(layers) + 1, 0, kind)

# Read the shapes
with open(dump_file) as stream:
    for line in stream:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind == "mark":
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - MARK_SIZE / 2, cy - MARK_SIZE / 2, cx + MARK_SIZE / 2, cy + MARK_SIZE / 2
        top.shapes(layers[kind]).insert(kdb.DBox(x0, y0, x1, y1))

# Draw macros and blockages above the cells
view = klay.LayoutView()
view.load_layout_cell = None
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.active_cellview().cell = view.cellview(index).layout().top_cell()
for kind, (color, pattern, width) in styles.items():
    node = klay.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 800)
print(f"wrote {png_file}")
