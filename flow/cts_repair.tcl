# ----------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair behind the tree, func mode
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
load_stage 4_1_cts
read_tree_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

legalize

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_2_cts_repair
