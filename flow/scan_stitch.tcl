# ----------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_place_first

set db [ord::get_db]

# ----------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------

set buffer_pattern {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock root of a clock pin, through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {$inverted ? "$driver/inverted" : $driver}]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $::inverter_pattern $master_name]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[regexp $::buffer_pattern $master_name]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {__s?dlclkp} $master_name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
}

# Source of a data pin through buffers: a flop, a port, or logic
proc data_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $::buffer_pattern $master_name] || [regexp $::inverter_pattern $master_name]} {
      set iterm [$inst findITerm A]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    } else {
      return [list logic $inst]
    }
  }
}

# ----------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------

set flops {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "no clock port found for flop [$inst getName]"
  }
  set domain_of($inst) $domain
  lappend members($domain) $inst
}

# A first synchronizer stage samples another domain or a reset pin, and
# no chain may end on one
foreach inst $flops {
  lassign [data_source [$inst findITerm D]] kind source
  set first_stage($inst) 0
  if {$kind eq "port" && [lsearch -exact $async_reset_ports $source] >= 0} {
    set first_stage($inst) 1
  }
  if {$kind eq "flop" && $domain_of($source) ne $domain_of($inst)} {
    set first_stage($inst) 1
  }
}

# ----------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------

set ports 0
while {[[block] findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$ports == 0 || [[block] findBTerm "scan_out\[[expr {$ports - 1}]\]"] eq "NULL"} {
  error "scan_in and scan_out ports do not pair up"
}

set domains {}
foreach domain [lsort [array names members]] {
  set base [lindex [split $domain /] 0]
  set rank [lsearch -exact $clock_ports $base]
  lappend domains [list $rank $domain]
}
set domains [lmap entry [lsort -integer -index 0 $domains] {lindex $entry 1}]

set needed 0
foreach domain $domains {
  set count [llength $members($domain)]
  set chains($domain) [expr {($count + $scan_chain_max - 1) / $scan_chain_max}]
  incr needed $chains($domain)
}
if {$needed > $ports} {
  error "domains need $needed chains, the block has $ports scan ports"
}

# Spare ports go to the domain with the longest chains
for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach domain $domains {
    set length [expr {double([llength $members($domain)]) / $chains($domain)}]
    if {$length > $longest_length && $chains($domain) < [llength $members($domain)]} {
      set longest $domain
      set longest_length $length
    }
  }
  if {$longest eq ""} {
    break
  }
  incr chains($longest)
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Each chain takes a vertical slice of its domain, runs a serpentine over
# 40 um bands, and takes every other flop up and the rest back down, so
# that it starts and ends at the south edge with its scan pins
set band 40.0
set chain_list {}
foreach domain $domains {
  set located {}
  foreach inst $members($domain) {
    lappend located [concat [list $inst] [centre $inst]]
  }
  set located [lsort -real -index 1 $located]
  set count [llength $located]
  set slices $chains($domain)
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $count / $slices}]
    set last [expr {($slice + 1) * $count / $slices - 1}]
    set part [lrange $located $first $last]
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {int(floor($y / $band))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set ordered [lmap entry [lsort -real -index 2 [lsort -integer -index 1 $keyed]] {
      lindex $entry 0
    }]
    set up {}
    set down {}
    for {set i 0} {$i < [llength $ordered]} {incr i} {
      if {$i % 2 == 0} {
        lappend up [lindex $ordered $i]
      } else {
        set down [linsert $down 0 [lindex $ordered $i]]
      }
    }
    set chain [concat $up $down]

    # Move a first synchronizer stage off the end of the chain
    set tail [expr {[llength $chain] - 1}]
    for {set i $tail} {$i >= 0 && $first_stage([lindex $chain $i])} {incr i -1} {}
    if {$i < 0} {
      error "every flop of a $domain chain is a first synchronizer stage"
    }
    if {$i != $tail} {
      set keep [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      lappend chain $keep
    }

    if {[llength $chain] > $scan_chain_max} {
      error "a $domain chain has [llength $chain] flops"
    }
    lappend chain_list [list $domain $chain]
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set scan_en_net [[block] findNet scan_en]
set and_master [$db findMaster $scan_and_master]

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Removes a constant net left with nothing but its tie cell
proc drop_tie_net {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if {[[$tie getMaster] getName] ne $::tie_master} {
    return
  }
  set used 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr used
    }
  }
  odb::dbNet_destroy $net
  if {$used == 1} {
    odb::dbInst_destroy $tie
  }
}

set index 0
foreach entry $chain_list {
  lassign $entry domain chain
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # Scan outputs stay low in functional mode, through an AND with scan_en
  set gate [odb::dbInst_create [block] $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  set bterm [[block] findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $old rename "scan_out_unused_$index"
    $bterm disconnect
    drop_tie_net $old
  }
  set out [odb::dbNet_create [block] "scan_out\[$index\]"]
  $bterm connect $out
  [$gate findITerm X] connect $out

  set chain_domain($index) $domain
  set chain_length($index) [llength $chain]
  incr index
}
global_connect

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $build_dir/3_3_scan_chains.rpt w]
puts $out [format "%-20s %8s %8s %8s %8s" domain flops sync1 needed chains]
foreach domain $domains {
  set count [llength $members($domain)]
  set stages 0
  foreach inst $members($domain) {
    incr stages $first_stage($inst)
  }
  puts $out [format "%-20s %8d %8d %8d %8d" $domain $count $stages \
    [expr {($count + $scan_chain_max - 1) / $scan_chain_max}] $chains($domain)]
}
puts $out ""
puts $out [format "%-6s %-20s %8s" chain domain flops]
for {set i 0} {$i < $index} {incr i} {
  puts $out [format "%-6d %-20s %8d" $i $chain_domain($i) $chain_length($i)]
}
close $out
puts [exec cat $build_dir/3_3_scan_chains.rpt]

if {$index != $ports} {
  error "stitched $index chains for $ports scan ports"
}

save_stage 3_3_scan_stitch
