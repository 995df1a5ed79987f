# ----------------------------------------------------------------------
# place_detail.tcl : legal placement, placed database and DEF
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_5_place_repair
read_timing_views
read_constraints

# Legalization keeps every cell that is not in a fence's group out of the
# fence, so the buffers and ties that the placer put inside one join its
# group, and stay where they are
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

# Cells whose npc stops short of a side break the kit's npc.2 spacing
# beside some neighbours
set_placement_padding -masters $npc_padding_masters -left 1 -right 1

detailed_placement
improve_placement

# Cells that legalization moved far, mostly buffers that repair had put
# over the SRAMs, leave long wires behind, so repair runs once more
estimate_parasitics -placement
repair_design_all
detailed_placement
check_placement

save_stage 3_6_place_detail 1
write_verilog -remove_cells [list $tap_master] $::env(PLACED_NETLIST)
