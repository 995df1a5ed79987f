# ----------------------------------------------------------------------
# route_repair.tcl : repair of a routed stage on its extraction, one mode
# ----------------------------------------------------------------------

# Functional mode repairs slew, load and hold, shift mode hold alone
set repair_mode $::env(SIGNOFF_MODE)
set stage_in    $::env(REPAIR_IN)
set stage_out   $::env(REPAIR_OUT)

source $::env(FLOW_DIR)/late_common.tcl

set corners {ss_100C_1v60 ff_n40C_1v95}
read_corner_views $corners
load_stage $stage_in
read_tree_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/${stage_in}_$corner.spef
}

proc report_state {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_state

# ----------------------------------------------------------------------
# Repair with every present cell locked
# ----------------------------------------------------------------------

# Only new and resized cells may move, so that the routes of the rest
# stay as they are. The global router puts its antenna cells in after the
# last legalization, without the placement padding, so they may move too.
set masters [dict create]
set places [dict create]
set locked {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" &&
      ![regexp {^(ANTENNA_|antbuf)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A resized cell keeps its lock, but may now overlap its neighbours
proc legalize_changed {} {
  foreach inst $::locked {
    if {[dict get $::masters [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -masters $::npc_padding_masters -left 1 -right 1
  join_fence_groups
  detailed_placement
}

global_route -start_incremental
if {$repair_mode eq "func"} {
  repair_design_all -slew_margin $route_slew_margin -cap_margin $route_cap_margin
}
repair_timing -hold -hold_margin $route_hold_margin -skip_buffer_removal
legalize_changed

# Legalization may carry a new buffer far from the place that repair chose
# when no site is free near it, so the nets are repaired once more
if {$repair_mode eq "func"} {
  estimate_parasitics -placement
  repair_design_all -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  legalize_changed
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The routes of every net at a new, resized or moved cell are taken up
set changed 0
set nets {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers
set violations_report $build_dir/reports/${stage_out}_drc.rpt
detailed_route -output_drc $violations_report \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/${stage_out}_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $violations_report \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -verbose 1
}

save_stage $stage_out
