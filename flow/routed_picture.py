# Renders the final GDS to a PNG with the platform's layer colours: klayout -zz -r flow/routed_picture.py
#   -rd gds_file=GDS -rd lyp_file=LYP -rd png_file=PNG
import pya

WIDTH = 1600
HEIGHT = 840

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(lyp_file)
view.max_hier_levels = 1
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, WIDTH, HEIGHT)
print("picture", png_file)
