import os
import re
import sys

import pya

# KLayout passes these in with -rd: def_file, out, lyt, lefs, gds, top, allow_empty.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# The reader takes LEF paths relative to the DEF's folder. Paths given any other way lose every via
# with only a warning, so each is made relative to that folder here.
# The build folder may sit behind a link, so the paths count from the DEF's real folder.
def_folder = os.path.dirname(os.path.realpath(def_file))
relative_lefs = [os.path.relpath(os.path.realpath(name), def_folder) for name in lefs.split()]
for name in relative_lefs:
    if not os.path.isfile(os.path.join(def_folder, name)):
        print(f"stream_gds: ERROR {name} not found from {def_folder}")
        sys.exit(1)
options.lefdef_config.lef_files = relative_lefs

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream_gds: ERROR no cell {top} in {def_file}")
    sys.exit(1)

# CELL VIEWS
# The LEF abstracts are dropped and replaced by the kit's GDS; cells stay as instances.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no GDS and stays empty")
        else:
            print(f"stream_gds: ERROR {cell.name} has no GDS")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

# VIAS
# A stream without signal vias is the symptom of unresolved LEF paths, so each cut layer from V1 to
# V8 must hold shapes (GDS numbers from the platform's layer map).
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
result_top = result.cell(top)
for name, number in via_layers.items():
    index = result.find_layer(number, 0)
    if index is None or result_top.begin_shapes_rec(index).at_end():
        print(f"stream_gds: ERROR no {name} shape ({number}/0) in {top}")
        errors += 1

if errors:
    sys.exit(1)
result.write(out)
print(f"stream_gds: wrote {out} with {result.cells()} cells")
