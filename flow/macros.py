import math
import os
import re
import sys

import odb
from openroad import Design, Tech

import outline

build = os.environ["BUILD"]
settings = outline.settings()

tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{build}/2_floorplan.def")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def bounds(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


core = block.getCoreArea()
core_width = core.dx() / dbu
core_height = core.dy() / dbu
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
halo = to_dbu(settings["halo"])

# find the macros by master and instance name
regfiles = {}
context = None
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName().replace("\\", "")
    if master.getName() == "fakeram_256x128" and "context" in name:
        context = inst
        continue
    if master.getName() != "fakeregfile_128x64":
        sys.exit(f"error: unexpected macro {name} ({master.getName()})")
    indexes = [int(index) for index in re.findall(r"\[(\d+)\]", name)]
    if not indexes:
        sys.exit(f"error: no channel index in {name}")
    channel = indexes[0]
    if "queue" in name:
        role = "queue"
    elif "tally" in name and len(indexes) >= 2:
        role = ("even", "odd")[indexes[1]]
    else:
        sys.exit(f"error: cannot tell the role of {name}")
    if (channel, role) in regfiles:
        sys.exit(f"error: two macros for channel {channel} {role}")
    regfiles[(channel, role)] = inst
if context is None or len(regfiles) != 24:
    sys.exit(f"error: found {len(regfiles)} register files and {'a' if context else 'no'} context table")

regfile = next(iter(regfiles.values())).getMaster()
macro_width = regfile.getWidth()
macro_height = regfile.getHeight()

# a pin of the register file, to put its pins on the M4 tracks
m4_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
m4_tracks = m4_grid.getGridY()
m4_pitch = m4_tracks[1] - m4_tracks[0]
pin_box = regfile.findMTerm("wclk").getMPins()[0].getGeometry()[0]
pin_center = (pin_box.yMin() + pin_box.yMax()) // 2


def on_track(y):
    return (y + pin_center - m4_tracks[0]) % m4_pitch == 0


def row_y(lowest, highest):
    # a row of the placement grid that puts the pins on track, the highest at or below the ceiling
    rows = math.floor((highest - core.yMin()) / row_height)
    while rows >= 0 and not on_track(core.yMin() + rows * row_height):
        rows -= 1
    if core.yMin() + rows * row_height < lowest:
        sys.exit("error: no row on track for a macro")
    return core.yMin() + rows * row_height


def site_x(target):
    return core.xMin() + int(round((target - core.xMin()) / site_width)) * site_width


# band shape: four rows of six, or three rows of eight in a low core
four_rows = core_height >= settings["four_row_height"]
rows, columns = (4, 6) if four_rows else (3, 8)
pairs = columns // 2
pitch = to_dbu(settings["band_row_pitch"])
channel = to_dbu(settings["band_channel"])
east_strip = to_dbu(settings["east_strip"])
print(f"macros: core {core_width:.3f} x {core_height:.3f} um, band of {rows} rows and {columns} columns")

# pair p counts from the west; its left macro faces west, the right one is mirrored to face east.
# The right macro starts on the first site past the M1 to M3 spacing from the left one, whose
# obstructions cover the whole macro on those layers; on the next site the gap was 10 nm, which the
# router reports as a spacing marker along every pair.
layers = tech.getDB().getTech()
obstruction_spacing = max(layers.findLayer(name).getSpacing() for name in ("M1", "M2", "M3"))
pair_width = macro_width + -(-(macro_width + obstruction_spacing) // site_width) * site_width
pair_left = []
right_edge = core.xMax() - east_strip
for _ in range(pairs):
    left = site_x(right_edge - pair_width)
    while left + pair_width > right_edge:
        left -= site_width
    pair_left.insert(0, left)
    right_edge = left - channel

# Row r holds channels 2r and 2r+1. Every queue faces a logic channel or the east strip, where its
# output stage and port lie, and the first column, which faces the centre, takes a tally bank, whose
# pins all meet its own pipeline. A queue there had to turn its read data east at its own pins, which
# crowded the via stacks over the macro edge.
if four_rows:
    order = []
    for r in range(rows):
        first, second = 2 * r, 2 * r + 1
        order.append([(first, "even"), (first, "queue"), (first, "odd"),
                      (second, "even"), (second, "odd"), (second, "queue")])
else:
    slots = [(c, role) for c in range(8) for role in ("queue", "even", "odd")]
    order = [slots[r * columns:(r + 1) * columns] for r in range(rows)]

# The pins meet the M4 tracks on every eighth row only, so each macro row takes the highest such
# row within one pitch of the row below; the halos of stacked macros then overlap and leave no sliver.
placed = []
y = None
for r in range(rows):
    if y is None:
        y = row_y(core.yMin(), core.yMin() + 8 * row_height)
    else:
        y = row_y(y + macro_height, y + pitch)
    for column, key in enumerate(order[r]):
        inst = regfiles[key]
        x = pair_left[column // 2] + (column % 2) * (pair_width - macro_width)
        inst.setOrient("R0" if column % 2 == 0 else "MY")
        inst.setLocation(x, y)
        placed.append(inst)

# context table in the south-west, pins facing east
context.setOrient("MY")
context.setLocation(site_x(core.xMin() + to_dbu(settings["context_west_gap"])),
                    row_y(core.yMin(), core.yMin() + 8 * row_height))
placed.append(context)

# strip of the later revision: no macro may reach into it
free_area = outline.free_area(block, halo)
strip = outline.strip_height(block, halo, settings["strip_share"])
top = max(bounds(inst)[3] for inst in placed) + halo
print(f"macros: free core area {free_area / dbu**2:.1f} um2, strip {strip / dbu:.3f} um, "
      f"top of macros and halos {(top - core.yMin()) / dbu:.3f} um")
if top > core.yMax() - strip:
    sys.exit("error: a macro reaches into the strip of the later revision")

for inst in placed:
    box = bounds(inst)
    if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
        sys.exit(f"error: {inst.getName()} leaves the core")
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)

# block every gap between macros, or between a macro and a side edge, that is too narrow for taps
min_gap = to_dbu(settings["min_gap"])
blockages = []
boxes = list(map(bounds, placed))
for a in boxes:
    for b in boxes:
        if a is b:
            continue
        if b[0] >= a[2] and 0 < b[0] - a[2] < min_gap and min(a[3], b[3]) > max(a[1], b[1]):
            blockages.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
        if b[1] >= a[3] and 0 < b[1] - a[3] < min_gap and min(a[2], b[2]) > max(a[0], b[0]):
            blockages.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
    if 0 < a[0] - core.xMin() < min_gap:
        blockages.append((core.xMin(), a[1], a[0], a[3]))
    if 0 < core.xMax() - a[2] < min_gap:
        blockages.append((a[2], a[1], core.xMax(), a[3]))
for box in blockages:
    odb.dbBlockage_create(block, *box)
print(f"macros: {len(placed)} placed, {len(blockages)} gap blockages")

for inst in placed:
    box = bounds(inst)
    print(f"  {inst.getName():60s} {inst.getOrient():3s} {box[0] / dbu:9.3f} {box[1] / dbu:9.3f}")

design.writeDb(f"{build}/3_macros.odb")
design.writeDef(f"{build}/3_macros.def")
