# Karri-CMP placement by unit

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

source, picture = sys.argv[1], sys.argv[2]
width, height = 1600, 1000

# Read the placed database
print(f"Picture: reading {source}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def microns(box):
    return kdb.DBox(box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


# Units in legend order, told apart by the instance path that synthesis keeps
lane = r"^g_lane\\?\[{}\\?\]\.lane_inst/(?!line_buffer\.)"
units = [
    ("lane 0", lane.format(0), 0x1f77b4),
    ("lane 1", lane.format(1), 0xff7f0e),
    ("lane 2", lane.format(2), 0x2ca02c),
    ("lane 3", lane.format(3), 0x9467bd),
    ("merger", r"^merger_inst/", 0xd62728),
    ("rate control", r"^rate_control_inst/", 0x8c564b),
    ("stream FIFO", r"^stream_fifo_inst/", 0xe377c2),
    ("ring node and configuration", r"^(ring_node_inst|config_regs_inst)/", 0x17becf),
    ("bank and line buffer wrappers", r"^g_lane\\?\[\d+\\?\]\.(bank_inst\.|lane_inst/line_buffer\.)", 0x303030),
    ("clock tree buffers", r"^(clkbuf|clkload|delaybuf)_|^sram_clock_", 0xd4c800),
    ("other cells", r"", 0xb4b4b4),
]
patterns = [re.compile(pattern) for _, pattern, _ in units]

# Set up one layer for each unit and for the outlines and labels
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("karri_cmp")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
macro_pin_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
plain_pin_layer = layout.layer(104, 0)


def label(text, x, y, size, centred=False, rotate=False):
    shape = kdb.DText(text, kdb.DTrans(kdb.DTrans.R90 if rotate else kdb.DTrans.R0, kdb.DVector(x, y)))
    shape.size = size
    if centred:
        shape.halign = kdb.HAlign.HAlignCenter
        shape.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


# Draw the die outline
die = microns(block.getDieArea())
top.shapes(die_layer).insert(die)

# Sort the placed standard cells into units
counts = [0] * len(units)
skipped = 0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or not inst.isPlaced():
        skipped += 1
        continue
    name = inst.getName()
    index = next(index for index, pattern in enumerate(patterns) if pattern.search(name))
    counts[index] += 1
    top.shapes(unit_layers[index]).insert(microns(inst.getBBox()))
for (unit, _, _), count in zip(units, counts):
    print(f"Picture: {count:6d} cells in {unit}")
print(f"Picture: {skipped} fill, tap or unplaced cells left out")
if sum(counts) == 0:
    sys.exit(f"Picture: no placed standard cells in {source}")

# Outline and name each macro, and mark the edge that carries its signal pins
for inst in macros:
    outline = microns(inst.getBBox())
    top.shapes(macro_layer).insert(outline)
    name = inst.getName()
    number = re.search(r"\[(\d+)\\?\]", name)
    if number and "bank" in name:
        name = f"bank {number.group(1)}"
    elif number and "line_buffer" in name:
        name = f"line buffer {number.group(1)}"
    label(name, outline.center().x, outline.center().y, 24, centred=True)

    pins = kdb.DBox()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("SIGNAL", "CLOCK", "ANALOG"):
            pins += microns(iterm.getBBox())
    if pins.empty():
        continue
    depth = 8
    if abs(pins.bottom - outline.bottom) < abs(outline.top - pins.top):
        strip = kdb.DBox(pins.left, outline.bottom, pins.right, outline.bottom + depth)
    else:
        strip = kdb.DBox(pins.left, outline.top - depth, pins.right, outline.top)
    top.shapes(macro_pin_layer).insert(strip)
print(f"Picture: {len(macros)} macros")

# Colour each block pin by the unit behind it, on a tick outside its edge
unit_names = [unit for unit, _, _ in units]
pin_units = [(r"^pix(\d)_", "lane {}"), (r"^out_", "stream FIFO"), (r"^ring_", "ring node and configuration")]
tick = 24
groups = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    box = microns(bterm.getBBox())
    if box.empty():
        continue
    centre = box.center()
    layer = plain_pin_layer
    group = name
    for pattern, unit in pin_units:
        match = re.match(pattern, name)
        if match:
            group = unit.format(*match.groups())
            layer = unit_layers[unit_names.index(group)]
            break
    if abs(centre.y - die.top) < 1:
        shape = kdb.DBox(centre.x - 1.5, die.top, centre.x + 1.5, die.top + tick)
        groups.setdefault(group, []).append(centre.x)
    elif abs(centre.x - die.left) < 1:
        shape = kdb.DBox(die.left - tick, centre.y - 1.5, die.left, centre.y + 1.5)
    elif abs(centre.x - die.right) < 1:
        shape = kdb.DBox(die.right, centre.y - 1.5, die.right + tick, centre.y + 1.5)
    else:
        shape = kdb.DBox(centre.x - 1.5, die.bottom - tick, centre.x + 1.5, die.bottom)
    top.shapes(layer).insert(shape)

# Name the pin groups along the north edge, west to east
for group, positions in sorted(groups.items(), key=lambda item: min(item[1])):
    text = group.replace("stream FIFO", "stream") if len(positions) > 1 else group
    label(text, (min(positions) + max(positions)) / 2, die.top + tick + 24, 24, centred=True)
label("North edge pins (data spine)", die.left, die.top + tick + 70, 30)
label("West edge pins: resets, ring, scan", die.left - tick - 10, die.bottom + 20, 24, rotate=True)
label(f"Karri-CMP placement by unit, {os.path.basename(source)}", die.left, die.top + tick + 150, 36)

# Draw the legend east of the die, in a frame wide enough for its longest line
swatch = 36
text_size = 24
legend = [(layer, f"{unit} ({count:,})") for (unit, _, _), layer, count in zip(units, unit_layers, counts)]
legend += [(macro_layer, "SRAM macro"), (macro_pin_layer, "SRAM signal pin edge")]
x = die.right + 110
y = die.top - swatch
for layer, text in legend:
    top.shapes(layer).insert(kdb.DBox(x, y, x + swatch * 1.5, y + swatch))
    label(text, x + swatch * 2, y + (swatch - text_size) / 2, text_size)
    y -= swatch * 1.6
longest = max(len(text) for _, text in legend)
top.shapes(die_layer).insert(kdb.DBox(x - 30, y + swatch, x + swatch * 2 + longest * text_size * 0.85 + 30, die.top + 30))

# Fit everything drawn into the picture with a margin, keeping its aspect ratio
window = top.dbbox().enlarged(60, 60)
if window.width() * height > window.height() * width:
    window = window.enlarged(0, (window.width() * height / width - window.height()) / 2)
else:
    window = window.enlarged((window.height() * width / height - window.width()) / 2, 0)

# Render with one colour per layer
view = klay.LayoutView()
cellview = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.clear_layers()


def show(layer, fill, frame, dither, line=0):
    info = layout.get_info(layer)
    props = klay.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.source_cellview = cellview
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = line
    view.insert_layer(view.end_layers(), props)


for layer, (_, _, colour) in zip(unit_layers, units):
    show(layer, colour, colour, 0)
show(plain_pin_layer, 0x000000, 0x000000, 0)
show(macro_layer, 0xf0f0f0, 0x000000, 0, 2)
show(macro_pin_layer, 0x000000, 0x000000, 0)
show(die_layer, 0x000000, 0x000000, 1, 2)
show(text_layer, 0x000000, 0x000000, 0)

view.max_hier()
view.save_image_with_options(picture, width, height, 0, 0, 0, window, False)
print(f"Picture: {picture} written")
