# ----------------------------------------------------------------------
# grid.tcl : power grid, SRAM supply joins and feed pins
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 2_3_pins

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
  -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
  -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# Sides of a placed macro that carry signal pins, as left, bottom, right
# and top
proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides {0 0 0 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      lset sides 0 1
    }
    if {[$pin yMin] <= [$box yMin]} {
      lset sides 1 1
    }
    if {[$pin xMax] >= [$box xMax]} {
      lset sides 2 1
    }
    if {[$pin yMax] >= [$box yMax]} {
      lset sides 3 1
    }
  }
  return $sides
}

# The core straps stop at the halo on every side that carries pins, so no
# met4 strap or its via ends in front of a pin. The met5 straps cross each
# SRAM and reach its ring only on the ring's met4 sides, inside the macro.
set srams [concat [macro_instances $data_sram_master] [macro_instances $tag_sram_master]]
foreach inst $srams {
  set name [$inst getName]
  set halo {}
  foreach side [pin_sides $inst] {
    lappend halo [expr {$side ? $macro_halo : 0.0}]
  }
  set grid sram_[string map {. _ / _} $name]
  define_pdn_grid -name $grid -macro -voltage_domains CORE \
    -instances "^[string map {. \\.} $name]\$" -grid_over_boundary -halo $halo
  add_pdn_connect -grid $grid -layers {met4 met5}
  puts [format "sram grid %-28s %-3s halo left %.1f bottom %.1f right %.1f top %.1f um" \
    $name [$inst getOrient] {*}$halo]
}

pdngen -dont_add_pins

# ----------------------------------------------------------------------
# Pin clearance
# ----------------------------------------------------------------------

# Nearest supply wire or via on the layer of each SRAM signal pin
proc box_gap {a b} {
  set dx [expr {max(0, [lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
  set dy [expr {max(0, [lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
  return [expr {hypot($dx, $dy)}]
}

set reach [dbu [expr {2 * $macro_halo}]]
set near {}
foreach net_name [list $power_net $ground_net] {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach inst $srams {
        set outline [$inst getBBox]
        if {[lindex $box 2] < [$outline xMin] - $reach || [lindex $box 0] > [$outline xMax] + $reach ||
            [lindex $box 3] < [$outline yMin] - $reach || [lindex $box 1] > [$outline yMax] + $reach} {
          continue
        }
        foreach layer $layers {
          dict lappend near [$inst getName] [list $layer $net_name $box]
        }
      }
    }
  }
}

foreach inst $srams {
  set shapes {}
  if {[dict exists $near [$inst getName]]} {
    set shapes [dict get $near [$inst getName]]
  }
  set best {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    # Each SRAM pin is one rectangle on one layer
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set rect [$iterm getBBox]
    set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    foreach item $shapes {
      lassign $item shape_layer net_name box
      if {$shape_layer ne $layer} {
        continue
      }
      set gap [box_gap $pin $box]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [[$iterm getMTerm] getName] $net_name $layer]
      }
    }
  }
  if {$best eq ""} {
    puts [format "pin clearance %-28s no supply shape within %.1f um" [$inst getName] [microns $reach]]
  } else {
    lassign $best gap pin net_name layer
    puts [format "pin clearance %-28s %7.3f um (%s to %s on %s)" [$inst getName] [microns $gap] \
      $pin $net_name $layer]
  }
}

# ----------------------------------------------------------------------
# Feed pins
# ----------------------------------------------------------------------

# The chip's met5 straps continue at the west and east die edges, so the
# grid is fed only there, and those points are the IR-drop sources
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set met5 [[[ord::get_db] getTech] findLayer met5]
set points {}
foreach net_name [list $power_net $ground_net] {
  set net [[block] findNet $net_name]
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $met5} {
        continue
      }
      set x0 [microns [$shape xMin]]
      set x1 [microns [$shape xMax]]
      set y0 [microns [$shape yMin]]
      set y1 [microns [$shape yMax]]
      foreach {edge pin_x0 pin_x1} [list $die_x0 $die_x0 [expr {$die_x0 + $feed_pin_length}] \
                                         $die_x1 [expr {$die_x1 - $feed_pin_length}] $die_x1] {
        if {abs($x0 - $edge) < 1e-3 || abs($x1 - $edge) < 1e-3} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $met5 [dbu $pin_x0] [dbu $y0] [dbu $pin_x1] [dbu $y1]
          $pin setPlacementStatus FIRM
          lappend ends [list [expr {($pin_x0 + $pin_x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
      }
    }
  }
  if {[llength $ends] == 0} {
    error "no met5 strap of $net_name reaches the die edge"
  }
  lappend points $net_name [lsort -real -index 1 [lsort -real -index 0 $ends]]
}

# ----------------------------------------------------------------------
# Feed point list
# ----------------------------------------------------------------------

# Sign-off takes its IR sources from the die's committed feed point list,
# which must match the grid that was built
set written $build_dir/2_4_grid.sources.toml
set out [open $written w]
puts $out "\[power.sources\]"
foreach {net_name ends} $points {
  puts $out "$net_name = \["
  foreach end $ends {
    puts $out [format "  \[\"met5\", %.3f, %.3f\]," {*}$end]
  }
  puts $out "\]"
}
close $out

set committed $::env(FLOW_DIR)/$supply_sources_file
set expected {}
if {[file exists $committed]} {
  set in [open $committed]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend expected [string trim $line]
  }
  close $in
}
set in [open $written]
set actual {}
foreach line [split [read $in] "\n"] {
  if {[string trim $line] ne ""} {
    lappend actual [string trim $line]
  }
}
close $in
if {$expected ne $actual} {
  error "feed points differ from $committed, see $written"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name
}

save_stage 2_4_grid

