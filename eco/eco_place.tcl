# ----------------------------------------------------------------------
# eco_place.tcl : SPI-4.2 pins moved north, port cells re-placed
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl
source $::env(ECO_SCRIPTS)/eco_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
read_db $::env(ECO_BASE_DB)
read_tree_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------

remove_fillers
record_cells
puts "eco: [array size ::cell_before] cells in the base database"

global_route -start_incremental

# ----------------------------------------------------------------------
# Port registers and their region
# ----------------------------------------------------------------------

set port_registers [instances_matching $spi_register_names]
set groups [lsort -unique [lmap inst $port_registers {$inst getGroup}]]
if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
  error "the SPI-4.2 port registers do not share one fence"
}
set region [[lindex $groups 0] getRegion]
set fence [lindex [$region getBoundaries] 0]
set fence_x0 [microns [$fence xMin]]
set fence_x1 [microns [$fence xMax]]
puts [format "eco: %d port registers in fence %s, x %.3f to %.3f" \
  [llength $port_registers] [$region getName] $fence_x0 $fence_x1]

# ----------------------------------------------------------------------
# North pin order
# ----------------------------------------------------------------------

# West to east: status, control, then data, each bus with its bits ascending
set order {}
foreach bus {spi_tstat spi_tctl spi_tdat} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port of bus $bus"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend order [lindex $bit 1]
  }
}
foreach bterm [[block] getBTerms] {
  if {[string match spi_* [$bterm getName]] && [lsearch -exact $order [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the north order"
  }
}

# ----------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------

# Even spacing over the fence on whole tracks, clear of the corner
set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_ver]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set span_x0 [dbu [expr {max($fence_x0, $die_x0 + $core_margin_x)}]]
set span_x1 [dbu [expr {min($fence_x1, $die_x1 - $core_margin_x)}]]
set pin_count [llength $order]
set pitch_tracks [expr {int(($span_x1 - $span_x0) / double($pin_count) / $track_step)}]
set pitch [microns [expr {$pitch_tracks * $track_step}]]
if {$pitch < $pin_min_distance} {
  error "the fence holds $pin_count pins at $pitch um, under $pin_min_distance um"
}
set first [expr {($span_x0 + $span_x1 - ($pin_count - 1) * $pitch_tracks * $track_step) / 2}]
set first_track [expr {round(($first - $track_origin) / double($track_step))}]

set pin_x [dict create]
set index 0
foreach name $order {
  set x [expr {$track_origin + ($first_track + $index * $pitch_tracks) * $track_step}]
  dict set pin_x $name $x
  place_pin -pin_name $name -layer $pin_layer_ver -location [list [microns $x] $die_y1] \
    -force_to_die_boundary
  incr index
}
puts [format "eco: %d pins on the north edge from x %.3f to %.3f at %.3f um" $pin_count \
  [microns [dict get $pin_x [lindex $order 0]]] [microns [dict get $pin_x [lindex $order end]]] $pitch]

foreach name $order {
  set bterm [[block] findBTerm $name]
  set box [$bterm getBBox]
  if {[$box yMax] != [dbu $die_y1] || [$box xMin] > [dict get $pin_x $name] ||
      [$box xMax] < [dict get $pin_x $name]} {
    error "pin $name did not land at its north position"
  }
}

# ----------------------------------------------------------------------
# Port cells
# ----------------------------------------------------------------------

# The buffer on each port's net moves to the top row under its pin. A
# register on a port net stays, so that no clock sink moves.
set site_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set top_row_y [expr {[dbu $core_y1] - $site_height}]
set port_cells {}
foreach name $order {
  set net [[[block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [lsearch -exact $port_registers $inst] >= 0} {
      puts "eco: $name is on register [$inst getName], which stays"
      continue
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[dict get $pin_x $name] - $width / 2}] $top_row_y
    lappend port_cells $inst
  }
}
puts "eco: [llength $port_cells] port cells under their pins"
legalize_only $port_cells

# ----------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------

set changed [changed_cells]
destroy_wires [concat [changed_nets $changed] [lmap name $order {[[block] findBTerm $name] getNet}]]
global_route -end_incremental

estimate_parasitics -global_routing
report_spi_slack "after the pin move"

# ----------------------------------------------------------------------
# Repair of the port paths
# ----------------------------------------------------------------------

# Repair may touch only the port nets, the port cells, the cells that
# drive them and their nets, so that the rest of the base layout stays as
# routed
global_route -start_incremental
set open_cells $port_cells
set open_nets [lmap name $order {[[block] findBTerm $name] getNet}]
foreach inst $port_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend open_nets $net
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && ![[$driver getMaster] isSequential]} {
          lappend open_cells $driver
        }
      }
    }
  }
}
hold_all_but [lsort -unique $open_cells] [lsort -unique $open_nets]

# Global-route estimates read the slew of a long port net about a third
# under the sign-off extraction (0.58 against 0.86 ns on one net), so the
# repair keeps 40 % of the slew limit and 20 % of the load limit in hand
set slew_margin 40
set cap_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -skip_cell_moves

release_held
legalize_only [changed_cells]
destroy_wires [changed_nets [changed_cells]]
global_route -end_incremental

estimate_parasitics -global_routing
report_spi_slack "after repair"
report_changes

save_stage eco_1_place
