#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_tree.py : insertion, skew and port register balance
# ----------------------------------------------------------------------

import argparse
import fnmatch
import statistics
import sys
from pathlib import Path

PORTS_NAMED = 5


def read_arrivals(path):
    header = {}
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# corner "):
                words = line[1:].split()
                header.update(zip(words[0::2], words[1::2]))
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "kind" or not line.strip():
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}: bad line: {line}")
            kind, clock, pin, earliest, latest, port = fields
            rows.append({
                "kind": kind,
                "clock": clock,
                "pin": pin,
                "earliest": None if earliest == "-" else float(earliest),
                "latest": None if latest == "-" else float(latest),
                "port": port,
            })
    return header, rows


def check_view(header, rows, limits, lines, failures):
    corner = header.get("corner", "?")
    mode = header.get("mode", "?")
    view = f"{corner} {mode}"

    # Sinks by clock
    clocks = sorted({row["clock"] for row in rows if row["kind"] in ("register", "sram")})
    if not clocks:
        failures.append(f"{view}: no clock sinks")
        return
    for clock in clocks:
        sinks = [row for row in rows if row["clock"] == clock and row["kind"] in ("register", "sram")]
        registers = [row for row in sinks if row["kind"] == "register"]
        srams = [row for row in sinks if row["kind"] == "sram"]
        if not registers:
            failures.append(f"{view} {clock}: no register clock pins")
            continue
        if any(row["earliest"] is None or row["latest"] is None for row in sinks):
            failures.append(f"{view} {clock}: a sink has no arrival")
            continue
        latest = max(sinks, key=lambda row: row["latest"])
        earliest = min(sinks, key=lambda row: row["earliest"])
        insertion = latest["latest"]
        skew = latest["latest"] - earliest["earliest"]
        mean = statistics.fmean(row["latest"] for row in registers)

        # Port registers against the mean arrival at the registers
        ports = [row for row in rows if row["kind"] == "port" and row["clock"] == clock]
        worst_port = None
        for row in ports:
            row["offset"] = row["latest"] - mean
            if worst_port is None or abs(row["offset"]) > abs(worst_port["offset"]):
                worst_port = row

        verdicts = []
        if clock in limits.limited_clocks:
            if insertion > limits.insertion_max:
                verdicts.append("insertion")
                failures.append(f"{view} {clock}: insertion {insertion:.3f} ns at {latest['pin']}, "
                                f"over {limits.insertion_max} ns")
            if skew > limits.skew_max:
                verdicts.append("skew")
                failures.append(f"{view} {clock}: skew {skew:.3f} ns from {earliest['pin']} to "
                                f"{latest['pin']}, over {limits.skew_max} ns")
        # The worst few port registers are named, the rest counted
        off = sorted((row for row in ports if abs(row["offset"]) > limits.port_offset_max),
                     key=lambda row: -abs(row["offset"]))
        if off:
            verdicts.append("port")
        for row in off[:PORTS_NAMED]:
            failures.append(f"{view} {clock}: port register {row['pin']} ({row['port']}) "
                            f"{row['offset']:+.3f} ns from the mean, over {limits.port_offset_max} ns")
        if len(off) > PORTS_NAMED:
            failures.append(f"{view} {clock}: port register offsets over {limits.port_offset_max} ns "
                            f"at {len(off) - PORTS_NAMED} more registers")

        # Output registers that must not be clocked after the mean, at the
        # corners named, since their ports have the least room
        if corner in limits.late_corners:
            late = sorted((row for row in ports
                           if any(fnmatch.fnmatchcase(row["port"], pattern) for pattern in limits.late_ports)
                           and row["offset"] > limits.late_max),
                          key=lambda row: -row["offset"])
            if late:
                verdicts.append("late")
            for row in late[:PORTS_NAMED]:
                failures.append(f"{view} {clock}: late output register {row['pin']} ({row['port']}) "
                                f"{row['offset']:+.3f} ns from the mean, over {limits.late_max:+.3f} ns")
            if len(late) > PORTS_NAMED:
                failures.append(f"{view} {clock}: late output registers at {len(late) - PORTS_NAMED} more ports")

        port_text = "-" if worst_port is None else f"{worst_port['offset']:+.3f}"
        lines.append(f"{corner:<14} {mode:<6} {clock:<10} {len(registers):>6} {len(srams):>5} "
                     f"{earliest['earliest']:>9.3f} {insertion:>9.3f} {skew:>7.3f} {mean:>7.3f} "
                     f"{len(ports):>6} {port_text:>8}  {'ok' if not verdicts else 'FAIL ' + ','.join(verdicts)}")

    # Interface ports whose register was not found
    for row in rows:
        if row["kind"] == "port" and row["clock"] == "none":
            failures.append(f"{view}: no port register found for {row['port']}")


def main():
    parser = argparse.ArgumentParser(description="Check the clock tree arrivals of every corner and mode.")
    parser.add_argument("--arrivals", nargs="+", required=True, help="arrival tables, one per corner and mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limited-clocks", nargs="+", required=True)
    parser.add_argument("--insertion-max", type=float, required=True, help="ns")
    parser.add_argument("--skew-max", type=float, required=True, help="ns")
    parser.add_argument("--port-offset-max", type=float, required=True, help="ns")
    parser.add_argument("--late-ports", nargs="*", default=[], help="port patterns whose registers are held")
    parser.add_argument("--late-corners", nargs="*", default=[], help="corners at which they are held")
    parser.add_argument("--late-max", type=float, default=0.0, help="ns after the mean")
    parser.add_argument("--report", type=Path)
    limits = parser.parse_args()

    lines = [f"{'corner':<14} {'mode':<6} {'clock':<10} {'regs':>6} {'srams':>5} "
             f"{'earliest':>9} {'insertion':>9} {'skew':>7} {'mean':>7} {'ports':>6} {'port_off':>8}  verdict"]
    failures = []
    seen = set()
    for path in limits.arrivals:
        try:
            header, rows = read_arrivals(path)
        except (OSError, ValueError) as error:
            failures.append(f"cannot read {path}: {error}")
            continue
        view = (header.get("corner"), header.get("mode"))
        if view in seen:
            failures.append(f"{path}: corner {view[0]} mode {view[1]} given twice")
        seen.add(view)
        check_view(header, rows, limits, lines, failures)

    # Every corner and mode must have been measured
    for corner in limits.corners:
        for mode in limits.modes:
            if (corner, mode) not in seen:
                failures.append(f"corner {corner} mode {mode} was not measured")

    verdict = "PASS" if not failures else "FAIL"
    text = "\n".join(lines + [""] + [f"FAIL {failure}" for failure in failures]
                     + [f"clock tree check: {verdict}"]) + "\n"
    sys.stdout.write(text)
    if limits.report:
        limits.report.parent.mkdir(parents=True, exist_ok=True)
        limits.report.write_text(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
