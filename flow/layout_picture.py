# ============================================================================
# layout_picture.py   Small picture of the final layout
# ============================================================================
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd png=PNG -r flow/layout_picture.py
import pya

width = 900
height = 560

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
