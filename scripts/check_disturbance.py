#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_disturbance.py : cells that the ECO changed, against its limit
# ----------------------------------------------------------------------

import argparse
import re
import sys

from check_clock_frozen import location, read_def
from check_floorplan import read_lefs, read_settings

NAMED = 10

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


def sequential_cells(paths):
    """Library cells with a flip-flop or latch group."""
    found = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    found.add(cell)
    if not found:
        raise ValueError("no sequential cell in the Liberty files")
    return found


# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------


class Count:
    def __init__(self):
        self.added = []
        self.removed = []
        self.moved = []
        self.resized = []

    def changed(self):
        return set(self.added) | set(self.removed) | set(self.moved) | set(self.resized)


def standard_cells(design, macros, fill):
    """The standard cells of a layout, and its fill cells apart."""
    cells = {}
    fillers = {}
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None:
            raise ValueError(f"{design.path}: no LEF for {component.master}")
        if macro.kind == "BLOCK":
            continue
        if component.master in fill:
            fillers[name] = component
        else:
            cells[name] = component
    return cells, fillers


def macros_of(design, macros):
    return {name: component for name, component in design.components.items()
            if macros[component.master].kind == "BLOCK"}


def count_changes(base_cells, eco_cells):
    count = Count()
    for name, before in base_cells.items():
        after = eco_cells.get(name)
        if after is None:
            count.removed.append(name)
            continue
        if after.master != before.master:
            count.resized.append(name)
        if after.place() != before.place():
            count.moved.append(name)
    count.added = sorted(set(eco_cells) - set(base_cells))
    return count


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells that an ECO added, moved or resized.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings with fill_cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--max-changed", type=int, required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    problems = []
    try:
        fill = set(read_settings(args.settings)["fill_cells"])
        macros = read_lefs(args.lef)
        sequential = sequential_cells(args.liberty)
        base = read_def(args.base, with_nets=False)
        eco = read_def(args.eco, with_nets=False)
        base_cells, base_fill = standard_cells(base, macros, fill)
        eco_cells, eco_fill = standard_cells(eco, macros, fill)
        count = count_changes(base_cells, eco_cells)
        changed = count.changed()
        fill_count = count_changes(base_fill, eco_fill)
        fill_changed = fill_count.changed()

        lines.append(f"{'base standard cells':<24} {len(base_cells):>8}")
        lines.append(f"{'ECO standard cells':<24} {len(eco_cells):>8}")
        for label, names in (("added", count.added), ("removed", count.removed),
                             ("moved", count.moved), ("resized", count.resized)):
            lines.append(f"{label:<24} {len(names):>8}  {' '.join(sorted(names)[:NAMED])}")
        lines.append(f"{'changed, counted once':<24} {len(changed):>8}  limit {args.max_changed}")

        # Fill is left out of the limit, because legalization removes and
        # places it again, but its changes are reported beside the count
        lines.append(f"{'fill, not counted':<24} {len(fill_changed):>8}  "
                     f"added {len(fill_count.added)}, removed {len(fill_count.removed)}, "
                     f"moved {len(fill_count.moved)}, resized {len(fill_count.resized)}")
        lines.append(f"{'changed with fill':<24} {len(changed) + len(fill_changed):>8}")
        if len(changed) > args.max_changed:
            problems.append(f"{len(changed)} standard cells changed, over {args.max_changed}")

        # A flop is new if its name is, or if a cell of that name was no flop before
        new_flops = sorted(name for name, cell in eco_cells.items() if cell.master in sequential
                           and (name not in base_cells or base_cells[name].master not in sequential))
        base_flops = sum(1 for cell in base_cells.values() if cell.master in sequential)
        eco_flops = sum(1 for cell in eco_cells.values() if cell.master in sequential)
        lines.append(f"{'sequential cells':<24} {eco_flops:>8}  base {base_flops}")
        for name in new_flops:
            problems.append(f"flop {name} ({eco_cells[name].master}) is added")
        if eco_flops > base_flops and not new_flops:
            problems.append(f"the ECO holds {eco_flops} sequential cells, the base {base_flops}")

        # Macros stay where the base put them, and the grid as it was
        base_macros = macros_of(base, macros)
        eco_macros = macros_of(eco, macros)
        if not base_macros:
            problems.append("the base DEF holds no macro")
        for name in sorted(set(base_macros) | set(eco_macros)):
            before = base_macros.get(name)
            after = eco_macros.get(name)
            if before is None or after is None:
                side = "ECO" if before is None else "base"
                problems.append(f"macro {name} differs from the base: only in the {side}")
            elif before.master != after.master or before.place() != after.place():
                problems.append(f"macro {name} differs from the base: {after.master} at {location(eco, after)}, "
                                f"was {before.master} at {location(base, before)}")
        lines.append(f"{'macros':<24} {len(eco_macros):>8}  base {len(base_macros)}")

        # The supply nets' wires, vias and pins, as written
        if base.supply_digest is None:
            problems.append("the base DEF holds no power grid")
        elif eco.supply_digest != base.supply_digest:
            problems.append("the power grid differs from the base")
        lines.append(f"{'power grid':<24} {'same' if eco.supply_digest == base.supply_digest else 'differs':>8}")
    except (OSError, KeyError, ValueError, IndexError) as error:
        problems.append(f"could not run: {type(error).__name__} {error}")

    verdict = "PASS" if not problems else "FAIL"
    shown = [f"FAIL {problem}" for problem in problems[:NAMED]]
    if len(problems) > NAMED:
        shown.append(f"FAIL and {len(problems) - NAMED} more")
    text = "\n".join(lines + [""] + shown + [f"disturbance check: {verdict}"]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
