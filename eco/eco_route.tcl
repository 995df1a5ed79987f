# ----------------------------------------------------------------------
# eco_route.tcl : detailed route of the changed nets, antennas
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
load_stage eco_1_place
read_tree_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Nets that kept their wires are loaded as routed, and only those whose
# wires were taken out are routed again
set violations_report $build_dir/reports/eco_2_route_drc.rpt
detailed_route -output_drc $violations_report \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -verbose 1

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/eco_2_antenna.rpt]
  puts "eco: antenna round $round, $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $violations_report \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -verbose 1
}
puts "eco: [check_antennas -report_file $build_dir/reports/eco_2_antenna.rpt] nets with antenna violations"

save_stage eco_2_route
