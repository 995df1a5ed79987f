#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_views.py : run-time copies of the SRAM LEF and Liberty views
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# The kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no
# cell meets. The copy drops it and the SDC sets a limit of its own.
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")

# ----------------------------------------------------------------------
# Layout layers
# ----------------------------------------------------------------------

# GDS layer and datatype of the sky130 drawing layers, from the bottom of
# the stack up
GDS_LAYERS = {
    "diff": (65, 20),
    "poly": (66, 20),
    "licon": (66, 44),
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
}
STACK = ["poly", "licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]

# ----------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------


def lef_blocks(text, keyword):
    """Yield (name, body) for each LAYER or PIN block of a LEF text."""
    pattern = re.compile(rf"^\s*{keyword} (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
    for match in pattern.finditer(text):
        yield match.group(1), match.group(2)


def antenna_rules(tech_lef):
    """Thickness and the ratio allowed without diffusion for each layer."""
    rules = {}
    for name, body in lef_blocks(tech_lef.read_text(), "LAYER"):
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)", body, re.M)
        side = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\(\s*\(\s*0\s+([\d.]+)", body)
        area = re.search(r"ANTENNADIFFAREARATIO\s+PWL\s*\(\s*\(\s*0\s+([\d.]+)", body)
        if side and thickness:
            rules[name] = ("side", float(side.group(1)), float(thickness.group(1)))
        elif area:
            rules[name] = ("area", float(area.group(1)), 0.0)
    return rules


def input_pins(lef_text):
    """First port rectangle of each input pin, as (layer, x0, y0, x1, y1)."""
    pins = {}
    for name, body in lef_blocks(lef_text, "PIN"):
        if not re.search(r"DIRECTION\s+INPUT", body):
            continue
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if rect is None:
            raise ValueError(f"input pin {name} has no port rectangle")
        pins[name] = (rect.group(1),) + tuple(float(v) for v in rect.groups()[1:])
    return pins


# ----------------------------------------------------------------------
# Gate area from the layout
# ----------------------------------------------------------------------


def pin_gate_areas(layout_path, cell_name, pins, rules):
    """Gate area of each input pin, and the area entered for it."""
    layout = kdb.Layout()
    layout.read(str(layout_path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"{layout_path} has no cell {cell_name}")
    extractor = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
    regions = {name: extractor.make_layer(layout.layer(*gds), name) for name, gds in GDS_LAYERS.items()}
    for name in STACK:
        extractor.connect(regions[name])
    for lower, upper in zip(STACK, STACK[1:]):
        extractor.connect(regions[lower], regions[upper])
    extractor.extract_netlist()

    areas = {}
    for pin, (layer, x0, y0, x1, y1) in pins.items():
        net = extractor.probe_net(regions[layer], kdb.DPoint((x0 + x1) / 2, (y0 + y1) / 2))
        if net is None:
            raise ValueError(f"{cell_name}/{pin}: no metal under the pin")
        poly = extractor.shapes_of_net(net, regions["poly"], True)
        gate = (poly & regions["diff"]).area() * layout.dbu ** 2
        if gate <= 0:
            raise ValueError(f"{cell_name}/{pin}: no gate on the pin's net")
        # The macro's wiring from pin to gate is not in its LEF, so the
        # top-level check cannot add it to the routed wire. The largest share
        # of the allowed ratio that it takes on one layer comes off the gate
        # area, which keeps the check conservative on every layer.
        allowance = 0.0
        for name in STACK[2:]:
            kind, ratio, thickness = rules[name]
            shapes = extractor.shapes_of_net(net, regions[name], True)
            shapes.merge()
            if kind == "side":
                wire = shapes.perimeter() * layout.dbu * thickness
            else:
                wire = shapes.area() * layout.dbu ** 2
            allowance = max(allowance, wire / ratio)
        effective = gate - allowance
        if effective <= 0:
            raise ValueError(f"{cell_name}/{pin}: own wiring exceeds the antenna ratio")
        areas[pin] = (gate, effective)
    return areas


# ----------------------------------------------------------------------
# View copies
# ----------------------------------------------------------------------


def copy_lef(source, layout, rules, target):
    text = source.read_text()
    cell_name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M).group(1)
    areas = pin_gate_areas(layout, cell_name, input_pins(text), rules)

    out = []
    pin = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] in areas else None
        elif words[:1] == ["PORT"] and pin is not None:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {areas[pin][1]:.4f} ;")
            pin = None
        out.append(line)
    target.write_text("\n".join(out) + "\n")

    for pin in sorted(areas, key=lambda name: areas[name][1]):
        gate, effective = areas[pin]
        print(f"{cell_name} {pin:12s} gate {gate:.4f} um2, entered {effective:.4f} um2")


def copy_liberty(source, target):
    kept = [line for line in source.read_text().splitlines() if not SLEW_LIMIT.match(line)]
    target.write_text("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", nargs="*", default=[], type=Path)
    parser.add_argument("--gds", nargs="*", default=[], type=Path)
    parser.add_argument("--lib", nargs="*", default=[], type=Path)
    args = parser.parse_args()
    if len(args.gds) != len(args.lef):
        parser.error("give one layout for each LEF, in the same order")

    rules = antenna_rules(args.tech_lef)
    args.out.mkdir(parents=True, exist_ok=True)
    for lef, layout in zip(args.lef, args.gds):
        copy_lef(lef, layout, rules, args.out / lef.name)
    for path in args.lib:
        copy_liberty(path, args.out / path.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
