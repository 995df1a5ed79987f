# ----------------------------------------------------------------------
# eco_route.tcl : detailed route of the changed nets, antennas
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

read_corner_views {ss_100C_1v60 ff_n40C_1v95}
load_stage eco_1_place

# ----------------------------------------------------------------------
# Clock tree nets
# ----------------------------------------------------------------------

# Every net from a clock port through buffers, inverters and the clock
# inputs of gates, as the clock frozen check finds them. The tree is traced
# before the constraints are read, because the SDC sets clock_ports to port
# objects.
set repeater_pattern {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set gate_pattern {__s?dlclkp_}
set tree_nets {}
set queue [lmap port $clock_ports {[[block] findBTerm $port] getNet}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists in_tree([$net getName])]} {
    continue
  }
  set in_tree([$net getName]) 1
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $repeater_pattern $master] || ([regexp $gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Clock wires held as special wiring
# ----------------------------------------------------------------------

# The router moves loaded wires aside to clear a track for a new route,
# whatever their wire type or dont_touch. In the ECO of run signoff_08 its
# first repair iteration moved a met2 wire of clock_gates_1_5_net to make
# room for the rerouted port net net19582. Each tree net is therefore
# special while the router runs, with a copy of its shapes as special
# wires, and its own wire is detached and attached again afterwards, so
# that it stays exactly as in the base.
#
# The router keeps only the layer's own spacing to a special wire, so the
# copy of a net under a non-default rule is widened on each layer by what
# the rule's spacing adds, and rerouted nets stay the rule's spacing away.
proc rule_margin {rule layer} {
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

set held {}
set widened 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
      set grow [rule_margin $rule $layer]
      if {$grow > 0} {
        incr widened
      }
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
      continue
    }
    lassign [$shape getViaXY] x y
    if {[$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getVia] $x $y NONE
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco: [llength $held] of [llength $tree_nets] clock tree nets held as special wiring, $widened shapes widened to their rule's spacing"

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

# ----------------------------------------------------------------------
# Clock wires released
# ----------------------------------------------------------------------

foreach pair $held {
  lassign $pair net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# ----------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------

# The last route's report counts the violations, with the clock wires as
# the router saw them, and the antennas are checked again on the nets. A
# violation between widened clock copies and the supply wiring alone is not
# in the layout, since the clock wires go back as they are in the base.
set drc_count 0
set copy_count 0
set report [open $violations_report]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set signal 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    if {![info exists in_tree($name)] && $name ni {VPWR VGND}} {
      set signal 1
    }
  }
  if {$signal} {
    incr drc_count
  } else {
    incr copy_count
  }
}
close $report
set antenna_count [check_antennas -report_file $build_dir/reports/eco_2_antenna.rpt]
puts "eco: $drc_count routing violations, $copy_count more between clock copies and supplies only, $antenna_count nets with antenna violations"
if {$drc_count > 0 || $antenna_count > 0} {
  error "the ECO route ends with $drc_count routing violations and $antenna_count antenna violations"
}

save_stage eco_2_route
