#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_design.py : design description of a speed grade or die
# ----------------------------------------------------------------------
# Writes a copy of design.json in which only the core clock's period and
# target, and the defines, differ, so that the sign-off bench runs at that
# grade's core period and elaborates the die's channel count. Every other
# entry is taken from design.json unchanged.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = design["clocks"]
    if not clocks or clocks[0]["port"] != args.clock:
        sys.exit(f"grade_design: the first clock of {args.design} is not {args.clock}")
    if args.period_ns is not None:
        if args.period_ns <= 0.0:
            sys.exit(f"grade_design: period {args.period_ns} ns is not positive")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns

    # The design's defines also reach the bench, which is built with it
    if args.define:
        defines = dict(design.get("defines") or {})
        for entry in args.define:
            name, equals, value = entry.partition("=")
            if not name or not equals:
                sys.exit(f"grade_design: define {entry} is not NAME=VALUE")
            defines[name] = value
        design["defines"] = defines

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    period = clocks[0]["period_ns"]
    named = " ".join(f"{name}={value}" for name, value in (design.get("defines") or {}).items())
    print(f"grade_design: {args.out}: {args.clock} at {period} ns" + (f", {named}" if named else ""))


if __name__ == "__main__":
    main()
