# ----------------------------------------------------------------------
# ajman_agg_100.toml : sign-off configuration of the base revision at the
# 100 MHz speed grade
# ----------------------------------------------------------------------

# The same netlist, layout and constraints as ajman_agg.toml; the
# constraints take the 10.0 ns core period from the mode variable
# CORE_PERIOD_NS. The design description differs from design.json only in
# the core clock's period, so that the bench runs at 10.0 ns; make writes
# it from design.json (scripts/grade_design.py, target 'grades').
include = ["signoff/ajman_agg_100.limits.toml", "signoff/ajman_agg.common.toml", "flow/supply_sources.toml"]
name    = "ajman_agg_100"
design  = "build/grades/design_100.json"

[files]
synth = "build/synth/ajman_agg.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ajman_agg.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/ajman_agg.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# The layout reads run-time copies of the SRAM LEFs that give each input
# pin an antenna gate area, which the kit's views lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/pnr/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
