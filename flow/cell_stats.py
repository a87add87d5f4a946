#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_instances(path):
    counts = collections.Counter()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as stream:
        for line in stream:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    counts = read_instances(args.netlist)
    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        sys.exit(f"error: cells without a Liberty view: {' '.join(unknown[:10])}")

    macros = {cell: n for cell, n in counts.items() if not cell.endswith(("_L", "_R", "_SL"))}
    cells = {cell: n for cell, n in counts.items() if cell not in macros}
    total = sum(cells.values())
    if total == 0:
        sys.exit("error: the netlist holds no standard cells")
    flops = sum(n for cell, n in cells.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", cell))
    gates = sum(n for cell, n in cells.items() if cell.startswith("ICG"))
    area = sum(areas[cell] * n for cell, n in cells.items())
    macro_area = sum(areas[cell] * n for cell, n in macros.items())
    by_flavour = collections.Counter()
    for cell, n in cells.items():
        by_flavour[flavour(cell)] += n

    lines = [
        f"standard cells {total}",
        f"flops {flops}",
        f"clock gates {gates}",
        f"standard cell area um2 {area:.1f}",
        f"macros {sum(macros.values())}",
        f"macro area um2 {macro_area:.1f}",
    ]
    for name in ("LVT", "RVT", "SLVT", "other"):
        lines.append(f"{name} cells {by_flavour[name]} ({100.0 * by_flavour[name] / total:.1f}%)")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
