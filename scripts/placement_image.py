import os

import klayout.db as db
import klayout.lay as lay
import odb

# Settings come from the environment: PLACEMENT_ODB, PLACEMENT_PNG and
# PLACEMENT_SCALE (pixels per um).
source = os.environ.get("PLACEMENT_ODB", "build/flow/place.odb")
out = os.environ.get("PLACEMENT_PNG", "runs/placement.png")
scale = float(os.environ.get("PLACEMENT_SCALE", "0.2"))

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = 1.0 / block.getDbUnitsPerMicron()
area = block.getDieArea()
die = db.Box(area.xMin(), area.yMin(), area.xMax(), area.yMax())

# UNITS
# Each lane of the lane array is a unit of its own. Instance names keep
# the escaped brackets of the netlist. Cells of the top level (buffers
# from repair and resizing) fall into "other".
units = [
    ("control", ("u_control/",), 0x1f77b4),
    ("register CDC", ("u_reg_cdc/",), 0x17becf),
    ("input stage", ("u_input_stage/",), 0xff7f0e),
    ("sample store", ("u_sample_store/",), 0xd62728),
    ("lane 0", ("u_lane_array/g_lane\\[0\\]",), 0x2ca02c),
    ("lane 1", ("u_lane_array/g_lane\\[1\\]",), 0x98df8a),
    ("lane 2", ("u_lane_array/g_lane\\[2\\]",), 0xbcbd22),
    ("lane 3", ("u_lane_array/g_lane\\[3\\]",), 0x0b6e4f),
    ("channel estimator", ("u_channel_est/",), 0x9467bd),
    ("combiner", ("u_combiner/",), 0x8c564b),
    ("reset synchronizers", ("u_cfg_reset_sync/", "u_core_reset_sync/", "u_core_cfg_reset_sync/"), 0xe377c2),
    ("other", ("",), 0x9a9a9a),
    ("SRAM macros", None, 0x3c3c3c),
]
regions = [db.Region() for _ in units]
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    box = db.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        regions[-1].insert(box)
        continue
    if master.getType() != "CORE":
        continue
    name = inst.getName()
    for number, (_, prefixes, _) in enumerate(units[:-1]):
        if name.startswith(prefixes):
            regions[number].insert(box)
            break

# LEGEND
# One row per unit to the east of the die, with the cell count.
glyphs = db.TextGenerator.default_generator()
size = int(11 / scale / dbu)
text_mag = size / (glyphs.dheight() / dbu)
gap = size * 2
legend_x = die.right + gap
legend_y = die.top - size
swatches = []
labels = db.Region()
for (text, _, _), region in zip(units, regions):
    swatches.append(db.Box(legend_x, legend_y, legend_x + size, legend_y + size))
    label = f"{text} ({region.count()})" if text != "SRAM macros" else text
    labels += glyphs.text(label, dbu, text_mag).moved(legend_x + size * 3 // 2, legend_y)
    legend_y -= size * 2
right = labels.bbox().right + size

# PICTURE
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(block.getName())
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)


def layer(number, shapes, fill, frame):
    canvas.shapes(picture.layer(1000 + number, 0)).insert(shapes)
    node = lay.LayerPropertiesNode()
    node.source = f"{1000 + number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)


for number, ((_, _, colour), region, swatch) in enumerate(zip(units, regions, swatches)):
    layer(number, region + db.Region(swatch), colour, colour)
edge = db.Region(die) - db.Region(die.enlarged(-1, -1))
layer(len(units), labels + edge, 0x000000, 0x000000)

view.max_hier_levels = 1
frame = db.Box(die.left, die.bottom, right, die.top).enlarged(size, size)
width = int(frame.width() * dbu * scale)
height = int(frame.height() * dbu * scale)
view.save_image_with_options(out, width, height, 0, 1, 0, frame.to_dtype(dbu), False)
print(f"placement_image: {out} {width}x{height} {os.path.getsize(out)} bytes")
