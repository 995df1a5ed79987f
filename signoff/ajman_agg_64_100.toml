# ----------------------------------------------------------------------
# ajman_agg_64_100.toml : the 64-channel die at the 100 MHz grade
# ----------------------------------------------------------------------

# The same netlist, layout and constraints as ajman_agg_64.toml; the
# constraints take the 10.0 ns core period from the mode variable
# CORE_PERIOD_NS, and the design description has the core clock at 10.0 ns
# beside the channel define.
include = ["signoff/ajman_agg_64_100.limits.toml", "signoff/ajman_agg.common.toml", "flow/supply_sources_64.toml"]
name    = "ajman_agg_64_100"
design  = "build/grades/design_64_100.json"

[files]
synth = "build/die64/synth/ajman_agg.v"
def   = "build/die64/pnr/6_final.def"
gds   = "build/die64/pnr/6_final.gds"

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
lef  = "build/die64/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/die64/pnr/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
