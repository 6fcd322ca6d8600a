import os
import re
import sys
import tempfile

import pya

# KLayout's -rd options arrive as globals.
arguments = {name: globals()[name] for name in ("tech", "lefs", "def_file", "cells", "top", "allow_empty", "out")}

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given whole, because the technology file's own path counts from the
# DEF's folder and a wrong one loses every via with only a warning.
technology = pya.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options


# LEF COPIES WITH AN ORIGIN
# KLayout's DEF reader places a FOREIGN macro whose LEF has no ORIGIN statement without the
# shift that its orientation needs: the top's mirrored banks landed one bank width or height
# off their places. Each such LEF is read from a run-time copy with ORIGIN 0 0 in those macros.
def with_origin(path, folder):
    text = open(path).read()
    macros = re.compile(r"^MACRO (\S+)\n(.*?)^END \1\b", re.M | re.S)
    patched = macros.sub(lambda m: m.group(0) if "ORIGIN" in m.group(2)
                         else f"MACRO {m.group(1)}\n  ORIGIN 0 0 ;\n{m.group(2)}END {m.group(1)}", text)
    if patched == text:
        return path
    copy = os.path.join(folder, os.path.basename(path))
    open(copy, "w").write(patched)
    print(f"gds: {path} read with ORIGIN 0 0 added")
    return copy


folder = tempfile.mkdtemp(prefix="gds_lef_")
options.lefdef_config.lef_files = [with_origin(path, folder) for path in arguments["lefs"].split()]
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
