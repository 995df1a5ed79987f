# ----------------------------------------------------------------------
# place_first.tcl : fences, ECO band and first global placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_1_scan_swap

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------

# Registers found by name stay inside a box, while other cells may enter it.
# Registers that match an exception stay outside.
proc fence {name x0 y0 x1 y1 patterns {exceptions {}}} {
  set members {}
  foreach pattern $patterns {
    set found 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        incr found
      }
    }
    if {$found == 0} {
      error "no register matches $pattern"
    }
  }
  foreach pattern $exceptions {
    set kept {}
    foreach inst $members {
      if {![string match $pattern [$inst getName]]} {
        lappend kept $inst
      }
    }
    if {[llength $kept] == [llength $members]} {
      error "no register of fence $name matches the exception $pattern"
    }
    set members $kept
  }
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  puts [format "fence %-22s %9.3f %9.3f %9.3f %9.3f, %d registers" \
    $name $x0 $y0 $x1 $y1 [llength [lsort -unique $members]]]
}

set array_x0 1e9
set array_y0 1e9
set array_x1 0.0
foreach inst [macro_instances $data_sram_master] {
  set box [$inst getBBox]
  set array_x0 [expr {min($array_x0, [microns [$box xMin]])}]
  set array_y0 [expr {min($array_y0, [microns [$box yMin]])}]
  set array_x1 [expr {max($array_x1, [microns [$box xMax]])}]
}

# SPI-4.2 port registers within 300 um of the northeast corner, by their pins
fence spi_port_registers [expr {$core_x1 - $spi_fence_size}] [expr {$core_y1 - $spi_fence_size}] \
  $core_x1 $core_y1 $spi_register_names

# Ingress registers in the west region, level with the ingress pins. The
# placer keeps every cell outside a fence's group out of the fence, so the
# logic in front of each fenced register joins the group too.
proc is_register {inst} {
  return [regexp {__(s?e?df|sdlclkp|dlclkp|conb)} [[$inst getMaster] getName]]
}

proc add_input_logic {group} {
  set queue {}
  foreach inst [$group getInsts] {
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      lappend queue $data
    }
  }
  set added 0
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[$cell getGroup] ne "NULL" || [is_register $cell] || [[$cell getMaster] isBlock]} {
        continue
      }
      $group addInst $cell
      incr added
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return $added
}

set ingress_mid [expr {($core_y0 + $core_y1) / 2.0}]
fence ingress_registers $core_x0 [expr {$ingress_mid - $ingress_fence_height / 2.0}] \
  [expr {$array_x0 - $macro_halo}] [expr {$ingress_mid + $ingress_fence_height / 2.0}] \
  $ingress_register_names $ingress_register_exceptions
set ingress_group [[block] findGroup ingress_registers]
puts "fence ingress_registers: [add_input_logic $ingress_group] cells of input logic"
set area 0.0
foreach inst [$ingress_group getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "fence ingress_registers: %.0f um2 of cells" $area]

# Ring-side registers along the south edge, below the array and near the
# ring pins. The core and ingress reset synchronizers stay beside the logic
# that they reset, since fencing them south cost slack on both clocks.
fence south_edge_registers $core_x0 $core_y0 $core_x1 [expr {$array_y0 - $macro_halo}] \
  $south_register_names

# ----------------------------------------------------------------------
# ECO band
# ----------------------------------------------------------------------

# The placer keeps out of this band, so that the ECO that moves the
# SPI-4.2 pins north finds room there. A partial blockage would be read as
# a hard one, so the band is soft and only repair buffers enter it.
set band_x0 [expr {$array_x1 + $macro_halo}]
set band_y0 [expr {$core_y1 - $eco_band_height}]
set band [odb::dbBlockage_create [block] [dbu $band_x0] [dbu $band_y0] [dbu $core_x1] [dbu $core_y1]]
$band setSoft
puts [format "eco band %9.3f %9.3f %9.3f %9.3f" $band_x0 $band_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

global_placement -density $place_density

save_stage 3_2_place_first
