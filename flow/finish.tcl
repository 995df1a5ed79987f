# ----------------------------------------------------------------------
# finish.tcl : fill, supplies and the final database, DEF and netlist
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

load_stage 5_[expr {3 + $route_repair_rounds}]_route_repair

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final 1
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(FINAL_NETLIST)
