# ---------------------------------------------------------------------------
# layout_image.py : PNG of the rectangles from layout_shapes.tcl
# ---------------------------------------------------------------------------
# klayout -zz -r layout_image.py -rd shapes=FILE -rd png=OUT
import pya

STYLE = {
    "die":      ("#000000", False),
    "cell":     ("#7fa7d9", True),
    "register": ("#d9822b", True),
    "tap":      ("#b0b0b0", True),
    "macro":    ("#5b8c3a", True),
    "strap":    ("#c03030", True),
    "pin":      ("#6a1b9a", True),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, start=1)}

with open(shapes) as handle:
    for line in handle:
        kind, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (color, filled) in STYLE.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(STYLE).index(kind) + 1}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 900, 900)
print(f"layout_image: {png}")
