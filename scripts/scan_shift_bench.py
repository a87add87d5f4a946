#!/usr/bin/env python3
"""Write the scan shift testbench for a netlist of the block."""

import argparse
import random
import re
import sys
from pathlib import Path

CLOCK_PERIOD_NS = 10
HELD_HIGH = {"test_mode", "scan_en", "core_rst_n", "hresetn"}


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"scan bench: no module {top} in {netlist}")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def write_bench(netlist, top, chains, cycles, seed, bench, patterns):
    ports = top_ports(netlist, top)
    names = {name for _, name, _ in ports}
    for needed in ("scan_clk", "scan_in", "scan_out", "test_mode", "scan_en"):
        if needed not in names:
            sys.exit(f"scan bench: {top} has no port {needed}")

    generator = random.Random(seed)
    rows = [generator.getrandbits(chains) for _ in range(cycles)]
    Path(patterns).write_text("".join(f"{row:0{(chains + 3) // 4}x}\n" for row in rows))

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    lines.append(f"  always #{CLOCK_PERIOD_NS / 2} scan_clk = ~scan_clk;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemh(\"{patterns}\", pattern);")
    for direction, name, width in ports:
        if direction != "input" or name == "scan_clk":
            continue
        value = f"{width}'d1" if name in HELD_HIGH else f"{width}'d0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_clk = 1'b0;")
    # scan_in changes on the falling edge and scan_out is read just before it
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(posedge scan_clk);")
    lines.append("      @(negedge scan_clk);")
    lines.append("      #0;")
    lines.append("      $display(\"SHIFT %0d %b %b\", cycle, pattern[cycle], scan_out);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(bench).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="murdochite_sgs")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--patterns", required=True)
    arguments = parser.parse_args()
    write_bench(arguments.netlist, arguments.top, arguments.chains, arguments.cycles,
                arguments.seed, arguments.bench, arguments.patterns)


if __name__ == "__main__":
    main()
