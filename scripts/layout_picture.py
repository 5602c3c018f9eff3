# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=900]
import re

import pya

width = int(globals().get("width", "900"))

view = pya.LayoutView()
view.load_layout(gds, False)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell

# The floorplan is drawn on layers of its own (1000 and up) in the top cell of the copy in memory. The kit's
# layers stay hidden, since the power straps cover the whole die at the top level.
die_layer = layout.layer(1000, 0)
partition_layer = layout.layer(1001, 0)
sram_layer = layout.layer(1002, 0)
cell_layer = layout.layer(1003, 0)
pin_layer = layout.layer(1004, 0)
label_layer = layout.layer(1005, 0)
partition_label_layer = layout.layer(1006, 0)
plate_layer = layout.layer(1007, 0)

# die from the boundary layer
die = pya.Box()
for datatype in (4, 0):
    boundary = layout.find_layer(189, datatype)
    if die.empty() and boundary is not None:
        die = top.bbox_per_layer(boundary)
if die.empty():
    die = top.bbox()
top.shapes(die_layer).insert(die)
pixel = die.width() / width


def label(box, text, layer=label_layer):
    text = pya.Text(text, pya.Trans(box.center().x, box.center().y))
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    top.shapes(layer).insert(text)


# Partitions, SRAMs and logic cells, with the partitions' contents. SRAMs inside a partition are labelled with
# their size only, to leave room for the partition's name.
def collect(cell, trans, inside=False):
    for inst in cell.each_inst():
        master = inst.cell.name
        box = inst.bbox().transformed(trans)
        name = inst.property(1)
        if master == "ase_part":
            top.shapes(partition_layer).insert(box)
            # the partition's name on a plate, since it sits on the partition's own cells
            text = name or master
            plate = pya.Box(-len(text) * 6 - 8, -14, len(text) * 6 + 8, 14) * pixel
            top.shapes(plate_layer).insert(plate.moved(box.center() - pya.Point()))
            label(box, text, partition_label_layer)
            collect(inst.cell, trans * inst.cplx_trans, True)
        elif master.startswith("RM_IHPSG13_"):
            top.shapes(sram_layer).insert(box)
            size = master.split("_")[3]
            label(box, size if inside or not name else re.sub(r"[./]u_macro$", "", name) + "\n" + size)
        elif master.startswith("sg13g2_") and "fill" not in master:
            top.shapes(cell_layer).insert(box)


collect(top, pya.ICplxTrans())

# Signal pins are a fraction of a pixel, so each is drawn two pixels larger all round.
for metal in (8, 10, 30, 50, 67):
    pins = layout.find_layer(metal, 2)
    if pins is None:
        continue
    for shape in top.shapes(pins).each():
        top.shapes(pin_layer).insert(shape.bbox().enlarged(int(2 * pixel)))


# drawn in list order, so labels last
def show(layer, color, pattern, frame_width=1):
    node = pya.LayerPropertiesNode()
    node.source = str(layout.get_info(layer))
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
show(cell_layer, 0xb8c4d6, 0)
show(sram_layer, 0xe08a2c, 0)
show(partition_layer, 0x1f4e9a, 1, 3)
show(die_layer, 0x202020, 1, 2)
show(pin_layer, 0xc0202a, 0)
show(plate_layer, 0x1f4e9a, 0)
show(label_layer, 0x000000, 1)
show(partition_label_layer, 0xffffff, 1)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-font-size", "3")
view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu).enlarged(pya.DVector(4 * pixel * layout.dbu, 4 * pixel * layout.dbu)))

height = max(1, int(width * die.height() / die.width()))
view.save_image(png, width, height)
