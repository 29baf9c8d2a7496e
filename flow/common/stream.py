# ----------------------------------------------------------------------------
# stream.py : KLayout GDS stream of a routed DEF with cell GDS
# ----------------------------------------------------------------------------
import re
import sys

import pya

# The platform's layer map, with LEF paths given in full: the technology's
# own relative paths would be read from the DEF's folder, and the GDS would
# lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Cells come from the GDS, vias from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds.split():
    layout.read(file)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

errors = 0
empty_allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"stream: {cell.name} has no GDS and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

result.write(out)
print(f"stream: {out} written, {errors} errors")
sys.exit(1 if errors else 0)
