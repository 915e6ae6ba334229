# klayout -zz -r flow/gds_picture.py -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd out=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 1040)
print("picture: %s" % out)
