# ----------------------------------------------------------------------
# gds_merge.py : final DEF to GDS with cell and SRAM layouts
# ----------------------------------------------------------------------

# Run by KLayout: klayout -zz -r flow/gds_merge.py -rd def=... -rd out=...
# -rd tech=... -rd lefs="..." -rd layouts="..."

import sys

import pya

# Metal pins stand on datatype 16 only, where a parent's wires would stop
# short of them, so they are copied onto the drawing datatype 20
PIN_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# KLayout's macro resolution mode that takes every macro from the layouts
MACROS_FROM_LAYOUTS = 2


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

macro_layouts = []
for path in layouts.split():
    macro = pya.Layout()
    macro.read(path)
    macro_layouts.append(macro)

lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = MACROS_FROM_LAYOUTS
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A macro that no layout holds comes out empty
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
         and not cell.name.startswith("VIA")]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

copied = 0
for number in PIN_LAYERS:
    source = layout.find_layer(number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
print(f"gds_merge: {copied} pin shapes copied onto datatype {DRAWING_DATATYPE}")

# ----------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"gds_merge: wrote {out}, top cell {top.name}")
