# GDS of a routed level: the DEF's wiring with the kit's cell layouts.
# klayout -zz -r stream.py -rd tech_file=LYT -rd lef_files=A,B -rd gds_files=C,D
#   -rd block_gds_files=E,F -rd black_boxes=MACRO,... -rd top=NAME -rd in_def=DEF -rd out=GDS
# block_gds_files are hardened partitions' own GDS, which replace their
# abstracts and bring the kit cells that they place again.
import sys

import pya

# Layer map and reader options from the platform's technology file. Its LEF
# paths are relative, so the LEFs are named here by absolute path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)

# Cells keep only what the kit's GDS draws; vias made from the LEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in filter(None, block_gds_files.split(",")):
    layout.read(path, block_options)

# The top and what it places, nothing else of the kit's libraries
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = set(black_boxes.split(","))
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in allowed:
        print(f"stream: {cell.name} has no layout in the kit's GDS")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"stream: wrote {out}, {sum(1 for _ in final.each_cell())} cells")
