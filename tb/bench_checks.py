#!/usr/bin/env python3
"""Run the testbench on wrong expectations and require each check to report them."""

import argparse
import os
import subprocess
import sys

# name: (run, extra plusargs, corruption of the expected files or None, words the failing check prints)
CHECKS = {
    "retire_status": ("errors", [], "retire_status", "retire word"),
    "retire_tag": ("errors", [], "retire_tag", "retire word"),
    "retire_bytes": ("errors", [], "retire_bytes", "retire word"),
    "sub_more": ("errors", [], "sub_more", "retired after"),
    "sub_fewer": ("errors", [], "sub_fewer", "expects only"),
    "sub_hash": ("errors", [], "sub_hash", "contents differ"),
    "sub_bytes": ("errors", [], "sub_bytes", "retired after"),
    "granule": ("errors", [], "granule", "crosses a"),
    "write": ("errors", [], "write", "write flag"),
    "order": ("errors", [], "order", "of the same element"),
    "register": ("errors", [], "register", "reads"),
    "throughput": ("workload", [], "throughput", "subrequests per 1000 cycles"),
    "stream": ("aligned", [], "stream", "gap after"),
    "waiting": ("retire_order", [], "waiting", "while no slot was free"),
    "counters": ("errors", ["+break=counters"], None, "reads"),
    "quiet": ("reset_core", ["+break=quiet"], None, "core reset"),
    "completion": ("errors", ["+break=completion"], None, "retired with"),
    "slot": ("errors", ["+break=slot"], None, "moved from slot"),
    "latency": ("latency", ["+latency_limit=2"], None, "completion-to-retire latency"),
    "busy_latency": ("latency", ["+busy_bank_latency=12"], None, "with its bank busy"),
    "single_rate": ("single_list", [], "single_rate", "subrequests per 1000 cycles"),
    "overtaking": ("aligned", ["+overtake_limit=0"], None, "later elements"),
    "alternation": ("aligned", ["+break=alternation"], None, "in a row"),
    "cmd_ready": ("reset_core", ["+ready_bound=10"], None, "cmd_ready still low"),
    "hreadyout": ("reset_ahb", ["+break=hreadyout"], None, "just after hresetn"),
    "missing": ("errors", ["+cases=build/bench/nowhere"], None, "cannot read"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary")
    parser.add_argument("--work", default="build/bench/checks")
    parser.add_argument("--period", default="0.952")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model", "gen_cases.py")
    passed = 0
    failed = 0
    for name in arguments.names or sorted(CHECKS):
        run, extra, corruption, words = CHECKS[name]
        plusargs = ["+test=" + run] + extra
        if corruption:
            folder = os.path.join(arguments.work, name)
            subprocess.run([sys.executable, generator, "--corrupt", corruption, "--out", folder], check=True)
            plusargs.append("+cases=" + folder)
        result = subprocess.run([arguments.binary] + plusargs + ["+period_ns=" + arguments.period],
                                capture_output=True, text=True, timeout=600)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        reported = any(words in line for line in lines if line.startswith(("ERROR", "cannot")))
        if lines and lines[-1] == "BENCH FAIL" and reported:
            passed += 1
            print("%-14s caught: %s" % (name, next(line for line in lines if words in line)[:110]))
        else:
            failed += 1
            print("%-14s NOT CAUGHT (last line %r)" % (name, lines[-1] if lines else ""))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
