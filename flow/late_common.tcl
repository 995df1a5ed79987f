# ----------------------------------------------------------------------
# late_common.tcl : corners and legalization after placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The SRAMs have a typical view only, and it serves every corner
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# The port budgets follow the mean clock arrival once the tree is built
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# A cell outside a fence's group is pushed out of the fence by
# legalization, so new cells standing in a fence join its group first
proc join_fence_groups {} {
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

proc legalize {} {
  join_fence_groups
  set_placement_padding -masters $::npc_padding_masters -left 1 -right 1
  detailed_placement
  check_placement
}
