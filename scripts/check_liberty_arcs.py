#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import sys


class Failure(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    with open(path) as stream:
        text = stream.read()
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"{path}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token
    if position != len(text):
        raise Failure(f"{path}: cannot read the end of the file")


def parse_group(tokens, path):
    # (attributes, [(group name, arguments, body)]) up to the closing brace
    attributes = {}
    groups = []
    for token in tokens:
        if token == "}":
            return attributes, groups
        name = token
        following = next(tokens)
        if following == ":":
            value = next(tokens)
            attributes[name] = value
            if next(tokens) != ";":
                raise Failure(f"{path}: attribute {name} has no ';'")
        elif following == "(":
            arguments = []
            for item in tokens:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item)
            after = next(tokens)
            if after == "{":
                groups.append((name, arguments, parse_group(tokens, path)))
            elif after == ";":
                attributes[name] = arguments
            else:
                raise Failure(f"{path}: cannot read after {name}(...)")
        else:
            raise Failure(f"{path}: cannot read after '{name}'")
    raise Failure(f"{path}: a group has no closing brace")


def read_liberty(path, cell_name):
    tokens = liberty_tokens(path)
    if next(tokens) != "library" or next(tokens) != "(":
        raise Failure(f"{path}: no library group")
    for token in tokens:
        if token == "{":
            break
    library, groups = parse_group(tokens, path)
    if library.get("time_unit") != "1ps" or library.get("capacitive_load_unit") != ["1", "fF"]:
        raise Failure(f"{path}: units are {library.get('time_unit')} and {library.get('capacitive_load_unit')}, "
                      "not ps and fF")
    templates = {}
    cell = None
    for name, arguments, body in groups:
        if name == "lu_table_template":
            templates[arguments[0]] = body[0]
        elif name == "cell" and arguments == [cell_name]:
            cell = body
    if cell is None:
        raise Failure(f"{path}: no cell {cell_name}")
    pins = {}
    for name, arguments, body in cell[1]:
        if name == "pin":
            pins[arguments[0]] = body
        elif name == "bus":
            for member, member_arguments, member_body in body[1]:
                if member == "pin":
                    pins[member_arguments[0]] = member_body
    return templates, pins


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def lookup(table, template_name, templates, point):
    # bilinear in the table's axes, linear beyond their ends
    template = templates.get(template_name, {}) if template_name != "scalar" else {}
    attributes = table[0]
    values = numbers(attributes["values"])
    axes = []
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        index = attributes.get(f"index_{axis}", template.get(f"index_{axis}"))
        if variable is None:
            continue
        if variable not in point:
            raise Failure(f"table axis {variable} is not known")
        axes.append((numbers(index), point[variable]))
    if not axes:
        return values[0]

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        fraction = (value - index[position]) / (index[position + 1] - index[position])
        return [(position, 1.0 - fraction), (position + 1, fraction)]

    if len(axes) == 1:
        return sum(values[i] * w for i, w in weights(*axes[0]))
    columns = len(axes[1][0])
    if len(values) != len(axes[0][0]) * columns:
        raise Failure(f"table of {len(values)} values for axes of {len(axes[0][0])} and {columns}")
    return sum(values[i * columns + j] * wi * wj
               for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def model_value(pins, templates, port, clock, kind, edge, point):
    if port not in pins:
        raise Failure(f"the model has no pin {port}")
    found = []
    for name, arguments, body in pins[port][1]:
        if name != "timing" or body[0].get("related_pin") != clock:
            continue
        timing_type = body[0].get("timing_type")
        # the model writes its early clock-to-output arcs in the groups that carry an sdf_cond
        early = "sdf_cond" in body[0]
        if kind in ("setup", "hold") and timing_type == f"{kind}_rising":
            wanted = f"{edge}_constraint"
        elif kind in ("late", "early") and timing_type == "rising_edge" and early == (kind == "early"):
            wanted = f"cell_{edge}"
        else:
            continue
        for table_name, table_arguments, table in body[1]:
            if table_name == wanted:
                found.append(lookup(table, table_arguments[0] if table_arguments else "scalar", templates, point))
    if len(found) != 1:
        raise Failure(f"the model has {len(found)} {kind} {edge} arcs from {clock} at {port}")
    return found[0]


# hand-off constraints: port loads and the global derates

def read_sdc(path):
    loads = {}
    derates = {}
    with open(path) as stream:
        for line in stream:
            load = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
            if load:
                loads[load.group(2)] = float(load.group(1))
            derate = re.match(r"set_timing_derate -(early|late) (\S+)\s*$", line)
            if derate:
                derates[derate.group(1)] = float(derate.group(2))
    if set(derates) != {"early", "late"}:
        raise Failure(f"{path}: no global early and late derate")
    return loads, derates


# flat timing

def read_paths(path):
    with open(path) as stream:
        checks = json.load(stream).get("checks", [])
    if not checks:
        raise Failure(f"{path}: no path")
    return checks


def picoseconds(seconds):
    return seconds * 1e12


def flat_value(check, kind):
    # clock edge and slew at the clock port, and the times at the data port
    if kind in ("setup", "hold"):
        clock_path = check["target_clock_path"]
        port = check["source_path"][0]
        edge = picoseconds(clock_path[0]["arrival"])
        latency = picoseconds(clock_path[-1]["arrival"]) - edge
        through = picoseconds(check["data_arrival_time"] - port["arrival"])
        # the report's margin is the library's setup time, or its hold time negated
        margin = picoseconds(check["margin"])
        pessimism = picoseconds(check["crpr"])
        value = through + margin - latency - pessimism if kind == "setup" else latency - margin - pessimism - through
        return value, picoseconds(clock_path[0]["slew"]), picoseconds(port["slew"])
    clock_path = check["source_clock_path"]
    edge = picoseconds(clock_path[0]["arrival"])
    return picoseconds(check["data_arrival_time"]) - edge, picoseconds(clock_path[0]["slew"]), None


def main():
    parser = argparse.ArgumentParser(description="Compare port arcs of the block's timing model with flat timing of "
                                     "the routed block at the same corner.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="folder of PORT.{max,min}.{rise,fall}.json")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the mode, for port loads and derates")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    failures = 0
    compared = 0
    worst = 0.0
    try:
        templates, pins = read_liberty(args.liberty, args.top)
        loads, derates = read_sdc(args.sdc)
        for port in args.ports:
            for delay in ("max", "min"):
                for edge in ("rise", "fall"):
                    checks = read_paths(os.path.join(args.flat, f"{port}.{delay}.{edge}.json"))
                    if port not in pins:
                        raise Failure(f"the model has no pin {port}")
                    output = pins[port][0].get("direction") == "output"
                    if output:
                        kind = "late" if delay == "max" else "early"
                        # An exception on some paths to a port (the reset-to-port bounds) moves their required
                        # time, so the worst slack need not be the latest or earliest arrival that the model's
                        # arc gives. The extreme arrival of the paths reported is compared.
                        values = [(flat_value(check, kind), check) for check in checks]
                        pick = max if kind == "late" else min
                        (flat, clock_slew, data_slew), check = pick(values, key=lambda item: item[0][0])
                        clock = check["source_clock"]
                    else:
                        kind = "setup" if delay == "max" else "hold"
                        check = checks[0]
                        clock = check["target_clock"]
                        flat, clock_slew, data_slew = flat_value(check, kind)
                    if output:
                        if port not in loads:
                            raise Failure(f"{args.sdc}: no load on {port}")
                        # the flat load on the port comes on top of the pin's own, where the model's load axis starts
                        load = float(pins[port][0].get("capacitance", 0.0)) + loads[port]
                        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                        # the model's delays carry no derate; the parent's own, as on any cell, adds it
                        scale = derates[kind]
                    else:
                        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                        scale = 1.0
                    model = model_value(pins, templates, port, clock, kind, edge, point) * scale
                    difference = model - flat
                    worst = max(worst, abs(difference))
                    compared += 1
                    verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
                    failures += verdict == "FAIL"
                    label = f"{clock}->{port}" if output else f"{port}->{clock}"
                    print(f"{verdict} {args.corner} {label} {kind} {edge}: model {model:.1f} ps, "
                          f"flat {flat:.1f} ps, difference {difference:+.1f} ps")
    except (Failure, OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL liberty arcs {args.corner}: {type(error).__name__} {error}")
        return 1
    if compared == 0:
        print(f"FAIL liberty arcs {args.corner}: nothing compared")
        return 1
    summary = f"{compared} arcs within {args.tolerance:g} ps: {compared - failures}, worst difference {worst:.1f} ps"
    print(f"{'FAIL' if failures else 'PASS'} liberty arcs {args.corner}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
