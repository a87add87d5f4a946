#!/usr/bin/env python3
"""Four-state reset check on the RTL: from an unknown start, with every
ready input low during reset and every data input unknown, no valid or ready
output, ahb_hreadyout or ahb_hresp may be unknown from the assertion of the
resets on, through their release and the cycles after it."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE_PERIOD_PS = 952
AHB_PERIOD_PS = 2500
RESET_CYCLES = 8
RUN_CORE_CYCLES = 200
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = ["tb/macros/fakeregfile_128x64.v", "tb/macros/fakeram_256x128.v"]
HELD = {"test_mode": "1'b0", "scan_en": "1'b0", "scan_in": "'0", "scan_clk": "1'b0",
        "ahb_hsel": "1'b0", "ahb_htrans": "2'b00", "ahb_hready": "1'b1"}


def fail(message):
    print(f"xprop reset: {message}")
    print("XPROP RESET FAIL")
    sys.exit(1)


def rtl_files(file_list):
    # paths count from the checkout, or else from the list's folder
    files = []
    for line in Path(file_list).read_text().splitlines():
        line = re.sub(r"//.*$|#.*$", "", line).strip()
        if line and not line.startswith(("+", "-")):
            path = ROOT / line
            files.append(path if path.is_file() else Path(file_list).resolve().parent / line)
    return files


def top_ports(path, top):
    text = Path(path).read_text()
    header = re.search(r"module\s+" + re.escape(top) + r"\b.*?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header for {top} in {path}")
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(1)):
        direction, vector, name = match.groups()
        ports.append((direction, vector or "", name))
    return ports


def is_control_output(name):
    return name.endswith(("_valid", "_ready", "valid", "ready")) or name in ("ahb_hreadyout", "ahb_hresp")


def write_bench(ports, top, bench):
    names = {name for _, _, name in ports}
    for needed in ("clk_core", "hclk", "core_rst_n", "hresetn", "ahb_hreadyout", "ahb_hresp"):
        if needed not in names:
            fail(f"{top} has no port {needed}")
    checked = [name for direction, _, name in ports if direction == "output" and is_control_output(name)]
    ready_inputs = [name for direction, _, name in ports
                    if direction == "input" and name.endswith("ready") and name not in HELD]
    valid_inputs = [name for direction, _, name in ports if direction == "input" and name.endswith("valid")]

    lines = ["`timescale 1ps/1ps", "module xprop_reset_tb;"]
    for direction, vector, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector} {name};")
    lines.append("  bit core_checking;")
    lines.append("  bit ahb_checking;")
    lines.append("  int failures;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  initial clk_core = 1'b0;")
    lines.append(f"  always #{CORE_PERIOD_PS // 2} clk_core = ~clk_core;")
    lines.append("  initial hclk = 1'b0;")
    lines.append(f"  always #{AHB_PERIOD_PS // 2} hclk = ~hclk;")
    lines.append("")

    # stimulus
    lines.append("  initial begin")
    lines.append("    core_checking = 1'b0;")
    lines.append("    ahb_checking = 1'b0;")
    lines.append("    failures = 0;")
    lines.append("    core_rst_n = 1'b1;")
    lines.append("    hresetn = 1'b1;")
    for direction, vector, name in ports:
        if direction != "input" or name in ("clk_core", "hclk", "core_rst_n", "hresetn"):
            continue
        if name in HELD:
            value = HELD[name]
        elif name in ready_inputs or name in valid_inputs:
            value = "1'b0"
        else:
            value = "'x"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append("")

    # The resets fall after every process has started, are held for their
    # minimum length and are released apart, the core one away from a clock
    # edge and hresetn just after an hclk edge.
    lines.append("  initial begin")
    lines.append("    #10 core_rst_n = 1'b0;")
    lines.append("    hresetn = 1'b0;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #10;")
    lines.append(f"    repeat ({RESET_CYCLES}) @(posedge clk_core);")
    lines.append("    @(negedge clk_core);")
    lines.append("    core_rst_n = 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #10;")
    lines.append(f"    repeat ({RESET_CYCLES}) @(posedge hclk);")
    lines.append("    #1 hresetn = 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #11 core_checking = 1'b1;")
    lines.append("    ahb_checking = 1'b1;")
    lines.append("    wait (core_rst_n && hresetn);")
    lines.append("    @(posedge clk_core);")
    for name in ready_inputs:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    repeat ({RUN_CORE_CYCLES}) @(posedge clk_core);")
    lines.append("    if (failures == 0) begin")
    lines.append(f"      $display(\"XPROP RESET PASS {len(checked)} control outputs known\");")
    lines.append("    end else begin")
    lines.append("      $error(\"XPROP RESET FAIL %0d unknown samples\", failures);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # checks on both edges of both clocks, once the reset has been asserted
    lines.append("  always @(clk_core or hclk) begin")
    lines.append("    #1;")
    for name in checked:
        flag = "ahb_checking" if name.startswith("ahb_") else "core_checking"
        lines.append(f"    if ({flag} && $isunknown({name})) begin")
        lines.append("      failures = failures + 1;")
        lines.append(f"      if (failures <= 20) $display(\"XPROP %0t {name} is %b\", $time, {name});")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(bench).write_text("\n".join(lines) + "\n")
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list")
    parser.add_argument("--top", default="murdochite_sgs")
    parser.add_argument("--out", default="build/xprop")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM", ""),
                        help="command line with {files} and {top} in place of the file list and top")
    arguments = parser.parse_args()

    if "{files}" not in arguments.simulator or "{top}" not in arguments.simulator:
        fail("give the four-state simulator's command line, with {files} and {top}, by --simulator or FOUR_STATE_SIM")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = rtl_files(ROOT / arguments.files)
    top_file = [path for path in sources if path.stem == arguments.top]
    if not top_file:
        fail(f"{arguments.files} has no {arguments.top}.sv")
    cells = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell" / name for name in CELL_MODELS]
    macros = [ROOT / name for name in MACRO_MODELS]
    for path in sources + cells + macros:
        if not path.is_file():
            fail(f"missing {path}")

    bench = out / "xprop_reset_tb.sv"
    checked = write_bench(top_ports(top_file[0], arguments.top), arguments.top, bench)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(path) for path in cells + macros + sources + [bench.resolve()]) + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="xprop_reset_tb"))
    log_path = out / "xprop_reset.log"
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    for line in log.splitlines():
        if line.startswith("XPROP"):
            print(line)
    passed = run.returncode == 0 and re.search(r"^XPROP RESET PASS", log, re.M)
    print(f"xprop reset: {len(checked)} control outputs checked, simulator exit {run.returncode}, log {log_path}")
    print("XPROP RESET PASS" if passed else "XPROP RESET FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
