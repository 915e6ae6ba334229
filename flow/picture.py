# klayout -zz -r flow/picture.py -rd boxes=FILE.txt -rd out=FILE.png
# boxes: one "kind x0 y0 x1 y1" line per shape, in um, as write_shapes in flow/setup.tcl writes them
import pya

styles = {
    "die": (0x000000, 1, 0),
    "blockage": (0xb0b0ff, 1, 2),
    "cell": (0x9a9a9a, 1, 0),
    "tap": (0xd0d0d0, 1, 0),
    "macro": (0xd04040, 2, 5),
    "M5": (0xe09000, 1, 0),
    "M6": (0x2080d0, 1, 0),
    "M7": (0x209040, 1, 0),
    "pin": (0x000000, 1, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("evq")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(boxes) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            continue
        x0, y0, x1, y1 = (int(round(float(value) * 1000)) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for kind, (colour, width, dither) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (list(styles).index(kind) + 1, index + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.width = width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(out, 1600, 1000)
print("picture: wrote " + out)
