# klayout -zz -r flow/gds_picture.py -rd gds=GDS -rd out=PNG
import pya

# routing layers of the seven-metal stack, lowest first
metals = [(20, "#9fa8da"), (30, "#80cbc4"), (40, "#ffcc80"), (50, "#ef9a9a"), (60, "#ce93d8"), (70, "#90a4ae")]

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 1040)
print("picture: %s" % out)
