# ----------------------------------------------------------------------
# report_final.tcl : routed timing per corner, area and wiring
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
read_corner_views $corners
load_stage 6_final
read_tree_constraints

# One extraction by the platform's rules serves every corner here
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

set report $build_dir/reports/6_final.rpt
file mkdir [file dirname $report]
set out [open $report w]

# ----------------------------------------------------------------------
# Slack per corner
# ----------------------------------------------------------------------

puts $out [format "%-14s %10s %12s %10s %12s" corner setup_ns setup_tns_ns hold_ns hold_tns_ns]
foreach corner $corners {
  set setup [worst_slack -scene $corner -max]
  set hold [worst_slack -scene $corner -min]
  set setup_tns [total_negative_slack -scene $corner -max]
  set hold_tns [total_negative_slack -scene $corner -min]
  puts $out [format "%-14s %10.3f %12.3f %10.3f %12.3f" $corner $setup $setup_tns $hold $hold_tns]
}

# ----------------------------------------------------------------------
# Area and wiring
# ----------------------------------------------------------------------

set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || [$master getName] in $fill_cells} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $out ""
puts $out [format "%-14s %12d" cells $cells]
puts $out [format "%-14s %12.0f um2" cell_area $cell_area]
close $out

set in [open $report]
puts [read $in]
close $in

foreach corner $corners {
  report_checks -scene $corner -path_delay max -group_path_count 3 -digits 3 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 3 -digits 3 >> $report
}
