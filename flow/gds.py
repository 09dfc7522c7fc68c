# Streams a level's final DEF to GDS with KLayout: the DEF is read through the kit's LEFs and
# layer map, every cell that the DEF made from a LEF is emptied, and the drawn cells are read
# over them. Cells whose names match GDS_ALLOW_EMPTY may stay without a drawing (the SRAM
# abstracts, which the kit ships without layout).
import os
import re
import sys

import pya

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
top_name = os.environ["GDS_TOP"]
lef_files = os.environ["GDS_LEFS"].split()
drawn_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# keep the vias that the DEF made, empty the rest
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in drawn_files:
    layout.read(path)

# The reader draws a via's shapes once for each purpose that the layer map sends to the same GDS
# layer, so that every cut and enclosure came out three times; only one copy of each is kept.
streamed = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    streamed.setdefault((info.layer, info.datatype), []).append(index)
repeated = 0
for cell in layout.each_cell():
    if not cell.name.startswith("VIA"):
        continue
    for indexes in streamed.values():
        seen = set()
        for index in indexes:
            shapes = cell.shapes(index)
            for shape in list(shapes.each()):
                key = str(shape.polygon)
                if key in seen:
                    shapes.erase(shape)
                    repeated += 1
                else:
                    seen.add(key)
print(f"gds: {repeated} repeated via shapes left out")

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.cell_index() != result_top.cell_index() and cell.is_empty() and not allow_empty.search(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells without a drawing, first {sorted(missing)[:5]}")

result.write(out_file)
print(f"gds: {out_file}, {result.cells()} cells")
