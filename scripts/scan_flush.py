#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_flush.py : scan shift simulation of every stitched chain
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s*$")
VERDICT_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) (ok|FAIL)\b")


def read_chains(report):
    """Chain number to (domain, length) from the stitch report."""
    chains = {}
    in_chains = False
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if words[:3] == ["chain", "domain", "flops"]:
            in_chains = True
            continue
        if in_chains:
            match = CHAIN_LINE.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise SystemExit(f"scan flush: FAIL no chain table in {report}")
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"scan flush: FAIL chain numbers in {report} are not 0 to {len(chains) - 1}")
    return chains


def swap_connections(netlist, case, output):
    """Write a copy of the netlist with the two scan nets of the case crossed."""
    swap = None
    for line in Path(case).read_text().splitlines():
        words = line.split()
        if words[:1] == ["swap"] and len(words) == 3:
            swap = words[1:]
    if swap is None:
        raise SystemExit(f"scan flush: FAIL no 'swap NET NET' line in {case}")

    # Each scan input drives one input pin, the first flop's SCD or the
    # port buffer in front of it, and the two nets are crossed there
    text = Path(netlist).read_text()
    patterns = [re.compile(r"\.(\w+)\(" + re.escape(net) + r"\)") for net in swap]
    for net, pattern in zip(swap, patterns):
        count = len(pattern.findall(text))
        if count != 1:
            raise SystemExit(f"scan flush: FAIL {net} drives {count} input pins in {netlist}, expected one")
    text = patterns[0].sub(lambda m: f".{m.group(1)}(@FIRST@)", text)
    text = patterns[1].sub(lambda m: f".{m.group(1)}({swap[0]})", text)
    text = text.replace("(@FIRST@)", f"({swap[1]})")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)
    print(f"scan flush: {output} has {swap[0]} and {swap[1]} crossed")


def longest_by_domain(chains):
    """Domain to (length, chain) of its longest chain, the first of equals."""
    longest = {}
    for index, (domain, length) in chains.items():
        if domain not in longest or length > longest[domain][0]:
            longest[domain] = (length, index)
    return longest


def run(report, log, command, max_flops):
    chains = read_chains(report)
    plusargs = [f"+chains={len(chains)}"] + [f"+length_{index}={length}" for index, (_, length) in chains.items()]

    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT).returncode

    # Verdict lines of the bench, one for each chain of the report
    seen = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = VERDICT_LINE.match(line)
        if match:
            seen[int(match.group(1))] = (int(match.group(2)), match.group(3))

    failures = []
    print(f"{'chain':<6} {'domain':<12} {'flops':>6}  result")
    for index, (domain, length) in chains.items():
        result = seen.get(index)
        if result is None:
            text = "not simulated"
        elif result[0] != length:
            text = f"simulated with length {result[0]}"
        else:
            text = result[1]
        if text != "ok":
            failures.append(f"chain {index}")
        print(f"{index:<6} {domain:<12} {length:>6}  {text}")
    extra = sorted(set(seen) - set(chains))
    if extra:
        failures.append(f"chains {extra} not in the report")

    # Chain length against the limit, whatever the simulation gave
    for domain, (length, index) in longest_by_domain(chains).items():
        print(f"scan flush: longest {domain} chain {length} flops (chain {index})")
    if max_flops is not None:
        for index, (_, length) in chains.items():
            if length > max_flops:
                failures.append(f"chain {index} holds {length} flops, over the limit of {max_flops}")

    if status != 0 and not failures:
        failures.append(f"simulation ended with status {status}")
    for failure in failures:
        print(f"scan flush: FAIL {failure}")
    flops = sum(length for _, length in chains.values())
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan flush: {verdict}, {len(chains)} chains, {flops} flops, log {log}")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--report", help="chain report of the stitch stage")
    parser.add_argument("--log", help="simulation log")
    parser.add_argument("--max-flops", type=int, help="most flops allowed in one chain")
    parser.add_argument("--swap-case", help="case file naming two scan nets to cross")
    parser.add_argument("--netlist", help="netlist to copy for --swap-case")
    parser.add_argument("--output", help="crossed copy of the netlist")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command, without plusargs")
    args = parser.parse_args()

    if args.swap_case:
        if not (args.netlist and args.output):
            parser.error("--swap-case needs --netlist and --output")
        swap_connections(args.netlist, args.swap_case, args.output)
        return 0

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not (args.report and args.log and command):
        parser.error("a run needs --report, --log and the simulator command after --")
    return run(args.report, args.log, command, args.max_flops)


if __name__ == "__main__":
    sys.exit(main())
