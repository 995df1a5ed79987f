# ----------------------------------------------------------------------
# eco_finish.tcl : fill, supplies and the ECO database, DEF and netlist
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

load_stage eco_2_route

filler_placement $fill_cells
global_connect
check_placement

save_stage eco_final 1
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(ECO_NETLIST)
