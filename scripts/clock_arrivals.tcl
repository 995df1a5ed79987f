# ----------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at every sink, one corner and mode
# ----------------------------------------------------------------------

set database   $::env(CLOCK_DB)
set corner     $::env(CLOCK_CORNER)
set out_file   $::env(CLOCK_OUT)
set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)

# ----------------------------------------------------------------------
# Design, views and constraints
# ----------------------------------------------------------------------

read_db $database
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The OCV derates are taken off, so that the figures are the delays and
# skew of the tree itself.
unset_timing_derate

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc has_routing {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef"
} elseif {[has_routing]} {
  set spef_file $out_file.spef
  extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted"
} else {
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimated"
}

# ----------------------------------------------------------------------
# Clock nets with parasitics
# ----------------------------------------------------------------------

proc pins_of {inst direction} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# A net missing from a SPEF keeps no wire at all, which would make the
# tree look fast. So every net from a sink back to its clock port must
# carry wire capacitance.
proc clock_nets_behind {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net] == 1 && ![info exists ::clock_net([get_full_name $net])]} {
    set ::clock_net([get_full_name $net]) $net
    set driver {}
    foreach net_pin [get_pins -quiet -of_objects $net] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver $net_pin
      }
    }
    if {$driver eq ""} {
      return
    }
    # Buffers and inverters have one input, and a clock gate passes CLK
    set inputs [pins_of [get_property $driver instance] input]
    set net {}
    foreach input $inputs {
      if {[llength $inputs] == 1 || [get_property $input name] eq "CLK"} {
        set net [get_nets -quiet -of_objects $input]
      }
    }
  }
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  clock_nets_behind $pin
}
set bare {}
foreach name [array names clock_net] {
  if {[get_property $clock_net($name) wire_capacitance] <= 0.0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] of [array size clock_net] clock nets have no parasitics, such as [lindex [lsort $bare] 0]"
}

# ----------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------

set out [open $out_file w]
puts $out "# corner $corner mode $::env(CLOCK_MODE) parasitics $parasitics clock_nets [array size clock_net]"
puts $out [join {kind clock pin earliest latest port} "\t"]

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
}

foreach clock $clock_names {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set cell [get_property $inst liberty_cell]
    set kind [expr {[string match *sky130_sram_* [get_full_name $cell]] ? "sram" : "register"}]
    set name [get_full_name $pin]
    set register_clock([get_full_name $inst]) [list $clock $pin]
    puts $out [join [list $kind $clock $name [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] -] "\t"]
  }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Buffers and inverters that repair may put between a port and its register
set pass_pattern {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

proc passes {inst} {
  return [regexp $::pass_pattern [get_full_name [get_property $inst liberty_cell]]]
}

proc is_register {inst} {
  return [info exists ::register_clock([get_full_name $inst])]
}

# Registers that an input port reaches through buffers and up to three
# gates, which covers the reset gating in front of an input register
set logic_depth 3

proc registers_after {port} {
  set found {}
  set front [list [list [get_nets -quiet -of_objects $port] 0]]
  while {[llength $front] > 0} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [get_property $pin instance]
      if {[is_register $inst]} {
        lappend found [get_full_name $inst]
        continue
      }
      set next $depth
      if {![passes $inst]} {
        incr next
      }
      if {$next > $::logic_depth} {
        continue
      }
      foreach output [pins_of $inst output] {
        foreach out_net [get_nets -quiet -of_objects $output] {
          lappend front [list $out_net $next]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The register that drives an output port through buffers
proc register_before {port} {
  set net [get_nets -quiet -of_objects $port]
  while {[llength $net] == 1} {
    set driver {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [get_property $driver instance]
    if {[is_register $inst]} {
      return [list [get_full_name $inst]]
    }
    if {![passes $inst]} {
      return {}
    }
    set net [get_nets -quiet -of_objects [lindex [pins_of $inst input] 0]]
  }
  return {}
}

# Interface ports are the ing_, spi_ and ring_ data and control ports
foreach port [get_ports {ing_* spi_* ring_*}] {
  set port_name [get_full_name $port]
  if {[regexp {_(clk|rst_n)$} $port_name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set registers [registers_after $port]
  } else {
    set registers [register_before $port]
  }
  if {[llength $registers] == 0} {
    puts $out [join [list port none - - - $port_name] "\t"]
  }
  foreach register $registers {
    lassign $register_clock($register) clock pin
    puts $out [join [list port $clock [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] $port_name] "\t"]
  }
}

close $out
puts "clock arrivals: $corner $::env(CLOCK_MODE) $parasitics, written to $out_file"
