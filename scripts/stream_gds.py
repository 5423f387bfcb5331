import re
import sys

import pya

# Variables come from klayout -rd: tech, layer_map, lefs, design_def, top,
# cells and out.
# The SRAM views hold a few empty leaf cells of their bit kit, which are
# allowed to stay empty.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# DEF READER
# The LEF files are given with absolute paths, because the technology file
# counts its own from the DEF's folder and drops the vias of a DEF read from
# anywhere else, with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# CELL VIEWS
# The DEF reader makes each cell from its LEF. Those abstracts are cleared
# and the kit's drawn cells read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"ERROR cell {cell.name} has no drawn view")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {top}")
        errors += 1

# PIN LAYERS
# Report which layers carry the top cell's pin shapes and labels.
pins = {}
for layer_index in result.layer_indexes():
    info = result.get_info(layer_index)
    shapes = result.cell(top).shapes(layer_index)
    if info.datatype in (2, 25) and not shapes.is_empty():
        pins[f"{info.layer}/{info.datatype}"] = shapes.size()
print("top-level pin and label shapes:", " ".join(f"{key}:{value}" for key, value in sorted(pins.items())))

if errors:
    print(f"stream_gds: {errors} errors")
    sys.exit(1)
result.write(out)
print(f"stream_gds: wrote {out}")
