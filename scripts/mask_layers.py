#!/usr/bin/env python3
"""List the GDS layers that differ between two streams of one block, and fail where a layer below the
first metal differs."""

import argparse
import collections
import re
import sys

import klayout.db as db


class Failure(Exception):
    pass


# layer numbers in the order of the layer properties file, with their names
def read_layer_names(path):
    with open(path) as stream:
        text = stream.read()
    names = {}
    order = []
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", text):
        number, name = int(match.group(1)), match.group(3)
        if number not in names:
            names[number] = name
            order.append(number)
    if not order:
        raise Failure(f"{path}: no layers")
    return names, order


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise Failure(f"{path}: no cell {name}")
    return cell


# the shapes of every cell below the top, and the top's instances and shapes, as counts of their text
def cell_contents(layout, top):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    cells = {}
    children = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        shapes = {}
        for index, key in keys.items():
            texts = sorted(str(shape) for shape in cell.shapes(index).each())
            if texts:
                shapes[key] = texts
        cells[cell.name] = shapes
        children[cell.name] = [layout.cell(instance.cell_index).name for instance in cell.each_inst()]
    instances = collections.Counter()
    for instance in top.each_inst():
        array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        instances[f"{instance.cell.name} {instance.cplx_trans}{array}"] += 1
    shapes = {}
    for index, key in keys.items():
        counter = collections.Counter(str(shape) for shape in top.shapes(index).each())
        if counter:
            shapes[key] = counter
    return {"cells": cells, "children": children, "instances": instances, "shapes": shapes,
            "keys": list(keys.values())}


# the layers of a cell and of the cells below it, in either stream
def layers_below(contents, name):
    found = set()
    stack = [name]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for content in contents:
            found.update(content["cells"].get(current, {}).keys())
            stack.extend(content["children"].get(current, []))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--first-metal", default="M1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names, order = read_layer_names(args.layer_properties)
    lowest = [number for number in order if names[number] == args.first_metal]
    if not lowest:
        raise Failure(f"{args.layer_properties}: no layer {args.first_metal}")
    front_end = set(order[:order.index(lowest[0])])

    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise Failure("the two streams have different database units")
    cells = [top_cell(layout, args.top, path) for layout, path in zip(layouts, (args.old, args.new))]

    # Both streams place the same library cells, so the comparison is made on the hierarchy: the contents
    # of every cell below the top, the top's instances, and the top's own shapes. A layer differs where a
    # cell's shapes on it differ, where an instance that one stream has and the other lacks carries it, or
    # where the top's shapes on it differ.
    contents = [cell_contents(layout, cell) for layout, cell in zip(layouts, cells)]
    changed = {}

    def mark(key, reason):
        changed.setdefault(key, set()).add(reason)

    names_both = set(contents[0]["cells"]) | set(contents[1]["cells"])
    for name in sorted(names_both):
        old, new = contents[0]["cells"].get(name), contents[1]["cells"].get(name)
        if old == new:
            continue
        for key in set(old or {}) | set(new or {}):
            if (old or {}).get(key) != (new or {}).get(key):
                mark(key, f"cell {name}")
    instances = [contents[0]["instances"], contents[1]["instances"]]
    for name, count in ((instances[0] - instances[1]) + (instances[1] - instances[0])).items():
        cell_name = name.split(" ", 1)[0]
        for key in layers_below(contents, cell_name):
            mark(key, "instances")
    for key in set(contents[0]["shapes"]) | set(contents[1]["shapes"]):
        if contents[0]["shapes"].get(key) != contents[1]["shapes"].get(key):
            mark(key, "top shapes")

    keys = sorted(set(contents[0]["keys"]) | set(contents[1]["keys"]))
    lines = []
    for layer, datatype in keys:
        name = names.get(layer, "unknown")
        reasons = changed.get((layer, datatype))
        lines.append(f"{layer}/{datatype}\t{name}\t{'changed' if reasons else 'same'}\t{', '.join(sorted(reasons or []))}")
    changed = {layer: [key[1] for key in changed if key[0] == layer] for layer, _ in changed}

    masks = [f"{names.get(layer, 'unknown')} ({layer})" for layer in sorted(changed, key=lambda number:
                                                                          order.index(number) if number in order else 999)]
    # Only the metals and the vias between them may change: every layer listed ahead of the first metal,
    # and every other layer that is not a metal or a via above V0 (implants, threshold and boundary
    # layers), must stay the same.
    routing = {number for number in order[order.index(lowest[0]):]
               if re.fullmatch(r"[MV]\d+", names[number]) and names[number] != "V0"}
    below = [names.get(layer, str(layer)) for layer in changed if layer in front_end or layer not in routing]
    lines.insert(0, f"# layers that differ between {args.old} and {args.new}: {', '.join(masks) or 'none'}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[0])
    if below:
        raise Failure(f"layers below {args.first_metal}, or not metal or via, differ: {', '.join(sorted(set(below)))}")
    print(f"PASS masks: {len(changed)} layers differ, none below {args.first_metal}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"mask_layers: {error}", file=sys.stderr)
        sys.exit(1)
