# ----------------------------------------------------------------------
# ajman_agg_eco.toml : sign-off configuration of the ECO revision
# ----------------------------------------------------------------------

# The ECO's own budgets come first, so that they bind ahead of the base
# limits. The grid and its feed points are those of the base revision.
include = ["signoff/ajman_agg_eco.limits.toml", "signoff/ajman_agg.limits.toml",
           "signoff/ajman_agg.common.toml", "flow/supply_sources.toml"]
name    = "ajman_agg_eco"
design  = "design.json"

# build holds the ECO, base the routed base revision that it started from
[vars]
build = "build"
base  = "build/pnr"

[files]
synth = "$build/synth/ajman_agg.v"
def   = "$build/eco/eco_final.def"
gds   = "$build/eco/eco_final.gds"

# ----------------------------------------------------------------------
# Frozen against the base revision
# ----------------------------------------------------------------------

[frozen]
start  = "$base/6_final.def"
keep   = ["clock_tree", "logic", "outline", "pins", "pin_order"]
layers = ["met5", "via4"]
except = ["spi_*"]
reason = "the ECO moves the SPI-4.2 pins to the north edge, and nothing else of the pins"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The period is named here, because make exports the 10 ns of the layout.

[[mode]]
name = "func"
sdc  = ["eco/ajman_agg_eco.sdc"]
vars = { CORE_PERIOD_NS = "12.8" }

[[mode]]
name = "shift"
sdc  = ["eco/ajman_agg_eco.sdc"]
vars = { CORE_PERIOD_NS = "12.8" }

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# The base layout's run-time copies of the SRAM LEFs, with an antenna gate
# area on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "$base/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
