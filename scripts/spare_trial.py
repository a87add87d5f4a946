#!/usr/bin/env python3
"""Rank the trial routes of candidate spare choices by the slack of the changed paths, and check that the
choice of record is the best of them."""

import argparse
import math
import os
import sys


class Failure(Exception):
    pass


def read_spares(path, revision):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[0].startswith("#") or fields[0] == "revision":
                continue
            if fields[0] == revision:
                rows.append(tuple(fields[1:5]))
    return sorted(rows)


def number(text):
    return math.inf if text == "-" else float(text)


def read_trial(folder):
    """Worst slacks of the changed paths and of the design, the length of the new nets, or the error."""
    log = os.path.join(folder, "logs", "eco2.log")
    paths = os.path.join(folder, "reports", "eco2_paths.txt")
    timing = os.path.join(folder, "reports", "eco2_timing.txt")
    if not os.path.exists(paths) or not os.path.exists(timing):
        error = "no reports"
        if os.path.exists(log):
            errors = [line.strip() for line in open(log) if line.startswith("Error")]
            error = errors[-1] if errors else "no reports"
        return {"error": error}
    result = {"error": None, "setup": math.inf, "hold": math.inf, "new_wire": 0.0}
    with open(paths) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                raise Failure(f"{paths}: unparsed line {line.strip()!r}")
            name, length = fields[0], float(fields[1])
            # func slow setup and func fast hold
            result["setup"] = min(result["setup"], number(fields[2]))
            result["hold"] = min(result["hold"], number(fields[5]))
            if name.startswith("eco2_net_"):
                result["new_wire"] += length
    design = {}
    with open(timing) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 7 or fields[3] != "setup_slack_ps" or fields[5] != "hold_slack_ps":
                raise Failure(f"{timing}: unparsed line {line.strip()!r}")
            if fields[0] == "routed":
                design[(fields[1], fields[2])] = (float(fields[4]), float(fields[6]))
    if ("func", "slow") not in design or ("func", "fast") not in design:
        raise Failure(f"{timing}: no routed func slow and fast lines")
    result["design_setup"] = min(setup for setup, hold in design.values())
    result["design_hold"] = min(hold for setup, hold in design.values())
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--trials", required=True, help="folder with one folder per candidate")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--chosen", required=True, help="the spare choice of record")
    args = parser.parse_args()

    candidates = sorted(name for name in os.listdir(args.trials) if os.path.isdir(os.path.join(args.trials, name)))
    if not candidates:
        raise Failure(f"{args.trials}: no candidates")
    lines = [f"# trial routes of {args.revision}: changed paths at func slow (setup) and func fast (hold), ps",
             "candidate\tgroups\tsetup\thold\tdesign_setup\tdesign_hold\tnew_wire_um\tresult"]
    ranked = []
    for name in candidates:
        spares = read_spares(os.path.join(args.trials, name, "spares.tsv"), args.revision)
        groups = ",".join(sorted({cell.split("_")[1] for row in spares for cell in row[1:]}))
        trial = read_trial(os.path.join(args.trials, name))
        if trial["error"]:
            lines.append(f"{name}\t{groups}\t-\t-\t-\t-\t-\t{trial['error']}")
            continue
        met = min(trial["setup"], trial["design_setup"]) >= 0 and min(trial["hold"], trial["design_hold"]) >= 0
        lines.append(f"{name}\t{groups}\t{trial['setup']:.1f}\t{trial['hold']:.1f}\t{trial['design_setup']:.1f}\t"
                     f"{trial['design_hold']:.1f}\t{trial['new_wire']:.1f}\t{'met' if met else 'missed'}")
        if met:
            ranked.append((trial["setup"], trial["hold"], name, spares))
    if not ranked:
        print("\n".join(lines))
        raise Failure("no candidate meets timing")
    ranked.sort(reverse=True)
    best = ranked[0]
    lines.append(f"# best: {best[2]}, {best[0]:.1f} ps of setup on the changed paths")
    print("\n".join(lines))
    chosen = read_spares(args.chosen, args.revision)
    if chosen != best[3]:
        raise Failure(f"the choice of record for {args.revision} in {args.chosen} is not the best trial {best[2]}")
    print(f"PASS spares: the choice of record for {args.revision} is trial {best[2]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"spare_trial: {error}", file=sys.stderr)
        sys.exit(1)
