import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the cells', SRAMs' and partitions' layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="ase_top")
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell and SRAM layouts")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                    help="a hardened block and its own GDS")
args = parser.parse_args()

# KLayout resolves LEF files from the DEF's folder, so the paths are given absolute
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
kit_cells = set()
for gds in args.gds:
    kit = db.Layout()
    kit.read(gds)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(gds)

# A block's own layout is placed into its cell with the kit's cells mapped by name. Its other cells, such as the
# vias that its router made, may share a name with the top's but not its shapes, so they take the block's name as
# a prefix.
for name, gds in args.block:
    block = db.Layout()
    block.read(gds)
    if block.dbu != layout.dbu:
        sys.exit(f"{gds} has a database unit of {block.dbu}, the top {layout.dbu}")
    source = block.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        sys.exit(f"block {name} is missing from {gds} or not placed in {args.top}")
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    cells = {}
    own = 0
    for index in source.called_cells():
        cell = block.cell(index)
        if cell.name in kit_cells and layout.cell(cell.name) is not None:
            cells[index] = layout.cell(cell.name).cell_index()
            continue
        if cell.child_cells():
            sys.exit(f"cell {cell.name} of {gds} is neither the kit's nor a leaf")
        copy = layout.create_cell(f"{name}_{cell.name}")
        for index_from, index_to in layers.items():
            copy.shapes(index_to).insert(cell.shapes(index_from))
        cells[index] = copy.cell_index()
        own += 1
    target.clear()
    for index_from, index_to in layers.items():
        target.shapes(index_to).insert(source.shapes(index_from))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cells[instance.cell_index]
        target.insert(array)
    print(f"block {name}: {source.child_instances()} instances, {own} cells of its own")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# every placed master needs a layout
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
