# ----------------------------------------------------------------------
# floorplan.tcl : die, core, rows, tracks and routing layers
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design ajman_agg
read_constraints

# The reset bypass multiplexers stay as synthesized, so that no repair
# rebuilds one into logic that keeps its asynchronous pin in the cone
set bypass_cells [get_cells *u_bypass]
if {[llength $bypass_cells] != 3} {
  error "floorplan: [llength $bypass_cells] reset bypass multiplexers found, 3 expected"
}
set_dont_touch $bypass_cells

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Core edges fall on whole sites and rows, so nothing is lost to snapping
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_x1 [expr {$core_margin_x + $sites * $site_width}]
set core_y1 [expr {$core_margin_y + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]

set aspect [expr {max($core_x1 - $core_margin_x, $core_y1 - $core_margin_y) \
  / min($core_x1 - $core_margin_x, $core_y1 - $core_margin_y)}]
if {$aspect > $max_aspect} {
  error [format "core aspect %.3f is over %.2f" $aspect $max_aspect]
}

initialize_floorplan \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1] \
  -site $site_name

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows of %d sites" \
  $die_x1 $die_y1 [expr {$core_x1 - $core_margin_x}] [expr {$core_y1 - $core_margin_y}] \
  $rows $sites]

# ----------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max

save_stage 2_1_floorplan
