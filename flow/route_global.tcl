# ----------------------------------------------------------------------
# route_global.tcl : global route, antenna repair and timing at route
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
load_stage 4_3_shift_repair
read_tree_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers

# No capacity is held back for detailed routing. Cuts of 0.45 on met1 and
# 0.35 on met2 tripled the overflow beside the SRAM array.
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment

set congestion $build_dir/reports/5_1_congestion.rpt
file mkdir [file dirname $congestion]
global_route -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/reports/5_1_antenna.rpt

# ----------------------------------------------------------------------
# Timing repair on the routes
# ----------------------------------------------------------------------

# Setup repair keeps every buffer, since in func mode the hold buffers of
# the scan shift paths look idle and would go
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_1_route_global
