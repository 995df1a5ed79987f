# ----------------------------------------------------------------------
# ajman_agg.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------

# The feed points of the grid are written by the floorplan's grid stage.
include = ["signoff/ajman_agg.limits.toml", "signoff/ajman_agg.common.toml", "flow/supply_sources.toml"]
design  = "design.json"

[files]
synth = "build/synth/ajman_agg.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The period is named here, because make exports the 10 ns of the layout.

[[mode]]
name = "func"
sdc  = ["constraints/ajman_agg.sdc"]
vars = { CORE_PERIOD_NS = "12.8" }

[[mode]]
name = "shift"
sdc  = ["constraints/ajman_agg.sdc"]
vars = { CORE_PERIOD_NS = "12.8" }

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
