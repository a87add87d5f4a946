#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

# flow corner names and the ones that sign-off gives its items
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}


class Failure(Exception):
    pass


def read_summary(path, keys):
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            key, value = words
            if key == "unrouted":
                continue
            try:
                values[key] = int(value)
            except ValueError:
                raise Failure(f"{path}:{number}: {key} is not a count ({value})")
    missing = [key for key in keys if key not in values]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)}")
    return values


def read_failing_ends(path):
    # report_checks -format end: one line an endpoint, with required, actual and slack
    ends = []
    with open(path) as stream:
        for line in stream:
            if "(VIOLATED)" in line:
                match = re.match(r"\s*(\S+).*?(-?\d+\.\d+)\s+\(VIOLATED\)", line)
                if not match:
                    raise Failure(f"{path}: cannot read '{line.strip()}'")
                ends.append((match.group(1), float(match.group(2))))
    return ends


def read_pending(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append(words[0])
    return rows


def listed(rows, name, check, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2 or not (fnmatch.fnmatch(name, parts[0]) or fnmatch.fnmatch(name, parts[0] + "-*")):
            continue
        if parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, ":".join(parts[2:])):
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the routed design to the flow's gate: no overflow, "
                                     "no router marker, no unrouted net, no negative slack that is not pending.")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timing", required=True, help="folder of timing_MODE_CORNER_{setup,hold}.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    failed = 0
    try:
        summary = read_summary(args.summary, ("global_route_overflow", "router_violations", "unrouted_nets"))
        rows = read_pending(args.pending)
    except (OSError, Failure) as error:
        print(f"FAIL read: {error}")
        return 1
    for key, text in (("global_route_overflow", "gcell edges over capacity after global routing"),
                      ("router_violations", "router markers after detailed routing"),
                      ("unrouted_nets", "nets without wires")):
        if summary[key]:
            print(f"FAIL {key}: {summary[key]} {text}")
            failed += 1
        else:
            print(f"PASS {key}: no {text}")

    for mode in args.modes:
        for corner in args.corners:
            for side in ("setup", "hold"):
                path = os.path.join(args.timing, f"timing_{mode}_{corner}_{side}.txt")
                item = f"{side}/{mode}/{CORNER_NAMES.get(corner, corner)}"
                try:
                    ends = read_failing_ends(path)
                except (OSError, Failure) as error:
                    print(f"FAIL {item}: {error}")
                    failed += 1
                    continue
                if not ends:
                    print(f"PASS {item}: no negative slack")
                    continue
                worst_end, worst = min(ends, key=lambda end: end[1])
                key = listed(rows, args.name, "slack", item)
                if key:
                    print(f"PASS {item}: {len(ends)} ends fail, worst {worst:.1f} ps, listed as pending ({key})")
                else:
                    print(f"FAIL {item}: {len(ends)} ends fail, worst {worst:.1f} ps at {worst_end}, not pending")
                    failed += 1
    print("route check failed" if failed else "route check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
