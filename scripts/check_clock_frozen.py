#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_frozen.py : clock tree of the ECO against the base
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys

from check_floorplan import BUFFER, CLOCK_GATE, INVERTER, read_lefs, read_settings

# Gate pins that carry the clock, and the output of each kind of tree cell
GATE_CLOCK_PIN = "CLK"
TREE_OUTPUTS = ("X", "Y", "GCLK")
NAMED = 20

# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------


def unescape(name):
    return name.replace("\\", "")


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def place(self):
        return (self.x, self.y, self.orient)


class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.supply_digest = None


def statements(lines, end):
    """Yields the words of each '- name ... ;' statement of a section."""
    words = []
    for line in lines:
        if line.startswith("END " + end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []
    raise ValueError(f"section {end} has no end")


def read_def(path, with_nets=True):
    design = Design(path)
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[0] == "COMPONENTS":
                for item in statements(lines, "COMPONENTS"):
                    status, x, y, orient = "UNPLACED", None, None, None
                    for i, word in enumerate(item):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER", "LOCKED"):
                            status = word
                            x, y, orient = int(item[i + 2]), int(item[i + 3]), item[i + 5]
                    name = unescape(item[1])
                    design.components[name] = Component(name, item[2], status, x, y, orient)
            elif words[0] == "SPECIALNETS":
                digest = hashlib.sha256()
                for line in lines:
                    if line.startswith("END SPECIALNETS"):
                        break
                    digest.update(line.encode())
                design.supply_digest = digest.hexdigest()
            elif words[0] == "NETS" and with_nets:
                for item in statements(lines, "NETS"):
                    name = unescape(item[1])
                    connections = []
                    i = 2
                    while i + 3 < len(item) and item[i] == "(":
                        connections.append((unescape(item[i + 1]), unescape(item[i + 2])))
                        i += 4
                    design.nets[name] = connections
                    for connection in connections:
                        design.pin_net[connection] = name
    if not design.components:
        raise ValueError(f"{path} has no components")
    return design


# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------


class Tree:
    def __init__(self):
        self.cells = {}
        self.loads = {}
        self.sinks = 0


def tree_kind(master):
    if CLOCK_GATE.search(master):
        return "gate"
    if BUFFER.search(master) or INVERTER.search(master):
        return "repeater"
    return None


def clock_tree(design, macros, port):
    """Every buffer, inverter and gate from a clock port down to its sinks."""
    tree = Tree()
    net = design.pin_net.get(("PIN", port))
    if net is None:
        raise ValueError(f"{design.path}: clock port {port} has no net")
    queue = [(f"port {port}", net)]
    seen = set()
    while queue:
        driver, net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" or (inst, pin) == driver:
                continue
            component = design.components.get(inst)
            if component is None:
                raise ValueError(f"{design.path}: net {net} names a missing instance {inst}")
            macro = macros.get(component.master)
            if macro is None:
                raise ValueError(f"{design.path}: no LEF for {component.master}")
            if macro.pins.get(pin) == "OUTPUT":
                continue
            loads.append(f"{inst}/{pin}")
            kind = tree_kind(component.master)
            if kind == "repeater" or (kind == "gate" and pin == GATE_CLOCK_PIN):
                tree.cells[inst] = component
                for output in TREE_OUTPUTS:
                    out_net = design.pin_net.get((inst, output))
                    if out_net is not None:
                        queue.append(((inst, output), out_net))
            else:
                tree.sinks += 1
        tree.loads[net] = sorted(loads)
    return tree


def location(design, component):
    return f"({component.x / design.units:.3f}, {component.y / design.units:.3f}) {component.orient}"


def compare(base, eco, base_tree, eco_tree, port):
    problems = []
    for name in sorted(base_tree.cells):
        before = base_tree.cells[name]
        after = eco_tree.cells.get(name)
        if after is None:
            problems.append(f"{port}: {name} ({before.master}) is no longer in the tree")
            continue
        if after.master != before.master:
            problems.append(f"{port}: {name} is {after.master}, was {before.master}")
        if after.place() != before.place():
            problems.append(f"{port}: {name} stands at {location(eco, after)}, was {location(base, before)}")
    for name in sorted(set(eco_tree.cells) - set(base_tree.cells)):
        problems.append(f"{port}: {name} ({eco_tree.cells[name].master}) is new in the tree")
    for net in sorted(set(base_tree.loads) | set(eco_tree.loads)):
        before = base_tree.loads.get(net)
        after = eco_tree.loads.get(net)
        if before is not None and after is not None and before != after:
            gone = sorted(set(before) - set(after))
            new = sorted(set(after) - set(before))
            problems.append(f"{port}: net {net} lost {len(gone)} loads and gained {len(new)} "
                            f"({', '.join((gone + new)[:3])})")
    return problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Compare the clock trees of two DEFs.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--settings", required=True, help="layout settings with clock_ports")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    problems = []
    try:
        ports = read_settings(args.settings)["clock_ports"]
        macros = read_lefs(args.lef)
        base = read_def(args.base)
        eco = read_def(args.eco)
        lines.append(f"{'clock':<10} {'cells':>6} {'repeaters':>9} {'gates':>6} {'sinks':>7}  verdict")
        for port in ports:
            base_tree = clock_tree(base, macros, port)
            eco_tree = clock_tree(eco, macros, port)
            if not base_tree.cells and not base_tree.sinks:
                problems.append(f"{port}: the base has no clock tree")
            found = compare(base, eco, base_tree, eco_tree, port)
            gates = sum(1 for cell in base_tree.cells.values() if tree_kind(cell.master) == "gate")
            lines.append(f"{port:<10} {len(base_tree.cells):>6} {len(base_tree.cells) - gates:>9} "
                         f"{gates:>6} {base_tree.sinks:>7}  {'unchanged' if not found else 'FAIL'}")
            problems.extend(found)
    except (OSError, KeyError, ValueError, IndexError) as error:
        problems.append(f"could not run: {type(error).__name__} {error}")

    verdict = "PASS" if not problems else "FAIL"
    shown = [f"FAIL {problem}" for problem in problems[:NAMED]]
    if len(problems) > NAMED:
        shown.append(f"FAIL and {len(problems) - NAMED} more differences")
    text = "\n".join(lines + [""] + shown + [f"clock frozen check: {verdict}"]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
