# ----------------------------------------------------------------------
# ajman_agg_64.toml : sign-off configuration of the 64-channel die
# ----------------------------------------------------------------------

# The derivative die builds in build/die64. Its design description is
# design.json with the channel define, written by make (target 'grades').
include = ["signoff/ajman_agg_64.limits.toml", "signoff/ajman_agg.common.toml", "flow/supply_sources_64.toml"]
name    = "ajman_agg_64"
design  = "build/grades/design_64.json"

[files]
synth = "build/die64/synth/ajman_agg.v"
def   = "build/die64/pnr/6_final.def"
gds   = "build/die64/pnr/6_final.gds"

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
lef  = "build/die64/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/die64/pnr/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
