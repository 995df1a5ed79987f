# ----------------------------------------------------------------------
# views.tcl : hand-off views of a routed block, and their checks
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/late_common.tcl

set step     $::env(VIEW_STEP)
set top      $::env(VIEW_TOP)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
file mkdir $work_dir

# The arc that every corner's timing view is checked on, at the
# specification's output load
set arc_clock  core_clk
set arc_bus    spi_tdat
set arc_output {spi_tdat[0]}
set arc_load   0.020

set failures {}

proc judge {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    lappend ::failures $message
  }
}

proc clock_to_output {{scene ""}} {
  set options [list -to [get_ports $::arc_output] -path_delay max]
  if {$scene ne ""} {
    lappend options -scene $scene
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    error "no timed path from $::arc_clock to $::arc_output"
  }
  return [get_property [lindex $ends 0] arrival]
}

proc read_lines {path} {
  set source [open $path]
  set lines [split [string trimright [read $source]] "\n"]
  close $source
  return $lines
}

proc write_text {path text} {
  set target [open $path w]
  puts $target $text
  close $target
}

# ----------------------------------------------------------------------
# Timing model, one corner a session
# ----------------------------------------------------------------------

if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)

  # A session with several corners gave the fast view the slow corner's
  # clock-to-output, so each corner is written alone
  read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_DB)
  read_spef $::env(VIEW_SPEF)

  # Constraints without driving cells
  # The parent drives the ports itself, and a driving cell here would be
  # counted into every arc of the model
  set kept {}
  foreach line [read_lines $::env(VIEW_SDC)] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  set model_sdc $work_dir/model_$corner.sdc
  write_text $model_sdc [join $kept "\n"]
  set ::env(FLOW_SDC) $model_sdc
  read_tree_constraints

  # An SDC that sources another keeps the driving cells of that one
  write_sdc $work_dir/model_${corner}_read.sdc
  if {[lsearch -regexp [read_lines $work_dir/model_${corner}_read.sdc] {^\s*set_driving_cell\s}] >= 0} {
    error "the constraints of the $corner model still set a driving cell"
  }

  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

  # Layout figure of the checked arc
  # The model carries no derate, so the layout's own figure is taken
  # without one. The load is set before the parasitics are read again,
  # because a later load is timed on stale parasitics.
  unset_timing_derate
  set_load $arc_load [get_ports $arc_output]
  read_spef $::env(VIEW_SPEF)
  set figure [clock_to_output]
  write_text $work_dir/clock_to_output_$corner.tsv [format "%s\t%.4f" $corner $figure]
  puts [format "views: %s %s to %s %.4f ns on the layout" $corner $arc_clock $arc_output $figure]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$step eq "abstract"} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}

# ----------------------------------------------------------------------
# Constraints, one mode a session
# ----------------------------------------------------------------------

# The budgets count from the mean clock arrival. Its reference pin is
# picked on the parasitics, so they are read ahead of the SDC, and with
# every corner loaded, so that one pin serves them all.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $mode}]
  set ::env(SIGNOFF_MODE) $mode
  set corners $::env(VIEW_CORNERS)
  read_corner_views $corners
  read_db $::env(VIEW_DB)
  foreach corner $corners spef $::env(VIEW_SPEFS) {
    read_spef -corner $corner $spef
  }
  set ::env(FLOW_SDC) $::env(VIEW_SDC)
  read_tree_constraints
  set written $work_dir/${top}_$name.sdc
  write_sdc $written

  # The driving cells name the first corner's library, which a session of
  # another corner lacks, so the reader's own library is taken
  set lines {}
  foreach line [read_lines $written] {
    if {[regexp {^set_driving_cell } $line]} {
      regsub { -library \S+} $line {} line
    }
    lappend lines $line
  }
  write_text $view_dir/${top}_$name.sdc [join $lines "\n"]
}

# ----------------------------------------------------------------------
# Check: abstract against the timing views
# ----------------------------------------------------------------------

if {$step eq "check_model"} {
  set corners $::env(VIEW_CORNERS)
  set libs $::env(VIEW_LIBS)

  # Abstract
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) has no macro $top"
  }
  set lef_pins {}
  set supplies {}
  set bare {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getSigType]
    } else {
      lappend lef_pins [$term getName]
    }
    if {[llength [$term getMPins]] == 0} {
      lappend bare [$term getName]
    }
  }
  judge [expr {[llength $bare] == 0}] \
    "abstract pins without a shape: [expr {[llength $bare] ? [join $bare] : "none"}]"
  judge [expr {[$master getType] eq "BLOCK"}] "abstract $top is of class BLOCK"
  judge [expr {"POWER" in $supplies && "GROUND" in $supplies}] "abstract has a power and a ground pin"

  # Timing views, one corner each
  define_corners {*}$corners
  foreach corner $corners lib $libs {
    read_liberty -corner $corner $lib
  }

  # Every view has the ports of the abstract, no more and no fewer
  set lef_pins [lsort $lef_pins]
  foreach corner $corners {
    set lib_pins [lsort [lmap pin [get_lib_pins ${top}_$corner/$top/*] {get_name $pin}]]
    set missing {}
    foreach name $lef_pins {
      if {$name ni $lib_pins} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name $lib_pins {
      if {$name ni $lef_pins} {
        lappend extra $name
      }
    }
    judge [expr {[llength $missing] == 0 && [llength $extra] == 0}] [format \
      "pins of %s_%s against the abstract: %d pins, missing %s, extra %s" $top $corner [llength $lib_pins] \
      [expr {[llength $missing] ? [join $missing] : "none"}] [expr {[llength $extra] ? [join $extra] : "none"}]]
  }

  # The model is instantiated in a probe design and timed at every corner
  set width 0
  foreach pin [get_lib_pins ${top}_[lindex $corners 0]/$top/$arc_bus\[*\]] {
    regexp {\[([0-9]+)\]$} [get_name $pin] -> bit
    set width [expr {max($width, $bit + 1)}]
  }
  set probe $work_dir/${top}_probe.v
  write_text $probe [join [list \
    "module ${top}_probe ($arc_clock, $arc_bus);" \
    "  input $arc_clock;" \
    "  output \[[expr {$width - 1}]:0\] $arc_bus;" \
    "  $top u_view (.$arc_clock\($arc_clock\), .$arc_bus\($arc_bus\));" \
    "endmodule"] "\n"]
  read_verilog $probe
  link_design ${top}_probe
  create_clock -name $arc_clock -period 12.8 [get_ports $arc_clock]
  set_propagated_clock [all_clocks]
  set_output_delay 0.0 -clock $arc_clock [get_ports $arc_output]
  set_load $arc_load [get_ports $arc_output]

  # Layout figures
  set layout [dict create]
  foreach path $::env(VIEW_ARC_FILES) {
    foreach line [read_lines $path] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      lassign [split $line "\t"] corner figure
      dict set layout $corner $figure
    }
  }

  # Each view must give its own corner's clock-to-output, and the corners
  # must come in order from slow to fast
  set previous {}
  foreach corner $corners {
    set figure [clock_to_output $corner]
    if {![dict exists $layout $corner]} {
      judge 0 "clock-to-output $corner: no layout figure"
    } else {
      set expected [dict get $layout $corner]
      set tolerance [expr {max(0.010, 0.01 * $expected)}]
      judge [expr {abs($figure - $expected) <= $tolerance}] [format \
        "clock-to-output %s: view %.4f ns, layout %.4f ns, tolerance %.4f ns" $corner $figure $expected $tolerance]
    }
    if {$previous ne ""} {
      lassign $previous slower slower_figure
      judge [expr {$figure < $slower_figure}] [format \
        "clock-to-output order: %s %.4f ns under %s %.4f ns" $corner $figure $slower $slower_figure]
    }
    set previous [list $corner $figure]
  }

  if {[llength $failures] > 0} {
    error "views: [llength $failures] checks failed"
  }
}

# ----------------------------------------------------------------------
# Check: netlist, parasitics and constraints read together
# ----------------------------------------------------------------------

if {$step eq "check_netlist"} {
  set corners $::env(VIEW_CORNERS)
  read_corner_views $corners
  read_verilog $::env(VIEW_NETLIST)
  link_design $top
  foreach corner $corners spef $::env(VIEW_SPEFS) {
    read_spef -corner $corner $spef
  }
  read_checked_sdc $::env(VIEW_SDC)

  # Annotation
  # Drivers without parasitics count only where their net has loads, since
  # unused outputs (read data of the SRAM write ports, carry outs, ties)
  # have no wire
  with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  judge [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded drivers without parasitics[expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"

  # Slack as the top reads it
  foreach corner $corners {
    puts [format "views: %s %s setup %.3f ns, hold %.3f ns" $::env(VIEW_MODE) $corner \
      [worst_slack -scene $corner -max] [worst_slack -scene $corner -min]]
  }

  if {[llength $failures] > 0} {
    error "views: [llength $failures] checks failed"
  }
}
