import math
import os
import sys

from openroad import Design, Tech

import outline

base_def = os.environ["STRIP_BASE_DEF"]
output = os.environ["STRIP_HEIGHT"]
settings = outline.settings()

tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(base_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()

# strip from the free core area, in whole placement rows
halo = int(round(settings["halo"] * dbu))
free_area = outline.free_area(block, halo)
exact = outline.strip_height(block, halo, settings["strip_share"])
rows = math.floor(exact / row_height)
strip = rows * row_height

# The strip is rounded down. The base keeps west and east pins below a tenth of the edge less the
# exact strip, so a strip of one row more would put the highest of them into the top tenth of the
# shrunk edge.
share = settings["pin_height_share"]
limit = share * (die.dy() - strip)
highest = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.xMin() <= die.xMin() or box.xMax() >= die.xMax():
            if highest is None or box.yMax() > highest[0]:
                highest = (box.yMax(), bterm.getName())
if highest is None:
    sys.exit("error: no west or east pin in the base layout")
if highest[0] > limit:
    sys.exit(f"error: west or east pin {highest[1]} at {highest[0] / dbu:.3f} um lies above "
             f"{limit / dbu:.3f} um, the top tenth of the shrunk edge")

values = {
    "free_area_um2": free_area / dbu**2,
    "core_width_um": core.dx() / dbu,
    "strip_share": settings["strip_share"],
    "strip_exact_um": exact / dbu,
    "row_height_um": row_height / dbu,
    "strip_rows": rows,
    "strip_um": strip / dbu,
    "strip_area_share": strip * core.dx() / free_area,
    "die_width_um": die.dx() / dbu,
    "die_height_um": (die.dy() - strip) / dbu,
    "die_area_um2": die.dx() * (die.dy() - strip) / dbu**2,
    "core_height_um": (core.dy() - strip) / dbu,
    "side_pin_highest_um": highest[0] / dbu,
    "side_pin_limit_um": limit / dbu,
}
with open(output, "w") as stream:
    for key, value in values.items():
        stream.write(f"{key} {value:.4f}\n" if isinstance(value, float) else f"{key} {value}\n")

print(f"strip: {settings['strip_share']} x {free_area / dbu**2:.1f} um2 free / {core.dx() / dbu:.3f} um "
      f"= {exact / dbu:.3f} um = {exact / row_height:.2f} rows, taken as {rows} rows = {strip / dbu:.3f} um "
      f"({100 * strip * core.dx() / free_area:.2f}% of the free area)")
print(f"strip: die {die.dx() / dbu:.3f} x {(die.dy() - strip) / dbu:.3f} um, highest west or east pin "
      f"{highest[1]} at {highest[0] / dbu:.3f} um, below {limit / dbu:.3f} um")
