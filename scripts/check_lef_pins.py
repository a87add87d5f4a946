#!/usr/bin/env python3
import argparse
import sys

# DEF orientations as (x, y) -> (x', y') about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                yield number, word


def read_def(path):
    design = {"units": None, "die": None, "pins": {}}
    words = tokens(path)
    for number, word in words:
        if word == "UNITS":
            values = [next(words)[1] for _ in range(3)]
            if values[:2] != ["DISTANCE", "MICRONS"]:
                raise Failure(f"{path}:{number}: cannot read UNITS")
            design["units"] = int(values[2])
        elif word == "DIEAREA":
            points = []
            for _, item in words:
                if item == ";":
                    break
                if item not in "()":
                    points.append(int(item))
            if len(points) != 4:
                raise Failure(f"{path}:{number}: the die is not a rectangle")
            design["die"] = tuple(points)
        elif word == "PINS":
            read_def_pins(path, words, design["pins"])
            break
    if design["units"] is None or design["die"] is None:
        raise Failure(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if not design["pins"]:
        raise Failure(f"{path}: no PINS section")
    return design


def read_def_pins(path, words, pins):
    next(words)
    next(words)
    statement = []
    for number, word in words:
        if word == "END":
            break
        if word == ";":
            name, pin = read_def_pin(path, number, statement)
            pins[name] = pin
            statement = []
        else:
            statement.append(word)


def read_def_pin(path, number, words):
    if words[0] != "-":
        raise Failure(f"{path}:{number}: cannot read pin statement '{' '.join(words[:4])}'")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            ports.append({"shapes": [], "place": None})
        elif word == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = words[index + 1]
            start = words.index("(", index)
            values = [int(item) for item in words[start:start + 8] if item not in "()"]
            if len(values) != 4:
                raise Failure(f"{path}:{number}: cannot read the shape of pin {name}")
            ports[-1]["shapes"].append((layer, values))
            index = start + 7
        elif word in ("POLYGON", "VIA"):
            raise Failure(f"{path}:{number}: pin {name} has a {word}, which this check does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                raise Failure(f"{path}:{number}: pin {name} has orientation {orientation}")
            ports[-1]["place"] = (x, y, orientation)
            index += 5
        index += 1
    for port in ports:
        if port["place"] is None:
            if port["shapes"]:
                raise Failure(f"{path}:{number}: pin {name} has shapes but no placement")
            continue
        x, y, orientation = port["place"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [ORIENTATIONS[orientation](*point) for point in ((x1, y1), (x2, y2))]
            xs = sorted(point[0] + x for point in corners)
            ys = sorted(point[1] + y for point in corners)
            pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
    return name, pin


def read_lef(path, top, units):
    words = list(tokens(path))
    for index, (number, word) in enumerate(words[:-1]):
        if word == "MACRO" and words[index + 1][1] == top:
            macro = read_lef_macro(path, words, index + 2, units)
            break
    else:
        raise Failure(f"{path}: no MACRO {top}")
    if not macro["pins"]:
        raise Failure(f"{path}: MACRO {top} has no pins")
    return macro


def to_units(path, number, text, units):
    try:
        return round(float(text) * units)
    except ValueError:
        raise Failure(f"{path}:{number}: '{text}' is not a number")


def read_lef_macro(path, words, index, units):
    macro = {"size": None, "origin": (0, 0), "pins": {}}
    while index < len(words):
        number, word = words[index]
        if word == "SIZE":
            width, height = words[index + 1][1], words[index + 3][1]
            macro["size"] = (to_units(path, number, width, units), to_units(path, number, height, units))
        elif word == "ORIGIN":
            x, y = words[index + 1][1], words[index + 2][1]
            macro["origin"] = (to_units(path, number, x, units), to_units(path, number, y, units))
        elif word == "PIN":
            name = words[index + 1][1]
            pin, index = read_lef_pin(path, words, index + 2, name, units)
            macro["pins"][name] = pin
        elif word in ("OBS", "END"):
            break
        index += 1
    if macro["size"] is None:
        raise Failure(f"{path}: the macro has no SIZE")
    return macro


def read_lef_pin(path, words, index, name, units):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    layer = None
    while index < len(words):
        number, word = words[index]
        if word == "END" and words[index + 1][1] == name:
            return pin, index + 1
        if word == "END":
            layer = None
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1][1]
        elif word == "USE":
            pin["use"] = words[index + 1][1]
        elif word == "LAYER":
            layer = words[index + 1][1]
        elif word == "RECT":
            values = []
            while words[index + 1][1] != ";":
                index += 1
                values.append(words[index][1])
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Failure(f"{path}:{number}: cannot read a RECT of pin {name}")
            x1, y1, x2, y2 = (to_units(path, number, value, units) for value in values)
            pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("POLYGON", "VIA"):
            raise Failure(f"{path}:{number}: pin {name} has a {word}, which this check does not read")
        index += 1
    raise Failure(f"{path}: pin {name} has no END")


def describe(shapes, units):
    return ", ".join(f"{layer} ({x1 / units:g} {y1 / units:g}) ({x2 / units:g} {y2 / units:g})"
                     for layer, x1, y1, x2, y2 in sorted(shapes)[:3]) + (" ..." if len(shapes) > 3 else "")


def compare(design, macro, units):
    failures = []
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    size = (die_x2 - die_x1, die_y2 - die_y1)
    if macro["size"] != size:
        failures.append(f"outline: LEF SIZE {macro['size'][0] / units:g} BY {macro['size'][1] / units:g}, "
                        f"DEF die {size[0] / units:g} by {size[1] / units:g}")

    # the DEF's shapes relative to the die's lower left corner, the LEF's shifted by its ORIGIN
    origin_x, origin_y = macro["origin"]
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        failures.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        failures.append(f"pin {name}: in the LEF, not in the DEF")
    shapes = 0
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        placed = design["pins"][name]
        abstract = macro["pins"][name]
        if placed["direction"] != abstract["direction"]:
            failures.append(f"pin {name}: direction {abstract['direction']} in the LEF, {placed['direction']} in the DEF")
        if placed["use"] != abstract["use"]:
            failures.append(f"pin {name}: use {abstract['use']} in the LEF, {placed['use']} in the DEF")
        expected = {(layer, x1 - die_x1, y1 - die_y1, x2 - die_x1, y2 - die_y1)
                    for layer, x1, y1, x2, y2 in placed["shapes"]}
        found = {(layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                 for layer, x1, y1, x2, y2 in abstract["shapes"]}
        shapes += len(expected)
        if not expected:
            failures.append(f"pin {name}: no shape in the DEF")
        elif {shape[0] for shape in expected} != {shape[0] for shape in found}:
            failures.append(f"pin {name}: layer {' '.join(sorted({shape[0] for shape in found}))} in the LEF, "
                            f"{' '.join(sorted({shape[0] for shape in expected}))} in the DEF")
        elif expected != found:
            failures.append(f"pin {name}: LEF {describe(found, units)}, DEF {describe(expected, units)}")
    return failures, shapes


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with the placed pins of the "
                                     "block's DEF: names, directions, uses, layers and shapes.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        units = design["units"]
        macro = read_lef(args.lef, args.top, units)
        failures, shapes = compare(design, macro, units)
    except (Failure, OSError, StopIteration, ValueError, IndexError) as error:
        print(f"FAIL lef pins: {error or 'unexpected end of file'}")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    layers = {}
    for pin in design["pins"].values():
        for shape in pin["shapes"]:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    width = (design["die"][2] - design["die"][0]) / units
    height = (design["die"][3] - design["die"][1]) / units
    summary = (f"{len(design['pins'])} pins in the DEF, {len(macro['pins'])} in the LEF, {shapes} shapes "
               f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}), "
               f"outline {width:g} x {height:g} um")
    if failures:
        print(f"FAIL lef pins: {len(failures)} differences; {summary}")
        return 1
    print(f"PASS lef pins: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
