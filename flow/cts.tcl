# ----------------------------------------------------------------------
# cts.tcl : core_clk trunk and taps, tree builder below them
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

load_stage 3_6_place_detail
set db [ord::get_db]

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------

set array_x0 1e9
set array_y0 1e9
set array_x1 0.0
set array_y1 0.0
set column_east {}
set column_west {}
foreach inst [macro_instances $data_sram_master] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set array_x0 [expr {min($array_x0, $x0)}]
  set array_y0 [expr {min($array_y0, [microns [$box yMin]])}]
  set array_x1 [expr {max($array_x1, $x1)}]
  set array_y1 [expr {max($array_y1, [microns [$box yMax]])}]
  lappend column_east $x1
  lappend column_west $x0
}

# The column channel runs between the east edge of the west column and
# the west edge of the east column
set column_gap_x0 [tcl::mathfunc::min {*}$column_east]
set column_gap_x1 [tcl::mathfunc::max {*}$column_west]
set channel_x [expr {($column_gap_x0 + $column_gap_x1) / 2.0}]
set west_x [expr {$array_x0 - 2.0 * $macro_halo}]
set array_mid_y [expr {($array_y0 + $array_y1) / 2.0}]
set spi_x0 [expr {$core_x1 - $spi_fence_size}]
set spi_y0 [expr {$core_y1 - $spi_fence_size}]

puts [format "landmarks: array %.1f %.1f %.1f %.1f, channel x %.1f, west x %.1f" \
  $array_x0 $array_y0 $array_x1 $array_y1 $channel_x $west_x]

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Register and SRAM clock pins at their own positions, with the clock
# gates set apart
proc net_sinks {net_name} {
  set sinks {}
  foreach iterm [[[block] findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [microns $x] [microns $y]]
  }
  return $sinks
}

set sinks {}
set gates {}
foreach sink [net_sinks core_clk] {
  if {[string match *dlclkp* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend gates [[lindex $sink 0] getInst]
  } else {
    lappend sinks $sink
  }
}
puts "core_clk: [llength $sinks] sinks and [llength $gates] clock gates"

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# West and column taps serve the SRAM clock pins on either side of each
# column and the few registers between them, one tap for each half
set taps [dict create]
dict set taps west_south   [list $west_x [expr {($array_y0 + $array_mid_y) / 2.0}]]
dict set taps west_north   [list $west_x [expr {($array_mid_y + $array_y1) / 2.0}]]
dict set taps column_south [list $channel_x [expr {($array_y0 + $array_mid_y) / 2.0}]]
dict set taps column_north [list $channel_x [expr {($array_mid_y + $array_y1) / 2.0}]]

set north {}
set spi {}
set east {}
foreach sink $sinks {
  lassign $sink iterm x y
  if {$x >= $spi_x0 && $y >= $spi_y0} {
    lappend spi $sink
  } elseif {$y > $array_y1 && $x < $array_x1} {
    lappend north $sink
  } elseif {$x > $array_x1 - $macro_halo} {
    lappend east $sink
  }
}
foreach name {north spi} {
  if {[llength [set $name]] > 0} {
    dict set taps $name [centroid [set $name]]
  }
}

# The east region gets a grid of taps over its registers, each at the
# centroid of its own cell
set east_x0 1e9
set east_y0 1e9
set east_x1 0.0
set east_y1 0.0
foreach sink $east {
  lassign $sink iterm x y
  set east_x0 [expr {min($east_x0, $x)}]
  set east_y0 [expr {min($east_y0, $y)}]
  set east_x1 [expr {max($east_x1, $x)}]
  set east_y1 [expr {max($east_y1, $y)}]
}
set cell_width [expr {($east_x1 - $east_x0) / $east_tap_columns}]
set cell_height [expr {($east_y1 - $east_y0) / $east_tap_rows}]
foreach sink $east {
  lassign $sink iterm x y
  set column [expr {min($east_tap_columns - 1, int(($x - $east_x0) / $cell_width))}]
  set row [expr {min($east_tap_rows - 1, int(($y - $east_y0) / $cell_height))}]
  lappend east_cell(east_${row}_$column) $sink
}
foreach name [lsort [array names east_cell]] {
  dict set taps $name [centroid $east_cell($name)]
}

# Each sink joins its nearest tap
dict for {name place} $taps {
  set loads($name) {}
}
foreach sink $sinks {
  lassign $sink iterm x y
  set best ""
  set best_distance 1e12
  dict for {name place} $taps {
    lassign $place tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lappend loads($best) $iterm
}

# ----------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------

# Cells from the pin down to the taps, each with its parent. The trunk
# and the east branches and taps take inverters, which are faster than
# buffers at ss, in pairs along every path. No cell drives much over
# 1.2 mm of wire, so that slews stay sharp. The west and column branches
# leave the root near the pin.
set south_y [expr {($core_y0 + $array_y0) / 2.0}]
set east_taps [lsort [array names east_cell]]
set hub [centroid [lmap name $east_taps {concat $name [dict get $taps $name]}]]
lassign $hub hub_x hub_y
lassign [dict get $taps spi] spi_tap_x spi_tap_y
set north_y [expr {($array_mid_y + $array_y1) / 2.0 + ($array_y1 - $array_mid_y) / 4.0}]

# The trunk runs east along the south edge and then north to the hub,
# with its second inverter halfway along that way
set east_run [expr {$hub_x - $channel_x}]
set north_run [expr {$hub_y - $south_y}]
set half_way [expr {($east_run + $north_run) / 2.0}]
if {$half_way <= $east_run} {
  set trunk_middle [list [expr {$channel_x + $half_way}] $south_y]
} else {
  set trunk_middle [list $hub_x [expr {$south_y + $half_way - $east_run}]]
}

set branches {}
lappend branches [list clock_root     $trunk_inverter [expr {$core_x0 + 15.0}] $south_y ""]
lappend branches [list clock_west     $trunk_inverter $west_x $south_y clock_root]
lappend branches [list clock_west_2   $trunk_buffer $west_x $array_mid_y clock_west]
lappend branches [list clock_column   $trunk_inverter $channel_x [expr {$south_y + 10.0}] clock_root]
lappend branches [list clock_column_2 $trunk_buffer $channel_x $array_mid_y clock_column]
lappend branches [list clock_column_3 $trunk_buffer $channel_x $north_y clock_column_2]
lappend branches [list clock_trunk    $trunk_inverter $channel_x $south_y clock_root]
lappend branches [list clock_trunk_2  $trunk_inverter {*}$trunk_middle clock_trunk]
lappend branches [list clock_hub      $trunk_inverter $hub_x $hub_y clock_trunk_2]
lappend branches [list clock_spi      $trunk_inverter $hub_x [expr {$hub_y + 10.0}] clock_trunk_2]
lappend branches [list clock_spi_2    $trunk_buffer [expr {($hub_x + $spi_tap_x) / 2.0}] \
                                      [expr {($hub_y + $spi_tap_y) / 2.0}] clock_spi]

# One branch for each column of east taps, level with the hub
for {set column 0} {$column < $east_tap_columns} {incr column} {
  set members [lsearch -all -inline -glob $east_taps east_*_$column]
  if {[llength $members] == 0} {
    continue
  }
  set column_x($column) [lindex [centroid [lmap name $members {concat $name [dict get $taps $name]}]] 0]
  lappend branches [list clock_east_$column $trunk_inverter $column_x($column) $hub_y clock_hub]
  foreach name $members {
    set parent($name) clock_east_$column
  }
}

set parent(west_south) clock_west_2
set parent(west_north) clock_west_2
set parent(column_south) clock_column_2
set parent(column_north) clock_column_3
set parent(north) clock_column_3
set parent(spi) clock_spi_2

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# A gate's registers spread over several hundred microns, where the tree
# builder went three or four levels deep behind the gate. So each gate is
# copied into every cell of a grid over its registers, with the same
# enable and test enable, and each copy stands at the centroid of the
# registers of its cell, at the size that drives them best. The copies
# take the clock one level above the taps, from two branches of their own
# beside the hub, one for each half of the east region.
proc copy_gate {gate name} {
  set copy [odb::dbInst_create [block] [$gate getMaster] $name]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  return $copy
}

set gate_split_x $hub_x
set original_gates $gates
set gates {}
foreach gate $original_gates {
  $gate swapMaster [$db findMaster $gate_cell]
  array unset gated_cell
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set x [microns $x]
      set y [microns $y]
      lappend gated_cell([expr {int($x / $gated_cell_pitch)}]_[expr {int($y / $gated_cell_pitch)}]) \
        [list $iterm $x $y]
    }
  }
  set index [lsearch $original_gates $gate]
  set first 1
  foreach cell [lsort [array names gated_cell]] {
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [copy_gate $gate clock_gate_${index}_$cell]
      set gated_net [[$copy findITerm GCLK] getNet]
      foreach point $gated_cell($cell) {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    lassign [centroid $gated_cell($cell)] x y
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    set half [expr {$x < $gate_split_x ? 0 : 1}]
    lappend gate_loads(clock_gates_$half) [$copy findITerm CLK]
    lappend gate_points($half) [list $copy $x $y]
    lappend gates $copy
    puts [format "clock gate %-50s %9.3f %9.3f %4d registers, from clock_gates_%d" \
      [$copy getName] $x $y [llength $gated_cell($cell)] $half]
  }
}
foreach half [lsort [array names gate_points]] {
  set gate_x [lindex [centroid $gate_points($half)] 0]
  lappend branches [list clock_gates_$half $trunk_inverter $gate_x [expr {$hub_y + 20.0 * ($half + 2)}] clock_trunk_2]
}


# ----------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------

# Cells go in from the sinks upwards, each in front of its loads, which
# leave core_clk for the new cell's own net
set core_clk_net [[block] findNet core_clk]

proc add_clock_cell {name master x y loads {input_net ""}} {
  if {$input_net eq ""} {
    set input_net $::core_clk_net
  }
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  puts [format "clock cell %-22s %-28s %9.3f %9.3f %5d loads" $name $master $x $y [llength $loads]]
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

set tap_nets {}
set tap_insts {}
set pad_insts {}
dict for {name place} $taps {
  if {[llength $loads($name)] == 0} {
    continue
  }
  lassign $place x y
  set master [expr {[string match east_* $name] ? $trunk_inverter : $tap_buffer}]
  set inst [add_clock_cell clock_tap_$name $master $x $y $loads($name)]
  lappend children($parent($name)) [input_iterm $inst]
  lappend tap_nets clock_tap_${name}_net
  lappend tap_insts $inst
}

set trunk_nets {}
set trunk_insts {}
foreach branch [lreverse $branches] {
  lassign $branch name master x y above
  set branch_loads {}
  if {[info exists children($name)]} {
    set branch_loads $children($name)
  }
  if {[info exists gate_loads($name)]} {
    set branch_loads [concat $branch_loads $gate_loads($name)]
  }
  set inst [add_clock_cell $name $master $x $y $branch_loads]
  if {$above ne ""} {
    lappend children($above) [input_iterm $inst]
  }
  lappend trunk_nets ${name}_net
  lappend trunk_insts $inst
}

global_connect

# ----------------------------------------------------------------------
# Trunk wiring
# ----------------------------------------------------------------------

read_timing_views
read_constraints

# Trunk nets run on met3 and met4 at twice the width and spacing
create_ndr -name clock_trunk -width {met1:met2 *1 met3:met4 *2} -spacing {met1:met2 *1 met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers

# ----------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------

# Nets behind the gates get a tree only when listed, and go first, so
# that the taps above them see their delay

set_dont_touch [lmap inst $trunk_insts {$inst getName}]

clock_tree_synthesis \
  -clk_nets [concat [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}] $tap_nets ing_clk ring_clk] \
  -buf_list $tree_buffers \
  -sink_clustering_max_diameter $cluster_diameter \
  -sink_clustering_size $cluster_size \
  -max_skew $tree_max_skew \
  -max_sink_slew $clock_sink_slew \
  -apply_ndr none

# The builder legalizes its own cells, so a buffer for registers inside
# a fence lands outside it, far from its loads. Each goes back to the
# centroid of its loads and joins the fence there.
foreach group [[block] getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set points {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
      }
    }
    lassign [centroid $points] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $group addInst $inst
    }
  }
}
legalize

# ----------------------------------------------------------------------
# Delay matching
# ----------------------------------------------------------------------

# Taps and gates whose registers see the clock early get a chain of pad
# buffers in front, so that every group arrives near the mean of all
# registers at ss
source $::env(PLATFORM_DIR)/setRC.tcl

proc group_arrivals {} {
  set groups {}
  foreach inst [concat $::tap_insts $::gates] {
    set name [$inst getName]
    set output [expr {[lsearch $::gates $inst] >= 0 ? "GCLK" : [[[output_iterm $inst] getMTerm] getName]}]
    set sum 0.0
    set count 0
    foreach pin [get_fanout -from [get_pins $name/$output] -endpoints_only] {
      with_output_to_variable text {report_arrival -digits 4 $pin}
      if {[regexp {\(core_clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      lappend groups [list $inst [expr {$sum / $count}] $count]
    }
  }
  return $groups
}

proc report_groups {groups} {
  set total 0.0
  set count 0
  foreach group $groups {
    lassign $group inst mean sinks
    set total [expr {$total + $mean * $sinks}]
    incr count $sinks
    puts [format "clock group %-50s %5d sinks, mean %6.3f ns" [$inst getName] $sinks $mean]
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set groups [group_arrivals]
set target [report_groups $groups]
puts [format "clock groups: mean over all registers %.3f ns" $target]

set group_index 0
foreach group $groups {
  lassign $group inst mean sinks
  incr group_index
  set pads [expr {int(round(($target - $mean) / $pad_delay))}]
  set input [expr {[lsearch $gates $inst] >= 0 ? "CLK" : "A"}]
  lassign [$inst getLocation] x y
  for {set pad 0} {$pad < $pads} {incr pad} {
    set name clock_pad_${group_index}_$pad
    set added [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$inst getName]/$input] \
      -location [list [microns $x] [expr {[microns $y] + 5.0 * ($pad + 1)}]] \
      -buffer_name $name -net_name $name]
    lappend pad_insts [[block] findInst [get_full_name $added]]
  }
  if {$pads > 0} {
    puts [format "clock pads: %d in front of %s" $pads [$inst getName]]
  }
}
legalize

estimate_parasitics -placement
set target [report_groups [group_arrivals]]
puts [format "clock groups after pads: mean over all registers %.3f ns" $target]

# Trunk and tap cells stay where the script put them
foreach inst [concat $trunk_insts $tap_insts $pad_insts] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $tap_insts $pad_insts] {$inst getName}]

save_stage 4_1_cts
