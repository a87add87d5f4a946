#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys


class Failure(Exception):
    pass


# units by instance prefix, in the order of the table
UNITS = (
    ("lanes", r"g_lane\[(\d+)\]\.u_lane\."),
    ("crossbar", r"u_xbar\."),
    ("channel queues", r"g_channel\[(\d+)\]\.u_queue\."),
    ("tally", r"g_channel\[(\d+)\]\.u_tally\."),
    ("open-count array", r"u_open_count\."),
    ("fetch and element buffer", r"u_fetch\."),
    ("dispatch", r"u_dispatch\."),
    ("retire", r"u_retire\."),
    ("registers, crossings and resets", r"u_(?:regs|cdc|core_reset|ahb_reset|ahb_bus_reset)\."),
    ("command intake", r"u_intake\."),
    ("clock muxes", r"u_(?:core|ahb)_clock_mux\."),
)
UNASSIGNED = "unassigned"

# The grant is made in the crossbar and returned to the lanes in the same cycle, so the cells
# that feed registers of both come from the arbiters and are counted with the crossbar.
SHARED_OWNER = {frozenset({"lanes", "crossbar"}): "crossbar"}

# growth from synthesis, and the cells added by the layout by instance name and master
SYNTHESIZED = "synthesized standard cells"
SCAN = "scan flops"
SIZING = "sizing and threshold changes"
REMOVED = "synthesized cells removed by repair"
ADDED_KINDS = (
    ("logic rebuilt by repair", r"remap\d+", None),
    ("input port buffers", r"input\d+", r"BUF\w+"),
    ("output port buffers", r"output\d+", r"BUF\w+"),
    ("tie cells", None, r"TIE(HI|LO)\w+"),
    ("clock tree buffers", r"clkbuf_\w+", r"(BUF|INV|CKINV)\w+"),
    ("clock gates", None, r"ICG\w+"),
    ("repair buffers", r"(rebuffer|load_slew|split|wire|max_length|max_cap)\d+", r"(BUF|INV|CKINV)\w+"),
    ("hold buffers", r"hold\d+", r"(BUF|INV|CKINV|HB)\w+"),
)
OTHER = "other"

MASTER_FAMILY = re.compile(r"^(.*?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(?:R|L|SL)$")


def opened(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*([^;]*?)\s*;?\s*$")
    for path in paths:
        depth = 0
        cell = None
        pins = None
        in_comment = False
        with opened(path) as stream:
            for number, line in enumerate(stream, 1):
                if in_comment or "/*" in line:
                    text = ""
                    rest = line
                    while rest:
                        if in_comment:
                            end = rest.find("*/")
                            if end < 0:
                                rest = ""
                            else:
                                rest = rest[end + 2:]
                                in_comment = False
                        else:
                            start = rest.find("/*")
                            if start < 0:
                                text += rest
                                rest = ""
                            else:
                                text += rest[:start]
                                rest = rest[start + 2:]
                                in_comment = True
                    line = text
                opening = group.match(line)
                if opening:
                    kind, names = opening.group(1), opening.group(2)
                    if depth == 1 and kind == "cell":
                        name = names.strip().strip('"')
                        cell = cells.setdefault(name, {"area": None, "pins": {}, "flop": False})
                    elif depth == 2 and cell is not None and kind in ("pin", "bus", "bundle"):
                        pins = [item.strip().strip('"') for item in names.split(",")]
                    elif depth == 2 and cell is not None and kind == "ff":
                        cell["flop"] = True
                else:
                    setting = attribute.match(line)
                    if setting and cell is not None:
                        key, value = setting.group(1), setting.group(2).strip().strip('"')
                        if depth == 2 and key == "area":
                            try:
                                cell["area"] = float(value)
                            except ValueError:
                                raise Failure(f"{path}:{number}: area '{value}' is not a number")
                        elif depth == 3 and key == "direction" and pins:
                            for pin in pins:
                                cell["pins"][pin] = value
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    raise Failure(f"{path}:{number}: unbalanced braces")
                if depth <= 1:
                    cell = None
                if depth <= 2:
                    pins = None
        if depth != 0 or in_comment:
            raise Failure(f"{path}: ends inside a group or comment")
    missing = sorted(name for name, cell in cells.items() if cell["area"] is None)
    if missing:
        raise Failure(f"liberty cells without an area: {', '.join(missing[:5])}")
    return cells


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with opened(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[:2] == ["END", name]:
                    name = None
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and macros[name]["size"] is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure(f"{path}:{number}: unreadable SIZE")
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


# structural verilog
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)


class Tokens:
    def __init__(self, path):
        with opened(path) as stream:
            self.text = stream.read()
        self.path = path
        self.scanner = TOKEN.finditer(self.text)
        self.line = 1
        self.offset = 0
        self.current = None
        self.advance()

    def advance(self):
        for match in self.scanner:
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.line += self.text.count("\n", self.offset, match.start())
            self.offset = match.start()
            if kind == "bad":
                self.fail(f"unexpected character '{match.group()}'")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.current = (kind, value)
            return
        self.current = (None, None)

    def fail(self, message):
        raise Failure(f"{self.path}:{self.line}: {message}")

    def peek(self):
        return self.current[1]

    def take(self, expected=None, kind=None):
        current_kind, value = self.current
        if current_kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        if kind is not None and current_kind not in kind:
            self.fail(f"expected a {' or '.join(kind)}, found '{value}'")
        self.advance()
        return value


def read_range(tokens):
    tokens.take("[")
    high = int(tokens.take(kind=("number",)))
    low = high
    if tokens.peek() == ":":
        tokens.take(":")
        low = int(tokens.take(kind=("number",)))
    tokens.take("]")
    return high, low


def bits_of(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(tokens, vectors):
    if tokens.peek() == "{":
        tokens.take("{")
        bits = read_expression(tokens, vectors)
        while tokens.peek() == ",":
            tokens.take(",")
            bits += read_expression(tokens, vectors)
        tokens.take("}")
        return bits
    kind = tokens.current[0]
    if kind == "number":
        value = tokens.take()
        return [None] * (int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1)
    name = tokens.take(kind=("name", "escaped"))
    if tokens.peek() == "[":
        high, low = read_range(tokens)
        return bits_of(name, (high, low)) if high != low else [f"{name}[{high}]"]
    return bits_of(name, vectors.get(name))


def read_netlist(path, connections=True):
    tokens = Tokens(path)
    modules = []
    while tokens.peek() is not None:
        tokens.take("module")
        module = {"name": tokens.take(kind=("name", "escaped")), "ports": {}, "instances": {},
                  "assigns": []}
        vectors = {}
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.take(kind=("name", "escaped"))
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        while tokens.peek() != "endmodule":
            word = tokens.take(kind=("name", "escaped"))
            if word in ("input", "output", "inout", "wire"):
                bounds = read_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = tokens.take(kind=("name", "escaped"))
                    if bounds is not None:
                        vectors[name] = bounds
                    if word != "wire":
                        module["ports"][name] = (word, bounds)
                    if tokens.peek() != ",":
                        break
                    tokens.take(",")
                tokens.take(";")
            elif word == "assign":
                left = read_expression(tokens, vectors)
                tokens.take("=")
                right = read_expression(tokens, vectors)
                tokens.take(";")
                if len(left) != len(right):
                    tokens.fail("assign of unequal widths")
                module["assigns"].append((left, right))
            else:
                master = word
                if tokens.peek() == "#":
                    tokens.fail("parameters on an instance")
                name = tokens.take(kind=("name", "escaped"))
                if name in module["instances"]:
                    tokens.fail(f"instance {name} appears twice")
                pins = {}
                tokens.take("(")
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take(kind=("name", "escaped"))
                    tokens.take("(")
                    bits = read_expression(tokens, vectors) if tokens.peek() != ")" else []
                    tokens.take(")")
                    if connections:
                        pins[pin] = bits
                    if tokens.peek() == ",":
                        tokens.take(",")
                    elif tokens.peek() != ")":
                        tokens.fail(f"expected ',' or ')' after pin {pin}")
                tokens.take(")")
                tokens.take(";")
                module["instances"][name] = (master, pins)
        tokens.take("endmodule")
        modules.append(module)
    if len(modules) != 1:
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")
    return modules[0]


# routed layout
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "HISTORY"}
DEF_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
               "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    declared = None
    section = None
    statement = []
    start = 0
    ended = False
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise Failure(f"{path}:{number}: text after END DESIGN")
            if section is not None and section != "COMPONENTS":
                if words[:2] == ["END", section]:
                    section = None
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise Failure(f"{path}:{start}: component without ';'")
                    section = None
                    continue
                if not statement:
                    if words[0] != "-":
                        raise Failure(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
                    start = number
                statement += words
                if statement[-1] != ";":
                    continue
                parts = statement[:-1]
                statement = []
                if len(parts) < 3:
                    raise Failure(f"{path}:{start}: component without a master")
                name, master = unescape(parts[1]), parts[2]
                status = None
                index = 3
                while index < len(parts):
                    if parts[index] != "+" or index + 1 >= len(parts) or parts[index + 1] not in DEF_OPTIONS:
                        raise Failure(f"{path}:{start}: unparsed component option '{' '.join(parts[index:index + 2])}'")
                    option = parts[index + 1]
                    if option in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = option
                    index += 2
                    while index < len(parts) and parts[index] != "+":
                        index += 1
                if name in components:
                    raise Failure(f"{path}:{start}: component {name} appears twice")
                components[name] = (master, status)
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword == "COMPONENTS":
                if len(words) != 3 or words[2] != ";":
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
                declared = int(words[1])
                section = "COMPONENTS"
            elif keyword in DEF_SECTIONS:
                section = keyword
            elif keyword in DEF_STATEMENTS and words[-1] == ";":
                pass
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise Failure(f"{path}: no END DESIGN")
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise Failure(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
    return components


# cells by unit
def unit_of(name, patterns):
    for unit, pattern in patterns:
        match = pattern.match(name)
        if match:
            return unit, (match.group(1) if match.groups() else None)
    return None


def attribute_units(netlist, liberty):
    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
    ports = netlist["ports"]
    instances = netlist["instances"]

    owner = {}
    for name, (master, _) in instances.items():
        if name.startswith("_"):
            continue
        found = unit_of(name, patterns)
        if found is None:
            raise Failure(f"synthesized cell {name} ({master}) has a prefix that names no unit")
        owner[name] = found

    # one bit per copy of a unit, and one for the ports
    copies = sorted(set(owner.values()), key=lambda item: (item[0], -1 if item[1] is None else int(item[1])))
    bit = {copy: 1 << index for index, copy in enumerate(copies)}
    port_bit = 1 << len(copies)

    # net aliases from assigns
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in netlist["assigns"]:
        for target, source in zip(left, right):
            if target is not None and source is not None and root(target) != root(source):
                alias[root(target)] = root(source)

    def port_name(net):
        return net.split("[", 1)[0] if net.split("[", 1)[0] in ports else None

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = liberty[master]
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise Failure(f"{name}: {master} has no pin {pin} in the liberty files")
            for net in bits:
                if net is None:
                    continue
                net = root(net)
                if direction == "output":
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
                elif direction == "input":
                    loads[net].append(name)
                else:
                    raise Failure(f"{name}: pin {pin} of {master} is {direction}")

    unnamed = [name for name in instances if name not in owner]
    fanout = {name: set() for name in unnamed}
    fanin = {name: set() for name in unnamed}
    seen_out = dict.fromkeys(unnamed, 0)
    seen_in = dict.fromkeys(unnamed, 0)
    for name in unnamed:
        for pin, bits in instances[name][1].items():
            direction = liberty[instances[name][0]]["pins"][pin]
            for net in bits:
                if net is None:
                    continue
                net = root(net)
                if direction == "output":
                    if port_name(net) is not None and ports[port_name(net)][0] != "input":
                        seen_out[name] |= port_bit
                    for load in loads.get(net, ()):
                        if load in owner:
                            seen_out[name] |= bit[owner[load]]
                        else:
                            fanout[name].add(load)
                else:
                    driver = drivers.get(net)
                    if driver is None:
                        if port_name(net) is None:
                            raise Failure(f"net {net} at {name}/{pin} has no driver")
                        seen_in[name] |= port_bit
                    elif driver in owner:
                        seen_in[name] |= bit[owner[driver]]
                    else:
                        fanin[name].add(driver)

    # cones through the unnamed cells, which must hold no loop
    def close(seen, edges):
        order = []
        state = dict.fromkeys(edges, 0)
        for start in edges:
            if state[start]:
                continue
            stack = [(start, iter(edges[start]))]
            state[start] = 1
            while stack:
                node, rest = stack[-1]
                step = next(rest, None)
                if step is None:
                    stack.pop()
                    state[node] = 2
                    order.append(node)
                elif state[step] == 1:
                    raise Failure(f"combinational loop through {step}")
                elif state[step] == 0:
                    state[step] = 1
                    stack.append((step, iter(edges[step])))
        for node in order:
            for step in edges[node]:
                seen[node] |= seen[step]

    close(seen_out, fanout)
    close(seen_in, fanin)

    def units_in(mask):
        return {copy[0] for copy in copies if mask & bit[copy]}

    def single_copy(mask, unit):
        found = [copy for copy in copies if copy[0] == unit and mask & bit[copy]]
        return found[0] if len(found) == 1 else (unit, None)

    assigned = {}
    how = collections.Counter()
    for name in unnamed:
        targets = units_in(seen_out[name])
        sources = units_in(seen_in[name])
        if len(targets) == 1:
            unit = next(iter(targets))
            assigned[name] = single_copy(seen_out[name], unit)
            how["feeds one unit"] += 1
        elif frozenset(targets) in SHARED_OWNER:
            assigned[name] = (SHARED_OWNER[frozenset(targets)], None)
            how["shared by rule"] += 1
        elif len(sources) == 1:
            unit = next(iter(sources))
            assigned[name] = single_copy(seen_in[name], unit)
            how["fed by one unit"] += 1
        else:
            assigned[name] = (UNASSIGNED, None)
            how["unassigned"] += 1
    return owner, assigned, how


def unit_table(netlist, liberty, lef):
    owner, assigned, how = attribute_units(netlist, liberty)
    rows = collections.OrderedDict((unit, {"copies": set(), "cells": 0, "named": 0, "flops": 0, "area": 0.0})
                                   for unit in [unit for unit, _ in UNITS] + [UNASSIGNED])
    for name, (master, _) in netlist["instances"].items():
        cell = liberty[master]
        named = name in owner
        unit, copy = owner[name] if named else assigned[name]
        row = rows[unit]
        if copy is not None:
            row["copies"].add(copy)
        if lef.get(master, {}).get("class") == "BLOCK":
            continue
        row["cells"] += 1
        row["named"] += named
        row["flops"] += cell["flop"]
        row["area"] += cell["area"]
    return rows, how


# growth from synthesis to the routed layout
def family(master):
    match = MASTER_FAMILY.match(master)
    return match.group(1) if match else master


def growth_table(synthesized, routed, liberty, lef):
    rows = collections.OrderedDict()
    for kind in [SYNTHESIZED, SCAN, SIZING, REMOVED] + [kind for kind, _, _ in ADDED_KINDS] + [OTHER]:
        rows[kind] = {"count": 0, "area": 0.0}

    def add(kind, count, area):
        rows[kind]["count"] += count
        rows[kind]["area"] += area

    def area_of(master):
        if master in liberty:
            return liberty[master]["area"]
        size = lef[master]["size"]
        return size[0] * size[1]

    def is_macro(master):
        return lef.get(master, {}).get("class") == "BLOCK"

    synthesized_cells = {name: master for name, master in synthesized.items() if not is_macro(master)}
    add(SYNTHESIZED, len(synthesized_cells), sum(map(area_of, synthesized_cells.values())))
    swapped = 0
    for name, master in synthesized_cells.items():
        if name not in routed:
            add(REMOVED, -1, -area_of(master))
            continue
        final = routed[name][0]
        before, after = family(master), family(final)
        if before == "DFFHQN" and after == "SDFH":
            twin = master.replace("DFFHQN", "SDFH")
            if twin not in liberty:
                raise Failure(f"no scan twin {twin} for {name}")
            swapped += 1
            add(SCAN, 0, area_of(twin) - area_of(master))
            add(SIZING, 0, area_of(final) - area_of(twin))
        elif before == after:
            add(SIZING, 0, area_of(final) - area_of(master))
        else:
            add(OTHER, 0, area_of(final) - area_of(master))
    rows[SCAN]["label"] = f"scan flops ({swapped:,} swapped to SDFH)"

    kinds = [(kind, re.compile(name) if name else None, re.compile(master) if master else None)
             for kind, name, master in ADDED_KINDS]
    physical = collections.Counter()
    physical_area = collections.Counter()
    for name, (master, status) in routed.items():
        if status not in ("PLACED", "FIXED", "COVER"):
            raise Failure(f"routed cell {name} is not placed")
        if master not in liberty and master not in lef:
            raise Failure(f"routed cell {name} has master {master}, found in no liberty or LEF file")
        if is_macro(master):
            size = lef[master]["size"]
            physical["macros"] += 1
            physical_area["macros"] += size[0] * size[1]
        elif master.startswith(("FILLER", "DECAP")):
            physical["fill"] += 1
            physical_area["fill"] += area_of(master)
        elif master.startswith("TAPCELL"):
            physical["taps"] += 1
            physical_area["taps"] += area_of(master)
        elif name not in synthesized_cells:
            for kind, name_pattern, master_pattern in kinds:
                if name_pattern is not None and not name_pattern.fullmatch(name):
                    continue
                if master_pattern is not None and not master_pattern.fullmatch(master):
                    continue
                add(kind, 1, area_of(master))
                break
            else:
                add(OTHER, 1, area_of(master))
    return rows, physical, physical_area


def number(value, digits=0, sign=False):
    return f"{value:{'+' if sign else ''},.{digits}f}"


def percent(part, whole, sign=False):
    return f"{100 * part / whole:{'+' if sign else ''}.1f}%"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {item}".rstrip() for item in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells and area per unit of the synthesized netlist, and "
                                     "their growth to the routed layout, as reStructuredText tables")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--routed-def", required=True, help="routed DEF")
    parser.add_argument("--routed-netlist", required=True, help="netlist written with the routed DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        lef = read_lef(args.lef)
        netlist = read_netlist(args.synthesized)
        unknown = sorted({master for master, _ in netlist["instances"].values() if master not in liberty})
        if unknown:
            raise Failure(f"{args.synthesized}: masters in no liberty file: {', '.join(unknown)}")
        routed = read_def(args.routed_def)
        routed_netlist = read_netlist(args.routed_netlist, connections=False)["instances"]
        if set(routed) != set(routed_netlist):
            only_def = sorted(set(routed) - set(routed_netlist))
            only_netlist = sorted(set(routed_netlist) - set(routed))
            raise Failure(f"the routed DEF and netlist differ: {len(only_def)} cells only in the DEF "
                          f"{only_def[:3]}, {len(only_netlist)} only in the netlist {only_netlist[:3]}")
        for name, (master, _) in routed_netlist.items():
            if routed[name][0] != master:
                raise Failure(f"{name} is a {routed[name][0]} in the DEF and a {master} in the netlist")

        units, how = unit_table(netlist, liberty, lef)
        synthesized = {name: master for name, (master, _) in netlist["instances"].items()}
        growth, physical, physical_area = growth_table(synthesized, routed, liberty, lef)

        total_cells = sum(row["cells"] for row in units.values())
        total_area = sum(row["area"] for row in units.values())
        base = growth[SYNTHESIZED]
        if total_cells != base["count"] or abs(total_area - base["area"]) > 0.01:
            raise Failure("the units do not add up to the synthesized netlist")
        placed = sum(row["count"] for row in growth.values())
        placed_area = sum(row["area"] for row in growth.values())
        logic = len(routed) - sum(physical.values())
        if placed != logic:
            raise Failure(f"the kinds add up to {placed} cells, the DEF places {logic}")
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    print(f".. generated by scripts/size_table.py from {args.synthesized}, {args.routed_def} and "
          f"{args.routed_netlist}")
    print()
    rows = []
    for unit, row in units.items():
        copies = max(1, len(row["copies"]))
        rows.append([unit, copies if unit != UNASSIGNED else "", number(row["cells"]), number(row["cells"] - row["named"]),
                     number(row["flops"]), number(row["area"], 1), percent(row["area"], total_area),
                     number(row["cells"] / copies) if copies > 1 else "",
                     number(row["area"] / copies, 1) if copies > 1 else ""])
    rows.append(["total", "", number(total_cells),
                 number(sum(row["cells"] - row["named"] for row in units.values())),
                 number(sum(row["flops"] for row in units.values())), number(total_area, 1), "100.0%", "", ""])
    print(list_table("Synthesized cells by unit",
                     ["Unit", "Copies", "Cells", "By connection", "Flops", "Area (um2)", "Share",
                      "Cells per copy", "Area per copy (um2)"], rows))
    print()
    print(f".. cells without a unit prefix: {number(how['feeds one unit'])} by the registers they feed, "
          f"{number(how['shared by rule'])} by the grant rule, {number(how['fed by one unit'])} by the registers "
          f"that feed them, {number(how['unassigned'])} unassigned")
    print()
    rows = []
    for kind, row in growth.items():
        sign = kind != SYNTHESIZED
        rows.append([row.get("label", kind), number(row["count"], sign=sign), number(row["area"], 1, sign=sign),
                     percent(row["count"], base["count"], sign), percent(row["area"], base["area"], sign)])
    rows.append(["placed standard cells", number(placed), number(placed_area, 1),
                 percent(placed, base["count"]), percent(placed_area, base["area"])])
    rows.append(["taps and end caps", number(physical["taps"], sign=True), number(physical_area["taps"], 1, sign=True),
                 "", ""])
    rows.append(["placed standard cells with taps", number(placed + physical["taps"]),
                 number(placed_area + physical_area["taps"], 1), "", ""])
    rows.append(["SRAM macros", number(physical["macros"]), number(physical_area["macros"], 1), "", ""])
    rows.append(["fill", number(physical["fill"]), number(physical_area["fill"], 1), "", ""])
    rows.append(["components of the DEF", number(len(routed)), "", "", ""])
    print(list_table("Growth from synthesis to the routed layout",
                     ["Kind", "Cells", "Area (um2)", "Cells against synthesis", "Area against synthesis"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
