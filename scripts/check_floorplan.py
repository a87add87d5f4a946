#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re
import sys
import tomllib

CHECKS = ("utilization", "keepouts", "pins", "macros", "layers", "slvt", "scan")


class Failure(Exception):
    pass


def tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|[()]|[^\s()]+', line):
                yield token


def read_lef(paths):
    sites, macros = {}, {}
    for path in paths:
        stream = tokens(path)
        for token in stream:
            if token == "PROPERTYDEFINITIONS":
                while not (next(stream) == "END" and next(stream) == "PROPERTYDEFINITIONS"):
                    pass
            elif token in ("SITE", "MACRO"):
                name = next(stream)
                entry = {"class": None, "size": None}
                item = next(stream)
                while True:
                    if item == "END":
                        item = next(stream)
                        if item == name:
                            break
                        continue
                    if item == "CLASS" and entry["class"] is None:
                        entry["class"] = next(stream)
                    elif item == "SIZE" and entry["size"] is None:
                        width = float(next(stream))
                        next(stream)
                        entry["size"] = (width, float(next(stream)))
                    item = next(stream)
                (sites if token == "SITE" else macros)[name] = entry
    return sites, macros


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "wires": collections.Counter()}
    stream = tokens(path)
    for token in stream:
        if token == "UNITS":
            next(stream), next(stream)
            design["units"] = float(next(stream))
        elif token == "DIEAREA":
            points = []
            for item in stream:
                if item == ";":
                    break
                if item not in "()":
                    points.append(float(item))
            design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif token == "ROW":
            words = []
            for item in stream:
                if item == ";":
                    break
                words.append(item)
            x, y, count_x, count_y = float(words[2]), float(words[3]), int(words[6]), int(words[8])
            step_x, step_y = float(words[10]), float(words[11])
            design["rows"].append({"site": words[1], "x": x, "y": y, "count_x": count_x,
                                   "count_y": count_y, "step_x": step_x, "step_y": step_y})
        elif token == "COMPONENTS":
            read_components(stream, design)
        elif token == "PINS":
            read_pins(stream, design)
        elif token == "BLOCKAGES":
            read_blockages(stream, design)
        elif token == "NETS":
            read_nets(stream, design)
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Failure("the DEF lacks UNITS, DIEAREA or ROW")
    return design


def statements(stream, section):
    words = []
    for item in stream:
        if item == "END":
            if next(stream) == section:
                return
            continue
        words.append(item)
        if item == ";":
            if words[0] == "-":
                yield words
            words = []


def read_components(stream, design):
    for words in statements(stream, "COMPONENTS"):
        component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
        for index, item in enumerate(words):
            if item in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = item
                component["location"] = (float(words[index + 2]), float(words[index + 3]))
                component["orient"] = words[index + 5]
            elif item == "HALO":
                values = words[index + 1:index + 5]
                if values and values[0] == "SOFT":
                    values = words[index + 2:index + 6]
                component["halo"] = tuple(float(value) for value in values)
        design["components"][words[1]] = component


def read_pins(stream, design):
    for words in statements(stream, "PINS"):
        pin = {"net": None, "layer": None, "rect": None, "location": None, "direction": None, "use": None}
        for index, item in enumerate(words):
            if item == "NET":
                pin["net"] = words[index + 1]
            elif item == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif item == "USE":
                pin["use"] = words[index + 1]
            elif item == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                numbers = [value for value in words[index + 2:index + 10] if value not in "()"][:4]
                pin["rect"] = tuple(float(value) for value in numbers)
            elif item in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                pin["location"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][words[1]] = pin


def read_blockages(stream, design):
    for words in statements(stream, "BLOCKAGES"):
        if "PLACEMENT" in words:
            numbers = [float(value) for value in words[words.index("RECT") + 1:] if value not in "();"]
            design["blockages"].append(tuple(numbers[:4]))


def read_nets(stream, design):
    for words in statements(stream, "NETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for position, item in enumerate(words):
            if item in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                design["wires"][words[position + 1]] += 1


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        top = None
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


class Floorplan:
    def __init__(self, design, sites, macros, settings):
        self.design, self.settings = design, settings
        unit = design["units"]
        self.die = tuple(value / unit for value in design["die"])
        rows = design["rows"]
        site = sites.get(rows[0]["site"])
        if site is None or site["size"] is None:
            raise Failure(f"no LEF size for site {rows[0]['site']}")
        self.site_width, self.row_height = site["size"]
        self.core = (min(row["x"] for row in rows) / unit, min(row["y"] for row in rows) / unit,
                     max(row["x"] / unit + row["count_x"] * row["step_x"] / unit for row in rows),
                     max(row["y"] for row in rows) / unit + self.row_height)
        self.cells, self.macros = [], []
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None or master["size"] is None:
                raise Failure(f"no LEF size for {component['master']}")
            if component["location"] is None:
                self.cells.append((name, component, None))
                continue
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = (value / unit for value in component["location"])
            box = (x, y, x + width, y + height)
            if master["class"] == "BLOCK":
                self.macros.append((name, component, box))
            else:
                self.cells.append((name, component, box))
        halo = settings["halo"]
        self.halos = [clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), self.core)
                      for _, _, box in self.macros]
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        self.free_area = core_area - union_area(self.halos)
        self.strip = settings["strip_share"] * self.free_area / (self.core[2] - self.core[0])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def physical_only(master):
    return master.startswith(("FILLER", "DECAP"))


def check_utilization(plan, args):
    area = 0.0
    for name, component, box in plan.cells:
        if box is None:
            raise Failure(f"{name} is not placed")
        if not physical_only(component["master"]):
            area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = area / plan.free_area
    target = plan.settings["utilization"] if args.revision == "base" else plan.settings["strip_utilization"]
    low, high = (target - 0.01, target + 0.01) if args.stage == "routed" else (target - 0.06, target + 0.01)
    detail = (f"{100 * utilization:.2f}% ({area:.1f} um2 of cells over {plan.free_area:.1f} um2 free), "
              f"{args.stage} {args.revision} range {100 * low:.1f}% to {100 * high:.1f}%")
    if not low <= utilization <= high:
        raise Failure(detail)
    return detail


def check_keepouts(plan, args):
    if not plan.macros:
        raise Failure("no macros in the DEF")
    fences = plan.halos + [tuple(value / plan.design["units"] for value in box) for box in plan.design["blockages"]]
    offenders = [name for name, component, box in plan.cells
                 if box is not None and any(overlap(box, fence) for fence in fences)]
    for index, (name, _, box) in enumerate(plan.macros):
        for other, _, other_box in plan.macros[index + 1:]:
            if overlap(box, other_box):
                offenders.append(f"{name} on {other}")
    if offenders:
        raise Failure(f"{len(offenders)} cells in a halo or blockage, such as {offenders[0]}")
    return f"no cell in {len(plan.halos)} halos and {len(plan.design['blockages'])} blockages"


def pin_side(plan, pin):
    unit = plan.design["units"]
    x, y = pin["location"][0] / unit, pin["location"][1] / unit
    die = plan.die
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def expected_side(name):
    if re.match(r"(cmd_|m_axi_|ret_)", name):
        return "west"
    if re.match(r"ch\d+_(sub|cpl)_", name):
        return "east"
    return "north"


def bit_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pins(plan, args):
    pins = {name: pin for name, pin in plan.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not pins:
        raise Failure("no signal pins in the DEF")
    layers = {"west": plan.settings["west_east_pin_layers"], "east": plan.settings["west_east_pin_layers"],
              "north": plan.settings["north_pin_layers"]}
    edge_height = plan.die[3] - plan.die[1]
    limit = plan.settings["pin_height_share"] * (edge_height - (plan.strip if args.revision == "base" else 0.0))
    problems = []
    sides = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        side, x, y = pin_side(plan, pin)
        want = expected_side(name)
        if side != want:
            problems.append(f"{name} is on the {side} edge, not the {want}")
        if pin["layer"] not in layers[want]:
            problems.append(f"{name} is on {pin['layer']}, not {' or '.join(layers[want])}")
        if side in ("west", "east") and y > limit:
            problems.append(f"{side} pin {name} at {y:.3f} um lies above {limit:.3f} um, in the top tenth")
        sides[side].append((name, x, y, pin["layer"]))

    # alternating layers along each edge
    for side, entries in sides.items():
        entries.sort(key=lambda entry: entry[2] if side in ("west", "east") else entry[1])
        for first, second in zip(entries, entries[1:]):
            if first[3] == second[3]:
                problems.append(f"{first[0]} and {second[0]} are neighbours on one layer ({first[3]})")
                break

    # order: west north to south command, AXI4, retire; east channel order, subrequest below completion
    west = sorted(sides["west"], key=lambda entry: -entry[2])
    groups = [0 if name.startswith("cmd_") else 1 if name.startswith("m_axi_") else 2 for name, *_ in west]
    if groups != sorted(groups):
        problems.append("west pins are not command, AXI4, retire from north to south")
    east = sorted(sides["east"], key=lambda entry: entry[2])
    ranks = []
    for name, *_ in east:
        match = re.match(r"ch(\d+)_(sub|cpl)_", name)
        ranks.append((int(match.group(1)), match.group(2) == "cpl"))
    if ranks != sorted(ranks):
        problems.append("east pins are not in channel order with each subrequest port below its completion port")
    north = sorted(sides["north"], key=lambda entry: entry[1])
    groups = [0 if name.startswith("ahb_") else 2 if re.match(r"(test_mode|scan_en|scan_in|scan_out)", name) else 1
              for name, *_ in north]
    if groups != sorted(groups):
        problems.append("north pins are not AHB-Lite, clocks and resets, test from west to east")
    if problems:
        raise Failure(f"{len(problems)} problems, first: {problems[0]}")
    # the base reserves the planned strip; the strip revision has applied it, and its own core would
    # give a smaller one
    if args.revision == "base":
        strip = f" (strip {plan.strip:.3f} um)"
    elif args.applied_strip:
        applied = read_applied_strip(args.applied_strip)
        strip = f" (strip of {applied['strip_um']:.3f} um, {int(applied['strip_rows'])} rows, applied)"
    else:
        strip = ""
    return f"{len(pins)} pins on their edges and layers, west and east below {limit:.3f} um{strip}, order kept"


def read_applied_strip(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"{path}: unparsed line {line.strip()!r}")
            values[fields[0]] = float(fields[1])
    for key in ("strip_um", "strip_rows"):
        if key not in values:
            raise Failure(f"{path}: no {key}")
    return values


def check_macros(plan, args):
    settings = plan.settings
    regfiles = [(name.replace("\\", ""), component, box) for name, component, box in plan.macros
                if component["master"] == "fakeregfile_128x64"]
    context = [entry for entry in plan.macros if entry[1]["master"] == "fakeram_256x128"]
    if len(regfiles) != 24 or len(context) != 1:
        raise Failure(f"{len(regfiles)} register files and {len(context)} context tables, not 24 and 1")
    problems = []
    core = plan.core
    for name, component, box in plan.macros:
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is not fixed")
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} is turned ({component['orient']})")
        for value, origin, step in ((box[0], core[0], plan.site_width), (box[1], core[1], plan.row_height)):
            steps = (value - origin) / step
            if abs(steps - round(steps)) > 1e-3:
                problems.append(f"{name} is off the placement grid")
                break
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
        if box[3] + settings["halo"] > core[3] - plan.strip + 1e-6:
            problems.append(f"{name} reaches into the north strip")
    if not context[0][2][0] - core[0] < (core[2] - core[0]) / 3 or not context[0][2][1] - core[1] < 1.0 + 2 * plan.row_height:
        problems.append("the context table is not in the south-west")
    if context[0][1]["orient"] != "FN":
        problems.append("the context table does not face east")

    # band rows and columns
    row_bottoms = sorted({round(box[1], 3) for _, _, box in regfiles})
    four_rows = (core[3] - core[1]) >= settings["four_row_height"]
    rows, columns = (4, 6) if four_rows else (3, 8)
    if len(row_bottoms) != rows:
        problems.append(f"{len(row_bottoms)} macro rows, not {rows}")
    # rows step down to the grid on which the macro pins meet the M4 tracks, every eight placement rows
    snap = 8 * plan.row_height
    for r, bottom in enumerate(row_bottoms):
        below = core[1] if r == 0 else row_bottoms[r - 1] + settings["band_row_pitch"] - snap
        above = core[1] + snap if r == 0 else row_bottoms[r - 1] + settings["band_row_pitch"]
        if not below - 1e-6 <= bottom <= above + 1e-6:
            problems.append(f"macro row {r} at {bottom - core[1]:.3f} um is off the pitch")
        members = sorted((box[0], name, component, box) for name, component, box in regfiles
                         if round(box[1], 3) == bottom)
        if len(members) != columns:
            problems.append(f"macro row {r} holds {len(members)} macros, not {columns}")
            continue
        if four_rows:
            channels = {int(re.findall(r"\[(\d+)\]", name)[0]) for _, name, _, _ in members}
            if channels != {2 * r, 2 * r + 1}:
                problems.append(f"macro row {r} holds channels {sorted(channels)}, not {2 * r} and {2 * r + 1}")
        for pair in range(columns // 2):
            left, right = members[2 * pair], members[2 * pair + 1]
            if left[2]["orient"] != "N" or right[2]["orient"] != "FN":
                problems.append(f"pair {pair} of row {r} is not back to back")
            if not 0 <= right[3][0] - left[3][2] < 2 * plan.site_width:
                problems.append(f"pair {pair} of row {r} is not back to back within two sites")
            if pair > 0:
                gap = left[3][0] - members[2 * pair - 1][3][2]
                if gap < settings["band_channel"] - 1e-6:
                    problems.append(f"channel of {gap:.3f} um before pair {pair} of row {r}")
        strip = core[2] - members[-1][3][2]
        if strip < 12.0 - 1e-6:
            problems.append(f"east strip of {strip:.3f} um at row {r}")
    if problems:
        raise Failure(f"{len(problems)} problems, first: {problems[0]}")
    return f"{rows} rows of {columns} register files, back to back, fixed, on the grid, below the strip"


def check_layers(plan, args):
    problems = []
    settings_layers = plan.settings["signal_layers"]
    found = 0
    for path in sorted(glob.glob("flow/*.tcl")):
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                match = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)", line)
                if match:
                    found += 1
                    if match.group(1) != settings_layers:
                        problems.append(f"{path}:{number} sets {match.group(1)}, not {settings_layers}")
    if found == 0:
        raise Failure("no set_routing_layers in the flow's scripts")
    low, high = (int(layer[1:]) for layer in settings_layers.split("-"))
    for layer, count in plan.design["wires"].items():
        match = re.fullmatch(r"M(\d+)", layer)
        if match and int(match.group(1)) > high:
            problems.append(f"{count} signal wires on {layer}")
    if problems:
        raise Failure(f"{len(problems)} problems, first: {problems[0]}")
    routed = sum(plan.design["wires"].values())
    return f"{found} settings of {settings_layers}, {routed} routed segments within M1 to M{high}"


def check_slvt(plan, args):
    counts = collections.Counter()
    for _, component, _ in plan.cells:
        master = component["master"]
        if physical_only(master) or master.startswith("TAPCELL"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        counts[match.group(1) if match else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        raise Failure("no logic cells")
    share = counts["SL"] / total
    detail = f"SLVT {counts['SL']} of {total} cells, {100 * share:.1f}% (limit {100 * plan.settings['slvt_share']:.0f}%)"
    if share > plan.settings["slvt_share"]:
        raise Failure(detail)
    return detail


def check_scan(plan, args):
    design = plan.design
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    if not scan_flops:
        return "no scan flops yet, chains not checked"
    drivers, loads = {}, collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                key = ("PIN", pin)
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = key
                else:
                    loads[net].append(key)
            elif pin in ("QN", "Q", "Y", "CON", "SN"):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def follow(net, seen):
        # through buffers and inverters to the next scan input or scan output
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    yield ("PIN", pin)
                continue
            master = design["components"][instance]["master"]
            if pin == "SI":
                yield (instance, pin)
            elif re.match(r"(BUF|INV|CKINV|HB|DLL)", master) and pin in ("A", "D") and instance not in seen:
                # buffers, inverters (repair also takes the kit's clock inverters) and lockup latches pass
                # the chain on
                seen.add(instance)
                output = net_of.get((instance, "Y")) or net_of.get((instance, "Q"))
                if output:
                    yield from follow(output, seen)

    chains, on_chains = [], set()
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        net = design["pins"][port]["net"]
        length, seen, current = 0, set(), net
        while True:
            steps = list(follow(current, seen))
            if len(steps) != 1:
                raise Failure(f"chain from {port} forks or ends after {length} flops")
            instance, pin = steps[0]
            if instance == "PIN":
                chains.append((port, pin, length))
                break
            if instance in on_chains:
                raise Failure(f"{instance} sits on two chains")
            on_chains.add(instance)
            length += 1
            current = net_of.get((instance, "QN")) or net_of.get((instance, "Q"))
            if current is None:
                raise Failure(f"{instance} has no scan output")
    if len(chains) != plan.settings["scan_chains"]:
        raise Failure(f"{len(chains)} chains, not {plan.settings['scan_chains']}")
    missing = scan_flops - on_chains
    if missing:
        raise Failure(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    lengths = [length for _, _, length in chains]
    return f"{len(chains)} chains over {len(on_chains)} flops, lengths {min(lengths)} to {max(lengths)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--revision", choices=("base", "strip"), default="base")
    parser.add_argument("--applied-strip", help="the strip revision's strip height report")
    parser.add_argument("--checks", nargs="+", choices=CHECKS, default=list(CHECKS))
    args = parser.parse_args()

    failed = 0
    try:
        with open(args.settings, "rb") as stream:
            settings = tomllib.load(stream)
        sites, macros = read_lef(args.lef)
        plan = Floorplan(read_def(args.def_file), sites, macros, settings)
    except (OSError, KeyError, ValueError, IndexError, Failure) as error:
        print(f"FAIL read: {error}")
        return 1
    for name in args.checks:
        try:
            print(f"PASS {name}: {globals()['check_' + name](plan, args)}")
        except (Failure, KeyError, ValueError, IndexError, TypeError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{len(args.checks) - failed} of {len(args.checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
