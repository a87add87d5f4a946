#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import shutil
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK")


def fail(message):
    sys.exit(f"equivalence job: {message}")


def module_header(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        fail(f"no module {top} in the netlist")
    end = text.find(");", match.end())
    if end < 0:
        fail(f"unterminated port list of {top}")
    return match.end(), end


def remove_ports(text, top, ports):
    start, end = module_header(text, top)
    names = [name.strip() for name in text[start:end].split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} is not in the header of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # the port's nets stay, so that their drivers still connect
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            fail(f"found {count} declarations of output {port}, expected one")
    return text


def remove_cells(text, patterns):
    # only instances without a single connection go, so that no logic can be lost
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);\s*\n", re.M | re.S)
    kept = []
    last = 0
    removed = 0
    for match in instance.finditer(text):
        if not any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            continue
        if match.group(3).strip():
            fail(f"cell {match.group(2)} of type {match.group(1)} has connections and is not removed")
        kept.append(text[last:match.start()])
        last = match.end()
        removed += 1
    kept.append(text[last:])
    print(f"equivalence job: removed {removed} cells without connections")
    return "".join(kept)


def invert_driver(text, top, net, inverter):
    pins = "|".join(OUTPUT_PINS)
    pattern = re.compile(r"\.(" + pins + r")\(\s*" + re.escape(net) + r"\s*\)")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"found {len(matches)} output pins on net {net}, expected one")
    inverted = re.sub(r"\W", "_", net) + "_inverted"
    if re.search(r"\b" + inverted + r"\b", text):
        fail(f"net {inverted} already exists")
    match = matches[0]
    text = text[:match.start()] + f".{match.group(1)}({inverted})" + text[match.end():]

    _, end = module_header(text, top)
    tail = text.find("endmodule", end)
    if tail < 0:
        fail("no endmodule in the netlist")
    text = text[:tail] + f"  {inverter} equivalence_inverter (.A({inverted}), .Y({net}));\n" + text[tail:]

    # the new net is declared ahead of its first use, since the checker takes no implicit nets
    _, end = module_header(text, top)
    return text[:end + 2] + f"\n  wire {inverted};" + text[end + 2:]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--remove-cell", nargs="*", default=[])
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--invert-driver")
    parser.add_argument("--inverter")
    args = parser.parse_args()

    # the checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    for path in (args.reference, args.reference + ".boxes", args.netlist, *args.liberty, *args.hints):
        if not os.path.exists(path):
            fail(f"missing {path}")
    shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
    shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))

    with open(args.netlist) as stream:
        text = stream.read()
    if args.remove_cell:
        text = remove_cells(text, args.remove_cell)
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.invert_driver:
        if not args.inverter:
            fail("--invert-driver needs --inverter")
        text = invert_driver(text, args.top, args.invert_driver, args.inverter)
    with open(os.path.join(inputs, "netlist.v"), "w") as stream:
        stream.write(text)

    constants = []
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: " + yaml_list(os.path.realpath(path) for path in args.liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + yaml_list(args.clock),
        "control_rule: off",
        "no_guess: true",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if args.hints:
        lines.append("hints: " + yaml_list(os.path.realpath(path) for path in args.hints))
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
