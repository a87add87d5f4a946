#!/usr/bin/env python3
"""Run routed netlists in lockstep with an RTL under the top-level bench.

The bench drives a wrapper named like the top. The wrapper feeds the same
inputs to the RTL (whose outputs go back to the bench) and to each netlist,
and compares every output port but scan_out in its own clock domain, at the
falling edge, once both resets have been released for RESET_SETTLE core
cycles. Valid, ready and response outputs are compared in every sample;
a data output only where the RTL's valid qualifies it (read data in an AHB
read data phase that ends), since the data of a register without reset
means nothing until it is written. The netlists run with the kit's cell models, every Vt
mapped to the regular-Vt models, fill, decap and tap cells taken out, and
everything starts unknown (four states).

The register and latch outputs of the cell models are delayed by 1 ps in copies
written beside the run. The clock tree has no delay either, so without it a
register could take the value that a register it reads loads at the same edge,
depending on the order in which the simulator evaluates the two. 1 ps is less
than the least nonzero spacing of clk_core and hclk rising edges at 0.952 ns
(4 ps), so every crossing is sampled as in the RTL.

The simulator is the four-state one of the make include in tools/, given as
a command template with {files}, {top} and {cache}; the plusargs follow it.

Each --compare NAME=NETLIST=EXPECT names one netlist and what it must show:
  equal   passes when both domains were compared and no output differed
  differ  passes when an output differed; the first difference is printed
          as the witness that the netlist and the RTL are not equal: one
          input sequence from reset gives other outputs.

The bench must end with BENCH PASS: its checks follow the RTL. --log judges
a run log again, with the expectations given, without building or running.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
HCLK_OUTPUTS = {"ahb_hreadyout", "ahb_hresp", "ahb_hrdata"}
SKIPPED_OUTPUTS = {"scan_out"}
RESET_SETTLE = 16
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
CLOCK_TO_Q_NS = "0.001"
BENCH_SOURCES = ["tb/sgs_tb_channel_sink.sv", "tb/sgs_tb_list_memory.sv", "tb/sgs_tb_ahb_master.sv",
                 "tb/sgs_tb.sv"]


def fail(message):
    print(f"lockstep: {message}")
    print("LOCKSTEP FAIL")
    sys.exit(1)


def netlist_ports(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    body = text[header.end():]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        direction, width, name = match.group(1), (match.group(2) or "").strip(), match.group(3)
        ports.append((direction, width, name))
    names = [name.strip() for name in header.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in ports):
        fail("the netlist's port list and its declarations differ")
    return ports


def netlist_copy(source, out, top, name):
    text = Path(source).read_text()
    ports = netlist_ports(text, top)
    text, removed = PHYSICAL.subn("", text)
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    text, renamed = re.subn(r"\bmodule\s+" + re.escape(top) + r"\b", f"module {top}_{name}", text, count=1)
    if renamed != 1:
        fail(f"could not rename the top module of {source}")
    copy = out / f"netlist_{name}.v"
    copy.write_text(f"// copy of {source}: top renamed, physical-only cells removed, every Vt mapped to R\n" + text)
    print(f"lockstep: netlist {name} {source}, {removed} fill, decap and tap cells taken out")
    return copy, ports


def cell_models(out):
    cells = sorted((Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell").glob(
        "asap7sc7p5t_*_RVT_TT_*.v"))
    if not cells:
        fail("no cell models")
    models = []
    delayed = 0
    for path in cells:
        text, count = REGISTER_OUTPUT.subn(rf"\1buf #({CLOCK_TO_Q_NS}) (\2, \3);", path.read_text())
        if not count:
            models.append(path)
            continue
        # the delay is below the kit's 10 ps precision
        text, scales = re.subn(r"^`timescale\s+1ns/10ps\b", "`timescale 1ns/1ps", text, flags=re.M)
        if not scales:
            fail(f"no 1ns/10ps timescale in {path}")
        copy = out / path.name
        copy.write_text(f"// copy of {path}: register and latch outputs delayed by {CLOCK_TO_Q_NS} ns\n" + text)
        models.append(copy)
        delayed += count
    if not delayed:
        fail("no register outputs found in the cell models")
    print(f"lockstep: {delayed} register and latch outputs of the cell models delayed by {CLOCK_TO_Q_NS} ns")
    return models


def rtl_copies(src, out, top):
    listing = Path(src) / "rtl/files.f"
    if not listing.is_file():
        fail(f"no RTL list {listing}")
    files = []
    for line in listing.read_text().splitlines():
        line = re.sub(r"//.*$", "", line).strip()
        if not line or line.startswith(("+", "-")):
            continue
        path = Path(src) / line
        if not path.is_file():
            fail(f"no RTL file {path}")
        text = path.read_text()
        if re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M):
            text, count = re.subn(r"^(\s*module\s+)" + re.escape(top) + r"\b", r"\g<1>" + top + "_rtl", text,
                                  count=1, flags=re.M)
            copy = out / (path.stem + "_rtl" + path.suffix)
            copy.write_text(text)
            files.append(copy)
        else:
            files.append(path)
    if not any(path.name.endswith("_rtl.sv") for path in files):
        fail(f"no module {top} in the RTL list")
    return files


def qualifier(name):
    """The RTL output that makes a data output meaningful, or None for one compared always."""
    channel = re.fullmatch(r"(ch\d+)_sub_data", name)
    if channel:
        return f"{channel.group(1)}_sub_valid"
    if name == "ret_data":
        return "ret_valid"
    if name.startswith("m_axi_ar") and name not in ("m_axi_arvalid",):
        return "m_axi_arvalid"
    if name == "ahb_hrdata":
        return "ahb_read_phase && ahb_hreadyout"
    return None


def wrapper(out, top, ports, names):
    lines = [f"// lockstep wrapper written by scripts/lockstep.py: {top}_rtl drives the bench, "
             f"{', '.join(top + '_' + name for name in names)} are compared with it",
             f"module {top} ("]
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{port}"
                            for direction, width, port in ports))
    lines.append(");")
    outputs = [(width, port) for direction, width, port in ports if direction == "output"]
    connections = ",\n".join(f"    .{port}({port})" for _, _, port in ports)
    lines.append(f"  {top}_rtl u_rtl (\n{connections});")
    lines += [
        "  int unsigned settle = 0;",
        "  always @(posedge clk_core) settle <= (core_rst_n && hresetn) ? (settle < 1000 ? settle + 1 : settle) : 0;",
        "  // an AHB read's data phase, which ends where the RTL's hreadyout is high",
        "  logic ahb_read_phase = 1'b0;",
        "  always @(posedge hclk) if (!hresetn) ahb_read_phase <= 1'b0;",
        "    else if (ahb_hready) ahb_read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;",
    ]
    for name in names:
        for width, port in outputs:
            lines.append(f"  logic {width + ' ' if width else ''}{name}_{port};")
        netlist_connections = ",\n".join(f"    .{port}({name + '_' + port if direction == 'output' else port})"
                                         for direction, _, port in ports)
        lines.append(f"  {top}_{name} u_{name} (\n{netlist_connections});")
        lines.append(f"  longint unsigned {name}_core = 0, {name}_hclk = 0, {name}_differences = 0;")
        for domain, clock in (("core", "clk_core"), ("hclk", "hclk")):
            chosen = [(width, port) for width, port in outputs
                      if port not in SKIPPED_OUTPUTS and ((port in HCLK_OUTPUTS) == (domain == "hclk"))]
            lines.append(f"  always @(negedge {clock}) if (settle >= {RESET_SETTLE}) begin")
            lines.append(f"    {name}_{domain} <= {name}_{domain} + 1;")
            for width, port in chosen:
                condition = f"{port} !== {name}_{port}"
                gate = qualifier(port)
                if gate:
                    condition = f"({gate}) && ({condition})"
                lines.append(f"    if ({condition}) begin")
                lines.append(f"      {name}_differences = {name}_differences + 1;")
                lines.append(f"      if ({name}_differences <= 20) $display(\"LOCKSTEP DIFF {name} time %0t {domain} "
                             f"sample %0d {port} rtl %h netlist %h\", $time, {name}_{domain}, {port}, {name}_{port});")
                lines.append("    end")
            lines.append("  end")
        lines.append(f"  final $display(\"LOCKSTEP SAMPLES {name} core %0d hclk %0d DIFFERENCES %0d\", "
                     f"{name}_core, {name}_hclk, {name}_differences);")
    lines.append("endmodule")
    path = out / "lockstep_wrapper.sv"
    path.write_text("\n".join(lines) + "\n")
    compared = [port for _, port in outputs if port not in SKIPPED_OUTPUTS]
    gated = [port for port in compared if qualifier(port)]
    print(f"lockstep: {len(compared)} output ports compared, {len(gated)} of them where their valid is high; "
          "scan_out left out")
    return path


def parse_compare(values):
    compares = []
    for value in values:
        parts = value.split("=")
        if len(parts) != 3 or not re.fullmatch(r"[a-z][a-z0-9_]*", parts[0]) or parts[2] not in ("equal", "differ"):
            fail(f"--compare {value} is not NAME=NETLIST=equal or NAME=NETLIST=differ")
        compares.append(tuple(parts))
    if len({name for name, _, _ in compares}) != len(compares):
        fail("two --compare entries have one name")
    return compares


def judge(log, compares):
    text = log.read_text()
    lines = text.splitlines()
    bench_lines = [line for line in lines if not line.startswith(("- ", "LOCKSTEP"))]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail(f"the bench did not end with BENCH PASS, see {log}")
    failures = []
    for name, netlist, expect in compares:
        summary = re.findall(rf"^LOCKSTEP SAMPLES {name} core (\d+) hclk (\d+) DIFFERENCES (\d+)$", text, re.M)
        if len(summary) != 1:
            fail(f"no comparison summary for {name} in {log}")
        core, hclk, differences = (int(value) for value in summary[0])
        shown = [line for line in lines if line.startswith(f"LOCKSTEP DIFF {name} ")]
        if differences and not shown:
            fail(f"{name}: differences counted but none printed")
        print(f"lockstep: {name} ({netlist}): {core} core and {hclk} hclk samples compared, "
              f"{differences} differences")
        for line in shown[:5]:
            print(f"lockstep:   {line}")
        if core == 0 or hclk == 0:
            failures.append(f"{name}: a clock domain was never compared")
        elif expect == "equal" and differences:
            failures.append(f"{name}: the netlist and the RTL differ")
        elif expect == "differ" and not differences:
            failures.append(f"{name}: no output differs, so this run does not show the netlist unequal to the RTL")
        elif expect == "equal":
            print(f"lockstep: {name}: no output differs, as expected")
        else:
            print(f"lockstep: {name}: the netlist differs from the RTL, first at "
                  f"{shown[0].split(' time ', 1)[1]}")
    for failure in failures:
        print(f"lockstep: {failure}")
    print("LOCKSTEP FAIL" if failures else "LOCKSTEP PASS")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--compare", action="append", required=True, metavar="NAME=NETLIST=EXPECT")
    parser.add_argument("--src", help="folder with rtl/files.f, the RTL and tb/ of the bench")
    parser.add_argument("--top", default="murdochite_sgs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-args", default="+test=single_list")
    parser.add_argument("--period-ns", default="0.952")
    parser.add_argument("--simulator", help="command template with {files}, {top} and {cache}")
    parser.add_argument("--log", help="judge this run log again instead of building and running")
    arguments = parser.parse_args()
    compares = parse_compare(arguments.compare)

    out = Path(arguments.out)
    if arguments.log:
        log = Path(arguments.log)
        if not log.is_file():
            fail(f"no run log {log}")
        judge(log, compares)
    if not arguments.src:
        fail("--src is needed to build")
    if not arguments.simulator:
        fail("--simulator is needed to build")
    for key in ("{files}", "{top}", "{cache}"):
        if key not in arguments.simulator:
            fail(f"the simulator template has no {key}")
    if shutil.which(arguments.simulator.split()[0]) is None:
        fail(f"{arguments.simulator.split()[0]} is not installed")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    netlists = []
    ports = None
    for name, source, _ in compares:
        if not Path(source).is_file():
            fail(f"no netlist {source}")
        copy, these = netlist_copy(source, out, arguments.top, name)
        if ports is not None and these != ports:
            fail(f"the ports of {source} differ from those of the first netlist")
        ports = these
        netlists.append(copy)
    rtl = rtl_copies(arguments.src, out, arguments.top)
    wrap = wrapper(out, arguments.top, ports, [name for name, _, _ in compares])
    cells = cell_models(out)
    macros = sorted((ROOT / "tb/macros").glob("*.v"))
    bench = [Path(arguments.src) / name for name in BENCH_SOURCES]
    for path in bench:
        if not path.is_file():
            fail(f"no bench file {path}")
    listing = out / "files.f"
    listing.write_text("\n".join(str(path) for path in cells + macros + rtl + [wrap] + netlists + bench) + "\n")
    command = arguments.simulator.format(files=listing, top="sgs_tb", cache=out / "cache").split()
    command += arguments.bench_args.split() + [f"+period_ns={arguments.period_ns}"]
    (out / "command.txt").write_text(" ".join(command) + "\n")
    log = out / "run.log"
    with open(log, "w") as stream:
        run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"the run ended with exit {run.returncode}, see {log}")
    judge(log, compares)


if __name__ == "__main__":
    main()
