#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Targets of the specification and the plan
# ----------------------------------------------------------------------

MAX_ASPECT = 1.5
UTILIZATION_PCT = 46.0
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYERS = ("met1", "met4", "met5")
CHAIN_LIMIT = 900

# SPI-4.2 buses on the north edge after the ECO, from west to east
SPI_NORTH_ORDER = ("spi_tstat", "spi_tctl", "spi_tdat")

ROTATED = {"W", "E", "FW", "FE"}
FLIPPED_X = "FS"
UPRIGHT = "N"
SOFT_ALLOWED = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|tapvpwrvgnd|fill|decap|diode|conb)")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


def read_settings(paths):
    """The settings of one or more files, a later file overriding."""
    if isinstance(paths, str):
        paths = [paths]
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    settings = {}
    pending = ""
    for line in open(path):
        line = pending + " " + line.split("#")[0].strip() if pending else line.split("#")[0].strip()
        if line.count("{") > line.count("}"):
            pending = line
            continue
        pending = ""
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def number(settings, name):
    return float(settings[name])


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = Macro(words[1])
                site.kind = "SITE"
                macros[site.name] = site
            elif site is not None and words[0] == "SIZE":
                site.width = float(words[1])
                site.height = float(words[3])
            elif site is not None and words[:2] == ["END", site.name]:
                site = None
            elif words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = words[1]
            elif words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.box = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.special_layers = defaultdict(set)


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return None
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def points(words):
    values = []
    for i, word in enumerate(words):
        if word == "(" and i + 2 < len(words):
            values.append((words[i + 1], words[i + 2]))
    return values


def read_def(path):
    text = open(path).read()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = float(units.group(1))
    scale = design.units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
        design.rows.append((site, x / scale, y / scale, (x + count_x * step_x) / scale))

    for words in section(text, "COMPONENTS") or []:
        component = Component(unescape(words[1]), words[2])
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.status = word
                component.x = int(words[i + 2]) / scale
                component.y = int(words[i + 3]) / scale
                component.orient = words[i + 5]
        design.components[component.name] = component

    for words in section(text, "PINS") or []:
        pin = Pin(unescape(words[1]))
        pending = []
        for i, word in enumerate(words):
            if word == "NET":
                pin.net = unescape(words[i + 1])
            elif word == "DIRECTION":
                pin.direction = words[i + 1]
            elif word == "USE":
                pin.use = words[i + 1]
            elif word == "LAYER":
                (x0, y0), (x1, y1) = points(words[i + 2:i + 10])[:2]
                pending.append((words[i + 1], (int(x0), int(y0), int(x1), int(y1))))
            elif word in ("PLACED", "FIXED", "COVER") and pending:
                x = int(words[i + 2])
                y = int(words[i + 3])
                for layer, box in pending:
                    pin.shapes.append((layer, ((x + box[0]) / scale, (y + box[1]) / scale,
                                               (x + box[2]) / scale, (y + box[3]) / scale)))
                pending = []
        design.pins[pin.name] = pin

    for words in section(text, "BLOCKAGES") or []:
        if words[1] != "PLACEMENT":
            continue
        soft = "SOFT" in words
        (x0, y0), (x1, y1) = points(words)[:2]
        design.blockages.append((soft, (int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)))

    for words in section(text, "REGIONS") or []:
        (x0, y0), (x1, y1) = points(words)[:2]
        design.regions[words[1]] = (int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)

    for words in section(text, "GROUPS") or []:
        members = []
        region = None
        for i, word in enumerate(words[2:], start=2):
            if word == "+":
                if words[i + 1] == "REGION":
                    region = words[i + 2]
                break
            members.append(unescape(word))
        design.groups[words[1]] = (region, members)

    for words in section(text, "NETS") or []:
        name = unescape(words[1])
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        design.nets[name] = connections
        design.net_layers[name] = wire_layers(words)

    for words in section(text, "SPECIALNETS") or []:
        design.special_layers[words[1]] = wire_layers(words)
    return design


# A segment with two points or more is a wire on its layer. A lone point
# with a via name only places a via, and DRCFILL patches belong to via stacks.
def wire_layers(words):
    layers = set()
    starts = [j for j, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
    for n, j in enumerate(starts):
        end = starts[n + 1] if n + 1 < len(starts) else len(words)
        segment = words[j:end]
        if segment.count("(") >= 2 and "DRCFILL" not in segment:
            layers.add(words[j + 1])
    return layers


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------


def place_boxes(design, macros):
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            continue
        width, height = macro.width, macro.height
        if component.orient in ROTATED:
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b, margin=0.0):
    return (a[0] < b[2] + margin and b[0] < a[2] + margin and
            a[1] < b[3] + margin and b[1] < a[3] + margin)


def inside(point, box, margin=1e-3):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def covers(outer, inner, margin=1e-3):
    return (outer[0] <= inner[0] + margin and outer[1] <= inner[1] + margin and
            outer[2] >= inner[2] - margin and outer[3] >= inner[3] - margin)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst].master

    def direction(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        return macro.pins.get(pin, "INPUT") if macro else "INPUT"

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin) and self.design.pins[pin].direction == "INPUT":
                    return ("port", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return ("pin", (inst, pin))
        return (None, None)

    def loads(self, net):
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin) and self.design.pins[pin].direction == "OUTPUT":
                    found.append(("port", pin))
            elif self.direction(inst, pin) != "OUTPUT":
                found.append(("pin", (inst, pin)))
        return found

    def is_scan_flop(self, inst):
        macro = self.macros.get(self.master(inst))
        return macro is not None and "SCD" in macro.pins

    def clock_domain(self, inst):
        inverted = False
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            kind, source = self.driver(net)
            if kind == "port":
                return source + ("/inverted" if inverted else "")
            if kind != "pin":
                return None
            master = self.master(source[0])
            if INVERTER.search(master):
                inverted = not inverted
                net = self.pin_net.get((source[0], "A"))
            elif BUFFER.search(master):
                net = self.pin_net.get((source[0], "A"))
            elif CLOCK_GATE.search(master):
                net = self.pin_net.get((source[0], "CLK"))
            else:
                return None
        return None

    def data_source(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return (None, None)
            kind, source = self.driver(net)
            if kind == "port":
                return ("port", source)
            if kind != "pin":
                return (None, None)
            master = self.master(source[0])
            if BUFFER.search(master) or INVERTER.search(master):
                net = self.pin_net.get((source[0], "A"))
            elif self.is_scan_flop(source[0]):
                return ("flop", source[0])
            else:
                return ("logic", source[0])
        return (None, None)

    def fanout_through_buffers(self, net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, load in self.loads(net):
                if kind == "pin" and (BUFFER.search(self.master(load[0])) or
                                      INVERTER.search(self.master(load[0]))):
                    out = self.pin_net.get((load[0], "X")) or self.pin_net.get((load[0], "Y"))
                    if out:
                        queue.append(out)
                else:
                    found.append((kind, load))
        return found


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems):
        if problems:
            self.failures += 1
            print(f"FAIL {name}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"PASS {name}")


def core_box(design):
    if not design.rows:
        return None
    top = max(y + design.sites[site].height for site, x0, y, x1 in design.rows)
    return (min(r[1] for r in design.rows), min(r[2] for r in design.rows),
            max(r[3] for r in design.rows), top)


def check_settings(settings):
    problems = []
    if number(settings, "max_aspect") > MAX_ASPECT:
        problems.append(f"max_aspect {settings['max_aspect']} is over {MAX_ASPECT}")
    if number(settings, "utilization_target") != UTILIZATION_PCT:
        problems.append(f"utilization_target {settings['utilization_target']} is not {UTILIZATION_PCT}")
    if settings["signal_layer_min"] != SIGNAL_LAYERS[0] or settings["signal_layer_max"] != SIGNAL_LAYERS[-1]:
        problems.append("signal layers are not met1 to met4")
    for layer in settings["supply_layers"]:
        if layer not in SUPPLY_LAYERS:
            problems.append(f"supply layer {layer} is not one of {' '.join(SUPPLY_LAYERS)}")
    if int(settings["scan_chain_max"]) > CHAIN_LIMIT:
        problems.append(f"scan_chain_max {settings['scan_chain_max']} is over {CHAIN_LIMIT}")
    return problems


def check_outline(design, settings, cells, routed):
    problems = []
    core = core_box(design)
    if core is None:
        return ["no rows in the DEF"]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    if aspect > number(settings, "max_aspect"):
        problems.append(f"core aspect {aspect:.3f} is over {settings['max_aspect']}")
    for name, want, have in (("width", number(settings, "core_width"), width),
                             ("height", number(settings, "core_height"), height)):
        if abs(have - want) > 3.0:
            problems.append(f"core {name} {have:.2f} um differs from the setting {want:.2f} um")
    used = sum(area(c.box) for c in cells if c.box)
    utilization = 100.0 * used / (width * height)
    # A placed design may lie under the target by the growth still to come
    # from the tree and repair, a routed one only by the tolerance
    below = "utilization_tolerance" if routed else "utilization_growth"
    low = number(settings, "utilization_target") - number(settings, below)
    high = number(settings, "utilization_target") + number(settings, "utilization_tolerance")
    print(f"     utilization {utilization:.2f}% (cells, taps and macros over the core), "
          f"window {low:.1f} to {high:.1f}%")
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.2f}% lies outside {low:.1f} to {high:.1f}%")
    return problems


def data_srams(design, settings):
    found = {}
    for component in design.components.values():
        if component.master == settings["data_sram_master"]:
            match = re.search(r"u_data_([0-7])(\.|/|$)", component.name)
            if match:
                found[int(match.group(1))] = component
    return found


def check_macros(design, settings, macros):
    problems = []
    data = data_srams(design, settings)
    tags = [c for c in design.components.values() if c.master == settings["tag_sram_master"]]
    if len(data) != 8 or len(tags) != 1:
        return [f"found {len(data)} data SRAMs and {len(tags)} tag SRAMs, not 8 and 1"]
    blocks = [c for c in design.components.values()
              if macros.get(c.master) and macros[c.master].kind == "BLOCK"]
    core = core_box(design)
    for block in blocks:
        if block.status not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{block.name} is {block.status}, not fixed")
        if block.orient in ROTATED:
            problems.append(f"{block.name} is rotated ({block.orient})")
        if not covers(core, block.box):
            problems.append(f"{block.name} lies outside the core")

    rows = sorted({round(c.y, 3) for c in data.values()})
    if len(rows) != 4:
        problems.append(f"data SRAMs stand in {len(rows)} rows, not 4")
    else:
        for pair in range(4):
            west, east = data[2 * pair], data[2 * pair + 1]
            want = UPRIGHT if pair % 2 == 0 else FLIPPED_X
            for sram in (west, east):
                if round(sram.y, 3) != rows[pair]:
                    problems.append(f"{sram.name} is not in row {pair} from the south")
                if sram.orient != want:
                    problems.append(f"{sram.name} is {sram.orient}, row {pair} needs {want}")
            if west.box[2] > east.box[0]:
                problems.append(f"{west.name} is not west of {east.name}")

    array = (min(c.box[0] for c in data.values()), min(c.box[1] for c in data.values()),
             max(c.box[2] for c in data.values()), max(c.box[3] for c in data.values()))
    if centre(array)[0] >= centre(core)[0]:
        problems.append("the SRAM array is not west of the core centre")
    if tags[0].box[0] < array[2]:
        problems.append(f"{tags[0].name} is not east of the array")

    spacing = number(settings, "min_macro_spacing")
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            if overlap(a.box, b.box, spacing - 1e-3):
                problems.append(f"{a.name} and {b.name} stand closer than {spacing} um")

    pitch = number(settings, "macro_top_pitch")
    offset = number(settings, "macro_top_offset")
    for block in blocks:
        top = block.box[3]
        steps = (top - offset) / pitch
        flush = abs(top - core[3]) < 1e-3 or abs(block.box[1] - core[1]) < 1e-3
        if abs(steps - round(steps)) * pitch > 0.01 and not flush:
            problems.append(f"{block.name} top edge {top:.3f} um is off the {pitch} um grid")
    return problems


def channels(design, settings):
    data = data_srams(design, settings)
    found = []
    for pair in range(4):
        west, east = data[2 * pair].box, data[2 * pair + 1].box
        found.append((west[2], west[1], east[0], west[3]))
    for pair in range(3):
        low = data[2 * pair].box
        high = data[2 * pair + 2].box
        found.append((low[0], low[3], data[2 * pair + 1].box[2], high[1]))
    return found


def check_keepouts(design, settings, cells):
    problems = []
    halo = number(settings, "macro_halo")
    blocks = [c for c in cells if c.is_block]
    small = [c for c in cells if not c.is_block and c.box]
    for block in blocks:
        for cell in small:
            if overlap(cell.box, block.box, halo - 1e-3):
                problems.append(f"{cell.name} lies within {halo} um of {block.name}")
    soft = [box for is_soft, box in design.blockages if is_soft]
    for channel in channels(design, settings):
        if not any(covers(box, channel) for box in soft):
            problems.append("no soft blockage covers the channel at "
                            + " ".join(f"{v:.1f}" for v in channel))
    limit = number(settings, "channel_logic_density")
    for box in soft:
        logic = sum(area(cell.box) for cell in small
                    if inside(centre(cell.box), box, 0.0) and not SOFT_ALLOWED.search(cell.master))
        density = 100.0 * logic / area(box)
        if density > limit:
            problems.append(f"logic fills {density:.2f}% of the soft blockage at "
                            + " ".join(f"{v:.1f}" for v in box) + f", over {limit}%")
    return problems


def check_eco_band(design, settings, cells):
    core = core_box(design)
    data = data_srams(design, settings)
    array_x1 = max(c.box[2] for c in data.values())
    height = number(settings, "eco_band_height")
    bands = [box for soft, box in design.blockages
             if soft and abs(box[3] - core[3]) < 1e-3 and abs(box[2] - core[2]) < 1e-3
             and box[0] >= array_x1 - 1e-3 and abs((box[3] - box[1]) - height) < 1.0]
    if not bands:
        return [f"no soft band {height} um high along the north edge east of the array"]
    band = bands[0]
    used = 0.0
    for cell in cells:
        if cell.box and not cell.is_block and not cell.master.endswith(settings["tap_master"]):
            if overlap(cell.box, band):
                clipped = (max(cell.box[0], band[0]), max(cell.box[1], band[1]),
                           min(cell.box[2], band[2]), min(cell.box[3], band[3]))
                used += area(clipped)
    density = 100.0 * used / area(band)
    print(f"     eco band density {density:.2f}%")
    if density > number(settings, "eco_band_density"):
        return [f"eco band density {density:.2f}% is over {settings['eco_band_density']}%"]
    return []


def spi_registers(design, settings):
    found = set()
    for pattern in settings["spi_register_names"]:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = {name for name in design.components if regex.match(name)}
        if not matches:
            raise ValueError(f"no register matches {pattern}")
        found |= matches
    return found


def check_fences(design, settings):
    problems = []
    core = core_box(design)
    size = number(settings, "spi_fence_size")
    registers = spi_registers(design, settings)
    groups = [name for name, (region, members) in design.groups.items() if registers & set(members)]
    if not groups:
        return ["the SPI-4.2 port registers belong to no group"]
    region, members = design.groups[groups[0]]
    box = design.regions.get(region or groups[0])
    if box is None:
        return [f"group {groups[0]} has no region"]
    if box[0] < core[2] - size - 1e-3 or box[1] < core[3] - size - 1e-3:
        problems.append(f"region {region} reaches past {size} um from the northeast corner")
    for register in sorted(registers - set(members)):
        problems.append(f"{register} is an SPI-4.2 port register outside group {groups[0]}")
    for name, (region, members) in design.groups.items():
        box = design.regions.get(region or name)
        if box is None:
            problems.append(f"group {name} has no region")
            continue
        for member in members:
            component = design.components.get(member)
            if component and component.box and not covers(box, component.box):
                problems.append(f"{member} lies outside region {region or name}")
    return problems


def side_of(design, box):
    x0, y0, x1, y1 = design.die
    distances = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
    return min(distances, key=distances.get), distances


def check_bit_order(design):
    problems = []
    east_of = None
    for bus in SPI_NORTH_ORDER:
        bits = []
        for name, pin in design.pins.items():
            match = re.match(re.escape(bus) + r"\[(\d+)\]$", name)
            if match and pin.shapes:
                bits.append((int(match.group(1)), centre(pin.shapes[0][1])[0], name))
        bits.sort()
        for (_, west_x, west), (_, east_x, east) in zip(bits, bits[1:]):
            if east_x <= west_x:
                problems.append(f"{east} is not east of {west}")
        if bits and east_of is not None and min(x for _, x, _ in bits) <= east_of[1]:
            problems.append(f"{bus} does not lie east of {east_of[0]}")
        if bits:
            east_of = (bus, max(x for _, x, _ in bits))
    return problems


def check_pins(design, settings, spi_edge="east"):
    problems = []
    x0, y0, x1, y1 = design.die
    resets = set(settings["async_reset_ports"])
    reach = number(settings, "corner_reach")
    for pin in design.pins.values():
        if not pin.shapes:
            problems.append(f"{pin.name} is not placed")
            continue
        for layer, box in pin.shapes:
            side, distances = side_of(design, box)
            point = centre(box)
            if min(distances.values()) > 1e-3:
                problems.append(f"{pin.name} does not lie on the die edge")
                continue
            name = pin.name
            if pin.use in ("POWER", "GROUND"):
                if side not in ("west", "east") or layer != "met5":
                    problems.append(f"supply pin {name} on {layer} at the {side} edge")
                continue
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} is on {layer}")
            if name == "core_clk":
                if point[0] - x0 > reach or point[1] - y0 > reach:
                    problems.append(f"core_clk lies {point[0] - x0:.1f}, {point[1] - y0:.1f} um "
                                    "from the southwest corner")
            elif name in resets or name.startswith(("ring_", "scan_")) or name == "test_mode":
                if side != "south":
                    problems.append(f"{name} is on the {side} edge, not the south")
            elif name.startswith("ing_"):
                if side != "west":
                    problems.append(f"{name} is on the {side} edge, not the west")
            elif name.startswith("spi_") and spi_edge == "north":
                if side != "north":
                    problems.append(f"{name} is on the {side} edge, not the north")
            elif name.startswith("spi_"):
                if side != "east" or point[1] < (y0 + y1) / 2.0:
                    problems.append(f"{name} is not on the north half of the east edge")
            else:
                problems.append(f"{name} belongs to no interface with an edge")
    if spi_edge == "north":
        problems.extend(check_bit_order(design))
    return problems


def check_layers(design):
    problems = []
    for net, layers in design.net_layers.items():
        for layer in layers:
            if layer.startswith("met") and layer not in SIGNAL_LAYERS:
                problems.append(f"signal net {net} is routed on {layer}")
    for net, layers in design.special_layers.items():
        for layer in layers:
            if layer.startswith("met") and layer not in SUPPLY_LAYERS:
                problems.append(f"supply net {net} is routed on {layer}")
    if not design.special_layers:
        problems.append("the DEF holds no power grid")
    return problems


def check_chains(design, netlist, settings):
    problems = []
    limit = int(settings["scan_chain_max"])
    flops = {name for name in design.components if netlist.is_scan_flop(name)}
    if not flops:
        return ["no scan flops"]
    resets = set(settings["async_reset_ports"])
    domain = {name: netlist.clock_domain(name) for name in flops}
    for name in sorted(flops):
        if domain[name] is None:
            problems.append(f"{name} has no clock port")
    chained = set()
    ports = sorted((p for p in design.pins if p.startswith("scan_in[")),
                   key=lambda p: int(re.search(r"\[(\d+)\]", p).group(1)))
    if not ports:
        return ["no scan_in ports"]
    lengths = defaultdict(list)

    def is_output_gate(load):
        inst, pin = load
        # Repair may resize the gate, so any drive of its master's family
        family = re.sub(r"_\d+$", "", settings["scan_and_master"])
        if pin != "A" or re.sub(r"_\d+$", "", netlist.master(inst) or "") != family:
            return False
        out = netlist.pin_net.get((inst, "X"))
        return any(kind == "port" and name.startswith("scan_out[")
                   for kind, name in netlist.fanout_through_buffers(out))

    for port in ports:
        index = re.search(r"\[(\d+)\]", port).group(1)
        chain = []
        net = design.pins[port].net
        end = None
        while True:
            loads = [load for kind, load in netlist.fanout_through_buffers(net)
                     if kind == "pin" and (load[1] == "SCD" or is_output_gate(load))]
            if len(loads) != 1:
                problems.append(f"chain {index}: {len(loads)} scan loads after "
                                f"{chain[-1] if chain else port}")
                break
            inst, pin = loads[0]
            if pin != "SCD":
                end = inst
                break
            if inst in chained:
                problems.append(f"chain {index}: {inst} is stitched twice")
                break
            chain.append(inst)
            chained.add(inst)
            net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                problems.append(f"chain {index}: {inst} has no Q net")
                break
        if end is None:
            continue
        out = netlist.pin_net.get((end, "X"))
        if f"scan_out[{index}]" not in [load for kind, load in netlist.fanout_through_buffers(out)
                                        if kind == "port"]:
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        enable = netlist.data_source(end, "B")
        if enable != ("port", "scan_en"):
            problems.append(f"chain {index}: the output gate is not enabled by scan_en")
        if len(chain) > limit:
            problems.append(f"chain {index} holds {len(chain)} flops, over {limit}")
        domains = {domain[name] for name in chain}
        if len(domains) > 1:
            problems.append(f"chain {index} mixes clock domains {sorted(d or '?' for d in domains)}")
        if chain:
            kind, source = netlist.data_source(chain[-1], "D")
            last_domain = domain[chain[-1]]
            if (kind == "port" and source in resets) or (kind == "flop" and domain[source] != last_domain):
                problems.append(f"chain {index} ends on {chain[-1]}, a first synchronizer stage")
            lengths[last_domain].append(len(chain))
    for name in sorted(flops - chained):
        problems.append(f"{name} is in no chain")
    for name in sorted(lengths):
        print(f"     {name}: {len(lengths[name])} chains of {min(lengths[name])} "
              f"to {max(lengths[name])} flops")
    return problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--spi-edge", choices=("east", "north"), default="east",
                        help="edge of the SPI-4.2 pins: east in the base revision, north after the ECO")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    design = read_def(args.def_path)
    design.sites = macros
    place_boxes(design, macros)
    netlist = Netlist(design, macros)

    cells = []
    for site, x0, y, x1 in design.rows:
        if site not in macros:
            print(f"FAIL no LEF for site {site}")
            return 1
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            print(f"FAIL no LEF for {component.master}")
            return 1
        component.is_block = macro.kind == "BLOCK"
        # Fill cells of a routed layout take no part in utilization
        if component.master in settings.get("fill_cells", []):
            continue
        cells.append(component)

    report = Report()
    checks = [
        ("settings", lambda: check_settings(settings)),
        ("outline and utilization", lambda: check_outline(design, settings, cells, args.routed)),
        ("macros", lambda: check_macros(design, settings, macros)),
        ("keep-outs", lambda: check_keepouts(design, settings, cells)),
        ("eco band", lambda: check_eco_band(design, settings, cells)),
        ("fences", lambda: check_fences(design, settings)),
        ("pin sides", lambda: check_pins(design, settings, args.spi_edge)),
        ("routing layers", lambda: check_layers(design)),
        ("scan chains", lambda: check_chains(design, netlist, settings)),
    ]
    for name, check in checks:
        try:
            problems = check()
        except (KeyError, ValueError, TypeError, IndexError, AttributeError) as error:
            problems = [f"could not run: {type(error).__name__} {error}"]
        report.result(name, problems)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
