#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


# liberty

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "clock", "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                  "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "data_in", "enable"}
STATE_GROUPS = {"ff", "latch", "memory", "statetable"}
VARIABLE = re.compile(r'[A-Za-z_]\w*')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = re.sub(r'/\*.*?\*/', '', stream.read(), flags=re.S)
    stack = []
    for line in text.splitlines():
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        for statement in re.findall(r'[^{};]*[{};]', line):
            if statement.endswith("}"):
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
                continue
            group = GROUP.match(statement.strip()) if statement.endswith("{") else None
            if statement.endswith("{"):
                if not group:
                    raise Failure(f"{path}: cannot read group '{statement.strip()}'")
                kind, name = group.group(1), group.group(2).strip().strip('"')
                owner = None
                if kind == "cell" and len(stack) == 1:
                    owner = cells.setdefault(name, {"pins": {}, "state": {}, "groups": set(), "attributes": {}})
                elif len(stack) == 2 and stack[1][1] is not None:
                    cell = stack[1][1]
                    if kind in ("pin", "bus"):
                        owner = cell["pins"].setdefault(name, {})
                    elif kind in STATE_GROUPS:
                        cell["groups"].add(kind)
                        owner = cell["state"]
                stack.append((kind, owner))
                continue
            attribute = ATTRIBUTE.match(statement.strip())
            if not attribute or len(stack) < 2 or stack[-1][1] is None:
                continue
            name, value = attribute.groups()
            kind = stack[-1][0]
            if kind == "cell" and name in CELL_ATTRIBUTES:
                stack[-1][1]["attributes"][name] = value
            elif kind in ("pin", "bus") and name in PIN_ATTRIBUTES or kind in STATE_GROUPS and name in STATE_ATTRIBUTES:
                stack[-1][1][name] = value
    if stack:
        raise Failure(f"{path}: unbalanced braces")


def variables(expression):
    return set(VARIABLE.findall(expression or ""))


def classify(name, cell, scan_enable, scan_in):
    # kind, clock pins, data pins, asynchronous pins, pins held at 0, ignored pins
    pins = cell["pins"]
    inputs = {pin for pin, info in pins.items() if info.get("direction") == "input"}
    outputs = {pin for pin, info in pins.items() if info.get("direction") == "output"}
    for pin, info in pins.items():
        if info.get("direction") not in ("input", "output", "internal"):
            raise Failure(f"cell {name}: pin {pin} has direction {info.get('direction')}")
    state = cell["state"]
    info = {"inputs": inputs, "outputs": outputs, "clock": set(), "data": set(), "async": set(),
            "held": set(), "ignored": set()}
    if "clock_gating_integrated_cell" in cell["attributes"]:
        info["kind"] = "gate"
        for pin, attributes in pins.items():
            if attributes.get("clock_gate_clock_pin") == "true":
                info["clock"].add(pin)
            elif attributes.get("clock_gate_enable_pin") == "true":
                info["data"].add(pin)
            elif attributes.get("clock_gate_test_pin") == "true":
                info["held"].add(pin)
    elif "ff" in cell["groups"] or "latch" in cell["groups"]:
        info["kind"] = "register"
        info["clock"] = variables(state.get("clocked_on") or state.get("enable"))
        info["async"] = variables(state.get("clear")) | variables(state.get("preset"))
        data = variables(state.get("next_state") or state.get("data_in"))
        if scan_enable in data and scan_in in data:
            info["held"].add(scan_enable)
            info["ignored"].add(scan_in)
        info["data"] = data - info["held"] - info["ignored"]
    elif "memory" in cell["groups"]:
        info["kind"] = "register"
        info["clock"] = {pin for pin in inputs if pins[pin].get("clock") == "true"}
        info["data"] = inputs - info["clock"]
    elif "statetable" in cell["groups"]:
        raise Failure(f"cell {name}: state table without an ff, latch or clock-gating group")
    else:
        info["kind"] = "logic"
        info["data"] = set(inputs)
    sorted_pins = info["clock"] | info["data"] | info["async"] | info["held"] | info["ignored"]
    if sorted_pins != inputs or info["kind"] != "logic" and not info["clock"]:
        raise Failure(f"cell {name}: inputs {sorted(inputs)} are not all classified")
    return info


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.connections = {}
        self.modules = []


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        for token in TOKEN.findall(line.split("//")[0]):
            yield token, number


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.number = 0
        self.following = None
        self.take()

    def peek(self):
        return self.following

    def take(self, expected=None):
        token = self.following
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.following, self.number = next(self.tokens, (None, self.number))
        return token

    def fail(self, message):
        raise Failure(f"{self.path}:{self.number}: {message}")


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def name_token(reader):
    token = reader.take()
    if token is None or not (token.startswith("\\") or re.match(r'[A-Za-z_]', token)):
        reader.fail(f"expected a name, found '{token}'")
    return token


def expression(reader, netlist):
    # bits of a connection or assignment, most significant first; None for a constant bit
    token = reader.peek()
    if token == "{":
        reader.take()
        bits = []
        while True:
            bits += expression(reader, netlist)
            if reader.take() == "}":
                return bits
    if token is not None and token[0] in "'0123456789":
        reader.take()
        width = token.split("'")[0] if "'" in token else ""
        return [None] * int(width or 1)
    name = name_token(reader)
    if reader.peek() == "[":
        reader.take()
        high = int(reader.take())
        low = high
        if reader.peek() == ":":
            reader.take()
            low = int(reader.take())
        reader.take("]")
    elif name in netlist.ranges:
        high, low = netlist.ranges[name]
    else:
        return [name]
    return bus_bits(name, high, low)


def read_netlist(path, top):
    reader = Reader(path)
    netlist = Netlist()
    while reader.peek() is not None:
        token = reader.take()
        if token != "module":
            reader.fail(f"cannot read '{token}' outside a module")
        netlist.modules.append(name_token(reader))
        while reader.take() != ";":
            pass
        while True:
            keyword = reader.peek()
            if keyword is None:
                reader.fail("module without endmodule")
            if keyword == "endmodule":
                reader.take()
                break
            if keyword in DECLARATIONS:
                reader.take()
                span = None
                if reader.peek() == "[":
                    reader.take()
                    high = int(reader.take())
                    reader.take(":")
                    span = (high, int(reader.take()))
                    reader.take("]")
                while True:
                    name = name_token(reader)
                    if span:
                        netlist.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        netlist.ports[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                reader.take()
                target = expression(reader, netlist)
                reader.take("=")
                source = expression(reader, netlist)
                reader.take(";")
                source = [None] * (len(target) - len(source)) + source[-len(target):]
                for left, right in zip(target, source):
                    instance = f"assign {left}"
                    if instance in netlist.cells:
                        reader.fail(f"net {left} is assigned twice")
                    netlist.cells[instance] = "assign"
                    netlist.connections[instance] = [("A", [right]), ("Y", [left])]
            else:
                cell = name_token(reader)
                instance = name_token(reader)
                if instance in netlist.cells:
                    reader.fail(f"instance {instance} appears twice")
                reader.take("(")
                pins = []
                while reader.peek() != ")":
                    reader.take(".")
                    pin = name_token(reader)
                    reader.take("(")
                    bits = [] if reader.peek() == ")" else expression(reader, netlist)
                    reader.take(")")
                    pins.append((pin, bits))
                    if reader.peek() == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                netlist.cells[instance] = cell
                netlist.connections[instance] = pins
    if netlist.modules != [top]:
        raise Failure(f"{path}: expected the one flat module {top}, found {', '.join(netlist.modules) or 'none'}")
    return netlist


# graph

def shown(name):
    return name[1:] if name.startswith("\\") else name


def in_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', shown(name))]


class Design:
    def __init__(self, netlist, library, physical):
        self.netlist = netlist
        self.info = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.physical = 0
        self.scan_flops = 0
        assign = {"kind": "logic", "inputs": {"A"}, "outputs": {"Y"}, "data": {"A"}, "clock": set(),
                  "async": set(), "held": set(), "ignored": set()}
        unknown = set()
        for instance, cell in netlist.cells.items():
            if cell == "assign":
                self.info[instance] = assign
            elif cell in library:
                self.info[instance] = library[cell]
            elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in physical) and not netlist.connections[instance]:
                self.physical += 1
                continue
            else:
                unknown.add(cell)
        if unknown:
            raise Failure(f"cells missing from the Liberty files: {', '.join(sorted(unknown))}")
        for name, direction in netlist.ports.items():
            if direction == "inout":
                raise Failure(f"inout port {name} cannot be classified")
            bits = bus_bits(name, *netlist.ranges[name]) if name in netlist.ranges else [name]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", name)
        for instance, info in self.info.items():
            connected = {pin for pin, bits in netlist.connections[instance] if bits}
            if info["inputs"] - connected:
                raise Failure(f"{shown(instance)}: input {', '.join(sorted(info['inputs'] - connected))} "
                              f"is not connected")
            for pin, bits in netlist.connections[instance]:
                if pin not in info["inputs"] and pin not in info["outputs"]:
                    raise Failure(f"{shown(instance)}: cell {netlist.cells[instance]} has no pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    if pin in info["outputs"]:
                        if bit in self.driver:
                            raise Failure(f"net {shown(bit)} has two drivers")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
            if info["held"]:
                self.scan_flops += info["kind"] == "register"

    def pin_bits(self, instance, pins):
        return [bit for pin, bits in self.netlist.connections[instance] if pin in pins for bit in bits]

    def leaves(self, bits):
        # ports and register or gate outputs whose nets reach these bits through logic only
        found = set()
        seen = set()
        stack = [bit for bit in bits if bit is not None]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                raise Failure(f"net {shown(bit)} has no driver")
            instance, pin = driver
            if instance == "port" or self.info[instance]["kind"] != "logic":
                found.add(driver)
                continue
            stack += [next_bit for next_bit in self.pin_bits(instance, self.info[instance]["inputs"])
                      if next_bit is not None]
        return found


# clock domains

def clock_ports(design, bits, memory):
    # ports behind a clock pin, through logic and the clock pins of clock gates
    result = set()
    for bit in bits:
        if bit is None:
            continue
        if bit not in memory:
            memory[bit] = None
            driver = design.driver.get(bit)
            if driver is None:
                raise Failure(f"clock net {shown(bit)} has no driver")
            instance, pin = driver
            if instance == "port":
                memory[bit] = {pin}
            else:
                info = design.info[instance]
                if info["kind"] == "register":
                    raise Failure(f"clock net {shown(bit)} comes from register {shown(instance)}")
                pins = info["clock"] if info["kind"] == "gate" else info["inputs"]
                memory[bit] = clock_ports(design, design.pin_bits(instance, pins), memory)
        elif memory[bit] is None:
            raise Failure(f"clock net {shown(bit)} is in a loop")
        result |= memory[bit]
    return result


def assign_domains(design, clocks, test_clocks, constants):
    domains = {}
    reached = defaultdict(set)
    memory = {}
    for instance, info in design.info.items():
        if info["kind"] == "logic":
            continue
        ports = clock_ports(design, design.pin_bits(instance, info["clock"]), memory)
        stray = ports - set(clocks) - set(test_clocks) - set(constants)
        found = ports & set(clocks)
        if stray or len(found) != 1:
            raise Failure(f"{shown(instance)}: clock pin reaches {', '.join(sorted(ports)) or 'no port'}")
        domains[instance] = found.pop()
        reached[domains[instance]] |= ports & set(test_clocks)
    return domains, reached


# crossings

def domain_masks(design, domains, clocks):
    # for each net, the domains of the registers that reach it through logic
    bit_of = {clock: 1 << index for index, clock in enumerate(clocks)}
    masks = {}

    def mask(start):
        active = set()
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if expanded:
                active.discard(bit)
                masks[bit] = 0
                for next_bit in inputs_of(bit):
                    masks[bit] |= masks[next_bit]
                continue
            if bit in masks:
                continue
            if bit in active:
                raise Failure(f"net {shown(bit)} is in a loop of logic")
            driver = design.driver.get(bit)
            if driver is None:
                raise Failure(f"net {shown(bit)} has no driver")
            instance, pin = driver
            if instance == "port" or design.info[instance]["kind"] == "gate":
                masks[bit] = 0
            elif design.info[instance]["kind"] == "register":
                masks[bit] = bit_of[domains[instance]]
            else:
                active.add(bit)
                stack.append((bit, True))
                stack += [(next_bit, False) for next_bit in inputs_of(bit)]
        return masks[start]

    def inputs_of(bit):
        instance = design.driver[bit][0]
        return [next_bit for next_bit in design.pin_bits(instance, design.info[instance]["inputs"])
                if next_bit is not None]

    return mask, bit_of


def live_async(design, instance, constant_ports):
    leaves = design.leaves(design.pin_bits(instance, design.info[instance]["async"]))
    return any(not (source == "port" and pin in constant_ports) for source, pin in leaves)


def sampled(design, instance):
    return {leaf for leaf, pin in design.leaves(design.pin_bits(instance, design.info[instance]["data"]))
            if leaf != "port"}


def synchronizer_stage(design, instance, domains, async_registers):
    # samples the other domain alone, and feeds one register of its own domain that samples it alone
    if instance in async_registers or design.info[instance]["kind"] != "register":
        return False
    sources = sampled(design, instance)
    if not sources or any(domains[source] == domains[instance] for source in sources):
        return False
    targets = set()
    stack = design.pin_bits(instance, design.info[instance]["outputs"])
    seen = set()
    while stack:
        bit = stack.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        for load, pin in design.loads.get(bit, []):
            info = design.info[load]
            if info["kind"] == "logic":
                stack += design.pin_bits(load, info["outputs"])
            elif pin in info["data"]:
                targets.add(load)
    if len(targets) != 1:
        return False
    target = targets.pop()
    return domains[target] == domains[instance] and sampled(design, target) == {instance}


def check(design, clocks, test_clocks, constants, resets):
    domains, reached = assign_domains(design, clocks, test_clocks, constants)
    for clock in clocks:
        if clock not in domains.values():
            raise Failure(f"no register is clocked from {clock}")

    # scan enable and clock-gate test pins must come from the constant ports only
    for instance, info in design.info.items():
        if info["held"]:
            for source, pin in design.leaves(design.pin_bits(instance, info["held"])):
                if source != "port" or pin not in constants:
                    raise Failure(f"{shown(instance)}: pins {', '.join(sorted(info['held']))} are not held at 0 "
                                  f"by {', '.join(constants)} alone")

    # receiving pins and the registers behind them
    mask, bit_of = domain_masks(design, domains, clocks)
    receivers = defaultdict(set)
    for instance, domain in domains.items():
        for bit in design.pin_bits(instance, design.info[instance]["data"]):
            if bit is None or not mask(bit) & ~bit_of[domain]:
                continue
            for source, pin in design.leaves([bit]):
                if source != "port" and domains[source] != domain and design.info[source]["kind"] == "register":
                    receivers[source].add(instance)
    if not receivers:
        raise Failure("no register crosses between the clock domains")

    # load logic of each crossing register
    async_registers = {instance for instance, info in design.info.items()
                       if info["async"] and live_async(design, instance, constants)}
    offenders = []
    reset_stages = 0
    for source in sorted(receivers, key=in_order):
        if source in async_registers:
            reset_stages += 1
            for receiver in sorted(receivers[source], key=in_order):
                if not synchronizer_stage(design, receiver, domains, async_registers):
                    offenders.append(f"offender {shown(source)} ({domains[source]} to {domains[receiver]}): "
                                     f"reset synchronizer output reaches {shown(receiver)}, which is not the first "
                                     f"stage of a synchronizer")
            continue
        found = []
        for leaf, pin in design.leaves(design.pin_bits(source, design.info[source]["data"])):
            if leaf == "port" and pin in resets:
                found.append(f"{pin} (reset port)")
            elif leaf in async_registers:
                found.append(f"{shown(leaf)} (asynchronous clear or preset)")
        if found:
            targets = sorted({domains[receiver] for receiver in receivers[source]})
            offenders.append(f"offender {shown(source)} ({domains[source]} to {', '.join(targets)}): "
                             f"{', '.join(sorted(found))}")
    return domains, reached, receivers, async_registers, reset_stages, offenders


def group_name(instance):
    return re.sub(r'\[\d+\]', '', shown(instance).split("$")[0])


def main():
    parser = argparse.ArgumentParser(description="Registers that cross between clock domains must load "
                                     "from logic that no asynchronous reset reaches.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="ports that define the clock domains")
    parser.add_argument("--test-clock", nargs="*", default=[], help="clock ports unused in function")
    parser.add_argument("--constant", nargs="*", default=[], help="ports held at 0 in function")
    parser.add_argument("--reset", nargs="+", required=True, help="asynchronous reset ports")
    parser.add_argument("--physical", nargs="*", default=[], help="cells without logic, allowed unconnected")
    parser.add_argument("--scan-enable", default="SE")
    parser.add_argument("--scan-in", default="SI")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        library = {name: classify(name, cell, arguments.scan_enable, arguments.scan_in)
                   for name, cell in cells.items() if cell["pins"]}
        netlist = read_netlist(arguments.netlist, arguments.top)
        for port in arguments.clock + arguments.test_clock + arguments.constant + arguments.reset:
            if netlist.ports.get(port) != "input":
                raise Failure(f"{arguments.netlist}: no input port {port}")
        design = Design(netlist, library, arguments.physical)
        domains, reached, receivers, async_registers, reset_stages, offenders = check(
            design, arguments.clock, arguments.test_clock, arguments.constant, arguments.reset)
    except (Failure, OSError, ValueError) as error:
        print(f"error: {error}")
        return 2

    counts = defaultdict(int)
    for domain in domains.values():
        counts[domain] += 1
    for clock in arguments.clock:
        through = f", also reaching {', '.join(sorted(reached[clock]))}" if reached[clock] else ""
        print(f"domain {clock}: {counts[clock]} registers, memories and clock gates{through}")
    held = ", ".join(arguments.constant)
    print(f"held at 0: {held}; {design.scan_flops} scan flops with {arguments.scan_enable} at 0 and "
          f"{arguments.scan_in} not followed; {design.physical} cells without logic")
    print(f"asynchronous: ports {', '.join(arguments.reset)} and "
          f"{', '.join(shown(instance) for instance in sorted(async_registers, key=in_order))}")
    groups = defaultdict(list)
    for source in receivers:
        groups[group_name(source)].append(source)
    for name in sorted(groups):
        sources = groups[name]
        targets = sorted({domains[receiver] for source in sources for receiver in receivers[source]})
        print(f"crossing {name}: {len(sources)} from {domains[sources[0]]} to {', '.join(targets)}")
    ends = set().union(*receivers.values())
    first_stages = sum(synchronizer_stage(design, end, domains, async_registers) for end in ends)
    print(f"receiving: {len(ends)} registers, of which {first_stages} are first stages of synchronizers")
    for line in offenders:
        print(line)
    verdict = "FAIL" if offenders else "PASS"
    print(f"crossing resets {verdict}: {len(offenders)} offenders among {len(receivers)} crossing registers, "
          f"of which {reset_stages} are reset synchronizer stages, in {arguments.netlist}")
    return 1 if offenders else 0


if __name__ == "__main__":
    sys.exit(main())
