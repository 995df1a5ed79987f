# ----------------------------------------------------------------------
# place_repair.tcl : port buffers and electrical repair after placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_4_place_global
read_timing_views
read_constraints

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

buffer_ports

# Ports held by case analysis get no buffer from buffer_ports, nor do the
# reset pins, which reach their dont_touch bypass multiplexers. These ports
# get theirs one by one, placed at the port.
proc port_location {name} {
  lassign [core_box] x0 y0 x1 y1
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}] [expr {min(max($y, $y0 + 2.0), $y1 - 2.0)}]]
}

foreach port [get_ports [concat $test_input_ports $reset_input_ports $test_output_ports]] {
  set name [get_full_name $port]
  set buffer [insert_buffer -buffer_cell $port_buffer -net $name \
    -location [port_location $name] -buffer_name test_port]
  set_dont_touch $buffer
}

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

repair_design_all

save_stage 3_5_place_repair
