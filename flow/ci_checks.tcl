# ----------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage $::env(CHECK_STAGE)
read_timing_views

set faults {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A query that matches nothing stops read_checked_sdc with an error
if {[catch {read_constraints} message]} {
  lappend faults "constraints: $message"
} else {
  # An asynchronous input such as a reset pin is bounded by set_max_delay
  # alone, which the setup check still lists, so its endpoints pass here
  # when a max delay path reaches them
  set listing $build_dir/logs/ci_unconstrained.txt
  if {![check_setup -verbose -unconstrained_endpoints > $listing]} {
    set in [open $listing]
    set listed 0
    foreach line [split [read $in] "\n"] {
      set name [string trim $line]
      if {![regexp {^\s} $line] || $name eq ""} {
        continue
      }
      incr listed
      set bounded 0
      set endpoint [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      if {[llength $endpoint] > 0 &&
          ![catch {find_timing_paths -to $endpoint -path_delay max} path_ends]} {
        foreach path_end $path_ends {
          if {[$path_end is_path_delay]} {
            set bounded 1
          }
        }
      }
      if {!$bounded} {
        lappend faults "constraints: unconstrained endpoint $name"
      }
    }
    close $in
    if {$listed == 0} {
      lappend faults "constraints: the setup check failed, see $listing"
    }
  }
  if {![check_setup -verbose -no_clock]} {
    lappend faults "constraints: unclocked registers"
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name: off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "supplies: $unconnected supply pins off their nets"
}
foreach net_name [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "supplies: $net_name grid: $message"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] placed-design checks failed"
}
puts "placed-design checks passed"
