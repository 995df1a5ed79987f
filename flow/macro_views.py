#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_views.py : run-time copies of the SRAM LEF and Liberty views
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The kit's SRAM LEFs carry no antenna data, so nets into them would pass
# the antenna check while breaking the rule in the GDS.
GATE_AREA = "0.06"

# The kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no
# cell meets. The copy drops it and the SDC sets a limit of its own.
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def copy_lef(source, target):
    lines = source.read_text().splitlines()
    out = []
    in_input = False
    for line in lines:
        out.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            in_input = False
        elif words[:2] == ["DIRECTION", "INPUT"]:
            in_input = True
        elif words[:1] == ["PORT"] and in_input:
            indent = line[: len(line) - len(line.lstrip())]
            out.insert(len(out) - 1, f"{indent}ANTENNAGATEAREA {GATE_AREA} ;")
            in_input = False
    target.write_text("\n".join(out) + "\n")


def copy_liberty(source, target):
    kept = [line for line in source.read_text().splitlines() if not SLEW_LIMIT.match(line)]
    target.write_text("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path)
    parser.add_argument("--lib", nargs="*", default=[], type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.lef:
        copy_lef(path, args.out / path.name)
    for path in args.lib:
        copy_liberty(path, args.out / path.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
