# ----------------------------------------------------------------------
# report_clocks.tcl : insertion, skew and port register spread
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
read_corner_views $corners
load_stage $::env(CLOCK_STAGE)
read_tree_constraints

# Routed stages are timed on parasitics extracted by the platform's rules,
# earlier ones on estimates from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build_dir/$::env(CLOCK_STAGE)_clocks.spef
  read_spef $build_dir/$::env(CLOCK_STAGE)_clocks.spef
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
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -clock_pins] {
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
