# PNG of a GDS with the platform's layer colors
# klayout -zz -r flow/layout.py -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd width=N]
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width) if "width" in globals() else 900
box = view.box()
height = int(size * box.height() / box.width())
view.save_image(png, size, height)
