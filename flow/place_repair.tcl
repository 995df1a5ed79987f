# ----------------------------------------------------------------------
# place_repair.tcl : port buffers and electrical repair after placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_4_place_global
read_timing_views
read_constraints

estimate_parasitics -placement

buffer_ports
repair_design

save_stage 3_5_place_repair
