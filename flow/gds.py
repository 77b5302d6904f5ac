import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

# Cells without a drawn view in the kit. They stay empty and are read as black boxes.
no_layout = re.compile(r"^(fakeram|fakeregfile)")

# READ THE DEF
# LEF paths are given in full and LEF files beside the DEF are not read, because the
# technology file names its LEF relative to a folder that depends on where it is read.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeram_256x64", "fakeram7_256x34", "fakeregfile_64x64", "fakeregfile_128x64"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
lefdef.lef_files = lef_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# CELL LAYOUTS
# The abstracts from LEF are emptied, and the kit's cell GDS fills the cells of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# CHECK
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if no_layout.match(cell.name):
            print(f"cell {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors in the GDS merge")

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
