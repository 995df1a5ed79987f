# ----------------------------------------------------------------------
# place_global.tcl : timing-driven global placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_3_scan_stitch
read_timing_views
read_constraints

global_placement -timing_driven -density $place_density

save_stage 3_4_place_global
