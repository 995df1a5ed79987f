# ----------------------------------------------------------------------
# die_50.tcl : layout settings of the 50-channel die
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Sized for 46% from the routed areas of cells, taps and SRAMs at
# 50 channels (3.04 mm2 over 6.62 mm2)
set core_width              2830.0
set core_height             2340.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_sources_file     supply_sources.toml

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The ingress fence spans the mouth of the middle write channel, through
# which the write bus of rows 1 and 2 leaves the ingress region. Its logic
# and the room flags' repair buffers packed that mouth to 148 % of the
# routing capacity at 800 um and to 141 % at 1000 um. Each 100 um more
# costs about 0.13 points of utilization in repair buffers.
set ingress_fence_height    1100.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The east taps each take one cell of an even grid over the east sinks
set east_tap_split          area

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Capacity held back in global routing spreads the routes at the mouth of
# the middle write channel. Cuts of 0.45 on met1 and 0.35 on met2 tripled
# the overflow beside the SRAM array.
set route_adjustment        0.15

set route_repair_rounds     2
