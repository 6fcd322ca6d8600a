import re
import sys

import pya

# KLayout's -rd options arrive as globals.
arguments = {name: globals()[name] for name in ("tech", "lefs", "def_file", "cells", "top", "allow_empty", "out")}

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given whole, because the technology file's own path counts from the
# DEF's folder and a wrong one loses every via with only a warning.
technology = pya.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments["lefs"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(arguments["def_file"], options)
top_index = layout.cell(arguments["top"]).cell_index()

# CELL LAYOUTS
# The DEF reader makes each master from its LEF. Those are emptied and filled from the cell
# libraries' GDS, so the cells stay instances of the library's own layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments["cells"].split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(arguments["top"]).copy_tree(layout.cell(arguments["top"]))

# CHECKS
errors = 0
allowed = re.compile(arguments["allow_empty"])
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != arguments["top"] and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

stream.write(arguments["out"])
print(f"gds: {arguments['out']} with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
