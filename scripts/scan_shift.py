#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and check
that each chain is whole and has the length that the stitch gave it."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_bench  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["tb/macros/fakeregfile_128x64.v", "tb/macros/fakeram_256x128.v"]
MARGIN_CYCLES = 200


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def read_chain_table(path):
    if not Path(path).is_file():
        fail(f"no chain table {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"chain table {path} is empty")
    return {int(row["chain"]): row for row in rows}


def cell_models(out):
    # The kit's flops switch in zero time, so a flop later in the clock tree
    # would take its neighbour's new value. The copies delay each register
    # output by 100 ps to keep the shift order.
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    copies = []
    for name in CELL_MODELS:
        source = folder / name
        if not source.is_file():
            fail(f"no cell model {source}")
        text = source.read_text()
        if "SEQ" in name:
            text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
            if count == 0:
                fail(f"no register output found to delay in {source}")
        copy = out / name
        copy.write_text(text)
        copies.append(copy)
    return copies


def netlist_copy(netlist, out, chains, cut):
    text = Path(netlist).read_text()
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    if cut is not None:
        first = chains[cut]["first"].replace("\\", "")
        pattern = re.compile(r"(\\" + re.escape(first) + r"\s+\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
        if not pattern.search(text):
            pattern = re.compile(r"(\b" + re.escape(first) + r"\s+\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
        if count != 1:
            fail(f"could not cut chain {cut} at {first}")
        print(f"scan shift: chain {cut} cut at the SI pin of {first}")
    copy = out / "netlist.v"
    copy.write_text(text)
    scan_flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_R\s", text, re.M))
    return copy, scan_flops


def measured_length(inputs, outputs, chain, longest):
    # Each SDFH inverts, so after the edge of cycle t the last of L flops
    # shows the bit driven in cycle t - L + 1, inverted when L is odd.
    cycles = len(inputs)
    found = []
    for length in range(1, min(longest, cycles - 1) + 1):
        flip = length % 2
        window = range(length - 1, cycles)
        if all(outputs[t][chain] in "01" and int(outputs[t][chain]) == inputs[t - length + 1][chain] ^ flip
               for t in window):
            found.append(length)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-table", required=True)
    parser.add_argument("--top", default="murdochite_sgs")
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--core-chains", type=int, default=15)
    parser.add_argument("--hclk-chain", type=int, default=15)
    parser.add_argument("--cut", type=int, help="tie one chain's first SI low, to see the check fail")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chain_table(arguments.chain_table)
    chain_count = len(chains)
    if sorted(chains) != list(range(chain_count)):
        fail(f"chain table numbers {sorted(chains)} are not 0 to {chain_count - 1}")
    expected = {chain: int(row["length"]) for chain, row in chains.items()}

    netlist, scan_flops = netlist_copy(arguments.netlist, out, chains, arguments.cut)
    models = cell_models(out)
    macros = [ROOT / name for name in MACRO_MODELS]
    for model in macros:
        if not model.is_file():
            fail(f"no macro model {model}")

    longest = max(expected.values())
    cycles = longest + MARGIN_CYCLES
    bench = out / "scan_shift_tb.v"
    patterns = out / "patterns.hex"
    scan_shift_bench.write_bench(str(netlist), arguments.top, chain_count, cycles, arguments.seed,
                                 str(bench), str(patterns))

    binary = out / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       str(bench), str(netlist)] + [str(path) for path in models + macros]
    with open(out / "compile.log", "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"compile failed, see {out / 'compile.log'}")
    with open(out / "shift.log", "w") as log:
        run = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"simulation failed, see {out / 'shift.log'}")

    inputs = []
    outputs = []
    ended = False
    for line in (out / "shift.log").read_text().splitlines():
        if line == "SHIFT END":
            ended = True
        elif line.startswith("SHIFT "):
            _, cycle, driven, seen = line.split()
            if int(cycle) != len(inputs):
                fail(f"cycle {cycle} out of order in the log")
            inputs.append([int(bit) for bit in reversed(driven)])
            outputs.append(list(reversed(seen.lower())))
    if not ended or len(inputs) != cycles:
        fail(f"the simulation ended after {len(inputs)} of {cycles} cycles")

    failures = []
    lengths = {}
    print(f"{'chain':>5} {'clock':>8} {'expected':>8} {'measured':>8}")
    for chain in range(chain_count):
        found = measured_length(inputs, outputs, chain, longest + MARGIN_CYCLES // 2)
        measured = found[0] if len(found) == 1 else None
        lengths[chain] = measured
        print(f"{chain:>5} {chains[chain]['clock']:>8} {expected[chain]:>8} {measured if measured else '-':>8}")
        if not found:
            failures.append(f"chain {chain} is broken: scan_out[{chain}] never follows scan_in[{chain}]")
        elif len(found) > 1:
            failures.append(f"chain {chain} matches several lengths {found}")
        elif measured != expected[chain]:
            failures.append(f"chain {chain} is {measured} flops long, the stitch gave {expected[chain]}")

    if all(lengths.values()):
        total = sum(lengths.values())
        if total != scan_flops:
            failures.append(f"the chains hold {total} flops, the netlist has {scan_flops} scan flops")
        core = [lengths[chain] for chain in range(chain_count) if chain != arguments.hclk_chain]
        if len(core) != arguments.core_chains:
            failures.append(f"{len(core)} clk_core chains, {arguments.core_chains} planned")
        elif max(core) - min(core) > 1:
            failures.append(f"clk_core chains run from {min(core)} to {max(core)} flops, not balanced")
        print(f"scan shift: {scan_flops} scan flops, clk_core chains {min(core)} to {max(core)}, "
              f"hclk chain {lengths[arguments.hclk_chain]}")

    for failure in failures:
        print(f"scan shift: {failure}")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
