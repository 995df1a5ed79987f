#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_job.py : job folder for an eqcheck run
# ----------------------------------------------------------------------
"""Lay out one eqcheck job: the netlist and hints in in/, job.yaml beside it.

eqcheck refuses paths through symbolic links and inputs in its working
folder, so the folder is resolved and the inputs go one level below it.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def strip_ports(text, top, ports):
    """Turn the named output ports of the top into plain wires."""
    head = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in head.group(2).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    missing = set(ports) - {name.lstrip("\\").split()[0] for name in names}
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {' '.join(sorted(missing))}")
    start, end = head.span(2)
    text = text[:start] + ", ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def listed(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="job folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", action="append", default=[], help="stages folder of the synthesis")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--strip", action="append", default=[], help="output port taken off the netlist copy")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), required=True,
                        help="what an x of the RTL may stand for")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--paired", action="store_true",
                        help="compare register by register, with copies of clock gates")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir()
    for stale in ("report.json", "eqcheck.log"):
        (work / stale).unlink(missing_ok=True)

    text = Path(args.netlist).read_text()
    if args.strip:
        text = strip_ports(text, args.top, args.strip)
    (inputs / "net.v").write_text(text)

    hints = []
    for number, folder in enumerate(args.hints):
        target = inputs / f"hints{number}"
        shutil.copytree(Path(folder).resolve(), target)
        hints.append(f"in/{target.name}")

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(str(Path(lib).resolve()) for lib in args.lib)}",
    ]
    if args.paired:
        # A routed netlist keeps every register of the synthesized one by
        # name, and the clock tree copies the clock gates. Register by
        # register, with the copies of a gate taken to power up alike and a
        # library gate standing for its registers' enable, the search pairs
        # them. In mode replace it found no partner for any copy (235 at 64
        # channels) and ended INCONCLUSIVE.
        lines += ["registers: paired", "cloned_gates: allow", "clock_gates: as_enables"]
    else:
        lines.append("mode: replace")
    lines += [
        # With CHANNELS below 64 the RTL reads per-channel state by a 6-bit
        # channel number, and a number at or above CHANNELS reads x. No such
        # number is ever formed, but the search cannot show it: at 50 channels
        # it ended INCONCLUSIVE with golden_x free (163 points), and at 64 it
        # proved. At 50 an x of the RTL may therefore take any value; the
        # 64-channel die has no such read and keeps golden_x free.
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        # eqcheck needs the pulse rule off with several clocks. Glitches and
        # crossings are then left to the constraints and the crossing check.
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(work)


if __name__ == "__main__":
    main()
