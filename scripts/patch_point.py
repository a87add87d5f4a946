#!/usr/bin/env python3
"""Find the nets of a flat netlist that carry given RTL signals, by simulation.

The netlist's combinational cones are evaluated cycle by cycle from the register values and
inputs of an RTL simulation (a VCD), and each net is compared with the RTL signals named on the
command line. Synthesis keeps register names, so a register of the netlist takes the value of the
RTL register of its name; everything between registers is matched by value alone.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


# cell functions from Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", body) is not None
            sequential = sequential or "is_macro_cell" in body
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            # the state variables of a flip-flop and whether the first one holds D or its complement
            state = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            polarity = None
            if state:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group_body(body, state.end() - 1))
                if next_state and "D" in pins:
                    def evaluate(data):
                        scope = {pin: 0 for pin in pins}
                        scope["D"] = data
                        return eval(python_expression(next_state.group(1)), {}, scope) & 1
                    polarity = {(1, 0): False, (0, 1): True}.get((evaluate(1), evaluate(0)))
            cells[name] = {"sequential": sequential, "pins": pins,
                           "state": state.groups() if state else None, "state_inverted": polarity}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise Failure("unbalanced Liberty group")


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    # postfix complement, as in (A+B)'
    if "'" in expression:
        raise Failure(f"postfix complement in Liberty function {function!r}")
    return expression


# flat netlist

def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        raise Failure(f"{path}: no module")
    body = module.group(3)
    inputs, outputs = set(), set()
    instances = []
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output"):
            rng, names = declaration(words[1])
            target = inputs if keyword == "input" else outputs
            for name in names:
                target.update(expand(name, rng))
        elif keyword in ("wire", "inout", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Failure(f"{path}: unparsed statement {statement[:80]!r}")
            cell, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if pin.group(2).strip():
                    pins[pin.group(1)] = net_name(pin.group(2))
            instances.append((cell, name.lstrip("\\").strip(), pins))
    return inputs, outputs, instances, assigns


def split_statements(body):
    statement = []
    for line in body.split("\n"):
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).strip().rstrip(";")
            statement = []


def declaration(text):
    match = re.match(r"\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text)
    rng = (int(match.group(2)), int(match.group(3))) if match.group(1) else None
    names = [name.strip() for name in match.group(4).split(",") if name.strip()]
    return rng, names


def expand(name, rng):
    name = net_name(name)
    if rng is None:
        return [name]
    high, low = rng
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


# RTL values from a VCD, sampled before each rising edge of the clock

def read_vcd(path, scope, clock, wanted):
    """Return {name: int of bits over cycles} for the scalar names in wanted, and the cycle count."""
    codes = defaultdict(list)
    clock_code = None
    stack = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                parts = line.split()
                width, code, name = int(parts[2]), parts[3], parts[4]
                rng = parts[5] if len(parts) > 6 else ""
                path_name = ".".join(stack)
                full = f"{path_name}.{name}"
                if full == f"{scope}.{clock}" and clock_code is None:
                    clock_code = code
                if not path_name.startswith(scope):
                    continue
                relative = (path_name[len(scope):].lstrip(".") + "." + name).lstrip(".")
                bits = bit_names(relative, width, rng)
                for position, bit in enumerate(bits):
                    if bit in wanted:
                        codes[code].append((bit, width - 1 - position))
            elif line.startswith("$enddefinitions"):
                break
        if clock_code is None:
            raise Failure(f"{path}: no clock {scope}.{clock}")
        current = {}
        samples = defaultdict(list)
        clock_value = "0"
        cycle = 0
        pending = []

        # the changes of one time step are applied together, after a sample of the values before it
        # when the clock rises in that step
        def flush():
            nonlocal clock_value, cycle
            rises = any(code == clock_code and value == "1" for value, code in pending) and clock_value == "0"
            if rises:
                for bit in wanted:
                    samples[bit].append(current.get(bit, "x"))
                cycle += 1
            for value, code in pending:
                if code == clock_code:
                    clock_value = value
                    continue
                for bit, position in codes.get(code, ()):
                    padded = value.rjust(position + 1, value[0] if value[0] in "xz" else "0")
                    current[bit] = padded[len(padded) - 1 - position]
            pending.clear()

        for line in stream:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                flush()
                continue
            if line[0] in "01xzXZ":
                pending.append((line[0], line[1:]))
            elif line[0] == "b":
                value, code = line[1:].split()
                pending.append((value, code))
        flush()
    return samples, cycle


def bit_names(name, width, rng):
    if width == 1 and not rng:
        return [name]
    match = re.match(r"\[(\d+):(\d+)\]", rng)
    if not match:
        return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the VCD")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--cone", nargs="+", required=True,
                        help="registers (glob on instance names) whose data cones hold the candidates")
    parser.add_argument("--signal", nargs="+", required=True,
                        help="RTL signals to find: NAME or NAME=EXPRESSION over other signals")
    parser.add_argument("--probe", nargs="*", default=[],
                        help="signals to report as --signal does, whose absence is no failure")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value: NAME=0")
    parser.add_argument("--skip", type=int, default=20, help="cycles left out after the start")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    inputs, outputs, instances, assigns = read_netlist(args.netlist)
    # fill and taps have no pins
    instances = [instance for instance in instances if instance[2] or instance[0] in cells]
    held = dict(item.split("=") for item in args.hold)

    # drivers of every net
    driver = {}
    for cell, name, pins in instances:
        if cell not in cells:
            if pins:
                raise Failure(f"no Liberty cell {cell} for {name}")
            continue
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin, (None, None))[0] == "output":
                driver[net] = (cell, name, pin, pins)
    for left, right in assigns:
        driver[left] = ("assign", right, None, None)

    # data cones of the chosen registers, back to registers and ports
    from fnmatch import fnmatch
    roots = [(cell, name, pins) for cell, name, pins in instances
             if cells[cell]["sequential"] and any(fnmatch(name, pattern) for pattern in args.cone)]
    if not roots:
        raise Failure("no register matches --cone")
    order, seen, sources = [], set(), set()
    stack = [pins.get("D") for _, _, pins in roots if pins.get("D")]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs or net.startswith("1'b") or net not in driver:
            sources.add(net)
            continue
        cell, name, pin, pins = driver[net]
        if cell == "assign":
            stack.append(name)
            continue
        if cells[cell]["sequential"]:
            sources.add(net)
            continue
        stack.extend(net_in for pin_in, net_in in pins.items()
                     if cells[cell]["pins"].get(pin_in, (None,))[0] == "input")
    # evaluation order: depth-first from the roots
    order = []
    done = set(sources)
    def visit(net):
        work = [(net, False)]
        while work:
            item, expanded = work.pop()
            if item in done:
                continue
            if expanded:
                done.add(item)
                order.append(item)
                continue
            work.append((item, True))
            cell, name, pin, pins = driver[item]
            if cell == "assign":
                work.append((name, False))
            else:
                for pin_in, net_in in pins.items():
                    if cells[cell]["pins"].get(pin_in, (None,))[0] == "input":
                        work.append((net_in, False))
    for net in sorted(seen):
        if net not in done:
            visit(net)
    # registers and inputs are candidates too
    candidates = order + sorted(net for net in sources if not net.startswith("1'b"))

    # RTL names of the sources: registers by instance name, ports by name
    def register_name(instance):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    source_rtl = {}
    for net in sources:
        if net in inputs:
            source_rtl[net] = (net, False)
        elif net.startswith("1'b"):
            continue
        else:
            cell, name, pin, pins = driver[net]
            if re.search(r"\$_[A-Z0-9_]+_$", name) is None:
                source_rtl[net] = (None, False)
                continue
            function = (cells[cell]["pins"][pin][1] or "").replace(" ", "").strip("()")
            state, state_inverted = cells[cell]["state"], cells[cell]["state_inverted"]
            if state is None or state_inverted is None:
                raise Failure(f"{cell}: the register's state is not understood")
            if function in (state[0], f"!{state[1]}"):
                inverted = state_inverted
            elif function in (state[1], f"!{state[0]}"):
                inverted = not state_inverted
            else:
                raise Failure(f"{cell}.{pin}: register output {function!r} not understood")
            source_rtl[net] = (register_name(name), inverted)

    targets = {}
    for item in args.signal + args.probe:
        name, _, expression = item.partition("=")
        targets[name] = expression or None
    probes = {item.partition("=")[0] for item in args.probe}
    wanted = set(rtl for rtl, _ in source_rtl.values() if rtl) | {name for name, expression in targets.items() if not expression}
    for name, expression in targets.items():
        if expression:
            wanted.update(re.findall(r"[A-Za-z_][\w.\[\]]*", expression))
    samples, cycles = read_vcd(args.vcd, args.scope, args.clock, wanted)
    if cycles <= args.skip + 10:
        raise Failure(f"{args.vcd}: only {cycles} cycles")
    count = cycles - args.skip
    mask = (1 << count) - 1

    def pack(bit_values, name):
        value, unknown = 0, 0
        for index, bit in enumerate(bit_values[args.skip:]):
            if bit == "1":
                value |= 1 << index
            elif bit != "0":
                unknown |= 1 << index
        return value, unknown

    values, unknowns = {}, {}
    missing = []
    for net, (rtl, inverted) in source_rtl.items():
        if rtl is None:
            values[net], unknowns[net] = 0, mask
            continue
        if rtl in held:
            values[net] = mask if held[rtl] == "1" else 0
            unknowns[net] = 0
            continue
        if rtl not in samples:
            missing.append(rtl)
            continue
        value, unknown = pack(samples[rtl], rtl)
        values[net] = (~value & mask) if inverted else value
        unknowns[net] = unknown
    if missing:
        raise Failure(f"{len(missing)} registers or inputs of the cones are not in the VCD, such as {missing[:5]}")
    for constant, value in (("1'b0", 0), ("1'b1", mask)):
        values[constant] = value
        unknowns[constant] = 0

    # evaluate in order; an unknown input makes the output unknown in that cycle
    for net in order:
        cell, name, pin, pins = driver[net]
        if cell == "assign":
            values[net], unknowns[net] = values[name], unknowns[name]
            continue
        function = cells[cell]["pins"][pin][1]
        if function is None:
            raise Failure(f"{cell}.{pin} has no function")
        scope = {}
        unknown = 0
        for pin_in, net_in in pins.items():
            if cells[cell]["pins"].get(pin_in, (None,))[0] == "input":
                scope[pin_in] = values[net_in]
                unknown |= unknowns[net_in]
        values[net] = eval(python_expression(function), {}, scope) & mask
        unknowns[net] = unknown

    # RTL targets
    target_values = {}
    for name, expression in targets.items():
        if expression:
            scope = {}
            for symbol in re.findall(r"[A-Za-z_][\w.\[\]]*", expression):
                value, unknown = pack(samples[symbol], symbol)
                scope[re.sub(r"\W", "_", symbol)] = value
            target_values[name] = eval(re.sub(r"[A-Za-z_][\w.\[\]]*",
                                              lambda m: re.sub(r"\W", "_", m.group(0)), expression)
                                       .replace("!", "~").replace("&&", "&").replace("||", "|"), {}, scope) & mask
        else:
            target_values[name], unknown = pack(samples[name], name)
            if unknown:
                raise Failure(f"{name} is unknown in {bin(unknown).count('1')} cycles after the start")

    lines = [f"# {count} cycles compared, {len(candidates)} nets in the cones of {', '.join(args.cone)}"]
    found = True
    for name, value in target_values.items():
        ones = bin(value).count("1")
        if ones == 0 or ones == count:
            raise Failure(f"{name} is constant over the run, so nothing can be matched to it")
        equal = [net for net in candidates if unknowns[net] == 0 and values[net] == value]
        complement = [net for net in candidates if unknowns[net] == 0 and values[net] == (~value & mask)]
        lines.append(f"{name}\thigh in {ones} of {count} cycles\tequal: {' '.join(equal) or '-'}\t"
                     f"complement: {' '.join(complement) or '-'}" + ("\tprobe" if name in probes else ""))
        if not equal and not complement:
            known = [net for net in candidates if unknowns[net] == 0]
            nearest = min(known, key=lambda net: min(bin(values[net] ^ value).count("1"),
                                                     bin(values[net] ^ ~value & mask).count("1")), default=None)
            if nearest:
                distance = min(bin(values[nearest] ^ value).count("1"), bin(values[nearest] ^ ~value & mask).count("1"))
                lines.append(f"#   nearest net {nearest} differs in {distance} cycles; "
                             f"{len(candidates) - len(known)} nets of the cones are unknown somewhere")
        if not equal and not complement and name not in probes:
            found = False
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not found:
        raise Failure("a signal has no equal or complementary net")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"patch_point: {error}", file=sys.stderr)
        sys.exit(1)
