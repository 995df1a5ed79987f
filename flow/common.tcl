# ----------------------------------------------------------------------
# common.tcl : views, stage databases and common procedures
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/die_$::env(FLOW_DIE).tcl

set build_dir $::env(PNR_DIR)

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

proc read_timing_views {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Every pattern of an SDC query must match something, so a stale name
# stops the stage
proc read_checked_sdc {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_unchecked_QUERY {*}$args]
      if {[lsearch -exact $args -quiet] >= 0} {
        return $found
      }
      set last [lindex $args end]
      set before [lindex $args end-1]
      if {[llength $args] > 0 && ![string match -* $last] &&
          $before ni {-filter -of_objects -hsc}} {
        foreach pattern $last {
          set one [::flow_unchecked_QUERY {*}[lreplace $args end end $pattern] -quiet]
          if {[llength $one] == 0} {
            error "SDC query matches nothing: QUERY $pattern"
          }
        }
      } elseif {[llength $found] == 0} {
        error "SDC query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_unchecked_$query ::$query
  }
  if {$status} {
    error $message
  }
}

# The SDC carries the 5% OCV and the 10% SRAM derates
proc read_constraints {} {
  read_checked_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Functional mode holds the test inputs by case analysis, and repair
# then leaves their nets alone, whose slew sign-off still judges. So
# their case is lifted while the electrical repair runs.
proc repair_design_all {args} {
  if {$::env(SIGNOFF_MODE) ne "func"} {
    error "repair_design_all runs in func mode only"
  }
  set held [get_ports $::test_input_ports]
  unset_case_analysis $held

  # Timing is brought up to date first, or repair still takes the test
  # nets for constants
  report_tns
  repair_design {*}$args
  set_case_analysis 0 $held
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc die_box {} {
  set box [[block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
