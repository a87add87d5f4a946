#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Failure, read_lef  # noqa: E402

FLAVOURS = ("SLVT", "LVT", "RVT")
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
TAGS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# layout groups, tried in order on names without a hierarchical prefix
KINDS = (
    ("clock tree", re.compile(r"(clkbuf|clkinv|clkload|clkgate|cts)")),
    ("hold repair", re.compile(r"hold\d")),
    ("timing repair", re.compile(r"(rebuffer|remap|load_slew|split|wire\d|max_cap|max_length|gate_clone|clone)")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("spares", re.compile(r"spare_")),
    ("patches", re.compile(r"eco\d*_patch")),
)
ANONYMOUS = re.compile(r"_\d+_(_\d+)?$")
UNATTRIBUTED = "unattributed logic"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name, divider):
    match = re.match(r"((?:\\.|[^\\.%s])+)[.%s]" % (re.escape(divider), re.escape(divider)), name)
    if not match:
        return None
    return re.sub(r"\[\d+\]", "", unescape(match.group(1)))


def layout_kind(name):
    plain = unescape(name)
    for kind, pattern in KINDS:
        if pattern.match(plain):
            return kind
    return "other"


def statement_lines(stream, section):
    words = []
    for line in stream:
        fields = line.split()
        if fields[:2] == ["END", section]:
            if words:
                raise Failure(f"{section} ends inside a statement: {' '.join(words[:4])}")
            return
        words.extend(fields)
        if words and words[-1] == ";":
            yield words
            words = []
    raise Failure(f"no END {section}")


def read_components(stream, header, design):
    expected = int(header[1])
    for words in statement_lines(stream, "COMPONENTS"):
        if len(words) < 4 or words[0] != "-" or words[1] in ("+", ";") or words[2] in ("+", ";"):
            raise Failure(f"unparsed component line: {' '.join(words)}")
        design["components"].append((words[1], words[2]))
    if len(design["components"]) != expected:
        raise Failure(f"COMPONENTS declares {expected}, {len(design['components'])} read")


def read_nets(stream, design):
    connections = None
    for line in stream:
        fields = line.split()
        if fields[:2] == ["END", "NETS"]:
            return
        if fields[:1] == ["-"]:
            connections = []
            design["nets"].append(connections)
            fields = fields[2:]
        if connections is None:
            continue
        for index, field in enumerate(fields):
            if field in ("+", ";"):
                connections = None
                break
            if field == "(" and index + 1 < len(fields) and fields[index + 1] != "PIN":
                connections.append(fields[index + 1])
    raise Failure("no END NETS")


def read_def(path):
    design = {"divider": "/", "components": [], "nets": [], "has_nets": False}
    found = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DIVIDERCHAR":
                design["divider"] = fields[1].strip('"')
            elif fields[0] == "COMPONENTS":
                read_components(stream, fields, design)
                found = True
            elif fields[0] == "NETS":
                read_nets(stream, design)
                design["has_nets"] = True
    if not found:
        raise Failure("no COMPONENTS section")
    return design


def attribute(design, cells, labels, fanout_limit):
    # unnamed synthesis cells take the unit of the nearest named instance over the nets. Nets of a
    # large fanout (clock, reset, scan enable) are not followed, to avoid joining units. Layout
    # buffers pass a unit on but keep their own group.
    nets_of = collections.defaultdict(list)
    nets = [net for net in design["nets"] if 2 <= len(net) <= fanout_limit]
    for index, net in enumerate(nets):
        for name in net:
            nets_of[name].append(index)
    frontier = [name for name in labels]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for index in nets_of.get(name, ()):
                for other in nets[index]:
                    if other not in labels and other in cells:
                        votes[other][labels[name]] += 1
        frontier = []
        for name, counter in votes.items():
            labels[name] = min(counter, key=lambda unit: (-counter[unit], unit))
            frontier.append(name)


def measure(design, lef_macros, fanout_limit):
    cells = {}
    labels = {}
    physical = collections.Counter()
    physical_area = collections.Counter()
    macros = 0
    problems = []
    for name, master in design["components"]:
        entry = lef_macros.get(master) if lef_macros is not None else None
        if lef_macros is not None and (entry is None or entry["size"] is None):
            problems.append(f"no LEF size for {master}")
            continue
        size = entry["size"][0] * entry["size"][1] if entry else 0.0
        unit = unit_of(name, design["divider"])
        if (entry and entry["class"] == "BLOCK") or (entry is None and master.startswith("fake")):
            macros += 1
            if unit:
                labels[name] = unit
            continue
        prefix = next((kind for kind in PHYSICAL if master.startswith(kind)), None)
        if prefix in ("TAPCELL", "FILLER"):
            physical[prefix] += 1
            physical_area[prefix] += size
            continue
        match = SUFFIX.search(master)
        if not match:
            problems.append(f"unknown flavour of {master} ({unescape(name)})")
            continue
        flavour = TAGS[match.group(1)]
        if prefix == "DECAP":
            physical[prefix] += 1
            physical_area[prefix] += size
            group = "layout decap"
        elif unit:
            group = unit
            labels[name] = unit
        elif ANONYMOUS.match(unescape(name)):
            group = None
        else:
            group = "layout " + layout_kind(name)
        cells[name] = (group, flavour, size)

    if design["has_nets"]:
        attribute(design, cells, labels, fanout_limit)
    return cells, labels, physical, physical_area, macros, problems


def table(cells, labels, with_area):
    rows = collections.defaultdict(lambda: {"cells": 0, "named": 0, "area": 0.0, **{f: 0 for f in FLAVOURS}})
    for name, (group, flavour, size) in cells.items():
        named = group is not None
        if group is None:
            group = labels.get(name, UNATTRIBUTED)
        row = rows[group]
        row["cells"] += 1
        row["named"] += named
        row["area"] += size
        row[flavour] += 1

    def order(item):
        group = item[0]
        return (group.startswith("layout"), group == UNATTRIBUTED, group)

    header = f"{'unit':24s} {'cells':>7s} {'by name':>7s} {'SLVT %':>7s} {'LVT %':>7s} {'RVT %':>7s}"
    print(header + (f" {'area um2':>10s}" if with_area else ""))
    for group, row in sorted(rows.items(), key=order):
        line = f"{group:24s} {row['cells']:7d} {row['named']:7d}"
        line += "".join(f" {100.0 * row[f] / row['cells']:7.1f}" for f in FLAVOURS)
        print(line + (f" {row['area']:10.1f}" if with_area else ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--fanout-limit", type=int, default=16)
    args = parser.parse_args()

    try:
        lef_macros = read_lef(args.lef)[1] if args.lef else None
        design = read_def(args.def_file)
        cells, labels, physical, physical_area, macros, problems = measure(design, lef_macros, args.fanout_limit)
    except (OSError, ValueError, IndexError, StopIteration, Failure) as error:
        print(f"FAIL read: {error}")
        return 1
    for problem in problems[:10]:
        print(f"error: {problem}")
    if problems:
        print(f"FAIL slvt: {len(problems)} components not measured")
        return 1
    if not cells:
        print("FAIL slvt: no cells in the DEF")
        return 1

    with_area = lef_macros is not None
    rows = table(cells, labels, with_area)
    totals = collections.Counter()
    areas = collections.Counter()
    for group, flavour, size in cells.values():
        totals[flavour] += 1
        areas[flavour] += size
    total = len(cells)
    named = sum(row["named"] for row in rows.values())
    line = f"{'total':24s} {total:7d} {named:7d}"
    line += "".join(f" {100.0 * totals[f] / total:7.1f}" for f in FLAVOURS)
    print(line + (f" {sum(areas.values()):10.1f}" if with_area else ""))
    print()

    print("counts " + ", ".join(f"{f} {totals[f]}" for f in FLAVOURS) + f", macros apart {macros}")
    if with_area:
        print("area um2 " + ", ".join(f"{f} {areas[f]:.1f}" for f in FLAVOURS)
              + f", cells with taps {sum(areas.values()) + physical_area['TAPCELL']:.1f}")
    print(f"physical {physical['TAPCELL']} tap and end cells and {physical['FILLER']} fillers outside the total, "
          f"{physical['DECAP']} decaps inside it")
    unnamed = total - named
    left = rows[UNATTRIBUTED]["cells"] if UNATTRIBUTED in rows else 0
    if design["has_nets"]:
        print(f"attributed {unnamed - left} unnamed cells by their nets (fanout up to {args.fanout_limit}), "
              f"{left} left unattributed")
    else:
        print(f"no NETS section, {unnamed} unnamed cells left unattributed")

    share = 100.0 * totals["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{verdict} slvt: {totals['SLVT']} of {total} cells, {share:.1f}% (limit {args.max_slvt:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
