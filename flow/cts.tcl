# ----------------------------------------------------------------------
# cts.tcl : core_clk trunk, branches and taps, tree builder below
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

set pin_box [[lindex [[[block] findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

puts [format "landmarks: array %.1f %.1f %.1f %.1f, channel x %.1f, west x %.1f, pin x %.1f" \
  $array_x0 $array_y0 $array_x1 $array_y1 $channel_x $west_x $pin_x]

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

# The gate of an SRAM port stands beside the macro's clock pin, just
# outside the halo, and joins its tap as a sink. Its only load is that pin,
# so it needs no copies and no leaf.
proc macro_gate_pin {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    return [lindex $loads 0]
  }
  return ""
}

proc place_beside_pin {inst pin} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  set clearance [dbu [expr {$::macro_halo + 2.0}]]
  set edges [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $clearance}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $clearance}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $clearance}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [microns $x] [microns $y]]
}

set sinks {}
set gates {}
set macro_gates {}
foreach sink [net_sinks core_clk] {
  set inst [[lindex $sink 0] getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend sinks $sink
    continue
  }
  $inst swapMaster [$db findMaster $gate_cell]
  set pin [macro_gate_pin $inst]
  if {$pin eq ""} {
    lappend gates $inst
    continue
  }
  lassign [place_beside_pin $inst $pin] x y
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
  lappend sinks [list [lindex $sink 0] $x $y]
  lappend macro_gates $inst
  puts [format "macro gate %-40s %9.3f %9.3f for %s" [$inst getName] $x $y [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}
puts "core_clk: [llength $sinks] sinks, [llength $macro_gates] of them SRAM port gates, and [llength $gates] clock gates"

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

# Halves a set of points across its longer side until every part holds
# at most size points and spans at most span um, width plus height
proc split_points {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]]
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
if {$east_tap_split eq "area"} {
  foreach sink $east {
    lassign $sink iterm x y
    set column [expr {min($east_tap_columns - 1, int(($x - $east_x0) / $cell_width))}]
    set row [expr {min($east_tap_rows - 1, int(($y - $east_y0) / $cell_height))}]
    lappend east_cell(east_${row}_$column) $sink
  }
} else {
  # Columns and then the rows of each column hold equal numbers of sinks,
  # where the registers crowd one part of the region
  proc equal_parts {points axis parts} {
    set sorted [lsort -real -index $axis $points]
    set count [llength $sorted]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      lappend result [lrange $sorted $first $last]
    }
    return $result
  }
  set column 0
  foreach column_sinks [equal_parts $east 1 $east_tap_columns] {
    set row 0
    foreach cell_sinks [equal_parts $column_sinks 2 $east_tap_rows] {
      if {[llength $cell_sinks] > 0} {
        set east_cell(east_${row}_$column) $cell_sinks
      }
      incr row
    }
    incr column
  }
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

# Cells from the pin down to the taps, each with its parent. The trunk,
# the hubs and the east branches and taps are inverters, which are faster
# than buffers at ss, and every path from the pin to a register passes an
# even number of them. No cell drives much over 1.9 mm of wire. The west
# and column branches serve near sinks that get delay pads, and leave the
# root through buffers, whose input load is a fifth of an inverter's.
set south_y [expr {($core_y0 + $array_y0) / 2.0}]
set east_taps [lsort [array names east_cell]]
set hub [centroid [lmap name $east_taps {concat $name [dict get $taps $name]}]]
lassign $hub hub_x hub_y
set north_y [expr {($array_mid_y + $array_y1) / 2.0 + ($array_y1 - $array_mid_y) / 4.0}]

# The second cells of the west and column branches stand at the south end
# of the array, clear of the crowded mouths of the row channels
set branch_y [expr {$array_y0 + 2.0 * $macro_halo}]

# The trunk runs east along the south edge and then north to the hub,
# and turns halfway along that way, where two inverters share the hubs
set east_run [expr {$hub_x - $channel_x}]
set north_run [expr {$hub_y - $south_y}]
set half_way [expr {($east_run + $north_run) / 2.0}]
if {$half_way <= $east_run} {
  set trunk_middle [list [expr {$channel_x + $half_way}] $south_y]
} else {
  set trunk_middle [list $hub_x [expr {$south_y + $half_way - $east_run}]]
}

set branches {}
lappend branches [list clock_root     $trunk_inverter $pin_x [expr {$core_y0 + 5.0}] ""]
lappend branches [list clock_west     $trunk_buffer $west_x $south_y clock_root]
lappend branches [list clock_west_2   $trunk_inverter $west_x $branch_y clock_west]
lappend branches [list clock_column   $trunk_buffer $channel_x [expr {$south_y + 10.0}] clock_root]
lappend branches [list clock_column_2 $trunk_inverter $channel_x $branch_y clock_column]
lappend branches [list clock_column_3 $trunk_buffer $channel_x $north_y clock_column_2]
lappend branches [list clock_trunk    $trunk_inverter $channel_x $south_y clock_root]
lappend branches [list clock_trunk_2  $trunk_inverter {*}$trunk_middle clock_trunk]
lappend branches [list clock_trunk_3  $trunk_inverter [expr {[lindex $trunk_middle 0] + 20.0}] \
                                      [lindex $trunk_middle 1] clock_trunk]
lappend branches [list clock_hub      $trunk_inverter $hub_x $hub_y turn]

# One branch for each column of east taps, level with the hub. The SPI
# port registers take the tap of the column nearest to them.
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
if {[dict exists $taps spi]} {
  set spi_tap_x [lindex [dict get $taps spi] 0]
  set nearest ""
  foreach column [lsort -integer [array names column_x]] {
    if {$nearest eq "" || abs($column_x($column) - $spi_tap_x) < abs($column_x($nearest) - $spi_tap_x)} {
      set nearest $column
    }
  }
  set parent(spi) clock_east_$nearest
}

set parent(west_south) clock_west_2
set parent(west_north) clock_west_2
set parent(column_south) clock_column_2
set parent(column_north) clock_column_3
set parent(north) clock_column_3

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# A gate's registers spread over several hundred microns, where the tree
# builder went three or four levels deep. So each gate is copied for every
# group of its registers that the halving leaves, with the same enable and
# test enable, and each copy stands at the centroid of its group with one
# leaf buffer beside it. Gate branches (buffers) feed the copies of a part
# of the region, and gate hubs (inverters) at the turn of the trunk feed
# the branches of one cluster. A gated register thus passes as many cells
# as one behind an east tap.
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

set original_gates $gates
set gates {}
set gate_points {}
set gate_leaves {}
foreach gate $original_gates {
  $gate swapMaster [$db findMaster $gate_cell]
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm [microns $x] [microns $y]]
    }
  }
  set index [lsearch $original_gates $gate]
  set number 0
  foreach group [split_points $registers $gate_group_size $gate_group_span] {
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [copy_gate $gate clock_gate_${index}_$number]
      set gated_net [[$copy findITerm GCLK] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    lassign [centroid $group] x y
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    lappend gate_points [list $copy $x $y]
    lappend gate_leaves [list clock_gate_leaf_${index}_$number $x $y [lmap point $group {lindex $point 0}] \
      [[$copy findITerm GCLK] getNet]]
    incr number
    lappend gates $copy
    puts [format "clock gate %-50s %9.3f %9.3f %4d registers" [$copy getName] $x $y [llength $group]]
  }
}

# Gate branches
set gate_branches {}
set number 0
foreach group [split_points $gate_points $gate_branch_size $gate_branch_span] {
  lassign [centroid $group] x y
  lappend gate_branches [list $number $x $y]
  set branch_copies($number) $group
  incr number
}

# Branches over the SRAM array hang from the nearest inverter of the west
# and column branches, which keeps the polarity of a gate hub. A hub there
# would take its clock from the turn, 2 mm east. Branches in the north-west
# get a buffer of their own above the west branch, as the column has, since
# the 10 ns layout put gates on both sides of the array's north half and one
# column buffer driving them all reached 1.17 ns of slew. Branches on the
# array's east edge are served from the hubs.
set west_3_place [list $west_x $north_y]
set array_branch_parents {clock_west_2 clock_column_2 clock_column_3 clock_west_3}
set parent_places [dict create clock_west_3 $west_3_place]
foreach candidate $branches {
  lassign $candidate name master cell_x cell_y
  if {$name in $array_branch_parents} {
    dict set parent_places $name [list $cell_x $cell_y]
  }
}
set hub_branches {}
set array_branches {}
set west_3_used 0
foreach branch $gate_branches {
  lassign $branch number x y
  if {$x > $array_x1 - $macro_halo} {
    lappend hub_branches $branch
    continue
  }
  set best ""
  set best_distance 1e12
  dict for {name place} $parent_places {
    lassign $place cell_x cell_y
    set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq "clock_west_3"} {
    set west_3_used 1
  }
  lappend array_branches [list clock_gates_array_$number $number $x $y $best]
}

# A parent goes into the list ahead of its branches, which are inserted
# from the sinks upwards
if {$west_3_used} {
  lappend branches [list clock_west_3 $trunk_buffer {*}$west_3_place clock_west_2]
}
foreach branch $array_branches {
  lassign $branch name number x y best
  lappend branches [list $name $trunk_buffer $x $y $best]
  set gate_loads($name) [lmap point $branch_copies($number) {[lindex $point 0] findITerm CLK}]
  puts [format "gate branch %-24s %9.3f %9.3f from %s" $name $x $y $best]
}
set gate_branches $hub_branches

# Gate hubs by k-means over the other branches, seeded along x
set sorted [lsort -real -index 1 $gate_branches]
set seeds {}
for {set cluster 0} {$cluster < $gate_hub_count} {incr cluster} {
  lappend seeds [lrange [lindex $sorted [expr {int(($cluster + 0.5) * [llength $sorted] / $gate_hub_count)}]] 1 2]
}
for {set round 0} {$round < 10} {incr round} {
  array unset cluster_branches
  foreach branch $gate_branches {
    lassign $branch number x y
    set best 0
    set best_distance 1e12
    for {set cluster 0} {$cluster < [llength $seeds]} {incr cluster} {
      lassign [lindex $seeds $cluster] seed_x seed_y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance < $best_distance} {
        set best $cluster
        set best_distance $distance
      }
    }
    lappend cluster_branches($best) $branch
  }
  for {set cluster 0} {$cluster < [llength $seeds]} {incr cluster} {
    if {[info exists cluster_branches($cluster)]} {
      lset seeds $cluster [centroid $cluster_branches($cluster)]
    }
  }
}

set hub_number 0
foreach cluster [lsort -integer [array names cluster_branches]] {
  lassign [centroid $cluster_branches($cluster)] x y
  set hub_name clock_gates_$hub_number
  lappend branches [list $hub_name $trunk_inverter $x $y turn]
  set branch_number 0
  foreach branch $cluster_branches($cluster) {
    lassign $branch number x y
    set name ${hub_name}_$branch_number
    lappend branches [list $name $trunk_buffer $x $y $hub_name]
    set gate_loads($name) [lmap point $branch_copies($number) {[lindex $point 0] findITerm CLK}]
    incr branch_number
  }
  incr hub_number
}

# The east hub and the gate hubs take the clock from the two trunk cells
# at the turn, the western half of them from one and the eastern half
# from the other
set turn {}
foreach branch $branches {
  if {[lindex $branch 4] eq "turn"} {
    lappend turn [lrange $branch 0 3]
  }
}
set turn [lsort -real -index 2 $turn]
set half [expr {([llength $turn] + 1) / 2}]
foreach entry $turn {
  set turn_parent([lindex $entry 0]) [expr {[lsearch $turn $entry] < $half ? "clock_trunk_2" : "clock_trunk_3"}]
}
set branches [lmap branch $branches {
  expr {[lindex $branch 4] eq "turn" ? [lreplace $branch 4 4 $turn_parent([lindex $branch 0])] : $branch}
}]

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

# Half perimeter (um) of a leaf point and the clock pins it drives
proc leaf_span {x y iterms} {
  set xs [list $x]
  set ys [list $y]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend xs [microns $pin_x]
    lappend ys [microns $pin_y]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Gate leaves
# A widely spread group takes the wide buffer, since the wire of its net
# sets the clock pin slew
set gate_leaf_insts {}
set wide_leaves 0
foreach leaf $gate_leaves {
  lassign $leaf name x y registers gated_net
  set master $gate_leaf_buffer
  if {[leaf_span $x $y $registers] > $gate_leaf_wide_span} {
    set master $gate_leaf_wide_buffer
    incr wide_leaves
  }
  lappend gate_leaf_insts [add_clock_cell $name $master $x $y $registers $gated_net]
}
puts "gate leaves: [llength $gate_leaves], $wide_leaves of them wider than $gate_leaf_wide_span um take $gate_leaf_wide_buffer"

# Taps, then the trunk and branches upwards
set tap_nets {}
set tap_insts {}
set pad_insts {}
dict for {name place} $taps {
  if {[llength $loads($name)] == 0} {
    continue
  }
  lassign $place x y
  set master [expr {[string match clock_east_* $parent($name)] ? $trunk_inverter : $tap_buffer}]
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

# The builder legalizes every cell that it finds outside its fence's
# group, so trunk cells in the south fence join the group now
join_fence_groups

# ----------------------------------------------------------------------
# Trunk wiring
# ----------------------------------------------------------------------

read_timing_views
read_constraints

# Trunk and branch nets that span 600 um or more take met3 and met4 at
# twice the width and spacing. The short gate branches keep the default
# rule, so that the wide wires stay out of the dense register file.
proc net_span {net_name} {
  set xs {}
  set ys {}
  foreach iterm [[[block] findNet $net_name] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

create_ndr -name clock_trunk -width {met1:met2 *1 met3:met4 *2} -spacing {met1:met2 *1 met3:met4 *2}
set ruled 0
foreach net $trunk_nets {
  if {[net_span $net] >= $trunk_rule_span} {
    assign_ndr -ndr clock_trunk -net $net
    incr ruled
  }
}
puts "clock trunk rule: $ruled of [llength $trunk_nets] trunk and branch nets"
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $trunk_layers

# ----------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------

# The builder takes the tap nets only, and leaves every other net as the
# script built it

set_dont_touch [lmap inst $trunk_insts {$inst getName}]

clock_tree_synthesis \
  -clk_nets [concat $tap_nets ing_clk ring_clk] \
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
# buffers in front, so that every group arrives within the pad window
# below the latest group at ss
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
  set latest 0.0
  foreach group $groups {
    lassign $group inst mean sinks
    set latest [expr {max($latest, $mean)}]
    puts [format "clock group %-50s %5d sinks, mean %6.3f ns" [$inst getName] $sinks $mean]
  }
  return $latest
}

estimate_parasitics -placement
set groups [group_arrivals]
set latest [report_groups $groups]
set target [expr {$latest - $pad_window}]
puts [format "clock groups: latest %.3f ns, pad target %.3f ns" $latest $target]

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
set latest [report_groups [group_arrivals]]
puts [format "clock groups after pads: latest %.3f ns" $latest]

# Trunk and tap cells stay where the script put them
foreach inst [concat $trunk_insts $tap_insts $gate_leaf_insts $pad_insts $macro_gates] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $tap_insts $gate_leaf_insts $pad_insts $macro_gates] {$inst getName}]

save_stage 4_1_cts
