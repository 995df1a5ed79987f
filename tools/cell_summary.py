#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_summary.py : cell classes from a gatesyn cell count
# ----------------------------------------------------------------------
"""Print all cells, logic cells (buffers, ties and macros aside), registers and macros."""

import re
import sys

CLASSES = [
    ("macro",    re.compile(r"sky130_sram_")),
    ("buffer",   re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")),
    ("tie",      re.compile(r"sky130_fd_sc_hd__conb")),
    ("register", re.compile(r"sky130_fd_sc_hd__(s?e?df|dl)")),
    ("gate",     re.compile(r"sky130_fd_sc_hd__s?dlclkp")),
]


def main(path):
    counts = {name: 0 for name, _ in CLASSES}
    counts["other"] = 0
    for line in open(path):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or words[2] == "cells":
            continue
        kind = next((name for name, pattern in CLASSES if pattern.match(words[2])), "other")
        counts[kind] += int(words[0])
    total = sum(counts.values()) - counts["macro"]
    logic = total - counts["buffer"] - counts["tie"]
    print(f"all cells     {total:7d}  (macros aside)")
    print(f"logic cells   {logic:7d}  (buffers and ties aside)")
    print(f"registers     {counts['register']:7d}")
    print(f"clock gates   {counts['gate']:7d}")
    print(f"buffers       {counts['buffer']:7d}")
    print(f"ties          {counts['tie']:7d}")
    print(f"macros        {counts['macro']:7d}")


if __name__ == "__main__":
    main(sys.argv[1])
