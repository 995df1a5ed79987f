# ----------------------------------------------------------------------
# pins.tcl : port placement by interface
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 2_2_macros
read_timing_views
read_constraints

lassign [die_box] die_x0 die_y0 die_x1 die_y1

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc bus_names {names base} {
  set bits {}
  foreach name $names {
    if {[string first "$base\[" $name] == 0} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

# The chip's clock generator feeds core_clk at the southwest corner
place_pin -pin_name core_clk -layer $pin_layer_ver \
  -location [list $core_clk_offset $die_y0] -force_to_die_boundary

# ----------------------------------------------------------------------
# Ingress, west edge
# ----------------------------------------------------------------------

set resets [port_names $async_reset_ports]
set ingress {}
foreach name [port_names {ing_*}] {
  if {[lsearch -exact $resets $name] < 0} {
    lappend ingress $name
  }
}
set ingress_mid [expr {($die_y0 + $die_y1) / 2.0}]
set ingress_y0 [expr {$ingress_mid - $ingress_pin_span / 2.0}]
set ingress_y1 [expr {$ingress_mid + $ingress_pin_span / 2.0}]
set_io_pin_constraint -region left:$ingress_y0-$ingress_y1 -pin_names $ingress
foreach bus {ing_data ing_mod ing_addr} {
  set_io_pin_constraint -group -order -pin_names [bus_names $ingress $bus]
}

# ----------------------------------------------------------------------
# SPI-4.2, north part of the east edge
# ----------------------------------------------------------------------

set spi [port_names {spi_*}]
set spi_y1 [expr {$die_y1 - $core_margin_y}]
set spi_y0 [expr {$spi_y1 - $spi_pin_span}]
if {$spi_y0 < ($die_y0 + $die_y1) / 2.0} {
  error "SPI-4.2 pins reach below the middle of the east edge"
}
set_io_pin_constraint -region right:$spi_y0-$spi_y1 -pin_names $spi
foreach bus {spi_tdat spi_tctl spi_tstat} {
  set_io_pin_constraint -group -order -pin_names [bus_names $spi $bus]
}

# ----------------------------------------------------------------------
# Ring, scan, test and resets, south edge
# ----------------------------------------------------------------------

set ring {}
foreach name [port_names {ring_*}] {
  if {[lsearch -exact $resets $name] < 0} {
    lappend ring $name
  }
}
set test [port_names {scan_* test_mode}]
set south [concat $ring $test $resets]

# Clear of the core_clk pin at the corner
set south_x0 [expr {$core_clk_offset + $core_margin_x + 20.0}]
set south_x1 [expr {$die_x1 - $core_margin_x}]
set_io_pin_constraint -region bottom:$south_x0-$south_x1 -pin_names $south
foreach bus {ring_din ring_dout scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [bus_names $south $bus]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set all_ports [port_names *]
set placed [concat core_clk $ingress $spi $south]
foreach name $all_ports {
  if {[lsearch -exact $placed $name] < 0} {
    error "port $name has no edge"
  }
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -min_distance $pin_min_distance -corner_avoidance $core_margin_x

save_stage 2_3_pins
