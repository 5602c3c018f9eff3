# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=900]
import pya

width = int(globals().get("width", "900"))

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
