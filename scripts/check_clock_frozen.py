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
        self.wiring = {}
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
                    design.wiring[name] = " ".join(item[i:-1])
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


# ----------------------------------------------------------------------
# Wires of a net
# ----------------------------------------------------------------------

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def wire_shapes(text):
    """Segments, vias and patches of a net's regular wiring, each in absolute coordinates."""
    shapes = []
    words = text.split()
    layer = None
    previous = None
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("+", "NEW") and i + 1 < len(words) and (word == "NEW" or words[i + 1] in ROUTING):
            i += 1 if word == "NEW" else 2
            layer = words[i]
            previous = None
            i += 1
            while i < len(words) and words[i] in ("TAPER", "TAPERRULE", "STYLE"):
                i += 1 if words[i] == "TAPER" else 2
            continue
        if word == "+":
            layer = None
            if i + 2 < len(words) and words[i + 1] == "NONDEFAULTRULE":
                shapes.append(("rule", words[i + 2]))
            i += 1
            continue
        if layer is None:
            i += 1
            continue
        if word == "MASK":
            i += 2
            continue
        if word == "RECT":
            box = [int(value) for value in words[i + 2:i + 6]]
            shapes.append(("patch", layer, previous[0] + box[0], previous[1] + box[1],
                           previous[0] + box[2], previous[1] + box[3]))
            i += 7
            continue
        if word == "VIRTUAL":
            previous = (int(words[i + 2]), int(words[i + 3]), None)
            i += 5
            continue
        if word == "(":
            end = words.index(")", i)
            x = previous[0] if words[i + 1] == "*" else int(words[i + 1])
            y = previous[1] if words[i + 2] == "*" else int(words[i + 2])
            extension = words[i + 3] if end > i + 3 else None
            point = (x, y, extension)
            if previous is not None and (x, y) != previous[:2]:
                shapes.append(("wire", layer) + tuple(sorted([previous, point], key=lambda p: p[:2])))
            elif previous is None and (end + 1 == len(words) or words[end + 1] in ("NEW", "+")):
                shapes.append(("point", layer, point))
            previous = point
            i = end + 1
            continue
        shapes.append(("via", layer, word, previous[0], previous[1]))
        i += 2 if i + 1 < len(words) and words[i + 1] in ORIENTS else 1
    return shapes


def shape_box(shape):
    if shape[0] == "wire":
        return (shape[2][0], shape[2][1], shape[3][0], shape[3][1])
    if shape[0] == "patch":
        return shape[2:6]
    if shape[0] == "via":
        return (shape[3], shape[4], shape[3], shape[4])
    return (shape[2][0], shape[2][1], shape[2][0], shape[2][1])


def wires_by_layer(design, net):
    """Shapes of a net grouped by layer, each via under the layer that its path names."""
    layers = {}
    for shape in wire_shapes(design.wiring.get(net, "")):
        layer = "rule" if shape[0] == "rule" else shape[1]
        layers.setdefault(layer, set()).add(shape)
    return layers


def layer_summary(design, layer, shapes):
    if not shapes:
        return "none"
    if layer == "rule":
        return " ".join(sorted(shape[1] for shape in shapes))
    boxes = [shape_box(shape) for shape in shapes]
    low_x = min(box[0] for box in boxes) / design.units
    low_y = min(box[1] for box in boxes) / design.units
    high_x = max(box[2] for box in boxes) / design.units
    high_y = max(box[3] for box in boxes) / design.units
    count = f"{len(shapes)} shape" if len(shapes) == 1 else f"{len(shapes)} shapes"
    return f"{count} in ({low_x:.3f}, {low_y:.3f}) ({high_x:.3f}, {high_y:.3f})"


def compare_wires(base, eco, net):
    """Layers on which a tree net's wires differ, with their shape count and extent."""
    before = wires_by_layer(base, net)
    after = wires_by_layer(eco, net)
    changes = []
    for layer in sorted(set(before) | set(after)):
        if before.get(layer, set()) != after.get(layer, set()):
            changes.append(f"{layer} {layer_summary(eco, layer, after.get(layer, set()))}, "
                           f"was {layer_summary(base, layer, before.get(layer, set()))}")
    return changes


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
    for net in sorted(set(base_tree.loads) & set(eco_tree.loads)):
        changes = compare_wires(base, eco, net)
        if changes:
            problems.append(f"{port}: net {net} wires differ from the base: {'; '.join(changes)}")
    return problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Compare the clock trees of two DEFs.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings with clock_ports")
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
        lines.append(f"{'clock':<10} {'cells':>6} {'repeaters':>9} {'gates':>6} {'sinks':>7} "
                     f"{'nets':>6} {'wired':>6}  verdict")
        for port in ports:
            base_tree = clock_tree(base, macros, port)
            eco_tree = clock_tree(eco, macros, port)
            if not base_tree.cells and not base_tree.sinks:
                problems.append(f"{port}: the base has no clock tree")
            found = compare(base, eco, base_tree, eco_tree, port)
            gates = sum(1 for cell in base_tree.cells.values() if tree_kind(cell.master) == "gate")
            wired = sum(1 for net in base_tree.loads if wire_shapes(base.wiring.get(net, "")))
            lines.append(f"{port:<10} {len(base_tree.cells):>6} {len(base_tree.cells) - gates:>9} "
                         f"{gates:>6} {base_tree.sinks:>7} {len(base_tree.loads):>6} {wired:>6}  "
                         f"{'unchanged' if not found else 'FAIL'}")
            problems.extend(found)
            # An unrouted base would let every wire compare equal
            if not wired:
                problems.append(f"{port}: the base DEF holds no wires on the clock tree")
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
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
