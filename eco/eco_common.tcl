# ----------------------------------------------------------------------
# eco_common.tcl : change tracking and port timing of the ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc instances_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "no instance matches $pattern"
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------

proc cell_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc record_cells {} {
  array unset ::cell_before
  foreach inst [[block] getInsts] {
    set ::cell_before([$inst getName]) [cell_state $inst]
  }
}

# Cells that are new, or differ from the base in master, place or orientation
proc changed_cells {} {
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![info exists ::cell_before($name)] || $::cell_before($name) ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc changed_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count nets taken out for routing again"
}

proc report_changes {} {
  set added 0
  set moved 0
  set resized 0
  set names {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    lappend names $name
    if {![info exists ::cell_before($name)]} {
      incr added
      continue
    }
    lassign $::cell_before($name) master x y orient
    lassign [cell_state $inst] now_master now_x now_y now_orient
    if {$master ne $now_master} {
      incr resized
    }
    if {$x != $now_x || $y != $now_y || $orient ne $now_orient} {
      incr moved
    }
  }
  set removed [expr {[array size ::cell_before] - ([llength $names] - $added)}]
  puts "eco: cells added $added, moved $moved, resized $resized, removed $removed"
}

# ----------------------------------------------------------------------
# Legalization of the changed cells alone
# ----------------------------------------------------------------------

# Every other cell is locked, so that only the given cells find new sites.
# The padding is taken off again, and the placement checked only after
# fill, because base cells placed before the padding would otherwise be
# moved by repair or fail the check, though the ECO may not move them.
# The clock nets keep their wires, and the router moved a leaf wire aside
# where a new buffer's pins lay under it. Placement blockages over the met1
# wires of the clock nets near the free cells keep them from such sites.
proc block_clock_wires {cells} {
  set window [dbu 100.0]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $window)}]
    set y0 [expr {min($y0, [$box yMin] - $window)}]
    set x1 [expr {max($x1, [$box xMax] + $window)}]
    set y1 [expr {max($y1, [$box yMax] + $window)}]
  }
  set blockages {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} {
        continue
      }
      if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
        continue
      }
      lappend blockages [odb::dbBlockage_create [block] [expr {[$shape xMin] - [dbu 0.5]}] [$shape yMin] \
        [expr {[$shape xMax] + [dbu 0.5]}] [$shape yMax]]
    }
  }
  puts "eco: [llength $blockages] clock wire blockages near [llength $cells] cells"
  return $blockages
}

proc legalize_only {cells} {
  foreach inst $cells {
    set free([$inst getName]) 1
  }
  set blockages [block_clock_wires $cells]
  set held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists free([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  join_fence_groups
  set_placement_padding -masters $::npc_padding_masters -left 1 -right 1
  detailed_placement
  set_placement_padding -masters $::npc_padding_masters -left 0 -right 0
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------
# Repair limited to the port paths
# ----------------------------------------------------------------------

# Every cell and net but the given ones is marked dont_touch for repair
proc hold_all_but {cells nets} {
  foreach inst $cells {
    set open([$inst getName]) 1
  }
  foreach net $nets {
    set open_net([$net getName]) 1
  }
  set ::held_cells {}
  set ::held_nets {}
  foreach inst [[block] getInsts] {
    if {![$inst isDoNotTouch] && ![info exists open([$inst getName])]} {
      $inst setDoNotTouch 1
      lappend ::held_cells $inst
    }
  }
  foreach net [[block] getNets] {
    if {![$net isDoNotTouch] && ![info exists open_net([$net getName])]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  puts "eco: repair may change [llength $cells] cells and [llength $nets] nets"
}

# A held cell that changed anyway would break the ECO's bounds
proc release_held {} {
  set broken {}
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[info exists ::cell_before($name)] && $::cell_before($name) ne [cell_state $inst]} {
      lappend broken $name
    }
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  if {[llength $broken] > 0} {
    error "repair changed [llength $broken] held cells, such as [lindex $broken 0]"
  }
}

# ----------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------

proc spi_slack {corner delay ports direction} {
  set paths [find_timing_paths -path_delay $delay -scene $corner $direction $ports]
  if {[llength $paths] == 0} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

proc report_spi_slack {label} {
  set outputs [get_ports {spi_tdat[*] spi_tctl[*]}]
  set inputs [get_ports {spi_tstat[*]}]
  puts "eco: SPI-4.2 slack $label"
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach {group direction ports} [list outputs -to $outputs inputs -from $inputs] {
      foreach {check delay} {setup max hold min} {
        lassign [spi_slack $corner $delay $ports $direction] slack endpoint
        puts [format "eco:   %-14s %-8s %-6s %8s ns  %s" $corner $group $check $slack $endpoint]
      }
    }
  }
}
