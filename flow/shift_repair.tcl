# ----------------------------------------------------------------------
# shift_repair.tcl : hold repair of the scan shift paths
# ----------------------------------------------------------------------

# The shift mode holds scan_en and test_mode high, so the chains from
# each scan output to the next scan input are timed here and nowhere else
set ::env(SIGNOFF_MODE) shift

source $::env(FLOW_DIR)/late_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
load_stage 4_2_cts_repair
read_tree_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin

legalize

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 4_3_shift_repair
