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
design.readDef(f"{build}/3_macros.def")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# ports by bit, in the order of their bits
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports[bterm.getName()] = bterm


def bits(pattern):
    found = [name for name in ports if re.fullmatch(pattern, name)]
    return sorted(found, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)])


def group(*patterns):
    names = []
    for pattern in patterns:
        matched = bits(pattern)
        if not matched:
            sys.exit(f"error: no port matches {pattern}")
        names += matched
    return names


# strip of the later revision, from the free core area that the macros leave
halo = int(round(settings["halo"] * dbu))
strip = outline.strip_height(block, halo, settings["strip_share"])
side_limit = int(settings["pin_height_share"] * (die.dy() - strip))
print(f"pins: strip {strip / dbu:.3f} um, west and east pins below {side_limit / dbu:.3f} um")


def tracks(layer_name, vertical_edge):
    grid = block.findTrackGrid(db_tech.findLayer(layer_name))
    return grid.getGridY() if vertical_edge else grid.getGridX()


def nearest_free(candidates, target, used):
    index = min(range(len(candidates)), key=lambda i: abs(candidates[i] - target))
    for step in range(len(candidates)):
        for i in (index + step, index - step):
            if 0 <= i < len(candidates) and candidates[i] not in used:
                return candidates[i]
    sys.exit("error: no free track left")


placed = set()


def place(names, edge, low, high, layers):
    # evenly from low to high, the first name at low, the layers in turn
    vertical_edge = edge in ("west", "east")
    grids = {layer: tracks(layer, vertical_edge) for layer in layers}
    used = {layer: set() for layer in layers}
    step = (high - low) / max(len(names) - 1, 1)
    for k, name in enumerate(names):
        if name in placed:
            sys.exit(f"error: port {name} placed twice")
        layer_name = layers[k % len(layers)]
        layer = db_tech.findLayer(layer_name)
        width = layer.getWidth()
        length = max(2 * layer.getPitch(), -(-int(layer.getArea() * dbu * dbu) // width))
        center = nearest_free([t for t in grids[layer_name] if low <= t <= high], low + k * step, used[layer_name])
        used[layer_name].add(center)
        half = width // 2
        if edge == "west":
            box = (die.xMin(), center - half, die.xMin() + length, center + half)
        elif edge == "east":
            box = (die.xMax() - length, center - half, die.xMax(), center + half)
        else:
            box = (center - half, die.yMax() - length, center + half, die.yMax())
        bterm = ports[name]
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
        placed.add(name)


side_layers = settings["west_east_pin_layers"]
north_layers = settings["north_pin_layers"]

# west edge, north to south: command, AXI4 read master, retire
west = (group(r"cmd_valid", r"cmd_ready", r"cmd_data\[\d+\]")
        + group(r"m_axi_ar\w+(\[\d+\])?")
        + group(r"m_axi_r(id|data|resp|last|valid|ready)(\[\d+\])?")
        + group(r"ret_valid", r"ret_ready", r"ret_data\[\d+\]"))
place(list(reversed(west)), "west", core.yMin(), side_limit, side_layers)

# east edge: each channel level with the macro row that holds most of its macros
rows = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeregfile_128x64":
        continue
    channel = int(re.findall(r"\[(\d+)\]", inst.getName().replace("\\", ""))[0])
    rows.setdefault(channel, []).append((inst.getBBox().yMin(), inst.getBBox().yMax()))
row_channels = {}
for channel, spans in sorted(rows.items()):
    bottoms = [span[0] for span in spans]
    bottom = max(set(bottoms), key=lambda y: (bottoms.count(y), -y))
    row_channels.setdefault(bottom, []).append(channel)
for bottom, channels in sorted(row_channels.items()):
    height = next(span[1] - span[0] for spans in rows.values() for span in spans)
    top = min(bottom + height, side_limit)
    share = (top - bottom) / len(channels)
    for k, channel in enumerate(channels):
        names = (group(rf"ch{channel}_sub_valid", rf"ch{channel}_sub_ready", rf"ch{channel}_sub_data\[\d+\]")
                 + group(rf"ch{channel}_cpl_valid", rf"ch{channel}_cpl_ready", rf"ch{channel}_cpl_data\[\d+\]"))
        low = bottom + k * share
        place(names, "east", int(low + 0.02 * share), int(low + 0.98 * share), side_layers)

# north edge, west to east: AHB-Lite, clocks and resets, test; clk_core at the middle of the die
north = (group(r"ahb_\w+(\[\d+\])?")
         + group(r"clk_core", r"hclk", r"scan_clk", r"core_rst_n", r"hresetn")
         + group(r"test_mode", r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"))
pitch = int(0.4 * dbu)
start = (die.xMin() + die.xMax()) // 2 - north.index("clk_core") * pitch
place(north, "north", start, start + (len(north) - 1) * pitch, north_layers)

missing = sorted(set(ports) - placed)
if missing:
    sys.exit(f"error: ports without a side: {' '.join(missing[:10])}")
print(f"pins: {len(west)} west, {len(placed) - len(west) - len(north)} east, {len(north)} north")

design.writeDb(f"{build}/4_pins.odb")
design.writeDef(f"{build}/4_pins.def")
