import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout (black boxes)")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# the kit's LEF and DEF reader settings, with the LEF files named here, since the technology file
# gives its LEF paths relative to a folder of the flow
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: no cell {args.top} in {args.def_file}")

# the cells' abstracts from LEF are cleared and filled from the cells' GDS
macros = set()
for path in args.lef:
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
used = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in args.gds:
    layout.read(path)

# every cell that the design places has a layout, except the black boxes
missing = []
for name in sorted(used & macros):
    cell = layout.cell(name)
    if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
        missing.append(name)
if missing:
    sys.exit(f"error: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
empty = sorted(name for name in used & macros if layout.cell(name).is_empty())
print(f"stream: {len(used)} cells placed, {len(empty)} without layout: {' '.join(empty)}")

# the design's own hierarchy alone, without the rest of the libraries
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())

# The library and cell records carry zero dates instead of the time of the run, so that a rebuilt GDS
# has the same bytes and the release hashes can cover it.
save.gds2_write_timestamps = False
layout.write(args.output, save)
print(f"stream: wrote {args.output}")
