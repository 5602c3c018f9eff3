import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="ase_part")
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# the technology's reader options, with absolute paths, since KLayout resolves LEF files from the DEF's folder
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# LEF abstracts are emptied and filled again from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# Every placed master needs a layout. Some cells inside the kit's SRAM layout are empty there already.
errors = 0
top = result.cell(args.top)
for index in top.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty():
        print(f"cell {cell.name} has no layout", file=sys.stderr)
        errors += 1
for cell in result.each_cell():
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {args.top}", file=sys.stderr)
        errors += 1
if errors:
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
result.write(args.out, save)
print(f"wrote {args.out}: {result.cells()} cells")
