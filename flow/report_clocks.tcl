# ----------------------------------------------------------------------
# report_clocks.tcl : insertion, skew and port register spread
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
read_corner_views $corners
load_stage $::env(CLOCK_STAGE)
read_tree_constraints

# The figures are those of the tree itself, without the OCV derates
unset_timing_derate

# Routed stages are timed on parasitics extracted by the kit's rules for
# each corner, as the clock check takes them, and earlier ones on
# estimates from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)} {
  # The rules lie in the kit three folders above its cell library
  set kit_dir [file dirname [file dirname [file dirname $::env(CELL_LIB_DIR)]]]
  foreach corner $corners {
    set rules $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.[dict get $clock_rc_rules $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/$::env(CLOCK_STAGE)_clocks_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$::env(CLOCK_STAGE)_clocks_$corner.spef
    file delete $build_dir/$::env(CLOCK_STAGE)_clocks_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set max_insertion [expr {[info exists ::env(MAX_INSERTION_NS)] ? $::env(MAX_INSERTION_NS) : 3.5}]
set max_skew      [expr {[info exists ::env(MAX_SKEW_NS)] ? $::env(MAX_SKEW_NS) : 0.7}]
set max_port      [expr {[info exists ::env(MAX_PORT_SPREAD_NS)] ? $::env(MAX_PORT_SPREAD_NS) : 0.4}]

# ----------------------------------------------------------------------
# Sinks and port registers
# ----------------------------------------------------------------------

# Clock gates pass the clock on, so they are no sinks
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match *dlclkp* $master]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc is_macro_pin {pin} {
  set master [get_property [get_property $pin instance] ref_name]
  return [string match sky130_sram_* $master]
}

# Registers that a port reaches, or that reach a port, in one step
set port_groups {
  core_clk {{spi_tstat[*]} {spi_tdat[*] spi_tctl[*]}}
  ing_clk  {{ing_pav ing_val ing_sop ing_eop ing_err ing_mod[*] ing_prty ing_data[*]}
            {ing_addr[*] ing_sel ing_enb_n}}
  ring_clk {{ring_din[*] ring_fin} {ring_dout[*] ring_fout}}
}

proc port_registers {inputs outputs} {
  set names {}
  foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
    lappend names [get_full_name $cell]
  }
  foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] {
    lappend names [get_full_name $cell]
  }
  return [lsort -unique $names]
}

# Early and late arrival of the rising edge at one pin and corner
proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# ----------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------

set report $build_dir/reports/$::env(CLOCK_STAGE)_clocks.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Insertion is the latest late arrival, skew the spread of the mean of early and late"
puts $out "over registers and SRAM clock pins, and the port spread the largest distance of a"
puts $out "port register from the mean over the clock's registers."
puts $out ""
puts $out [format "%-10s %-14s %6s %10s %10s %8s %8s %10s %6s" \
  clock corner sinks insertion_ns earliest_ns skew_ns mean_ns port_ns ports]

set failed {}
foreach {clock groups} $port_groups {
  set sinks [clock_sinks $clock]
  set ports [port_registers {*}$groups]
  foreach corner $corners {
    set latest -1e9
    set earliest 1e9
    set lowest 1e9
    set highest -1e9
    set sum 0.0
    set registers 0
    array unset middle
    foreach pin $sinks {
      lassign [arrival $pin $corner $clock] early late
      set mid [expr {($early + $late) / 2.0}]
      set latest [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $early)}]
      set lowest [expr {min($lowest, $mid)}]
      set highest [expr {max($highest, $mid)}]
      if {![is_macro_pin $pin]} {
        set sum [expr {$sum + $mid}]
        incr registers
        set middle([get_full_name [get_property $pin instance]]) $mid
      }
    }
    set mean [expr {$sum / $registers}]
    set port_spread 0.0
    set counted 0
    foreach name $ports {
      if {[info exists middle($name)]} {
        set port_spread [expr {max($port_spread, abs($middle($name) - $mean))}]
        incr counted
      }
    }
    set skew [expr {$highest - $lowest}]
    puts $out [format "%-10s %-14s %6d %10.3f %10.3f %8.3f %8.3f %10.3f %6d" \
      $clock $corner [llength $sinks] $latest $earliest $skew $mean $port_spread $counted]
    if {$latest > $max_insertion} {
      lappend failed "$clock $corner insertion [format %.3f $latest] ns over $max_insertion"
    }
    if {$skew > $max_skew} {
      lappend failed "$clock $corner skew [format %.3f $skew] ns over $max_skew"
    }
    if {$port_spread > $max_port} {
      lappend failed "$clock $corner port registers [format %.3f $port_spread] ns from the mean, over $max_port"
    }
  }
}

# ----------------------------------------------------------------------
# Levels of the core_clk tree
# ----------------------------------------------------------------------

# Every cell of the tree, found from the register and SRAM clock pins
# upwards, by the level that its name or master gives
proc tree_level {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  switch -glob -- $name {
    clock_root - clock_trunk* { return trunk }
    clock_hub - clock_east_* { return "east branch" }
    clock_gates_* { return "gate branch" }
    clock_west* - clock_column* { return "west and column branch" }
    clock_tap_* { return tap }
    clock_pad_* { return "delay pad" }
    clock_gate_leaf_* - clkbuf_leaf_* { return leaf }
    clkbuf_* { return "builder above leaves" }
  }
  if {[string match *dlclkp* $master]} {
    return "gate copy"
  }
  return other
}

# Late arrival of the rising or falling transition that the rising edge
# of core_clk makes at a pin
proc edge_arrival {pin corner edge} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]
      || ![string is double -strict [set $edge]]} {
    error "no $edge arrival of core_clk at [get_full_name $pin] in $corner"
  }
  return [set $edge]
}

proc driver_of {pin} {
  foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $net_pin direction] eq "output"} {
      return $net_pin
    }
  }
  return ""
}

set level_corner [lindex $corners 0]
set root_input [edge_arrival [get_pins clock_root/A] $level_corner rise]
foreach sink [clock_sinks core_clk] {
  set edge rise
  set chain {}
  set driver [driver_of $sink]
  while {$driver ne "" && ![info exists stage([get_full_name $driver])]} {
    set inst [get_property $driver instance]
    lappend chain [list $driver $edge]
    if {[string match *inv* [get_property $inst ref_name]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set inputs {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      }
    }
    set next ""
    foreach input $inputs {
      if {[llength $inputs] == 1 || [get_property $input name] eq "CLK"} {
        set next $input
      }
    }
    set driver [expr {$next eq "" ? "" : [driver_of $next]}]
  }
  set above [expr {$driver eq "" ? $root_input : $output_time([get_full_name $driver])}]
  foreach link [lreverse $chain] {
    lassign $link pin edge
    set name [get_full_name $pin]
    set output_time($name) [edge_arrival $pin $level_corner $edge]
    set stage($name) [expr {$output_time($name) - $above}]
    set above $output_time($name)
  }
}

foreach name [array names stage] {
  set level [tree_level [get_property [get_pins $name] instance]]
  lappend level_stages($level) $stage($name)
  lappend level_outputs($level) $output_time($name)
}

puts $out ""
puts $out "Levels of the core_clk tree at $level_corner: cells, stage delay (wire and cell) and"
puts $out "arrival at the cell outputs. The port driver and pin wire reach the root at"
puts $out [format "%.3f ns." $root_input]
puts $out ""
puts $out [format "%-24s %6s %19s %19s" level cells stage_ns arrival_ns]
foreach level {trunk "west and column branch" "east branch" "gate branch" tap "gate copy" \
               "delay pad" "builder above leaves" leaf other} {
  if {![info exists level_stages($level)]} {
    continue
  }
  puts $out [format "%-24s %6d %8.3f - %8.3f %8.3f - %8.3f" $level [llength $level_stages($level)] \
    [tcl::mathfunc::min {*}$level_stages($level)] [tcl::mathfunc::max {*}$level_stages($level)] \
    [tcl::mathfunc::min {*}$level_outputs($level)] [tcl::mathfunc::max {*}$level_outputs($level)]]
}

puts $out ""
foreach line $failed {
  puts $out "FAIL $line"
}
if {[llength $failed] == 0} {
  puts $out "PASS"
}
close $out

set in [open $report]
puts [read $in]
close $in
if {[llength $failed] > 0} {
  error "clock targets missed: [llength $failed] items, see $report"
}
