#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_groups.py : failing endpoints by unit, and a slack histogram
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("u_core_reset.u_sync"):
        return "core reset synchronizer"
    match = re.match(r"(u_[a-z_0-9]+)", name)
    if match:
        return re.sub(r"u_data_[0-9]+", "u_data_*", match.group(1))
    if name.startswith("clock_gate_") or name.startswith("rst_n_"):
        return name.split("/")[0].rsplit("_", 1)[0] + "_*"
    return name.split("/")[0]


def main():
    parser = argparse.ArgumentParser(description="Group setup endpoints by start and end unit.")
    parser.add_argument("table", help="table of slack_endpoints.tcl")
    parser.add_argument("--bins", type=float, nargs="+", default=[-1.5, -1.0, -0.5, 0.0, 0.5, 1.0],
                        help="bin edges in ns")
    parser.add_argument("--groups", type=int, default=12)
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"slack_groups: {args.table} has no endpoints")
    for row in rows:
        row["slack"] = float(row["slack_ns"])

    failing = [row for row in rows if row["slack"] < 0.0]
    print(f"endpoints listed {len(rows)}, failing {len(failing)}, "
          f"worst {min(row['slack'] for row in rows):+.3f} ns, "
          f"total negative {sum(row['slack'] for row in failing):.1f} ns")

    # Failing endpoints by start and end unit
    groups = collections.defaultdict(list)
    for row in failing:
        groups[(unit_of(row["start"]), unit_of(row["end"]))].append(row["slack"])
    print()
    print(f"{'start unit':<26} {'end unit':<26} {'endpoints':>9} {'worst_ns':>9}")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: -len(item[1]))[:args.groups]:
        print(f"{start:<26} {end:<26} {len(slacks):>9} {min(slacks):>+9.3f}")

    # Histogram of the listed endpoints
    edges = sorted(args.bins)
    print()
    print(f"{'slack_ns':<18} {'endpoints':>9}")
    lower = None
    for edge in edges + [None]:
        count = sum(1 for row in rows
                    if (lower is None or row["slack"] >= lower) and (edge is None or row["slack"] < edge))
        label = (f"under {edge:+.1f}" if lower is None else
                 f"{lower:+.1f} to {edge:+.1f}" if edge is not None else f"{lower:+.1f} and over")
        print(f"{label:<18} {count:>9}")
        lower = edge


if __name__ == "__main__":
    main()
