import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
top_name = "ssn_tile"

# The LEF paths in the platform's .lyt count from the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning, so every LEF is
# named here with its full path.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
    f"{platform}/lef/fakeram7_2048x39.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]

layout = db.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(top_name)

# cells from the kit's GDS in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

# the SRAMs have no layout and stay as empty black boxes
black_boxes = re.compile(r"fakeram.*|fakeregfile.*")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if black_boxes.fullmatch(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

final.write(f"{build}/final.gds")
print(f"{build}/final.gds: {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
