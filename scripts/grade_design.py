#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_design.py : the design description of a speed grade
# ----------------------------------------------------------------------
# Writes a copy of design.json in which only the core clock's period and
# target differ, so that the sign-off bench runs at that grade's core
# period. Every other entry is taken from design.json unchanged.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != args.clock:
        sys.exit(f"grade_design: the first clock of {args.design} is not {args.clock}")
    if args.period_ns <= 0.0:
        sys.exit(f"grade_design: period {args.period_ns} ns is not positive")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out}: {args.clock} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
