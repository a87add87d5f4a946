#!/usr/bin/env python3
import argparse
import re
import sys

SIDES = ("west", "south", "east", "north")
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def statements(text, section):
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"no {section} section")
    body = match.group(2).strip()
    items = [item.strip() for item in body.split(";")]
    if items and items[-1]:
        raise Failure(f"{section} ends without a semicolon: '{items[-1][:60]}'")
    return int(match.group(1)), [item for item in items if item]


def read_def(path):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or two-point DIEAREA")
    unit = float(units.group(1))
    die = tuple(int(value) / unit for value in die.groups())
    count, items = statements(text, "PINS")
    if count != len(items):
        raise Failure(f"{path}: PINS says {count} pins and holds {len(items)}")

    pins = {}
    supplies = 0
    for item in items:
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            raise Failure(f"{path}: cannot read pin '{item[:60]}'")
        name = words[1]
        if name in pins:
            raise Failure(f"{path}: pin {name} given twice")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", item):
            supplies += 1
            continue
        shapes = []
        for port in re.split(r"\+\s*PORT\b", item)[1:] or [item]:
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if len(layers) != 1 or len(places) != 1 or places[0][2] not in ORIENTS:
                raise Failure(f"{path}: pin {name} has no single layer shape and placement")
            layer, *rect = layers[0]
            x, y, orient = places[0]
            corners = [ORIENTS[orient](int(rect[0]), int(rect[1])), ORIENTS[orient](int(rect[2]), int(rect[3]))]
            xs = [int(x) + corner[0] for corner in corners]
            ys = [int(y) + corner[1] for corner in corners]
            shapes.append((layer, min(xs) / unit, min(ys) / unit, max(xs) / unit, max(ys) / unit))
        pins[name] = sorted(shapes)
    return {"die": die, "pins": pins, "supplies": supplies}


def side(design, name):
    die = design["die"]
    found = set()
    for _, x1, y1, x2, y2 in design["pins"][name]:
        touches = {"west": x1 <= die[0], "south": y1 <= die[1], "east": x2 >= die[2], "north": y2 >= die[3]}
        found |= {edge for edge, hit in touches.items() if hit}
    if len(found) != 1:
        raise Failure(f"pin {name} touches {len(found)} die edges")
    return found.pop()


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of the base and strip revisions.")
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--strip", required=True, help="final DEF of the strip revision")
    parser.add_argument("--share", type=float, default=0.9, help="west and east pins stay below this share of the edge")
    parser.add_argument("--same-outline", action="store_true",
                        help="the second layout keeps the outline, so north pins and the die stay too")
    args = parser.parse_args()

    problems = []
    try:
        base, strip = read_def(args.base), read_def(args.strip)
        for missing, present, label in ((base, strip, "strip"), (strip, base, "base")):
            for name in sorted(set(missing["pins"]) - set(present["pins"])):
                problems.append(f"pin {name} is missing from the {label} revision")
        if base["supplies"] != strip["supplies"]:
            problems.append(f"{base['supplies']} supply pins in the base and {strip['supplies']} in the strip")
        names = sorted(set(base["pins"]) & set(strip["pins"]))
        sides = {name: (side(base, name), side(strip, name)) for name in names}
    except (OSError, ValueError, Failure) as error:
        print(f"FAIL read: {error}")
        return 1

    # west, south and east pins stay where they were, on their own layers
    counts = {edge: [0, 0] for edge in SIDES}
    for name in names:
        before, after = sides[name]
        counts[before][0] += 1
        if before != after:
            problems.append(f"pin {name} moved from the {before} edge to the {after}")
            counts[before][1] += 1
        elif (before != "north" or args.same_outline) and base["pins"][name] != strip["pins"][name]:
            problems.append(f"{before} pin {name} moved from {base['pins'][name]} to {strip['pins'][name]}")
            counts[before][1] += 1

    if args.same_outline and base["die"] != strip["die"]:
        problems.append(f"die {strip['die']} differs from {base['die']}")

    # north pins keep their layers and their order from west to east
    north = [name for name in names if sides[name] == ("north", "north")]
    off_layer = [name for name in north
                 if [shape[0] for shape in base["pins"][name]] != [shape[0] for shape in strip["pins"][name]]]
    for name in off_layer:
        problems.append(f"north pin {name} changed layer")
    order_base = sorted(north, key=lambda name: (base["pins"][name][0][1], name))
    order_strip = sorted(north, key=lambda name: (strip["pins"][name][0][1], name))
    if order_base != order_strip:
        first = next(k for k, (a, b) in enumerate(zip(order_base, order_strip)) if a != b)
        problems.append(f"north pins out of order from position {first}: {order_base[first]} in the base, "
                        f"{order_strip[first]} in the strip")
    drops = {round(base["pins"][name][0][4] - strip["pins"][name][0][4], 3) for name in north}
    slides = sum(1 for name in north if base["pins"][name][0][1] != strip["pins"][name][0][1])

    # no west or east pin in the top tenth of its edge, in either revision
    high = {}
    for index, (label, design) in enumerate((("base", base), ("strip", strip))):
        die = design["die"]
        limit = die[1] + args.share * (die[3] - die[1])
        high[label] = (limit, [name for name in names if sides[name][index] in ("west", "east")
                               and max(shape[4] for shape in design["pins"][name]) > limit])
        for name in high[label][1]:
            problems.append(f"{sides[name][index]} pin {name} lies in the top tenth of its edge in the {label} revision")

    print(f"compare pins: base {args.base} ({len(base['pins'])} signal pins), "
          f"strip {args.strip} ({len(strip['pins'])} signal pins), {base['supplies']} supply pins each")
    for edge in ("west", "south", "east", "north") if args.same_outline else ("west", "south", "east"):
        print(f"{edge}: {counts[edge][0]} pins, {counts[edge][1]} moved")
    print(f"north: {len(north)} pins, {len(off_layer)} off their layers, order "
          f"{'the same' if order_base == order_strip else 'changed'}, edge moved south by "
          f"{', '.join(f'{drop:.3f}' for drop in sorted(drops)) or 'nothing'} um, {slides} moved along it")
    print(f"west and east pins in the top tenth: {len(high['base'][1])} in the base (above {high['base'][0]:.3f} um), "
          f"{len(high['strip'][1])} in the strip (above {high['strip'][0]:.3f} um)")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
