# ----------------------------------------------------------------------
# die_64.tcl : layout settings of the 64-channel die
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Sized for 46% from the areas of the first placement at 64 channels and
# the 50-channel die's growth to routing (3.18 mm2 over 6.91 mm2)
set core_width              2890.0
set core_height             2390.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_sources_file     supply_sources_64.toml

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The 64-channel room flags and polling logic fill the ingress fence, and
# at 1000 um detailed routing left 440 faults at the mouth of the middle
# write channel
set ingress_fence_height    1200.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The east taps each take an equal share of the east sinks, column by
# column and row by row. On an even grid the crowded north held up to 400
# sinks a tap, and the latest tap ran the tree to 3.53 ns at ss.
set east_tap_split          count

# The delay pads and the gate leaves are smaller cells than on the
# 50-channel die. The tree needs about 390 pads, and with the 50-channel
# die's cells the workload took 126.5 mW at 78.125 MHz and 136.0 mW at
# 100 MHz, over the goals of 125 mW and 135 mW.
set pad_buffer              sky130_fd_sc_hd__clkbuf_2
set gate_leaf_buffer        sky130_fd_sc_hd__clkbuf_8

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Capacity held back in global routing spreads the routes of the
# scheduler's and credit table's 64-way selects north of the tag SRAM.
# Without it detailed routing needed 37 passes there, with it 7.
set route_adjustment        0.15

# On the first kept layout the input net of a buffer that the second round
# placed north of the tag SRAM was routed round the crowded logic there,
# 1.03 ns of slew at ss, so the die takes a third round
set route_repair_rounds     3
