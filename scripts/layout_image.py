# KLayout script: render a DEF with its LEFs to a PNG.
# klayout -zz -r scripts/layout_image.py -rd layout=IN.def -rd lefs="A.lef B.lef" -rd png=OUT.png [-rd width=PIXELS]
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

box = view.active_cellview().cell.dbbox()
width = int(globals().get("width", 2000))
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
