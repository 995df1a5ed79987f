# ----------------------------------------------------------------------
# report_place.tcl : placed timing per clock, area and utilization
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_6_place_detail
read_timing_views
read_constraints
estimate_parasitics -placement

set report $build_dir/reports/3_6_place.rpt
file mkdir [file dirname $report]
set out [open $report w]

# ----------------------------------------------------------------------
# Slack per path group
# ----------------------------------------------------------------------

# Slacks come from the timer in seconds
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set group [$path_end path_group_name]
  lappend groups $group
  set worst($group) [expr {[$path_end slack] * 1e9}]
  set total($group) 0.0
  set failing($group) 0
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set group [$path_end path_group_name]
  set total($group) [expr {$total($group) + [$path_end slack] * 1e9}]
  incr failing($group)
}

puts $out [format "%-16s %10s %12s %10s" group wns_ns tns_ns failing]
set failed {}
foreach group $groups {
  puts $out [format "%-16s %10.3f %12.3f %10d" $group $worst($group) $total($group) $failing($group)]
  puts [format "placed timing: %-16s wns %8.3f ns  tns %10.3f ns  failing %d" \
    $group $worst($group) $total($group) $failing($group)]

  # Each main clock must come within 5% of its period at this stage
  if {[lsearch -exact $clock_ports $group] >= 0} {
    set period [get_property [get_clocks $group] period]
    if {$worst($group) < -$place_wns_fraction * $period} {
      lappend failed $group
    }
  }
}

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts $out ""
puts $out [format "%-16s %12d" cells $cells]
puts $out [format "%-16s %12.0f um2" cell_area $cell_area]
puts $out [format "%-16s %12.0f um2" tap_area $tap_area]
puts $out [format "%-16s %12.0f um2" macro_area $macro_area]
puts $out [format "%-16s %12.0f um2" core_area $core_area]
puts $out [format "%-16s %12.2f %%" utilization $utilization]
puts [format "placed area: %d cells, %.0f um2 of cells, utilization %.2f%%" \
  $cells $cell_area $utilization]

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

close $out
foreach group $clock_ports {
  report_checks -path_delay max -path_group $group -group_path_count 5 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} \
    -digits 3 >> $report
}

if {[llength $failed] > 0} {
  puts "placed timing misses 5% of the period on: $failed"
}
