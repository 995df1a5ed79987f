# ----------------------------------------------------------------------
# route_detail.tcl : detailed route to zero violations
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
load_stage 5_1_route_global
read_tree_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers

set violations_report $build_dir/reports/5_2_route_drc.rpt
file mkdir [file dirname $violations_report]
detailed_route -output_drc $violations_report \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -verbose 1

# Long met3 runs from the pins and across the die break the antenna rule
# after detailed routing, where the estimate of global routing saw none, so
# diodes go in and the changed nets are routed again. The rounds stop once
# the count no longer falls, because a further round then only moves wires.
set violations [check_antennas -report_file $build_dir/reports/5_2_antenna.rpt]
puts "antenna round 0: $violations nets"
for {set round 1} {$round <= $antenna_rounds && $violations > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $violations_report \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -verbose 1
  set previous $violations
  set violations [check_antennas -report_file $build_dir/reports/5_2_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations >= $previous} {
    break
  }
}

save_stage 5_2_route_detail
